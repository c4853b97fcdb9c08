r15: make signoff from a clean checkout of 6e2c77e
==================================================

Run r15 was ``make signoff`` on a fresh clone of commit 6e2c77e, with an
empty build folder, from 12:07 to 15:34 at 8 threads (GDS at 14:40). It
carries the repairs after global routing of commits 1ca76f2, b7133e2 and
607f962: half the slew and capacitance limits kept in hand, clock repeaters
and the reset removal timed for hold repair. The result is in
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL cfar (not signed off): 25 passed; failed: antenna, slack; open: clocks, electrical
   fail slew/func/ss_100C_1v60: 8 pins over; worst u_psf_template/_363_/A 1.099 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_tile_store/g_half[1].g_bank[1].u_sram/u_macro/dout1[0] 64.15 fF (at most 27.56)
   fail port_skew/func/ss_100C_1v60/clk: 0.53125 ns (at most 0.5), u_report_buffer/m_tdata[1]$_DFFE_PP_/CLK at 2.715, mean 3.247; 28 of 120 port registers over
   fail nets: 1 nets break an antenna rule: u_tile_store/g_half[0].g_bank[2].u_sram/net12393 on met4 at u_tile_store/g_half[0].g_bank[2].u_sram/u_macro/addr0[5] (ratio 13949.33, at most 11650.40)
   fail pending/*: nothing fails under the pending row cfar:slack: remove the row

Against run r11, the repairs after global routing cleared almost every
miss. Slew went from 1,495 pins to 8, SRAM output capacitance from 8 pins
to 3, and clock-pin slew at the typical corner passes (1,313 pins in r11).
The reset removal in capture mode passes, so the only slack item is the
pending row, which is now removed. Global routing ended with no overflow.
It took 28 minutes with the repairs, against about 80 in r13, whose tree
came from another placement.

Four misses are left, and each needs the extracted layout:

- Slew and capacitance. The 8 slow pins are inputs of template logic, and
  the 3 SRAM outputs drive wires that detailed routing made longer than the
  global route.
- Port skew. Report-buffer output registers on a short branch of the tree
  are clocked up to 0.531 ns before the mean arrival of 3.247 ns, and 28
  registers are more than 0.4 ns early.
- Antenna. An SRAM address input on a long met4 wire keeps its side-area
  ratio over the limit, although five rounds of diodes were put beside it.

The repair stage after detailed routing (``flow/route_eco.tcl``, record
r16 and run r14) answers them on extracted parasitics. It adds a clock
delay buffer for early port registers and a buffer beside an SRAM pin that
breaks the antenna rule. Its extraction gives the same counts as sign-off
on this layout: 8 slew pins, 3 capacitance pins, 1 antenna net and 28 early
port registers.

The project's own checks passed, apart from insertion delay at ss:

.. list-table::
   :header-rows: 1

   * - check
     - r15
   * - scan shift, 8 chains
     - pass (seven chains of 1,219 or 1,220 flip-flops on ``clk``, one of 89 on ``hclk``)
   * - four-state reset
     - pass
   * - insertion delay ``clk``, ss / tt / ff
     - 4.241 (miss) / 2.363 / 1.558 ns
   * - insertion delay ``hclk``, ss / tt / ff
     - 1.082 / 0.613 / 0.414 ns
   * - hold buffers
     - 1.31% of cell area
   * - floorplan, outline and pins
     - pass, 45.97% starting utilization

Sign-off figures: setup slack +0.523 ns in ``func`` at ss (shift and capture
+7.303 ns), hold +0.091 ns at ff, IR drop 0.39% (7.10 mV), power 164.6 mW at
tt (118.4 mW in the SRAMs, an estimate), no DRC marker, LVS clean, 84,169
placed cells, 672,248 um2 of cell area.
