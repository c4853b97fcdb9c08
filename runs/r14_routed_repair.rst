r14: global routing with margins, detailed routing, repair on the routed layout
================================================================================

Run r14 took the tree of run r13 (the r10 placement) through global routing
with the hook of commit 607f962, and then through detailed routing and the
repair stage after it (``flow/route_eco.tcl``). It did not reach fill or
GDS, and it was not signed off.

Global routing
--------------

.. code-block:: text

   Total          2127971        651093           30.60%             1 /  2 /  5
   [INFO RSZ-0034] Found 6532 slew violations.
   [INFO RSZ-0036] Found 177 capacitance violations.
   [INFO RSZ-0038] Inserted 1230 buffers in 718 nets.
   global_route_post: 169 clock nets with slow or early pins, 384 repeaters
   [INFO RSZ-0032] Inserted 139 hold buffers.
   [INFO ANT-0002] Found 1 net violations.

The step took 91 minutes, most of it in repair. Its five overflows lie in
the routing cells of SRAM edge pins at y = 483 to 490 um, which the flow
allows. Run r15, from its own placement, had none.

Detailed routing stopped before its first pass:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

The incremental reroutes of repair and diode insertion had marked 90,500
guides of 5,009 nets as congested, and the router refuses such guides even
when the session allows congestion. ``flow/detail_route_pre.tcl`` now
writes them again without the mark. The route then went from 36,381
violations to none in eight passes, and five rounds of diodes followed
(83 minutes).

Repair after detailed routing
-----------------------------

The stage stopped at once in the flow, because the routing step's session
drops ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``. The padding now has a name of
its own, and the stage was run on the saved database of the step.
Extraction before the first round:

.. code-block:: text

   u_candidate_table/_19296_/A1            1.00    1.51   -0.51 (VIOLATED)
   u_tile_store/g_half[1].g_bank[1].u_sram/u_macro/dout1[16]    0.03    0.13   -0.10 (VIOLATED)
   worst slack max 0.77
   worst slack min 0.08
   port registers: mean clk arrival 3.259 ns at ss, 19 registers over 0.4 ns early
   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 31 10 0 0 0 1 19

The first round resized 7 cells, added 49 buffers, 4 hold buffers and the
port delay buffers, and rewired 118 nets. After extraction it left:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after round 1
   * - slew over 1.0 ns at ss
     - 31
     - 0
   * - capacitance (SRAM outputs)
     - 10
     - 3, up to 130 fF
   * - clock pins over 0.18 ns at ss
     - 0
     - 8
   * - port registers over 0.4 ns early
     - 19
     - 0
   * - antenna nets
     - 1
     - 0
   * - setup / hold, ns
     - +0.77 / +0.08
     - +0.43 / +0.10

The three SRAM outputs had not been repaired at all. They now get a buffer
beside the pin that takes every load of the net.

The routes of the round did not come clean. The router first stopped on
a pin with no access point, on a reset net that the repair had not
touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cfar_regs/framing_errors\[18\]$_DFF_PN0_/RESET_B does not have access point

With that net's wires removed it ran, but 48 violations stayed through 60
passes. With the SRAM output buffers added and the nets of every violation
left routed again twice, 43 stayed (32 met1 shorts, 11 spacing misses).
Most are shorts between pins of new cells by the SRAM edges (y = 496 to
507 um) and wires there. Eight are spacing misses of the clock trunks
beside the pin and of a few clock repeaters against the rails, on nets that
the repair had not touched. Rerouting the nets named in them changed
nothing, so the cause lies in where the new cells stand or in how the
router takes the trunks' rule in an incremental route. It was not found.

An incremental route of the same database with no change at all (3 passes,
``detailed_route -droute_end_iter 3``) found 8 spacing misses at once, 7 on
met1 and 1 on li1, where the full route had ended with none. It cleared
them in its last pass. Their places were not written, so it is not known
whether they are the misses on the trunks. It shows that an incremental
route reads the full route's wires with misses that the full route did not
report.

The stage therefore stays out of the flow (``make route-repair`` runs it
on a routed database), and the misses of run r15 stay open. The next
attempt removes every wire after the repair and routes the whole block
again from the guides, as a plain detailed route does.
