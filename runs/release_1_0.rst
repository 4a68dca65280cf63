Run 12: make signoff on run 11's databases, and the release runs
================================================================

Run 12 is ``make signoff`` at commit cae3238 in run 11's clone, followed by
``signoff run ... --release`` at both levels at the same commit. It is the
run that release 1.0 rests on.

Run 11's databases were built by make in a clean clone: the tile, and the
top through routing, at 154fb57, and the top's ECO and last ECO at bcaa79a
once the ECO's faults were fixed (runs/top_run11.rst). Between bcaa79a and
cae3238 no file that a build step reads changed, so every build step of
``make signoff`` found its stamp current and ran nothing, and the run
consisted of the chain and clock reports, both sign-off runs, every own
script and the figures. The single change that cae3238 brings is the order
of the two sign-off runs inside ``make signoff``: the top's run now waits
for the tile's, since its levels check reads the tile's sign-off folder,
which the tile's run empties when it starts. With the build steps current
the two had started together.

A from-scratch ``make signoff`` at cae3238 in one go was not made. It takes
about nine hours on this machine (runs/top_run11.rst gives the steps' times),
more than a working session.

Times (UTC, 27 December)
------------------------

==============================================  ==============  ========
step                                            from, to        time
==============================================  ==============  ========
tile steps (stamps current), chains, clock      08:29 to 08:29  1 min
tile: ``signoff run -j 4``                      08:29 to 09:02  33 min
top steps (stamps current)                      08:29           0 min
top: ``signoff run -j 8`` (after the tile's)    09:02 to 10:26  84 min
top: own scripts (beside the sign-off run)      09:02 to 10:34  92 min
figures                                         10:34           1 min
tile: ``--release -j 4`` (beside the above)     08:30 to 09:02  33 min
top: ``--release -j 8``                         10:35 to 11:52  77 min
==============================================  ==============  ========

A first top release run, started at 09:04 with ``-j 6`` beside the top's
sign-off run and the own scripts, was stopped by the kernel's out-of-memory
killer at 09:23 (the sign-off process held 15 GB, with flat timing and the
other sign-off run beside it). It was made again alone.

Verdicts
--------

``make signoff`` ended with exit 0 and this status file::

    final exit 0
    tile-eco exit 0
    tile-chains exit 0
    tile-clock exit 0
    top-final exit 0
    top-eco exit 0
    top-eco-last exit 0
    signoff road_tile exit 0
    top-sources exit 0
    top-clock exit 0
    top-flat exit 0
    signoff road_matcher exit 0
    final-sims exit 0
    scan-in-proof exit 0
    handoff exit 0
    figures exit 0

The two sign-off runs inside it::

    SIGNOFF PASS road_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS road_matcher: 31 passed; not applicable: antenna, rebuilt, faults

The release runs, ``signoff run signoff/road_tile.toml --release -j 4 --out
build/signoff_release/road_tile`` and the same for the top with ``-j 8``::

    SIGNOFF PASS road_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS road_matcher: 31 passed; not applicable: antenna, rebuilt, faults

The top's run was started with the README's figures block as ``make
figures`` had just rewritten it (at cae3238 otherwise). No check reads the
README.

Figures
-------

The databases are run 11's, so the figures equal the ones that run 11's
record run wrote to runs/signoff.csv.

==========================================  ==================  ==================
figure                                      road_tile           road_matcher
==========================================  ==================  ==================
setup slack, SS                             +70.1 ps            +21.3 ps
hold slack, worst corner                    +6.1 ps (FF)        +9.6 ps (SS)
hold slack, FF                              +6.1 ps             +11.6 ps
IR drop                                     0.31% (VDD)         1.75% (VSS)
power in the workload                       6.58 mW             142.1 mW
DRC windows run                             36 of 98            336 of 1,680
mutants                                     passes; survivors   passes; survivors
                                            12, 25, 99          22, 27, 110
==========================================  ==================  ==================

The own scripts read as in run 11: ``make top-clock`` places ``clk``'s tiles
-35.8 to -18.8 ps from the top's mean at SS, and ``make top-flat`` meets
every mode at both corners (setup +26.0 ps at SS, hold +3.6 ps at SS and
+6.3 ps at FF, every driver annotated). ``make final-sims`` shifted all 32
chains of 1,469 to 1,471 flops through the TAP (39 s), ran BIST to a pass
and to its planted fault (916 s and 844 s), and ran the four-state check
(404 s), all on the final netlists read at cae3238.

Worst paths in each mode
------------------------

The top's release run, check ``slack``, setup at SS and hold at SS and FF
(``build/signoff_release/road_matcher/report.json``)::

    setup/func/SS      0.021256 ns, hit_data[31] to u_hit_input.main_beat[31]$_DFFE_PP_/D
    hold/func/SS       0.009628 ns, u_tile_0/rank_mask[14] to u_rank_merge/g_land[0].g_entry[2].stored_entry[25]$_DFF_P_/D
    hold/func/FF       0.011554 ns, u_reader/bc_hit[53]$_DFF_P_/QN to u_reader/bc_hit[36]$_DFF_P_/SI
    setup/shift/SS     4.3388 ns, scan_lockup_19_3/Q to u_tile_4/scan_in[3]
    hold/shift/SS      0.009628 ns, u_tile_0/rank_mask[14] to u_rank_merge/g_land[0].g_entry[2].stored_entry[25]$_DFF_P_/D
    hold/shift/FF      0.011554 ns, u_reader/bc_hit[53]$_DFF_P_/QN to u_reader/bc_hit[36]$_DFF_P_/SI
    setup/capture/SS   0.021256 ns, hit_data[31] to u_hit_input.main_beat[31]$_DFFE_PP_/D
    hold/capture/SS    0.009628 ns, u_tile_0/rank_mask[14] to u_rank_merge/g_land[0].g_entry[2].stored_entry[25]$_DFF_P_/D
    hold/capture/FF    0.011554 ns, u_reader/bc_hit[53]$_DFF_P_/QN to u_reader/bc_hit[36]$_DFF_P_/SI
    setup/bist/SS      0.02783 ns, hit_data[31] to u_hit_input.main_beat[31]$_DFFE_PP_/D
    hold/bist/SS       0.009628 ns, u_tile_0/rank_mask[14] to u_rank_merge/g_land[0].g_entry[2].stored_entry[25]$_DFF_P_/D
    hold/bist/FF       0.011554 ns, u_reader/bc_hit[53]$_DFF_P_/QN to u_reader/bc_hit[36]$_DFF_P_/SI

The worst setup path is a hit input port into its register, against the
port budget. The worst hold paths are a tile's ``rank_mask`` pin into the
merge's landing register at SS, and a scan link between two reader
registers at FF.

What was not run
----------------

- A ``make signoff`` whose every build step ran at cae3238. The builds are
  run 11's, from a clean clone, made at 154fb57 and bcaa79a.
- Top mutant survivors 22 and 27 of this draw had not been worked when the
  run was made. They were worked afterwards, with no change to the bench
  (runs/mutant_survivors.rst).
