# road_tile timing shared by all modes, in ps and fF

source /opt/signoff/sdc.tcl

# The mode files set tile_mode to func, shift or capture. Without one, the
# flow gets the functional clocks with scan_en left free, so that shift paths
# also get hold repair. The top's timing views of the tile set it to views.
if {![info exists tile_mode]} {
    set tile_mode flow
}

# Clocks
set core_period 1000.0
if {$tile_mode eq "shift"} {
    set core_period 10000.0
}
set ring_period 10000.0

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set setup_uncertainty 30.0
set hold_uncertainty 8.0
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk ring_clk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
if {$tile_mode in {func capture}} {
    # Functional and capture cycles run with scan shift off.
    set_case_analysis 0 [get_ports scan_en]
}
# Shift leaves scan_en free. It is high for the whole load and unload, and
# changes only between shift and capture, where it must settle within one
# shift period. Left free, its tree to every SE pin and clock gate's test
# enable is timed at the 10 ns shift period, setup to the next edge and
# hold at the launching edge; the functional paths that it also leaves open
# are timed at the same period.

# Port groups
set core_inputs [get_ports {rst_n bc_* trk_*}]
set core_outputs [get_ports {rank_* set_free set_ready cfg_copied}]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# Spine drivers and loads. The views go without drivers, because
# write_timing_model would count the clock's driver into every arc.
if {$tile_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
}
set_load 6 $core_outputs
set_load 6 $ring_outputs

# Core interface
set core_side [at_mean_arrival clk]
set_input_delay {*}$core_side -max 600 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 600 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# Scan ports
source constraints/road_tile/scan.sdc

# Ring interface
set ring_side [at_mean_arrival ring_clk]
set ring_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring_side -max $ring_budget $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max $ring_budget $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# Crossings between clk and ring_clk
if {$tile_mode ne "shift"} {
    # Outside shift the ring clock is asynchronous to clk. Every crossing
    # goes through a synchronizer or holds its data until a synchronized
    # handshake, so the path is bounded to one core period instead of timed.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # Core to ring crossings (handshake acknowledge) get the same bound.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # A hold check between asynchronous clocks has no meaning. The flow
    # keeps it, because in shift the two clocks are one and these paths
    # need hold repair there.
    if {$tile_mode ne "flow"} {
        set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
        # Same for the crossings into the ring domain.
        set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    }
}

# In shift, and in the flow's own mode that repairs for it, clk and
# ring_clk are one clock in phase at the die's two ports, but they reach the
# tile's pins over two trees of the top, about 500 ps each at the slow
# corner, with no common path to take the derates back. On run 7's routed
# top (make top-clock) the late arrival of one clock at a tile's pin led the
# early arrival of the other by up to 59.6 ps at the fast corner (94.3 ps
# at the slow one), and flat timing found the first stage of each tile's
# request synchronizer short of hold in shift, by 37.7 ps at the fast
# corner in tile 2, where the tile alone had met it by 17.4 ps. Every other
# crossing had room for that skew. The synchronizers' first stages, whose
# inputs come straight from a register of the other clock, take 72 ps more
# hold uncertainty at their clock pins: the fast corner's skew and 12 ps to
# spare. Hold buffers go ahead of the first stage, never between the
# stages. As uncertainty on all crossings between the two clocks instead,
# 100 ps doubled the tree step's hold buffers (2,462 to 5,416, +9.3% of
# cell area against +4.2%).
# Run 9's routed top put the tiles' ring_clk pins later than their clk pins,
# and flat timing (make top-flat) found each tile's acknowledge
# synchronizer (clk to ring_clk) short of hold in shift by up to 19.6 ps at
# the fast corner: with the 5% derates on the top's two trees, the late
# arrival at a ring_clk pin led the early arrival at the same tile's clk
# pin by up to 111.6 ps (tiles 4 and 5; make top-clock at the fast corner).
# The first stages take 124 ps of hold uncertainty: that skew and 12 ps to
# spare. At the slow corner the same skew read up to 160.1 ps, and every
# hold check there was met with 80 ps, the data paths being slower too.
# An uncertainty set on a pin takes the place of the clock's at the checks
# that the pin clocks, for setup and hold each, and a side that the pin's
# command leaves out has none. So the first stages take the clocks' setup
# uncertainty as well.
if {$tile_mode in {shift flow}} {
    set sync_first_stages [get_pins -quiet {*_sync.meta*/CLK}]
    if {[llength $sync_first_stages]} {
        set_clock_uncertainty -setup $setup_uncertainty $sync_first_stages
        set_clock_uncertainty -hold 124 $sync_first_stages
    }
}

# The flow's own mode times scan_en against the core clock, but scan_en only
# changes between shift and capture, and the shift mode times it at the
# 10 ns shift period (see Mode above). The flow gives it that period for
# setup and keeps the hold check at the launching edge, so shift paths
# still get hold repair.
# Into the ring flops, whose own period is the shift period, the crossing
# bound above would win over a multicycle, so those paths get the shift
# period as a bound of their own and keep their plain hold check.
if {$tile_mode eq "flow"} {
    set_multicycle_path 10 -setup -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 9 -hold -from [get_ports scan_en] -to [get_clocks clk]
    set_max_delay $ring_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}
