# Utilization of a database in UTILIZATION_DB: standard cells, taps and macros over the core

set database [expr {[info exists ::env(UTILIZATION_DB)] ? $::env(UTILIZATION_DB) : ""}]
if {![file readable $database]} {
  puts "utilization: FAIL cannot read the database '$database'"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]

# Area by class. Fill and decap cells (CORE SPACER) are left out, as in
# check_floorplan.tcl and in sign-off's placement figures.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

if {$core_area <= 0.0 || $cells == 0} {
  puts [format "utilization: FAIL %s has %d cells and a core of %.1f um2" [$block getName] $cells $core_area]
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "utilization: %s core %.1f um2, cells %.1f um2 (%d), taps %.1f um2, macros %.1f um2" \
  [$block getName] $core_area $cell_area $cells $tap_area $macro_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]
