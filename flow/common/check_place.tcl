# Gate on the placed database: constraints complete, macros legal, supplies connected, scan chains stitched.
# Any failure stops make. Names in the SDC that match nothing are caught from this log by the make rule.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose > $report
set handle [open $report]
set findings [string trim [read $handle]]
close $handle

# Asynchronous inputs are bounded by set_max_delay and have no input delay on purpose.
set async_inputs [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
set kept {}
foreach line [split $findings \n] {
  if {[string trim $line] in $async_inputs} continue
  if {[regexp {^Warning: There (is|are) [0-9]+ input ports? missing set_input_delay\.$} $line]} continue
  lappend kept $line
}
set findings [string trim [join $kept \n]]

# A spare flop's clock pin is tied low until a metal change uses it, so it is unclocked on purpose. Its pin is
# dropped from the list only while a tie cell drives it, and the warning only when no other pin is left.
proc tied_spare_clock {pin} {
  if {![regexp {^spare_[0-9]+_[a-z0-9]+/CLK$} $pin]} { return 0 }
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set kept {}
set group {}
foreach line [concat [split $findings \n] {{}}] {
  if {[string match {  *} $line] && [llength $group]} {
    if {![tied_spare_clock [string trim $line]]} { lappend group $line }
    continue
  }
  if {[llength $group] > 1} {
    set count [expr {[llength $group] - 1}]
    lappend kept "Warning: There are $count unclocked register/latch pins besides tied spares." {*}[lrange $group 1 end]
  }
  set group {}
  if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
    set group [list $line]
  } elseif {$line ne ""} {
    lappend kept $line
  }
}
set findings [string trim [join $kept \n]]
if {$findings ne ""} { lappend failures "check_setup: [lindex [split $findings \n] 0] (see $report)" }

# PLACEMENT
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_x [$core xMin]
set row_y [$core yMin]
set channel [ord::microns_to_dbu 10.0]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_ROWS_HALO_Y) 0]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { lappend failures "no macro in the design" }
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is [$inst getPlacementStatus], not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { lappend failures "$name is [$inst getOrient], not R0 or MY" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name lies outside the die"
  }
  if {([$box xMin] - $row_x) % $site_width || ([$box yMin] - $row_y) % $row_height} {
    lappend failures "$name is off the site and row grid"
  }

  # A gap inside the row halo holds no row and counts as abutment.
  set gaps [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
                 [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
    set overlap_y [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} { lappend failures "$name overlaps [$other getName]" }
    if {$overlap_y > 0} { lappend gaps [expr {max([$next xMin] - [$box xMax], [$box xMin] - [$next xMax])}] }
    if {$overlap_x > 0} { lappend gaps [expr {max([$next yMin] - [$box yMax], [$box yMin] - [$next yMax])}] }
  }
  set abuts 0
  set narrow {}
  foreach gap $gaps {
    if {$gap >= 0 && $gap < $halo} { set abuts 1 } elseif {$gap >= 0 && $gap < $channel} { lappend narrow [ord::dbu_to_microns $gap] }
  }
  if {!$abuts && [llength $narrow]} { lappend failures "$name abuts nothing and has channels of $narrow um" }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "check_power_grid $net: $message" }
}

# SCAN
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend failures "[$inst getName] is on no scan chain"
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "CHECK FAIL $failure" }
  error "[llength $failures] placement checks failed"
}
puts "CHECK PASS constraints, placement, [llength $macros] macros, supplies and scan chains"
