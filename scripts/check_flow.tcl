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

# Constraints. OpenSTA passes no clock edge through an ICG whose SE or ENA is
# held at 1, as SE is in scan shift, so the registers behind such a gate show
# as unclocked and unconstrained there. Sign-off times them, and with
# CHECK_HELD_GATES set they are counted apart instead of failing the check.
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

proc behind_held_gate {pin} {
    # odb keeps the netlist's escaped brackets in instance names
    set name [string map {"\[" "\\\[" "\]" "\\\]"} [file dirname $pin]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return 0
    }
    return [inst_behind_held_gate $inst]
}

proc inst_behind_held_gate {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    foreach driver [[$clock getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# An endpoint whose every startpoint is a register behind such a gate has
# no clocked path left either.
proc launched_behind_held_gates {pin} {
    set escaped [string map {"\[" "\\\[" "\]" "\\\]"} $pin]
    # get_fanin crashes on a port, so a port is traced back through its
    # buffers in odb to the register that drives it.
    set block [ord::get_db_block]
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                return 0
            }
            if {[$driver findITerm CLK] ne "NULL"} {
                return [inst_behind_held_gate $driver]
            }
            set net "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
        }
        return 0
    }
    set ends [get_pins -quiet $escaped]
    if {![llength $ends]} {
        return 0
    }
    set starts [get_fanin -to $ends -startpoints_only -flat]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        if {![behind_held_gate [get_full_name $start]]} {
            return 0
        }
    }
    return 1
}

set held [expr {[info exists ::env(CHECK_HELD_GATES)] && $::env(CHECK_HELD_GATES)}]
foreach flag {-unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks} {
    set left {}
    set gated 0
    foreach pin [setup_problems $flag] {
        if {$held && ([behind_held_gate $pin] || [launched_behind_held_gates $pin])} {
            incr gated
        } else {
            lappend left $pin
        }
    }
    verdict [expr {[llength $left] == 0}] \
        "check_setup $flag: [llength $left] found [lrange $left 0 2] ($gated behind gates held open)"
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
