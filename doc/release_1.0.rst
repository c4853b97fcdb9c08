Release 1.0
===========

Version 1.0 of ``cfar_top`` is commit b116d93, tagged ``v1.0``. Its RTL is
frozen at commit 19885db. Its flow, constraints, ECO script and sign-off
configurations are those of commit 44c66c8, from which run r30 made every
figure below (``make signoff`` from a clean checkout, recorded; record
``runs/r30_signoff.rst``). The commits from 44c66c8 to the tag change only
the README, ``doc/`` and ``runs/``.

What it holds
-------------

- RTL of the CFAR detection and CLEAN extraction block (``rtl/``), the
  bit-accurate model and its test cases, the self-checking testbench,
  the sorter unit testbench and the four-state reset check.
- One SDC for each mode (``func``, ``shift``, ``capture``).
- The flow on sky130hd at 82 MHz with nine 256 x 32 SRAMs, its hooks in
  ``flow/``, and the kit-update ECO (``make eco``) from the flow's routed
  database.
- The own checks in ``scripts/`` and the sign-off configurations
  ``signoff/cfar.toml`` and ``signoff/cfar_eco.toml``.
- ``make signoff`` rebuilds every result from the committed files, and
  ``make handoff`` and ``make eco-handoff`` build the hand-off views
  (integration notes, Views).

Sign-off
--------

The recorded runs within ``make signoff`` of r30:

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

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - flow's layout
     - kit-update ECO
   * - setup slack, ``func``, ss
     - +0.123 ns
     - +0.127 ns
   * - hold slack, ff
     - +0.105 ns
     - +0.101 ns
   * - ``clk`` insertion delay, ss / tt / ff (limit 3.5 ns)
     - 3.081 / 1.763 / 1.198 ns
     - 3.148 / 1.800 / 1.221 ns
   * - ``hclk`` insertion delay, ss / tt / ff
     - 0.902 / 0.515 / 0.347 ns
     - 0.924 / 0.527 / 0.354 ns
   * - port skew of ``clk``, ss (limit 0.5 ns)
     - 0.388 ns
     - 0.436 ns
   * - placed cells, cell area
     - 82,942, 692,363 um2
     - 83,101, 706,802 um2
   * - power on the workload, tt (estimate)
     - 177.1 mW
     - 178.8 mW
   * - static IR drop
     - 0.42%
     - 0.39%
   * - hold buffers, share of cell area
     - 0.59%
     - 0.57%
   * - banned instances
     - n/a
     - 0 of 460,011
   * - instances added, removed, resized
     - n/a
     - 159 (126 diodes), 0, 5,357; the command's ``frozen``: 33, 0, 5,357
   * - hand-off read-back
     - 14 of 14
     - 14 of 14

Die 2544.72 x 1909.44 um, 3,551 cycles a tile with eight extractions
against 4,096, line coverage 99.6% and branch coverage 98.8%. The README
table gives every target with its figure.

``make signoff`` took 4 h 14 min 30 s: 1 h 59 min to the routed database
at 12 threads, then the flow's sign-off and own checks at 5 beside the ECO
at 10, then the ECO's sign-off at 13. r29 did the same work in 4 h 50 min
41 s.

Runs
----

- r30 (record ``runs/r30_signoff.rst``): ``make signoff`` of 44c66c8 and
  the release runs.
- r29 (record ``runs/r29_signoff.rst``): the same flow layout; its ECO
  sized two buffers into another cell family and failed the change count,
  which led to the footprint rule of the ECO's sizing.
- r28 (record ``runs/r28_signoff.rst``): the first run of this flow layout,
  with the clock nets above the leaves held on met3 and met4.

Open items and known weaknesses
-------------------------------

No item of the specification's limits is open. The README lists the
known weaknesses; in short:

- setup slack at ss is thin on both layouts (+0.123 and +0.127 ns);
- four mutants survive over the two draws of the mutant check, three of
  which no input sequence within the specification tells apart at the
  ports, and one of which only the sorter unit testbench catches;
- the cell count is 1.8 times the plan, and cloning the clock gates raised
  the workload power from 164.7 to 177.1 mW;
- figures that rest on the SRAMs' typical-only views (paths through the
  SRAMs, SRAM power, IR drop) are estimates;
- the sign-off of a layout takes about an hour at any thread count, since
  the DRC deck runs with 2 threads.
