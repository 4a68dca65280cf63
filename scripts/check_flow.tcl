# Flow check of a placed database under one mode's SDC, run by make check-flow

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set slvt_limit 25.0

set failures 0
proc verdict {ok message} {
    global failures
    if {$ok} {
        puts "check_flow: pass  $message"
    } else {
        puts "check_flow: FAIL  $message"
        incr failures
    }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Every pattern of every object query in the SDC must find something. The
# wrappers try each pattern on its own while the SDC is read.
set unmatched {}
proc check_patterns {command arguments} {
    set patterns {}
    set options {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word eq "-of_objects"} {
            return
        } elseif {$word eq "-filter"} {
            incr index
        } elseif {[string index $word 0] eq "-"} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" in $options} {
        return
    }
    foreach pattern $patterns {
        if {![llength [::check_flow_$command -quiet {*}$options $pattern]]} {
            lappend ::unmatched "$command $pattern"
        }
    }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::check_flow_$command
    proc $command {args} [string map [list COMMAND $command] {
        check_patterns COMMAND $args
        return [uplevel 1 [list ::check_flow_COMMAND {*}$args]]
    }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::check_flow_$command $command
}
verdict [expr {[llength $unmatched] == 0}] "every SDC query matches ([llength $unmatched] not: [lrange $unmatched 0 2])"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Constraints
proc setup_problems {flag} {
    set report [file join $::env(OBJECTS_DIR) check_setup$flag.txt]
    check_setup -verbose $flag > $report
    set file [open $report]
    set pins {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^  (\S+)$} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $file
    return $pins
}

foreach flag {-unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks} {
    set left [setup_problems $flag]
    verdict [expr {[llength $left] == 0}] "check_setup $flag: [llength $left] found [lrange $left 0 2]"
}

# Scan enable: in shift every scan flop's SE pin and every clock gate's test
# enable is timed from scan_en, setup and hold
if {[info exists ::env(CHECK_SCAN_ENABLE)] && $::env(CHECK_SCAN_ENABLE)} {
    set enable_pins 0
    set untimed {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master] && ![string match ICG* $master]} {
            continue
        }
        set iterm [$inst findITerm SE]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr enable_pins
        # odb keeps the netlist's escaped brackets, which get_pins reads as literal
        set pin [get_pins -quiet "[$inst getName]/SE"]
        if {![llength $pin]} {
            lappend untimed "[$inst getName]/SE"
            continue
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e9 || abs($hold) > 1e9} {
            lappend untimed "[$inst getName]/SE"
        }
    }
    verdict [expr {$enable_pins > 0 && [llength $untimed] == 0}] \
        "scan_en timed at [expr {$enable_pins - [llength $untimed]}] of $enable_pins SE pins ([llength $untimed] not: [lrange $untimed 0 2])"
}

# Macros: fixed, on the manufacturing grid, inside the core, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set legal [expr {[$macro isFixed]
        && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
        && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set legal 0
        }
    }
    verdict $legal "macro [$macro getName] placed legally"
}
if {![llength $macros]} {
    puts "check_flow: pass  no macros"
}
set placement_legal [expr {![catch {check_placement -verbose} message]}]
verdict $placement_legal "check_placement finds no violation $message"

# Supplies: every supply pin on a net of its kind, and each grid in one piece
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {[llength $loose] == 0}] "every supply pin connected ([llength $loose] not: [lrange $loose 0 2])"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set whole [expr {![catch {check_power_grid -net [$net getName]} message]}]
        verdict $whole "power grid of [$net getName] connected $message"
    }
}

# Clock gates: the RTL's ICGs survive synthesis and placement
set netlist [open $::env(CHECK_NETLIST)]
set synthesized [regexp -all -line {^\s*ICG\w+\s} [read $netlist]]
close $netlist
set placed 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match ICG* [$master getName]]} {
        incr placed
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
verdict [expr {$synthesized > 0 && $placed == $synthesized}] "$placed of $synthesized clock gates placed"

# Threshold voltage mix
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= $slvt_limit}] [format "SLVT %.1f%% of %d cells, at most %.0f%%" $share $cells $slvt_limit]

# Slack at this stage, for the record
foreach name $::env(CORNERS) {
    puts [format "check_flow: %s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $name \
        [worst_slack -corner $name -max] [total_negative_slack -corner $name -max] \
        [worst_slack -corner $name -min] [total_negative_slack -corner $name -min]]
}

if {$failures} {
    puts "check_flow: $failures failed"
    exit 1
}
puts "check_flow: all passed"
