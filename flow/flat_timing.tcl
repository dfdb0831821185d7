proc fail {reason} {
  puts "FLAT FAIL $reason"
  exit 1
}

proc require_files {what paths} {
  if {![llength $paths]} { fail "no $what given" }
  foreach path $paths {
    if {![file readable $path]} { fail "missing $what $path" }
  }
}

proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr count }
  }
  $iterator finish
  return $count
}

proc region_of {pin_name} {
  set head [lindex [split $pin_name /] 0]
  if {$head in $::partitions} { return $head }
  return top
}

# Path pins come from the endpoint back to the startpoint.
proc describe_path {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set regions {}
  foreach pin $pins {
    set region [region_of [get_full_name $pin]]
    if {[lindex $regions end] ne $region} { lappend regions $region }
  }
  set start [get_full_name [lindex $pins 0]]
  set end [get_full_name [$path_end pin]]
  set crossing [expr {[llength $regions] > 1 ? "crossing" : "inside"}]
  return [format "%9.1f  %-8s %-30s %s -> %s" [expr {[$path_end slack] * 1e12}] $crossing [join $regions >] $start $end]
}

# INPUTS
foreach name {FLAT_TOP FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_SPEFS FLAT_SDC FLAT_REPORTS FLAT_UNANNOTATED_SHARE} {
  if {![info exists env($name)]} { fail "$name is not set" }
}
set top $env(FLAT_TOP)
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set reports $env(FLAT_REPORTS)
set spefs $env(FLAT_SPEFS)
set partitions {}
foreach {instance spef} $spefs {
  if {$instance ne "-"} { lappend partitions $instance }
}
require_files Liberty $env(FLAT_LIBS)
require_files netlist $env(FLAT_NETLISTS)
require_files SPEF [dict values $spefs]
require_files SDC [list $env(FLAT_SDC)]
file mkdir $reports

# LIBERTY
foreach lib $env(FLAT_LIBS) { read_liberty $lib }

# The command units follow the first Liberty file read, and the fakeram views are in ns. The SDC is in ps and fF.
set_cmd_units -time ps -capacitance fF
if {abs([sta::unit_scale time] - 1e-12) > 1e-16} { fail "command time unit is [sta::unit_scale time] s, not 1 ps" }

# NETLISTS
foreach netlist $env(FLAT_NETLISTS) { read_verilog $netlist }

# A module or cell without a definition must stop the run instead of becoming an empty black box.
set link_make_black_boxes 0
if {[catch { link_design $top } message]} { fail "link of $top: $message" }

set leaf_count 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr leaf_count
  if {[get_property $instance liberty_cell] eq ""} { lappend unlinked [get_full_name $instance] }
}
if {[llength $unlinked]} { fail "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]" }

# Each partition must be linked from its netlist. Its own Liberty view would make it a leaf and hide its paths.
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} { fail "no instance $instance in $top" }
  if {![get_property $cell is_hierarchical]} { fail "$instance is linked as a leaf cell, not from its netlist" }
}
puts "FLAT INFO linked $top: $leaf_count leaf instances, partitions [join $partitions { }]"

# PARASITICS
foreach {instance spef} $spefs {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Drivers without any load (the tree's dummy loads) carry no net and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S.*\S)\s*$} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} { fail "annotation report names $pin_name, which is not a pin" }
  if {[load_count $pin]} { lappend unannotated $pin_name }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "annotation report not understood"
}
set drivers [llength [get_pins -quiet -hierarchical -filter "direction == output" *]]
set share [expr {100.0 * [llength $unannotated] / max($drivers, 1)}]
puts [format "FLAT INFO annotation: %d loaded drivers unannotated, %d partially, of %d output pins (%.3f%%)" \
  [llength $unannotated] $partial $drivers $share]
foreach pin_name [lrange $unannotated 0 9] { puts "FLAT INFO unannotated $pin_name" }
if {$share > $env(FLAT_UNANNOTATED_SHARE) || $partial > 0} {
  fail "[llength $unannotated] loaded drivers unannotated and $partial partially, above $env(FLAT_UNANNOTATED_SHARE)%"
}

# CONSTRAINTS
# The SDC measures its port budgets from the propagated tree only once the tree is marked as built.
set ::clock_tree_built 1
source $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's SDC holds no SRAM of its own. The partitions give their typical-only SRAM views 10% either way.
set srams [get_lib_cells -quiet {*/fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_32x46 */fakeregfile_64x64}]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}
foreach {label pin} [array get ::clock_arrival::chosen] {
  puts "FLAT INFO port budget reference [lindex [split $label ,] 0] [lindex [split $label ,] 1]"
}

# SLACK
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]} {
  fail "no constrained path found"
}

# WORST PATHS
set path_count 10
foreach {side label} {max setup min hold} {
  puts "FLAT INFO worst $label paths (ps, regions in path order)"
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
                      -sort_by_slack] {
    puts "FLAT PATH $label [describe_path $path_end]"
  }
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/$label.rpt
}

# BOUNDARY PATHS
# The worst path through each partition's pins, which the top's own run times only through the partition's view.
foreach instance $partitions {
  set boundary [get_pins $instance/*]
  foreach {side label} {max setup min hold} {
    set path_ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
      puts "FLAT BOUNDARY $mode $corner $instance $label none"
      continue
    }
    puts "FLAT BOUNDARY $mode $corner $instance $label [describe_path [lindex $path_ends 0]]"
    report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 >> $reports/boundary_$label.rpt
  }
}

report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

puts [format "FLAT %s %s setup_wns_ps %.2f tns_ps %.2f hold_wns_ps %.2f hold_tns_ps %.2f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
exit 0
