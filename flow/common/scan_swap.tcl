# Scan flops in place of the functional flops, SE on scan_en and SI tied low until the chains are stitched

# OpenROAD's scan_replace crashes on ASAP7, so the swap is made in odb.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "No scan_en net to drive the scan enables."
}

# Instance patterns left unscanned, such as the TAP's at the top
set keep {}
if {[info exists ::env(SCAN_KEEP_INSTANCES)]} {
    set keep $::env(SCAN_KEEP_INSTANCES)
}

# Functional flops: DFFHQN and DFFLQN map to SDFH and SDFL of the same
# drive and flavour, with D, CLK and QN alike.
set flops {}
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $keep {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept
        continue
    }
    lappend flops [list $name $inst "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
}

# Ties for SI, one TIELO for every 32 flops taken in name order, so that
# each tie serves one register bank and stays near it. The net's name differs
# from the cell's, which a Verilog netlist cannot share.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_fanout 32

set swapped 0
foreach flop [lsort -index 0 $flops] {
    lassign $flop name inst scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "No master $scan_name for $name."
    }

    if {$swapped % $tie_fanout == 0} {
        set tie_index [expr {$swapped / $tie_fanout}]
        set tie_net [odb::dbNet_create $block "scan_tie_low_$tie_index"]
        set tie [odb::dbInst_create $block $tie_master "scan_tie_$tie_index"]
        [$tie findITerm $tie_pin] connect $tie_net
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}

utl::info FLW 912 "Swapped $swapped flops for scan flops, kept $kept, with [expr {($swapped + $tie_fanout - 1) / $tie_fanout}] SI ties."
