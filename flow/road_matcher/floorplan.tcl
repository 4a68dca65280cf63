# Top outline from the tiles, the banks and the top's own cells as routed
source flow/common/dont_use.tcl
source $::env(TOP_FLOW_DIR)/geometry.tcl

# Own cells as synthesized, with the growth they take by placement
set cell_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set width [floorplan::um [$master getWidth]]
  set height [floorplan::um [$master getHeight]]
  set cell_area [expr {$cell_area + $width * $height}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set scan_area [expr {$flops * $floorplan::scan_growth}]
set estimate [expr {($cell_area + $scan_area) * $floorplan::cell_growth}]
set placed_area $floorplan::own_area

lassign [floorplan::core_size $placed_area] width height macro_area area
lassign [floorplan::tile_size] tile_width tile_height
lassign [floorplan::bank_size] bank_width bank_height
set array_width [expr {4 * $tile_width + 3 * [floorplan::snap_up $floorplan::channel $floorplan::site_width]}]
set west_width [expr {$width - $array_width}]
set bank_field [expr {3 * (2 * $bank_width + $floorplan::bank_channel)}]
set west_needed [expr {$floorplan::pin_strip + $bank_field + $floorplan::merge_strip}]
if {$west_width < $west_needed} {
  utl::error FLW 10 [format "West region of %.1f um is narrower than the %.1f um the banks need." $west_width $west_needed]
}

# Report the derivation before the floorplan is made
puts [format "Top cells: %.1f um2 synthesized, %d flops, %.1f um2 with scan, %.1f um2 with %.0f%% growth; the outline takes %.1f um2 as routed" \
  $cell_area $flops [expr {$cell_area + $scan_area}] $estimate [expr {100 * ($floorplan::cell_growth - 1)}] $placed_area]
puts [format "Macros: 8 tiles of %.2f x %.2f um and 12 banks of %.2f x %.2f um, %.1f um2" \
  $tile_width $tile_height $bank_width $bank_height $macro_area]
puts [format "Core: (%.1f + %.1f) / %.2f = %.1f um2, %.3f x %.3f um" \
  $macro_area $placed_area $floorplan::utilization $area $width $height]
puts [format "Spine %.2f um, tile array %.2f um wide, west region %.2f um wide" \
  [expr {$height - 2 * [floorplan::snap_up $tile_height $floorplan::row_height]}] $array_width $west_width]

set margin $floorplan::core_margin
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts "DIE_AREA $::env(DIE_AREA)"
puts "CORE_AREA $::env(CORE_AREA)"
