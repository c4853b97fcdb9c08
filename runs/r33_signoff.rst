r33: make signoff of the tagged release 1.1
===========================================

Run r33 is ``make signoff`` from a clean clone of commit c516352, the
commit tagged ``v1.1``, started at 14:08:16 and ended at 18:22:18 (4 h
14 min 02 s), recorded. It rebuilt every result from the committed files
into an empty build folder, and it exited with status 0: every step
passed.

.. code-block:: text

   SIGNOFF PASS cfar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cfar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on both layouts: scan shift, the four-state reset
check, the sorter unit check, insertion delay of both clocks at ss, tt and
ff on sign-off's extraction, the hold-buffer share and the floorplan
check, and on the ECO also the banned-instance count and the change count.

Against the README
------------------

The README's figures of version 1.1 come from r32, ``make signoff`` of
commit ef4838e; the commits from ef4838e to c516352 change only the
README, ``doc/`` and ``runs/``. r33 gave the same result:

- The synthesized netlist is byte for byte r32's.
- Sign-off's report of each configuration holds the same values as r32's
  (1,543 leaf values of ``report.json`` for ``cfar``, 1,607 for
  ``cfar_eco``) except the seconds
  of each check, the seconds of the RTL simulation (15.9 against 13.6 s
  on ``cfar``, 17.1 against 15.5 s on ``cfar_eco``), the build folder's
  path in the texts of the coverage, mutant and DRC items, and the
  SHA-256 of the input databases and GDS files.
- Both GDS files equal r32's apart from their time stamps:
  ``scripts/gds_digest.py`` hashes each stream with the data of its
  BGNLIB and BGNSTR records set to zero, and gives the same digest for
  r33 and r32 (433 such records in the flow's GDS, 411 in the ECO's).
  On r30's GDS against r33's it reports different layouts and exits with
  1, and on a GDS cut off after 1 MB it exits with 2.
- The databases (``6_final.odb``) differ from r32's in their bytes. They
  were not compared object by object; every figure that sign-off and the
  own checks read from them is equal.
- The logs of the own checks are equal to r32's apart from times and
  the build folder's paths, and apart from the digest of the fill stage's
  database in the flow's stage table.
- ``runs/signoff.csv``, which the recorded runs rewrite, is byte for byte
  the committed one.

.. list-table::
   :header-rows: 1

   * - figure
     - r33, flow's layout
     - r33, ECO
     - README (r32)
   * - synthesized cells
     - 44,074
     - 44,074
     - 44,074
   * - placed cells, cell area
     - 60,095, 675,472 um2
     - 60,308, 690,340 um2
     - the same on each layout
   * - setup slack, ``func``, ss
     - +0.217 ns
     - +0.207 ns
     - +0.217 / +0.207 ns
   * - hold slack, ff
     - +0.107 ns
     - +0.105 ns
     - +0.107 / +0.105 ns
   * - ``clk`` insertion, ss / tt / ff
     - 3.033 / 1.714 / 1.167 ns
     - 3.087 / 1.748 / 1.189 ns
     - the same on each layout
   * - ``hclk`` insertion, ss / tt / ff
     - 1.098 / 0.621 / 0.421 ns
     - 1.117 / 0.632 / 0.428 ns
     - the same on each layout
   * - power on the workload, tt (estimate)
     - 175.4 mW
     - 177.0 mW
     - 175.4 / 177.0 mW
   * - hold buffers, share of cell area
     - 0.45%
     - 0.44%
     - 0.45% / 0.44%
   * - starting utilization
     - 45.50%
     - 45.50%
     - 45.50%
   * - instances added, removed, resized (``scripts/eco_changes.tcl``)
     -
     - 213, 0, 5,201
     - 213, 0, 5,201
   * - the command's ``frozen``: added, removed, resized, moved, nets
       rerouted
     -
     - 47, 0, 5,201, 2,254, 29,718
     - the same

Hand-off
--------

After ``make signoff``, in the same checkout and side by side, ``make
handoff handoff-readback`` on the flow's layout and ``make eco-handoff
eco-handoff-readback`` on the ECO (18:25:04 to 18:42:48) each passed 14
of 14 read-back checks, with setup +0.217 and +0.207 ns in read-back
timing of ``func`` at ss, as in sign-off.

Time
----

The same work took longer than in r32 on every stage, with more CPU time
for the same result (synthesis: 177 s of user time against 139 s), so the
machine ran slower on this day; the figures do not depend on it.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - r33
     - r32
   * - synthesis
     - 1
     - 3:05
     - 2:25
   * - floorplan
     -
     - 0:37
     - 0:35
   * - global placement
     - 12
     - 10:51
     - 8:16
   * - resize and detailed placement
     - 12
     - 3:49
     - 2:38
   * - clock tree
     - 12
     - 2:25
     - 1:59
   * - global route with repair
     - 12
     - 26:33
     - 24:31
   * - detailed route with repair
     - 12
     - 1:05:32
     - 1:00:10
   * - start to the routed database
     - 12
     - 1:53:43
     - 1:41:18
   * - fill, report, GDS, sign-off and own checks of the flow's layout
     - 5
     - 1:04:10
     - 1:02:17
   * - ECO to GDS, beside the row above
     - 10
     - 1:20:24
     - 1:18:40
   * - ECO sign-off
     - 13
     - 57:51
     - 45:36
   * - ECO insertion-delay checks
     -
     - 2:04
     - 2:48
   * - whole ``make signoff``
     -
     - 4 h 14 min 02 s
     - 3 h 48 min 23 s

Most of the ECO sign-off's extra time is its DRC deck (3,466 s against
2,729 s), which ran beside the ECO's layout checks. The run stayed within
the five hours of the requirement.
