# Timing and slew ECO on the routed top, written as 6_1_fill of its own flow variant
#
# The steps are those of flow/common/eco.tcl, the tile's too, with one more
# ahead of the timing repair: clock nets whose register clock pins switch
# too slowly are split. Setup, hold, slew, capacitance and clock-pin slew
# left over in the constraints of ECO_SDC (the flow's own, every mode, from
# road_matcher.mk) are written to eco_status.txt by eco_finish.tcl, on which
# make top-eco fails; the routed result is written either way. This session
# repairs, legalizes and global-routes the changed nets, and writes
# eco_0.odb for the route sessions (eco_route.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/common/eco.tcl
source $::env(TOP_FLOW_DIR)/off_macros.tcl

eco::open_design
set block [ord::get_db_block]

eco::start

# Clock nets stay out of the neighbours' reroute. Run 8's ECO routed again
# every net of each cell within ECO_NEIGHBOUR_REROUTE of a changed cell,
# 8,094 nets, leaf clock nets among them, and sign-off then found 82 hold
# misses at FF, most on short paths between registers of different leaves.
# A clock net is routed again only where the ECO changes its pins (the
# moves below); a pin that the patch crowds is named by the route and freed
# by the next route session.
rename eco::neighbour_nets eco::neighbour_nets_all
proc eco::neighbour_nets {names reach} {
  set block [ord::get_db_block]
  set nets [eco::neighbour_nets_all $names $reach]
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict unset nets $name
    }
  }
  return $nets
}

# Strap ends under the north row's pins
#
# The tiles' ports are M5 pins on their spine edge. Below the north row
# (mirrored) the top's VSS M5 straps ran up to an M6 VSS strap 0.15 um under
# the tiles' edge, while below the south row's edge the straps stop 1.06 um
# short. Where a pin stood over a strap, its wire had no room to turn, and
# the flow's detailed route ended with 197 violations, all at that edge:
# 137 on M5 against the strap ends and 60 on M3 and M4 against the tiles.
# Each M5 strap in the spine that ends within STRAP_GAP of a north
# tile's edge is cut back to that gap, with the vias above its new end, and
# the nets that the route left in violation there (ECO_DRC_REPORT) are
# routed again. The M6 strap stays, fed from M7. Builds after run 5 trim the
# straps after pdngen already (post_pdn.tcl), and then find none to cut here.
source $::env(TOP_FLOW_DIR)/strap_trim.tcl

proc reroute_listed_nets {report} {
  set block [ord::get_db_block]
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        dict set names $name 1
      }
    }
  }
  close $file
  set count 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of $report is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # A disconnect and connect of one load marks the net for the global router.
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
    incr count
  }
  eco::note "nets of the route's violations routed again: $count"
}

if {$::env(ECO_DRC_REPORT) ne ""} {
  lassign [trim_north_straps $::env(STRAP_GAP)] straps vias
  eco::note "straps cut back under the north row: $straps, vias taken off: $vias"
  reroute_listed_nets $::env(ECO_DRC_REPORT)
}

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
#
# The groups are cut where the loads stand furthest apart, not at the
# middle of their count, and the tree builder's dummy loads (clkload*,
# which drive nothing) stay on the net. Run 16's ECO halved one leaf's 11
# loads by count, so that one BUFx4 drove four lockup latches at x = 349 um,
# a flop 62 um away and an INVx13 dummy load: its pins read 63 to 74 ps at
# the typical corner against the 60 ps limit.
source flow/road_matcher/clock_slew.tcl

# Loads {object x y} sorted along the longer side of their spread and cut
# at the widest gap between neighbours, among the cuts that leave each side
# at most size loads (or, for more than twice size, each side a third or
# more), and each side again until every group holds at most size.
proc split_clock_groups {loads size} {
  set count [llength $loads]
  if {$count <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set low [expr {$count <= 2 * $size ? max(1, $count - $size) : ($count + 2) / 3}]
  set cut $low
  set widest -1.0
  for {set left $low} {$left <= $count - $low} {incr left} {
    set gap [expr {[lindex $sorted $left $index] - [lindex $sorted [expr {$left - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $left
    }
  }
  return [concat [split_clock_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_clock_groups [lrange $sorted $cut end] $size]]
}

# net_name is the database's name, with its escapes
proc split_clock_net {net_name size index} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    eco::note "clock net $net_name has no cell driver, left alone"
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      # A bank's clock pin has its own buffer (post_cts.tcl), placed and
      # balanced at the tree step; run 5's ECO swapped those for BUFx12f and
      # clocked the banks up to 165 ps early. A net to a tile is one of the
      # trunks. Both are left alone and reported.
      eco::note "clock net $net_name reaches the macro [[$iterm getInst] getName], left alone"
      return 0
    }
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  if {[llength $loads] < 2} {
    eco::note "clock net $net_name drives one pin over the limit, left alone"
    return 0
  }
  set part 0
  foreach group [split_clock_groups $loads $size] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    insert_buffer -net [get_nets $net_name] \
      -load_pins [lmap load $group {get_pins [[lindex $load 0] getName]}] \
      -buffer_cell BUFx4_ASAP7_75t_R -buffer_name clkslew_${index}_$part \
      -net_name clkslew_${index}_${part}_net -location [list $x $y]
    incr part
  }
  eco::note "clock net $net_name: [llength $loads] loads behind $part buffers"
  return $part
}

# insert_buffer legalizes each new buffer with the detailed placer, whose
# grid is set up by a placement check (without it the session stopped on
# SIGFPE in Opendp::pointOffMacro).
check_placement
set slow_nets [clock_slew_nets $::env(ECO_CLOCK_SLEW_PS)]
eco::note "clock nets with a clock pin over $::env(ECO_CLOCK_SLEW_PS) ps: [dict size $slow_nets]"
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
eco::note "clock buffers added for slew: $clock_buffers"

# Tiles' clocks against the top's registers (clock_balance.tcl)
if {$::env(ECO_CLOCK_BALANCE)} {
  source scripts/common/tile_latency.tcl
  source $::env(TOP_FLOW_DIR)/clock_balance.tcl
  foreach clock {clk ring_clk} {
    clock_balance::repair $clock
  }
}

# Port registers' clock (port_skew.tcl)
source $::env(TOP_FLOW_DIR)/port_skew.tcl
set moved [port_skew::repair $::env(PORT_SKEW_WINDOW) $::env(PORT_SKEW_REACH) $::env(PORT_SKEW_LEAD) \
  $::env(CLOCK_OUTLIER_PS)]
eco::note "port skew: [llength $moved] clock cells moved"

# Buffers that drive nothing. Run 5's routed top held two long-wire
# buffers whose loads an earlier repair had taken away (wire16478 and
# wire16646), whose output nets flat timing found without parasitics. Such
# buffers, and chains of them, are removed (both were the tree's long-wire
# buffers). The tree builder's dummy loads (clkload*, some of them buffers)
# drive nothing on purpose and stay.
set dangling 0
for {set round 0} {$round < 8} {incr round} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![regexp {^(BUF|HB)} [$master getName]]} continue
    if {[string match clkload* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {!$loads} {
      lappend found $inst $net
    }
  }
  if {![llength $found]} break
  foreach {inst net} $found {
    eco::note "removed [$inst getName] [[$inst getMaster] getName], which drove no load"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr dangling
  }
}
eco::note "buffers without loads removed: $dangling"

eco::repair

# Slew that repair_design leaves (slew_drivers.tcl): each driver still over
# its limit is sized up, and hold is repaired again where that shortened a
# path below the margin.
source $::env(TOP_FLOW_DIR)/slew_drivers.tcl
set slew_resized [repair_slew_drivers $::env(ECO_SLEW_MARGIN) $::env(DONT_USE_CELLS)]
eco::note "drivers sized up for slew: $slew_resized"
if {$slew_resized > 0 && [sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  eco::timing_summary "slew drivers"
}
# Hold left on scan inputs
# Repair may not buffer a synchronizer's first-stage net (sync_stages.tcl),
# and that net also feeds the second stage's SI pin, so hold repair leaves
# such a scan path short (RSZ-0064): run 14's last ECO ended at -1.98 ps at
# FF on u_core_reset.u_sync.q SI. The SI pin gets a buffer of its own on its
# branch of the net, and the functional path between the stages keeps no cell.
set scan_holds 0
for {set round 0} {$round < 3} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
      -group_path_count 200 -endpoint_path_count 1] {
    set pin [[$path_end path] pin]
    if {[regexp {/SI$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} break
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    set touch [$db_net isDoNotTouch]
    $db_net setDoNotTouch 0
    set name scan_hold_[incr scan_holds]
    insert_buffer -net $net -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $name -net_name ${name}_net
    $db_net setDoNotTouch $touch
    eco::note [format "scan input %s: %.2f ps, buffer %s" [get_full_name $pin] \
      [expr {[get_property $pin slack_min]}] $name]
  }
}
eco::note "scan inputs given a hold buffer: $scan_holds"
eco::timing_summary "scan inputs"

eco::legalize
eco::reroute

# The route
#
# Every signal net that kept its wire is held while the router runs
# (flow/common/held_wires.tcl): routed as a whole, run 6's ECO came out
# with half the die's nets wired anew, 1,188 clock nets among them, and
# lost 21 ps of hold at the fast corner to the new extraction. The nets
# that the ECO changed, and those of cells within ECO_NEIGHBOUR_REROUTE
# of a changed cell, are routed; the rest stay as they were. Each detailed
# route runs in a session of its own (eco_route.tcl), and the fill, the
# extraction and the verdict in the last one (eco_finish.tcl).
write_db $::env(RESULTS_DIR)/eco_0.odb
close $::eco::report
