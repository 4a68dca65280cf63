# After the tree: banks onto the register tree, then timing repair against the built tree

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

# The fakeram holds its inputs 50 ps after its clock, which a register next
# to it cannot give without several hold buffers on every input. Each bank
# therefore joins the register tree a level or two above the leaf nearest
# its clock pin, at least bank_lead ps ahead of that leaf: the bank's hold
# time and the hold uncertainty. Its read data leaves 218 ps after its
# clock, so the registers it feeds keep their hold, and its inputs have the
# period less the lead for setup. The tree builder hangs the registers on a
# net of their own (NET_regs, below the port's core buffer of cts.tcl), so
# the search starts there.
set bank_lead 60.0
set_propagated_clock [all_clocks]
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

  # Up the tree from the leaf until the lead is reached
  set leaf_arrival [arrival [net_driver $leaf]]
  set chosen $leaf
  while {[arrival [net_driver $chosen]] > $leaf_arrival - $bank_lead} {
    set input ""
    foreach candidate [[[net_driver $chosen] getInst] getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getSigType] ni {POWER GROUND}} {
        set input $candidate
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL" || [net_driver [$input getNet]] eq ""} break
    set chosen [$input getNet]
  }
  $iterm connect $chosen
  lassign [[[net_driver $chosen] getInst] getLocation] x y
  puts [format "Bank %s on %s, %.1f ps ahead of leaf %s, %.1f um from its buffer" $inst_name \
    [$chosen getName] [expr {$leaf_arrival - [arrival [net_driver $chosen]]}] [$leaf getName] \
    [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
}
estimate_parasitics -placement

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before repair.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
