# M5 straps in the spine cut back under the north row's pins
#
# The tiles' ports are M5 pins on their spine edge. Below the north row
# (mirrored) the grid's VSS M5 straps run up to an M6 VSS strap 0.15 um under
# the tiles' edge, while over the south row's edge the straps begin 1.06 um
# clear of it. Where a pin stands over a strap its wire has no room to turn,
# and run 5's detailed route ended with 197 violations there. Each VDD or VSS
# M5 box that ends within gap (um) below a north tile's edge is cut back to
# that gap, and the vias that land on M5 above its new end are taken off; the
# M6 strap stays, fed from M7. Sourced after pdngen (post_pdn.tcl) and by the
# ECO on a routed database (eco.tcl). Returns {straps vias}.
proc trim_north_straps {gap} {
  set block [ord::get_db_block]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "road_tile" && [$inst getOrient] eq "MX"} {
      set box [$inst getBBox]
      lappend edges [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set gap_dbu [ord::microns_to_dbu $gap]
  set trimmed 0
  set vias 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set cut {}
      foreach box [$swire getWires] {
        foreach edge $edges {
          lassign $edge lx ux edge_y
          if {[$box xMax] <= $lx || [$box xMin] >= $ux} continue
          if {[$box yMax] <= $edge_y - $gap_dbu || [$box yMin] >= $edge_y} continue
          if {[$box isVia]} {
            lappend cut [list via $box]
          } elseif {[[$box getTechLayer] getName] eq "M5" && [$box yMin] < $edge_y - $gap_dbu} {
            lappend cut [list strap $box [expr {$edge_y - $gap_dbu}]]
          }
          break
        }
      }
      foreach item $cut {
        lassign $item kind box new_top
        if {$kind eq "via"} {
          # Only the vias that land on M5; those between M6 and M7 stay.
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "M5" && [[$via getTopLayer] getName] ne "M5"} {
            continue
          }
          odb::dbSBox_destroy $box
          incr vias
        } else {
          set layer [$box getTechLayer]
          set x0 [$box xMin]
          set y0 [$box yMin]
          set x1 [$box xMax]
          set shape [$box getWireShapeType]
          set direction [$box getDirection]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $new_top $shape $direction
          incr trimmed
        }
      }
    }
  }
  return [list $trimmed $vias]
}

