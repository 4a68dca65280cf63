# Tiles, banks, channel blockages and the spine's placement regions
source $::env(TOP_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]

# Tiles in two rows of four about the spine
set tiles [floorplan::tiles]
foreach {index x y orient} [floorplan::tile_sites] {
  set inst [dict get $tiles $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Banks in the west region
set banks [floorplan::banks]
if {[dict size $banks] != 12} {
  utl::error FLW 20 "Expected 12 banks, found [dict size $banks]."
}
foreach {index x y orient} [floorplan::bank_sites] {
  set inst [dict get $banks $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Channels between neighbouring tiles carry wires only
lassign [floorplan::tile_size] tile_width tile_height
set sites [floorplan::tile_sites]
foreach {index x y orient} $sites {
  set next [expr {$index + 2}]
  if {$next > 7} continue
  set next_x [lindex $sites [expr {4 * $next + 1}]]
  odb::dbBlockage_create $block [floorplan::dbu [expr {$x + $tile_width}]] [floorplan::dbu $y] \
    [floorplan::dbu $next_x] [floorplan::dbu [expr {$y + $tile_height}]]
}

# Placement regions, fenced for their members.
#
# rank_merge and stage 0 of each spine bundle take the merge strip west of
# the tile array, over the core's whole height less 5 um at each end, and
# stop at the rows' halo of tile 0. In the second top route they were fenced
# into 100 x 42 um at the spine's west end, where the buses to the tiles also
# pass: 1,836 nets crossed x = 322 um inside the band, 1,045 of them the
# merge's own, against 756 at x = 345 um east of it, and the router
# overflowed there. In the strip the merge's nets run across 182 um of
# height, clear of the spine. Stage 0 alone in its old region (under a tenth
# full) made the global placer diverge (GPL-0307), so it joins the merge.
#
# Stage 1 sits halfway along the spine, between tile columns 1 and 2,
# leaving 9 um lanes along the tile edges for the tiles' pins and repair
# buffers, which join no group. Its region is 100 x 42 um, since the global
# placer counts about 1,950 um2 of unusable sites into every region and
# diverged on a smaller one (GPL-0305). Its registers gather at its west
# end, towards stage 0, so it starts 10 um short of the middle.
lassign [floorplan::spine_box] spine_lx spine_ly spine_ux spine_uy
lassign [floorplan::core_box] core_lx core_ly core_ux core_uy
set axis [expr {0.5 * ($spine_ly + $spine_uy)}]
set half [expr {0.35 * ($spine_uy - $spine_ly)}]
set ly [expr {$axis - $half}]
set uy [expr {$axis + $half}]
set middle [expr {0.5 * ([lindex $sites 9] + $tile_width + [lindex $sites 17])}]
set regions [list \
  merge_strip [list [expr {$spine_lx - $floorplan::merge_strip}] [expr {$core_ly + 5.0}] \
    [expr {$spine_lx - $::env(MACRO_ROWS_HALO_X)}] [expr {$core_uy - 5.0}]] \
    {{^u_rank_merge[./]} {^u_spine_[a-z_]+_0[./]}} \
  spine_middle [list [expr {$middle - 10.0}] $ly [expr {$middle + 90.0}] $uy] \
    {{^u_spine_[a-z_]+_1[./]}}]

# The stream registers at the pins: hit_input and track_input take the
# ports' budgets, cand_output drives them, so they stay in the pin strip.
lappend regions west_pins [list $core_lx [expr {$core_ly + 10.0}] \
    [expr {$core_lx + $floorplan::pin_strip}] [expr {$core_uy - 10.0}]] \
  {{^u_hit_input[./]} {^u_track_input[./]} {^u_cand_output[./]}}

foreach {name box patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  # Whole sites and rows only, or the legalizer puts edge cells half outside
  lassign $box lx ly ux uy
  lassign [floorplan::core_box] core_lx core_ly
  set lx [expr {$core_lx + [floorplan::snap_up [expr {$lx - $core_lx}] $floorplan::site_width]}]
  set ux [expr {$core_lx + floor(($ux - $core_lx) / $floorplan::site_width + 1e-9) * $floorplan::site_width}]
  set ly [expr {$core_ly + [floorplan::snap_up [expr {$ly - $core_ly}] $floorplan::row_height]}]
  set uy [expr {$core_ly + floor(($uy - $core_ly) / $floorplan::row_height + 1e-9) * $floorplan::row_height}]
  odb::dbBox_create $region [floorplan::dbu $lx] [floorplan::dbu $ly] [floorplan::dbu $ux] [floorplan::dbu $uy]
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "Region %s (%.1f %.1f %.1f %.1f): %d instances" $name $lx $ly $ux $uy $members]
  if {$members == 0} {
    utl::error FLW 21 "Region $name holds no instance."
  }
}
