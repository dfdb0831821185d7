# Spread of the single-cycle loops after placement: bounding box of each loop's cells and the share of that box
# that its cells fill. LOOPS holds name and instance-name pattern pairs.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach {loop pattern} $::env(LOOPS) {
  set count 0
  set area 0.0
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  if {!$count} { error "loop $loop matches no instance ($pattern)" }
  set width [ord::dbu_to_microns [expr {$x1 - $x0}]]
  set height [ord::dbu_to_microns [expr {$y1 - $y0}]]
  puts [format "loop %-22s %6d cells %8.1f um2 in %6.1f x %5.1f um, %5.1f%% filled" $loop $count $area $width $height \
    [expr {100.0 * $area / max(1e-9, $width * $height)}]]
}
