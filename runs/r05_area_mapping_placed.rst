r05: area mapping through detailed placement
============================================

Commit 4d0bdb0 (area mapping, qualifier flags in the first stage) went
through the flow to detailed placement with 8 threads: synthesis 183 s,
floorplan and grid 37 s, global placement 1,291 s, resizing 42 s, detailed
placement 54 s. The block had 41,141 synthesized cells and 46,891 placed
cells (taps and macros aside, 555,590 um2). Timing is from
``scripts/placed_timing.tcl`` at ss_100C_1v60 with placement parasitics and
ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode
     - worst setup slack, ns
     - total negative slack, ns
     - worst hold slack, ns
   * - func
     - -0.943
     - -3.335
     - -0.251
   * - shift
     - +7.149
     - 0
     - -0.251
   * - capture
     - -12.202
     - -12.202
     - -0.251

The worst paths in ``func`` all end in the qualifier::

    ---------------------------------------------------------------
    u_peak_qualifier/res_qualified$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   11.172   12.115   -0.943 (VIOLATED)
    u_peak_qualifier/doppler_rise[18]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.335   11.696   -0.361 (VIOLATED)
    u_peak_qualifier/doppler_rise[16]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.352   11.703   -0.351 (VIOLATED)
    u_peak_qualifier/test_flags[3]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.539   11.833   -0.294 (VIOLATED)
    u_peak_qualifier/test_margin[15]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.379   11.630   -0.250 (VIOLATED)
    u_peak_qualifier/test_flags[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.575   11.806   -0.231 (VIOLATED)
    u_peak_qualifier/doppler_rise[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.353   11.562   -0.210 (VIOLATED)
    u_peak_qualifier/test_margin[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.345   11.553   -0.208 (VIOLATED)

The r04 change removed the AND behind the first-stage compares, but the
area mapping makes each compare and each 16 x 8 multiply a ripple chain of
maj3 cells, and with the wires of the placed block even single compares
miss. The delay mapping gave +1.63 ns at global placement in r03, and the
flow went back to it for the next run. The qualifier will need a third stage
if the area mapping is ever used again.

The ``capture`` miss is one path: ``rst_n``, which has the 20 ns input
delay of the scan modes, passes the test bypass of the reset synchronizer
and reaches the register slave's synchronizer of the core reset state on
``hclk``, where the 10 ns bound between the clocks applies. The bound cannot
be met from a port with 20 ns of input delay. It is open: the register
slave's view of the core reset must be taken from the synchronized reset,
or the path must be timed as an ``hclk`` input in capture, and the change
needs its own review. Hold is not repaired before the clock tree.

CI's floorplan check failed on this run's globally placed database: chains
2 and 3 ended on flip-flops that take data from the other clock, because
the stitcher moved only the last flip-flop and the one before it was of the
same kind. The stitcher now ends each chain on the last flip-flop that takes
no data from the other clock.
