Runs
====

Every run of the flow that decided something. Up to r06, timing is at
ss_100C_1v60 in ``func`` mode with ideal clocks and placement parasitics,
from ``scripts/placed_timing.tcl``; from r07 on it is the flow's own figure
after the clock tree (propagated clocks, placement parasitics, hold at the
fast corner with the 0.15 ns repair margin) unless the row says otherwise.
Area is the standard-cell area without taps.

.. list-table::
   :header-rows: 1
   :widths: 7 10 22 10 10 10 9 7 15

   * - run
     - commit
     - stage reached
     - WNS, ns
     - TNS, ns
     - hold, ns
     - overflow
     - DRC
     - area, um2
   * - r01
     - not kept
     - detailed placement, RTL not complete
     - +1.09
     - 0
     - -0.24
     - n/a
     - n/a
     - 566,092
   * - r02
     - 9fb7f17
     - synthesis, LANES 8 and 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 532,233 and 474,774
   * - r03
     - 7bbb06b
     - global placement, delay mapping
     - +1.629
     - 0
     - -0.222
     - n/a
     - n/a
     - 474,774
   * - r04
     - 7bbb06b
     - global placement, area mapping
     - -0.178
     - -0.205
     - -0.400
     - n/a
     - n/a
     - 444,073
   * - r05
     - 4d0bdb0
     - detailed placement, area mapping
     - -0.943
     - -3.335
     - -0.251
     - n/a
     - n/a
     - 555,590
   * - r06
     - ed341a5
     - detailed placement, delay mapping
     - +1.501
     - 0
     - -0.279
     - n/a
     - n/a
     - 579,726
   * - r07
     - 5f94456
     - global route failed: 34 overflows at the macro top edges
     - 0 (no setup miss after the tree)
     - 0
     - +0.15 after 580 hold buffers
     - 34
     - n/a
     - not read
   * - r08
     - eb995e2
     - detailed route stopped after three passes, not converging
     - 0 (no setup miss after global routing)
     - 0
     - +0.15 after 589 and 46 hold buffers
     - 0
     - 39,327 router markers
     - not read
   * - r09
     - 80e2751
     - detailed route, first pass only (stopped in the second)
     - +0.078 after repair at global routing
     - 0
     - +0.15 after 619 and 52 hold buffers
     - 0
     - 46,280 router markers after the first pass
     - not read
   * - r10
     - ace5fb3
     - GDS (placement density 0.40 with padding); sign-off timing and
       routing checks only
     - +0.095 (sign-off, ``func``, ss)
     - 0
     - -0.125 (``capture`` removal of ``rst_n``), +0.15 in the flow after
       614 and 42 hold buffers
     - 0
     - 0 router markers, 0 antenna
     - 636,400 (after global routing)
   * - r11
     - ace5fb3
     - ``make signoff`` from a clean checkout, recorded: SIGNOFF FAIL
       (structure, slack, clocks, electrical)
     - +0.342 (sign-off, ``func``, ss)
     - 0
     - -0.464 (``capture`` removal of ``rst_n``); +0.129 in ``func`` at ff
     - 0
     - 0 KLayout markers, LVS clean
     - 633,867
   * - r12
     - b56539f
     - detailed route, clean, on the r10 placement (reworked trunks); not
       finished, superseded by r13
     - +0.009 after repair at global routing
     - 0
     - +0.15 after 468 and 59 hold buffers
     - 0
     - 0 router markers
     - not read
   * - r13
     - b7133e2
     - stopped in the hook after global routing (EST-0005), after repair
       with margins and 384 clock repeaters, on the r10 placement
     - 0 after repair at global routing
     - 0
     - not read
     - 5 (allowed, not read)
     - n/a
     - not read
   * - r14
     - 607f962 to 9a816f2
     - detailed route clean on the r13 tree, then the repair after detailed
       routing: its routes kept 43 violations; no fill or GDS
     - +0.43 after the first round (extracted, ss)
     - 0
     - +0.10 after the first round (extracted, ff)
     - 5 (allowed, SRAM edge pins)
     - 0 router markers before the repair, 43 after it
     - not read
   * - r15
     - 6e2c77e
     - ``make signoff`` from a clean checkout, recorded: SIGNOFF FAIL
       (antenna, electrical, clocks, and the obsolete slack row)
     - +0.523 (sign-off, ``func``, ss)
     - 0
     - +0.091 in ``func`` at ff; ``capture`` removal met
     - 0
     - 0 KLayout markers, LVS clean, 1 antenna net
     - 672,248
   * - r16
     - 4805a4e to a86031c
     - four trials of the repair after detailed routing on the r11
       database; the last stopped on DRT-0352 after its first round
     - n/a
     - n/a
     - -0.08 after trial c
     - n/a
     - 0 router markers after each round
     - n/a
   * - r18
     - a9cc852, ae08d04
     - the repair after detailed routing on the r15 database, first round
       routed from the guides: clean; three rounds; no fill or GDS
     - +0.58 after round 3 (extracted, ss)
     - 0
     - +0.10 after round 3 (extracted, ff)
     - n/a
     - 0 router markers after each round, 0 antenna nets
     - not read
   * - r17
     - a9cc852
     - ``make signoff`` from a clean checkout, recorded: SIGNOFF FAIL
       (antenna and clocks on obsolete pending rows, electrical open on
       three unbuffered scan outputs)
     - +0.526 (sign-off, ``func``, ss)
     - 0
     - +0.105 in every mode at ff
     - 0
     - 0 KLayout markers, LVS clean, 0 antenna nets
     - 673,476
   * - r19
     - e609042
     - kit-update ECO on the r15 database to GDS, signed off with
       ``cfar_eco.toml`` (record r19)
     - +0.81 after round 3 (extracted, updated rules, ss)
     - 0
     - +0.10 after round 3 (extracted, updated rules, ff)
     - n/a
     - 0 router markers after each round
     - 687,511
   * - r20
     - 9b244d4
     - tree stage only, trials on the r17 placement (record r20); gates
       cloned into 1,515 leaf drivers
     - 0.00 (tH)
     - 0
     - +0.15 (tH)
     - n/a
     - n/a
     - n/a
   * - r21
     - 6cb4efa
     - the repair after detailed routing on the r17 database, every round
       routed incrementally: clean; three rounds; no fill or GDS
     - +0.54 after round 3 (extracted, ss)
     - 0
     - +0.10 after round 3 (extracted, ff)
     - n/a
     - 0 router markers after each route, 0 antenna nets
     - not read
   * - r22
     - d3ebe46
     - global placement alone on the r17 input, then ``make ci`` on a
       clean build folder (record r22): scan enable tree before placement
     - +1.100 (placed, ss, ``func``)
     - 0
     - n/a
     - 0.0985 (placer)
     - n/a
     - n/a
   * - r23
     - 9b244d4 to fe2074c
     - ``make signoff`` to the final database, no GDS (six probe cells
       with supplies on met5), sign-off without GDS: SIGNOFF FAIL, 23
       passed (record r23)
     - +0.491 (sign-off, ``func``, ss)
     - 0
     - +0.112 in every mode at ff
     - 6 in SRAM edge-pin cells, allowed
     - 0 router markers; 6 supply shorts at the probe cells
     - 698,200
   * - r24
     - c94f8f4, 7e0c7b2
     - hand-off views of the r17 database and of the r19 ECO, read back
       by ``make handoff-readback`` (record r24)
     - +0.526 (read-back, ``func``, ss)
     - 0
     - +0.105 in every mode at ff (read-back)
     - n/a
     - n/a
     - 673,476 (r17)
   * - r25
     - 2f33ce1
     - tree stage trials on the r23 placement (record r25), then global
       routing of t4: clk tree built by location, pairs on the long nets
     - 0.00 (t4)
     - 0
     - +0.15 (t4)
     - 0 (t4)
     - n/a
     - n/a
   * - r26
     - fc258ba, tree stage again at 677daed
     - ``make signoff`` stopped in global routing (record r26); tree of
       ``clk`` by location: 3.120 ns at ss on placement parasitics
     - 0.00 (tree stage)
     - 0
     - +0.15 (tree stage)
     - not reached
     - n/a
     - n/a
   * - r27a
     - 84a926c
     - global routing step alone on r26's tree-stage database with up to
       100 iterations (record r27): 0 overflow at iteration 42, repair
       after it 21 min
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - r27
     - f9a54dd
     - ``make signoff`` from a clean checkout, recorded (record r27):
       SIGNOFF FAIL, 27 passed, slew and port skew failed; ``clk``
       insertion 3.336 ns at ss
     - +0.082 (sign-off, ``func``, ss)
     - 0
     - +0.103 in every mode at ff
     - 0
     - 0
     - 692,377
   * - r27b
     - f9a54dd and the first form of the repair of long routed nets
     - the repair after detailed routing again on r27's repaired
       database, buffers on long routed nets, clock trunk included
       (record r27): 0 slew misses, port skew 0.942 ns by the repair's
       measure
     - +0.22 (repair's extraction, ss)
     - 0
     - +0.08 (repair's extraction)
     - n/a
     - 0 router markers
     - n/a
   * - r27c
     - c2b2bd9 (route repair as committed)
     - the same with clock nets left out (record r27), stopped in its
       second round: only the trunk's pin over its slew limit
     - +0.08 (repair's extraction, ss)
     - 0
     - +0.10 (repair's extraction)
     - n/a
     - 0 router markers
     - n/a
   * - r28a
     - f9a54dd and ``flow/clock_layers.tcl``
     - global route of r27's tree database alone, then incremental
       reroutes and diodes on it, and the new step on r27's global route
       (record r28): the first route keeps every trunk on met3 and met4,
       the step puts r27's trunk of region 30 back there in 7 s
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - r28
     - 199c4bb
     - ``make signoff`` from a clean checkout, recorded (record r28):
       every check of the layout passed, SIGNOFF FAIL on the two stale
       rows of ``signoff/pending``; ``clk`` insertion 3.081 ns at ss,
       port skew 0.388 ns
     - +0.123 (sign-off, ``func``, ss)
     - 0
     - +0.105 in every mode at ff
     - 0
     - 0
     - 692,363
   * - r28s
     - 5e9806a
     - ``signoff run signoff/cfar.toml --record`` on r28's layout
       (record r28): SIGNOFF PASS, 29 passed
     - +0.123 (sign-off, ``func``, ss)
     - 0
     - +0.105 in every mode at ff
     - 0
     - 0
     - 692,363
   * - r28 ECO
     - 199c4bb
     - kit-update ECO of r28 with its recorded sign-off (record r28):
       SIGNOFF PASS on ``signoff/cfar_eco.toml``, 30 passed; the own change
       count fails on 2 removed buffers
     - +0.351 (sign-off, ``func``, ss)
     - 0
     - +0.100 at ff
     - 0
     - 0
     - 706,739
   * - r29
     - 85bd669
     - ``make signoff`` of one commit, recorded (record r29): r28's layout
       again, SIGNOFF PASS on ``signoff/cfar.toml`` (29 passed) with every
       own check passing; 4 h 50 min 41 s in all
     - +0.123 (sign-off, ``func``, ss)
     - 0
     - +0.105 in every mode at ff
     - 0
     - 0
     - 692,363
   * - r29 ECO
     - 85bd669
     - kit-update ECO of r29, without buffer removal, with its recorded
       sign-off (record r29): SIGNOFF PASS on ``signoff/cfar_eco.toml``, 30
       passed; the own change count fails on 2 buffers sized into another
       cell family
     - +0.058 (sign-off, ``func``, ss)
     - 0
     - +0.101 at ff
     - 0
     - 0
     - 706,802
   * - r30
     - 44c66c8
     - ``make signoff`` of the release candidate, recorded (record r30):
       r28's layout again, SIGNOFF PASS on ``signoff/cfar.toml`` (29
       passed) with every own check passing; ``make signoff`` passed every
       step in 4 h 14 min 30 s; then ``signoff run --release``: SIGNOFF
       PASS, 30 passed
     - +0.123 (sign-off, ``func``, ss)
     - 0
     - +0.105 in every mode at ff
     - 0
     - 0
     - 692,363
   * - r30 ECO
     - 44c66c8
     - kit-update ECO of r30, sizing only within each cell's footprint,
       with its recorded sign-off (record r30): SIGNOFF PASS on
       ``signoff/cfar_eco.toml``, 30 passed, and every own check passing,
       the change count included
     - +0.127 (sign-off, ``func``, ss)
     - 0
     - +0.101 at ff
     - 0
     - 0
     - 706,802
   * - r31a
     - ef4838e
     - global placement, every unit on the ``&nf`` script, read
       registers at their pins (``scripts/placed_timing.tcl``)
     - -0.809
     - -5.728
     - -0.338
     - n/a
     - n/a
     - 444,840 (synthesis)
   * - r31b
     - ef4838e
     - global placement and clock tree, the peak qualifier on the delay
       script; at global placement -1.022 ns, -10.659 ns and -0.410 ns
       from ``scripts/placed_timing.tcl``, the row's figures after the
       tree
     - +0.245 (repair's estimate, 0.2 ns margin)
     - 0
     - +0.150
     - n/a
     - n/a
     - 451,835 (synthesis)
   * - r32
     - ef4838e
     - ``make signoff`` of release 1.1 from a clean clone, recorded
       (record r32): SIGNOFF PASS on ``signoff/cfar.toml``, 29 passed,
       every own check passing
     - +0.217 (sign-off, ``func``, ss)
     - 0
     - +0.107 in every mode at ff
     - 0
     - 0
     - 675,472
   * - r32 ECO
     - ef4838e
     - kit-update ECO of r32, with its recorded sign-off (record r32):
       SIGNOFF PASS on ``signoff/cfar_eco.toml``, 30 passed, and every own
       check passing, the change count included
     - +0.207 (sign-off, ``func``, ss)
     - 0
     - +0.105 at ff
     - 0
     - 0
     - 690,340
   * - r33
     - c516352
     - ``make signoff`` of the tagged release 1.1 (``v1.1``) from a clean
       clone, recorded (record r33): SIGNOFF PASS on ``signoff/cfar.toml``,
       29 passed, and on ``signoff/cfar_eco.toml``, 30 passed, every own
       check passing, every figure as in r32, 4 h 14 min 02 s
     - +0.217 / +0.207 (sign-off, ``func``, ss)
     - 0
     - +0.107 / +0.105 at ff
     - 0
     - 0
     - 675,472 / 690,340
   * - r34
     - d1c07d9
     - placement of the base with 64 spare clusters (record r34): floorplan
       check, logic checks and early sign-off pass with no entry for the
       spares; placed timing (``func``, ss, ideal clocks) against r33's
       -0.830 ns
     - -0.833
     - -0.882
     - -0.414
     - n/a
     - n/a
     - n/a
   * - r35
     - d1c07d9
     - ``make signoff`` of the base with spares (record r35): SIGNOFF PASS
       on ``signoff/cfar.toml``, 29 passed, and on ``signoff/cfar_eco.toml``,
       30 passed (ECO +0.213 / +0.100 ns), every own check passing
     - +0.268 (sign-off, ``func``, ss)
     - 0
     - +0.110 at ff
     - 0
     - 0
     - 686,597
   * - r36
     - 7523c08
     - metal-only change on r35's routed base (record r36): routed with no
       violation, equal to the revision-2 synthesis, frozen items kept;
       10 slew misses and 16 li1 slivers
     - +0.27 (flow's estimate)
     - 0
     - +0.11
     - n/a
     - 0
     - 686,597
   * - r37
     - dca04fc
     - metal-only change on r35's kit-update ECO layout (record r37): 37
       spares, ten sign-off checks passed (equiv, rtl, frozen, routing,
       antenna, slack and others), change list passed; li1 differs in 13
       slivers
     - +0.213 (sign-off, ``func``, ss)
     - 0
     - +0.098 at ff
     - n/a
     - 0
     - n/a
   * - r38
     - 75f2324
     - ``make signoff`` with the recovery rule for equal amplitudes (record
       r38): SIGNOFF PASS on ``signoff/cfar.toml``, 29 passed; floorplan
       check missed one spare flop left PLACED; kit-update ECO stopped on
       a padding check
     - +0.301 (sign-off, ``func``, ss)
     - 0
     - +0.103 at ff
     - 0
     - 0
     - 686,472
   * - r39
     - 90c491c
     - the kit-update ECO of r38's base again (record r38): SIGNOFF PASS on
       ``signoff/cfar_eco.toml``, 30 passed, every own check passing
     - +0.220 (sign-off, ``func``, ss)
     - 0
     - +0.100 at ff
     - 0
     - 0
     - 701,912
   * - r40
     - cd768b2
     - ``make signoff`` with the tie test on the record's strongest
       candidate (record r40): SIGNOFF PASS on ``signoff/cfar.toml``, 29
       passed, and on ``signoff/cfar_eco.toml``, 30 passed (ECO
       +0.249 / +0.105 ns), every own check passing
     - +0.474 (sign-off, ``func``, ss)
     - 0
     - +0.105 at ff
     - 0
     - 0
     - 699,965

Records: ``r02_lanes.rst``, ``r03_r04_mapping.rst``,
``r05_area_mapping_placed.rst``, ``r06_placed.rst``, ``r07_clock_tree.rst``, ``r08_routing.rst``, ``r09_routing.rst``,
``r10_routing.rst``, ``r11_signoff.rst``, ``r13_repair.rst``, ``r14_routed_repair.rst``, ``r15_signoff.rst``,
``r16_routed_repair_trials.rst``, ``r17_signoff.rst``, ``r18_routed_repair_full_route.rst``,
``r19_eco_kit_update.rst``, ``r20_clock_tree_trials.rst``, ``r21_incremental_route_repair.rst``, ``r22_ci_time.rst``, ``r23_cloned_gates_full_run.rst``, ``r24_handoff_views.rst``, ``r25_clock_tree_third.rst``, ``r26_clock_tree_by_location.rst``, ``r27_signoff.rst``, ``r28_signoff.rst``, ``r29_signoff.rst``, ``r30_signoff.rst``, ``r31_mapping_trials.rst``, ``r32_signoff.rst``, ``r33_signoff.rst``, ``r34_spare_cells_placed.rst``, ``r35_spare_base_signoff.rst``, ``r36_metal_eco_trial.rst``, ``r37_metal_eco_tapeout.rst``, ``r38_recovery_ties_signoff.rst``, ``r40_signoff.rst``. r01 ran on RTL whose
processing core was still being written, and its database was not kept;
its figures come from that run's log at the time. Synthesis areas of r02,
r03 and r04 are those of the synthesized netlist, the others of the placed
one.
