# SPARE CLUSTER
# Name, master and the level that its inputs are tied to. The kit has no multiplexer cell, so the AO22 is the
# 2:1 select, with one of the inverters on its select line. The flop is the SDFH that scan_swap.tcl gives the
# design. SDF* stays in DONT_USE only so that repair never picks a scan flop.
# NOR2 and OAI22 inputs go high, which turns off their series PMOS stacks. Every other input goes low.
set cluster_cells {
  inv_0   INVx2_ASAP7_75t_R   low
  inv_1   INVx2_ASAP7_75t_R   low
  buf     BUFx2_ASAP7_75t_R   low
  nand2_0 NAND2x1_ASAP7_75t_R low
  nand2_1 NAND2x1_ASAP7_75t_R low
  nor2_0  NOR2x1_ASAP7_75t_R  high
  nor2_1  NOR2x1_ASAP7_75t_R  high
  aoi22   AOI22x1_ASAP7_75t_R low
  oai22   OAI22x1_ASAP7_75t_R high
  xor2    XOR2x1_ASAP7_75t_R  low
  mux2    AO22x1_ASAP7_75t_R  low
  flop    SDFHx1_ASAP7_75t_R  low
}
set tie_cells {
  tielo TIELOx1_ASAP7_75t_R low
  tiehi TIEHIx1_ASAP7_75t_R high
}

set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# COUNT
# One spare cell for every hundred standard cells at this point of the flow, counted as report_cells.tcl counts
# them, rounded up to whole clusters.
set spare_share 0.01
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_} [$inst getName]]} { error "spares: [$inst getName] is already in the design" }
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr standard
}
set cluster_size [expr {[llength $cluster_cells] / 3}]
set cluster_count [expr {max(1, int(ceil(round($spare_share * $standard) / double($cluster_size))))}]

# FOOTPRINT
# A cluster fills two abutting rows. Cells go widest first into the shorter of the two.
set cells {}
foreach {name master_name level} [concat $cluster_cells $tie_cells] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no master $master_name" }
  lappend cells [list $name $master $level [$master getWidth]]
}
set lines {{} {}}
set line_widths {0 0}
foreach cell [lsort -integer -decreasing -index 3 $cells] {
  set line [expr {[lindex $line_widths 0] <= [lindex $line_widths 1] ? 0 : 1}]
  lset lines $line [concat [lindex $lines $line] [list $cell]]
  lset line_widths $line [expr {[lindex $line_widths $line] + [lindex $cell 3]}]
}
set cluster_width [tcl::mathfunc::max {*}$line_widths]

# FREE ROWS
# Row stretches by their y, less every block with its halo and 1 um beyond, the placement blockages and the fixed
# cells (taps). Edges are widened to the site grid.
set grid_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set free [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box xMin] - $grid_x) % $site_width} { error "spares: row [$row getName] is off the site grid" }
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}

set clearance [ord::microns_to_dbu 1.0]
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set margins [list $clearance $clearance $clearance $clearance]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set margins [lmap edge {xMin yMin xMax yMax} margin $margins {expr {$margin + [$halo $edge]}}]
    }
    lassign $margins left bottom right top
    lappend obstacles [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_cut {intervals x0 x1} {
  set kept {}
  foreach interval $intervals {
    lassign $interval lo hi
    if {$x1 <= $lo || $x0 >= $hi} {
      lappend kept $interval
      continue
    }
    if {$x0 > $lo} { lappend kept [list $lo $x0] }
    if {$x1 < $hi} { lappend kept [list $x1 $hi] }
  }
  return $kept
}

set row_ys [lsort -integer [dict keys $free]]
foreach obstacle $obstacles {
  lassign $obstacle x0 y0 x1 y1
  set x0 [expr {$grid_x + (($x0 - $grid_x) / $site_width) * $site_width}]
  set x1 [expr {$grid_x + (($x1 - $grid_x + $site_width - 1) / $site_width) * $site_width}]
  foreach y $row_ys {
    if {$y >= $y1 || $y + $row_height <= $y0} continue
    dict set free $y [spare_cut [dict get $free $y] $x0 $x1]
  }
}

# Lower-left corner {x y} of the cluster's spot on two free rows nearest to a point, within reach in each axis,
# or nothing.
proc spare_spot {free row_ys row_height site_width width point_x point_y reach_x reach_y} {
  set best {}
  set best_cost {}
  foreach y $row_ys {
    set upper [expr {$y + $row_height}]
    if {![dict exists $free $upper]} continue
    set distance_y [expr {abs($upper - $point_y)}]
    if {$distance_y > $reach_y} continue
    foreach lower_run [dict get $free $y] {
      foreach upper_run [dict get $free $upper] {
        set lo [expr {max([lindex $lower_run 0], [lindex $upper_run 0])}]
        set hi [expr {min([lindex $lower_run 1], [lindex $upper_run 1])}]
        if {$hi - $lo < $width} continue
        set x [expr {min(max($point_x - $width / 2, $lo), $hi - $width)}]
        set x [expr {$lo + (($x - $lo) / $site_width) * $site_width}]
        set distance_x [expr {abs($x + $width / 2 - $point_x)}]
        if {$distance_x > $reach_x} continue
        set cost [expr {$distance_x + $distance_y}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $x $y]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# GRID
# A lattice over the core at the pitch that shares the free rows out evenly, shrunk until enough lattice cells
# can hold a cluster. Points over the count are dropped evenly.
set free_area 0.0
foreach y $row_ys {
  foreach run [dict get $free $y] {
    set free_area [expr {$free_area + ([lindex $run 1] - [lindex $run 0]) * double($row_height)}]
  }
}
set core [$block getCoreArea]
set pitch [expr {sqrt($free_area / $cluster_count)}]
set points {}
for {set attempt 0} {$attempt < 80} {incr attempt} {
  set columns [expr {max(1, int(round([$core dx] / $pitch)))}]
  set lattice_rows [expr {max(1, int(round([$core dy] / $pitch)))}]
  set step_x [expr {[$core dx] / $columns}]
  set step_y [expr {[$core dy] / $lattice_rows}]
  set points {}
  for {set j 0} {$j < $lattice_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {int([$core xMin] + ($i + 0.5) * $step_x)}]
      set y [expr {int([$core yMin] + ($j + 0.5) * $step_y)}]
      if {[llength [spare_spot $free $row_ys $row_height $site_width $cluster_width $x $y \
            [expr {$step_x / 2}] [expr {$step_y / 2}]]]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $cluster_count} break
  set pitch [expr {$pitch * 0.95}]
}
if {[llength $points] < $cluster_count} {
  error "spares: the free rows hold only [llength $points] of $cluster_count clusters"
}
set chosen {}
for {set index 0} {$index < $cluster_count} {incr index} {
  lappend chosen [lindex $points [expr {int(($index + 0.5) * [llength $points] / $cluster_count)}]]
}

# INSERTION
# Inputs go to the ties of their own cluster, and outputs stay open. The flop's clock pin is tied too, so that it
# is no sink of the tree: the tree builder stops (ODB-0370) when it must move a dont_touch flop to a leaf net.
# Supplies are connected before dont_touch is set, because global_connect skips a dont_touch instance.
set spares {}
set tie_nets {}
set spare_area 0.0
set index 0
foreach point $chosen {
  lassign $point x y
  set spot [spare_spot $free $row_ys $row_height $site_width $cluster_width $x $y [$core dx] [$core dy]]
  if {![llength $spot]} { error "spares: no room left for cluster $index" }
  lassign $spot spot_x spot_y
  set prefix [format spare_%03d $index]

  set nets [dict create]
  foreach {name master_name level} $tie_cells {
    set net [odb::dbNet_create $block ${prefix}_$level]
    dict set nets $level $net
    lappend tie_nets $net
  }

  foreach line {0 1} {
    set line_y [expr {$spot_y + $line * $row_height}]
    set line_x $spot_x
    foreach cell [lindex $lines $line] {
      lassign $cell name master level width
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient [dict get $orients $line_y]
      $inst setLocation $line_x $line_y
      $inst setPlacementStatus FIRM
      set line_x [expr {$line_x + $width}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT" || [string match tie* $name]} { $iterm connect [dict get $nets $level] }
      }
      lappend spares $inst
      set spare_area [expr {$spare_area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns $row_height]}]
    }
    dict set free $line_y [spare_cut [dict get $free $line_y] $spot_x [expr {$spot_x + $cluster_width}]]
  }
  incr index
}

global_connect
foreach inst $spares { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

set functional [expr {$cluster_count * $cluster_size}]
puts [format "spares: %d cells and %d ties in %d clusters on a %dx%d lattice, %.2f%% of %d standard cells, %.1f um2" \
  $functional [expr {[llength $spares] - $functional}] $cluster_count $columns $lattice_rows \
  [expr {100.0 * $functional / $standard}] $standard $spare_area]
