r38 and r39: the recovery rule for equal amplitudes, base and kit-update ECO signed off
=======================================================================================

``make signoff`` of commit 75f2324 in a clean clone with an empty build
folder, alone on the machine. The commit changes the recovery rule of the
CLEAN engine (specification, Tile processing, step 2a; review finding
E1), its reference model, the test cases and the copy of the locked
testbench. The flow, constraints and floorplan are those of r35 but for
the comment on one functional false path.

Testbench before the layout
---------------------------

The testbench's random run now plays the case ``ties`` after ``random``.
On the RTL before the change (commit 69196bb with the new testbench and
cases) both seeds of the random run failed::

    FAIL  bench        14 of 16 items passed, 85 s
            fail run/test=random,seed=2: BENCH FAIL [random/ties] at 411596.7 ns: ties: beat 4 expected
            ffcfffff4000961e tlast 0 (detection tile 0 index 4 x 30 y 22 amplitude 65535 margin 65487),
            seen 0177001480000034 tlast 1 (trailer tile 0 count 4 flags 011 qualified 20 recovery ...

The old model gave four detections in each tile of the case, with
RECOVERED and INEXACT set and RECOVERY 375. With the change the model
gives eight in each, with RECOVERY 75, and every other case of
``tests/cases/`` keeps its expected beats. On the changed RTL the bench
passed 16 of 16 items, and with coverage and mutants as CI runs it::

    PASS  bench        16 of 16 items passed, 291 s
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 569 s

Lines 99.6% and branches 98.8%, general mutants 30 of 30 and control 19
of 20, with the known survivor in ``half``. The revision-2 bench passed its
16 items on the patched RTL (3 threads). The most cycles that a tile of the
workload run held a half stayed at 3,551.

Base
----

::

    SIGNOFF PASS cfar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    passed: gds signoff-command scan-shift reset-x sorter-check insertion-delay-ss_100C_1v60 insertion-delay-tt_025C_1v80 insertion-delay-ff_n40C_1v95 hold-buffers
    failed: check-floorplan-final

The floorplan check found one spare flip-flop no longer fixed::

    MISS spare_clusters         63 clusters (14 beside units), 945 of 945 listed cells, 9853 um2; 1 misses {spare_0_flop0 is PLACED}

The flop was FIRM in ``4_1_cts.odb`` and PLACED in ``5_1_grt.odb``, at
its listed site and of its master in every later database. The stock
global-route stage repairs design and timing and legalizes after each, and
the resizer leaves a flip-flop that it has tried PLACED. The spare
flip-flops may not be dont_touch, because the tree builder stops on them,
so ``flow/spare_status.tcl`` now makes every listed spare FIRM again at the
start of the post-global-route hook, after the route repair and in the
kit-update ECO, and stops the flow if one has moved (commit 90c491c; it
stopped on a flop moved by 0.46 um in a trial session). In r38 the flop
stayed at its site through every later legalization, and the route
repair's legalization locks every cell that it has not changed, so the fix
is expected to give the same layout. The base has not been run again with
it, so that is not shown.

The grid over the placed cells had 49 bins of at least 200 cells, where
r35 had 50, so this layout has 63 clusters (945 cells, 9,853 um2).

Worst paths::

    setup, func, ss:  u_clean_engine/proc_half -> u_clean_engine/p0_wdata[107]   slack +0.3005 ns
    hold, func, ff:   u_candidate_table/drop_amp[1] -> u_candidate_table/read_amp[1]   slack +0.1031 ns

The new compare of the recovery rule is not on a worst path.

.. list-table::
   :header-rows: 1

   * - figure
     - r38
     - r35 (spares, old rule)
     - release 1.1 (r32)
   * - synthesized cells (sign-off's count)
     - 44,171
     - 44,074
     - 44,074
   * - ``clean_engine`` cells in synthesis
     - 9,352
     - 9,270
     - 9,270
   * - placed cells
     - 60,543, 945 of them spares
     - 60,567, 960 spares
     - 60,095
   * - cell area
     - 686,472 um2
     - 686,597 um2
     - 675,472 um2
   * - setup slack, ``func``, ss
     - +0.301 ns
     - +0.268 ns
     - +0.217 ns
   * - hold slack, ff
     - +0.103 ns
     - +0.110 ns
     - +0.107 ns
   * - ``clk`` insertion, ss / tt / ff
     - 3.050 / 1.730 / 1.147 ns
     - 3.033 / 1.701 / 1.129 ns
     - 3.033 / 1.714 / 1.167 ns
   * - ``hclk`` insertion, ss / tt / ff
     - 1.097 / 0.620 / 0.421 ns
     - 1.111 / 0.627 / 0.424 ns
     - 1.098 / 0.621 / 0.421 ns
   * - port skew of ``clk``, clock-pin slew
     - 0.389 ns, 103.1 ps
     -
     - 0.377 ns, 102.0 ps
   * - hold buffers
     - 0.55% of the cell area
     - 0.53%
     - 0.45%
   * - workload power at tt
     - 177.4 mW (clock 30.9, SRAMs 118.4)
     - 177.2 mW
     - 175.4 mW
   * - static IR drop
     - 0.42% (7.58 mV)
     - 0.42%
     - 0.42%
   * - wire length
     - 4.13 m
     - 4.17 m
     - 4.13 m
   * - most cycles of a workload tile
     - 3,551
     - 3,551
     - 3,551

The hand-off views of the base (``make handoff handoff-readback`` in the
same checkout, 12 min) passed 14 of 14 read-back checks, with setup
+0.301 ns in read-back timing at ss as in sign-off.

Kit-update ECO
--------------

The ECO stopped in its second repair round::

    [WARNING DPL-0011] Padding check failed (1).
     spare_41_tie
    [ERROR DPL-0033] detailed placement checks failed.

A diode of the first round's antenna repair, ``ANTENNA_6305``, abuts the
spare tie cell. The router places its diodes without padding, and the
check after each legalization already left the global padding out for that
reason, but it kept the one-site padding of conb_1. The check now leaves
that out too (commit 90c491c). The DRC deck of sign-off still judges npc.2
beside every conb_1. The ECO's sign-off and checks therefore had nothing to
read and failed. Run r39 is the ECO again with the fix.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - r38
   * - synthesis, floorplan and placement
     - 12
     - 12 min
   * - clock tree
     - 12
     - 1:40
   * - global route with repair
     - 12
     - 25:22
   * - detailed route with repair
     - 12
     - 43:51
   * - fill, report, GDS and sign-off of the base
     - 5
     - 39 min
   * - own checks of the base
     - 5
     - 10 min

``make signoff`` ended with status 2 after 2 h 13 min 01 s.

r39: the kit-update ECO again
-----------------------------

The kit-update ECO of r38's routed base, run again in r38's checkout
pulled to commit 90c491c (the spares made FIRM again and the placement
check without the conb_1 padding; nothing that reaches the base's layout
changed), with the same make steps as ``make signoff`` takes after the
base: the ECO to GDS (10 threads, 39 min 27 s), then its recorded
sign-off (13 threads, 35 min) beside its layout checks, then its
insertion-delay checks, then ``make eco-handoff eco-handoff-readback``.

::

    SIGNOFF PASS cfar_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    passed: banned-cells eco-changes eco-scan-shift eco-reset-x eco-sorter-check eco-hold-buffers eco-check-floorplan-final

- No banned instance: none of 38 masters among 418,611 instances.
- Changes: 209 added, 0 removed, 5,400 resized; 9 of 9 SRAMs in place.
- Floorplan check on the ECO layout: 63 clusters, 945 of 945 spares,
  no miss.
- Setup +0.220 ns at ss, hold +0.100 ns at ff; ``clk`` insertion at ss
  3.145 ns (rise), ``hclk`` 1.122 ns; insertion delay passed at the three
  corners.
- Hand-off: 14 of 14 read-back checks, worst hold 0.100 ns at ff in
  capture mode.

The RTL of r38 and r39 still judged a tied record by its ``x_lo``, which
can come from a weaker candidate (review finding E2), so neither layout
is the design's present one; run r40 lays out the RTL with the fix.

