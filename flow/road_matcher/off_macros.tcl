# Cells off the macros before every legalization of the session
#
# Repair buffers the long nets that cross the tiles and places its buffers
# along them, on top of a tile if the wire runs there. The detailed placer
# looks for a site within 27 um, and from deep inside a 133 x 66 um tile it
# finds none: run 6's first placement stopped with 13 such buffers (DPL-0036),
# 4 to 30 um inside the tiles' west and north edges. Sourced by a hook, this
# wraps detailed_placement for the rest of the session, so that every cell
# standing on a macro or its row halo first steps out to the nearest side.

proc off_macros_move {} {
  set block [ord::get_db_block]
  # The rows' halo (MACRO_ROWS_HALO_X and _Y), which ORFS clears after the
  # floorplan
  set halo_x [ord::microns_to_dbu 2.7]
  set halo_y [ord::microns_to_dbu 1.08]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $boxes {
      lassign $macro lx ly ux uy
      if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
      set width [$box getDX]
      set height [$box getDY]
      set moves [list \
        [list [expr {$x - $lx}] [expr {$lx - $width}] [$box yMin]] \
        [list [expr {$ux - $x}] $ux [$box yMin]] \
        [list [expr {$y - $ly}] [$box xMin] [expr {$ly - $height}]] \
        [list [expr {$uy - $y}] [$box xMin] $uy]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  puts "Cells stepped off the macros: $moved"
}

if {[info commands off_macros_detailed_placement] eq ""} {
  rename detailed_placement off_macros_detailed_placement
  proc detailed_placement {args} {
    off_macros_move
    uplevel 1 [list off_macros_detailed_placement {*}$args]
  }
}
