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

# An SRAM's clock-to-output is about 240 ps at SS, so its read paths are the longest into the combine unit and
# the lanes, while its write paths are short. Each pin is therefore moved up its branch of the register tree,
# toward the root and never past a clock gate, to the net whose arrival comes nearest to the one that
# balances the worst read and write slacks.
proc worst_slack_of {args} {
  set paths [find_timing_paths {*}$args -path_delay max -sort_by_slack -group_path_count 1]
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
  set read_slack [worst_slack_of -from [get_cells $name]]
  set write_slack [worst_slack_of -to [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
  set target [expr {$arrival - ($write_slack - $read_slack) / 2.0}]

  set chosen [$iterm getNet]
  set chosen_arrival $arrival
  set net $chosen
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set upper [driver_of $net]
    if {$upper eq ""} break
    set upper_arrival [iterm_arrival $upper]
    if {abs($upper_arrival - $target) < abs($chosen_arrival - $target)} {
      set chosen $net
      set chosen_arrival $upper_arrival
    }
  }
  if {$chosen ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $chosen
  }
  puts [format "cts: %s clock %.0f ps, read slack %.0f ps, write slack %.0f ps, target %.0f ps, moved to %s at %.0f ps" \
    $name $arrival $read_slack $write_slack $target [$chosen getName] $chosen_arrival]
}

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
