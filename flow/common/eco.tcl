# Steps of the scripted ECO on a routed database, shared by both levels
#
# flow/road_tile/eco.tcl and flow/road_matcher/eco.tcl run them in order:
# open the routed database with its extracted parasitics at each corner,
# note each net's pins, repair, legalize only the new and resized cells,
# route again every net whose pins changed or moved, fill, write
# 6_1_fill.odb and extract once more. Run through ORFS with ECO_ODB,
# ECO_SPEF, ECO_SDC and the margins ECO_SLEW_MARGIN, ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN.

namespace eval eco {
  variable report
  variable masters
  variable signatures
  variable changed
  variable rerouted 0
}

# Routed database with the flow's parasitics at each corner
proc eco::open_design {} {
  variable report
  read_db $::env(ECO_ODB)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(ECO_SDC)]
  set_propagated_clock [all_clocks]
  uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  uplevel #0 [list source $::env(FASTROUTE_TCL)]
  set report [open $::env(REPORTS_DIR)/eco.txt w]
}

proc eco::note {line} {
  variable report
  puts "eco: $line"
  puts $report $line
  flush $report
}

proc eco::timing_summary {stage} {
  foreach corner $::env(CORNERS) {
    note [format "%s %s setup %.2f ps hold %.2f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  note [format "%s slew violations %d capacitance %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Vt twins differ only in their implant layers, so a swap between them
# moves no cell and needs no new wires.
proc eco::layout_name {master} {
  regsub {_(R|L|SL)$} $master {} layout
  return $layout
}

# Each signal net's pins, with the layout and place of their instances
proc eco::net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [layout_name [[$inst getMaster] getName]] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc eco::signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# The starting point's timing, then the snapshot, and the fill taken out
# with global routing opened for the repair
proc eco::start {} {
  timing_summary before
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max -digits 2
  report_checks -path_delay max -group_path_count 5 -format end -digits 2
  snapshot
  remove_fillers
  global_route -start_incremental
}

# Every cell's master and every signal net's pins before the repair
proc eco::snapshot {} {
  variable masters
  variable signatures
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  set signatures {}
  foreach net [signal_nets $block] {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# Slew and setup repair, a register swap on endpoints still short, and hold
proc eco::repair {} {
  set block [ord::get_db_block]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

  # An endpoint that sizing and buffering can't mend is often a register at
  # the end of a long wire from a port, where nothing is left to size. The
  # same scan flop in LVT has a setup time 6 to 8 ps shorter at the slow
  # corner, so such a register takes its LVT twin in place.
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
      -group_path_count 100 -endpoint_path_count 1] {
    set pin [[$path_end path] pin]
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      continue
    }
    set cell [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_R$} $cell {_ASAP7_75t_L} twin] || ![string match SDFH* $cell]} {
      continue
    }
    set db_inst [$block findInst [get_full_name $inst]]
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL"} {
      continue
    }
    $db_inst swapMaster $twin_master
    note "swapped [get_full_name $inst] $cell to $twin"
  }

  # Hold after the setup repair
  if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  timing_summary repaired
  report_check_types -max_slew -max_capacitance -violators
}

# Cells added, resized and removed since the snapshot. Only new cells and
# cells whose layout changed may move in legalization.
proc eco::legalize {} {
  variable masters
  variable changed
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      note "added $name $master"
      dict set changed $name 1
    } elseif {[dict get $masters $name] ne $master} {
      note "resized $name [dict get $masters $name] to $master"
      if {[layout_name [dict get $masters $name]] ne [layout_name $master]} {
        dict set changed $name 1
      }
    }
  }
  dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} {
      note "removed $name $master"
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of every net whose pins changed or moved are routed again.
#
# With ECO_NEIGHBOUR_REROUTE set (um), so are the nets of every cell within
# that reach of a new or changed cell: on the routed top, a scan flop's
# pin beside the new cells kept its old wire and the router found no access
# point for it (DRT-1231) and stopped, as it does where a patch crowds
# untouched pins.
proc eco::reroute {} {
  variable signatures
  variable changed
  variable rerouted
  set block [ord::get_db_block]
  set neighbours [dict create]
  set reach 0.0
  if {[info exists ::env(ECO_NEIGHBOUR_REROUTE)] && $::env(ECO_NEIGHBOUR_REROUTE) ne ""} {
    set reach $::env(ECO_NEIGHBOUR_REROUTE)
  }
  if {$reach > 0} {
    set neighbours [neighbour_nets [dict keys $changed] [ord::microns_to_dbu $reach]]
  }
  set rerouted 0
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]
        && ![dict exists $neighbours $name]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    note "reroute $name"
    incr rerouted
  }
  note "rerouted nets $rerouted, [dict size $neighbours] of them as neighbours of changed cells"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# Signal nets of the cells within reach (dbu) of the named cells
proc eco::neighbour_nets {names reach} {
  set block [ord::get_db_block]
  set bin 5000
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
  set nets [dict create]
  foreach name $names {
    set centre [$block findInst $name]
    if {$centre eq "NULL"} continue
    set box [$centre getBBox]
    set lx [expr {[$box xMin] - $reach}]
    set ly [expr {[$box yMin] - $reach}]
    set ux [expr {[$box xMax] + $reach}]
    set uy [expr {[$box yMax] + $reach}]
    for {set bx [expr {$lx / $bin - 1}]} {$bx <= $ux / $bin} {incr bx} {
      for {set by [expr {$ly / $bin - 1}]} {$by <= $uy / $bin} {incr by} {
        if {![dict exists $bins "$bx,$by"]} continue
        foreach inst [dict get $bins "$bx,$by"] {
          set other [$inst getBBox]
          if {[$other xMax] < $lx || [$other xMin] > $ux || [$other yMax] < $ly || [$other yMin] > $uy} continue
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
              dict set nets [$net getName] 1
            }
          }
        }
      }
    }
  }
  return $nets
}

# Detailed routing as in the flow's route step, with antenna repair
#
# The tree's root nets carry a double-spacing rule. Read back from a routed
# database, the router counts their pin-access wires beside the rails as
# over 400 spacing violations that the flow's own route accepted, and its
# repair of those then stopped on pins without access points (DRT-1231).
# The rules are lifted while routing and put back before the database is
# written. what names the level in the errors.
proc eco::route {what} {
  set block [ord::get_db_block]
  set root_rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend root_rules $net $rule
      $net setNonDefaultRule NULL
    }
  }

  set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
  set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args

  # Rerouted long nets can break antenna rules again.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
    error "eco: antenna violations remain"
  }
  if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "eco: detailed routing left violations in $drc_report"
  }
  if {![design_is_routed]} {
    error "eco: the $what has unrouted nets"
  }
  foreach {net rule} $root_rules {
    $net setNonDefaultRule $rule
  }
}

# Fill, 6_1_fill.odb, and the routed result extracted as the final report does
proc eco::finish {} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  write_db $::env(RESULTS_DIR)/6_1_fill.odb

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
  }
  timing_summary routed
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 5 -format end -digits 2
  report_checks -path_delay min -group_path_count 5 -format end -digits 2
}
