r16: repair on the routed layout, trials on r11
================================================

Run r16 is four trials of the repair stage after detailed routing
(``flow/route_eco.tcl``), each on the routed database of run r11 before
fill (``5_2_route.odb``, commit ace5fb3), at 4 or 6 threads. The stage
extracts the layout, repairs slew, capacitance, clock-pin slew and hold,
legalizes the new and resized cells with every other cell locked, removes
the wires of the changed nets and routes them again. The first figures
after extraction equal sign-off's for r11:

.. code-block:: text

   ANTENNA_1671/DIODE                      1.00    1.50   -0.50 (VIOLATED)
   u_tile_store/g_half[1].g_bank[1].u_sram/u_macro/dout1[20]    0.03    0.07   -0.04 (VIOLATED)
   worst slack max 0.34
   worst slack min 0.13
   route_eco: slew, capacitance, clock-pin slew, setup and hold misses: 1495 8 1362 0 0

Sign-off counted 1,495 slew and 8 capacitance misses in r11, with +0.342
and +0.129 ns of setup and hold slack.

Trial a stopped in the legalizer's check, on 338 padding misses of diodes
that the router's antenna rounds had placed without the padding. The
check now runs with the padding removed once the new cells are placed.

Trial b stopped at the start of detailed routing:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(520.27, 484.5) end=(520.26, 487.9), layer met4 on net clk_sram_6_leaf_out

The same error had stopped the repair tried after run r10, on nets that the
repair had not touched. The router's own wire there has a 10 nm jog
(``( 520270 484500 ) ( * 487900 )`` then ``( 520260 487900 ) ( 520270 * )``).
Extraction in the same session rewrites every wire as one path, and the
router then reads the jog as a diagonal. Extraction now runs in a session
of its own, on a copy of the database, and only its SPEF is read back.

Trial c routed to the end. Detailed routing of 1,659 rewired nets went
from 11,668 violations to none in eight passes (15 minutes at 4 threads),
and three rounds of diodes left no antenna net. After extraction, 17 clock
pins were still over 0.18 ns at ss (1,362 before), but 179 pins were over
the slew limit, up to 4.43 ns, behind new long-wire buffers of the repair
(``wire19440/X`` at 0.24 pF against 0.08), and hold was -0.08 ns. The
repair had no estimate for the nets that it built, since only the SPEF
gave parasitics (EST-0027), and took them as bare pins. Placement
estimates now stand under the SPEF, so that changed nets get one. In a
session with both, the repair found 649 slew and 31 capacitance misses
where it had found 663 and 32, and no EST-0027.

Trial d ran the stage in rounds, with the estimates. Round 1 rewired
1,831 nets and routed them clean (11,660 violations to none), and the
router then stopped on the reroute of the first diodes:

.. code-block:: text

   [INFO GRT-0015] Inserted 115 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The incremental reroute of diode insertion marks its guides congested,
which run r14 met in the flow too. Every detailed route of the stage now
follows ``flow/detail_route_pre.tcl``, which allows the congestion and
writes those guides again without the mark.

The stage was not run again on r11 after trial d. Its later form ran on the
routed database of run r14 (record r14).

.. list-table::
   :header-rows: 1

   * - trial
     - stopped at
     - cause
     - fix
   * - a
     - legalizer check (DPL-0033)
     - padding misses of the router's diodes
     - check without padding
   * - b
     - detailed route (DRT-1010)
     - extraction rewrote wires in the session
     - extraction in a session of its own
   * - c
     - end; 179 slew misses up to 4.43 ns, hold -0.08 ns
     - repair took new nets as bare pins (EST-0027)
     - placement estimates under the SPEF, repair in rounds
   * - d
     - detailed route after diodes (DRT-0352)
     - congestion mark on rerouted guides
     - guides written again before each route
