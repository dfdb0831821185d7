proc fail {reason} {
  puts "CONTEXT FAIL $reason"
  exit 1
}

foreach name {CONTEXT_ROLE CONTEXT_LIBS CONTEXT_NETLIST CONTEXT_TOP} {
  if {![info exists env($name)]} { fail "$name is not set" }
}
foreach path [concat $env(CONTEXT_LIBS) [list $env(CONTEXT_NETLIST)]] {
  if {![file readable $path]} { fail "missing input $path" }
}

foreach lib $env(CONTEXT_LIBS) { read_liberty $lib }
set_cmd_units -time ps -capacitance fF
read_verilog $env(CONTEXT_NETLIST)
if {![link_design -no_black_boxes $env(CONTEXT_TOP)]} { fail "link of $env(CONTEXT_TOP) failed" }

proc connected_pins {pin} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port])} { lappend found $other }
  }
  $iterator finish
  return $found
}

proc master_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# PARTITION DRIVERS
# The cell that drives each output port inside a partition, for the inputs of other partitions that it reaches.
if {$env(CONTEXT_ROLE) eq "drivers"} {
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} continue
    set drivers {}
    foreach other [connected_pins [sta::get_port_pin $port]] {
      if {![$other is_top_level_port] && [get_property $other direction] eq "output"} { lappend drivers $other }
    }
    if {[llength $drivers] != 1} { fail "output [get_full_name $port] has [llength $drivers] leaf drivers" }
    set driver [lindex $drivers 0]
    puts "CONTEXT DRIVER [get_full_name $port] [master_of $driver] [get_property $driver lib_pin_name]"
  }
  puts "CONTEXT DONE"
  exit 0
}

# PORT TRANSITIONS
# The transition at each output port of a partition, timed alone at SS under its own constraints.
if {$env(CONTEXT_ROLE) eq "ports"} {
  read_spef $env(CONTEXT_SPEF)
  set ::clock_tree_built 1
  foreach sdc $env(CONTEXT_SDC) { source $sdc }
  set_propagated_clock [all_clocks]
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} continue
    set pin [sta::get_port_pin $port]
    puts [format "CONTEXT PORT %s %.2f" [get_full_name $port] [get_property $pin slew_max]]
  }
  puts "CONTEXT DONE"
  exit 0
}

# TOP CONTEXT
# The top at SS with its own parasitics and the partitions' views, timed as sign-off times its func mode.
foreach name {CONTEXT_SPEF CONTEXT_SDC CONTEXT_PARTITIONS} {
  if {![info exists env($name)]} { fail "$name is not set" }
}
foreach path [list $env(CONTEXT_SPEF) $env(CONTEXT_SDC)] {
  if {![file readable $path]} { fail "missing input $path" }
}
read_spef $env(CONTEXT_SPEF)
set ::clock_tree_built 1
source $env(CONTEXT_SDC)
set_propagated_clock [all_clocks]

proc femto {farads} {
  return [expr {$farads * 1e15}]
}
set corner [sta::cmd_scene]

# Every signal pin of each partition instance. An output gives the load that it sees and the transition at its far
# loads, an input the cell that drives it and the transition that reaches it.
foreach instance $env(CONTEXT_PARTITIONS) {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} { fail "no instance $instance" }
  foreach pin [get_pins -quiet $instance/*] {
    set name [get_full_name $pin]
    set port [lindex [split $name /] end]
    set direction [get_property $pin direction]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      puts "CONTEXT PIN $instance $port $direction unconnected"
      continue
    }
    if {[sta::is_clock $pin]} {
      puts "CONTEXT PIN $instance $port $direction clock"
      continue
    }
    set others [connected_pins $pin]
    set pin_slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$direction eq "output"} {
      set wire [femto [$net wire_capacitance $corner max]]
      set pins [femto [$net pin_capacitance $corner max]]
      set own [femto [[$pin liberty_port] capacitance NULL max]]
      set far 0.0
      set far_name -
      foreach other $others {
        if {[get_property $other direction] eq "output" && ![$other is_top_level_port]} continue
        set slew [expr {[get_property $other slew_max] * 1.0}]
        if {$slew > $far} { set far $slew; set far_name [get_full_name $other] }
      }
      puts [format "CONTEXT PIN %s %s output load wire_ff %.4f pins_ff %.4f driver_pin_ff %.4f pin_slew_ps %.2f far_slew_ps %.2f far %s loads %d" \
        $instance $port $wire $pins $own $pin_slew $far $far_name [llength $others]]
    } else {
      set drivers {}
      foreach other $others {
        if {[$other is_top_level_port]} {
          if {[get_property $other direction] eq "input"} { lappend drivers "port:[get_full_name $other]" }
        } elseif {[get_property $other direction] eq "output"} {
          set master [master_of $other]
          set lib_pin [get_property $other lib_pin_name]
          set owner [lindex [split [get_full_name $other] /] 0]
          if {$owner in $env(CONTEXT_PARTITIONS) && [llength [split [get_full_name $other] /]] == 2} {
            lappend drivers "partition:$owner:$lib_pin"
          } else {
            set lib_pins [get_lib_pins -quiet */$master/$lib_pin]
            if {[llength $lib_pins] != 1} { fail "[llength $lib_pins] library pins match $master/$lib_pin" }
            set drive [get_property [lindex $lib_pins 0] drive_resistance]
            lappend drivers "cell:$master:$lib_pin:[get_full_name $other]:$drive"
          }
        }
      }
      if {[llength $drivers] != 1} {
        puts "CONTEXT PIN $instance $port input drivers [llength $drivers] [join $drivers ,]"
        continue
      }
      set constant [sta::pin_sim_logic_value $pin]
      puts [format "CONTEXT PIN %s %s input driver %s pin_slew_ps %.2f logic %s" $instance $port [lindex $drivers 0] \
        $pin_slew $constant]
    }
  }
}

# Drive resistance of each candidate driver, kohm at SS, to find the weakest.
if {[info exists env(CONTEXT_DRIVES)]} {
  foreach cell_pin $env(CONTEXT_DRIVES) {
    set lib_pins [get_lib_pins -quiet */$cell_pin]
    if {[llength $lib_pins] != 1} { fail "[llength $lib_pins] library pins match $cell_pin" }
    puts "CONTEXT DRIVE $cell_pin [get_property [lindex $lib_pins 0] drive_resistance]"
  }
}
puts "CONTEXT DONE"
exit 0
