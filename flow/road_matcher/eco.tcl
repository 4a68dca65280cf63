# Timing and slew ECO on the routed top, written as 6_1_fill of its own flow variant
#
# The same round as the tile's (flow/road_tile/eco.tcl): repair on the
# routed database with its extracted parasitics at each corner, legalize
# only the new and resized cells, route again every net whose pins changed
# or moved, fill, and extract once more. Ahead of the timing repair it
# splits clock nets whose register clock pins switch too slowly. Setup,
# hold, slew, capacitance and clock-pin slew left over in the constraints
# of ECO_SDC (the func mode's, from road_matcher.mk) are written to
# eco_status.txt, on which make top-eco fails.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed top with the flow's parasitics at each corner
read_db $::env(ECO_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco.txt w]

proc note {line} {
  global report
  puts "eco: $line"
  puts $report $line
  flush $report
}

proc timing_summary {stage} {
  foreach corner $::env(CORNERS) {
    note [format "%s %s setup %.2f ps hold %.2f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  note [format "%s slew violations %d capacitance %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Vt twins differ only in their implant layers, so a swap between them
# moves no cell and needs no new wires.
proc layout_name {master} {
  regsub {_(R|L|SL)$} $master {} layout
  return $layout
}

# Each signal net's pins, with the layout and place of their instances
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [layout_name [[$inst getMaster] getName]] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Starting point
timing_summary before
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 2
report_checks -path_delay max -group_path_count 5 -format end -digits 2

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

remove_fillers
global_route -start_incremental

# Clock-pin slew
#
# Sign-off holds every clock pin to 60 ps at the typical corner. The merge's
# gated branches spread over the merge strip, and at global route the tree
# builder's long-wire buffers drove up to 30 registers each across it: 695
# clock pins read over 50 ps at the typical corner, the worst 193 ps. Each
# net that drives a register clock pin over ECO_CLOCK_SLEW_PS at the slow
# corner (the slower one, within about 10% of the typical on wire-bound
# nets) has its loads split by place into groups of at most
# ECO_CLOCK_GROUP, each behind a BUFx4 at the group's middle, as the trst_n
# fanout is at placement. Every load of such a net gets the same one
# buffer, so the net's loads stay balanced among themselves.
source flow/road_matcher/split_groups.tcl
proc clock_slew_nets {limit} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict incr nets [[$iterm getNet] getName]
  }
  return $nets
}

# net_name is the database's name, with its escapes
proc split_clock_net {net_name size index} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    note "clock net $net_name has no cell driver, left alone"
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      # A bank's clock pin has its own buffer (post_cts.tcl), which takes
      # a stronger twin; a net to a tile is one of the trunks, left alone.
      set driver_inst [$driver getInst]
      set stronger [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
      if {[llength [$net getITerms]] == 2 && [string match BUFx*_ASAP7_75t_R [[$driver_inst getMaster] getName]]} {
        note "clock net $net_name to [[$iterm getInst] getName]: [$driver_inst getName] from [[$driver_inst getMaster] getName] to BUFx12f_ASAP7_75t_R"
        $driver_inst swapMaster $stronger
        return 0
      }
      note "clock net $net_name reaches the macro [[$iterm getInst] getName], left alone"
      return 0
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  if {[llength $loads] < 2} {
    note "clock net $net_name drives one pin over the limit, left alone"
    return 0
  }
  set part 0
  foreach group [split_groups $loads $size] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    insert_buffer -net [get_nets $net_name] \
      -load_pins [lmap load $group {get_pins [[lindex $load 0] getName]}] \
      -buffer_cell BUFx4_ASAP7_75t_R -buffer_name clkslew_${index}_$part \
      -net_name clkslew_${index}_${part}_net -location [list $x $y]
    incr part
  }
  note "clock net $net_name: [llength $loads] loads behind $part buffers"
  return $part
}

# insert_buffer legalizes each new buffer with the detailed placer, whose
# grid is set up by a placement check (without it the session stopped on
# SIGFPE in Opendp::pointOffMacro).
check_placement
set slow_nets [clock_slew_nets $::env(ECO_CLOCK_SLEW_PS)]
note "clock nets with a clock pin over $::env(ECO_CLOCK_SLEW_PS) ps: [dict size $slow_nets]"
set index 0
set clock_buffers 0
dict for {name count} $slow_nets {
  incr clock_buffers [split_clock_net $name $::env(ECO_CLOCK_GROUP) $index]
  incr index
}
foreach inst [$block getInsts] {
  if {[string match clkslew_* [$inst getName]]} {
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
}
note "clock buffers added for slew: $clock_buffers"

# Slew and setup repair
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Register swap on endpoints still short
#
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

# Changes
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

# Only new and resized cells may move in legalization.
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

# Wires of every net whose pins changed or moved are routed again.
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  note "reroute $name"
  incr rerouted
}
note "rerouted nets $rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Clock root rules
#
# The tree's root nets carry a double-spacing rule. Read back from a routed
# database, the router counts their pin-access wires beside the rails as
# over 400 spacing violations that the flow's own route accepted, and its
# repair of those then stopped on pins without access points (DRT-1231).
# The rules are lifted while routing and put back before the database is
# written.
set root_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend root_rules $net $rule
    $net setNonDefaultRule NULL
  }
}

# Detailed routing as in the flow's route step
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
  error "eco: the top has unrouted nets"
}
foreach {net rule} $root_rules {
  $net setNonDefaultRule $rule
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Routed result, extracted as the final report does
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
close $report

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
# Sign-off's 60 ps at the typical corner, read here at the slower corners
set clock_pins [dict size [clock_slew_nets 60.0]]

# The routed result is written either way, so that its report, GDS and
# sign-off run show what is left; make top-eco fails on this file's FAIL.
set status [open $::env(REPORTS_DIR)/eco_status.txt w]
foreach {name value bad} [list \
    setup_ps [format %.2f $setup] [expr {$setup < 0}] \
    hold_ps [format %.2f $hold] [expr {$hold < 0}] \
    slew_violations $slews [expr {$slews > 0}] \
    capacitance_violations $loads [expr {$loads > 0}] \
    clock_nets_over_slew $clock_pins [expr {$clock_pins > 0}]] {
  puts $status "[expr {$bad ? "FAIL" : "PASS"}] $name $value"
}
close $status
