r10: spread placement, first routed layout
==========================================

Run r10 placed the frozen netlist again with the flow of commit ace5fb3
and took it to GDS. It changed two placement settings only: a target
density of 0.40 in place of 0.50, and one free site on each side of every
cell in global and detailed placement.

Cause
-----

In r08 and r09 the placer packed the logic into one block in the middle of
the core and left the outer channels almost empty (picture of r09). A
count of the standard-cell area in 40 um bins of the r09 database after
global routing gave the reason for the shorts that detailed routing could
not clear:

.. list-table::
   :header-rows: 1

   * - bins of 40 um
     - r09 (0.50, after global routing)
     - r10 (0.40 and padding, after the tree)
   * - densest bin
     - 73%
     - 56%
   * - bins over 60%
     - 39
     - 0
   * - bins over 50%
     - 237
     - 10

Global and detailed routing
---------------------------

.. code-block:: text

   met1            256163        133271           52.03%             0 /  0 /  0
   met2            837530        266942           31.87%             0 /  0 /  0
   met3            620601        213770           34.45%             0 /  0 /  0
   met4            413671         29577            7.15%             0 /  0 /  0
   Total          2127965        643560           30.24%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 37170.
   [INFO DRT-0199]   Number of violations = 12028.
   [INFO DRT-0199]   Number of violations = 10155.
   [INFO DRT-0199]   Number of violations = 605.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 0.
   Took 2509 seconds: detailed_route ...

Global routing took 8 minutes (r09: 14) with no overflow, and repair after
it left a worst setup slack of +0.004 ns with estimated parasitics.
Detailed routing ended without a violation after six passes in 42 minutes
with 4.54 m of wire (met1 1.13 m, met2 1.85 m, met3 1.36 m, met4 0.19 m).
The router then found 168 antenna violations on its own wires, and five
rounds of diode insertion and rerouting (15, 4, 2, 2 and 0 nets left) took
them to none.

.. list-table::
   :header-rows: 1

   * - run
     - first pass
     - third pass
     - end
   * - r08
     - 64,100
     - 39,327
     - stopped
   * - r09
     - 46,280
     - not reached
     - stopped
   * - r10
     - 37,170
     - 10,155
     - 0 after six passes

Cost
----

The spread logic made the gated register banks wider, and the tree builder
gave them one more heavily loaded level. Insertion delay on ``clk`` at
the slow corner rose from 3.521 ns (r09) to 4.011 ns after the tree, at the
sorter's gated bank. The clock trunks were then reworked on the r10
placement (commit b56539f): a buffer beside the pin, the quadrant trunks
as the roots of the tree builder's levels with the trunk buffers held
beside the pin, and clusters of 30 within 120 um. Trials of the tree
alone, from the r10 placement:

.. list-table::
   :header-rows: 1

   * - tree
     - worst ``clk`` latency at ss
     - at
   * - r10 as run (clusters of 20 within 80 um)
     - 4.011 ns
     - sorter bank
   * - clusters of 30 within 120 um
     - 3.808 ns
     - window former, quadrant tree
   * - the same and a buffer beside the pin
     - 3.647 ns
     - window former, quadrant tree
   * - the same, trunk nets as roots (moved by the tree builder)
     - 4.946 ns
     - candidate table; the trunk buffers were moved to the middle of their
       sinks and the pin buffer drove 0.89 pF
   * - the same, trunk buffers held beside the pin (commit b56539f)
     - 3.685 ns
     - candidate table bank

The three gated banks now set the figure: 3.685 ns (candidate table),
3.652 ns (sorter) and 3.527 ns (CLEAN lanes), against 3.29 to 3.53 ns for
the quadrant trees. Each has four levels of the tree builder below its
gate. Run r12 took this tree through detailed routing.
