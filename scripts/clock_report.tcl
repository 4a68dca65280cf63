# Clock insertion, skew and port-register spread of a built tree, one corner a session
#
# Run through ORFS with CORNERS set to one corner, CLOCK_ODB, CLOCK_SDC and
# CLOCK_OUT set, and CLOCK_SPEF for a routed database (else placement
# estimates). Fails where a register on a port path lies further from the
# mean arrival than CLOCK_PORT_SPREAD_PS, or where no register is found.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(CLOCK_ODB)
set corner [lindex $::env(CORNERS) 0]
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set spread_limit [expr {[info exists ::env(CLOCK_PORT_SPREAD_PS)] ? $::env(CLOCK_PORT_SPREAD_PS) : 30.0}]

# Rise arrival at a register's clock pin, in the libraries' unit (ps)
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

# Registers on port paths: endpoints of the input paths and startpoints of
# the output paths
set port_registers {}
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
foreach path_end [find_timing_paths -path_delay max -from $inputs -to [all_registers -data_pins] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [[[$path_end path] pin] instance]] 1
}
foreach path_end [find_timing_paths -path_delay max -to [all_outputs] \
    -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
  set start [lindex [[$path_end path] pins] 0]
  if {[$start instance] ne "NULL" && [$start instance] ne ""} {
    dict set port_registers [get_full_name [$start instance]] 1
  }
}

set out [open $::env(CLOCK_OUT) w]
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  set port_values {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set time [arrival $pin]
    lappend values $time
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_registers $inst]} {
      lappend port_values [list $inst $time]
    }
  }
  if {![llength $values]} {
    puts $out "$name $corner no registers"
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  set line [format "%s %s registers %d insertion min %.1f mean %.1f max %.1f skew %.1f ps" \
    $name $corner [llength $values] $low $mean $high [expr {$high - $low}]]
  if {[llength $port_values]} {
    set worst 0.0
    set worst_inst ""
    foreach item $port_values {
      lassign $item inst time
      if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_inst $inst
      }
    }
    append line [format " port registers %d worst %+.1f ps from the mean (%s)" [llength $port_values] $worst $worst_inst]
    if {abs($worst) > $spread_limit} {
      append line " OVER $spread_limit"
      incr failures
    }
  }
  puts $out $line
  puts "clock_report: $line"
}
close $out
if {$failures} {
  puts "clock_report: FAIL $failures clock(s) over or empty"
  exit 1
}
