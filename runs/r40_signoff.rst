r40: sign-off with the tie test on the record's strongest candidate
===================================================================

``make signoff`` of commit cd768b2 in a clean clone with an empty build
folder, alone on the machine but for bench runs in its first five minutes.
The commit makes a drop record keep ``x_top``, the column of its strongest
dropped candidate (the earliest on equal amplitude), and judges a record
that ties the best entry by ``64 y + x_top`` in place of ``64 y + x_lo``
(specification, Tile processing, step 2a; review finding E2), in the RTL,
the model and the case ``ties``. Flow, constraints and floorplan are those
of r38 with the spares kept FIRM through repair (commit 90c491c). It
started at 16:23:49 and ended at 18:44:34: 2 h 20 min 45 s, with status 0, every step passing.

The figures that sign-off recorded for both layouts are in
``runs/signoff.csv``.

Testbench before the layout
---------------------------

The case ``ties`` has two new tiles: a weaker candidate at (2,10), sixteen
equal peaks from (6,10) to (36,10) and two more at (50,10) and (30,20),
at 2000 over 1000 and at 65535 over 30000, every TEMPLATE coefficient
0xFFFF. On the RTL before the change (commit 90c491c with the new cases,
2 threads) both seeds of the random run failed::

    FAIL  bench        14 of 16 items passed, 66 s
            fail run/test=random,seed=2: BENCH FAIL [random/ties] at 529007.6 ns: ties: beat 24 expected
            07a007d04002ca32 tlast 0 (detection tile 2 index 6 x 50 y 10 amplitude 2000 margin 1952),
            seen 016d001380020036 tlast 1 (trailer tile 2 count 6 flags 011 qualified 19 recovery ...

The model with the ``x_lo`` test fails the case generator's check on the
new tiles (six detections, INEXACT set). With the change the model gives
eight detections in each of the four tiles of ``ties``, the new ones with
RECOVERY 98 and without INEXACT, and every other case of ``tests/cases/``
keeps its expected beats. On the changed RTL, as CI runs it (7 threads
each, base and revision 2 side by side)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

on both: lines 99.6%, branches 98.8%, general mutants 30 of 30 and control
20 of 20 (the draw follows the RTL; the mutant of ``recover`` in ``half``,
the survivor of earlier draws, is proved equivalent in this one). The most
cycles that a tile of the workload run held a half stayed at 3,551.

Base
----

::

    SIGNOFF PASS cfar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    passed: gds signoff-command scan-shift reset-x sorter-check insertion-delay-ss_100C_1v60 insertion-delay-tt_025C_1v80 insertion-delay-ff_n40C_1v95 hold-buffers check-floorplan-final
    failed: none

The floorplan check on the final layout found 63 clusters, 945 of 945
spares in place and FIRM, no miss.

Worst paths::

    setup, func, ss:  u_clean_engine/proc_half -> u_clean_engine/p0_wdata[9]   slack +0.4739 ns
    hold, func, ff:   u_psf_template/g_coef[5].value[13] -> u_psf_template/g_coef[43].value[10] (SCD)   slack +0.1054 ns

Kit-update ECO
--------------

::

    SIGNOFF PASS cfar_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    passed: banned-cells eco-changes eco-scan-shift eco-reset-x eco-sorter-check eco-hold-buffers eco-check-floorplan-final
    passed: eco-insertion-delay-ss_100C_1v60 eco-insertion-delay-tt_025C_1v80 eco-insertion-delay-ff_n40C_1v95

- No banned instance: none of 38 masters among 417,743 instances.
- Changes: 229 added (183 diodes in four rounds of antenna repair, 46
  cells), 0 removed, 5,330 resized; 9 of 9 SRAMs in place.
- Floorplan check on the ECO layout: 63 clusters, 945 of 945 spares, no
  miss.
- Setup +0.249 ns at ss (``u_clean_engine/proc_half`` to ``p0_wdata[9]``),
  hold +0.105 ns at ff; ``clk`` insertion 3.061 / 1.757 / 1.202 ns at
  ss / tt / ff, ``hclk`` 1.094 / 0.619 / 0.420 ns; port skew of ``clk``
  0.451 ns in ``func`` at ss; hold buffers 0.53%.
- 61,033 placed cells, 714,763 um2 of cells, 179.8 mW on the workload at
  tt (clock 32.3 mW), static IR drop 0.40%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r40
     - r38 (``x_lo`` test)
     - release 1.1 (r32)
   * - synthesized cells (sign-off's count)
     - 44,792
     - 44,171
     - 44,074
   * - ``candidate_table`` / ``clean_engine`` cells in synthesis
     - 10,436 / 9,454
     - 9,926 / 9,352
     - 9,936 / 9,270
   * - placed cells
     - 60,804, 945 of them spares
     - 60,543, 945 spares
     - 60,095
   * - cell area
     - 699,965 um2
     - 686,472 um2
     - 675,472 um2
   * - starting utilization
     - 45.69%
     - 45.49%
     - 45.50%
   * - setup slack, ``func``, ss
     - +0.474 ns
     - +0.301 ns
     - +0.217 ns
   * - setup slack, ``shift`` and ``capture``, ss
     - +7.38 ns
     - +7.47 ns
     - +7.49 ns
   * - hold slack, ff
     - +0.105 ns
     - +0.103 ns
     - +0.107 ns
   * - ``clk`` insertion, ss / tt / ff
     - 2.999 / 1.725 / 1.183 ns
     - 3.050 / 1.730 / 1.147 ns
     - 3.033 / 1.714 / 1.167 ns
   * - ``hclk`` insertion, ss / tt / ff
     - 1.074 / 0.607 / 0.412 ns
     - 1.097 / 0.620 / 0.421 ns
     - 1.098 / 0.621 / 0.421 ns
   * - port skew of ``clk``, clock-pin slew
     - 0.431 ns in ``func``, 103.4 ps
     - 0.361 ns in ``func``, 103.1 ps
     - 0.377 ns, 102.0 ps
   * - hold buffers
     - 0.56% of the cell area
     - 0.55%
     - 0.45%
   * - workload power at tt
     - 178.2 mW (clock 31.6, SRAMs 118.4)
     - 177.4 mW
     - 175.4 mW
   * - static IR drop
     - 0.43% (7.69 mV)
     - 0.42%
     - 0.42%
   * - wire length
     - 4.21 m
     - 4.13 m
     - 4.13 m
   * - scan chains
     - 1,263 to 1,264 flip-flops on ``clk`` (seven), 93 on ``hclk``
     - 1,237 to 1,238, 93
     - 1,219 to 1,220, 89
   * - most cycles of a workload tile
     - 3,551
     - 3,551
     - 3,551

The 28 records' ``x_top`` fields add 168 flip-flops and their read,
forwarding and pick registers 18 more (8,850 registers against 8,664 in
r38), and the candidate table grew by 510 cells in synthesis. Placed setup at ss improved to
+0.474 ns; the worst path is still the CLEAN engine's half select into the
residual write data.

Hand-off
--------

``make handoff handoff-readback`` (17 min) and ``make eco-handoff
eco-handoff-readback`` (11 min) in the same checkout after ``make
signoff``: 14 of 14 read-back checks on each. Read-back timing at ss in
``func`` gave setup +0.474 ns on the base, as in sign-off, and +0.246 ns
on the ECO, against sign-off's +0.249 ns. The ECO's change list in its
hand-off: 229 added, 0 removed, 5,330 resized, 9 of 9 SRAMs in place.

Release bars
------------

In the same checkout after the hand-off runs, each with its own ``--out``::

    SIGNOFF PASS cfar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfar_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff/cfar.toml --release`` ran with 3 threads in 41 min and
``signoff/cfar_eco.toml --release`` beside it with 12 threads in 27 min.

CI
--

A dry run of ``.ci/run`` on a clean clone of cd768b2 with an empty HOME,
beside the hand-off runs: every step passed in about 8 minutes (bench 354
s, revision-2 bench 373 s, flow to global placement with the early and
floorplan checks 490 s).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - r40
   * - synthesis, floorplan, placement and clock tree
     - 12
     - 9:30
   * - global route with repair
     - 12
     - 20:16
   * - detailed route with repair (diodes 233, 16, 22, 4, 2)
     - 12
     - 41:41
   * - to the routed database
     - 12
     - 1:11:30
   * - fill, report, GDS, sign-off and own checks of the base
     - 5
     - 36 min
   * - kit-update ECO to GDS
     - 10
     - 43 min
   * - ECO sign-off beside its layout checks
     - 13 and 2
     - 24 min 38 s
