# Clock nets without their non-default rule, and the horizontal layers' derating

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

# With the rules off, 164 cells at the spine's west end (x = 317 to 330 um,
# y = 82 to 120 um) were still one or two horizontal tracks short after
# five iterations, while the whole top uses about a tenth of its tracks.
# The platform derates every layer by 25%. M4 and M6, the horizontal
# layers above the pins, are derated by 15% instead, which gives those cells
# two to three more tracks.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
