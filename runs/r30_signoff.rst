r30: make signoff of the release candidate, every check passing, with the release runs
======================================================================================

Run r30 is ``make signoff`` from a clean clone of commit 44c66c8, started
at 23:22:37 and ended at 03:37:07, recorded. Against r29's commit it
changes one thing in what runs: the ECO's ``repair_design`` and
``repair_timing`` size a cell only within its footprint
(``-match_cell_footprint``, commit 81f2d1a), because r29's ECO sized two
long-wire buffers of the flow's layout from buf_1 to clkbuf_2, which
``scripts/eco_changes.tcl`` rejects. Commit 44c66c8 removed the matching
``eco_changes`` row of ``signoff/pending`` before the run, so that the run
is of the commit that is released.

``make signoff`` exited with status 0: every step passed.

The flow's layout
-----------------

The flow ran at 12 threads and gave r28's and r29's layout again: the
placed and clock-tree databases are the same files as r29's, and the
global and detailed routing logs differ from r29's only in their times.
The recorded sign-off wrote the same cfar figures as r29 (the cfar rows of
``runs/signoff.csv`` did not change):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3000 s
   SIGNOFF PASS cfar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.123 ns (``func``, ss), hold +0.105 ns (ff), 82,942 placed cells,
692,363 um2, 177.1 mW. Every own check passed (scan shift through the
eight chains, four-state reset, sorter unit, hold buffers 0.59%, floorplan
check), and insertion delay on sign-off's SPEF is r29's:

.. list-table::
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``clk``
     - 3.081 ns
     - 1.763 ns
     - 1.198 ns
   * - ``hclk``
     - 0.902 ns
     - 0.515 ns
     - 0.347 ns

``make handoff`` and ``make handoff-readback`` on this layout, run after
its sign-off beside the ECO, passed 14 of 14 read-back checks.
``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py`` on r30's
final database write a picture equal byte for byte to
``runs/layout_r28.png``, which therefore stands for r30 too.

The kit-update ECO
------------------

The ECO replaced the same 5,347 banned cells and needed two repair rounds.
The setup repair resized one cell within its footprint in each round
(``Resized 1 instances: 1 up``, estimates -0.18 and -0.06 ns before them)
and removed nothing:

.. code-block:: text

   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 5 0 74 1 0 9 0
   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 0 0 12 1 0 0 0
   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 0 0 0 0 0 0 0
   eco: 159 instances added, 0 removed, 5357 resized

Its recorded sign-off passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 874 s
   PASS  drc          3 of 3 items passed, 3484 s
   SIGNOFF PASS cfar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.127 ns at ss (+0.058 in r29's ECO), hold +0.101 ns at ff, port
skew of ``clk`` 0.436 ns at ss (r29's ECO 0.403, limit 0.5), no slew pin
over (worst 0.702 ns at ss), clock-pin slew 103.8 ps at tt, IR drop 0.39%,
178.8 mW, 83,101 placed cells. The command's ``frozen`` figures count 33
cells added, 0 removed, 5,357 resized, 2,386 moved and 35,851 nets
rerouted. Every own check of the ECO passed:

.. code-block:: text

   banned_cells: PASS, none of the 38 banned masters among 460011 instances of build/cfar_eco/results/6_final.odb
   instances added 159, removed 0, resized 5357
   macros 9 at the start, 9 at the end, 0 moved, turned, added or removed
   eco_changes: PASS
   hold buffers 0.57% of the cell area, limit under 8.00%
   passed: banned-cells eco-changes eco-scan-shift eco-reset-x eco-sorter-check eco-hold-buffers eco-check-floorplan-final
   passed: eco-insertion-delay-ss_100C_1v60 eco-insertion-delay-tt_025C_1v80 eco-insertion-delay-ff_n40C_1v95

The 159 added are the command's 33 and the 126 diodes of the ECO's two
antenna rounds (114 and 12), which the command does not count. Insertion
delay on sign-off's extraction with the updated rules:

.. list-table::
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``clk``
     - 3.148 ns
     - 1.800 ns
     - 1.221 ns
   * - ``hclk``
     - 0.924 ns
     - 0.527 ns
     - 0.354 ns

``make eco-handoff`` and ``make eco-handoff-readback``, run after
``make signoff`` beside the ECO's release run (03:37:12 to 03:56:17),
passed 14 of 14 read-back checks; timing of the netlist with the SPEF and
SDC gave setup +0.127 ns and hold +0.330 ns in ``func`` at ss, as sign-off
did.

Against the README of commit 44c66c8 (figures of r29)
-----------------------------------------------------

The flow's layout and its figures are the same. The ECO differs where the
footprint rule changed its setup repair: setup slack +0.127 ns against
+0.058, port skew 0.436 against 0.403 ns, 460,011 instances against
460,006, ``clk`` insertion at tt 1.800 against 1.799 ns, and the change
count now passes. Added, removed and resized counts are the same
(159, 0, 5,357).

Release runs
------------

After the recorded runs, ``signoff run --release`` ran on each
configuration in the same checkout, with ``--out`` folders of their own
(``build/release/cfar`` and ``build/release/cfar_eco``). On the flow's
layout, at 4 threads from 02:24:14 to 03:26:09 beside the ECO:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3351 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfar: 30 passed; not applicable: frozen, rebuilt, levels, faults

On the ECO's layout, at 12 threads from 03:37:12 to 04:29:00, after
``make signoff`` had ended:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 641 s
   PASS  drc          3 of 3 items passed, 3089 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfar_eco: 31 passed; not applicable: rebuilt, levels, faults

Both release runs compared their figures with the ones just recorded in
``runs/signoff.csv`` (``record``), and neither had an open item.

Time
----

.. list-table::
   :header-rows: 1

   * - stage
     - r29
     - r30
   * - synthesis
     - 2:34
     - 1:30
   * - floorplan
     - 1:30
     - 0:57
   * - global placement
     - 10:20
     - 8:59
   * - resize and detailed placement
     - 2:20
     - 2:06
   * - clock tree
     - 2:35
     - 2:38
   * - global route with repair
     - 33:04
     - 33:13
   * - detailed route with repair
     - 1:28:24
     - 1:09:31 (its incremental repair route 18:34 against 24:34)
   * - start to the routed database
     - 2:20:47
     - 1:59:07
   * - fill, report and GDS of the flow's layout
     - 6:56
     - 4:38 (at 5 threads, beside the ECO)
   * - sign-off of the flow's layout
     - 55:08 at 5
     - 50:09 at 5 (01:26:22 to 02:16:31)
   * - own checks of the flow's layout
     - 7:27
     - 7:28 (to 02:23:59)
   * - ECO to GDS
     - 1:24:53 at 10
     - 1:14:37 at 10 (01:21:44 to 02:36:21)
   * - ECO sign-off
     - 1:01:05 at 13
     - 58:09 at 13 (to 03:34:30)
   * - ECO insertion-delay checks after it
     - 3:42
     - 2:37
   * - ``make signoff``
     - 4:50:41
     - **4:14:30**

The same commands at the same thread counts took 36 minutes less than in
r29, most of it in the detailed routing of the flow (19 minutes) and of
the ECO (its first full route 30:10 against 35:00). The logs show the same
work in each, so the difference is the machine's speed on the day, not
the design; the 5-hour bound should be read against r29's 4 h 51 min.
