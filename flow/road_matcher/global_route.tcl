# Clock nets without their non-default rule
#
# The tree builder gives each tree's root nets double spacing. In the spine
# the gated trees of the merge crossed the horizontal buses, and a global
# route overflowed there by one or two tracks for 29 iterations, until the
# router itself began to take the rule off those nets one at a time. It is
# taken off every clock net here.
#
# The layers keep the platform's derating of 25%. Derating M4 and M6 by 15%
# instead let that route end without overflow, but the detailed router then
# found more wires on M4 than it could place and was not converging after
# five passes (24,628 violations, most on M4). The merge now has a region of
# its own outside the spine (macro_place.tcl).
source $::env(TOP_FLOW_DIR)/off_macros.tcl

set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Took the non-default rule off $ndr_nets clock nets."

# Slew and capacitance margins for the repair after this route
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ROUTE_CAP_MARGIN)
