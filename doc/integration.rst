Integration notes
=================

The block is a flat hard macro for the receiver's top level. It is placed
between the range-Doppler processor (west) and the tracking DSP (east), with
its register port facing the fabric to the south.

Views
-----

``make handoff`` writes the hand-off views of the final layout into
``build/cfar/handoff``. They are the GDS with fill, a LEF abstract, the
netlist with scan (``cfar_top.v``), the same netlist with supply
connections and every physical cell (``cfar_top.pg.v``), and the SDC of each
mode with the common file under ``constraints/``. Liberty and SPEF are
written for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

The LEF has the signal pins at the die edge on met2 (south) and met3 (west
and east), and ``VDD`` and ``VSS`` on the met5 straps. Every layer from li1
to met5 is blocked over the block, apart from the pins and a band of
10.6 um along the north edge that holds no shape.

Each corner's SPEF is extracted with the kit's maximum, nominal or minimum
RC rules, paired with the slow, typical and fast corner as in sign-off. Its
Liberty view is written in an openroad session that holds only that
corner's libraries, because with several corners loaded the fast view
takes the slow clock-to-output. The views are written from the ``func``
constraints without the port drivers, so that the top's own drivers are
not counted twice, and they carry no derate. They list ``VDD`` and ``VSS``
as inputs without timing. The SDC files read ``/opt/signoff/sdc.tcl`` for
the port budgets.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - port
     - frequency
     - notes
   * - ``clk``
     - 82 MHz
     - core clock, enters at the south centre; insertion delay at most
       3.5 ns at every corner, to balance with the neighbours
   * - ``hclk``
     - 50 MHz
     - fabric clock, asynchronous to ``clk``; insertion delay at most 3.5 ns
   * - ``rst_n``
     - async
     - asserted asynchronously, synchronized inside; minimum length 8
       cycles of each clock
   * - ``hresetn``
     - ``hclk``
     - must be released synchronously to ``hclk``, as AMBA requires; timed
       as an ``hclk`` input; minimum length 8 cycles of each clock

Port budgets are counted from the mean clock arrival at the registers: 5.5 ns
outside the block on the map stream, 4.9 ns on the detection stream and
10 ns on AHB-Lite, with a driver of sky130_fd_sc_hd__buf_2 and a load of
15 fF.

Test
----

Scan has eight chains: seven on ``clk`` and one on ``hclk``, with inputs
``scan_in[7:0]`` and outputs ``scan_out[7:0]``. ``scan_en`` is also the test
enable of every clock gate. ``test_mode`` bypasses the core reset
synchronizer. Both clocks run at 25 MHz in the scan modes.

Each capture cycle must pulse only ``clk`` or only ``hclk``, never both.
The crossings between the two clocks carry no hold check, and the ``hclk``
tree is much shorter than the die-wide ``clk`` tree, so a capture that
pulses both could race at the register slave's handshake.

Power
-----

The supply ports are ``VDD`` and ``VSS``, which also feed the SRAMs'
``vccd1`` and ``vssd1``. The block's grid runs on met4 (vertical) and met5
(horizontal), and the chip's grid feeds it where the straps end on the
block's boundary. Static IR drop is held to 3% of the supply inside the
block, with 10 mW in each SRAM, and the chip's own drop adds to it.

Estimates
---------

The SRAM macros have typical timing views only. Sign-off derates them by
10%, and every timing figure that depends on them is an estimate.
