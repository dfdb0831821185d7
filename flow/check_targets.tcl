# TARGETS
# Limits from the specification's targets. Utilization is the starting figure of each partition, and strips are
# the die edges of the top that hold its own logic rather than a plain channel.
set targets {
  cpa_bank     {utilization 54}
  cpa_expander {utilization 52}
  cpa_top      {partitions {cpa_bank cpa_expander} strips {west east south}}
}
set slvt_limit 28.0
set hold_limit 8.0
set channel_limit 12.0

# The starting figure is stated to the whole percent, so it is met within half a point either side.
set utilization_tolerance 0.5

# CELL CENSUS
# Standard cells leave out taps, fill and decap. Blocks (SRAMs at a partition, partitions at the top) are
# counted only for their area. Hold buffers are the instances that repair_timing names hold<N> when it repairs
# hold, the ECO's delay buffers before partition pins and after input ports (eco_partition_hold_<N>,
# eco_port_hold_<N>), the C0 top trim's before partition pins that ports reach (c0_port_pin_hold_<N>), whatever
# their master, and any cell on an HB delay master. They are counted in the database
# because the log's RSZ-0032 line gives only the last pass of a repair. Unused spares and the ties of their
# clusters (spare_<N>_*) are counted apart: their area counts in utilization, and they are left out of the SLVT and
# hold buffer shares, which they would only dilute. A spare that a metal change has taken into the logic (its
# output drives a cell or a port, or an input has left its cluster's tie nets) counts as a standard cell, because
# it now carries the function. It is never a hold buffer, since no spare is on an HB master or named as one, and
# its area stays in utilization as before.
source [file join [file dirname [info script]] c0/spare_kind.tcl]

proc census {block} {
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create standard 0 slvt 0 cell_area 0.0 hold 0 hold_named 0 hold_delay_cells 0 hold_area 0.0 \
    macro_area 0.0 spare 0 spare_area 0.0 spare_used 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    switch [spare_kind $inst] {
      spare - spare_tie {
        dict incr figures spare
        dict set figures spare_area [expr {[dict get $figures spare_area] + $area}]
        continue
      }
      spare_used { dict incr figures spare_used }
    }
    dict incr figures standard
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[string match *_ASAP7_75t_SL $name]} { dict incr figures slvt }

    set named [regexp {^(hold|eco_partition_hold_|eco_port_hold_|c0_port_pin_hold_)[0-9]+$} [lindex [split [$inst getName] /] end]]
    set delay_cell [string match HB* $name]
    if {$named || $delay_cell} {
      dict incr figures hold
      if {$named} { dict incr figures hold_named }
      if {$delay_cell} { dict incr figures hold_delay_cells }
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  }
  set core [$block getCoreArea]
  dict set figures core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  dict set figures free_area [expr {[dict get $figures core_area] - [dict get $figures macro_area]}]
  return $figures
}

proc utilization {figures} {
  if {[dict get $figures free_area] <= 0} { error "no core area is left by the macros" }
  return [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures spare_area]) / [dict get $figures free_area]}]
}

# FLOW STAGE
# Taken from an ORFS database name (3_place, 4_cts), or from STAGE for a copy named otherwise. The first placement
# holds the netlist that the outline was sized for: the floorplan, the first global placement and pin placement
# (2_*, 3_1, 3_2). Timing-driven global placement keeps the buffers of repair_design, so 3_3_place_gp already
# counts as later. The tree stands from 4_1 on.
proc stage_of {name} {
  if {![regexp {^([0-9])_(?:([0-9])_)?} $name -> major minor]} {
    error "cannot tell the flow stage from '$name'; set STAGE to an ORFS stage name such as 3_place"
  }
  if {$major < 2} { error "$name is before the floorplan" }
  set start [expr {$major == 2 || ($major == 3 && $minor in {1 2})}]
  return [dict create name $name start $start tree [expr {$major >= 4}]]
}

# CHANNELS
# Each side of every block is swept from the nearest block in front of it outward. The part of the side that sees
# another block first forms a channel with it, and the rest sees the die edge. The width of a channel is the
# shorter side of the empty rectangle between the two faces, so a corridor that a block looks down lengthwise
# counts at its own width. A channel between two blocks is kept once, from its east or north face. Die edges named
# in strips hold top logic and form no plain channel. Result: {width gap length from to}, widest first, in the
# units of the input.
proc channel_list {die blocks strips} {
  set epsilon 1e-6
  lassign $die die_x0 die_y0 die_x1 die_y1
  foreach block $blocks {
    lassign $block name x0 y0 x1 y1
    if {$x0 < $die_x0 - $epsilon || $y0 < $die_y0 - $epsilon || $x1 > $die_x1 + $epsilon || $y1 > $die_y1 + $epsilon} {
      error "$name lies outside the die"
    }
    foreach other $blocks {
      lassign $other other_name other_x0 other_y0 other_x1 other_y1
      if {$other_name eq $name} continue
      if {min($x1, $other_x1) - max($x0, $other_x0) > $epsilon && min($y1, $other_y1) - max($y0, $other_y0) > $epsilon} {
        error "$name overlaps $other_name"
      }
    }
  }

  set channels {}
  foreach block $blocks {
    lassign $block name x0 y0 x1 y1
    foreach side {east west north south} {
      switch $side {
        east  { set span [list $y0 $y1]; set edge_gap [expr {$die_x1 - $x1}] }
        west  { set span [list $y0 $y1]; set edge_gap [expr {$x0 - $die_x0}] }
        north { set span [list $x0 $x1]; set edge_gap [expr {$die_y1 - $y1}] }
        south { set span [list $x0 $x1]; set edge_gap [expr {$y0 - $die_y0}] }
      }

      # blocks in front of this side
      set ahead {}
      foreach other $blocks {
        lassign $other other_name other_x0 other_y0 other_x1 other_y1
        if {$other_name eq $name} continue
        switch $side {
          east  { set gap [expr {$other_x0 - $x1}]; set other_span [list $other_y0 $other_y1] }
          west  { set gap [expr {$x0 - $other_x1}]; set other_span [list $other_y0 $other_y1] }
          north { set gap [expr {$other_y0 - $y1}]; set other_span [list $other_x0 $other_x1] }
          south { set gap [expr {$y0 - $other_y1}]; set other_span [list $other_x0 $other_x1] }
        }
        if {$gap > -$epsilon} { lappend ahead [list $gap $other_name {*}$other_span] }
      }

      # nearest first, each takes the part of the side still open
      set open [list $span]
      foreach candidate [lsort -real -index 0 $ahead] {
        lassign $candidate gap other_name low high
        set still_open {}
        foreach piece $open {
          lassign $piece piece_low piece_high
          set shared_low [expr {max($piece_low, $low)}]
          set shared_high [expr {min($piece_high, $high)}]
          if {$shared_high - $shared_low <= $epsilon} {
            lappend still_open $piece
            continue
          }
          set length [expr {$shared_high - $shared_low}]
          if {$side in {east north} && $gap > $epsilon} {
            lappend channels [list [expr {min($gap, $length)}] $gap $length $name $other_name]
          }
          if {$shared_low - $piece_low > $epsilon} { lappend still_open [list $piece_low $shared_low] }
          if {$piece_high - $shared_high > $epsilon} { lappend still_open [list $shared_high $piece_high] }
        }
        set open $still_open
      }

      # what is left faces the die edge
      if {$side in $strips || $edge_gap <= $epsilon} continue
      foreach piece $open {
        set length [expr {[lindex $piece 1] - [lindex $piece 0]}]
        lappend channels [list [expr {min($edge_gap, $length)}] $edge_gap $length $name "$side edge"]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $channels]
}

# {status widest}: the widest plain channel against the limit, 0 where every block abuts.
proc channel_status {channels limit} {
  set widest [expr {[llength $channels] ? [lindex $channels 0 0] : 0.0}]
  return [list [expr {$widest <= $limit + 1e-6 ? "PASS" : "FAIL"}] $widest]
}

# CLOCK ARRIVAL
# The edge at which a register's clock pin launches its output.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} { set active [[lindex [$edge timing_arcs] 0] from_edge_name] }
  }
  $edges finish
  return $active
}

# {clock {corner seconds}} at a register clock pin: the arrival of its active edge after the clock's own edge,
# midway between the early and the late path, as the port budgets take it. Ideal clocks give nothing.
proc pin_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} { return {} }
  set bounds {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      dict lappend bounds [list $clock $corner] $time
    }
    $paths finish
  }
  set arrivals {}
  dict for {key times} $bounds {
    dict set arrivals {*}$key [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $arrivals
}

proc picoseconds {seconds} { format %.1f [expr {$seconds * 1e12}] }

if {[info exists ::check_targets_procs_only]} return

# REPORT
set failures 0
proc report {status name figure limit detail} {
  puts "TARGET $status $name $figure $limit $detail"
  if {$status eq "FAIL"} { incr ::failures }
}
set target_names {slvt_share hold_buffer_share utilization channel_width port_clock}

proc need {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "$variable is not set" }
  return $::env($variable)
}

proc need_file {path} {
  if {![file readable $path]} { error "$path not found" }
  return $path
}

# INPUTS
# An input that is missing or can't be read fails every target, since none of them can be judged.
set root [file dirname [file dirname [file normalize [info script]]]]
if {[catch {
  set level [need LEVEL]
  if {![dict exists $targets $level]} { error "no targets for level $level" }
  set target [dict get $targets $level]
  set odb [need_file [need ODB]]
  set stage_name [file rootname [file tail $odb]]
  if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} { set stage_name $::env(STAGE) }
  set stage [stage_of $stage_name]

  # Liberty is read only where the clock figures apply, since it takes a minute.
  if {[dict get $stage tree]} {
    define_corners slow fast
    foreach corner {slow fast} {
      set files [need [string toupper $corner]_LIB_FILES]
      foreach file $files { read_liberty -corner $corner [need_file $file] }
    }
  }
  read_db $odb
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$odb holds no block" }
  if {[$block getName] ne $level} { error "$odb holds [$block getName], not $level" }
  set figures [census $block]
} message]} {
  foreach name $target_names { report FAIL $name - - "cannot run: $message" }
  exit 1
}
puts "targets: $level at [dict get $stage name] ($odb)"
if {[dict get $figures spare]} {
  puts [format "spares: %d cells of spare clusters (ties included), %.1f um2, in utilization and out of the SLVT and hold buffer shares" \
    [dict get $figures spare] [dict get $figures spare_area]]
}
if {[dict get $figures spare_used]} {
  puts "spares: [dict get $figures spare_used] spares in use count as standard cells and as no hold buffer"
}

# SLVT SHARE
if {[catch {
  set standard [dict get $figures standard]
  if {$standard == 0} { error "no standard cell in the block" }
  set share [expr {100.0 * [dict get $figures slvt] / $standard}]
  report [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}] slvt_share [format %.1f%% $share] [format <=%g%% $slvt_limit] \
    "[dict get $figures slvt] of $standard standard cells end in _ASAP7_75t_SL ([expr {[dict get $figures spare] ? \
      "taps, fill, decap, blocks and [dict get $figures spare] cells of spare clusters" : "taps, fill, decap and blocks"}] left out)"
} message]} {
  report FAIL slvt_share - [format <=%g%% $slvt_limit] "cannot be computed: $message"
}

# HOLD BUFFER SHARE
if {[catch {
  set cell_area [dict get $figures cell_area]
  if {$cell_area <= 0} { error "no standard-cell area" }
  set share [expr {100.0 * [dict get $figures hold_area] / $cell_area}]
  report [expr {$share < $hold_limit ? "PASS" : "FAIL"}] hold_buffer_share [format %.2f%% $share] [format <%g%% $hold_limit] \
    [format "%d hold buffers (%d named as hold or ECO delay buffers, %d on HB delay cells) cover %.1f of %.1f um2 of standard cells" \
      [dict get $figures hold] [dict get $figures hold_named] [dict get $figures hold_delay_cells] \
      [dict get $figures hold_area] $cell_area]
} message]} {
  report FAIL hold_buffer_share - [format <%g%% $hold_limit] "cannot be computed: $message"
}

# UTILIZATION
# The starting figure is judged on the first placement: ODB itself, or START_ODB beside a later ODB. A later
# stage alone is only reported, with its growth over the start. A stepping that keeps an earlier one's outline
# (FROZEN_OUTLINE) only reports it.
if {![dict exists $target utilization]} {
  report NA utilization - - "$level is no partition, and the specification gives the top no starting utilization"
} elseif {[catch {
  set planned [dict get $target utilization]
  set limit $planned%
  set now [utilization $figures]
  if {[dict get $stage start]} {
    set start $now
    set start_figures $figures
    set start_name [dict get $stage name]
    set growth ""
  } elseif {[info exists ::env(START_ODB)] && $::env(START_ODB) ne ""} {
    set start_name [file rootname [file tail [need_file $::env(START_ODB)]]]
    if {![dict get [stage_of $start_name] start]} { error "START_ODB $start_name is no first placement" }
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(START_ODB)
    set start_block [[$start_db getChip] getBlock]
    if {[$start_block getName] ne $level} { error "START_ODB holds [$start_block getName], not $level" }
    set start_figures [census $start_block]
    set start [utilization $start_figures]
    set growth [format "; %.2f%% at [dict get $stage name] (%+.2f points)" $now [expr {$now - $start}]]
  } else {
    report NA utilization [format %.2f%% $now] $limit [format \
      "[dict get $stage name] is later than the first placement, figure for information (%+.2f points over the starting $planned%%)" \
      [expr {$now - $planned}]]
    set start ""
  }
  if {$start ne "" && [info exists ::env(FROZEN_OUTLINE)] && $::env(FROZEN_OUTLINE) ne ""} {
    report NA utilization [format %.2f%% $start] $limit [format \
      "the outline is %s's, so the starting figure at %s follows from it (%.1f um2 of cells over %.1f um2)%s" \
      $::env(FROZEN_OUTLINE) $start_name [expr {[dict get $start_figures cell_area] + [dict get $start_figures spare_area]}] \
      [dict get $start_figures free_area] $growth]
  } elseif {$start ne ""} {
    set status [expr {abs($start - $planned) < $utilization_tolerance ? "PASS" : "FAIL"}]
    report $status utilization [format %.2f%% $start] $limit [format \
      "starting figure at %s, %.1f um2 of cells over %.1f um2 of core left by macros, must lie within %.1f points%s" \
      $start_name [expr {[dict get $start_figures cell_area] + [dict get $start_figures spare_area]}] \
      [dict get $start_figures free_area] $utilization_tolerance $growth]
  }
} message]} {
  report FAIL utilization - [dict get $target utilization]% "cannot be computed: $message"
}

# CHANNELS
if {![dict exists $target partitions]} {
  report NA channel_width - [format <=%gum $channel_limit] "$level is a partition; plain channels lie between partitions at the top"
} elseif {[catch {
  set dbu [$block getDbUnitsPerMicron]
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni [dict get $target partitions]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { error "[$inst getName] is not placed" }
    set box [$inst getBBox]
    lappend blocks [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {$value / double($dbu)}}]]
  }
  if {![llength $blocks]} { error "no instance of [join [dict get $target partitions] { or }]" }
  set die [$block getDieArea]
  set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
  set channels [channel_list $die_box $blocks [dict get $target strips]]
  foreach channel $channels {
    lassign $channel width gap length from to
    puts [format "channel %-24s %-24s width %7.2f um (gap %.2f um over %.2f um)" $from $to $width $gap $length]
  }
  lassign [channel_status $channels $channel_limit] status widest
  set detail "[llength $blocks] partitions, [llength $channels] open channels; strips on [join [dict get $target strips] {, }]"
  if {[llength $channels]} { append detail "; widest [lindex $channels 0 3] to [lindex $channels 0 4]" }
  report $status channel_width [format %.2fum $widest] [format <=%gum $channel_limit] $detail
} message]} {
  report FAIL channel_width - [format <=%gum $channel_limit] "cannot be computed: $message"
}

# CLOCK AT PORT REGISTERS
# Figures only. Port skew is judged by sign-off, so this line fails only when the figures can't be had.
if {![dict get $stage tree]} {
  report NA port_clock - - "no clock tree at [dict get $stage name]; measured from 4_1_cts on"
} elseif {[catch {
  # The functional mode holds scan_en and test_mode at 0. Under the flow's own SDC, which leaves them free, scan_en
  # would make every scan flop a port register.
  set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "$root/constraints/${level}_func.sdc"}]
  set ::clock_tree_built 1
  read_sdc [need_file $sdc]
  set_propagated_clock [all_clocks]
  need PLATFORM_DIR
  source $root/flow/common/rc.tcl
  estimate_parasitics -placement

  # The path iterator reads arrivals as they stand, so the design is timed once first.
  worst_slack -max

  # registers, without SRAMs, partitions and unused spare flops, whose clock pins are tied
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst in {"" NULL}} { error "[get_full_name $pin] has no instance in the database" }
    if {[[$inst getMaster] isBlock] || [spare_kind $inst] in {spare spare_tie}} continue
    dict set registers [get_full_name [$pin instance]] $pin
  }
  if {![dict size $registers]} { error "no register" }

  # first register after each data input, last before each output
  set port_registers {}
  foreach port [all_inputs -no_clocks] {
    foreach inst [sta::get_fanout -from $port -flat -endpoints_only -only_cells] {
      if {[dict exists $registers [get_full_name $inst]]} { dict set port_registers [get_full_name $inst] 1 }
    }
  }
  foreach port [all_outputs] {
    foreach inst [sta::get_fanin -to $port -flat -startpoints_only -only_cells] {
      if {[dict exists $registers [get_full_name $inst]]} { dict set port_registers [get_full_name $inst] 1 }
    }
  }
  if {![dict size $port_registers]} { error "no register on a port path" }

  # {clock {corner {register seconds}}}
  set arrivals {}
  set unclocked 0
  dict for {name pin} $registers {
    set found [pin_arrivals $pin]
    if {![dict size $found]} { incr unclocked }
    dict for {clock corners} $found {
      dict for {corner time} $corners { dict set arrivals $clock $corner $name $time }
    }
  }
  if {![dict size $arrivals]} { error "no register has a propagated clock" }

  set widest -1
  set summary {}
  dict for {clock corners} $arrivals {
    foreach corner {slow fast} {
      if {![dict exists $corners $corner]} { error "$clock has no arrival at the $corner corner" }
      set times [dict values [dict get $corners $corner]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set first [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      puts "clock $corner $clock insertion mean [picoseconds $mean] min [picoseconds $first] max [picoseconds $last] ps over [llength $times] registers"

      set port_times {}
      dict for {name time} [dict get $corners $corner] {
        if {[dict exists $port_registers $name]} { lappend port_times $time }
      }
      if {![llength $port_times]} {
        puts "clock $corner $clock port registers none"
        continue
      }
      set port_first [tcl::mathfunc::min {*}$port_times]
      set port_last [tcl::mathfunc::max {*}$port_times]
      set spread [expr {$port_last - $port_first}]
      puts "clock $corner $clock port registers [llength $port_times] arrival [picoseconds $port_first] to [picoseconds $port_last] ps spread [picoseconds $spread] ps"
      if {$spread > $widest} { set widest $spread }
      lappend summary "$corner $clock spread [picoseconds $spread] insertion [picoseconds $mean] mean"
    }
  }
  if {$widest < 0} { error "no port register has a propagated clock" }
  report PASS port_clock [picoseconds $widest]ps - \
    "[dict size $port_registers] port registers, $unclocked unclocked registers; [join $summary {, }]; wires estimated from placement"
} message]} {
  report FAIL port_clock - - "cannot be computed: $message"
}

if {$failures} {
  puts "targets: $failures failed"
  exit 1
}
puts "targets: no failure"
