# Clock pins on no net
#
# The tree builder keys its sinks by location and clocks only one of two
# gates placed at the same point, leaving the other's CLK on no net with no
# message. Every standard cell's CLK pin must be on a net after the tree.
proc check_clock_pins {stage} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
    lappend floating [$inst getName]
  }
  if {[llength $floating]} {
    utl::error FLW 71 "[llength $floating] clock pins on no net $stage: [lrange $floating 0 9]"
  }
  puts "Clock pins $stage: every cell's CLK is on a net."
}
