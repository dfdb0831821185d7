# Fences for the single-cycle loops. Each loop unit gets an exclusive region sized from its own cell area at
# a target fill, so that global placement keeps it compact. Timing repair buffers join no group and are
# legalized outside the fences, so the target fill leaves room for the unit to grow by resizing alone.

proc unit_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend cells $inst }
  }
  if {![llength $cells]} { error "no cell matches $pattern" }
  return $cells
}

proc cells_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Free area of a box in um2: the rows inside it, which the floorplan already cut around the macros and halos.
proc free_area {x0 y0 x1 y1} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set rx0 [expr {max($x0, [ord::dbu_to_microns [$box xMin]])}]
    set ry0 [expr {max($y0, [ord::dbu_to_microns [$box yMin]])}]
    set rx1 [expr {min($x1, [ord::dbu_to_microns [$box xMax]])}]
    set ry1 [expr {min($y1, [ord::dbu_to_microns [$box yMax]])}]
    if {$rx1 > $rx0 && $ry1 > $ry0} { set area [expr {$area + ($rx1 - $rx0) * ($ry1 - $ry0)}] }
  }
  return $area
}

# Width of a box that starts at x0 and spans y0 to y1, grown site by site (to the right, or to the left when
# direction is -1) until its free area holds area at fill.
proc width_for {area fill x0 y0 y1 {direction 1}} {
  set step [expr {10 * [site_width]}]
  set width $step
  while {1} {
    if {$direction > 0} {
      set free [free_area $x0 $y0 [expr {$x0 + $width}] $y1]
    } else {
      set free [free_area [expr {$x0 - $width}] $y0 $x0 $y1]
    }
    if {$free * $fill >= $area} { return $width }
    set width [expr {$width + $step}]
    if {$width > 1000} { error "no width holds $area um2 at fill $fill" }
  }
}

# Exclusive region over boxes ({x0 y0 x1 y1} in um), holding every cell that matches pattern.
proc loop_fence {name pattern boxes} {
  set block [ord::get_db_block]
  set cells [unit_cells $pattern]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set free 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [snap $x0 [site_width]]
    set x1 [snap $x1 [site_width]]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set free [expr {$free + [free_area $x0 $y0 $x1 $y1]}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells { $group addInst $inst }
  set area [cells_area $cells]
  puts [format "fence %-14s %6d cells %8.1f um2 in %8.1f um2 free, %5.1f%% filled, boxes %s" $name \
    [llength $cells] $area $free [expr {100.0 * $area / $free}] $boxes]
}
