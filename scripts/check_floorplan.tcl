# Placed road_tile and its flow settings against the floorplan and scan targets, run by make check-floorplan

# The outline is sized for 52% on the routed tile. On the first routed tile
# the clock tree, hold buffers and timing repair added 9% to the placed area,
# so 52% routed is about 47.7% placed, and a placed tile may lie between 45%
# and 50%.
set utilization_target 52.0
set utilization_low 45.0
set utilization_high 50.0
set signal_layers {M1 M2 M3 M4 M5 M6}
set macro_orientations {R0 MX}

set failures 0
proc verdict {ok message} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass  $message"
    } else {
        puts "check_floorplan: FAIL  $message"
        incr failures
    }
}

# Database
if {[info exists ::env(CHECK_DEF)]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef [split [string trim [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]] {
        if {$lef ne ""} {
            read_lef $lef
        }
    }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline: a 2:1 rectangle, long edge east-west, core 2:1 as well
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set core_width [expr {([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]
verdict [expr {abs($die_width - 2 * $die_height) <= 1.0 / $dbu}] \
    [format "die %.3f x %.3f um is 2:1" $die_width $die_height]
verdict [expr {abs($core_width - 2 * $core_height) <= 1.0 / $dbu}] \
    [format "core %.3f x %.3f um is 2:1" $core_width $core_height]

# Utilization: standard cells, taps and macros over the core
set cell_area 0.0
set macros {}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    set name [$master getName]
    if {[regexp {^SDF[HL]x} $name]} {
        incr scan_flops
    } elseif {[regexp {^(DFF[HL]Q|DFFASR)} $name]} {
        lappend plain_flops [$inst getName]
    }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "utilization %.1f%% within %.0f%% to %.0f%% for %.0f%% when routed" \
        $utilization $utilization_low $utilization_high $utilization_target]

# Scan: every flop is a scan flop, with its enable on scan_en directly or
# through the buffers that placement puts on the port
proc from_scan_enable {net} {
    global enable_nets
    if {[dict exists $enable_nets $net]} {
        return [dict get $enable_nets $net]
    }
    set found 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_en"} {
            set found 1
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
            set input [[$iterm getInst] findITerm A]
            set found [expr {[$input getNet] ne "NULL" && [from_scan_enable [$input getNet]]}]
        }
    }
    dict set enable_nets $net $found
    return $found
}
set enable_nets {}
set loose 0
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![from_scan_enable $net]} {
        incr loose
    }
}
verdict [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
    "$scan_flops scan flops, [llength $plain_flops] unscanned [lrange $plain_flops 0 4]"
verdict [expr {$loose == 0}] "every scan enable driven from scan_en ($loose not)"

# Floorplan removes flops that drive nothing, so the count may fall short
# of the netlist's. That is reported, not judged.
if {[info exists ::env(CHECK_NETLIST)]} {
    set netlist [open $::env(CHECK_NETLIST)]
    set synthesized [regexp -all -line {^\s*(DFF|SDF)\w+\s} [read $netlist]]
    close $netlist
    puts "check_floorplan: note  $synthesized flops synthesized, [expr {$synthesized - $scan_flops}] removed as dead logic"
}

# Pins: all on the north edge, in the frozen order from west to east
set order {}
set order_file [open $::env(TILE_PIN_ORDER)]
foreach line [split [read $order_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend order "$bus\[$bit\]"
        }
    } else {
        lappend order $line
    }
}
close $order_file

set placed {}
set off_edge {}
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {![llength $boxes]} {
        lappend off_edge $name
        continue
    }
    set box [lindex $boxes 0]
    if {[$box yMax] != [$die yMax]} {
        lappend off_edge $name
    }
    if {[[$box getTechLayer] getName] ni $signal_layers} {
        lappend high_pins $name
    }
    lappend placed [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
}
verdict [expr {[llength $off_edge] == 0}] "every pin on the north edge ([llength $off_edge] not: [lrange $off_edge 0 4])"

set names [lmap pin [lsort -integer -index 1 $placed] {lindex $pin 0}]
set first_wrong ""
for {set index 0} {$index < max([llength $names], [llength $order])} {incr index} {
    if {[lindex $names $index] ne [lindex $order $index]} {
        set first_wrong "position $index holds [lindex $names $index], the order wants [lindex $order $index]"
        break
    }
}
verdict [expr {$first_wrong eq ""}] "[llength $names] pins in the frozen order $first_wrong"

# Routing layers: signals on M1 to M6, supply pins on M7 only
verdict [expr {$::env(MAX_ROUTING_LAYER) eq [lindex $signal_layers end]}] \
    "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
verdict [expr {$::env(MIN_ROUTING_LAYER) in $signal_layers}] "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
verdict [expr {[llength $high_pins] == 0}] "signal pins on M1 to M6 ([llength $high_pins] above)"
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
verdict [expr {[lsort -unique $supply_layers] eq "M7"}] "supply pins on [lsort -unique $supply_layers]"

# Macros: placed, fixed and in an allowed orientation
if {![llength $macros]} {
    puts "check_floorplan: pass  no macros"
}
foreach macro $macros {
    verdict [expr {[$macro isFixed] && [$macro getOrient] in $macro_orientations}] \
        "macro [$macro getName] [$macro getPlacementStatus] [$macro getOrient]"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
