proc c1_fail {message} {
  puts "C1 EDIT FAIL $message"
  exit 1
}

foreach variable {C1_START_ODB C1_EDITS C1_EDITED_ODB C1_ROUTE_NETS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { c1_fail "$variable is not set" }
}
if {![file readable $::env(C1_START_ODB)]} { c1_fail "$::env(C1_START_ODB) not found" }
read_db $::env(C1_START_ODB)
set block [ord::get_db_block]

proc signal_net {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc input_pin {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  if {[llength $found] != 1} { c1_fail "spare [$inst getName] has [llength $found] signal inputs, not one" }
  return [lindex $found 0]
}

proc output_pin {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  if {[llength $found] != 1} { c1_fail "spare [$inst getName] has [llength $found] signal outputs, not one" }
  return [lindex $found 0]
}

# EDITS
# One line a net: its driver, as a port that the net reaches or as the instance pin that drives it, then the
# spare buffers or inverters that go after the driver, in order. The driver moves to a new net, and the last spare
# drives the old net, which keeps its loads and its name.
set source [open $::env(C1_EDITS)]
set edits {}
foreach line [split [read $source] \n] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line ne ""} { lappend edits $line }
}
close $source
if {![llength $edits]} { c1_fail "$::env(C1_EDITS) names no edit" }

set route {}
set ties {}
set report {}
foreach edit $edits {
  set target [lindex $edit 0]
  set spares [lrange $edit 1 end]
  if {[regexp {^(.+)/([^/]+)$} $target -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { c1_fail "no instance $inst_name" }
    set driver [$inst findITerm $pin_name]
    if {$driver eq "NULL" || ![$driver isOutputSignal]} { c1_fail "$target is no output pin" }
    set old_net [$driver getNet]
    if {$old_net eq "NULL"} { c1_fail "$target drives no net" }
  } else {
    set bterm [$block findBTerm $target]
    if {$bterm eq "NULL"} { c1_fail "no port $target" }
    set old_net [$bterm getNet]
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} { c1_fail "$target has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
  }

  set inverters 0
  set chain {}
  foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { c1_fail "no spare $name" }
    if {![string match spare_* $name]} { c1_fail "$name is not a spare cell" }
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inverters
    } elseif {![string match BUF* $master]} {
      c1_fail "$name is a $master, neither a buffer nor an inverter"
    }
    set input [input_pin $inst]
    set tie [signal_net $input]
    if {$tie eq "" || ![string match spare_* [$tie getName]]} { c1_fail "spare $name is already in use" }
    dict set ties [$tie getName] $tie
    # Spares and their tie nets are dont_touch, which the database enforces on every connection change.
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    lappend chain $inst
  }
  if {$inverters % 2} { c1_fail "$target would be inverted by $inverters inverters" }

  # The driver gets a new net, each spare the next, and the last spare the old net.
  set from $driver
  $driver disconnect
  set index 0
  foreach inst $chain {
    set net_name [format "c1_%s_%d" [string trim [regsub -all {[^A-Za-z0-9]+} $target _] _] $index]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    $from connect $net
    [input_pin $inst] connect $net
    lappend route $net_name
    set from [output_pin $inst]
    incr index
  }
  $from connect $old_net
  foreach inst $chain { $inst setDoNotTouch 1 }
  if {[$old_net getWire] ne "NULL"} { odb::dbWire_destroy [$old_net getWire] }
  lappend route [$old_net getName]
  lappend report "C1 EDIT $target driver [[$driver getInst] getName] spares [join $spares ,] nets [join [lrange $route end-[llength $chain] end] ,]"
}

# A tie net that lost a pin loses its wires too, which reached that pin. It is routed again while it still has a
# load, and left without wires once the tie cell is all that it holds.
dict for {name tie} $ties {
  $tie setDoNotTouch 1
  if {[$tie getWire] ne "NULL"} { odb::dbWire_destroy [$tie getWire] }
  if {[llength [$tie getITerms]] > 1} {
    lappend route $name
  } else {
    lappend report "C1 EDIT tie net $name keeps only its tie cell and no wires"
  }
}

foreach line $report { puts $line }
set sink [open $::env(C1_ROUTE_NETS) w]
puts $sink [join $route \n]
close $sink
write_db $::env(C1_EDITED_ODB)

# The finishing stage reads the routed database's SDC as written from the level's C1 constraints.
if {[info exists ::env(C1_SDC_OUT)]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  write_sdc -no_timestamp $::env(C1_SDC_OUT)
}
puts "C1 EDIT DONE [llength $edits] nets edited, [llength $route] nets to route"
