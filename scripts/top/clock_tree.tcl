# Insertion delay and skew of the top's clock trees at one corner, from the routed database
#
# Run through ORFS with the top's configuration, CORNERS set to the one
# corner, and CLOCK_ODB, CLOCK_SPEF and CLOCK_REPORT. Each tile's registers
# are taken at its clock pin's arrival plus the internal latency that its
# Liberty view gives. A tile or bank whose clock lands more than
# CLOCK_OFFSET_PS from the mean of the top's own registers fails, and so
# does a tree that is missing or not fully extracted. Exits with 1 on any
# failure.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 80 "A clock session takes one corner, not $::env(CORNERS)."
}
set limit $::env(CLOCK_OFFSET_PS)

read_db $::env(CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  # A look at an unrouted tree, with its wires estimated on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/road_matcher/func.sdc
set_propagated_clock [all_clocks]

set failures {}
set report [open $::env(CLOCK_REPORT) w]
proc note {line} {
  global report
  puts $line
  puts $report $line
}

# Every driven net must carry the extracted parasitics. Outputs that drive
# no net (the tree builder's dummy loads) have no wire and are counted apart.
source scripts/common/annotation.tcl
lassign [parasitic_misses] missing unconnected
if {$::env(CLOCK_SPEF) eq ""} {
  note "corner $corner, parasitics estimated at placement"
  lappend failures "no extracted parasitics"
} else {
  note "corner $corner, [llength $missing] drivers without parasitics, [llength $unconnected] open outputs"
}
if {[llength $missing]} {
  lappend failures "[llength $missing] drivers without parasitics, first [lrange $missing 0 4]"
}

source scripts/common/tile_latency.tcl

# Early and late arrival (ps) of a clock's rising edge at a pin
proc pin_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set times {}
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq $clock} {
        lappend times [sta::time_sta_ui $time]
      }
    }
    if {![llength $times]} {
      return {}
    }
    lappend found [tcl::mathfunc::$side {*}$times]
  }
  return $found
}

# Clock pins of the macros of one master, as {name pin}
proc macro_pins {master pin_name} {
  set found {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    set pin [get_pins -of_objects $cell -filter "name == $pin_name"]
    lappend found [get_full_name $cell] $pin
  }
  return [lsort -stride 2 -index 0 $found]
}

set macros [::clock_arrival::macros]
set registers [::clock_arrival::latencies $macros]

foreach {clock tile_pin} {clk clk ring_clk ring_clk tck {}} {
  # Own registers, each at the mean of its early and late arrival
  if {![dict exists $registers $clock]} {
    lappend failures "$clock reaches no register of the top"
    continue
  }
  set arrivals {}
  dict for {pin corners} [dict get $registers $clock] {
    lappend arrivals [list [sta::time_sta_ui [lindex [dict values $corners] 0]] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set latencies [lmap arrival $arrivals {lindex $arrival 0}]
  set count [llength $latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
  set low [lindex $latencies 0]
  set high [lindex $latencies end]
  note [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock $count $low $high $mean [expr {$high - $low}]]
  if {$low <= 0.0} {
    lappend failures "$clock has no tree (a register at $low ps)"
  }

  # Spread, in the log only, since the report's indented lines are the tiles
  # and banks
  set percentiles [lmap percent {1 5 50 95 99} {
    format "p%d %.1f" $percent [lindex $latencies [expr {int($percent * ($count - 1) / 100)}]]
  }]
  set outside [llength [lmap latency $latencies {
    if {abs($latency - $mean) > $limit} {set latency} else continue
  }]]
  puts [format "clock_spread: %s %s ps; %d registers more than %g ps from the mean" \
    $clock [join $percentiles ", "] $outside $limit]
  foreach arrival [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
    lassign $arrival latency name
    puts [format "clock_spread: %s %s %.1f ps, %+.1f ps from the mean" $clock $name $latency [expr {$latency - $mean}]]
  }

  # Tiles, at their clock pin plus the view's internal latency
  if {$tile_pin ne ""} {
    lassign [tile_latency $tile_pin] internal_early internal_late
    set tiles [macro_pins road_tile $tile_pin]
    if {[llength $tiles] != 16} {
      lappend failures "[expr {[llength $tiles] / 2}] tiles on $clock, not 8"
    }
    foreach {name pin} $tiles {
      set arrival [pin_arrival $pin $clock]
      if {![llength $arrival]} {
        lappend failures "$name/$tile_pin is not clocked by $clock"
        continue
      }
      lassign $arrival early late
      set registers_mean [expr {0.5 * ($early + $internal_early + $late + $internal_late)}]
      set offset [expr {$registers_mean - $mean}]
      note [format "  %-10s pin %.1f to %.1f ps, internal %.1f to %.1f ps, registers at %.1f ps, %+.1f ps from the mean" \
        $name $early $late $internal_early $internal_late $registers_mean $offset]
      if {abs($offset) > $limit} {
        lappend failures [format "%s registers %+.1f ps from the top's mean" $name $offset]
      }
    }
  }

  # Banks, on the core clock only
  if {$clock eq "clk"} {
    set banks [macro_pins fakeram_256x64 clk]
    if {[llength $banks] != 24} {
      lappend failures "[expr {[llength $banks] / 2}] banks on $clock, not 12"
    }
    foreach {name pin} $banks {
      set arrival [pin_arrival $pin $clock]
      if {![llength $arrival]} {
        lappend failures "$name/clk is not clocked by $clock"
        continue
      }
      lassign $arrival early late
      set offset [expr {0.5 * ($early + $late) - $mean}]
      note [format "  %-28s %.1f to %.1f ps, %+.1f ps from the mean" $name $early $late $offset]
      if {abs($offset) > $limit} {
        lappend failures [format "%s %+.1f ps from the top's mean" $name $offset]
      }
    }
  }
}

report_clock_latency -include_internal_latency
report_clock_skew

foreach failure $failures {
  note "FAIL $failure"
}
note [expr {[llength $failures] ? "clock_tree: [llength $failures] failures" : "clock_tree: all passed"}]
close $report
if {[llength $failures]} {
  exit 1
}
