Design review
=============

The plan was reviewed twice before design work, each time against the
customer's requirements by reviewers who had no part in it. Each finding
below gives the case that fails, its severity, the change made and the test
or run that covers it. The state column gives the project's status at the
commit named in the README. A run named there is a run of the testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - A strong target whose ripples give 15 qualified peaks inside its
       13 x 13 region fills the candidate table, seven weaker isolated
       targets are dropped, and after the first extraction the tile
       reports one target instead of eight.
     - high
     - Drops are recorded for each row with their amplitude and delay span.
       Before a selection, a record at least as strong as the best entry
       (or any record when the table is empty) has its span re-tested.
       The trailer flags RECOVERED.
     - bench runs ``workload`` (tile 5) and ``review`` against the model
     - closed, the runs pass
   * - R2
     - After a well-matched subtraction about half the 9 x 9 cells are
       zero, the noise estimate becomes zero for small K, and residue
       cells of one LSB qualify.
     - high
     - NOISE_FLOOR under the estimate and MIN_AMP on qualification, in the
       specification, the model and the RTL.
     - bench run ``review`` (noiseless target, zero-heavy residual)
     - closed, the run passes
   * - R3
     - The cycle budget undercounted an extraction, so a tile took 4,100 to
       4,400 cycles.
     - high
     - No bubble at row starts, re-test after the subtraction, latency cap
       of 20 cycles, LANES 4 or 8 only, budget 3,620 cycles plus the
       recovery budget.
     - bench run ``workload``, FIGURE tile_cycles against 4,096
     - closed, 3,551 cycles
   * - R4
     - Relay registers on long wires made the CLEAN loop 10 cycles.
     - high
     - Products from the registered amplitude alongside the read, wires
       timed within one stage, lanes placed by bank, first write at the
       fourth edge.
     - assertion in ``clean_engine`` (at most 7 cycles), placed timing
     - assertion holds in every run; ``func`` setup met at +0.526 ns on the
       routed layout of r17
   * - R5
     - An AHB-Lite access in the first ``hclk`` cycle after ``hresetn`` was
       lost while a reset synchronizer still held the bridge.
     - high
     - The bridge takes ``hresetn`` directly, and its release is timed as
       an ``hclk`` input.
     - bench run ``resets`` (access in the first cycle)
     - closed, the run passes
   * - R6
     - A 10 ns bound on the reset inputs cannot be met in the scan modes.
     - high
     - set_max_delay on ``rst_n`` in ``func`` only, timed as an input in
       ``capture``, held by case analysis in ``shift``.
     - sign-off timing in every mode
     - closed, setup, hold and the removal of ``rst_n`` in ``capture`` pass
       in every mode on the routed layout of r17
   * - R7
     - A partial tile kept the block busy, so every configuration write
       returned ERROR until ``rst_n``.
     - medium
     - Clearing ENABLE discards a partial tile, ``tuser`` in mid-tile starts
       a new one, and idle does not count a partial tile.
     - bench run ``disable``
     - closed, the run passes
   * - R8
     - The insertion delay cap of 3.5 ns was at risk with sinks 3 mm from
       the clock pin.
     - medium
     - A designed trunk of one clkbuf_16 stage from the pin to branch
       buffers and large clock gates, since depth and not wire sets the
       delay (records r07 and r08).
     - own insertion-delay script on the final layout, runs r27 and r28
     - closed: 3.081 ns at the slow corner on the routed, extracted
       layout of run r28 (tree built by location, trunks on met3 and
       met4), 3.336 ns in r27, against 4.073 ns in r23 and 4.238 ns in
       r17
   * - R9
     - A report SRAM turned to face east leaves its supply bars parallel to
       the met5 straps and unconnected.
     - medium
     - Every SRAM R0 or MX.
     - CI floorplan check, sign-off grid and macros
     - floorplan check passes; sign-off grid and macros not run
   * - R10
     - Utilization was defined as sign-off's final figure, which includes
       taps, scan, tree and repair.
     - medium
     - 46% is the starting figure of the floorplan database; sign-off's
       figure is reported beside it.
     - CI floorplan check
     - closed, floorplan check

The non-reset scan flip-flop sdfxtp_1 has four inputs and drive strength 1,
so the kit update bans it and the ECO resizes every instance.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - A bright target with 25 sidelobe maxima fills the table. The first
       extraction invalidates it all, and re-testing the 28 rows that hold
       dropped peaks costs 1,700 cycles, so a tile took 5,320 cycles and a
       line-rate stream stalled.
     - high
     - Drop records keep their delay span, so a recovery re-tests only the
       span. Recovery is charged span plus 24 steps against
       RECOVERY_BUDGET (384 at reset), which keeps every tile within
       4,096 cycles. A tile that runs out sets INEXACT and selects from
       the table.
     - bench run ``workload`` (tile 3), ``inexact``
     - closed, 3,551 cycles and INEXACT seen
   * - S2
     - After an early ``tlast`` the writer discarded to the next ``tlast``,
       so the following good tile was lost.
     - high
     - Discarding follows only a missing ``tlast``. After an early
       ``tlast`` the next beat starts a tile. ``tuser`` always ends
       discarding.
     - bench runs ``framing`` and ``disable``
     - closed, the runs pass
   * - S3
     - ``hresetn`` asserted just before the core samples a request could
       clear address and data bits at different times and write a wrong
       register.
     - high
     - The payload registers of both handshake directions have no reset.
       Only request, acknowledge and state are reset.
     - bench run ``resets`` (sweep of the reset across a transfer)
     - closed, the run passes
   * - S4
     - Tile numbers were undefined after a dropped tile, so targets could
       be placed one tile off.
     - medium
     - Zero at each ``tuser``, plus one at each ``tlast`` including dropped
       and discarded beats, UNCERTAIN after a missing ``tlast`` or
       ``rst_n`` until the next ``tuser``.
     - bench run ``framing``
     - closed, the run passes
   * - S5
     - A capture that pulses both clocks races between the small ``hclk``
       tree and the die-wide ``clk`` tree at the bridge, where the
       crossings carry no hold check.
     - medium
     - Each capture pulses only ``clk`` or only ``hclk``. This is a rule for
       pattern generation, given in the specification and the
       integration notes.
     - integration notes, scan hand-off
     - closed in the documents

Clock gating review
-------------------

The first full pass missed the insertion delay (R8 above), and the clock
gating was changed: every gate is cloned into leaf drivers of at most 30 fF
(specification, Clock and power). A reviewer who had no part in it read
the change against the requirements on the tree-stage trial tH of run r20
and on run r17's database at the same stage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R8a
     - Three clock gates of 389, 1,741 and 1,941 registers each carry four
       tree levels below a gate on the trunk, and repeaters go below the
       leaves after routing: ``clk`` insertion 4.238 ns at ss (r17).
     - high
     - No gate drives more than one leaf cluster. Each gate is cloned by
       location into gates of at most 30 fF of load, which are sinks of
       the free tree (record r20). The tree of ``clk`` is then built by
       location, with the gates beside the register leaf buffers on the
       taps and inverter pairs on the long nets (record r25).
     - insertion-delay check at ss, tt and ff on runs r23, r27 and r28
     - closed: 3.081 / 1.763 / 1.198 ns at ss / tt / ff on run r28
       (extracted, tree by location); 3.336 ns at ss on r27, 4.073 ns
       on r23
   * - C1
     - The clock repeaters after global routing took 407 gates that the
       tree builder hangs a level up for registers clocked early, and gave
       them a repeater each. Gated registers went from 3.725 to 3.940 ns,
       still 0.44 ns over the limit with seven or eight stages from the
       port.
     - high
     - Gates are left out of that rule (commit 98d2877): 79 repeaters on
       r23, 5 of them below a gate. The tree by location has four levels
       from the pin pair to the leaves (record r25).
     - insertion-delay check on runs r23, r27 and r28
     - closed: 8 repeaters after global routing in r27 and in r28, none
       below a gate, and 3.081 ns at ss in r28
   * - C2
     - Clock power at tt with default activity rose from 30.8 to 43.5 mW,
       since 277 clkbuf_16 now drive only gates and never stop, and the
       1,431 added gates take 32,228 um2 (5.5% of the cell area at the
       tree stage).
     - medium
     - None in this change. The power of the workload is read from
       sign-off and stated in the README.
     - sign-off's power on runs r23, r27 and r28
     - open: 177.1 mW on the workload at tt in r28 and r27 (clock
       30.8 mW), 178.9 mW in r23, 164.7 mW in r17
   * - C3
     - The SRAM clock feed looked for register leaf buffers and counted
       gates as registers and the tree builder's dummy loads as other
       loads, so 42 of the 81 leaves it found drove gates, and one SRAM was
       fed from a root-level net, up to 1 ns ahead of the registers.
     - low
     - Only flip-flops count, and dummy loads are passed over: 268
       register leaves found on tH.
     - SRAM clock arrivals in runs r27 and r28
     - closed: the tree by location gives each SRAM pin a leaf buffer on
       the taps (record r25); in r28 the earliest SRAM clock pin arrived
       at 1.938 ns at ss against a mean of 2.502 ns at the port
       registers, and hold passed at +0.105 ns (r27: 1.940, 2.515 and
       +0.103 ns)
   * - C4
     - No mode times a change of ``scan_en``. Its net is a chain of about
       25 buffers, 20.56 ns at ss from the port to the latest scan enable
       pin, so with the test ports' 20 ns budget 198 flip-flops would miss
       when it falls. This predates the change.
     - low
     - Pattern generation holds ``scan_en`` steady for one test clock
       period without a pulse before each capture and each shift (the
       integration notes).
     - integration notes; ``scan_en`` arrival measured on run r27
     - open in the documents: on the routed layout of run r27, with the
       scan enable tree before placement (record r22), the latest scan
       enable pin is reached 8.18 ns at ss after the port (sign-off's
       SPEF, unconstrained path from ``scan_en``), against 20.56 ns
       before; no mode times it

Area recovery review
--------------------

Release 1.1 maps most units with the ``&nf`` script to recover cell area
and power inside the outline of 1.0 (specification, Size and lane count).
One reviewer who had no part in it read that plan against the
requirements before the work began. The RTL is that of 1.0 (commit
19885db), since every unit met the period with one of the two scripts, so
no RTL change needed a review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - A1
     - With about 448,000 um2 of cells in the fixed core, starting
       utilization reads 45.4%, and a floorplan that still derived the
       core from 46% would shrink it to about 2,505 x 1,879 um and move
       the outline, pins and macros.
     - high
     - Die and core stay at the coordinates fixed at the freeze. The 46%
       remains the figure of the 1.0 netlist, and the new figure is
       reported beside it. The floorplan check holds the coordinates.
     - floorplan check in CI and in ``make signoff``; the locked
       die_area_um2 goal
     - closed: in run r32 the floorplan check passed with die and core at
       the fixed coordinates and 45.50% at the start, and the
       die_area_um2 goal passed
   * - A2
     - Keeping every register exactly as in 1.0 contradicts moving logic
       between stages, and a split that doubles a 32-flop bank behind one
       gate breaks the rule of one leaf cluster per gate.
     - medium
     - Exact behaviour is required of the ports and the registers that
       software sees. Only the flip-flops of moved stages may change, and a
       new or wider bank gets its own gates of one cluster each.
     - the unchanged top-level testbench; insertion-delay check at ss, tt
       and ff
     - closed: no stage moved and no register was added, and the locked
       testbench passed unchanged in r32 (3,551 cycles a tile);
       ``clk`` insertion 3.033 / 1.714 / 1.167 ns at ss / tt / ff
   * - A3
     - The ECO's frozen start would be a design whose RTL or scripts
       changed after the freeze of 1.0.
     - medium
     - The flow of 1.1 is a new freeze, tagged ``v1.1``. The ECO starts
       from its signed-off database, and 1.0 still builds from its tag.
     - ``make signoff`` with the ECO; ``signoff run --release``
     - closed: the ECO of r32 started from r32's routed database and its
       recorded sign-off passed (SIGNOFF PASS, 30 passed); ``v1.0`` stays on commit
       b116d93, and a rebuild of it was not run for this release
   * - A4
     - About 45,000 synthesized cells give about 60,000 placed, still 1.6
       times the plan, and the die does not shrink.
     - low
     - The aim is stated in placed cells, the saving is cell area and
       power, and the miss against 37,000 stays recorded with its cause.
     - the README's table against 1.0
     - closed: 60,095 placed cells in r32 against 82,942 in r30 and the
       planned 37,000, with the cause in the specification (Size and lane
       count)
   * - A5
     - The plan named the mapping settings ambiguously and gave two counts
       for the area mapping (41,141 and 41,270); ABC_AREA = 1 reads as the
       area script, but the installed ORFS runs a ``map`` for delay under
       it.
     - low
     - The one setting that differs is the ABC script that ABC_AREA
       selects, and both counts are given with their runs: 41,270 in r04
       and 41,141 from r05 on, after a change to the qualifier.
     - records r03 to r05 and r31
     - closed: ``flow/synth.tcl`` names the two scripts, and r31a counted
       41,141 cells with the ``&nf`` script on every unit

Spare cells and metal-only change review
----------------------------------------

Release 1.2 adds spare cells to the base and makes revision 2 on the
tape-out layout with them (specification, Spare cells and Metal-only
change). One reviewer who had no part in it read that plan against the
requirements and the design of release 1.1 before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - M1
     - Spares made before global placement: with timing-driven placement
       the placer's buffer removal deletes every unloaded spare buf_4, the
       initial placement moves every cell that is not fixed, and no unit
       has a place yet, so the denser group cannot stand beside the
       register slave.
     - high
     - Spares are made in the hook after global placement, ahead of the
       scan stitch, on free legal sites beside units found by instance
       prefix, and fixed. Logic cells may not be touched; flip-flops may,
       because the tree builder stops on one that may not.
     - floorplan check on the placed base: every cluster present with its
       cells at their places; spare count in the record
     - closed for placement: r34 made 64 clusters (960 cells, 10,010 um2)
       and the floorplan check held all of them on the placed base
   * - M2
     - Spare flip-flops made as sdfrtp_2 after scan replacement take SCE
       from the tie: the scan-shift check finds SCE not from ``scan_en``
       on 128 flip-flops, and every chain with a spare shifts out zeros.
     - high
     - Spare flip-flops take SCE from the nearest group of the
       scan-enable tree, like every other scan flip-flop.
     - scan-shift simulation through every chain on all three layouts
     - closed for the base and the kit-update ECO: the scan-shift
       simulation passed through all eight chains with the 128 spare
       flip-flops on both of r35's layouts; open for the metal-only layout
   * - M3
     - ``[[allow]]`` entries by spare name match no finding (constant
       outputs and unread inputs are findings of ports), so the structure
       check fails on entries that match nothing, in every configuration
       that holds them.
     - high
     - No entry for spares. The first placed trial runs the logic,
       structure and equivalence checks on the base with spares.
     - ``signoff run --only`` of those checks on the placed base; the
       recorded sign-off
     - closed for the base: size, equiv, rtl, structure and crossings
       passed with no entry for spares on the placed base (r34), and the
       whole sign-off of r35's base passed (SIGNOFF PASS, 29 passed)
   * - M4
     - Rerouting only the touched nets reads back the clock-trunk nets
       without their narrowed pin ends, which leaves double-spacing
       violations (records r17, r21), and the flow's fallback to a full
       route would reroute every net.
     - medium
     - The change also destroys the trunk nets' wires before each route.
       A violation takes only the wires of the violating nets, never every
       net.
     - routing and DRC checks of the metal-only layout's sign-off; nets
       rerouted in the change list
     - open: with ``route_keep_wires`` in ``flow/route_repair.tcl`` the
       trial on r35's base (r36) removed the wires of 73 changed nets and
       the 32 trunk nets and routed them with no violation, and on the
       tape-out layout (r37) the routing check passed with 95 nets
       rerouted; open until the recorded sign-off, and while li1 changes
       at pin contacts
   * - M5
     - Wall time: the kit-update ECO's GDS is ready at about 3 h 14 min
       (r33) and a sign-off takes about an hour on its DRC deck, which
       leaves about 76 min for the metal change's routes, extraction, fill
       and GDS, on no free cores.
     - medium
     - The kit-update ECO's sign-off runs at 5 threads, the metal change
       at 8 beside it, and the synthesis of revision 2 beside the flow.
     - ``make signoff`` wall time by stage, against 5 h 30 min
     - open: ``make signoff`` builds the base and the kit-update ECO
       only, and the metal change runs as ``make signoff-metal`` outside
       it, so the plan has no recorded run

Revision 2 review
-----------------

One reviewer who had no part in revision 2 read its specification
(interface, Revision 2), the RTL and testbench patches in ``eco/`` and the
gate table of the metal-only change against the base. The reviewer
evaluated every output of the gate table over all 2^24 values of its 24
inputs against the RTL patch and found them equal, and found no fault of
function in the RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R2-1
     - The bench cannot tell RECOVERED set at the trailer from RECOVERED
       set earlier in the tile: an RTL that sets bit 4 on any report beat
       after a recovery (``ev_tile_done || ev_detection``) passes all
       twelve runs, because the new checks read IRQ_STATUS only after a
       trailer.
     - low
     - The registers run polls IRQ_STATUS through a case whose tiles
       write detections after a recovery, and fails when bit 4 is set
       with no trailer written around the read.
     - revision-2 bench, registers run
     - closed: the registers run polls IRQ_STATUS through the review case
       and fails on that RTL ("RECOVERED read set, but no trailer with
       RECOVERED came out in the 40 clk cycles after the read"); the
       revision-2 bench passes its twelve runs with lines 99.6%, branches
       98.8%, mutants 30 of 30 and 19 of 20
   * - R2-2
     - The metal-only change took as the accepted access the NAND input
       that is not the Q net of ``write_irq_enable``; with a repair buffer
       on that net and the pins swapped it took the buffered strobe, and
       RECOVERED could never be cleared. Only the equivalence proof would
       have caught it.
     - low
     - Both inputs are traced back through buffers, exactly one must be
       ``write_irq_enable``, and the other is the accepted access; the
       script stops otherwise.
     - ``flow/metal_eco_change.tcl``; equivalence of the metal-only
       layout
     - closed in the script; the proof on a placed trial passed
   * - R2-3
     - The specification gave six clusters by the register slave and six
       by the CLEAN engine, where the script places four and four by the
       register slave and four by the CLEAN engine.
     - low
     - The specification gives the groups as the script makes them.
     - specification, Spare cells
     - closed

Recovery of equal amplitudes
----------------------------

A review of the recovery rule against the requirements after release 1.1
worked tiles of equal peaks through it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - E1
     - Twenty qualified peaks of 65535 (four groups of four and four
       singles in later rows, every TEMPLATE coefficient 0xFFFF): the
       table keeps the first sixteen and the singles are dropped into
       records that tie the best entry. Each recovery re-tests a single,
       whose candidate is dropped again, so 15 recoveries spend 375 of
       the 384 steps, INEXACT is set, and the tile reports four
       detections of eight.
     - high
     - A record keeps the column of its strongest candidate (``x_top``,
       the earliest on equal amplitude), and a record that ties the best
       entry needs its row only when ``64 y + x_top`` comes before the
       entry's position, in the specification, the model and the RTL of
       the base and of revision 2.
     - case ``ties`` (tiles 0 and 1, at 65535 and at 30000) in the bench's
       random run, which requires eight detections in each tile
     - closed: the random run fails on the RTL without the rule at the
       fifth beat and passes on the RTL with it
   * - E2
     - A weaker candidate at (2,10) enters the table, sixteen equal peaks
       in row 10 fill it and evict it, and the equal peak at (50,10) is
       dropped behind them (every TEMPLATE coefficient 0xFFFF). With the
       tie test on the record's ``x_lo``, which comes from the weaker
       candidate, the record of row 10 ties the best entry (6,10) at an
       earlier position, and each re-test rebuilds the same table and
       record: five recoveries spend 365 steps, INEXACT is set, and the
       tile reports six detections of eight, leaving (50,10) and (30,20).
     - high
     - The tie test compares the position of the record's strongest
       candidate (``x_top``, as in E1) in place of ``x_lo``; ``x_lo`` and
       ``x_hi`` still give the span that a recovery re-tests.
     - case ``ties`` (tiles 2 and 3, at 2000 over 1000 and at 65535 over
       30000) in the bench's random run
     - closed: the model with the ``x_lo`` test fails the case generator's
       check on tiles 2 and 3 (six detections, INEXACT); the model and the
       RTL with ``x_top`` give eight detections, RECOVERY 98; every other
       case's expected beats are unchanged
