r06: delay mapping through detailed placement
=============================================

Commit ed341a5 (delay mapping, LANES = 4, chain ends fixed) went through
the flow to detailed placement with 8 threads: synthesis 94 s, floorplan and
grid 55 s, global placement 1,437 s, resizing 41 s, detailed placement 51 s.
The block had 68,164 synthesized cells and 72,968 placed cells (38,318 taps
and nine macros aside, 579,726 um2 of cells). The die is 2544.72 x
1909.44 um with a core of 2524.48 x 1887.68 um, 46% starting utilization.
Timing is from scripts/placed_timing.tcl at ss_100C_1v60 with placement
parasitics, ideal clocks, 5% derates, the SRAMs' 10% derate and 0.35 ns
uncertainty (r06_slack.txt, r06_func_endpoints.txt).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode
     - worst setup slack, ns
     - total negative slack, ns
     - worst hold slack, ns
   * - func
     - +1.501
     - 0
     - -0.279
   * - shift
     - +7.481
     - 0
     - -0.279
   * - capture
     - -12.503
     - -12.503
     - -0.279

In func the ten worst endpoints are the coefficient registers of the
CLEAN lanes (+1.50 ns) and the third stage of the sorter (+1.62 to
+1.72 ns); the register slave on hclk has 6.7 ns to spare. The
qualifier no longer appears. Hold is not repaired before the clock tree.

The capture miss is the single path described in r05, from rst_n
through the test bypass to the register slave's synchronizer of the core
reset state, and stays open. The floorplan check passed on the placed
database (eight chains of 1,219 to 1,220 flip-flops on clk and 89 on
hclk, no chain ending on a flip-flop that takes data from the other
clock, 368,526 supply pins connected).

The placement packs the logic in the central band and the corridors, and
leaves the outer channels almost empty, so the write registers of the tile
store sit in the central band and their wires cross the macros' gaps to the
port-0 pins. Global routing has not been run, so congestion at the channel
mouths has not been read yet.
