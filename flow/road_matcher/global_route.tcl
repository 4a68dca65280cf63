# Clock nets without their non-default rule

# The tree builder gives each tree's root nets double spacing. In the spine
# the gated trees of the merge cross the horizontal buses, and the last
# global route overflowed there by one or two tracks in 18 cells around
# x = 322 um for 29 iterations, until the router itself began to take the
# rule off those nets one at a time. It is taken off every clock net here.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Took the non-default rule off $ndr_nets clock nets."
