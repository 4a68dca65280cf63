# Port registers' clock on the routed top, for the ECO
#
# Sign-off holds each register on a port path within 50 ps of the clock's
# mean arrival at every corner, each register's arrival taken midway
# between its early and late latency and the mean over every register of
# the clock (the measure of sign-off's sdc.tcl, which the SDC sources).
# Here, with the routed parasitics and both corners loaded, each port
# register's lowest movable clock cell (its leaf buffer or clock gate, or
# the first cell above it whose input hangs on the free-running tree) that
# puts its registers more than PORT_SKEW_WINDOW from their target at either
# corner takes its clock from the free-running net within PORT_SKEW_REACH
# whose predicted arrival comes closest at the worse corner: the arrival at
# the net's driver, the new wire, and the cell's own delay to its
# registers. Input registers aim PORT_SKEW_LEAD before the mean, as at the
# tree step. The moved nets are routed again with the rest of the ECO and
# judged on the extraction after it.
#
# Run 16's ECO judged the late arrival at the slow corner against the mean
# of the registers below the core root (893.2 ps), where sign-off's mean
# was 837.9 ps, and left 26 hit and track input registers 57 ps early.

namespace eval port_skew {
  variable modules {u_hit_input u_track_input u_cand_output}
  variable input_modules {u_hit_input u_track_input}
}

proc port_skew::is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc port_skew::is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc port_skew::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Midway arrival (ps) of clk's rising edge at a pin, as {corner ps}
proc port_skew::midway {iterm} {
  set pin [get_pins [$iterm getName]]
  set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $at clk]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $at clk] {expr {$seconds * 1e12}}]
}

proc port_skew::cell_input {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

# Nets below a root, through buffers (and gates when through_gates), with
# the register clock pins they reach
proc port_skew::subtree {root through_gates} {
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

proc port_skew::mean_arrival {registers} {
  set sums {}
  set count 0
  foreach iterm $registers {
    set at [midway $iterm]
    if {![dict size $at]} continue
    dict for {corner ps} $at {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $ps}]
    }
    incr count
  }
  return [dict map {corner sum} $sums {expr {$sum / max(1, $count)}}]
}

# The worst error over the corners of arrivals against targets
proc port_skew::worst_error {arrivals targets} {
  set worst 0.0
  dict for {corner target} $targets {
    set error [expr {[dict get $arrivals $corner] - $target}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return $worst
}

# Drivers that may take a moved cell: the tree's own buffers of x12 and
# up. Run 8's ECO moved a leaf buffer onto a long-wire BUFx6f of the tree's
# repair (predicted +4.6 ps from the mean); routed, that net carried 35.5 fF
# at a 68 ps slew, the leaf took 140.6 ps, and its registers came 28 ps
# late with scan-in hold 51 ps short at the slow corner. The session times
# a moved pin without wire, so such a move looks sound until extraction.
proc port_skew::strong_driver {iterm} {
  if {![regexp {^BUFx(\d+)} [[[$iterm getInst] getMaster] getName] -> drive]} {
    return 0
  }
  return [expr {$drive >= 12}]
}

# The new wire's delay from a driver d um away, used only to rank nets
proc port_skew::predicted_wire {d} {
  return [expr {0.17 * $d + 0.0017 * $d * $d}]
}

# Returns the names of the cells moved. With outlier above 0, a movable
# cell of any other registers moves too where its registers lie more than
# outlier from the mean. Run 9's tree step hung a leaf of the register tree
# 300 um from its branch, behind ten long-wire buffers of the repair, so a
# lockup latch on it opened about 400 ps after the binner register that it
# feeds: setup -152.7 ps at global route on one scan input, which sizing
# cannot mend.
proc port_skew::repair {window reach lead {outlier 0}} {
  variable modules
  variable input_modules
  set block [ord::get_db_block]
  set root [$block findNet clk_core_root_net]
  if {$root eq "NULL"} {
    error "port_skew: no clk_core_root_net"
  }
  lassign [subtree $root 1] all_nets all_registers
  lassign [subtree $root 0] free_nets free_registers
  set free {}
  foreach net $free_nets {
    dict set free [$net getName] 1
  }
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict map {corner seconds} $means {expr {$seconds * 1e12}}]
  eco::note "port skew: [dict size $pins] registers of clk, mean arrival [join [lmap {corner ps} $mean {format "%s %.1f" $corner $ps}] {, }] ps"

  # Movable cells of the port registers
  set cells {}
  set limits {}
  foreach iterm $all_registers {
    set name [[$iterm getInst] getName]
    set port [expr {[lsearch -exact $modules [lindex [split $name .] 0]] >= 0}]
    if {!$port && $outlier <= 0} continue
    set driver [driver [$iterm getNet]]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    for {set depth 0} {$depth < 16 && $inst ne ""} {incr depth} {
      set input [cell_input $inst]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set inst ""
        break
      }
      if {[dict exists $free [[$input getNet] getName]]} break
      set up [driver [$input getNet]]
      if {$up eq "" || (![is_buffer [$up getInst]] && ![is_gate [$up getInst]])} {
        set inst ""
        break
      }
      set inst [$up getInst]
    }
    if {$inst ne ""} {
      dict set cells [$inst getName] $inst
      if {$port || ![dict exists $limits [$inst getName]]} {
        dict set limits [$inst getName] [expr {$port ? $window : $outlier}]
      }
    }
  }

  set moved {}
  foreach {name cell} $cells {
    set input [cell_input $cell]
    set current [$input getNet]
    lassign [subtree [[$cell getFirstOutput] getNet] 1] own registers
    if {![llength $registers]} continue
    set inputs_only 1
    foreach iterm $registers {
      if {[lsearch -exact $input_modules [lindex [split [[$iterm getInst] getName] .] 0]] < 0} {
        set inputs_only 0
      }
    }
    set target [dict map {corner ps} $mean {expr {$inputs_only ? $ps - $lead : $ps}}]
    set arrival [mean_arrival $registers]
    set error [worst_error $arrival $target]
    if {abs($error) <= [dict get $limits $name]} continue
    set skip {}
    foreach net $own {
      dict set skip [$net getName] 1
    }
    dict set skip [$current getName] 1
    set at_input [midway $input]
    set own_delay [dict map {corner ps} $arrival {expr {$ps - [dict get $at_input $corner]}}]
    lassign [$cell getLocation] x y
    set best ""
    set best_error [expr {abs($error)}]
    set best_predicted $error
    foreach net $free_nets {
      if {[dict exists $skip [$net getName]]} continue
      set net_driver [driver $net]
      if {$net_driver eq "" || ![strong_driver $net_driver]} continue
      lassign [[$net_driver getInst] getLocation] dx dy
      set d [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
      if {$d > $reach} continue
      set at_driver [midway $net_driver]
      set predicted [dict map {corner ps} $at_driver {
        expr {$ps + [predicted_wire $d] + [dict get $own_delay $corner]}
      }]
      set predicted_error [worst_error $predicted $target]
      if {abs($predicted_error) < $best_error - 10.0} {
        set best $net
        set best_error [expr {abs($predicted_error)}]
        set best_predicted $predicted_error
      }
    }
    if {$best eq ""} {
      eco::note [format "port skew: %s, %d registers at %+.1f ps from their target, no nearer net" \
        $name [llength $registers] $error]
      continue
    }
    $input connect $best
    lappend moved $name
    eco::note [format "port skew: %s, %d registers at %+.1f ps from their target, from %s to %s (predicted %+.1f ps)" \
      $name [llength $registers] $error [$current getName] [$best getName] $best_predicted]
  }
  return $moved
}
