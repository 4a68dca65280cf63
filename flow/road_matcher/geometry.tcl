# Top floorplan geometry shared by the floorplan, pin, grid and check scripts (um)

namespace eval floorplan {
  # Outline targets. The spine's 770 wires need 24 um. It is planned at
  # 60 um, which the 53% outline leaves free anyway, so that the spine
  # stages, the merge and the tiles' pin escapes have room beside them.
  variable utilization 0.53
  variable spine_width 60.0
  variable channel 5.0
  variable core_margin 2.16

  # The top's own cells and taps when routed. The outline is settled on the
  # routed top at the frozen RTL: run 5 held 84,276 um2 of cells, taps and
  # macros, 77,870 of them tiles and banks, so 6,406 um2 of its own.
  variable own_area 6406.0
  # Top cells grow from synthesis to placement by the scan flops (0.0729 um2
  # each, DFFHQNx1 to SDFHx1), taps, port buffers and repair. The floorplan
  # reports this estimate beside the routed figure.
  variable scan_growth 0.0729
  variable cell_growth 1.15

  # West region, from the pins eastwards
  variable pin_strip 20.0
  variable merge_strip 40.0
  variable bank_channel 20.0

  # Bump array, VDD on even sites and VSS on odd ones
  variable bump_pitch 50.0
  variable bump_pad 16.0

  variable site_width 0.054
  variable row_height 0.27
}

proc floorplan::master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 1 "Master $name is not loaded."
  }
  return $found
}

proc floorplan::um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc floorplan::dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc floorplan::snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc floorplan::snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Tile and bank outlines, in um
proc floorplan::tile_size {} {
  set tile [master road_tile]
  return [list [um [$tile getWidth]] [um [$tile getHeight]]]
}

proc floorplan::bank_size {} {
  set bank [master fakeram_256x64]
  return [list [um [$bank getWidth]] [um [$bank getHeight]]]
}

# Core width and height from the utilization target. The height is set by the
# two tile rows and the spine, and the width takes the rest of the area.
proc floorplan::core_size {cell_area} {
  variable utilization
  variable spine_width
  variable site_width
  variable row_height
  lassign [tile_size] tile_width tile_height
  lassign [bank_size] bank_width bank_height
  set tile_height [snap_up $tile_height $row_height]
  set macro_area [expr {8 * $tile_width * $tile_height + 12 * $bank_width * $bank_height}]
  set area [expr {($macro_area + $cell_area) / $utilization}]
  set height [snap_up [expr {2 * $tile_height + $spine_width}] $row_height]
  set width [snap_up [expr {$area / $height}] $site_width]
  return [list $width $height $macro_area $area]
}

proc floorplan::core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Tile sites: columns west to east, u_tile_(2c) in the south row (R0) and
# u_tile_(2c+1) in the north row (MX), so the ring steps through the columns.
proc floorplan::tile_sites {} {
  variable channel
  variable site_width
  variable row_height
  lassign [core_box] core_lx core_ly core_ux core_uy
  lassign [tile_size] tile_width tile_height
  set pitch [snap_up [expr {$tile_width + $channel}] $site_width]
  # place_macro moves a macro onto its own grid by up to a few tens of nm,
  # so the array keeps 0.2 um from the core's east edge.
  set array_lx [expr {floor(($core_ux - 0.2 - 3 * $pitch - $tile_width) / $site_width) * $site_width}]
  set north_y [expr {$core_uy - [snap_up $tile_height $row_height]}]
  set sites {}
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$array_lx + $column * $pitch}]
    lappend sites [expr {2 * $column}] $x $core_ly R0
    lappend sites [expr {2 * $column + 1}] $x $north_y MX
  }
  return $sites
}

proc floorplan::tile_array_lx {} {
  return [lindex [tile_sites] 1]
}

# Spine strip between the tile rows, from the west region's east end to the
# core's east edge
proc floorplan::spine_box {} {
  variable row_height
  lassign [core_box] core_lx core_ly core_ux core_uy
  lassign [tile_size] tile_width tile_height
  set tile_height [snap_up $tile_height $row_height]
  return [list [tile_array_lx] [expr {$core_ly + $tile_height}] $core_ux [expr {$core_uy - $tile_height}]]
}

# Bank sites. The banks stand in three pairs across the west region, each
# pair two facing columns (MY west, R0 east) whose pin edges look into a
# logic channel, in two rows about the spine's axis. Pair p holds sectors
# 4p to 4p+3: the south row lanes 0 and 1, the north row lanes 2 and 3.
proc floorplan::bank_sites {} {
  variable pin_strip
  variable merge_strip
  variable bank_channel
  variable site_width
  variable row_height
  lassign [core_box] core_lx core_ly core_ux core_uy
  lassign [bank_size] bank_width bank_height
  set field_lx [expr {$core_lx + $pin_strip}]
  set field_ux [expr {[tile_array_lx] - $merge_strip}]
  set pair_pitch [expr {($field_ux - $field_lx) / 3.0}]
  set height [expr {$core_uy - $core_ly}]
  set row_y [list [expr {$core_ly + 0.25 * $height - 0.5 * $bank_height}] \
                  [expr {$core_ly + 0.75 * $height - 0.5 * $bank_height}]]
  set sites {}
  for {set pair 0} {$pair < 3} {incr pair} {
    set middle [expr {$field_lx + ($pair + 0.5) * $pair_pitch}]
    for {set row 0} {$row < 2} {incr row} {
      set y [snap [lindex $row_y $row] $row_height]
      set west_x [strap_gap [expr {$middle - 0.5 * $bank_channel - $bank_width}]]
      set east_x [strap_gap [expr {$middle + 0.5 * $bank_channel}]]
      lappend sites [expr {4 * $pair + 2 * $row}] $west_x $y MY
      lappend sites [expr {4 * $pair + 2 * $row + 1}] $east_x $y R0
    }
  }
  return $sites
}

# A bank's west edge 1.296 um past an M5 strap pair of pdn.tcl (offset 0.3,
# pitch 2.16), so that both of its edges fall between pairs and every strap
# over it lands whole on its M4 supply pins.
proc floorplan::strap_gap {x} {
  lassign [core_box] core_lx
  set start [expr {$core_lx + 1.296}]
  return [expr {$start + 2.16 * round(($x - $start) / 2.16)}]
}

# Instances by their master, keyed by their index. The index is the N of
# u_tile_N or u_bank_N, or of a generate loop's g_tile[N] or g_bank[N].
proc floorplan::indexed_instances {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp $pattern [$inst getName] -> plain looped]} {
      utl::error FLW 2 "[$inst getName] of $master_name does not match $pattern."
    }
    dict set found [expr {$plain ne "" ? $plain : $looped}] $inst
  }
  return $found
}

proc floorplan::tiles {} {
  return [indexed_instances road_tile {^(?:u_tile_([0-7])|g_tile\\?\[([0-7])\\?\][./]u_tile)$}]
}

proc floorplan::banks {} {
  return [indexed_instances fakeram_256x64 {^(?:u_bank_([0-9]+)|g_bank\\?\[([0-9]+)\\?\][./]u_bank)[./]u_sram$}]
}

# Bumps on the die, as {x y net}
#
# The array is shifted sideways so that each bump sits midway between a VDD
# and a VSS strap of M9. Its 16 um pad then covers two straps of its own
# rail, where a bump centred on a strap of its rail covers only that one,
# and run 16's VSS drop (2.03%) came from pads of one strap.
proc floorplan::bumps {} {
  variable bump_pitch
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_ux [um [$die xMax]]
  set die_uy [um [$die yMax]]

  # Strap centres of each rail on M9
  set centres {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        dict lappend centres $net_name [expr {0.5 * ([um [$box xMin]] + [um [$box xMax]])}]
      }
    }
  }
  if {![dict exists $centres VDD] || ![dict exists $centres VSS]} {
    utl::error FLW 4 "No M9 straps of VDD and VSS to place the bumps against."
  }

  # Midway between two neighbouring straps, nearest the first site
  set gap ""
  foreach vdd [dict get $centres VDD] {
    foreach vss [dict get $centres VSS] {
      if {$gap eq "" || abs($vss - $vdd) < $gap} {
        set gap [expr {abs($vss - $vdd)}]
      }
    }
  }
  set site [expr {0.5 * $bump_pitch}]
  set shift ""
  foreach vdd [dict get $centres VDD] {
    foreach vss [dict get $centres VSS] {
      if {abs($vss - $vdd) > $gap + 0.01} continue
      set offset [expr {0.5 * ($vdd + $vss) - $site}]
      if {$shift eq "" || abs($offset) < abs($shift) - 0.01} {
        set shift $offset
      }
    }
  }

  set found {}
  for {set i 0} {($i + 0.5) * $bump_pitch + $shift < $die_ux} {incr i} {
    for {set j 0} {($j + 0.5) * $bump_pitch < $die_uy} {incr j} {
      set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      lappend found [list [expr {($i + 0.5) * $bump_pitch + $shift}] [expr {($j + 0.5) * $bump_pitch}] $net]
    }
  }
  return $found
}
