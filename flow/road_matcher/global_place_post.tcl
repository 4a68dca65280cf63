# scan_en back to the resizer, which buffers it in the next step
unset_dont_touch [get_nets scan_en]

# trst_n is held by case analysis in the flow's SDC, so buffer_ports leaves
# it out and its pin would drive the TAP's resets directly. It gets its port
# buffer here, beside the pin, and repair_design buffers its fanout.
set trst_box [[lindex [[[ord::get_db_block] findBTerm trst_n] getBPins] 0] getBBox]
insert_buffer -net [get_nets trst_n] -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name trst_n_port_buffer -net_name trst_n_buffered \
  -location [list [ord::dbu_to_microns [expr {([$trst_box xMin] + [$trst_box xMax]) / 2}]] \
    [expr {[ord::dbu_to_microns [$trst_box yMax]] + 2.0}]]

# Its fanout is buffered here for the same reason: repair_design leaves a
# net under case analysis alone, and the routed top of the last run read
# 0.83 ns of slew at the TAP's and the BIST status's reset pins, with 229
# pins over the limit. The loads are split by place into groups of at most
# 12, each behind a BUFx4 at the group's middle.
source flow/road_matcher/split_groups.tcl
proc buffer_fanout {net_name size prefix {level 0}} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  if {[llength $loads] <= $size} {
    return 0
  }
  set part 0
  foreach group [split_groups $loads $size] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    insert_buffer -net [get_nets $net_name] \
      -load_pins [lmap load $group {get_pins [[lindex $load 0] getName]}] \
      -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${prefix}_${level}_$part \
      -net_name ${prefix}_${level}_${part}_net -location [list $x $y]
    incr part
  }
  puts "$net_name: [llength $loads] loads behind $part buffers at level $level."
  return [expr {$part + [buffer_fanout $net_name $size $prefix [expr {$level + 1}]]}]
}
# insert_buffer appends a number to the names it is given, so the buffered
# net is found from the port.
set trst_port_load [lindex [[[[ord::get_db_block] findBTerm trst_n] getNet] getITerms] 0]
set trst_buffered [[[$trst_port_load getInst] getFirstOutput] getNet]
puts "trst_n fanout: [buffer_fanout [$trst_buffered getName] 12 trst_n_fanout] buffers."
