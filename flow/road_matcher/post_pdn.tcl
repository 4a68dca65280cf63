# After pdngen: the spine's M5 straps stop short of the north row's pins
source $::env(TOP_FLOW_DIR)/strap_trim.tcl
lassign [trim_north_straps $::env(STRAP_GAP)] straps vias
puts "Straps cut back under the north row: $straps, vias taken off: $vias"
if {$straps == 0} {
  utl::error FLW 90 "No M5 strap ends under the north row: the grid or the tiles have moved."
}
