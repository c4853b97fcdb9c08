r28: clock nets above the leaves kept on met3 and met4, recorded
================================================================

Run r27 failed sign-off on one slew pin and on the port skew of ``clk``,
both from the 2.1 mm trunk of region 30, which had 1,156 um of wire on
met2 and reached the region's first inverter with a 1.01 ns edge at ss.
Run r28 is ``make signoff`` from a clean clone of commit 199c4bb, which
routes that trunk on met3 and met4 again, started at 12:22:48 at 12
threads for the flow.

Cause (trial r28a)
------------------

The database carries the platform's clock layer range, met3 to met4
(``getMinLayerForClock`` 4, ``getMaxLayerForClock`` 5), and the global
router applies it to clock nets that reach no register clock pin. In r27's
``5_1_grt.odb`` every trunk had guides on met3 and met4 and single
routing cells below for pin access, except one:

.. code-block:: text

   clk_trunk_29_out clock_trunk 2 li1 12 met1 12 met2 12 met3 588 met4 1076
   clk_trunk_30_out clock_trunk 2 li1 12 met1 38 met2 1184 met3 890
   clk_trunk_31_out clock_trunk 2 li1 12 met1 12 met2 12 met3 638 met4 1579

(um of guide by layer.) The met4 routing cells along that trunk's column
were 2 or 3 tracks used of 8, so congestion was not the cause. The first
global route of r27's tree database, run alone with the flow's settings at
12 threads, gave the same wire length as r27's log (6,011,901 um) and put
every trunk on met3 and met4. Moving the trunk's cells as r27's repair had
moved them (one row), with an incremental route, kept it there, and so did
a diode repair on that result. A net whose pins stay in their routing
cells is not routed again by the incremental router, so neither
``grt::add_net_to_route`` nor a driver pin taken off and put back changed
r27's route. Moving the driver three routing cells and back, with an
incremental route after each move, did:

.. code-block:: text

   before li1 12 met1 38 met2 1184 met3 890
   clock layers: 2 non-leaf clock nets under met3 routed again (clk_region_16_out clk_trunk_30_out), 0 left
   took 7 s

In r28 the new step found every such net on met3 and met4 after the
repair's reroutes, and two off them after the diode repair, so the diodes'
reroutes were the cause there:

.. code-block:: text

   clock layers: every non-leaf clock net on met3 and met4
   clock layers: 2 non-leaf clock nets under met3 routed again (clk_region_16_out clk_trunk_30_out), 1 left

``clk_region_16_out``, a region net with two diodes, keeps 285 um of met2
guides after the reroute. Its longest pin edge is 0.128 ns at ss, so it is
only listed. The same step runs after each incremental route of the repair
after detailed routing, where it found only that net.

Fix
---

``flow/clock_layers.tcl`` (commit 199c4bb) finds clock nets that drive no
register, clock gate or SRAM and have a guide below met3 longer than one
routing cell, moves each driver three routing cells toward the middle of
the die and back with an incremental route after each move, and reports
what is left. ``flow/global_route_post.tcl`` runs it after the repair's
reroutes and after the diodes; ``flow/route_repair.tcl`` runs it after each
round's incremental route and removes the wires of the nets it routed
again.

Verdict
-------

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 1349 s
           fail pending/slew/*: nothing fails under the pending row cfar:electrical:slew/*: remove the row
   FAIL  clocks       24 of 25 items passed, 1645 s
           fail pending/port_skew/func/ss_100C_1v60/clk: nothing fails under the pending row cfar:clocks:port_skew/func/ss_100C_1v60/clk: remove the row
   PASS  drc          3 of 3 items passed, 3962 s
   SIGNOFF FAIL cfar (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check of the layout passed. The two failures are the rows of
``signoff/pending`` that commit 199c4bb still carried for slew and port
skew, under which nothing failed any more. Commit 5e9806a removes them,
and run r28s is the recorded sign-off of r28's layout from a clean clone of
that commit (below).

.. code-block:: text

   slew/func/ss_100C_1v60: 0 pins over; worst u_tile_store/g_half[0].g_bank[2].u_sram/u_macro/addr0[6] 0.787 ns (at most 1)
   port_skew/func/ss_100C_1v60/clk: 0.38766 ns (at most 0.5), u_reset_sync/meta$_DFF_PN0_/CLK at 2.114, mean 2.502; 0 of 120 port registers over
   slew/func/tt_025C_1v80: 103.75 ps (at most 150), u_psf_template/g_coef[52].value[1]$_DFF_PN0_/CLK; 0 of 8627 pins over

Read on sign-off's ss SPEF in an own timing session, the edge at the
region's first inverter (``clk_region_30_a/A``) is 0.586 ns, against
1.01 ns in r27.

The repair after detailed routing needed one round: 6 buffers at SRAM
outputs and 14 on long routed nets (the three south detours of r27 among
them), then no miss of any kind on its extraction, with setup +0.12 and
hold +0.11 ns there.

.. list-table::
   :header-rows: 1

   * - figure
     - r27
     - r28
   * - slew pins over 1.0 ns at ss
     - 7 (worst 1.969 ns)
     - 0 (worst 0.787 ns)
   * - port skew of ``clk``, ``func``, ss
     - 0.528 ns
     - 0.388 ns
   * - setup slack, ``func``, ss
     - +0.082 ns
     - +0.123 ns
   * - hold slack, ff
     - +0.103 ns
     - +0.105 ns
   * - ``clk`` insertion at ss / tt / ff (larger edge)
     - 3.336 / 1.936 / 1.314 ns
     - 3.081 / 1.763 / 1.198 ns
   * - ``hclk`` insertion at ss / tt / ff
     - 0.901 / 0.514 / 0.347 ns
     - 0.902 / 0.515 / 0.347 ns
   * - clock-pin slew at tt
     - 104.2 ps
     - 103.7 ps
   * - placed cells, cell area
     - 82,937, 692,377 um2
     - 82,942, 692,363 um2
   * - power on the workload at tt
     - 177.1 mW
     - 177.1 mW
   * - IR drop
     - 0.42%
     - 0.42%
   * - hold buffers
     - 0.61%
     - 0.59%

Own checks on the flow's layout, all passed: scan shift through the eight
chains (1,219 to 1,220 flip-flops on ``clk``, 89 on ``hclk``), the
four-state reset check, the sorter unit check, insertion delay at three
corners on sign-off's SPEF, hold buffers and the floorplan check.

Time
----

.. list-table::
   :header-rows: 1

   * - stage
     - r27
     - r28
   * - synthesis
     - 2:00
     - 1:38
   * - floorplan
     - 1:12
     - 1:12
   * - global placement
     - 10:56
     - 10:27
   * - resize and detailed placement
     - 2:15
     - 1:20
   * - clock tree
     - 2:47
     - 2:24
   * - global route with repair
     - 36:25
     - 33:15
   * - detailed route with repair
     - 1:42:49
     - 1:25:43
   * - fill, report and GDS
     - 7:04
     - 6:33
   * - start to GDS
     - 2:46
     - 2:23
   * - sign-off of the flow's layout, beside the ECO
     - 1:12
     - 1:06 (14:46 to 15:52)
   * - own checks
     - about 6 min
     - 7 min (to 15:58:53)

The ECO started beside the sign-off at 14:39, and ``make signoff`` ended
at 17:34:10, 5 h 11 min after its start, with the ECO's own checks.

Sign-off of r28's layout at commit 5e9806a (r28s)
-------------------------------------------------

``signoff run signoff/cfar.toml -j 7 --record`` ran from a clean clone of
commit 5e9806a on r28's build, from 15:58:59 to 16:58:47, beside the ECO:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3570 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cfar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal r28's (``runs/signoff.csv``). ``make handoff`` and
``make handoff-readback`` on r28's layout passed 14 of 14 read-back
checks, with sign-off's slacks in timing (+0.123 ns setup at ss, +0.105 ns
hold at ff).

The kit-update ECO of r28
-------------------------

The ECO replaced 5,347 banned cells in place (3,339 ``sdfxtp_1`` among
them), routed every net again from the guides in its first round, and
needed two repair rounds:

.. code-block:: text

   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 5 0 74 1 0 9 0
   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 0 0 8 0 0 0 0
   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 0 0 0 0 0 0 0
   eco: 147 instances added, 2 removed, 5357 resized

It reached GDS at 16:22:36 (1 h 43 min, against 2 h 17 min in r27), and
its recorded sign-off at 8 threads then passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3852 s
   SIGNOFF PASS cfar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.351 ns at ss, hold +0.100 ns at ff, port skew of ``clk``
0.400 ns in ``func`` at ss, no slew pin over (worst 0.702 ns), clock-pin
slew 103.3 ps at tt, IR drop 0.39%, power 178.8 mW, 83,087 placed cells.
The command's ``frozen`` table counts 31 cells added, 2 removed and 5,357
resized, with ports, pins, pin order, outline and logic unchanged.
``scripts/eco_changes.tcl`` counts 147 added, since it also counts the
116 diodes of the ECO's antenna repair, which the command leaves out; the
other 31 are 21 clkbuf_16 clock repeaters, 6 clkdlybuf4s50_1, 3 buf_6 and
1 buf_12. Its other counts equal the command's. It fails on the two
removed cells:

.. code-block:: text

   instances added 147, removed 2, resized 5357
   macros 9 at the start, 9 at the end, 0 moved, turned, added or removed
   MISS wire20651 removed
   MISS wire20652 removed
   eco_changes: FAIL

Both are buf_1 long-wire buffers of the flow's layout that the ECO's
repair took out; the same two were removed in r27's ECO. The check stays
as it is, and the miss stands in ``signoff/pending``. Every other own
check of the ECO passed: no banned master among 459,991 instances, scan
shift through the eight chains, the four-state reset check, the sorter
unit check, hold buffers 0.57%, the floorplan check, and insertion delay
on sign-off's extraction with the updated rules:

.. list-table::
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``clk``
     - 3.142 ns
     - 1.795 ns
     - 1.217 ns
   * - ``hclk``
     - 0.926 ns
     - 0.527 ns
     - 0.355 ns

``make eco-handoff`` built the ECO's views and then failed on the same
change count, so ``make eco-handoff-readback`` ran by itself afterwards
and passed 14 of 14 checks (setup +0.351 ns at ss, hold +0.101 ns at ff
in timing).

Not done in this run: a whole ``make signoff`` of one commit that ends in
SIGNOFF PASS on both configurations, ``signoff run --release`` and the
release.
