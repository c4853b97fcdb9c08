r11: make signoff from a clean checkout
=======================================

Run r11 is ``make signoff`` on a fresh clone of commit ace5fb3, with an
empty build folder, 8 threads: synthesis, the flow to GDS, the whole
``signoff run signoff/cfar.toml --record``, then the own checks. It started
at 06:42 and ended at 09:52. Its flow is that of r10, but synthesis ran
again, so the placement differs from r10's in detail (the flow's database
hashes differ from the detailed placement on). ``runs/signoff.csv`` holds
its figures.

Flow
----

.. code-block:: text

   Total          2127941        636379           29.91%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 35313.
   [INFO DRT-0199]   Number of violations = 10760.
   [INFO DRT-0199]   Number of violations = 10028.
   [INFO DRT-0199]   Number of violations = 791.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Global routing had no overflow. Detailed routing ended clean after eight
passes (45 minutes), and five rounds of diode insertion after it left no
antenna violation.

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3131 s
   PASS  lvs          10 of 10 items passed, 1883 s
   PASS  ir           2 of 2 items passed, 1202 s
   FAIL  structure    5 of 6 items passed, 48 s
   FAIL  electrical   15 of 28 items passed, 983 s
   FAIL  slack        69 of 72 items passed, 990 s
   FAIL  clocks       20 of 24 items passed, 1230 s
   SIGNOFF FAIL cfar (not signed off): 25 passed; failed: structure, slack, clocks, electrical

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, crossings, placement, macros, grid, routing, antenna,
power, corners, parasitics, sdc, constrained, exceptions and goals. The own
checks passed for scan shift (8 chains, 8,627 flip-flops), the four-state
reset, the hold-buffer share and the floorplan on the final layout.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup slack, ``func`` at ss
     - +0.342 ns
   * - hold slack, ``func`` at ff
     - +0.129 ns
   * - power, workload at tt
     - 163 mW (SRAMs 118 mW, clock 17.8 mW)
   * - static IR drop
     - 0.39% on VDD (7.07 mV), 0.39% on VSS
   * - DRC markers, KLayout deck
     - 0
   * - wire
     - 4.49 m, 575,417 vias

Global routing used 51.3% of met1 (after the 70% kept back), 31.5% of
met2, 34.0% of met3 and 7.2% of met4. The static drop, as the largest
drop in mV in each tile of about 640 um (west on the left, north on top),
from sign-off's ``ir/NET.voltage.csv``, peaks in the middle of the two
SRAM rows, farthest from the feed points at the west and east edges:

.. code-block:: text

   VDD   5.09  6.97  7.07  5.12      VSS   5.18  6.89  6.82  5.09
         3.72  5.14  4.95  3.74            3.64  5.07  4.87  3.68
         4.83  6.56  6.74  4.96            5.07  6.94  6.93  5.08

Worst paths of each clock, from sign-off's reports (``timing/MODE/CORNER``):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - clock
     - from, to
     - slack, ns
   * - ``func`` ss setup
     - clk
     - ``u_cfar_regs/addr[3]`` to ``u_cfar_regs/ack_rdata[9]`` (register read select)
     - +0.342
   * - ``func`` ss setup
     - hclk
     - ``hready`` to ``u_ahb_bridge/legal``
     - +6.860
   * - ``func`` ff hold
     - clk
     - ``u_window_former/win_cells[173]`` to ``u_window_former/kept[40]``
     - +0.129
   * - ``func`` ff hold
     - hclk
     - ``hwdata[15]`` to ``u_ahb_bridge/req_wdata[15]``
     - +0.145
   * - ``shift`` ss setup
     - clk
     - ``m_axis_det_tready`` to ``u_report_buffer/m_tdata[1]``
     - +14.587
   * - ``capture`` ss setup
     - clk
     - ``rst_n`` to the candidate table's clock gate
     - +11.804

At ss in ``func``, 119 of the 120 ``clk`` port registers are clocked within
0.5 ns of their mean arrival (3.395 ns), and the 87 ``hclk`` port registers
within 0.012 ns of theirs. The exception is named below.

The misses:

- **structure**: six AHB-Lite inputs are read by no register (``htrans[0]``,
  ``hwdata[31:27]``). The slave decodes only ``htrans[1]``, and no register
  field reaches above bit 26. They are listed under ``[[allow]]`` since
  commit 6f22bf2.
- **electrical**: 1,495 pins over the SDC's 1.0 ns slew at the slow corner,
  worst 1.504 ns, 974 of them antenna diodes on the same nets. Eight SRAM
  outputs (``dout1`` of two macros) over their 27.56 fF, worst 65.5 fF.
  Repair after global routing had estimated these nets within their
  limits, and detailed routing added diodes to them afterwards.
- **slack**: removal of ``rst_n`` at the reset synchronizer in ``capture``
  mode, -0.464 ns at ss and -0.166 ns at ff. The functional constraints
  cut the reset's hold side, so no repair ever saw this check.
- **clocks**: 1,313 of 8,627 clock pins over 150 ps of slew at the typical
  corner, worst 498 ps. 1,296 of them are the template's registers behind
  the 81 small clock gates, which drive their 16 registers with no
  buffer. The others are the three large gates at the end of their trunks
  and a few leaves. The port skew at ss is 0.657 ns at one tile-store read
  register (``g_half[1].g_bank[2]``, ``p0_rdata[0]``, clocked at 2.738 ns)
  against 0.5 ns. The tree builder hung it on a net of its third level in the
  east-south tree, one level above the leaves (``clkbuf_3_1__f``), so it is
  clocked a stage early. Nothing in commit 1ca76f2 addresses it.

``make signoff`` also reported the insertion-delay script as failed at every
corner, because the script read sign-off's SPEF against the flow's
database, whose names of the tree's buffers differ (378 clock nets without
parasitics). The script now takes sign-off's own copy of the database with
its SPEF. Run so on r11's files, it gives 4.170 ns at ss (a miss),
2.335 ns at tt and 1.535 ns at ff for ``clk``, and 0.894 ns for ``hclk``.

Repair on the routed layout, tried on r10
-----------------------------------------

A repair stage on the routed r10 database was tried first: parasitics
extracted with the flow's rules, ``repair_design`` with 20% margin, hold
repair with the reset's removal timed, then the changed nets routed again.
Repair found 539 slew and 27 capacitance violations and mended them with
439 resized cells and 93 buffers. The router then stopped on wires that it
could not read back:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(97.29, 686.29) end=(100.51, 686.63), layer met1 on net u_clean_engine/_01562_

The nets named were not among those whose cells changed, and the cause was
not found in the session. The repairs therefore moved ahead of detailed
routing (commit 1ca76f2): after global routing the flow keeps 50% of the
slew and capacitance limits in hand, puts a clkbuf_16 beside every clock
pin slower than 0.18 ns at ss, and times the reset's removal for the
repair. Run r13 carries them.
