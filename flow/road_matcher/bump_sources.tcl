# Bump feed points for sign-off's static IR drop, as a TOML table
#
# Run through ORFS with the top's configuration and SOURCES_ODB and
# SOURCES_TOML set. Each bump becomes points 4 um apart along the M9 straps
# of its rail that lie under its pad.

source $::env(TOP_FLOW_DIR)/geometry.tcl

read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set half [expr {0.5 * $floorplan::bump_pad}]
set step 4.0

set lines {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [floorplan::um [$box xMin]] [floorplan::um [$box yMin]] \
        [floorplan::um [$box xMax]] [floorplan::um [$box yMax]]]
    }
  }
  set points {}
  foreach bump [floorplan::bumps] {
    lassign $bump x y bump_net
    if {$bump_net ne $net_name} continue
    set fed 0
    foreach strap $straps {
      lassign $strap lx ly ux uy
      set centre [expr {0.5 * ($lx + $ux)}]
      if {abs($centre - $x) > $half} continue
      for {set point_y [expr {$y - $half}]} {$point_y <= $y + $half} {set point_y [expr {$point_y + $step}]} {
        if {$point_y >= $ly && $point_y <= $uy} {
          lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
          incr fed
        }
      }
    }
    if {!$fed} {
      utl::error FLW 50 "The $net_name bump at $x $y has no M9 strap under its pad."
    }
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

set file [open $::env(SOURCES_TOML) w]
puts $file "# Bumps on a 50 um array, VDD and VSS on alternate sites, each fed over its [format %.0f $floorplan::bump_pad] um pad"
puts $file "\[power\]"
foreach line $lines {
  puts $file $line
}
close $file
