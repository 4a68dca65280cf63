Design review
=============

The plan was reviewed against the requirements by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own hazards.
Each row gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. Rows R13 to R16 come from a second reading of
the plan, R17 from the crossings check on the first routed top, and R18 from
the work on the mutants that survived.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a track stall, sparse events start about 10 cycles apart. Each needs
       16 candidate beats and eight rank entries a tile, so the merge FIFOs
       overflow or mix two events' tracks in one list.
     - high
     - Events are spaced by their last-word reads (R13). Each tile's list marks its
       last entry, the merge compares heads of one event only and discards the
       rest after 16 beats.
     - bench run ``test=mixed``: empty and one-hit events back to back after a
       track stall, checked against the model
   * - R2
     - ``tck`` parked and ``trst_n`` low at power-up. A synchronous TAP reset never
       acts, so ``test_mode`` or ``bist_mode`` can come up high and take the banks
       or bypass the resets.
     - high
     - The TAP's flops have an asynchronous reset from ``trst_n`` and are not
       scanned. ``test_mode`` and ``bist_mode`` are forced low while ``trst_n`` is
       low.
     - bench run ``test=tap``: random TAP state, ``trst_n`` pulsed with ``tck``
       stopped, then a checked event; the four-state Icarus run
   * - R3
     - ``rst_n`` pulsed while tracks run two events behind their hits. Pairing by
       order alone then matches every later event with the wrong tracks.
     - high
     - The header beat and every track word carry the event number.
       ``event_table`` pairs by number and drops unmatched events. After a reset the
       binner drops beats until a header.
     - bench runs ``test=resets`` (listed miss at a random start) and
       ``test=crossing``: core reset alone in mid-traffic, next event checked in full
   * - R4
     - An apply reaches the top and ``u_tile_7`` 80 core cycles apart while
       ``window_calc`` has already used the old coefficients, so one event runs with
       two configurations.
     - high
     - Two-step apply. Every node's core side takes a stable copy, the top names the
       event from which it applies, and each tile binds it to that event's pending
       set before its first window. Writes are refused during a copy.
     - bench run ``test=config``: apply at many offsets within an event, each event
       checked against one configuration
   * - R5
     - The spine carries about 770 east-west wires on M2, M4 and M6 only, which no
       10 um channel holds.
     - high
     - The spine is a logic strip of at least 24 um holding the spine registers and
       the merge. Utilization counts cells, taps and macros at both levels.
     - placed top: global-route overflow and the congestion map; the floorplan
       check script
   * - R6
     - With VDD and VSS bumps on alternate sites, each rail has one bump per 5,000
       um2, so a light mesh drops over 3%, and the banks' 36 mW under a few bumps
       drops more.
     - high
     - M8 and M9 straps sized from the bump density and the measured power, bumps
       modelled over their pads, the banks spread out, and the split between levels
       checked against the measured tile drop.
     - ``signoff`` ir at both levels with sources at the bump array; the early
       estimate at placement
   * - R7
     - The tiles are one netlist and receive no node number, so a packet naming a
       node reaches every tile or none.
     - medium
     - The packet carries a hop count that each node decrements.
     - bench run ``test=config``: a different value written into each tile and read
       back
   * - R8
     - An odd hit flushed at ``hit_last`` plus the next event's pair gives three
       writes in four cycles to one bank while the reader takes every other cycle,
       and a one-entry buffer drops a word.
     - medium
     - A two-entry write buffer a bank, ``hit_ready`` low while any is full, and the
       flush counted in the bank rule.
     - assertion that no write is lost; bench run ``test=mixed`` with odd hit counts
       per sector and the reader busy
   * - R9
     - With one spine stage a column, the east column is 5 cycles each way, so the
       latency slack is 2 cycles, not 6.
     - medium
     - A spine stage every two columns, about 240 um a hop, all columns equalized,
       3 cycles each way.
     - placed timing of the spine hops; the latency assertion and its measured figure
   * - R10
     - A ring reset mid-packet lets a body byte be read as a header, and a reset
       during an apply can let the core copy reset or mixed values.
     - medium
     - ``ring_in_ready`` is low during the ring reset, and the ring reset withdraws
       the copy request before it clears the registers.
     - bench runs ``test=resets`` and ``test=crossing``: ring reset mid-packet and
       at every ring cycle of an apply, next access checked
   * - R11
     - A mode table that defines ``tck`` in one mode only leaves the ring and TAP
       flops unclocked in the other modes.
     - medium
     - Every mode defines all three clocks.
     - ``signoff run --early`` in every mode at both levels
   * - R12
     - ``cand_output`` was said to miss the 500 ps output delay once 300 to 380 ps of
       clock insertion is counted.
     - rejected
     - No change. Port budgets count from the mean clock arrival at the registers,
       so insertion cancels and only the port registers' spread counts. The output
       registers sit at the west pins.
     - timing of the candidate ports in every mode at both corners
   * - R13
     - Event A has 768 hits and event B four. B starts at cycle 192, 192 cycles
       after A, but their last words are read at 191 and 192, so their rank lists
       overlap, and B's first candidate leaves 33 cycles after its last read.
     - high
     - The reader spaces the reads of consecutive events' last words (or the end
       markers of empty events) by at least 20 cycles, delaying a short event's last
       read. This replaces the credit from the merge.
     - bench run ``test=mixed``: a short event after a full one; the latency
       assertion
   * - R14
     - A tile keeps two track sets, but three events can be live. When the sets swap
       for E+1, E+2's tracks load into E's old set before E's list is sent, so
       candidates carry E's layer mask with E+2's identifiers.
     - high
     - At an event's end each slot's identifier, filled flag and event number are
       copied into the ranker's buffer with its layer mask. ``set_free`` rises only
       after that copy.
     - bench runs ``test=mixed`` and ``test=workload``: tracks of later events
       offered while an event is ranked, every candidate's identifier checked
   * - R15
     - The host has written a new configuration into the top and tiles 0 to 3, but
       not applied it, when the core alone is reset. Copying every node after the
       reset would run tiles 0 to 3 on the new configuration and tiles 4 to 7 on the
       old one.
     - high
     - After a core reset the core holds no configuration and the stream inputs
       stay closed until an apply has completed. Unapplied writes never take effect.
       Writes are refused during every copy.
     - bench runs ``test=resets`` and ``test=crossing``: streams checked closed
       after each core reset until an apply completes, then a checked event
   * - R16
     - An event with nine tracks has no defined candidate output. Empty slots with
       zero layers would fill the list ahead of a real zero-layer track in tile 7,
       and an all-zero word also describes a real track.
     - medium
     - Only filled slots are ranked. A tile with no track sends one empty-list entry.
       Beats beyond the real candidates are empty candidates with layer count 63.
     - bench runs ``test=mixed`` and ``test=overflow``: sparse and empty events,
       every padding beat checked
   * - R17
     - The ring side of node 0 learns that an apply is waiting from
       ``top_copied`` ANDed with the eight tiles' ``copied_q`` flags, nine core
       flops combined ahead of one synchronizer's first stage. If one flag rose on
       the edge where another fell, the gate could glitch into the ring domain.
       No such sequence was found under the apply rules, so no functional
       failure is expected.
     - low
     - Fixed in the RTL. ``ring_node`` registers the combined flag in one
       ``clk`` flop (``waiting_core``), and the synchronizer samples that flop,
       which adds one core cycle against the 32 ring cycles that an apply is
       held off. The crossing is listed with its scheme in the top's sign-off
       configuration. The bench passes with the change.
     - sign-off ``crossings`` on the top built from this RTL; bench runs
       ``test=config``, ``test=resets`` and ``test=applies`` fail when the
       registered flag is tied low
   * - R18
     - The host holds back the last byte of an apply across a core reset, as the
       ring allows idle cycles between bytes. If it arrives about 226 to 241
       cycles after ``rst_n`` rises, node 0's copy is stale but the tiles' copies
       count and their flags stay set, so the next apply raises
       ``apply_waiting`` as soon as node 0 has copied, before tile 7 has. An
       event offered at once is then bound with tile 7's old registers. From
       about 238 cycles the held-back apply binds by itself, which the
       interface's rule for an apply that overlaps a core reset forbids.
     - high
     - Fixed in the top's RTL. The settling window no longer runs from the end
       of the reset. ``ring_node`` keeps it shut (``reset_hold``) until the
       ring side has seen the core settling with no packet open at node 0,
       reported through one flop and a ``sync_cell``, and the tiles stay in
       reset until then. Every node therefore sees the held-back byte inside
       its own window and counts no copy. The tile is unchanged.
     - bench run ``test=held``: the last byte held back until 170 to 260
       cycles after ``rst_n`` rises in steps of 10, and 600 cycles, then another
       apply with new registers in every tile and an event offered meanwhile,
       checked against the model. On the earlier RTL the event differs from
       the model from 175 to 240 cycles, and a ready rises before any apply
       from 245 cycles on.
