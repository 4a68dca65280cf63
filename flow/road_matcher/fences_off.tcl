# Fences off once global placement has placed every member in its region
#
# The regions of macro_place.tcl keep the stream registers at the pins, the
# merge in its strip and the spine's middle stage in the spine while the
# global placer works. The detailed placer then moved 6,140 cells of the
# merge strip by more than 20 um, from its middle to its two ends (run 6's
# first placement: 95% full there, the middle empty, and global routing
# overflowed at both ends), where without the fences it legalized the same
# placement with 0.1 um of average displacement. Repair and tree buffers
# join no group either. The regions and groups are removed, and their
# members keep their places.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
