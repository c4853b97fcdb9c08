r29: make signoff of one commit, with the ECO keeping the flow's buffers and a new thread split, recorded
=======================================================================================================

Run r29 is ``make signoff`` from a clean clone of commit 85bd669, started
at 17:57:31 and ended at 22:48:12. Against r28's commit it changes two
things:

- the ECO's setup repair runs with ``-skip_buffer_removal``, because in
  r27 and r28 it removed two long-wire buffers of the flow's layout, which
  ``scripts/eco_changes.tcl`` rejects (a trial on r28's routed database
  repaired the same 0.175 ns setup miss by resizing two cells);
- ``make signoff`` gives the ECO 10 threads beside the sign-off of the
  flow's layout at 5, then runs the ECO's sign-off at 13 beside the ECO's
  checks that read only its layout (2), and the ECO's insertion-delay
  checks last. r28 ran the ECO at 8 and both sign-offs at 7 and 8.

Commit 85bd669 also removed the two rows of ``signoff/pending`` that these
changes address, ``eco_changes`` and ``signoff_time``.

The flow's layout
-----------------

The flow ran at 12 threads, as in r28, and gave r28's layout: the
databases of synthesis, floorplan, placement and clock tree are the same
files as r28's, and the global and detailed routing logs differ from r28's
only in their times and paths. The sign-off of that layout passed, with
r28's figures (the cfar rows of ``runs/signoff.csv`` did not change):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3295 s
   SIGNOFF PASS cfar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.123 ns (``func``, ss), hold +0.105 ns (ff), 82,942 placed cells,
692,363 um2, 177.1 mW, IR drop 0.42%. Every own check passed: scan shift
through the eight chains, the four-state reset check, the sorter unit
check, hold buffers 0.59%, the floorplan check, and insertion delay on
sign-off's SPEF:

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
the sign-off beside the ECO's sign-off, passed 14 of 14 read-back checks.

The kit-update ECO
------------------

The ECO replaced 5,347 banned cells in place, routed every net again from
the guides in its first round, and needed two repair rounds:

.. code-block:: text

   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 5 0 74 1 0 9 0
   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 0 0 12 0 0 0 0
   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 0 0 0 0 0 0 0
   eco: 159 instances added, 0 removed, 5357 resized

Its recorded sign-off passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3659 s
   SIGNOFF PASS cfar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.058 ns at ss (+0.351 in r28's ECO), hold +0.101 ns at ff, port
skew of ``clk`` 0.403 ns in ``func`` at ss, no slew pin over (worst
0.702 ns), clock-pin slew 103.8 ps at tt, IR drop 0.39%, power 178.8 mW,
83,101 placed cells. The command's ``frozen`` table counts 33 cells added,
0 removed and 5,357 resized. ``scripts/banned_cells.tcl`` finds none of
the 38 banned masters among 460,006 instances. Insertion delay on the
sign-off's extraction with the updated rules:

.. list-table::
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``clk``
     - 3.148 ns
     - 1.799 ns
     - 1.221 ns
   * - ``hclk``
     - 0.924 ns
     - 0.527 ns
     - 0.354 ns

Every other own check of the ECO passed (scan shift, four-state reset,
sorter unit, hold buffers 0.57%, floorplan check) except the change count:

.. code-block:: text

   instances added 159, removed 0, resized 5357
   macros 9 at the start, 9 at the end, 0 moved, turned, added or removed
   MISS wire20651 changed from buf_1 to clkbuf_2
   MISS wire20661 changed from buf_1 to clkbuf_2
   2 changes are not sizes, added buffers or diodes, or the update's replacements
   eco_changes: FAIL

With removal off, the setup repair sized two of the flow's long-wire
buffers up into another cell family (``Resized 2 instances: 2 up``), and
the check accepts a size only within a family. The 159 added are 126
diodes of the ECO's antenna rounds (118 and 8) and the command's 33. The
check stays as it is; the miss stands in ``signoff/pending`` again, and
``make signoff`` exited with a failure (status 2).

Commit 81f2d1a sizes the ECO's cells only within their footprint
(``repair_timing`` and ``repair_design -match_cell_footprint``). A trial
on r28's routed database, which equals r29's, stopped after the first
round's repair: the same setup miss was repaired by one resize within its
footprint, to +0.005 ns on that round's estimate, and nothing was removed.
No whole run of that commit has been made yet.

Time
----

.. list-table::
   :header-rows: 1

   * - stage
     - r28
     - r29
   * - synthesis
     - 1:38
     - 2:34
   * - floorplan
     - 1:12
     - 1:30
   * - global placement
     - 10:27
     - 10:20
   * - resize and detailed placement
     - 1:20
     - 2:20
   * - clock tree
     - 2:24
     - 2:35
   * - global route with repair
     - 33:15
     - 33:04
   * - detailed route with repair
     - 1:25:43
     - 1:28:24
   * - start to the routed database
     - 2:16
     - 2:20:47
   * - fill, report and GDS of the flow's layout
     - 6:33
     - 6:56 (at 5 threads, beside the ECO)
   * - sign-off of the flow's layout
     - 1:06 at 7 threads
     - 55:08 at 5 (20:25:14 to 21:20:22)
   * - own checks of the flow's layout
     - 7 min
     - 7:27 (to 21:27:49)
   * - ECO to GDS
     - 1:43 at 8 threads
     - 1:24:53 at 10 (20:18:32 to 21:43:25)
   * - ECO sign-off
     - 1:05 at 8 threads
     - 1:01:05 at 13 (to 22:44:30)
   * - ECO insertion-delay checks after it
     - (all ECO checks after both sign-offs, 7 min)
     - 3:42
   * - ``make signoff``
     - 5:11:22
     - **4:50:41**

The ECO's full detailed route of its first round took 35:00 at 10 threads
against 50:34 at 8 in r28. The ECO's sign-off spent 20 minutes before its
DRC started (22:04:04) and 40 minutes in the DRC. The command ran the DRC
deck with 2 threads at every ``-j`` used so far (5, 7, 8 and 13), so more
threads shorten only the part before it.
