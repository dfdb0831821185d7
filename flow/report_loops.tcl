# Spread of the single-cycle loops after placement. For each loop unit: its standard cells, their area, the box
# from the 5th to the 95th percentile of their positions in x and in y (a few repair buffers named in the unit can
# sit far away), and the share of that box that the unit's cells fill. LOOPS holds name and instance-name pattern
# pairs.
read_db $::env(ODB)
set block [ord::get_db_block]

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]]
}

foreach {loop pattern} $::env(LOOPS) {
  set xs {}
  set ys {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {$area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
  if {![llength $xs]} { error "loop $loop matches no instance ($pattern)" }
  set x0 [percentile $xs 0.05]; set x1 [percentile $xs 0.95]
  set y0 [percentile $ys 0.05]; set y1 [percentile $ys 0.95]
  set width [expr {max(0.27, $x1 - $x0)}]
  set height [expr {max(0.27, $y1 - $y0)}]
  puts [format "loop %-14s %6d cells %8.1f um2, 90%% in x %6.1f to %6.1f, y %6.1f to %6.1f (%5.1f x %5.1f um), %5.1f%% filled" \
    $loop [llength $xs] $area $x0 $x1 $y0 $y1 $width $height [expr {100.0 * 0.9 * $area / ($width * $height)}]]
}
