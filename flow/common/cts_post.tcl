# WIDE LEAVES
# The tree builder can close a leaf cluster far wider than CTS_CLUSTER_DIAMETER: in bank run 017 one leaf buffer
# drove 30 flops spread over 89 um, and the five farthest saw 71 ps of clock slew at TT (limit 60). Here each sink
# more than 30 um from its leaf buffer leaves it, in groups of sinks within 25 um of the group's first, for a new
# buffer of the leaf buffer's own master at the group's centre, fed from the leaf buffer's input net so that the
# group stays at the leaf's depth in the tree. Timing repair below sees the new buffers.
proc box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_reach [ord::microns_to_dbu 30.0]
set group_reach [ord::microns_to_dbu 25.0]
set block [ord::get_db_block]
set split_index 0
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  set leaf [$driver getInst]
  lassign [box_centre $leaf] driver_x driver_y

  # Far sinks in groups: each joins the first group whose first sink lies within reach.
  set groups {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [box_centre [$iterm getInst]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_reach} continue
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] seed_x seed_y members
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach} {
        lset groups $g [list $seed_x $seed_y [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $iterm]] }
  }

  set feed [[$leaf findITerm A] getNet]
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [box_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_split_$split_index"]
    set split_net [odb::dbNet_create $block "clknet_split_$split_index"]
    $split_net setSigType CLOCK
    incr split_index
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $split_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s split %d sinks around (%.1f, %.1f) um onto %s" [$net getName] [llength $members] \
      [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] [$buffer getName]]
  }
}
puts "cts: $split_index wide-leaf groups split"

# SRAM CLOCK PINS
# Each pin first joins the leaf net of its nearest register.
foreach {iterm register_pin} $::sram_clock_pins {
  $iterm connect [$register_pin getNet]
}
global_connect

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The C0 stepping balances its gated branches here (flow/c0/clock_balance.tcl), before the SRAMs are placed in
# the tree and before timing repair.
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}

# An SRAM's clock-to-output is about 240 ps at SS, so its read paths are the longest into the combine unit and
# the lanes, while its write paths are short but need 50 ps of hold. Each pin is therefore moved up its branch of
# the register tree, toward the root and never past a clock gate, to the net whose arrival comes nearest to the
# one that balances the worst read and write setup slacks, or earlier where the write hold needs it, as far as
# the write setup allows.
set hold_margin 10.0
set buffer_delay 20.0
set moves [dict create]
set setup_margin 50.0

proc worst_slack_of {min_max args} {
  set paths [find_timing_paths {*}$args -path_delay $min_max -sort_by_slack -group_path_count 1]
  if {![llength $paths]} { return 1e6 }
  return [get_property [lindex $paths 0] slack]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc iterm_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

foreach {iterm register_pin} $::sram_clock_pins {
  set name [[$iterm getInst] getName]
  set clock_pin [get_pins "$name/[[$iterm getMTerm] getName]"]
  set arrival [get_property $clock_pin arrival_max_rise]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set read_slack [worst_slack_of max -from [get_cells $name]]
  set write_slack [worst_slack_of max -to $inputs]
  set write_hold [worst_slack_of min -to $inputs]

  # A shift of the clock at SS moves it at FF by about the ratio of its late SS and early FF arrivals.
  set ratio [expr {$arrival / max(1.0, [get_property $clock_pin arrival_min_rise])}]
  set lead [expr {($write_slack - $read_slack) / 2.0}]
  if {$write_hold < $hold_margin} {
    set lead [expr {max($lead, ($hold_margin - $write_hold) * $ratio)}]
  }
  set lead [expr {min($lead, $write_slack - $setup_margin)}]
  set target [expr {$arrival - $lead}]

  set chosen [$iterm getNet]
  set chosen_arrival [expr {$arrival + $buffer_delay}]
  set net $chosen
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set upper [driver_of $net]
    if {$upper eq ""} break
    set upper_arrival [expr {[iterm_arrival $upper] + $buffer_delay}]
    if {abs($upper_arrival - $target) < abs($chosen_arrival - $target)} {
      set chosen $net
      set chosen_arrival $upper_arrival
    }
  }
  dict lappend moves [$iterm getInst] $iterm $chosen
  puts [format "cts: %s clock %.0f ps, read slack %.0f ps, write slack %.0f ps, write hold %.0f ps, target %.0f ps, moved to %s at %.0f ps" \
    $name $arrival $read_slack $write_slack $write_hold $target [$chosen getName] $chosen_arrival]
}

# SRAM CLOCK BUFFERS
# Each SRAM gets a clock buffer of its own beside its clock pins, so that neither the SRAM's pin capacitance nor
# the wire to it slows the tree net that it leaves. The buffer goes just outside the row halo, on the pin side.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {sram pairs} $moves {
  lassign $pairs first_pin chosen
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set gated [odb::dbNet_create $block "sram_clock_$index"]
  $gated setSigType CLOCK
  incr index
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm Y] connect $gated
  foreach {iterm net} $pairs {
    $iterm disconnect
    $iterm connect $gated
  }
  set box [$sram getBBox]
  set pin_box [$first_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset [ord::microns_to_dbu 3.0]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $offset : [$box xMax] + $offset}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again so that at_mean_arrival takes its reference register from the final tree.
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
