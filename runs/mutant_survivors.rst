Mutants that survived the bench
===============================

The whole tile run listed four survivors, and the top's mutant check in CI
three. Each was worked from the specification by reading its effect at the
ports. Two got new bench checks, two were proved equivalent, and three change
only what the specification leaves free or what the present RTL already gets
wrong. The runs below were made on a copy of the project at dbff878 with the
new bench (64d6cdb).

=======  =====================================================  ==============================
mutant   change                                                 outcome
=======  =====================================================  ==============================
109      a ring reset no longer withdraws the tile's copy       killed: the resets run takes a
         request (``tile_config.sv:302``)                       ring reset inside a core reset
                                                                and needs node 1 to take a write
16       ``stale_request`` held at 1 (``ring_node.sv:288``)     killed: the mixed runs read
                                                                STATUS behind a SNAPSHOT write
25       one bit of a bend row in ``window_calc.sv:122``        equivalent: only product bits
                                                                23 to 8 are used; miter proved
99       time windows copied one cycle later                    equivalent under the tile's
         (``track_store.sv:91``)                                input protocol; miter proved
27       tile 7's ``set_ready`` stuck at 1 at the merge         not visible: the first beat
                                                                still reaches tile 7 after its
                                                                ready, with no slack to spare
110      ``copy_now`` inverted in ``u_tile_6``                  not visible: the copy moves one
                                                                clock, inside the refused-write
                                                                window
12       the tile's settle counter starts at 4                  visible only in the case of R18
=======  =====================================================  ==============================

============================  ======================  ======================
check                         before                  after
============================  ======================  ======================
tile mutants, all / control   28/30, 18/20            28/30, 19/20
top mutants, all / control    28/30, 19/20            29/30, 19/20
bench, both levels            11 runs, BENCH PASS     11 runs, BENCH PASS
============================  ======================  ======================

The two proofs were miters of the original and the mutated module under ABC
(``scorr`` and ``pdr``), each checked by a control mutation that gave a
counterexample (frames 9 and 11). Their scripts and logs are not in the
repository. The proof of mutant 99 assumes the tile's input protocol (no
beat before ``set_ready``), which the top keeps. Mutant 27 ran with zero slack
in 18 of 40 events of a scratch case, so a later change to the loader could
make it visible.

While working on mutant 12 a real defect turned up (R18 in the review table):
an apply whose last byte is held back across a core reset can leave the tiles'
copy flags set, so the next apply binds before tile 7 has copied. The bench
does not offer that case yet, since it fails on the present RTL.
