# The spine's soft blockage steers global placement only. Timing repair buffers and the clock buffers that the
# tree builder moves off the partitions need the spine's rows.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  puts [format "soft blockage %.3f %.3f %.3f %.3f lifted after global placement" [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  odb::dbBlockage_destroy $blockage
}
