# Hand-off views of the routed top, one corner a session
#
# Run through ORFS with the top's configuration, CORNERS set to the one
# corner, and VIEW_ODB, VIEW_SPEF and VIEW_DIR. The slow session also
# writes the LEF.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 90 "A view session takes one corner, not $::env(CORNERS)."
}
file mkdir $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

# write_timing_model counts a port's driving cell into every arc, so the
# functional SDC is read with set_driving_cell turned off.
set ::clock_tree_built 1
rename set_driving_cell top_views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/road_matcher/func.sdc
rename set_driving_cell {}
rename top_views_set_driving_cell set_driving_cell

set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]
write_timing_model -library_name road_matcher_$corner -cell_name road_matcher \
  $::env(VIEW_DIR)/road_matcher_$corner.lib

# The abstract claims every signal layer over the whole outline. M8 and M9
# hold the supply mesh, whose straps are the pins.
if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/road_matcher.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file

  set die [[ord::get_db_block] getDieArea]
  set width [format %.3f [ord::dbu_to_microns [$die dx]]]
  set height [format %.3f [ord::dbu_to_microns [$die dy]]]
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstructions "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
  }
  append obstructions "  END\n"
  if {![regsub {  OBS\n.*?\n  END\n} $text $obstructions text]} {
    utl::error FLW 91 "No OBS section in $lef."
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
