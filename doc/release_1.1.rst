Release 1.1
===========

Version 1.1 of ``cfar_top`` is commit c516352, tagged ``v1.1``. It
recovers cell count and power inside the outline of version 1.0. The RTL
is that of 1.0 (frozen at commit 19885db), and so are the constraints,
outline, pins, SRAM placement, power grid and clock structure. The flow
and sign-off configurations are those of commit ef4838e, from which run
r32 made every figure below (``make signoff`` from a clean checkout,
recorded; record ``runs/r32_signoff.rst``). The commits from ef4838e to
the tag change only the README, ``doc/`` and ``runs/``.

Changes from 1.0
----------------

- Synthesis maps each unit with ABC's ``&if``/``&nf`` script
  (``abc_speed.script``) unless a placed path needs the delay-driven
  ``map`` script (``abc_area.script``). Only the peak qualifier keeps the
  delay script, because its Doppler rise test missed by 0.81 ns at global
  placement with the other (``flow/synth.tcl``, ``flow/config.mk``,
  record ``runs/r31_mapping_trials.rst``).
- Every SRAM read register is moved to face its ``dout`` pin after global
  placement (``flow/read_registers.tcl``). The report SRAM's read path,
  the worst setup path of 1.0 at +0.123 ns with fifteen wire buffers on a
  detour, now has no wire and +4.865 ns.
- Setup is repaired to a 0.2 ns margin in every repair of the flow and of
  the ECO.
- The floorplan check holds the die and core to the coordinates fixed at
  the freeze and reports the starting utilization of the current netlist
  (45.50%) beside the 46% of the freeze.

Sign-off
--------

The recorded runs within ``make signoff`` of r32:

.. code-block:: text

   SIGNOFF PASS cfar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cfar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release`` after them, in the same checkout:

.. code-block:: text

   SIGNOFF PASS cfar: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfar_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on both layouts: scan shift through the eight
chains, the four-state reset check, the sorter unit check, insertion delay
of both clocks at ss, tt and ff, the hold-buffer share, the floorplan and
scan check, and on the ECO also the banned-instance count and the change
count. ``signoff/pending`` is empty.

Rebuild from the tag
--------------------

Run r33 is ``make signoff`` from a clean checkout of the tagged commit
c516352, recorded (record ``runs/r33_signoff.rst``). It passed every step
in 4 h 14 min 02 s with the same two verdicts as r32:

.. code-block:: text

   SIGNOFF PASS cfar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cfar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its synthesized netlist is byte for byte r32's, both sign-off reports
hold the same values apart from times and paths, and both GDS files equal
r32's apart from their time stamps (``scripts/gds_digest.py``), so every
figure below stands for the tagged commit. The run took 26 minutes longer
than r32 because the same work took more CPU time on the machine that day.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.1, flow's layout
     - 1.1, kit-update ECO
     - 1.0, flow's layout
   * - synthesized cells
     - 44,074
     - 44,074
     - 68,103
   * - placed cells, cell area
     - 60,095, 675,472 um2
     - 60,308, 690,340 um2
     - 82,942, 692,363 um2
   * - starting utilization
     - 45.50%
     - 45.50%
     - 45.97%
   * - setup slack, ``func``, ss
     - +0.217 ns
     - +0.207 ns
     - +0.123 ns
   * - hold slack, ff
     - +0.107 ns
     - +0.105 ns
     - +0.105 ns
   * - ``clk`` insertion delay, ss / tt / ff (limit 3.5 ns)
     - 3.033 / 1.714 / 1.167 ns
     - 3.087 / 1.748 / 1.189 ns
     - 3.081 / 1.763 / 1.198 ns
   * - ``hclk`` insertion delay, ss / tt / ff
     - 1.098 / 0.621 / 0.421 ns
     - 1.117 / 0.632 / 0.428 ns
     - 0.902 / 0.515 / 0.347 ns
   * - port skew of ``clk``, ss (limit 0.5 ns)
     - 0.377 ns
     - 0.393 ns
     - 0.388 ns
   * - power on the workload, tt (estimate)
     - 175.4 mW
     - 177.0 mW
     - 177.1 mW
   * - hold buffers, share of cell area
     - 0.45%
     - 0.44%
     - 0.59%
   * - banned instances
     - n/a
     - 0 of 419,269
     - n/a
   * - instances added, removed, resized
     - n/a
     - 213 (166 diodes), 0, 5,201; the command's ``frozen``: 47, 0, 5,201
     - n/a
   * - ``make signoff``
     - 3 h 48 min 23 s (r32); 4 h 14 min 02 s for the tagged commit (r33)
     -
     - 4 h 14 min 30 s

Die 2544.72 x 1909.44 um as in 1.0, 3,551 cycles a tile with eight
extractions against 4,096, line coverage 99.6% and branch coverage 98.8%.
The README table gives every target with its figure.

Runs
----

- r33 (record ``runs/r33_signoff.rst``): ``make signoff`` of the tagged
  commit c516352 and the hand-off views with their read-back.
- r32 (record ``runs/r32_signoff.rst``): ``make signoff`` of ef4838e, the
  release runs and the hand-off views with their read-back.
- r31a and r31b (record ``runs/r31_mapping_trials.rst``): the mapping of
  each unit judged at global placement and after the clock tree.
- Version 1.0: run r30 and ``doc/release_1.0.rst``. It builds from its
  tag ``v1.0`` with ``make signoff``.

Open items and known weaknesses
-------------------------------

No item of the specification's limits is open. The hand-off views of
both layouts were written and read back in r32's checkout and again in
r33's, 14 of 14 checks on each. The README lists the known weaknesses; in
short:

- the placed cell count is 1.6 times the plan, and cell area and power
  fell by only 2.4% and 1%, since the ``&nf`` mapping saves cells more
  than area and the SRAMs draw two thirds of the power;
- four mutants survive over the two draws of the mutant check, as in 1.0;
- figures that rest on the SRAMs' typical-only views (paths through the
  SRAMs, SRAM power, IR drop) are estimates;
- the sign-off of a layout takes about an hour at any thread count, since
  the DRC deck runs with 2 threads.
