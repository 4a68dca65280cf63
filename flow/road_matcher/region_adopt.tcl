# Cells inside a fence join its group before legalization
#
# The resize step buffers nets for slew and load, and its buffers join no
# group. Where one lands inside an exclusive region, detailed placement has
# to move it out, and in the merge strip, between tile 0's halo and the
# banks, the nearest free row can lie beyond the legalizer's reach: a
# BUFx16f at (262.8, 39.2) um could not be placed (DPL-0036). Every movable
# cell that stands inside a region and belongs to no group joins that
# region's group, as the scan stitch does for its own repair buffers.
set block [ord::get_db_block]
set adopted [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        dict incr adopted [$region getName]
      }
    }
  }
}
puts "Cells joined to the group of the region they stand in: $adopted"
