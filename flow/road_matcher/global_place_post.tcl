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
