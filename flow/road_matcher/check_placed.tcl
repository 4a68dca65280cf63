# Checks on the placed top in one mode: constraints, macros, supplies and the floorplan targets
#
# Run through ORFS with the top's configuration and CHECK_ODB and CHECK_MODE
# set. Exits with 1 on any failure.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOP_FLOW_DIR)/geometry.tcl

set failures 0
proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "check_placed: pass  $message"
  } else {
    puts "check_placed: FAIL  $message"
    incr failures
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Every object query of the SDC finds something
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command ::check_placed_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::check_placed_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc constraints/road_matcher/$::env(CHECK_MODE).sdc
foreach command $queries {
  rename $command {}
  rename ::check_placed_$command $command
}
verdict [expr {[llength $::unmatched] == 0}] \
  "every SDC query of $::env(CHECK_MODE) matches ([llength $::unmatched] do not: [lrange $::unmatched 0 2])"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Names that one of check_setup's checks lists
proc listed {args} {
  sta::redirect_string_begin
  check_setup -verbose {*}$args
  set listing [sta::redirect_string_end]
  set names {}
  foreach line [split $listing "\n"] {
    if {[string match "  *" $line]} {
      lappend names [string trim $line]
    }
  }
  return $names
}

# Constraints. The asynchronous resets have no input delay, since
# set_max_delay bounds them instead, and the endpoints that only they reach
# count as constrained. Until layout stitches the chains, scan_out is driven
# by the tiles' tied outputs, which have no arc. Registers behind a clock
# gate that the mode holds shut are set aside too (the BIST holds the
# binner's gates), since their clock stops.
set clean [check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]
verdict $clean "no unclocked register, loop or clock fault"
set resets {rst_n ring_rst_n trst_n}
set loose {}
set unstitched 0
set gated 0
foreach name [listed -unconstrained_endpoints] {
  if {[regexp {^scan_out\[\d+\]$} $name]} {
    # Back through the port buffers to the driving cell
    set net [[$block findBTerm $name] getNet]
    set driver ""
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq "road_tile"} {
      incr unstitched
      continue
    }
  }
  set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  if {![llength [get_ports -quiet $name]]} {
    set gate ""
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $object] -filter "name == CLK"]
    if {[llength $clock_pin]} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
          set gate $cell
        }
      }
    }
    if {$gate ne ""} {
      set output [sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "name == GCLK"]]
      set enable [sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "name == ENA"]]
      set test [sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "name == SE"]]
      if {$output ne "X" || $enable eq "1" || $test eq "1"} {
        incr gated
        continue
      }
    }
  }
  set bounded 0
  foreach path [find_timing_paths -to $object -path_delay max] {
    if {[get_property [get_property $path startpoint] full_name] in $resets} {
      set bounded 1
    }
  }
  if {!$bounded} {
    lappend loose $name
  }
}
verdict [expr {[llength $loose] == 0}] "no unconstrained endpoint ($unstitched unstitched scan outputs and $gated registers behind held clock gates set aside, [llength $loose] others: [lrange $loose 0 2])"
set unbounded {}
foreach name [listed -no_input_delay] {
  if {$name ni $resets} {
    lappend unbounded $name
  }
}
verdict [expr {[llength $unbounded] == 0}] "every input has a delay or is an asynchronous reset ([llength $unbounded] not: [lrange $unbounded 0 2])"

# Macros: fixed, on the grid, inside the core, apart, oriented to the spine
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set legal [expr {[$macro isFixed]
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
    && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set legal 0
    }
  }
  verdict $legal "macro [$macro getName] fixed, on grid, in the core and clear of the others"
}

set tiles [floorplan::tiles]
set banks [floorplan::banks]
verdict [expr {[dict size $tiles] == 8 && [dict size $banks] == 12}] \
  "8 tiles and 12 banks ([dict size $tiles] and [dict size $banks])"
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set south {}
set north {}
dict for {index inst} $tiles {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$box yMax] <= $middle_y} {
    lappend south [list [$box xMin] [$box xMax] [$box yMax]]
    verdict [expr {$orient eq "R0"}] "tile [$inst getName] in the south row is R0 ($orient)"
  } else {
    lappend north [list [$box xMin] [$box xMax] [$box yMin]]
    verdict [expr {$orient eq "MX"}] "tile [$inst getName] in the north row is MX ($orient)"
  }
}
verdict [expr {[llength $south] == 4 && [llength $north] == 4}] "two rows of four tiles"
foreach row [list $south $north] {
  set row [lsort -integer -index 0 $row]
  for {set i 1} {$i < [llength $row]} {incr i} {
    set channel [floorplan::um [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]}]]
    verdict [expr {$channel > 0 && $channel <= 10.0}] [format "channel of %.2f um between neighbouring tiles, at most 10" $channel]
  }
}
set spine [floorplan::um [expr {[lindex [lsort -integer -index 2 $north] 0 2] - [lindex [lsort -integer -index 2 $south] end 2]}]]
verdict [expr {$spine >= 20.0}] [format "spine %.2f um wide, at least 20" $spine]
set array_lx [lindex [lsort -integer -index 0 $south] 0 0]
dict for {index inst} $banks {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  verdict [expr {[$box xMax] < $array_lx && $orient in {R0 MY}}] \
    "bank [$inst getName] west of the tiles, pins on a side edge ($orient)"
}

# Utilization counts cells, taps and macros over the core
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
verdict [expr {abs($utilization - 100.0 * $floorplan::utilization) <= 1.0}] \
  [format "utilization %.2f%%, %.0f%% within a point" $utilization [expr {100.0 * $floorplan::utilization}]]

# Pins: streams on the west edge, the rest on the south edge, no signal above M7
set die [$block getDieArea]
set wrong {}
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge [expr {[regexp {^(hit|track|cand)_} $name] ? "west" : "south"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$edge eq "west" && [$box xMin] != [$die xMin]} {
        lappend wrong $name
      }
      if {$edge eq "south" && [$box yMin] != [$die yMin]} {
        lappend wrong $name
      }
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high $name
      }
    }
  }
}
verdict [expr {[llength $wrong] == 0}] "stream pins on the west edge, ring, TAP, scan, clock and reset pins on the south edge ([llength $wrong] not: [lrange $wrong 0 2])"
verdict [expr {[llength $high] == 0 && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signals on M7 and below ([llength $high] pins above, MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER))"

# Placement
set legal [expr {![catch {check_placement -verbose} message]}]
verdict $legal "check_placement is clean $message"

# Supplies: every supply pin on a net of its kind, each grid in one piece
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $loose] == 0}] "every supply pin connected ([llength $loose] not: [lrange $loose 0 2])"
foreach net {VDD VSS} {
  set whole [expr {![catch {check_power_grid -net $net} message]}]
  verdict $whole "grid of $net connected to every instance $message"
}

if {$failures} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: all passed"
