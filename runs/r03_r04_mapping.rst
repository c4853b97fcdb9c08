r03 and r04: technology mapping at global placement
===================================================

With ``LANES = 4``, the same RTL went through the flow to timing-driven
global placement twice, once with the delay-oriented ABC script
(ABC_AREA = 1, r03) and once with the default area script (ABC_AREA = 0,
r04). Timing is from ``scripts/placed_timing.tcl`` in ``func`` mode at
ss_100C_1v60 with placement parasitics, ideal clocks, 5% derates, the
SRAMs' 10% derate and 0.35 ns uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r03, ABC_AREA = 1
     - r04, ABC_AREA = 0
   * - synthesized cells
     - 68,164
     - 41,270
   * - standard-cell area, um2
     - 474,774
     - 444,073
   * - die, um
     - 2544.72 x 1909.44
     - 2526.78 x 1895.84
   * - worst setup slack, ns
     - +1.629
     - -0.178
   * - total negative slack, ns
     - 0
     - -0.205
   * - worst hold slack before the tree, ns
     - -0.222
     - -0.400
   * - global placement, s (8 threads)
     - 1,352
     - 1,323

r04's two failing endpoints were ``u_peak_qualifier/test_pass`` (-0.178 ns)
and ``u_clean_engine/p0_wdata[111]`` (-0.027 ns). The first path is one
16-bit compare built as a chain of eleven maj3 cells, 7.8 ns, followed by
the AND of all the first-stage tests::

    u_cfar_regs/min_amp[0]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)   0.950
    u_peak_qualifier/_5286_/X (sky130_fd_sc_hd__maj3_2)                2.072
    ...
    u_peak_qualifier/_5295_/X (sky130_fd_sc_hd__maj3_1)                9.158
    u_peak_qualifier/_5319_/X (sky130_fd_sc_hd__o221a_1)              11.611
    slack (VIOLATED)                                                   -0.178

The area mapping was kept, because it brings the block to 41,000 cells,
near the planned 37,000, and misses by under 2% of the period at global
placement. The qualifier was changed in the RTL: each first-stage compare
now has its own flag register, and the flags are combined in the second
stage with the compares against the products, so no stage holds two
compares in series. The change passed all twelve runs of the testbench.
The flow's repair after placement is expected to take the rest, which r05
checks.
