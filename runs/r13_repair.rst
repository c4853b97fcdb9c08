r13: repair with margins after global routing
=============================================

Run r13 took the r10 placement through the tree and global routing with
the flow of commit b7133e2, which repairs after global routing what
extraction showed in r11 (record r11). It stopped in the project's hook
after global routing and reached neither detailed routing nor sign-off.

.. code-block:: text

   Total          2127971        651093           30.60%             1 /  2 /  5
   [INFO RSZ-0034] Found 6532 slew violations.
   [INFO RSZ-0036] Found 177 capacitance violations.
   [INFO RSZ-0039] Resized 6207 instances.
   [INFO RSZ-0038] Inserted 1230 buffers in 718 nets.
   [INFO RSZ-0046] Found 56 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 57 hold buffers.
   global_route_post: 169 clock nets with slow or early pins, 384 repeaters
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

With half the slew and capacitance limits kept in hand, repair found 6,532
slew and 177 capacitance violations where r10's repair with no margin had
found almost none, and it took about 80 minutes at 8 threads, against a few
minutes before. The tree of this run (clusters of 20 within 80 um, the
reworked trunks) gave 3.776 ns of ``clk`` insertion at ss after the tree,
with placement parasitics. The hook then placed 384 clock repeaters on 169
nets, and stopped: it estimated parasitics from global routes while the
incremental route of the new nets was still open. The trial of the hook
before the run had replaced that estimate with one from placement, which
hid the fault.

Global routing also left 5 overflows (r10: none), which it was allowed to
pass. They were not read before the stop. Detailed routing refuses guides
in congested cells, so they must be gone before it starts.

The estimate inside the incremental route was removed. The hook was then
run alone on the global-routing database of r12, with a full global route
and a legalization ahead of it as in the flow. It ran to the end: 664
repeaters on 322 clock nets (r12's tree has clusters of 30 within 120 um),
276 hold buffers, and five rounds of diodes that left one antenna net.
Nothing was routed in detail from it.
