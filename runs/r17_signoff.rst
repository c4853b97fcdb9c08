r17: make signoff from a clean checkout of a9cc852
==================================================

Run r17 was ``make signoff`` on a fresh clone of commit a9cc852, with an
empty build folder, from 18:08 to 23:11 at 8 threads (GDS at 22:11). It is
the first whole run with the repair after detailed routing as the last
step of routing. The result is in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL cfar (not signed off): 26 passed; failed: antenna, clocks; open: electrical
   fail pending/*: nothing fails under the pending row cfar:antenna: remove the row
   fail pending/*: nothing fails under the pending row cfar:clocks: remove the row
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3], scan_out[7]

The antenna and clock checks pass. They failed only on their pending rows,
which are now removed. Port skew is 0.381 ns at ss against 0.5 (0.531 in
r15), with no port register over. Every slew, capacitance and fanout item
passes, with the worst slew 0.764 ns at an SRAM address pin and the worst
SRAM output load 19.05 fF against 27.56. The one electrical miss is new in
this version of the command: three scan outputs are joined to the last
flip-flop of their chain, whose output also feeds functional logic, with
no port buffer. The chain stitching after placement makes that connection.

The routing step took 2 hours 57 minutes. The flow's own route came clean
in 45 minutes, then the repair stage ran three rounds:

.. code-block:: text

   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 8 3 17 0 0 1 28
   route_eco: round 1, 89 nets changed
   route_eco: wires of 76593 nets removed, the route starts from the guides
   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 0 0 33 0 0 0 0
   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 0 0 17 0 0 0 0

Round 3 left the same counts as round 2, on the clock-gate pins of the
template (record r18), and the rounds now stop there.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r17
   * - setup slack, ``func`` at ss
     - +0.523 ns
     - +0.526 ns
   * - setup slack, shift and capture at ss
     - +7.303 ns
     - +7.338 ns
   * - hold slack at ff
     - +0.091 ns
     - +0.105 ns
   * - slew, capacitance misses
     - 8, 3
     - 0, 0
   * - antenna nets
     - 1
     - 0
   * - port skew at ss (``clk``)
     - 0.531 ns
     - 0.381 ns
   * - placed cells, cell area
     - 84,169, 672,248 um2
     - 84,348, 673,476 um2
   * - IR drop, power at tt
     - 0.39%, 164.6 mW
     - 0.39%, 164.7 mW
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

The project's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - r17
   * - scan shift, 8 chains
     - pass
   * - four-state reset
     - pass
   * - insertion delay ``clk``, ss / tt / ff
     - 4.238 (miss) / 2.361 / 1.556 ns
   * - insertion delay ``hclk``, ss / tt / ff
     - 1.083 / 0.613 / 0.414 ns
   * - hold buffers
     - 1.41% of cell area
   * - floorplan, outline and pins
     - pass, 45.97% starting utilization

Power and IR drop rest on the SRAMs' typical-only views and are estimates.
