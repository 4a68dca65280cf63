# Tiles' clocks against the top's registers on the routed top, for the ECO
#
# The tree step (post_cts.tcl) puts BUFx24 delay stages ahead of each
# clock's trunk root until the tiles' registers land on the mean of the
# top's own registers, judged on estimated parasitics at the slow corner.
# Routed, runs 8 and 9 came out 26 ps early and 18 to 33 ps late against
# that estimate on ring_clk, and the trunk (long M5 wire behind large
# buffers) scales less from the slow to the fast corner than the top's
# register tree, so the tiles' registers come out later at the fast
# corner than at the slow one: run 9's ring_clk tiles lay 40 to 55 ps
# after the top's registers at SS and 85 to 95 ps after at FF.
#
# Here, on the routed top's extracted parasitics with both corners loaded,
# each tile's registers are placed as make top-clock places them (the clock
# pin's arrival midway between early and late, plus the midway internal
# latency of the corner's view) against the mean of the top's registers,
# and the number of delay stages to take off, with the size of the first
# stage kept, is the one that gives the smallest worst offset over the
# tiles and both corners. A stage taken off moves the tiles by the arrival
# that it adds at the trunk root's input, read from this timing, and a size
# is timed in place. Stages are only taken off, never added: the trunk
# already scales so, and an added stage would move the fast corner
# further. The changed trunk nets are routed again with the rest of the ECO.

namespace eval clock_balance {}

# Seconds of the session's timing in ps
proc clock_balance::ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Midway arrival (ps) of the clock's rising edge at a pin, at each corner
proc clock_balance::pin_midway {pin_name clock} {
  set pin [get_pins $pin_name]
  set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $at $clock]} {
    utl::error FLW 120 "$pin_name is not clocked by $clock."
  }
  return [dict map {corner seconds} [dict get $at $clock] {ps $seconds}]
}

# Each tile's registers against the top's mean, as {tile {corner offset_ps}}
proc clock_balance::offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    utl::error FLW 121 "$clock reaches no register of the top."
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "road_tile"} continue
    dict for {corner arrival} [pin_midway [$inst getName]/$clock $clock] {
      lassign [tile_latency $clock $corner] internal_early internal_late
      set registers [expr {$arrival + 0.5 * ($internal_early + $internal_late)}]
      dict set found [$inst getName] $corner [expr {$registers - [ps [dict get $means $corner]]}]
    }
  }
  if {[dict size $found] != 8} {
    utl::error FLW 122 "[dict size $found] tiles on $clock, not 8."
  }
  return $found
}

# The clock's delay stages, from the trunk root's input back towards the
# port, as {instance input_net}
proc clock_balance::stages {clock} {
  set block [ord::get_db_block]
  set root [$block findInst ${clock}_trunk_root]
  if {$root eq "NULL"} {
    utl::error FLW 123 "No trunk root ${clock}_trunk_root."
  }
  set found {}
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match ${clock}_trunk_delay* [$inst getName]]} break
    set input_net [[$inst findITerm A] getNet]
    lappend found $inst $input_net
    set net $input_net
  }
  return $found
}

# The worst offset over the tiles and corners with the tiles moved by shift
proc clock_balance::worst {offsets shift} {
  set worst 0.0
  dict for {tile corners} $offsets {
    dict for {corner offset} $corners {
      set moved [expr {$offset - [dict get $shift $corner]}]
      if {abs($moved) > abs($worst)} {
        set worst $moved
      }
    }
  }
  return $worst
}

# Masters that a kept delay stage may take, from the slowest to the fastest
namespace eval clock_balance {
  variable stage_masters {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}

# Takes off the stages and sizes the next one to give the smallest worst
# offset. Whole stages move the ring_clk tiles by about 31 ps at the slow
# corner and 17 ps at the fast one, and run 16 kept them 56 ps late at the
# fast corner with one stage off, 73 ps early at the slow one with two.
# Each candidate master of the first kept stage is timed in place and put
# back. Returns the number of stages taken off.
proc clock_balance::repair {clock} {
  variable stage_masters
  set block [ord::get_db_block]
  set offsets [offsets $clock]
  set stages [stages $clock]
  set root_input [pin_midway ${clock}_trunk_root/A $clock]
  set zero [dict map {corner value} $root_input {expr 0.0}]
  set best_worst [worst $offsets $zero]
  set best [list 0 ""]
  eco::note [format "clock balance %s: %d delay stages, worst tile offset %+.1f ps" \
    $clock [expr {[llength $stages] / 2}] $best_worst]

  # The pin whose arrival the root takes with count stages off
  set count 0
  foreach {inst input_net} [concat [list "" ""] $stages] {
    if {$count} {
      set feed [[$inst findITerm A] getName]
    } else {
      set feed ${clock}_trunk_root/A
    }
    set input [pin_midway $feed $clock]
    set shift [dict map {corner value} $root_input {expr {$value - [dict get $input $corner]}}]
    set moved [worst $offsets $shift]
    if {$count} {
      eco::note [format "clock balance %s: without %d stages the tiles move by %s ps, worst offset %+.1f ps" \
        $clock $count [join [lmap {corner value} $shift {format "%s %.1f" $corner $value}] ", "] $moved]
      if {abs($moved) < abs($best_worst)} {
        set best [list $count ""]
        set best_worst $moved
      }
    }

    # Sizes of the next stage, which then drives the root
    set next [expr {2 * $count}]
    if {$next < [llength $stages]} {
      set stage [lindex $stages $next]
      set master [[$stage getMaster] getName]
      foreach size $stage_masters {
        set candidate ${size}_ASAP7_75t_R
        if {$candidate eq $master} continue
        replace_cell [get_cells [$stage getName]] $candidate
        # The arrivals are read from the path search, which the swap leaves stale.
        sta::worst_slack_cmd max
        set input [pin_midway $feed $clock]
        set shift [dict map {corner value} $root_input {expr {$value - [dict get $input $corner]}}]
        set moved [worst $offsets $shift]
        if {abs($moved) < abs($best_worst) - 0.1} {
          set best [list $count $candidate]
          set best_worst $moved
        }
      }
      replace_cell [get_cells [$stage getName]] $master
    }
    incr count
  }

  lassign $best count size
  if {!$count && $size eq ""} {
    return 0
  }
  if {$size ne ""} {
    set stage [lindex $stages [expr {2 * $count}]]
    eco::note "clock balance $clock: [$stage getName] sized to $size"
    replace_cell [get_cells [$stage getName]] $size
  }
  if {$count} {
    # The trunk root takes the input net of the last stage taken off.
    set root [$block findInst ${clock}_trunk_root]
    set keep_net [lindex $stages [expr {2 * $count - 1}]]
    [$root findITerm A] connect $keep_net
    foreach {inst input_net} [lrange $stages 0 [expr {2 * $count - 1}]] {
      set output_net [[$inst findITerm Y] getNet]
      eco::note "clock balance $clock: removed [$inst getName]"
      odb::dbInst_destroy $inst
      if {$output_net ne "NULL" && ![llength [$output_net getITerms]]} {
        odb::dbNet_destroy $output_net
      }
    }
  }
  eco::note [format "clock balance %s: %d stages taken off, predicted worst offset %+.1f ps" \
    $clock $count $best_worst]
  return $count
}
