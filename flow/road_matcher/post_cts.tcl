# After the tree: wide branches split, early gates trimmed, the pin strip's
# leaves and the banks onto the register tree, repair against the built tree

set block [ord::get_db_block]
source flow/road_matcher/clock_pins.tcl
check_clock_pins "after the tree builder"

# Branch nets of the tree that fan out wide. The tree builder lets the
# last branch buffer of each region drive every leaf of it directly, and
# one such net in the west region drove 28 leaves over 200 um, so the pin
# strip's registers were clocked 500 ps after the mean. Each branch net
# with more than split_size leaves over more than split_span of wire is
# split into groups of at most split_size by halving along its longer side,
# and each group gets a buffer at its middle.
set split_size 6
set split_span 80.0

source flow/road_matcher/split_groups.tcl

set splits 0
set branches {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads {}
  set buffers 1
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set buffers 0
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  if {!$buffers || [llength $loads] <= $split_size} continue
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $split_span} {
    lappend branches [$output getNet] $loads
  }
}
foreach {net loads} $branches {
  set part 0
  foreach group [split_groups $loads $split_size] {
    set pins [lmap load $group {get_pins [[lindex $load 0] getName]}]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell BUFx24_ASAP7_75t_R \
      -buffer_name clksplit_${part}_[$net getName] -net_name clksplit_${part}_[$net getName] \
      -location [list $x $y]
    incr part
    incr splits
  }
}
puts "Split [expr {[llength $branches] / 2}] wide branch nets with $splits buffers."

# Long clock wires get repeaters. A BUFx24 stage over more than 60 um of M5
# passes a slew at the slow corner that doubles the next stage's delay. The
# tile trunks are left as cts.tcl placed them: in the last run this repair
# put a repeater on the west leg and two taps only, so the tiles' clock
# pins spread over 45 ps. The repair refuses dont_touch nets with an error
# (RSZ-3006) instead of skipping them, so each trunk's feed is taken off its
# port for the repair, which then sees no clock on the trunk.
set trunk_feeds {}
foreach clock {clk ring_clk} {
  set input [[$block findInst ${clock}_trunk_feed0] findITerm A]
  lappend trunk_feeds $input [$input getNet]
  $input disconnect
}
repair_clock_nets -max_wire_length 60
foreach {input net} $trunk_feeds {
  $input connect $net
}
set trunk_nets [lmap net [$block getNets] {
  if {[string match *_trunk_* [$net getName]]} {set net} else continue
}]
set trunk_repeaters 0
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *_trunk_* [[$iterm getInst] getName]]
        && ![[[$iterm getInst] getMaster] isBlock]} {
      incr trunk_repeaters
    }
  }
}
if {$trunk_repeaters} {
  utl::error FLW 67 "The long-wire repair put $trunk_repeaters cells on the tile trunks."
}
puts "Kept [llength $trunk_nets] trunk nets out of the long-wire repair."
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# The clock tree below a net: the nets that its buffers, and with
# through_gates its clock gates, drive, and the register clock pins on them.
proc clock_subtree {root through_gates} {
  set nets {}
  set registers {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[is_buffer $inst] || ([is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        if {[is_gate $inst] && !$through_gates} continue
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {![is_gate $inst]} {
        lappend registers $iterm
      }
    }
  }
  return [list $nets $registers]
}

proc mean_arrival {registers} {
  return [mean [lmap iterm $registers {arrival $iterm}]]
}

proc distance {iterm_a x y} {
  lassign [[$iterm_a getInst] getLocation] ax ay
  return [ord::dbu_to_microns [expr {abs($ax - $x) + abs($ay - $y)}]]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free-running nets of the register tree whose driver lies within reach of
# a point, nearest first, leaving out the nets in skip
proc free_nets_near {x y reach count skip} {
  set near {}
  foreach net $::free_nets {
    if {[dict exists $skip [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set d [distance $driver $x $y]
    if {$d <= $reach} {
      lappend near [list $d $net]
    }
  }
  return [lmap entry [lrange [lsort -real -index 0 $near] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# The tree builder hangs the top's registers on the net below the port's
# core buffer of cts.tcl.
set ::core_root [$block findNet clk_core_root_net]
if {$::core_root eq "NULL"} {
  utl::error FLW 66 "No clk_core_root_net below the clock port."
}
proc refresh_tree {} {
  estimate_parasitics -placement
  set ::all_registers [lindex [clock_subtree $::core_root 1] 1]
  set ::free_nets [lindex [clock_subtree $::core_root 0] 0]
  set ::free_set {}
  foreach net $::free_nets {
    dict set ::free_set [$net getName] 1
  }
  set ::top_mean [mean_arrival $::all_registers]
}
refresh_tree
puts [format "Register tree: %d registers, mean late arrival %.1f ps, %d free-running nets" \
  [llength $::all_registers] $::top_mean [llength $::free_nets]]

# Gate trim. The tree builder balances a gated branch only coarsely, and
# in the last run it tapped gates whose registers lie far apart early, so
# that the binner's and the merge's gated registers landed up to 220 ps
# before the top's mean while they write the banks and the registers of
# the free-running tree. Every gate whose registers arrive more than
# gate_window before the mean gets a BUFx4 in front of its clock pin, one
# a round, until it lands within the window.
set gate_window 20.0
set gate_rounds 10
set gates {}
foreach net [lindex [clock_subtree $::core_root 1] 0] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_gate [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates [$iterm getInst]
    }
  }
}
set trimmed 0
for {set round 0} {$round < $gate_rounds} {incr round} {
  set moved 0
  foreach gate $gates {
    set registers [lindex [clock_subtree [[$gate findITerm GCLK] getNet] 1] 1]
    if {![llength $registers]} continue
    set gap [expr {$::top_mean - [mean_arrival $registers]}]
    if {$gap <= $gate_window} continue
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set name gatetrim_${round}_[incr trimmed]
    insert_buffer -net [get_nets [[$clock_pin getNet] getName]] -load_pins [get_pins [$clock_pin getName]] \
      -buffer_cell BUFx4_ASAP7_75t_R -buffer_name $name -net_name ${name}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr moved
  }
  refresh_tree
  puts [format "Gate trim round %d: %d buffers, mean %.1f ps" $round $moved $::top_mean]
  if {!$moved} break
}
puts "Gate trim: $trimmed buffers in front of [llength $gates] gates."

# Pin strip. Sign-off holds the registers on port paths to 50 ps around
# the mean arrival. Inputs come in with no hold budget (a minimum input
# delay of 0 at the mean), and run 5 spent 1,900 hold buffers on the input
# ports and their registers, so a leaf that clocks only input registers
# aims strip_input_lead before the mean, the others at the mean. Run 7
# aimed 20 ps before it, and flat timing then read the hit input paths 29.7
# ps short of setup at the slow corner: the lead is 10 ps.
#
# Each leaf of the stream registers is moved from the lowest cell above it
# whose input hangs on a free-running net (a leaf buffer, a long-wire
# buffer or a clock gate): that cell takes its clock from the free-running
# net within strip_reach that brings its registers closest to the target.
# Run 6 chose among the four nearest nets within 100 um and left the
# stream registers at -52 to +58 ps from the mean at the tree step (-63 to
# +66 ps once routed), the late ones behind long-wire buffers 35 um from
# their registers. Every net within reach is now ranked by a prediction
# (the arrival at its driver, the cell's own delay to its registers, and
# the new wire), and the strip_tries best, with the current net, are timed
# in place. A cell still early by more than strip_window after its move
# gets BUFx4 stages in front of its input, one at a time.
set strip_reach 150.0
set strip_tries 4
set strip_window 15.0
set strip_stages 4
set strip_modules {u_hit_input u_track_input u_cand_output}
set strip_input_modules {u_hit_input u_track_input}
set strip_input_lead 10.0

proc cell_input {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

proc output_arrival {inst} {
  set output [$inst getFirstOutput]
  return [get_property [get_pins [$output getName]] arrival_max_rise]
}

# The lowest cell at or above inst whose input net is free-running
proc movable_cell {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set input [cell_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    if {[dict exists $::free_set [[$input getNet] getName]]} {
      return $inst
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] && ![is_gate $inst]} {
      return ""
    }
  }
  return ""
}

# Wire from a driver to a new load d um away on M5, as the placement
# estimate sees it: the load's wire on the driver (about 1 kohm for the
# tree's buffers) and the wire's own RC. Used only to rank the nets.
proc predicted_wire {d} {
  return [expr {0.17 * $d + 0.0017 * $d * $d}]
}

set movable {}
foreach iterm $::all_registers {
  set inst_name [[$iterm getInst] getName]
  if {[lsearch -exact $strip_modules [lindex [split $inst_name .] 0]] < 0} continue
  set driver [net_driver [$iterm getNet]]
  if {$driver eq ""} continue
  set cell [movable_cell [$driver getInst]]
  if {$cell ne ""} {
    dict set movable [$cell getName] $cell
  }
}
set reparented 0
set strip_delays 0
foreach {name cell} $movable {
  set input [cell_input $cell]
  set current [$input getNet]
  lassign [clock_subtree [[$cell getFirstOutput] getNet] 1] own registers
  if {![llength $registers]} continue
  set skip {}
  foreach net $own {
    dict set skip [$net getName] 1
  }
  dict set skip [$current getName] 1
  lassign [$cell getLocation] x y
  set target $::top_mean
  set inputs_only 1
  foreach iterm $registers {
    if {[lsearch -exact $strip_input_modules [lindex [split [[$iterm getInst] getName] .] 0]] < 0} {
      set inputs_only 0
    }
  }
  if {$inputs_only} {
    set target [expr {$::top_mean - $strip_input_lead}]
  }
  set before [mean_arrival $registers]
  set own_delay [expr {$before - [arrival $input]}]
  set ranked {}
  foreach net $::free_nets {
    if {[dict exists $skip [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set d [distance $driver $x $y]
    if {$d > $strip_reach} continue
    set predicted [expr {[output_arrival [$driver getInst]] + [predicted_wire $d] + $own_delay}]
    lappend ranked [list [expr {abs($predicted - $target)}] $net]
  }
  set best $current
  set best_error [expr {abs($before - $target)}]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$strip_tries - 1}]] {
    set candidate [lindex $entry 1]
    $input connect $candidate
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $registers] - $target)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  $input connect $best
  estimate_parasitics -placement
  if {$best ne $current} {
    incr reparented
  }
  set stages 0
  while {$stages < $strip_stages && [mean_arrival $registers] < $target - $strip_window} {
    set stage_name strip_delay_${stages}_[incr strip_delays]
    insert_buffer -net [get_nets [[$input getNet] getName]] -load_pins [get_pins [$input getName]] \
      -buffer_cell BUFx4_ASAP7_75t_R -buffer_name $stage_name -net_name ${stage_name}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    estimate_parasitics -placement
    incr stages
  }
  puts [format "Pin strip cell %s: %d registers at %+.1f ps from %.1f ps on %s with %d stages, %+.1f ps before" \
    $name [llength $registers] [expr {[mean_arrival $registers] - $target}] $target [[$input getNet] getName] \
    $stages [expr {$before - $target}]]
}
refresh_tree
puts [format "Pin strip: %d of %d cells moved, %d delay stages, mean %.1f ps" $reparented [dict size $movable] \
  $strip_delays $::top_mean]

# Banks. The fakeram holds its inputs 50 ps after its clock at every corner,
# and its read data leaves 218 ps after it in its typical-only view, so a
# bank's clock has a window between the binner registers that write it and
# the reader registers that capture it. Each bank gets a BUFx4 at its clock
# pin, since a bank pin hung on a branch through bare wire broke the 60 ps
# clock-pin slew in every trial, and the buffer takes its clock from the
# free-running net, of the eight nearest within bank_reach, that gives the
# best worst slack over the bank's inputs and the endpoints of its read
# data, setup and hold at both corners.
#
# Chosen for slack alone, run 7's banks 6 to 9 and 11 took nets near the
# root and were clocked 73 to 102 ps before the mean of the top's registers
# once routed (make top-clock), where the registers that write and read
# them sit within the tree's skew. A bank now takes the best net among the
# sixteen nearest whose clock at the bank's pin lands within bank_window
# of the mean; with none in the window, the nearest to it.
set bank_reach 150.0
set bank_window 30.0
set bank_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc bank_score {inputs reads} {
  set worst 1e30
  foreach pin [concat $inputs $reads] {
    foreach property {slack_max slack_min} {
      if {[catch {get_property $pin $property} slack]} continue
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

foreach {inst_name net_name} $::bank_clock_pins {
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  lassign [pin_location $clock_pin] pin_x pin_y
  # The bank's pins face west, and rows stop 2.7 um from its side.
  set buffer [odb::dbInst_create $block $bank_master ${inst_name}_clkbuf]
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 4.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block ${inst_name}_clk]
  $bank_net setSigType CLOCK
  [$buffer findITerm Y] connect $bank_net
  $clock_pin connect $bank_net
  set buffer_input [$buffer findITerm A]

  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"
        && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins [$iterm getName]]
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [get_pins [$iterm getName]]
    }
  }
  set reads [get_fanout -from $outputs -endpoints_only]

  set candidates [free_nets_near $pin_x $pin_y $bank_reach 16 {}]
  if {![llength $candidates]} {
    utl::error FLW 62 "No free-running clock net within $bank_reach um of $inst_name."
  }
  set best ""
  set best_inside 0
  set best_score 0
  set best_offset 0
  foreach candidate $candidates {
    $buffer_input connect $candidate
    estimate_parasitics -placement
    set score [bank_score $inputs $reads]
    set offset [expr {[arrival $clock_pin] - $::top_mean}]
    set inside [expr {abs($offset) <= $bank_window}]
    puts [format "  %s on %s: worst slack %.1f ps, clock %+.1f ps from the mean" \
      $inst_name [$candidate getName] $score $offset]
    if {$best eq ""
        || ($inside && !$best_inside)
        || ($inside && $best_inside && $score > $best_score)
        || (!$inside && !$best_inside && abs($offset) < abs($best_offset))} {
      set best $candidate
      set best_inside $inside
      set best_score $score
      set best_offset $offset
    }
  }
  $buffer_input connect $best
  puts [format "Bank %s on %s, worst slack %.1f ps over %d inputs and %d read endpoints, clock %+.1f ps from the mean%s, buffer %.1f um from the net's driver" \
    $inst_name [$best getName] $best_score [llength $inputs] [llength $reads] $best_offset \
    [expr {$best_inside ? "" : " (outside the window)"}] [distance [net_driver $best] $pin_x $pin_y]]
}
detailed_placement
refresh_tree
puts [format "Register tree after the banks: %d registers, mean late arrival %.1f ps" \
  [llength $::all_registers] $::top_mean]

# Tiles against the top's registers. A tile's registers sit behind its
# clock pin by the internal latency of its Liberty view, and the top's
# registers talk to them on the rank, ring and broadcast paths, so the
# tile's registers should land on the top's mean. The trunk of cts.tcl
# and the tree builder's register tree come out at unrelated latencies,
# so the earlier side of each clock is delayed by BUFx24 stages at its
# root, one at a time, until the two lie within half a stage. All figures
# are late arrivals at the slow corner.
source scripts/common/tile_latency.tcl
set ::tile_views_corner slow

proc tile_registers_arrival {clock} {
  lassign [tile_latency $clock $::tile_views_corner] internal_early internal_late
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "road_tile"} continue
    lappend arrivals [arrival [$inst findITerm $clock]]
  }
  if {[llength $arrivals] != 8} {
    utl::error FLW 69 "[llength $arrivals] tile $clock pins, not 8."
  }
  return [expr {[mean $arrivals] + $internal_late}]
}

proc top_registers_arrival {clock} {
  set root [[ord::get_db_block] findNet ${clock}_core_root_net]
  return [mean_arrival [lindex [clock_subtree $root 1] 1]]
}

# Put one BUFx24 between a buffer's input pin and its net
proc delay_stage {inst_name name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  set stage [odb::dbInst_create $block $::trunk_master $name]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  $stage setSourceType TIMING
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$stage findITerm A] connect [$input getNet]
  $input connect $net
  [$stage findITerm Y] connect $net
}

#
# Routed, run 8's trunks brought the tiles' registers in earlier against
# the top's registers than this step's estimate had them: by 9.0 ps on clk
# (estimate -14.2 ps, routed -5.2 ps) and by 25.6 ps on ring_clk (estimate
# +13.1 ps, routed +38.7 ps, tile 7 at -52.5 ps; make top-clock at the slow
# corner). The trunk is long M5 wire behind BUFx24 stages, the register
# tree short nets, and the estimate's clock wire (M5 RC) misjudges them
# differently. Run 9 added that bias, and its routed ring_clk tiles came
# out 18 to 33 ps later than the estimate had them (make top-clock at the
# slow corner): the bias is not a property of the estimate, and none is
# added.
set balance_bias {clk 0.0 ring_clk 0.0}
foreach clock {clk ring_clk} {
  set stages 0
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set top [top_registers_arrival $clock]
    set tiles [tile_registers_arrival $clock]
    set gap [expr {$top - $tiles + [dict get $balance_bias $clock]}]
    puts [format "Balance %s round %d: top registers %.1f ps, tile registers %.1f ps, gap %+.1f ps with the bias" \
      $clock $round $top $tiles $gap]
    if {$round > 0 && (abs($gap) <= 0.5 * abs($step) || $gap * $last_gap < 0)} {
      if {abs($gap) > abs($last_gap)} {
        # The last stage overshot by more than it gained: take it back.
        set stage [[ord::get_db_block] findInst $last_stage]
        set in_net [[$stage findITerm A] getNet]
        set out_net [[$stage findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $in_net
          }
        }
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $out_net
        incr stages -1
        puts "Balance $clock: took the last stage back"
      }
      break
    }
    set last_gap $gap
    # The tiles early: a stage ahead of the trunk's root; the top early: a
    # stage ahead of the register tree, behind the port's core buffer.
    if {$gap > 0} {
      set last_stage ${clock}_trunk_delay$round
      delay_stage ${clock}_trunk_root $last_stage
    } else {
      set last_stage ${clock}_core_delay$round
      set root [[ord::get_db_block] findInst ${clock}_core_root]
      # The core buffer's output net moves behind the new stage: the stage
      # takes the core buffer's output, and every load its own.
      set block [ord::get_db_block]
      set core_net [[$root findITerm Y] getNet]
      lassign [$root getLocation] x y
      set stage [odb::dbInst_create $block $::trunk_master $last_stage]
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${last_stage}_net]
      $net setSigType CLOCK
      foreach iterm [$core_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      [$stage findITerm A] connect $core_net
      [$stage findITerm Y] connect $net
    }
    incr stages
    estimate_parasitics -placement
    set step [expr {$gap - ([top_registers_arrival $clock] - [tile_registers_arrival $clock] + [dict get $balance_bias $clock])}]
  }
  puts "Balance $clock: $stages stages"
}
detailed_placement
refresh_tree
puts [format "Register tree after the balance: mean late arrival %.1f ps" $::top_mean]

# A trial of the tree alone (CTS_TREE_ONLY=1) stops here, before repair,
# so that the tree can be judged by its insertion and skew.
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
  puts "Tree only: stopped before repair."
  return
}

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before repair.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5

# Reading the SDC again adds to what the stage loaded and removes nothing.
# A database from before the flow kept the hold checks between clk and
# ring_clk carries their false paths, so they are taken off first.
sta::unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks {ring_clk tck}]
sta::unset_path_exceptions -hold -from [get_clocks {ring_clk tck}] -to [get_clocks clk]
source $::env(TOP_SDC)
estimate_parasitics -placement

# The last run's hold repair stopped at its default ceiling of buffers, 20%
# of the instances (RSZ-0060 at 7,728), with 1,866 endpoints still short.
# The ceiling is raised so that the repair finishes. If it still stops, the
# misses stay in place for the routed database's repair.
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ROUTE_CAP_MARGIN)
source flow/common/sync_stages.tcl
puts "Synchronizer nets kept from repair: [sync_stages_dont_touch]"
repair_design_helper
if {[catch {repair_timing_helper -max_buffer_percent 40} message]} {
  utl::warn FLW 65 "Repair after the tree stopped: $message"
}
detailed_placement
check_placement -verbose

# Trunk spacing. Run 6's routed clk trunk reached the west tiles 37 ps
# after the east ones, on legs of equal length: in the extracted
# parasitics the west leg's net carried 14.3 fF against the east leg's
# 6.0 fF, 10.8 fF of it coupling. Run 7 moved the feeds off the axis, and
# its west leg still coupled 3.6 and 3.2 fF to two register-tree nets on M4
# beside it, with the west tiles' pins 24 to 33 ps after the east ones. A
# rule set on the trunk before the tree builder ran (cts.tcl) was dropped
# by it, so the trunk's nets above M3, all but the taps that drop onto the
# tiles' pins, take double spacing here, after the tree and its repair, as
# the tree builder gives its own root nets.
create_ndr -name trunk_spacing -spacing {M4:M7 *2}
set trunk_rule [$block findNonDefaultRule trunk_spacing]
set spaced 0
foreach net [$block getNets] {
  if {[regexp {^(clk|ring_clk)_trunk_.*_net$} [$net getName]] && ![string match *_trunk_tap* [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr spaced
  }
}
puts "Trunk nets with double spacing: $spaced"
if {$spaced == 0} {
  utl::error FLW 70 "No trunk net found for the spacing rule."
}
check_clock_pins "after the repairs"
global_connect
