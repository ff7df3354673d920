# output-register region
# the region has placed the output registers in the east strip during global placement. the
# legalizer fails on held registers along its edges (DPL-0033 with the edge between sites, DPL-0017
# with it on the grid), so the region is removed here and the registers are legalized where they are.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  set count 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr count
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  utl::info FLW 950 "region $name removed before legalization, $count registers released in place"
}
