# Scan chains stitched by placement, after detailed placement and ahead of the clock tree

namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable clock_cache [dict create]
  variable added 0

  proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
    return $default
  }

  proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc is_buffer {master} {
    regexp {^(BUF|HB)} [$master getName]
  }

  proc input_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # Clock root (a port) and branch (the nearest clock gate, or the root) of a
  # clock net, traced back through buffers, inverters and gates.
  proc clock_of {net} {
    variable clock_cache
    if {[dict exists $clock_cache $net]} {
      return [dict get $clock_cache $net]
    }
    set start $net
    set gate ""
    set root ""
    for {set depth 0} {$depth < 64} {incr depth} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        set root [[lindex $bterms 0] getName]
        break
      }
      set source [driver $net]
      if {$source eq "NULL"} {
        set root "undriven:[$net getName]"
        break
      }
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {$gate eq ""} {
          set gate [$inst getName]
        }
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set net [[input_of $inst] getNet]
      } else {
        set root "cell:[$inst getName]"
        break
      }
    }
    if {$gate eq ""} {
      set gate $root
    }
    set result [list $root $gate]
    dict set clock_cache $start $result
    return $result
  }

  proc new_net {name} {
    variable block
    odb::dbNet_create $block $name
  }

  # A cell placed beside a fenced flop joins the flop's group, or
  # legalization would push it out of the fence.
  proc new_cell {master_name name location {neighbour ""}} {
    variable block
    variable db
    variable added
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 920 "No master $master_name for $name."
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    if {$neighbour ne "" && [$neighbour getGroup] ne "NULL"} {
      [$neighbour getGroup] addInst $inst
    }
    incr added
    return $inst
  }

  # Lockup latch from a net, on the launching flop's clock net; returns the
  # latch's output net
  proc lockup {master suffix net launch location {neighbour ""}} {
    set latch [new_cell $master "scan_lockup_$suffix" $location $neighbour]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set output [new_net "scan_link_$suffix"]
    [$latch findITerm Q] connect $output
    return $output
  }

  # Output net of a flop or latch, made if the pin is unconnected
  proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [new_net "[$inst getName]_$pin"]
      $iterm connect $net
    }
    return $net
  }

  # The flop whose D the given flop's QN reaches through inverters and
  # buffers, which must be exactly one
  proc second_stage {inst} {
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[regexp {^SDF[HL]x} $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found [$load getName]
          } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            lappend next [[output_iterm $load] getNet]
          }
        }
      }
      set nets $next
    }
    if {[llength $found] != 1} {
      utl::error FLW 931 "Synchronizer stage [$inst getName] feeds [llength $found] flops."
    }
    return [lindex $found 0]
  }

  proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # Serpentine in columns: column width from the density, up in even columns
  # and down in odd ones.
  proc serpentine {items} {
    if {[llength $items] < 3} {
      return $items
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
    set pitch [expr {max(sqrt(double($width) * $height / [llength $items]), 1000.0)}]
    set left [tcl::mathfunc::min {*}$xs]
    set keyed {}
    foreach item $items {
      set column [expr {int(([lindex $item 1] - $left) / $pitch)}]
      set y [lindex $item 2]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
  }
}

set scan_block $scan_stitch::block
set chain_count [scan_stitch::setting SCAN_CHAINS ""]
if {$chain_count eq ""} {
  utl::error FLW 921 "SCAN_CHAINS is not set."
}
set in_port [scan_stitch::setting SCAN_IN_PORT scan_in]
set out_port [scan_stitch::setting SCAN_OUT_PORT scan_out]
set scan_clocks [scan_stitch::setting SCAN_CLOCKS {clk ring_clk}]
set lockup_master [scan_stitch::setting SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_R]
set buffer_master [lindex [scan_stitch::setting MIN_BUF_CELL_AND_PORTS BUFx2_ASAP7_75t_R] 0]
set sync_first_stages [scan_stitch::setting SCAN_SYNC_FIRST_STAGES {*sync?meta*}]

# Scan flops by clock branch. A branch is the clock port, or the clock gate
# nearest the flop, and a lockup latch goes wherever a chain changes branch.
set flops {}
set left_out {}
foreach inst [$scan_block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [scan_stitch::clock_of $clock_net] root gate
  if {$root ni $scan_clocks} {
    lappend left_out [$inst getName]
    continue
  }
  lassign [scan_stitch::centre [$inst getBBox]] x y
  set name [$inst getName]
  set partner ""
  foreach pattern $sync_first_stages {
    if {[string match $pattern $name]} {
      set partner [scan_stitch::second_stage $inst]
    }
  }
  lappend flops [list $inst $x $y $root "$root/$gate" $partner $name]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 922 "$flop_count scan flops for $chain_count chains."
}

# Chain ends. The head is the net behind the scan_in port's buffers. The
# tail is found by tracing scan_out back through its buffers: a tie there
# means that the chain ends at the port, a block's scan_out pin that it ends
# in that block's chain.
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$scan_block findBTerm "$in_port\[$chain\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 923 "No port $in_port\[$chain\]."
  }
  set port_location [scan_stitch::centre [$bterm getBBox]]
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1} {
    set sink [lindex [$net getITerms] 0]
    if {![scan_stitch::is_buffer [[$sink getInst] getMaster]] || ![$sink isInputSignal]} {
      break
    }
    set output [[scan_stitch::output_iterm [$sink getInst]] getNet]
    if {$output eq "NULL"} {
      break
    }
    set net $output
  }
  # The RTL wires scan_in straight to the block's chain: cut that link.
  foreach sink [$net getITerms] {
    if {[[[$sink getInst] getMaster] isBlock] && [string match "$in_port*" [[$sink getMTerm] getName]]} {
      $sink disconnect
    }
  }
  if {$net eq [$bterm getNet]} {
    set buffer [scan_stitch::new_cell $buffer_master "scan_in_buffer_$chain" $port_location]
    [$buffer findITerm A] connect $net
    set net [scan_stitch::new_net "scan_head_$chain"]
    [$buffer findITerm Y] connect $net
  }
  lappend heads [list $net $port_location]

  set bterm [$scan_block findBTerm "$out_port\[$chain\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 924 "No port $out_port\[$chain\]."
  }
  set net [$bterm getNet]
  set sink_iterm ""
  set location [scan_stitch::centre [$bterm getBBox]]
  while {1} {
    set source [scan_stitch::driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[scan_stitch::is_buffer $master]} {
      set sink_iterm [scan_stitch::input_of $inst]
      set location [scan_stitch::centre [$inst getBBox]]
      set net [$sink_iterm getNet]
      continue
    }
    if {[string match TIE* [$master getName]]} {
      # Constant driver that the RTL left on scan_out
      $source disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    } elseif {[$master isBlock]} {
      set pin [[$source getMTerm] getName]
      if {![regexp "^$out_port\\\[(\\d+)\\\]\$" $pin -> block_chain]} {
        utl::error FLW 925 "$out_port\[$chain\] is driven by [$inst getName]/$pin, not a scan output."
      }
      set block_in [$inst findITerm "$in_port\[$block_chain\]"]
      set block_location [lrange [$block_in getAvgXY] 1 2]
      lappend tails [list block $block_in $block_location]
      set sink_iterm block
    } else {
      utl::error FLW 926 "$out_port\[$chain\] is driven by [$inst getName], not a tie or a block."
    }
    break
  }
  if {$sink_iterm eq "block"} {
    continue
  }
  if {$sink_iterm eq ""} {
    set buffer [scan_stitch::new_cell $buffer_master "scan_out_buffer_$chain" $location]
    [$buffer findITerm Y] connect [$bterm getNet]
    set sink_iterm [$buffer findITerm A]
  } elseif {[$sink_iterm getNet] ne "NULL"} {
    set old [$sink_iterm getNet]
    $sink_iterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  lappend tails [list port $sink_iterm $location]
}

# Large branches are split into pieces of at most half a chain, so that one
# clock-gate bank stays in one chain and the free-running root of the clock
# does not spread one chain over the whole core.
set chain_length [expr {$flop_count / $chain_count}]
set piece_limit [expr {max(1, $chain_length / 2)}]
set groups [dict create]
foreach flop $flops {
  dict lappend groups [lindex $flop 4] $flop
}
set pieces {}
dict for {branch members} $groups {
  set count [llength $members]
  set parts [expr {($count + $piece_limit - 1) / $piece_limit}]
  set members [lsort -real -index 1 $members]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set piece [scan_stitch::serpentine [lrange $members $first $last]]
    set xs [lmap flop $piece {lindex $flop 1}]
    set ys [lmap flop $piece {lindex $flop 2}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    lappend pieces [list $x $y $piece]
  }
}

# Pieces along a serpentine of 2 x chains columns over the flops' extent
set xs [lmap flop $flops {lindex $flop 1}]
set left [tcl::mathfunc::min {*}$xs]
set column_width [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $left) / (2 * $chain_count))}]
set keyed {}
foreach piece $pieces {
  lassign $piece x y members
  set column [expr {min(2 * $chain_count - 1, int(($x - $left) / $column_width))}]
  lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $members]
}
set order {}
set last_location {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
  set members [lindex $entry 2]
  # Enter each piece from the end nearer the one before
  if {$last_location ne ""} {
    set head [lrange [lindex $members 0] 1 2]
    set tail [lrange [lindex $members end] 1 2]
    if {[scan_stitch::distance $last_location $tail] < [scan_stitch::distance $last_location $head]} {
      set members [lreverse $members]
    }
  }
  lappend order {*}$members
  set last_location [lrange [lindex $members end] 1 2]
}

# Cut into chains of equal length (+-1), given to the chains in the order of
# their ends' x
set ranked {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [lindex $heads $chain 1]
  set tail [lindex $tails $chain 2]
  lappend ranked [list $chain [expr {([lindex $head 0] + [lindex $tail 0]) / 2}] [lindex $tail 1]]
}
set ranked [lsort -real -index 1 [lsort -real -index 2 $ranked]]
set chains [lrepeat $chain_count {}]
for {set slot 0} {$slot < $chain_count} {incr slot} {
  set chain [lindex $ranked $slot 0]
  set first [expr {$slot * $flop_count / $chain_count}]
  set last [expr {($slot + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $order $first $last]

  # Runs of one branch, strung from the scan input: the run with an end
  # nearest the tail goes last, and the others follow the nearest end in turn.
  set runs {}
  set run {}
  foreach flop $members {
    if {[llength $run] && [lindex $run end 4] ne [lindex $flop 4]} {
      lappend runs $run
      set run {}
    }
    lappend run $flop
  }
  lappend runs $run
  set tail [lindex $tails $chain 2]
  set best 0
  set best_distance inf
  for {set index 0} {$index < [llength $runs]} {incr index} {
    foreach end {0 end} {
      set distance [scan_stitch::distance $tail [lrange [lindex $runs $index $end] 1 2]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
  }
  set final [lindex $runs $best]
  set runs [lreplace $runs $best $best]
  set cursor [lindex $heads $chain 1]
  set members {}
  while {[llength $runs]} {
    set best 0
    set best_distance inf
    set reverse 0
    for {set index 0} {$index < [llength $runs]} {incr index} {
      foreach end {0 end} {
        set distance [scan_stitch::distance $cursor [lrange [lindex $runs $index $end] 1 2]]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
          set reverse [expr {$end eq "end"}]
        }
      }
    }
    set run [lindex $runs $best]
    set runs [lreplace $runs $best $best]
    if {$reverse} {
      set run [lreverse $run]
    }
    lappend members {*}$run
    set cursor [lrange [lindex $run end] 1 2]
  }
  if {[scan_stitch::distance $tail [lrange [lindex $final 0] 1 2]] <
      [scan_stitch::distance $tail [lrange [lindex $final end] 1 2]]} {
    set final [lreverse $final]
  }
  lappend members {*}$final
  lset chains $chain $members
}

# A synchronizer's first stage passes its scan data straight to its own
# second stage, which its QN already feeds, so that it drives no other flop,
# latch, port or block. The pair takes SI from a flop of its own clock.
proc scan_stitch::find {chains name} {
  set chain 0
  foreach members $chains {
    set index [lsearch -exact -index 6 $members $name]
    if {$index >= 0} {
      return [list $chain $index]
    }
    incr chain
  }
  utl::error FLW 930 "Scan flop $name is in no chain."
}

set paired {}
foreach flop $flops {
  if {[lindex $flop 5] ne ""} {
    lappend paired [lindex $flop 6] [lindex $flop 5]
  }
}
foreach flop $flops {
  lassign $flop inst x y root branch partner name
  if {$partner eq ""} {
    continue
  }

  # Bring the second stage behind the first, swapping with a free flop
  # where the cut between chains falls between them.
  lassign [scan_stitch::find $chains $name] first_chain first_index
  lassign [scan_stitch::find $chains $partner] second_chain second_index
  if {$first_chain == $second_chain} {
    set members [lindex $chains $first_chain]
    set second [lindex $members $second_index]
    set members [lreplace $members $second_index $second_index]
    set first_index [lsearch -exact -index 6 $members $name]
    set members [linsert $members [expr {$first_index + 1}] $second]
    lset chains $first_chain $members
  } else {
    set before [expr {$second_index - 1}]
    set after [expr {$first_index + 1}]
    set members_a [lindex $chains $first_chain]
    set members_b [lindex $chains $second_chain]
    if {$before >= 0 && [lindex $members_b $before 6] ni $paired} {
      set moved [lindex $members_b $before]
      lset members_b $before [lindex $members_a $first_index]
      lset members_a $first_index $moved
    } elseif {$after < [llength $members_a] && [lindex $members_a $after 6] ni $paired} {
      set moved [lindex $members_a $after]
      lset members_a $after [lindex $members_b $second_index]
      lset members_b $second_index $moved
    } else {
      utl::error FLW 927 "No place for synchronizer stages $name and $partner."
    }
    lset chains $first_chain $members_a
    lset chains $second_chain $members_b
  }

  # Move the pair where the flop ahead of it is on the same clock
  lassign [scan_stitch::find $chains $name] chain index
  set members [lindex $chains $chain]
  if {$index == 0 || [lindex $members [expr {$index - 1}] 3] eq $root} {
    continue
  }
  set pair [lrange $members $index [expr {$index + 1}]]
  set members [lreplace $members $index [expr {$index + 1}]]
  set target -1
  for {set offset 0} {$offset <= [llength $members] && $target < 0} {incr offset} {
    foreach position [list [expr {$index - $offset}] [expr {$index + $offset}]] {
      if {$position < 0 || $position > [llength $members]} {
        continue
      }
      set ahead [lindex $members [expr {$position - 1}]]
      if {$position == 0 || ([lindex $ahead 3] eq $root && [lindex $ahead 5] eq "")} {
        set target $position
        break
      }
    }
  }
  lset chains $chain [linsert $members $target {*}$pair]
}

# Links. SI takes the previous QN, through a lockup latch on the launching
# flop's clock net where the branch changes.
set tie_nets {}
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [lindex $heads $chain 0]
  set previous ""
  set link 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y root branch
    if {$previous ne "" && [lindex $previous 4] ne $branch} {
      set launch [lindex $previous 0]
      set net [scan_stitch::lockup $lockup_master "${chain}_$link" $net $launch [$launch getLocation] $launch]
      incr link
      incr lockups
    }
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      lappend tie_nets $old
      $si disconnect
    }
    $si connect $net
    set net [scan_stitch::output_net $inst QN]
    set previous $flop
  }

  # The lockup ahead of a block stands at the block's pin. The latch passes
  # data only from the falling edge, so the long wire from the segment's
  # last flop is better ahead of it, where it has the first half cycle.
  lassign [lindex $tails $chain] kind sink location
  if {$kind eq "block" && $previous ne ""} {
    set net [scan_stitch::lockup $lockup_master "${chain}_$link" $net [lindex $previous 0] $location]
    incr lockups
  }
  if {[$sink getNet] ne "NULL"} {
    $sink disconnect
  }
  $sink connect $net
  lappend lengths [llength [lindex $chains $chain]]
}

# SI ties left without a load
set removed 0
foreach net [lsort -unique $tie_nets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

# The scan nets are newer than the place stage's repair, and at the top some
# run for hundreds of um, so slew and load are repaired once more. Repair
# buffers that land inside a fence join its group, or legalization would
# push them out of it.
set existing [dict create]
foreach inst [$scan_block getInsts] {
  dict set existing [$inst getName] 1
}
estimate_parasitics -placement
repair_design_helper
foreach inst [$scan_block getInsts] {
  if {[dict exists $existing [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  lassign [scan_stitch::centre [$inst getBBox]] x y
  foreach region [$scan_block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}

# Legalize the new cells and give them supplies
detailed_placement
check_placement
global_connect

utl::info FLW 928 "Scan chains: $chain_count, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops ($flop_count in all), $lockups lockup latches, $scan_stitch::added cells added, $removed SI ties removed, [llength $left_out] scan flops on other clocks left out."
if {[llength $left_out]} {
  utl::warn FLW 929 "Scan flops on clocks other than $scan_clocks are not stitched: [lrange $left_out 0 4]"
}
