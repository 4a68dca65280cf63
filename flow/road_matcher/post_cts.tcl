# After the tree: wide branches split, banks onto the register tree, repair against the built tree

set block [ord::get_db_block]

# Leaf nets below a clock net: nets that the tree's buffers drive and that
# reach at least one register or clock gate, but no macro.
proc register_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $root_name]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    set macros 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        incr macros
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        incr registers
      }
    }
    if {$registers && !$macros && $net ne [$block findNet $root_name]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Branch nets of the tree that fan out wide. The tree builder lets the
# last branch buffer of each region drive every leaf of it directly, and
# one such net in the west region drove 28 leaves over 200 um, so the pin
# strip's registers were clocked 500 ps after the mean. Each branch net
# with more than split_size leaves over more than split_span of wire is
# split into groups of at most split_size by halving along its longer side,
# and each group gets a buffer at its middle.
set split_size 6
set split_span 80.0

proc split_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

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
# passes a slew at the slow corner that doubles the next stage's delay.
repair_clock_nets -max_wire_length 60
detailed_placement
estimate_parasitics -placement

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

# The fakeram holds its inputs 50 ps after its clock at every corner, which
# a register next to it cannot give without several hold buffers on each of
# its 138 inputs. Each bank therefore joins the register tree some levels
# above the leaf nearest its clock pin, so that its clock leads the earliest
# register that launches into it (binner, reader or BIST) by bank_lead at the
# slow corner. The first version measured the lead against the nearest
# leaf's own registers, and the routed top then clocked bank 6 229 ps after
# the binner flops that write it, 130 ps short of hold at the fast corner.
# The read data leaves 218 ps after the bank's clock, so the registers that
# it feeds keep their hold, and its inputs keep the period less the lead for
# setup. The climb passes only buffers and the clock pins of gates, and stops
# at buffers more than bank_reach away. The tree builder hangs the registers
# on a net of their own (NET_regs, below the port's core buffer of cts.tcl),
# so the search starts there.
set bank_lead 60.0
set bank_reach 80.0
set_propagated_clock [all_clocks]

proc clock_input_net {net} {
  set inst [[net_driver $net] getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set input [$inst findITerm A]
  } else {
    return ""
  }
  set upper [$input getNet]
  if {$upper eq "NULL" || [net_driver $upper] eq ""} {
    return ""
  }
  return $upper
}

# Earliest clock arrival of the registers behind a bank's inputs
proc launch_arrival {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"
        && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  set earliest ""
  foreach start [get_fanin -to $pins -startpoints_only -only_cells] {
    set start_inst [sta::sta_to_db_inst $start]
    set clock_pin [$start_inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set time [arrival $clock_pin]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  return $earliest
}

foreach {inst_name net_name} $::bank_clock_pins {
  foreach registers [list ${net_name}_core_root_net_regs ${net_name}_regs] {
    if {[$block findNet $registers] ne "NULL"} {
      set net_name $registers
      break
    }
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf ""
  set best_distance 0
  foreach candidate [register_leaves $net_name] {
    set driver [net_driver $candidate]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "" || $distance < $best_distance} {
      set leaf $candidate
      set best_distance $distance
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 62 "No register leaf of $net_name for $inst_name."
  }

  # Up the tree from the leaf, one level at a time, until the bank's own
  # clock pin leads its earliest launching register by bank_lead
  $iterm connect $leaf
  estimate_parasitics -placement
  set launch [launch_arrival $inst]
  if {$launch eq ""} {
    utl::error FLW 64 "No register launches into $inst_name."
  }
  set chosen $leaf
  while 1 {
    $iterm connect $chosen
    estimate_parasitics -placement
    set lead [expr {$launch - [arrival $iterm]}]
    set upper [clock_input_net $chosen]
    if {$lead >= $bank_lead || $upper eq ""} break
    lassign [[[net_driver $upper] getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > [ord::microns_to_dbu $bank_reach]} break
    set chosen $upper
  }
  lassign [[[net_driver $chosen] getInst] getLocation] x y
  puts [format "Bank %s on %s, %.1f ps ahead of its earliest launching register, %.1f um from its buffer" \
    $inst_name [$chosen getName] $lead \
    [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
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

# Hold repair stops at its buffer ceiling (RSZ-0060) with the misses left
# in place. The run goes on to global route, whose repair sees them again.
if {[catch {repair_timing_helper} message]} {
  utl::warn FLW 65 "Repair after the tree stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
