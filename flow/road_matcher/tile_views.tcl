# Tile views for the top, from one of the tile's own databases, one corner a session
#
# Run through ORFS with the tile's configuration and CORNERS set to the one
# corner, with TILE_VIEW_ODB, TILE_VIEW_SDC and TILE_VIEW_DIR, and
# TILE_VIEW_TREE set to 1 once the tile has a clock tree. A routed tile
# also gives TILE_VIEW_SPEF. The slow session also writes the LEF.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 40 "A view session takes one corner, not $::env(CORNERS)."
}
file mkdir $::env(TILE_VIEW_DIR)

read_db $::env(TILE_VIEW_ODB)

# write_timing_model counts a port's driving cell into every arc, so the
# tile's SDC is read in its views mode, which sets no drivers, and with
# set_driving_cell turned off in case it does.
set ::tile_mode views
rename set_driving_cell tile_views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TILE_VIEW_SDC)
rename set_driving_cell {}
rename tile_views_set_driving_cell set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TILE_VIEW_SPEF)] && $::env(TILE_VIEW_SPEF) ne ""} {
  read_spef $::env(TILE_VIEW_SPEF)
} else {
  # As the tile's own flow estimates its tree, on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The model takes the clock from the port, without a source latency. With
# a tree, the latency to the tile's registers goes into the clock pin's
# max_clock_tree_path, which the top's tree builder balances against.
set_clock_latency -source 0 [all_clocks]
if {$::env(TILE_VIEW_TREE)} {
  set_propagated_clock [all_clocks]
}
write_timing_model -library_name road_tile_$corner -cell_name road_tile \
  $::env(TILE_VIEW_DIR)/road_tile_$corner.lib

# The typical session also estimates the tile's power for the top's early
# IR drop. In a full-occupancy event the broadcast carries random hits on
# every cycle, so its bits toggle every other cycle, while tracks, ring and
# test inputs stay nearly still.
if {$corner eq "typical"} {
  set_power_activity -input -activity 0.01
  set_power_activity -input_ports [get_ports {bc_*}] -activity 0.5
  sta::redirect_string_begin
  report_power
  set listing [sta::redirect_string_end]
  puts $listing
  if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $listing -> power]} {
    utl::error FLW 42 "No total in the power report."
  }
  # Before the tree is built, its wires and buffers are added as 2 fF for
  # each register clock pin, switched at 1 GHz.
  set sinks [llength [all_registers -clock_pins]]
  set tree [expr {$::env(TILE_VIEW_TREE) ? 0.0 : $sinks * 2e-15 * $::env(TC_VOLTAGE) ** 2 * 1e9}]
  puts [format "Tile power %.2f mW with %.2f mW for the tree of %d sinks" \
    [expr {1e3 * ($power + $tree)}] [expr {1e3 * $tree}] $sinks]
  set power [expr {$power + $tree}]
  set file [open $::env(TILE_VIEW_DIR)/road_tile_power.txt w]
  puts $file $power
  close $file
}

# The abstract claims every layer that the tile routes (M1 to M6) over its
# whole outline, as the placed database holds no signal wiring yet and the
# routed one leaves little room between its wires. M7 carries
# only the tile's supply straps, which are its pins, and stays open between
# them for the top's north-south wiring.
if {$corner eq "slow"} {
  set lef $::env(TILE_VIEW_DIR)/road_tile.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file

  set die [[ord::get_db_block] getDieArea]
  set width [format %.3f [ord::dbu_to_microns [$die dx]]]
  set height [format %.3f [ord::dbu_to_microns [$die dy]]]
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6} {
    append obstructions "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
  }
  append obstructions "  END\n"
  if {![regsub {  OBS\n.*?\n  END\n} $text $obstructions text]} {
    utl::error FLW 41 "No OBS section in $lef."
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
