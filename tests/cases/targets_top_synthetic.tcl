# Synthetic top for the channel measurement of check_targets.tcl: the planned outline with the expander and four
# banks as empty blocks of their planned sizes, one buffer, and bank 3 lifted by LIFT um on a die that much taller.
# Usage: openroad -exit targets_top_synthetic.tcl with PLATFORM_DIR, LIFT and OUT set.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
set db [ord::get_db]
set lift $::env(LIFT)
proc dbu {microns} { expr {round([ord::microns_to_dbu $microns])} }

# PARTITION MASTERS
set lib [odb::dbLib_create $db partitions [$db getTech]]
proc partition_master {lib name width height} {
  set master [odb::dbMaster_create $lib $name]
  $master setType BLOCK
  $master setWidth [dbu $width]
  $master setHeight [dbu $height]
  $master setFrozen
  return $master
}
set expander [partition_master $lib cpa_expander 50.598 146.88]
set bank [partition_master $lib cpa_bank 183.276 36.72]

# OUTLINE
# Ingress strip 6 um, expander, 12 um spine, banks, egress strip 6 um, south strip 12 um.
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip cpa_top]
$block setDieArea [odb::new_Rect 0 0 [dbu 255.714] [dbu [expr {158.88 + $lift}]]]

proc place {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}
place $block $expander u_expander 6 12
for {set index 0} {$index < 4} {incr index} {
  place $block $bank u_bank$index 68.598 [expr {12 + 36.72 * $index + ($index == 3 ? $lift : 0)}]
}
place $block [$db findMaster BUFx2_ASAP7_75t_L] u_ingress_buffer 1 20
write_db $::env(OUT)
