# HELPERS
set start_time [clock seconds]

proc elapsed {step} {
  puts "FLAT INFO $step done at [expr {[clock seconds] - $::start_time}] s"
}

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
  return $::top
}

proc net_driver {pin} {
  set driver $pin
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      set driver $other
      break
    }
  }
  $iterator finish
  return $driver
}

# A hierarchical pin has no timing vertex, so it is judged by a leaf pin on its net.
proc on_clock_net {pin} {
  set found 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      set found [sta::is_clock $other]
      break
    }
  }
  $iterator finish
  return $found
}

# Path pins come from the endpoint back to the clock source. The data path starts at the last clock pin, the
# launching register's clock pin, or at the first pin when that is a data input.
proc describe_path {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set first 0
  while {$first + 1 < [llength $pins] && [sta::is_clock [lindex $pins [expr {$first + 1}]]]} { incr first }
  set pins [lrange $pins $first end]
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
foreach name {FLAT_TOP FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_SPEFS FLAT_PARTITIONS FLAT_SDC FLAT_REPORTS
              FLAT_UNANNOTATED_SHARE} {
  if {![info exists env($name)]} { fail "$name is not set" }
}
set top $env(FLAT_TOP)
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set reports $env(FLAT_REPORTS)
set spefs $env(FLAT_SPEFS)
set partitions $env(FLAT_PARTITIONS)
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
if {![link_design -no_black_boxes $top]} { fail "link of $top failed, a module or cell is not defined" }

set leaf_count 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr leaf_count
  if {[get_property $instance liberty_cell] in {"" NULL}} { lappend unlinked [get_full_name $instance] }
}
if {[llength $unlinked]} { fail "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]" }

# Each partition must be linked from its netlist. Its own Liberty view would make it a leaf and hide its paths.
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} { fail "no instance $instance in $top" }
  if {![get_property $cell is_hierarchical]} { fail "$instance is linked as a leaf cell, not from its netlist" }
}
puts "FLAT INFO linked $top: $leaf_count leaf instances, partitions [join $partitions { }]"
elapsed link

# PARASITICS
foreach {instance spef} $spefs {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
elapsed parasitics

# ANNOTATION
# The report lists unannotated drivers, then partially annotated drivers, each followed by its missing loads.
# Drivers without any load (the tree's dummy loads) are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial_drivers {}
set section none
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section unannotated; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
  if {$section eq "partial" && [regexp {^ (\S.*\S)\s*$} $line -> pin_name]} { lappend partial_drivers $pin_name }
  if {$section ne "unannotated" || ![regexp {^ (\S.*\S)\s*$} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} { set pin [sta::get_port_pin [get_ports -quiet $pin_name]] }
  if {$pin in {"" NULL}} { fail "annotation report names $pin_name, which is neither a pin nor a port" }
  if {[load_count $pin]} { lappend unannotated $pin_name }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "annotation report not understood"
}
set drivers [expr {[llength [get_pins -quiet -hierarchical -filter "direction == output" *]] +
                   [llength [all_inputs]]}]
set missing [expr {[llength $unannotated] + $partial}]
set share [expr {100.0 * $missing / max($drivers, 1)}]
puts [format "FLAT INFO annotation: %d loaded drivers unannotated and %d partially, of %d drivers (%.3f%%)" \
  [llength $unannotated] $partial $drivers $share]
foreach pin_name [lrange $unannotated 0 9] { puts "FLAT INFO unannotated $pin_name" }
foreach pin_name [lrange $partial_drivers 0 9] { puts "FLAT INFO partially annotated $pin_name" }
if {$share > $env(FLAT_UNANNOTATED_SHARE)} {
  fail [format "%d loaded drivers unannotated or partially annotated (%.3f%%), above %s%%" \
    $missing $share $env(FLAT_UNANNOTATED_SHARE)]
}

# CLOCK GATES
# OpenSTA passes no rising edge through an ICG whose SE is held at 1 (test_mode in shift), so the registers behind
# it would be left unclocked, also while the SDC measures the mean clock arrival. Every SE is held at 0 before the
# SDC is read, which keeps the same clock arcs. Afterwards the hold is kept only where the SDC drives SE to 1, and
# there the enable checks that SE at 1 makes irrelevant are disabled.
set gate_enables {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins [get_full_name $gate]/SE]
  set_case_analysis 0 $enable
  lappend gate_enables $gate $enable
}

# CONSTRAINTS
# The SDC measures its port budgets from the propagated tree only once the tree is marked as built.
set ::clock_tree_built 1
source $env(FLAT_SDC)
set_propagated_clock [all_clocks]

set opened 0
foreach {gate enable} $gate_enables {
  if {[sta::pin_sim_logic_value [net_driver $enable]] eq "1"} {
    set_disable_timing -from CLK -to ENA $gate
    incr opened
  } else {
    unset_case_analysis $enable
  }
}
puts "FLAT INFO clock gates held open by SE: $opened"

# Every SRAM sits in a partition, so the top's SDC doesn't name them. The partitions' own 10% derates on the
# typical-only views are set again here.
set srams [get_lib_cells -quiet {*/fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_32x46 */fakeregfile_64x64}]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# The port budgets count from the register nearest the mean clock arrival over every register of the flat design.
foreach {label pin} [array get ::clock_arrival::chosen] {
  puts "FLAT INFO port budget reference [lindex [split $label ,] 0] [lindex [split $label ,] 1]"
}

# CONSTRAINT COVERAGE
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_check [sta::redirect_string_end]
set handle [open $reports/check_setup.rpt w]
puts -nonewline $handle $setup_check
close $handle
if {[regexp {There are (\d+) unconstrained endpoints} $setup_check -> count]} {
  fail "$count unconstrained endpoints, listed in $reports/check_setup.rpt"
}

# An unused spare flop has its clock pin on a tie cell of its cluster, so it is left out of the unclocked pins.
set unclocked {}
set spare_clocks 0
set section ""
foreach line [split $setup_check \n] {
  if {[string match Warning:* $line]} { set section $line; continue }
  if {![string match {*unclocked register*} $section] || [string trim $line] eq ""} continue
  set name [string trim $line]
  set tied 0
  if {[regexp {(^|/)spare_[0-9]+_flop/CLK$} $name]} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { set tied 1 }
    }
  }
  if {$tied} { incr spare_clocks } else { lappend unclocked $name }
}
if {$spare_clocks} { puts "FLAT INFO $spare_clocks clock pins of unused spare flops are on tie cells and left unclocked" }
if {[llength $unclocked]} {
  fail "[llength $unclocked] unclocked register pins, [lindex $unclocked 0] first, listed in $reports/check_setup.rpt"
}

# SLACK
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]} {
  fail "no constrained path found"
}
elapsed "constraints and slack"

# Port paths count from the register nearest the mean arrival of the whole flat design, while the top's own run
# measures the mean over its own registers only. Paths between registers, SRAMs and clock gates are free of that
# difference.
set sequential [concat [all_registers] [get_cells -quiet -hierarchical -filter "ref_name =~ fake* || ref_name =~ ICG*"]]
set internal {}
foreach side {max min} {
  set path_ends [find_timing_paths -path_delay $side -from $sequential -to $sequential -group_path_count 1 -sort_by_slack]
  lappend internal [expr {[llength $path_ends] ? [format %.2f [expr {[[lindex $path_ends 0] slack] * 1e12}]] : "none"}]
}
puts "FLAT $mode $corner internal setup_wns_ps [lindex $internal 0] hold_wns_ps [lindex $internal 1]"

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
elapsed "worst paths"

# BOUNDARY PATHS
file delete $reports/boundary_setup.rpt $reports/boundary_hold.rpt

# The worst path through each partition's pins, which the top's own run times only through the partition's view.
foreach instance $partitions {
  set boundary {}
  foreach pin [get_pins $instance/*] {
    if {![on_clock_net $pin]} { lappend boundary $pin }
  }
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
elapsed "boundary paths"

report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt

# TRANSITIONS
# Every net with a pin at or above the watch level (nine tenths of the specification's transition limit, signal
# and clock apart), with its driver, the partition pins that it crosses and each leaf load, ps. The SDC's limits
# are replaced by the watch levels only here, after every other report, so that the timer lists every such pin.
# The timer's slew report ignores set_max_transition -clock_path and holds clock pins to the design limit (seen on
# the D0 bank's tree, run 064), so the report is taken at the lower watch level and each pin is kept by its own.
set signal_limit $env(FLAT_SIGNAL_LIMIT)
set clock_limit $env(FLAT_CLOCK_LIMIT)
set watch_signal [expr {0.9 * $signal_limit}]
set watch_clock [expr {0.9 * $clock_limit}]
set_max_transition [expr {min($watch_signal, $watch_clock)}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 2
set watch_text [sta::redirect_string_end]
set handle [open $reports/transition_watch.rpt w]
puts -nonewline $handle $watch_text
close $handle

proc slew_of {pin} {
  return [expr {[get_property $pin slew_max] * 1.0}]
}

proc pin_cell {pin} {
  if {[$pin is_top_level_port]} { return port }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

set watched_pins 0
set drivers_seen {}
set net_lines {}
set worst [dict create signal {0 -} clock {0 -}]
foreach line [split $watch_text \n] {
  if {[string trim $line] eq "" || [regexp {^(max slew|Pin\s+Limit|-+$)} [string trim $line]]} continue
  if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)$} [string trim $line] -> name limit slew]} {
    fail "transition watch line not understood: $line"
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [sta::get_port_pin [get_ports -quiet $name]] }
  if {$pin in {"" NULL}} { fail "transition watch names $name, which is neither a pin nor a port" }
  set kind [expr {[sta::is_clock $pin] ? "clock" : "signal"}]
  if {$slew < ($kind eq "clock" ? $watch_clock : $watch_signal)} continue
  incr watched_pins
  if {$slew > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slew $name] }
  set driver [net_driver $pin]
  set driver_name [get_full_name $driver]
  if {[dict exists $drivers_seen $driver_name]} continue
  dict set drivers_seen $driver_name 1
  set crossings {}
  set loads {}
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical]} {
      lappend crossings [get_full_name $other]
    } elseif {[$other is_load]} {
      lappend loads [format "%s:%s:%.2f" [get_full_name $other] [pin_cell $other] [slew_of $other]]
    }
  }
  $iterator finish
  lappend net_lines [format "FLAT NET %s %s %s %s %s %.2f crosses %s loads %s" $mode $corner $kind $driver_name \
    [pin_cell $driver] [slew_of $driver] [expr {[llength $crossings] ? [join [lsort $crossings] ,] : "-"}] \
    [join $loads " "]]
}
foreach line $net_lines { puts $line }
foreach kind {signal clock} {
  lassign [dict get $worst $kind] slew name
  puts [format "FLAT TRANSITION %s %s %s limit_ps %.1f watch_ps %.1f worst_ps %.2f pin %s" $mode $corner $kind \
    [expr {$kind eq "signal" ? $signal_limit : $clock_limit}] [expr {$kind eq "signal" ? $watch_signal : $watch_clock}] \
    $slew $name]
}
puts "FLAT TRANSITION $mode $corner watched_pins $watched_pins nets [llength $net_lines]"

puts [format "FLAT %s %s setup_wns_ps %.2f tns_ps %.2f hold_wns_ps %.2f hold_tns_ps %.2f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
exit 0
