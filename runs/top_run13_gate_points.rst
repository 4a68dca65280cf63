Run 13: the unclocked clock-gate copy, traced to two gates at one point
=======================================================================

Run 11's tree step left the CLK pin of one copied clock gate,
``u_binner/g_buffer[0].g_entry[0].u_low_gate.u_icg_copy5``, on no net, so
its two registers (``index_q[3]`` and ``index_q[4]``) were unclocked. The
ECO joined the pin to its neighbours' leaf, and sign-off's frozen check
carried the two registers as an exception. This run finds the cause and
checks the fix at the tree step and global route.

Cause
-----

``cts.tcl`` splits each synthesized gate's registers into groups and puts a
copy of the gate at each group's middle, unlegalized. The two entries of
binner buffer 0 hold their ``index_q[3]`` and ``index_q[4]`` pairs mirrored
about the same middle, so ``u_icg_copy5`` of entry 0 and ``u_icg_copy6`` of
entry 1 were placed at exactly the same point, (130234, 83025) in database
units. The tree builder keys its sinks by location (``mapLocationToSink_``
in ``HTreeBuilder::preSinkClustering``, read in the public OpenROAD
source), so the second gate replaced the first and the first joined no
branch. Run 11's tree step log shows the lost sink::

    [INFO CTS-0011]  Clock net "clk_core_root_net" for macros has 577 sinks.
    ...
    [INFO CTS-0099]  Sinks 576
    Gate trim: 38 buffers in front of 576 gates.

Run 11's 3_place.odb holds the 126 synthesized gates, all clocked, and no
copies. Every database from the tree step on holds 586 gates (460 copies),
and ``u_icg_copy5`` is the only one whose CLK pin is on no net. Rerunning ``cts.tcl`` and ``clock_tree_synthesis`` on
run 11's 3_place.odb in a scratch session gave the same loss, with
``repair_clock_inverters`` left out, so the tree builder alone drops it.

Fix
---

``cts.tcl`` now gives every gate and copy its own point, moving a gate one
site to the east while its point is taken. The tree builder then sees all
577 gates. ``clock_pins.tcl`` fails the tree step (FLW-0071) if any
standard cell's CLK pin is on no net, once after the tree builder and once
after the repairs of ``post_cts.tcl``. Run on run 11's databases it fails
where it should and passes on the final one::

    [ERROR FLW-0071] 1 clock pins on no net in 4_cts.odb: {u_binner/g_buffer\[0\].g_entry\[0\].u_low_gate.u_icg_copy5}
    Clock pins in 6_final.odb: every cell's CLK is on a net.

With the cause gone, the ECO's step that joined a floating gate to a clock,
and the frozen check's exception for the two registers, are removed.

Run
---

Run 13 took a copy of run 11's tile and placed top (every stamp through
placement current) and ran ``make top-grt`` with the fix, and then ``make
top-timing TOP_TIMING_STAGE=grt`` on it and on run 11's global-route
database. The tree step's log reads::

    Clock pins after the tree builder: every cell's CLK is on a net.
    Gate trim: 38 buffers in front of 577 gates.
    Clock pins after the repairs: every cell's CLK is on a net.

=======================================  ============  ============
tree step and global route               run 11        run 13
=======================================  ============  ============
gate sinks clocked (CTS-0099)            576 of 577    577 of 577
hold endpoints before the tree's repair  2,210         2,212
hold buffers at the tree                 4,047         4,047
hold endpoints at global route           364           365
hold buffers at global route             303           304
global-route overflow                    0             0
wire length at global route              788,500 um    788,561 um
setup, func, SS, at a flop               +1.6 ps       +0.8 ps
hold, func, SS                           +10.5 ps      +10.6 ps
hold, func, FF                           -49.7 ps      -52.6 ps
hold, shift, FF                          +10.0 ps      +10.2 ps
=======================================  ============  ============

The setup row leaves out the lockup latches, which borrow and read 0.0 ps
in both runs. The fix changes nothing else at these stages. The FF hold miss at global
route lies on the ring input ports' registers (``u_ring_node.packet_*``,
clocked about 150 ps after the port budget's reference at FF) in both runs.
The ECO's port-register clock step moves those leaves, and run 11's routed
top met hold after it.

Not run: detailed routing, the ECOs and sign-off on run 13. Release 1.0
(cae3238) signs off run 11's databases, in which the ECO had joined the
gate.
