# Copy of a partition database for the target check to fail on: every standard cell that has an SLVT twin is
# swapped to it, and hold buffers are added. Usage: openroad -exit targets_bad_input.tcl with ODB and OUT set.
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# SLVT SWAP
set swapped 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  # Spare cells are dont_touch, which refuses a master swap.
  if {[$inst isDoNotTouch]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {![regexp {^(.*_ASAP7_75t_)[LR]$} [$master getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "bad input: $swapped cells swapped to SLVT"

# HOLD BUFFERS
# Unconnected cells worth a tenth of the area: half BUFx2 named hold<N>, as hold repair names its buffers, and
# half HB4 delay cells under other names. Either half alone stays under the limit, so the share fails only where
# the check finds both kinds.
set added_area 0.0
foreach {master_name prefix} {BUFx2_ASAP7_75t_R hold HB4xp67_ASAP7_75t_L delay} {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no $master_name in the database" }
  set size [expr {[$master getWidth] * double([$master getHeight])}]
  set count 0
  while {$added_area < [expr {$prefix eq "hold" ? 0.05 : 0.1}] * ($cell_area + $added_area)} {
    odb::dbInst_create $block $master $prefix[expr {900000 + $count}]
    set added_area [expr {$added_area + $size}]
    incr count
  }
  puts "bad input: $count $master_name cells added as $prefix<N>"
}
write_db $::env(OUT)
