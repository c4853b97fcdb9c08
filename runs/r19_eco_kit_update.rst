r19: kit-update ECO on the routed database of r15
=================================================

Run r19 was ``make eco`` of commit e609042 with the flow's results of run
r15 (``RESULTS_DIR`` set to that run's folder, ``ECO_DIR=build/ecodev``), at
7 threads beside run r17, from 20:58 to 22:59. Its sign-off with
``signoff/cfar_eco.toml`` read r15's final layout as the frozen start. Run
r15 is the r17 flow without the repair after detailed routing, so the ECO's
own repair rounds did that work too. Three earlier starts stopped:

.. list-table::
   :header-rows: 1

   * - start
     - stopped at
     - cause
     - fix
   * - 1
     - last check, ``u_ahb_bridge/_65_ is still sky130_fd_sc_hd__nand4_1``
     - ``replace_cell`` returns 0 and does nothing where the cell has no
       Liberty view, as banned cells have none in the update; the 5,828
       replacements had not been made
     - replacement in a session of its own with the installed kit's
       Liberty (``flow/eco_replace.tcl``); ``swapMaster`` there crashed the
       timer (``equivCellsArcs`` in ``inDbInstSwapMasterBefore``)
   * - 2
     - extraction before round 1, ODB-0390 (``order_wires failed: net
       coef\[2\], shorts to another term``)
     - the old wires touch other pins of the larger replacement cells
     - extraction of the database before the replacement, whose nets are
       the same
   * - 3
     - legalizer check, DPL-0033 (``sdfxtp_2`` over ``ANTENNA_7425``)
     - a locked router diode was taken as free space
     - the router's diodes are legalized with the replaced cells

The replacement: 3,350 sdfxtp_1 to sdfxtp_2, 1,597 four-input cells of
drive 1 to drive 2 (540 nand4, 356 o22ai, 257 a31oi, 235 o211ai and 209
others), 877 dlygate4sd3_1 to clkdlybuf4s50_1 and 4 dlymetal6s2s_1 to
buf_1, 5,828 in all. The same replacements in the synthesized netlist
(1,938 cells) give sign-off's reference, which the replacement script of
commit 41e9c21 wrote for this run after the ECO had ended.

.. code-block:: text

   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 8 3 55 0 0 28 28
   route_eco: round 1, 9408 nets changed
   route_eco: wires of 71661 nets removed, the route starts from the guides
   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 0 0 38 0 0 1 0
   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 0 0 17 0 0 0 0
   route_eco: round 3 left the same misses, so the repair stops

The first line is on r15's wires with the updated extraction rules. The
full route of round 1 went from 35,793 violations to none, and rounds 2
and 3 routed incrementally to none. After round 3 the stage's own
extraction read +0.81 ns of setup slack at ss and +0.10 ns of hold at ff.
Setup is better than r15's +0.52 ns, since the replaced cells have twice
the drive, although met1 to met3 carry 12% more capacitance.

Change count (``scripts/eco_changes.tcl``, start r15's final layout, end
r19's): 244 instances added (112 diodes, 109 hold delay buffers, 10 clock
repeaters, 4 port clock delay buffers, 9 repair buffers), none removed,
5,839 resized (the 5,828 replacements and 11 repair resizes). The count
that the ECO script wrote in this run (3,347 removed) was wrong: it read
bus-bracketed names from its list as Tcl lists, which dropped the
backslashes. The reading is fixed.

Own checks on r19's final layout: no banned instance among 464,207; hold
buffers 1.42% of cell area; floorplan, pins and the eight chains pass. The
floorplan check's chain trace now passes clock delay buffers, which stand
where delay gates were.

Sign-off of r19 with ``signoff/cfar_eco.toml`` (-D base and results on the
two runs' folders, not recorded):

.. code-block:: text

   SIGNOFF FAIL cfar_eco (not signed off): 28 passed; failed: frozen, electrical, record
   fail logic: 11119 changes: hold18256 (removed), hold18257 (removed), hold18258 (removed), hold18259 (removed), hold18260 (removed) and 11114 more
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3], scan_out[7]
   error run: runs/signoff.csv has no row for cfar_eco: run once with --record, and commit it

Setup slack is +0.805 ns in ``func`` at ss and +7.251 ns in shift and
capture, hold +0.101 ns at ff, IR drop 0.36% (6.56 mV), power 166.2 mW at
tt, with no DRC marker, LVS clean and no antenna net, all with the updated
Liberty and extraction rules. Equivalence with the replaced synthesized
netlist passes. The frozen check keeps ports, pins, pin order and outline,
and counts 132 cells added (diodes left out), none removed, 5,839 resized
and 1,099 moved. Its logic item reads hold18256, which is dlygate4sd3_1 at
the start and clkdlybuf4s50_1 at the end under the same name, as removed
logic: the start is read with the updated Liberty, where the banned cells
have no view. The item stands in the pending list as a fault of the
command, and ``scripts/eco_changes.tcl`` stands in for it. The scan outputs
are the signed-off layout's miss. Insertion delay of ``clk`` at ss is
4.399 ns (4.241 on r15), with 12% more capacitance on met1 to met3.
