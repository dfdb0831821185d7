# Global placement has kept each loop unit inside its fence. The fences go before legalization, because repair and
# clock tree buffers join no group, and the legalizer would have to carry every one of them out of the fence.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  puts "fence [$region getName] lifted after global placement"
  odb::dbRegion_destroy $region
}
