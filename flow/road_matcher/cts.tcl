# Clock tree preparation: fences off, banks off the clock net, tile trunks

source $::env(TOP_FLOW_DIR)/off_macros.tcl

# The platform estimates clock wires at its 51 ohm/um average. The tree
# runs on M5, which has 19.
set_wire_rc -clock -layer M5

# Fences off, if placement left any
source $::env(TOP_FLOW_DIR)/fences_off.tcl
set block [ord::get_db_block]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Lockup latches ahead of the tiles' scan inputs. The stitch clocks each
# from the clock net of its segment's last flop, often a clock gate's, and
# places it at the tile's pin, up to 500 um from that gate's registers, so
# the gate's tree had to reach the spine and the gate was clocked early. A
# latch passes its data from the falling edge, half a shift cycle after the
# last flop launched it, and in shift every gate is open (SE = scan_en), so
# the root clock of the segment serves it as well. It is taken from there.
proc clock_root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set moved_lockups 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set to_block 0
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set to_block 1
    }
  }
  if {!$to_block} continue
  set clock_pin [$inst findITerm CLK]
  set root [clock_root_net [$clock_pin getNet]]
  if {$root eq ""} {
    utl::error FLW 68 "No clock port above the lockup latch [$inst getName]."
  }
  if {$root ne [$clock_pin getNet]} {
    $clock_pin connect $root
    incr moved_lockups
  }
}
puts "Took $moved_lockups lockup latches at the tiles' scan inputs onto their root clocks."

# Clock gates at their registers. Synthesis gives each enable one gate,
# whose registers spread up to 75 um (a binner entry's low word) and 30 um
# (a merge landing entry). The tree below such a gate was two or three
# levels deep while a free-running register hung on one leaf buffer, so
# the tree builder clocked the gates ahead and delayed the register tree's
# root by 269 ps to balance them. Each gate's registers are split into
# groups of at most CTS_GATE_GROUP by halving along the longer side of their
# spread, while a group spans more than CTS_GATE_SPAN um, and each group gets
# a copy of the gate (same enables) at its middle. Gated and free-running
# registers then sit one leaf below the tree alike.
source $::env(TOP_FLOW_DIR)/split_groups.tcl
set gate_group $::env(CTS_GATE_GROUP)
set gate_span $::env(CTS_GATE_SPAN)
proc load_span {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc gate_groups {loads size span} {
  if {[llength $loads] <= 1 || ([llength $loads] <= $size && [load_span $loads] <= $span)} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [gate_groups [lrange $sorted $half end] $size $span]]
}
set gate_points {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gates_before 0
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates_before
  set gclk [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_centre $iterm] x y
    lappend loads [list $iterm $x $y]
  }
  if {![llength $loads]} continue
  set groups [gate_groups $loads $gate_group $gate_span]
  set part 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    if {$part == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$part"]
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$gate findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gclk getName]_copy$part"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach load $group {
        [lindex $load 0] connect $net
      }
      incr gate_copies
    }
    # The tree builder keys its sinks by location and clocks only one of
    # two gates at the same point, so no two gates share one.
    set gate_x [ord::microns_to_dbu $x]
    set gate_y [ord::microns_to_dbu $y]
    while {[dict exists $gate_points $gate_x,$gate_y]} {
      incr gate_x $site_width
    }
    dict set gate_points $gate_x,$gate_y 1
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    incr part
  }
}
puts "Clock gates: $gates_before from synthesis, $gate_copies copies at their register groups (at most $gate_group registers over $gate_span um)."

# The tree builder puts every macro on one macro tree that it clocks ahead
# of the registers. That is right for the tiles, whose Liberty views carry
# their internal latency, and wrong for the banks, which talk only to the
# binner, reader and BIST registers next to them. Their clock pins leave
# the net here, and post_cts.tcl hangs them on the register tree.
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 60 "Bank [$inst getName] has no clock net."
  }
  lappend ::bank_clock_pins [$inst getName] [$net getName]
  $iterm disconnect
}
if {[llength $::bank_clock_pins] != 24} {
  utl::error FLW 61 "Expected 12 bank clock pins, found [expr {[llength $::bank_clock_pins] / 2}]."
}
puts "Took the clock pins of [expr {[llength $::bank_clock_pins] / 2}] banks off the tree."

# Tile trunks. The tiles' registers sit 230 to 320 ps behind their clock
# pins at the slow corner, so the tree builder clocks the pins that much
# ahead of the top's registers. As leaves of its die-wide macro tree they
# arrived after 600 ps, 110 ps apart, and every register of the top was
# padded to match. Each clock gets a balanced trunk of its own along the
# spine instead: a feed from the port to the middle of the tile array,
# then an H over the four columns, whose taps each drive a south and a
# north tile pin, so every pin sees the same wire from the root. The
# trunk's buffers are marked as the timing flow's own, which the tree
# builder leaves as they are (CTS-0105). The rest of the net moves behind
# a buffer at the port, and the builder's tree below it is balanced
# against the tiles' registers.
set ::trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set ::trunk_step 90.0

proc trunk_buffer {name x y input {source TIMING}} {
  global trunk_master
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setSourceType $source
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

proc tile_trunk {clock feed_offset} {
  global trunk_step
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]

  # Tile pins by column, and everything else on the port's net
  set columns {}
  set others {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "road_tile"} {
      lassign [pin_centre $iterm] x y
      dict lappend columns [format %.3f $x] [list $y $iterm]
    } else {
      lappend others $iterm
    }
  }
  set xs [lsort -real [dict keys $columns]]
  if {[llength $xs] != 4} {
    utl::error FLW 63 "The tiles' $clock pins stand in [llength $xs] columns, not 4."
  }
  set south_y [tcl::mathfunc::min {*}[lmap entry [concat {*}[dict values $columns]] {lindex $entry 0}]]
  set north_y [tcl::mathfunc::max {*}[lmap entry [concat {*}[dict values $columns]] {lindex $entry 0}]]
  set axis [expr {0.5 * ($south_y + $north_y)}]

  # Port: one buffer for the trunk and one for the rest of the net
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [$box xMin]]
  set port_y [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]
  set core_net [trunk_buffer ${clock}_core_root [expr {$port_x + 2.0}] $port_y $port_net NETLIST]
  foreach iterm $others {
    $iterm connect $core_net
  }
  set feed [trunk_buffer ${clock}_trunk_feed0 $port_x $port_y $port_net]

  # Feed north to feed_offset beside the spine's axis, then east to the
  # root, a buffer every trunk_step at most. In run 6 both feeds ran along
  # the axis itself, beside the trunks' west halves, and the clk trunk's
  # west leg carried 7.0 fF of coupling to its own feed, so each clock's
  # feed now runs on its own side of the axis.
  set root_x [expr {0.5 * ([lindex $xs 0] + [lindex $xs 3])}]
  set feed_y [expr {$axis + $feed_offset}]
  set rise [expr {$feed_y - $port_y}]
  set length [expr {$rise + abs($root_x - $port_x)}]
  set steps [expr {int(ceil($length / $trunk_step))}]
  for {set i 1} {$i < $steps} {incr i} {
    set along [expr {$i * $length / $steps}]
    if {$along <= $rise} {
      set x $port_x
      set y [expr {$port_y + $along}]
    } else {
      set x [expr {$port_x + ($root_x > $port_x ? 1 : -1) * ($along - $rise)}]
      set y $feed_y
    }
    set feed [trunk_buffer ${clock}_trunk_feed$i $x $y $feed]
  }
  set root [trunk_buffer ${clock}_trunk_root $root_x $axis $feed]

  # H over the columns: a repeater halfway along each long leg, a branch
  # between each pair of columns, a tap at each column
  foreach {side first second} {west 0 1 east 2 3} {
    set branch_x [expr {0.5 * ([lindex $xs $first] + [lindex $xs $second])}]
    set leg [trunk_buffer ${clock}_trunk_${side}_leg [expr {0.5 * ($root_x + $branch_x)}] $axis $root]
    set branch [trunk_buffer ${clock}_trunk_${side} $branch_x $axis $leg]
    foreach column [list $first $second] {
      set x [lindex $xs $column]
      set tap [trunk_buffer ${clock}_trunk_tap$column $x $axis $branch]
      foreach entry [dict get $columns [lindex $xs $column]] {
        [lindex $entry 1] connect $tap
      }
    }
  }
  puts [format "Trunk of %s: feed of %.0f um in %d steps, root at %.1f %.1f, taps at %s" \
    $clock $length $steps $root_x $axis [join [lmap x $xs {format %.1f $x}] ", "]]
}

tile_trunk clk 8.0
tile_trunk ring_clk -8.0

