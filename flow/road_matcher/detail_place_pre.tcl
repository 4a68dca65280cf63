# Before legalization: fences off, cells off the macros
source $::env(TOP_FLOW_DIR)/fences_off.tcl
source $::env(TOP_FLOW_DIR)/off_macros.tcl
