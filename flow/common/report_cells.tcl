# Cell census of a database: logic cells without buffers, ties, spares, taps and fill, then flops, clock gates,
# macros, the SLVT share and the areas. Usage: openroad -exit report_cells.tcl with CENSUS_ODB set.
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]

# A cell of a spare cluster while it is unused: its tie, or a cell whose outputs drive nothing. A spare that a
# metal change has put to use counts as what it has become.
proc spare_kind {inst} {
  if {![regexp {^spare_[0-9]+_} [$inst getName]]} { return "" }
  if {[string match TIE* [[$inst getMaster] getName]]} { return spare_tie }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return "" }
  }
  return spare
}

set counts [dict create logic 0 buffer 0 tie 0 physical 0 flop 0 scan_flop 0 clock_gate 0 macro 0 slvt 0 standard 0]
set cell_area 0.0
set macro_area 0.0
set spares 0
set spare_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { dict incr counts physical; continue }
  dict incr counts standard
  set cell_area [expr {$cell_area + $area}]

  # Spares count as standard cells and in the area, and in no other category. Their lines are printed only where
  # the database holds spares.
  switch [spare_kind $inst] {
    spare { incr spares; continue }
    spare_tie { incr spare_ties; continue }
  }
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffer; continue }
  if {[string match TIE* $name]} { dict incr counts tie; continue }
  dict incr counts logic
  if {[string match SDF* $name]} { dict incr counts scan_flop }
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flop }
  if {[string match ICG* $name]} { dict incr counts clock_gate }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
dict for {key value} $counts { puts [format "census %-12s %8d" $key $value] }
if {$spares + $spare_ties} {
  puts [format "census %-12s %8d" spare $spares]
  puts [format "census %-12s %8d" spare_tie $spare_ties]
}
set own [expr {[dict get $counts standard] - $spares - $spare_ties}]
puts [format "census slvt_pct     %8.1f" [expr {100.0 * [dict get $counts slvt] / max(1, $own)}]]
puts [format "census cell_area    %8.1f um2" $cell_area]
puts [format "census macro_area   %8.1f um2" $macro_area]
if {$core_area > 0} {
  puts [format "census core_area    %8.1f um2" $core_area]
  puts [format "census utilization  %8.1f %% of the core left by macros" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}
