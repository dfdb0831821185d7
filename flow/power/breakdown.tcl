source [file join [file dirname [info script]] common.tcl]

# INPUTS
require {POWER_LEVEL POWER_ODB POWER_SPEF POWER_LIBERTY POWER_UNITS POWER_LIMITS POWER_OUT}
set level $::env(POWER_LEVEL)
set out $::env(POWER_OUT)
set activity_file [optional POWER_ACTIVITY]
set saif_file [optional POWER_SAIF]
set saif_scope [optional POWER_SAIF_SCOPE]
set report_file [optional POWER_SIGNOFF_REPORT]
set partition_files [optional POWER_PARTITIONS]
if {($activity_file eq "") == ($saif_file eq "")} { fail "give one activity source, POWER_ACTIVITY or POWER_SAIF" }
if {$saif_file ne "" && $saif_scope eq ""} { fail "POWER_SAIF needs POWER_SAIF_SCOPE" }
if {[llength $partition_files] % 2} { fail "POWER_PARTITIONS holds pairs of a master and its breakdown" }
if {$report_file ne "" && ![string is double -strict [optional POWER_TOLERANCE_PCT]]} {
  fail "POWER_SIGNOFF_REPORT needs POWER_TOLERANCE_PCT"
}
require_files [concat $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_LIBERTY) $::env(POWER_UNITS) \
  $::env(POWER_LIMITS) ${out}_clock_network.txt ${out}_ports.sdc $activity_file $saif_file $report_file \
  [dict values $partition_files]]

# UNITS
set units [dict create]
set unit_file [open $::env(POWER_UNITS)]
foreach line [split [read $unit_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  if {[catch {llength $line} length] || $length < 2 || [dict exists $units [lindex $line 0]]} {
    fail "$::env(POWER_UNITS): unparsed line: $line"
  }
  dict set units [lindex $line 0] [lrange $line 1 end]
}
close $unit_file

# SRAM ADDERS
# The specification's figure for each instance of a macro, from the [power] table of the level's limits.
set adders [dict create]
set section ""
set limits_file [open $::env(POWER_LIMITS)]
foreach line [split [read $limits_file] \n] {
  set line [string trim $line]
  if {[regexp {^\[+([^]]*)\]+$} $line -> section]} continue
  if {$section ne "power" || $line eq "" || [string match #* $line]} continue
  if {![regexp {^macro_mw\.([A-Za-z0-9_]+)\s*=\s*([0-9.]+)$} $line -> master milliwatts]} {
    fail "$::env(POWER_LIMITS): unparsed line in \[power\]: $line"
  }
  dict set adders $master $milliwatts
}
close $limits_file

# PARTITION BREAKDOWNS
# Each partition counts at the top with its own level's total, as in sign-off.
set partitions [dict create]
dict for {master file} $partition_files {
  set handle [open $file]
  set header [split [gets $handle] \t]
  while {[gets $handle line] >= 0} {
    set row [dict create]
    foreach key $header value [split $line \t] { dict set row $key $value }
    if {[dict get $row section] in {group total}} {
      dict set partitions $master [dict get $row section] [dict get $row row] $row
    }
  }
  close $handle
  if {![dict exists $partitions $master total total]} { fail "$file has no total row" }
}

# DESIGN
set block [read_design $::env(POWER_LIBERTY) $::env(POWER_ODB) $level]
set db_instances [dict create]
foreach inst [$block getInsts] {
  dict set db_instances [string map {\\ {}} [$inst getName]] $inst
}

# LIBERTY
set unlinked {}
set physical 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} continue
  set master [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } else {
    lappend unlinked "[plain_name $inst] ($master)"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell, first [lrange $unlinked 0 4]"
}
puts "POWER INFO $physical tap, fill and decap cells left out"

# PARASITICS
# The tree builder escapes the slash of a module's net in the names it gives (clkbuf_0_u_lookup\/table_clk).
# Sign-off's extraction divides its names with a bar and writes that slash plain, so the names are made plain to
# match it, or those clock nets would go without parasitics.
set spef $::env(POWER_SPEF)
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
if {$divider ne "/"} {
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
  }
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# A driver without parasitics is accepted only when nothing loads its net, as on the clock tree's dummy loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listing ""
set bare {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} { set listing bare; continue }
  if {[regexp {^Found \d+ partially} $line]} { set listing partial; continue }
  if {![regexp {^ (\S+)$} $line -> pin_name]} continue
  set pin_name [string map {\\ {}} $pin_name]
  if {$listing eq "partial"} { lappend partial $pin_name; continue }
  set slash [string last / $pin_name]
  if {$slash < 0} {
    set net [[$block findBTerm $pin_name] getNet]
  } else {
    set inst [dict get $db_instances [string range $pin_name 0 $slash-1]]
    set net [[$inst findITerm [string range $pin_name $slash+1 end]] getNet]
  }
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend bare $pin_name }
}
if {[llength $bare] || [llength $partial]} {
  fail "drivers with loads have no parasitics in $spef: [llength $bare] wholly, [llength $partial] in part,\
    first [lrange [concat $bare $partial] 0 4]"
}

# CONSTRAINTS
# The session holds no clock, as sign-off's power session does: the views' clock-to-output arcs are combinational
# here, and a clock would run through every SRAM and partition. The clock network comes from the session before,
# on the views as they stand.
read_sdc ${out}_ports.sdc
set clock_drivers [dict create]
set handle [open ${out}_clock_network.txt]
foreach name [split [string trim [read $handle]] \n] { dict set clock_drivers $name 1 }
close $handle

# ACTIVITY
# A pin that the source leaves out, such as a tie cell's output, which a simulation does not trace, is taken as
# still. The timer's default toggles it every tenth of the shortest clock period, and this session has no clock.
set_power_activity -input -density 0 -duty 0.5
if {$activity_file ne ""} {
  # Sign-off's activity file keeps its figures in the namespace ::so, which must exist before it is read.
  namespace eval ::so {}
  source $activity_file
  set source_origin user
} else {
  if {[catch {read_saif -scope $saif_scope $saif_file} message]} { fail "read_saif of $saif_file: $message" }
  set source_origin saif
}

# Every connected signal pin should take its activity from the source. A wrong scope annotates nothing, and one
# that reaches a single unit annotates under half of the pins, since no unit holds half of them, while a netlist
# simulation names all but the few pins it cannot see. So 90% is asked for.
set origins [dict create]
set pin_count 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    dict incr origins [lindex [get_property $pin activity] 2]
    incr pin_count
  }
}
set annotated [expr {[dict exists $origins $source_origin] ? [dict get $origins $source_origin] : 0}]
set annotated_pct [expr {100.0 * $annotated / max(1, $pin_count)}]
puts [format "POWER INFO activity of %d of %d pins (%.2f%%) from %s, origins %s" $annotated $pin_count $annotated_pct \
  [file tail [expr {$activity_file ne "" ? $activity_file : $saif_file}]] $origins]
if {$annotated_pct < 90.0} {
  fail [format "only %.2f%% of the pins take their activity from the source" $annotated_pct]
}

# INSTANCES
# Each group is tested apart, so that an instance that meets two tests (a flop that drives a clock) is counted
# twice and fails the sums rather than being placed by the order of the tests. The SRAM views model their storage
# as flops, so macros are left out of the registers.
set registers [dict create]
foreach inst [all_registers -cells] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { dict set registers [plain_name $inst] 1 }
}

set names {}
set masters [dict create]
set power [dict create]
set groups [dict create]
set sta_instances [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set name [plain_name $inst]
  set master [get_property $inst ref_name]
  lappend names $name
  dict set masters $name $master
  dict set power $name [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
  dict set sta_instances $name $inst

  set member {}
  if {[dict exists $partition_files $master]} {
    lappend member partition
  } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend member SRAM
  }
  set gate [string match ICG* $master]
  if {$gate} { lappend member {clock gates} }
  if {[dict exists $registers $name]} { lappend member registers }
  if {[dict exists $clock_drivers $name] && !$gate} { lappend member {clock tree} }
  if {![llength $member]} { lappend member {combinational logic} }
  dict set groups $name $member
}

# The timer's design total and the sum of its instance figures differ by up to two parts in a hundred thousand on
# the B0 databases, so they need only agree to 0.01%.
set instance_sum {0.0 0.0 0.0}
dict for {name values} $power {
  set instance_sum [lmap sum $instance_sum value $values { expr {$sum + $value} }]
}
set design_total [lindex [sta::design_power [sta::cmd_scene]] 3]
set instance_total [tcl::mathop::+ {*}$instance_sum]
puts [format "POWER INFO the instances sum to %.6f mW and the timer's design total is %.6f mW" \
  [expr {1000.0 * $instance_total}] [expr {1000.0 * $design_total}]]
if {abs($instance_total - $design_total) > 1e-4 * $design_total} {
  fail "the instances sum to $instance_total W and the design to $design_total W"
}

# REGISTER CLOCK PINS
# Each flop is computed again with every pin but its clock at zero toggles, keeping each pin's duty so that
# state-dependent power and leakage are weighed as before. What remains is the internal power that the clock costs
# the flop whatever its data does, and the rest of the flop's power is the registers' data power. This comes after
# every other power figure, because it overwrites the flops' activity. Every duty is read before the first change,
# since each change makes the timer propagate activity again on the next read.
set duties {}
foreach name [dict keys $registers] {
  foreach pin [get_pins -of_objects [dict get $sta_instances $name]] {
    if {[$pin is_pwr_gnd] || [get_property $pin is_register_clock]} continue
    lappend duties $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $duties {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_pins [dict create]
foreach name [dict keys $registers] {
  dict set clock_pins $name [lrange [sta::instance_power [dict get $sta_instances $name] [sta::cmd_scene]] 0 1]
}

# UNITS BY NAME
set named_unit [dict create]
set multiple_units {}
foreach name $names {
  if {[dict exists $partition_files [dict get $masters $name]]} continue
  set matched {}
  dict for {unit prefixes} $units {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} { lappend matched $unit; break }
    }
  }
  if {[llength $matched] > 1} { lappend multiple_units "$name ([join $matched {, }])" }
  if {[llength $matched]} { dict set named_unit $name $matched }
}

# UNITS BY CONNECTIVITY
# A cell without a unit in its name joins the unit that holds more than half of the pins it reaches, through
# other such cells, first among its loads and then among its drivers. Ports and partition pins count as reached
# pins of no unit. A cell that no unit holds so is counted as shared.
proc reach {inst direction} {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::reached $direction $name]} { return [dict get $::reached $direction $name] }
  dict set ::reached $direction $name {}
  set found [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$direction eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    foreach other [$net getITerms] {
      if {$direction eq "loads" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
      set next [$other getInst]
      set next_name [string map {\\ {}} [$next getName]]
      if {$next_name eq $name} continue
      if {[dict exists $::named_unit $next_name]} {
        dict incr found [lindex [dict get $::named_unit $next_name] 0]
      } elseif {[dict exists $::partition_files [[$next getMaster] getName]]} {
        dict incr found ""
      } elseif {[dict exists $::masters $next_name]} {
        dict for {unit count} [reach $next $direction] { dict incr found $unit $count }
      }
    }
    foreach bterm [$net getBTerms] { dict incr found "" }
  }
  dict set ::reached $direction $name $found
  return $found
}

proc majority {found} {
  set all [tcl::mathop::+ 0 {*}[dict values $found]]
  dict for {unit count} $found {
    if {$unit ne "" && 2 * $count > $all} { return $unit }
  }
  return ""
}

set reached [dict create loads {} drivers {}]
set unit_of [dict create]
set attribution [dict create]
foreach name $names {
  set master [dict get $masters $name]
  if {[dict exists $partition_files $master]} {
    dict set unit_of $name [list "$name ($master)"]
    dict set attribution $name partition
  } elseif {[dict exists $named_unit $name]} {
    dict set unit_of $name [dict get $named_unit $name]
    dict set attribution $name name
  } else {
    set inst [dict get $db_instances $name]
    set unit [majority [reach $inst loads]]
    dict set attribution $name loads
    if {$unit eq ""} {
      set unit [majority [reach $inst drivers]]
      dict set attribution $name drivers
    }
    if {$unit eq ""} {
      set unit shared
      dict set attribution $name none
    }
    dict set unit_of $name [list $unit]
  }
}

# ROWS
set group_order {{clock tree} {clock gates} {register clock pins} registers {combinational logic} SRAM {SRAM adders}}
set rows [dict create]

proc add_row {section row values {instances 1} {connected 0}} {
  if {![dict exists $::rows $section $row]} {
    dict set ::rows $section $row [dict create instances 0 connected 0 internal 0.0 switching 0.0 leakage 0.0 adder 0.0]
  }
  set entry [dict get $::rows $section $row]
  dict incr entry instances $instances
  dict incr entry connected $connected
  foreach key {internal switching leakage adder} value $values {
    if {$value ne ""} { dict set entry $key [expr {[dict get $entry $key] + $value}] }
  }
  dict set ::rows $section $row $entry
}

proc milliwatts {values} {
  lmap value $values { expr {1000.0 * $value} }
}

set multiple_groups {}
foreach name $names {
  set master [dict get $masters $name]
  set values [milliwatts [dict get $power $name]]
  set member [dict get $groups $name]
  if {[llength $member] > 1} { lappend multiple_groups "$name ([join $member {, }])" }
  set adder [expr {[dict exists $adders $master] ? [dict get $adders $master] : 0.0}]
  set own [list {*}$values $adder]

  # A partition's own Liberty view carries no power. Its row is its level's total.
  if {"partition" in $member} {
    set total [dict get $partitions $master total total]
    set own [lmap key {internal_mw switching_mw leakage_mw adder_mw} extra [concat $values 0.0] {
      expr {[dict get $total $key] + $extra}
    }]
  }

  foreach group $member {
    switch -- $group {
      registers {
        set clock [milliwatts [dict get $clock_pins $name]]
        add_row group {register clock pins} [list {*}$clock 0.0]
        add_row group registers [list [expr {[lindex $values 0] - [lindex $clock 0]}] \
          [expr {[lindex $values 1] - [lindex $clock 1]}] [lindex $values 2]]
      }
      SRAM {
        add_row group SRAM $values
        if {$adder > 0} { add_row group {SRAM adders} [list 0.0 0.0 0.0 $adder] }
      }
      partition {
        add_row group "$name ($master)" $own
      }
      default {
        add_row group $group $values
      }
    }
  }
  if {$member eq {{combinational logic}} && [regexp {^(hold|eco_partition_hold_|eco_port_hold_)\d} $name]} {
    add_row part {hold buffers} $values
  }
  foreach unit [dict get $unit_of $name] {
    add_row unit $unit $own 1 [expr {[dict get $attribution $name] in {loads drivers none}}]
  }
}

# LEVEL TOTAL
# Taken apart from the rows: the sum over every instance, the adders of the macros that the database places, and
# each placed partition's total.
set level_values [list {*}[milliwatts $instance_sum] 0.0]
set design_count [llength $names]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $adders $master]} {
    lset level_values 3 [expr {[lindex $level_values 3] + [dict get $adders $master]}]
  }
  if {[dict exists $partitions $master]} {
    set total [dict get $partitions $master total total]
    set level_values [lmap value $level_values key {internal_mw switching_mw leakage_mw adder_mw} {
      expr {$value + [dict get $total $key]}
    }]
    incr design_count [expr {[dict get $total instances] - 1}]
  }
}
set level_total [tcl::mathop::+ {*}$level_values]

# WHOLE HIERARCHY
# The top's own groups with those of every partition that it places.
if {[dict size $partitions]} {
  dict for {row entry} [dict get $rows group] {
    if {$row ni $group_order} continue
    add_row hierarchy $row [lmap key {internal switching leakage adder} { dict get $entry $key }] \
      [dict get $entry instances]
  }
  foreach name $names {
    set master [dict get $masters $name]
    if {![dict exists $partitions $master]} continue
    dict for {row entry} [dict get $partitions $master group] {
      add_row hierarchy $row [lmap key {internal_mw switching_mw leakage_mw adder_mw} { dict get $entry $key }] \
        [dict get $entry instances]
    }
  }
}

# CHECKS
set failures {}
if {[llength $multiple_groups]} {
  lappend failures \
    "[llength $multiple_groups] instances are in more than one group, first [lrange $multiple_groups 0 4]"
}
if {[llength $multiple_units]} {
  lappend failures \
    "[llength $multiple_units] instances are in more than one unit, first [lrange $multiple_units 0 4]"
}
dict for {unit prefixes} $units {
  foreach prefix $prefixes {
    set found 0
    foreach name [dict keys $named_unit] {
      if {[string equal -length [string length $prefix] $prefix $name]} { set found 1; break }
    }
    if {!$found} { lappend failures "unit $unit: no instance name starts with $prefix" }
  }
}

proc row_total {entry} {
  expr {[dict get $entry internal] + [dict get $entry switching] + [dict get $entry leakage] + [dict get $entry adder]}
}

foreach section {group unit hierarchy} {
  if {![dict exists $rows $section]} continue
  set sum 0.0
  dict for {row entry} [dict get $rows $section] { set sum [expr {$sum + [row_total $entry]}] }
  puts [format "POWER SUM %-9s rows %.6f mW, level total %.6f mW" $section $sum $level_total]
  if {abs($sum - $level_total) > 1e-9 * $level_total} {
    lappend failures [format "the %s rows sum to %.6f mW and the level's total is %.6f mW" $section $sum $level_total]
  }
}

# SIGN-OFF
set signoff_figure ""
if {$report_file ne ""} {
  set handle [open $report_file]
  set report [read $handle]
  close $handle
  set report_top ""
  regexp {"top":\s*"([^"]*)"} $report -> report_top
  if {$report_top ne $level} { fail "$report_file is sign-off's report of '$report_top', not of $level" }
  if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $report -> signoff_figure]} { fail "$report_file has no power_mw" }

  # The figure must be of this very database. A stepping's report also names the database it was frozen
  # against, so one of its databases must be this one.
  set databases [regexp -all -inline "\"(\[^\"\]*6_final\\.odb)\":\\s*\"(\[0-9a-f\]+)\"" $report]
  if {![llength $databases]} { fail "$report_file names no 6_final.odb among its inputs" }
  set digest [lindex [exec sha256sum $::env(POWER_ODB)] 0]
  set same 0
  foreach {match path hash} $databases {
    if {$hash eq $digest} { set same 1 }
  }
  if {!$same} { fail "$report_file is of another database: none of its databases is $::env(POWER_ODB)" }

  set difference [expr {$level_total - $signoff_figure}]
  set difference_pct [expr {100.0 * $difference / $signoff_figure}]
  puts [format "POWER TOTAL %.6f mW, sign-off power_mw %.6f mW, difference %+.2e mW (%+.2e%%, tolerance %s%%)" \
    $level_total $signoff_figure $difference $difference_pct $::env(POWER_TOLERANCE_PCT)]
  if {abs($difference_pct) > $::env(POWER_TOLERANCE_PCT)} {
    lappend failures [format "the total %.6f mW is %+.5f%% from sign-off's %.6f mW, over the %s%% tolerance" \
      $level_total $difference_pct $signoff_figure $::env(POWER_TOLERANCE_PCT)]
  }
} else {
  puts [format "POWER TOTAL %.6f mW, not compared with sign-off" $level_total]
}

# INSTANCE TABLE
file mkdir [file dirname $out]
set handle [open ${out}_instances.tsv w]
puts $handle [join {instance master group unit attribution internal_w switching_w leakage_w total_w
  clock_pin_internal_w} \t]
foreach name $names {
  set values [dict get $power $name]
  set clock [expr {[dict exists $clock_pins $name] ? [lindex [dict get $clock_pins $name] 0] : ""}]
  puts $handle [join [list $name [dict get $masters $name] [join [dict get $groups $name] ,] \
    [join [dict get $unit_of $name] ,] [dict get $attribution $name] {*}$values [tcl::mathop::+ {*}$values] $clock] \t]
}
close $handle

# BREAKDOWN TABLE
set unit_order [concat [dict keys $units] shared]
set section_order [dict create group $group_order unit $unit_order hierarchy $group_order]
set table {}
dict for {section order} $section_order {
  if {![dict exists $rows $section]} continue
  set present [dict keys [dict get $rows $section]]
  set ordered {}
  foreach row $order { if {$row in $present} { lappend ordered $row } }
  foreach row [lsort $present] { if {$row ni $order} { lappend ordered $row } }
  foreach row $ordered {
    set entry [dict get $rows $section $row]
    lappend table [list $section $row [dict get $entry instances] [dict get $entry connected] \
      {*}[lmap key {internal switching leakage adder} { dict get $entry $key }] [row_total $entry]]
    if {$section eq "group" && $row eq "combinational logic" && [dict exists $rows part {hold buffers}]} {
      set entry [dict get $rows part {hold buffers}]
      lappend table [list part {hold buffers} [dict get $entry instances] 0 \
        {*}[lmap key {internal switching leakage adder} { dict get $entry $key }] [row_total $entry]]
    }
  }
}
lappend table [list total total $design_count 0 {*}$level_values $level_total]
if {$signoff_figure ne ""} {
  lappend table [list signoff power_mw "" "" "" "" "" "" $signoff_figure]
  lappend table [list signoff difference "" "" "" "" "" "" $difference]
}

set handle [open ${out}.tsv w]
puts $handle [join {section row instances by_connectivity internal_mw switching_mw leakage_mw adder_mw total_mw} \t]
foreach line $table {
  set cells {}
  foreach value $line {
    if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format %.9f $value] }
    lappend cells $value
  }
  puts $handle [join $cells \t]
  if {[lindex $line 0] in {group unit total}} {
    puts [format "POWER %-6s %-28s %8.4f mW" [lindex $line 0] [lindex $line 1] [lindex $line end]]
  }
}
close $handle

# EXCERPT
proc rst_table {lines} {
  set widths [lrepeat [llength [lindex $lines 0]] 0]
  foreach line $lines {
    set widths [lmap cell $line width $widths { expr {max($width, [string length $cell])} }]
  }
  set rule "[join [lmap width $widths { string repeat = $width }] { }]\n"
  set text $rule
  foreach line $lines {
    append text [string trimright [join [lmap cell $line width $widths { format %-${width}s $cell }] { }]] \n
    if {$line eq [lindex $lines 0]} { append text $rule }
  }
  return $text$rule
}

proc figure {value} { format %.3f $value }

set run_name [expr {[optional POWER_RUN] ne "" ? [optional POWER_RUN] : [file tail $out]}]
set title "$level, $run_name activity"
set text "$title\n[string repeat - [string length $title]]\n\n"
set handle [open ${out}_ports.sdc]
regexp {of (\S+)$} [gets $handle] -> sdc_name
close $handle
set source [expr {$activity_file ne "" ? [file tail $activity_file] : "[file tail $saif_file] (scope $saif_scope)"}]
append text "Database [file tail [file dirname $::env(POWER_ODB)]]/[file tail $::env(POWER_ODB)] with the TT parasitics\
  [file tail $::env(POWER_SPEF)], the port loads of $sdc_name and the activity of $source. Power in mW.\n\n"

foreach {section caption} {group "By group" unit "By unit" hierarchy "Whole hierarchy by group"} {
  set lines [list [list $section instances {*}[expr {$section eq "unit" ? {{by connectivity}} : {}}] internal \
    switching leakage adders total]]
  foreach line $table {
    if {[lindex $line 0] ni [list $section part]} continue
    if {[lindex $line 0] eq "part" && $section ne "group"} continue
    set row [expr {[lindex $line 0] eq "part" ? "of which [lindex $line 1]" : [lindex $line 1]}]
    lappend lines [list $row [lindex $line 2] {*}[expr {$section eq "unit" ? [list [lindex $line 3]] : {}}] \
      {*}[lmap value [lrange $line 4 end] { figure $value }]]
  }
  if {[llength $lines] == 1} continue
  lappend lines [list total $design_count {*}[expr {$section eq "unit" ? {{}} : {}}] \
    {*}[lmap value $level_values { figure $value }] [figure $level_total]]
  append text "$caption:\n\n[rst_table $lines]\n"
}
if {[dict exists $rows group SRAM] || [dict exists $rows hierarchy SRAM]} {
  append text "The SRAM rows rest on the kit's typical-only SRAM views and are estimates.\n\n"
}
if {$signoff_figure ne ""} {
  append text [format "Sign-off's power_mw for this database is %.6f mW, and this total differs by %+.2e mW\
    (%+.2e%%).\n\n" $signoff_figure $difference $difference_pct]
}

set register_groups [dict create]
foreach name [dict keys $registers] {
  regsub {\$_.*$} $name {} register
  regsub -all {\[\d+\]} $register {[*]} register
  set values [milliwatts [dict get $power $name]]
  set clock [lindex [milliwatts [dict get $clock_pins $name]] 0]
  set entry [expr {[dict exists $register_groups $register] ? [dict get $register_groups $register] : {0 0.0 0.0}}]
  dict set register_groups $register [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $clock}] \
    [expr {[lindex $entry 2] + [tcl::mathop::+ {*}$values]}]]
}
set lines [list {register flops {clock pins} data total}]
foreach {register entry} [lrange [lsort -stride 2 -index {1 2} -real -decreasing $register_groups] 0 19] {
  lassign $entry flops clock total
  lappend lines [list $register $flops [figure $clock] [figure [expr {$total - $clock}]] [figure $total]]
}
append text "Largest register groups:\n\n[rst_table $lines]\n"

set by_master [dict create]
foreach name $names {
  set master [dict get $masters $name]
  set entry [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : {0 0.0}}]
  dict set by_master $master [list [expr {[lindex $entry 0] + 1}] \
    [expr {[lindex $entry 1] + 1000.0 * [tcl::mathop::+ {*}[dict get $power $name]]}]]
}
set lines [list {master instances total share}]
foreach {master entry} [lrange [lsort -stride 2 -index {1 1} -real -decreasing $by_master] 0 19] {
  lassign $entry count total
  set share [expr {100.0 * $total / (1000.0 * $instance_total)}]
  lappend lines [list $master $count [figure $total] [format %.1f%% $share]]
}
append text "Largest masters and their share of the power of the level's own cells:\n\n[rst_table $lines]"

set handle [open ${out}.rst w]
puts -nonewline $handle $text
close $handle

foreach failure $failures { puts "POWER FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "POWER PASS $level $run_name [format %.4f $level_total] mW"
