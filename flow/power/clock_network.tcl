source [file join [file dirname [info script]] common.tcl]

require {POWER_LEVEL POWER_ODB POWER_SDC POWER_TIMING_LIBERTY POWER_OUT}
require_files [concat $::env(POWER_ODB) $::env(POWER_SDC) $::env(POWER_TIMING_LIBERTY)]
set out $::env(POWER_OUT)
file mkdir [file dirname $out]
read_design $::env(POWER_TIMING_LIBERTY) $::env(POWER_ODB) $::env(POWER_LEVEL)

# MODE
# The views are read as they stand here, so that the clock stops at the SRAMs and the partitions, whose outputs
# are launched by it.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# CLOCK NETWORK
set handle [open ${out}_clock_network.txt w]
set drivers 0
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      puts $handle [plain_name $inst]
      incr drivers
      break
    }
  }
}
close $handle
if {!$drivers} { fail "no cell drives a clock net under [file tail $::env(POWER_SDC)]" }

# PORT LOADS AND DRIVERS
# The power session reads only these from the mode, as sign-off's does. A command that the mode sets and whose
# bearing on power is not known here fails the run rather than being dropped.
set timing_only {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_case_analysis
  set_disable_timing current_design}
write_sdc -no_timestamp ${out}_mode.sdc
set handle [open ${out}_mode.sdc]
set ports [open ${out}_ports.sdc w]
puts $ports "# Port loads and drivers of [file tail $::env(POWER_SDC)]"
set kept 0
foreach line [split [string map [list \\\n { }] [read $handle]] \n] {
  set command [lindex [split [string trim $line]] 0]
  if {$command eq "" || [string match #* $command] || $command in $timing_only} continue
  if {$command ni {set_load set_driving_cell set_input_transition}} {
    fail "[file tail $::env(POWER_SDC)] sets $command, which the power session does not read"
  }
  puts $ports $line
  incr kept
}
close $handle
close $ports
puts "POWER INFO $drivers cells drive clock nets, $kept port loads and drivers"
