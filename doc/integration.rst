Integration notes
=================

``cfar_top`` is a flat hard macro of 2544.72 x 1909.44 um on sky130hd with
nine sky130_sram_1kbyte_1rw1r_32x256_8 macros inside. It is placed between
the range-Doppler processor (west) and the tracking DSP (east), with its
register port, clocks, resets and scan ports facing the fabric to the
south. Its ports and their behaviour are specified in the interface
document. Figures below come from run r40 (commit cd768b2, the present
design), unless another run is named, and its hand-off views read back 14
of 14. Versions 1.0 and 1.1 (runs r30 and r32) have the same outline, pins
and ports.

Views
-----

``make handoff`` writes the views of the signed-off layout into
``build/cfar/handoff``, and ``make eco-handoff`` those of the kit-update ECO
into ``build/cfar_eco/handoff``, with the updated cell views and extraction
rules.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``cfar_top.gds``
     - layout with fill and the SRAMs' own layout, boundary on 235/4, pin
       labels on the pins' metal (datatype 5)
   * - ``cfar_top.lef``
     - abstract (below)
   * - ``cfar_top.v``
     - netlist with scan, without supplies, fill, tap or decap cells; the
       antenna diodes stay in, since the parasitics end on their pins
   * - ``cfar_top.pg.v``
     - netlist with ``VDD`` and ``VSS`` and every physical cell
   * - ``cfar_top_CORNER.lib``
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``cfar_top_CORNER.spef``
     - parasitics at the same corners, extracted with the kit's maximum,
       nominal and minimum RC rules
   * - ``cfar_top_MODE.sdc``
     - constraints of ``func``, ``shift`` and ``capture``
   * - ``cfar_top_eco_changes.txt``
     - ECO only: instances added, removed and resized against the
       signed-off layout, and the macros' places

The abstract has the signal pins at the die edge on met2 (south) and met3
(west and east). ``VDD`` and ``VSS`` are pins on the grid's met4 and met5
straps. Every signal layer from met1 to met4 is obstructed over the whole
block, cut out exactly at the pins, and met5 holds only the supply pins.
li1 is not obstructed, because the platform routes from met1 up. The
abstract has no antenna values, so the chip's antenna check does not see
the nets inside the block.

Each timing model is written in an openroad session that holds only its
own corner's libraries, because with several corners loaded the fast model
takes the slow clock-to-output. The models hold the ``func`` mode, without
port drivers and without derates, and carry the latency of each clock's
tree as its clock tree path (see Clocks). ``scan_en`` and ``test_mode``
have no arc in them, since ``func`` holds both low. ``hwdata[31:27]`` and
``htrans[0]`` have none either, because no cell reads them.

The SDC files stand alone. They are written by the tool from the
sign-off constraints on the final layout, with propagated clocks, the
uncertainties, the 5% derates and the SRAMs' 10%, the port drivers and
loads, and the exceptions. The port delays name their reference register
(see Port budgets).

``make handoff-readback`` reads every view back as chip integration does,
each check in an openroad session of its own. It places the abstract with
its timing model in a test top at each corner, links the netlist with the
parasitics and each mode's SDC at each corner, links the netlist with
supplies, and compares the GDS with the abstract. It fails on a missing or
empty file, a warning while reading, a pin that is missing or unconnected,
a pin without a timing arc, a loaded net without parasitics or an
unconstrained endpoint. ``make eco-handoff-readback`` does the same for the
ECO.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - clock
     - frequency
     - insertion delay, ss / tt / ff
     - notes
   * - ``clk``
     - 82 MHz
     - 2.999 / 1.725 / 1.183 ns
     - core clock, enters at the south centre
   * - ``hclk``
     - 50 MHz
     - 1.074 / 0.607 / 0.412 ns
     - fabric clock, asynchronous to ``clk``

Insertion delay is the largest latency from the port to a register or
SRAM clock pin, with the 5% late derate, measured by
``scripts/insertion_delay.tcl`` on sign-off's parasitics of run r40, the
larger of the rising and falling edges. The target is 3.5 ns on each clock
at every corner, and both clocks meet it. The timing models of run r40
(``make handoff``) give the spread of the tree as their clock tree path,
without derate and with an ideal edge at the port, for the rising edge:
``clk`` from 1.699 to 2.615 ns at ss, 0.975 to 1.487 ns at tt and 0.666
to 0.995 ns at ff, and ``hclk`` from 0.609 to 0.841, 0.350 to 0.481 and
0.240 to 0.329 ns. The chip's clock tree must
deliver the neighbours' clocks with the block's insertion delay, because
the port budgets count from the block's registers.

On the kit-update ECO's layout of run r40, with the updated extraction
rules, the insertion delay is 3.061 / 1.757 / 1.202 ns for ``clk`` and
1.094 / 0.619 / 0.420 ns for ``hclk`` at ss / tt / ff, and the port skew
of ``clk`` 0.451 ns at ss in ``func``. A chip built with the updated kit balances
against these figures.

Port budgets
------------

Every input and output delay counts from the clock edge at one register of
the block whose latency is nearest the mean of its tree at every corner.
In run r40 these are ``u_clean_engine/g_lane[0].product_sum[15]$_DFF_P_/CLK``
for ``clk`` and ``u_ahb_bridge/req_wdata[1]$_DFFE_PP_/CLK`` for ``hclk``, named
in the hand-off SDC by ``-reference_pin``. The delays below are the time taken
outside the block, with 0 ns as the hold budget.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - ports
     - clock
     - delay
     - notes
   * - ``s_axis_map_*``
     - ``clk``
     - 5.5 ns
     - inputs and ``tready``
   * - ``m_axis_det_*``
     - ``clk``
     - 4.9 ns
     - outputs and ``tready``
   * - AHB-Lite, ``irq``, ``hresetn``
     - ``hclk``
     - 10 ns
     -
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 6.0975 ns
     - half the period in ``func``
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 10 ns
     - half the period in ``func``
   * - ``scan_en``, ``test_mode``
     - both
     - 6.0975 and 10 ns
     - held low in ``func``
   * - ``rst_n``
     -
     - 10 ns
     - maximum delay from the port, without clock latency, no hold check
   * - every port in ``shift`` and ``capture``
     - ``clk`` or ``hclk``
     - 20 ns
     - half the 40 ns period

Every input is driven by a sky130_fd_sc_hd__buf_2 and every output loaded
with 15 fF. Uncertainty is 0.35 ns for setup and 0.05 ns for hold. The
crossings between ``clk`` and ``hclk`` inside the block are bounded at
10 ns without clock latency and have no hold check.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - reset
     - minimum length
     - release
   * - ``rst_n``
     - 8 cycles of ``clk`` and 8 of ``hclk``
     - asynchronous, through a two-stage synchronizer on ``clk``
   * - ``hresetn``
     - 8 cycles of ``clk`` and 8 of ``hclk``
     - synchronous to ``hclk``, timed as an ``hclk`` input
   * - both
     - the longer of the two
     -

Both resets are active low and asserted asynchronously. The minimum
lengths let each domain see the other's reset through the handshake
between them, and what each reset does is given in the interface document
(Resets).

Test
----

Every flip-flop is a scan flip-flop in eight chains, seven on ``clk`` with
1,263 to 1,264 flip-flops each (``scan_in[6:0]`` to ``scan_out[6:0]``) and
one on ``hclk`` with 93 (``scan_in[7]`` to ``scan_out[7]``), 8,939 in all
in run r40, the spare flip-flops included. Every scan output has a port
buffer of its own, 14.2 to 28.9 um from its pin in run r40.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 82 MHz, ``hclk`` 50 MHz
   * - ``shift``
     - 1
     - 1
     - 25 MHz on both, ``rst_n`` and ``hresetn`` held high
   * - ``capture``
     - 0
     - 1
     - 25 MHz, one clock pulsed for each capture

Patterns must follow these rules:

- Each capture pulses only ``clk`` or only ``hclk``, never both. The
  crossings carry no hold check, and the ``hclk`` tree is much shorter than
  the die-wide ``clk`` tree, so a capture on both could race at the
  register slave's handshake.
- ``scan_en`` is also the test enable of every clock gate, so the gated
  registers shift with the others.
- ``scan_en`` is held steady for one full test clock period with no clock
  pulse before each capture and before the shift that follows it. No mode
  times its change. On run r27 it reached the latest scan enable pin
  8.18 ns at ss after the port, through the block's scan enable tree.
- ``test_mode`` bypasses the core reset synchronizer, so ``rst_n`` reaches
  every core flip-flop directly and must stay high during shift.
- ``hresetn`` is the asynchronous reset of the ``hclk`` chain's flip-flops
  (the bridge's state and answer registers and the acknowledge and
  interrupt synchronizers), so it must stay high during shift too.
- A load takes 1,220 shift cycles. The ``hclk`` chain is full after 89.

Power
-----

The supply pins are ``VDD`` and ``VSS``, which also feed the SRAMs'
``vccd1`` and ``vssd1``. The grid has met1 rails, met4 straps running north
to south at a pitch of 27.14 um (93 for each net, broken over the SRAMs)
and met5 straps running west to east at a pitch of 27.2 um (69 for each
net), all 1.6 um wide, and the straps of both layers are pins of the
abstract. Every met5 strap reaches the west and east edges, where the
chip's grid feeds the block.

Static IR drop inside the block is held to 3% of the supply on each rail,
with 10 mW in each SRAM and fed at the met5 strap ends on the west and east
edges. Run r40 read 0.43% (7.69 mV). The chip's drop up to the block's
edge adds to the block's own, so the chip's limit must be shared between
the two levels. Power on the sustained workload was 178.2 mW at tt,
118.4 mW of it in the SRAMs and 31.6 mW in the clock (run r40).

Estimates
---------

The SRAM macros have typical timing views only, at 1.8 V and 25 C, and
stand in every corner, both in sign-off and in the timing models. Sign-off
derates them by 10%. Every figure that rests on them is an estimate, among
them the paths through the SRAMs, the power and the IR drop.

Pin positions
-------------

The table is generated from the abstract by ``scripts/pin_table.tcl``
(``tclsh scripts/pin_table.tcl build/cfar/handoff/cfar_top.lef doc/integration.rst``).
It gives the centre of each signal pin in um from the block's lower-left
corner. The pins are 0.28 x 2.00 um on met2 and 2.00 x 0.30 um on met3, at the die edge.

.. csv-table::
   :header: pin, direction, edge, layer, x, y
   :widths: 34 14 12 12 14 14

   s_axis_map_tdata[0], input, west, met3, 1.000, 859.860
   s_axis_map_tdata[1], input, west, met3, 1.000, 865.300
   s_axis_map_tdata[2], input, west, met3, 1.000, 870.740
   s_axis_map_tdata[3], input, west, met3, 1.000, 876.180
   s_axis_map_tdata[4], input, west, met3, 1.000, 881.620
   s_axis_map_tdata[5], input, west, met3, 1.000, 887.060
   s_axis_map_tdata[6], input, west, met3, 1.000, 892.500
   s_axis_map_tdata[7], input, west, met3, 1.000, 897.940
   s_axis_map_tdata[8], input, west, met3, 1.000, 903.380
   s_axis_map_tdata[9], input, west, met3, 1.000, 908.820
   s_axis_map_tdata[10], input, west, met3, 1.000, 914.260
   s_axis_map_tdata[11], input, west, met3, 1.000, 919.700
   s_axis_map_tdata[12], input, west, met3, 1.000, 925.140
   s_axis_map_tdata[13], input, west, met3, 1.000, 930.580
   s_axis_map_tdata[14], input, west, met3, 1.000, 936.020
   s_axis_map_tdata[15], input, west, met3, 1.000, 941.460
   s_axis_map_tdata[16], input, west, met3, 1.000, 946.900
   s_axis_map_tdata[17], input, west, met3, 1.000, 952.340
   s_axis_map_tdata[18], input, west, met3, 1.000, 957.780
   s_axis_map_tdata[19], input, west, met3, 1.000, 963.220
   s_axis_map_tdata[20], input, west, met3, 1.000, 968.660
   s_axis_map_tdata[21], input, west, met3, 1.000, 974.100
   s_axis_map_tdata[22], input, west, met3, 1.000, 979.540
   s_axis_map_tdata[23], input, west, met3, 1.000, 984.980
   s_axis_map_tdata[24], input, west, met3, 1.000, 990.420
   s_axis_map_tdata[25], input, west, met3, 1.000, 995.860
   s_axis_map_tdata[26], input, west, met3, 1.000, 1001.300
   s_axis_map_tdata[27], input, west, met3, 1.000, 1006.740
   s_axis_map_tdata[28], input, west, met3, 1.000, 1012.180
   s_axis_map_tdata[29], input, west, met3, 1.000, 1017.620
   s_axis_map_tdata[30], input, west, met3, 1.000, 1023.060
   s_axis_map_tdata[31], input, west, met3, 1.000, 1028.500
   s_axis_map_tvalid, input, west, met3, 1.000, 1033.940
   s_axis_map_tlast, input, west, met3, 1.000, 1039.380
   s_axis_map_tuser, input, west, met3, 1.000, 1044.820
   s_axis_map_tready, output, west, met3, 1.000, 1050.260
   scan_in[0], input, south, met2, 1095.490, 1.000
   scan_in[1], input, south, met2, 1098.250, 1.000
   scan_in[2], input, south, met2, 1101.010, 1.000
   scan_in[3], input, south, met2, 1103.770, 1.000
   scan_in[4], input, south, met2, 1106.530, 1.000
   scan_in[5], input, south, met2, 1109.290, 1.000
   scan_in[6], input, south, met2, 1112.050, 1.000
   scan_in[7], input, south, met2, 1114.810, 1.000
   scan_en, input, south, met2, 1117.570, 1.000
   test_mode, input, south, met2, 1120.330, 1.000
   hsel, input, south, met2, 1123.090, 1.000
   hwrite, input, south, met2, 1125.850, 1.000
   htrans[0], input, south, met2, 1128.610, 1.000
   htrans[1], input, south, met2, 1131.370, 1.000
   hsize[0], input, south, met2, 1134.130, 1.000
   hsize[1], input, south, met2, 1136.890, 1.000
   hsize[2], input, south, met2, 1139.650, 1.000
   haddr[0], input, south, met2, 1142.410, 1.000
   haddr[1], input, south, met2, 1145.170, 1.000
   haddr[2], input, south, met2, 1147.930, 1.000
   haddr[3], input, south, met2, 1150.690, 1.000
   haddr[4], input, south, met2, 1153.450, 1.000
   haddr[5], input, south, met2, 1156.210, 1.000
   haddr[6], input, south, met2, 1158.970, 1.000
   haddr[7], input, south, met2, 1161.730, 1.000
   haddr[8], input, south, met2, 1164.490, 1.000
   haddr[9], input, south, met2, 1167.250, 1.000
   haddr[10], input, south, met2, 1170.010, 1.000
   haddr[11], input, south, met2, 1172.770, 1.000
   hwdata[0], input, south, met2, 1175.530, 1.000
   hwdata[1], input, south, met2, 1178.290, 1.000
   hwdata[2], input, south, met2, 1181.050, 1.000
   hwdata[3], input, south, met2, 1183.810, 1.000
   hwdata[4], input, south, met2, 1186.570, 1.000
   hwdata[5], input, south, met2, 1189.330, 1.000
   hwdata[6], input, south, met2, 1192.090, 1.000
   hwdata[7], input, south, met2, 1194.850, 1.000
   hwdata[8], input, south, met2, 1197.610, 1.000
   hwdata[9], input, south, met2, 1200.370, 1.000
   hwdata[10], input, south, met2, 1203.130, 1.000
   hwdata[11], input, south, met2, 1205.890, 1.000
   hwdata[12], input, south, met2, 1208.650, 1.000
   hwdata[13], input, south, met2, 1211.410, 1.000
   hwdata[14], input, south, met2, 1214.170, 1.000
   hwdata[15], input, south, met2, 1216.930, 1.000
   hwdata[16], input, south, met2, 1219.690, 1.000
   hwdata[17], input, south, met2, 1222.450, 1.000
   hwdata[18], input, south, met2, 1225.210, 1.000
   hwdata[19], input, south, met2, 1227.970, 1.000
   hwdata[20], input, south, met2, 1230.730, 1.000
   hwdata[21], input, south, met2, 1233.490, 1.000
   hwdata[22], input, south, met2, 1236.250, 1.000
   hwdata[23], input, south, met2, 1239.010, 1.000
   hwdata[24], input, south, met2, 1241.770, 1.000
   hwdata[25], input, south, met2, 1244.530, 1.000
   hwdata[26], input, south, met2, 1247.290, 1.000
   hwdata[27], input, south, met2, 1250.050, 1.000
   hwdata[28], input, south, met2, 1252.810, 1.000
   hwdata[29], input, south, met2, 1255.570, 1.000
   hwdata[30], input, south, met2, 1258.330, 1.000
   hwdata[31], input, south, met2, 1261.090, 1.000
   hready, input, south, met2, 1263.850, 1.000
   hresetn, input, south, met2, 1266.610, 1.000
   hclk, input, south, met2, 1269.370, 1.000
   clk, input, south, met2, 1272.130, 1.000
   rst_n, input, south, met2, 1274.890, 1.000
   hreadyout, output, south, met2, 1277.650, 1.000
   hresp, output, south, met2, 1280.410, 1.000
   hrdata[0], output, south, met2, 1283.170, 1.000
   hrdata[1], output, south, met2, 1285.930, 1.000
   hrdata[2], output, south, met2, 1288.690, 1.000
   hrdata[3], output, south, met2, 1291.450, 1.000
   hrdata[4], output, south, met2, 1294.210, 1.000
   hrdata[5], output, south, met2, 1296.970, 1.000
   hrdata[6], output, south, met2, 1299.730, 1.000
   hrdata[7], output, south, met2, 1302.490, 1.000
   hrdata[8], output, south, met2, 1305.250, 1.000
   hrdata[9], output, south, met2, 1308.010, 1.000
   hrdata[10], output, south, met2, 1310.770, 1.000
   hrdata[11], output, south, met2, 1313.530, 1.000
   hrdata[12], output, south, met2, 1316.290, 1.000
   hrdata[13], output, south, met2, 1319.050, 1.000
   hrdata[14], output, south, met2, 1321.810, 1.000
   hrdata[15], output, south, met2, 1324.570, 1.000
   hrdata[16], output, south, met2, 1327.330, 1.000
   hrdata[17], output, south, met2, 1330.090, 1.000
   hrdata[18], output, south, met2, 1332.850, 1.000
   hrdata[19], output, south, met2, 1335.610, 1.000
   hrdata[20], output, south, met2, 1338.370, 1.000
   hrdata[21], output, south, met2, 1341.130, 1.000
   hrdata[22], output, south, met2, 1343.890, 1.000
   hrdata[23], output, south, met2, 1346.650, 1.000
   hrdata[24], output, south, met2, 1349.410, 1.000
   hrdata[25], output, south, met2, 1352.170, 1.000
   hrdata[26], output, south, met2, 1354.930, 1.000
   hrdata[27], output, south, met2, 1357.690, 1.000
   hrdata[28], output, south, met2, 1360.450, 1.000
   hrdata[29], output, south, met2, 1363.210, 1.000
   hrdata[30], output, south, met2, 1365.970, 1.000
   hrdata[31], output, south, met2, 1368.730, 1.000
   irq, output, south, met2, 1371.490, 1.000
   scan_out[0], output, south, met2, 1374.250, 1.000
   scan_out[1], output, south, met2, 1377.010, 1.000
   scan_out[2], output, south, met2, 1379.770, 1.000
   scan_out[3], output, south, met2, 1382.530, 1.000
   scan_out[4], output, south, met2, 1385.290, 1.000
   scan_out[5], output, south, met2, 1388.050, 1.000
   scan_out[6], output, south, met2, 1390.810, 1.000
   scan_out[7], output, south, met2, 1393.570, 1.000
   m_axis_det_tdata[0], output, east, met3, 2543.720, 820.420
   m_axis_det_tdata[1], output, east, met3, 2543.720, 824.500
   m_axis_det_tdata[2], output, east, met3, 2543.720, 828.580
   m_axis_det_tdata[3], output, east, met3, 2543.720, 832.660
   m_axis_det_tdata[4], output, east, met3, 2543.720, 836.740
   m_axis_det_tdata[5], output, east, met3, 2543.720, 840.820
   m_axis_det_tdata[6], output, east, met3, 2543.720, 844.900
   m_axis_det_tdata[7], output, east, met3, 2543.720, 848.980
   m_axis_det_tdata[8], output, east, met3, 2543.720, 853.060
   m_axis_det_tdata[9], output, east, met3, 2543.720, 857.140
   m_axis_det_tdata[10], output, east, met3, 2543.720, 861.220
   m_axis_det_tdata[11], output, east, met3, 2543.720, 865.300
   m_axis_det_tdata[12], output, east, met3, 2543.720, 869.380
   m_axis_det_tdata[13], output, east, met3, 2543.720, 873.460
   m_axis_det_tdata[14], output, east, met3, 2543.720, 877.540
   m_axis_det_tdata[15], output, east, met3, 2543.720, 881.620
   m_axis_det_tdata[16], output, east, met3, 2543.720, 885.700
   m_axis_det_tdata[17], output, east, met3, 2543.720, 889.780
   m_axis_det_tdata[18], output, east, met3, 2543.720, 893.860
   m_axis_det_tdata[19], output, east, met3, 2543.720, 897.940
   m_axis_det_tdata[20], output, east, met3, 2543.720, 902.020
   m_axis_det_tdata[21], output, east, met3, 2543.720, 906.100
   m_axis_det_tdata[22], output, east, met3, 2543.720, 910.180
   m_axis_det_tdata[23], output, east, met3, 2543.720, 914.260
   m_axis_det_tdata[24], output, east, met3, 2543.720, 918.340
   m_axis_det_tdata[25], output, east, met3, 2543.720, 922.420
   m_axis_det_tdata[26], output, east, met3, 2543.720, 926.500
   m_axis_det_tdata[27], output, east, met3, 2543.720, 930.580
   m_axis_det_tdata[28], output, east, met3, 2543.720, 934.660
   m_axis_det_tdata[29], output, east, met3, 2543.720, 938.740
   m_axis_det_tdata[30], output, east, met3, 2543.720, 942.820
   m_axis_det_tdata[31], output, east, met3, 2543.720, 946.900
   m_axis_det_tdata[32], output, east, met3, 2543.720, 950.980
   m_axis_det_tdata[33], output, east, met3, 2543.720, 955.060
   m_axis_det_tdata[34], output, east, met3, 2543.720, 959.140
   m_axis_det_tdata[35], output, east, met3, 2543.720, 963.220
   m_axis_det_tdata[36], output, east, met3, 2543.720, 967.300
   m_axis_det_tdata[37], output, east, met3, 2543.720, 971.380
   m_axis_det_tdata[38], output, east, met3, 2543.720, 975.460
   m_axis_det_tdata[39], output, east, met3, 2543.720, 979.540
   m_axis_det_tdata[40], output, east, met3, 2543.720, 983.620
   m_axis_det_tdata[41], output, east, met3, 2543.720, 987.700
   m_axis_det_tdata[42], output, east, met3, 2543.720, 991.780
   m_axis_det_tdata[43], output, east, met3, 2543.720, 995.860
   m_axis_det_tdata[44], output, east, met3, 2543.720, 999.940
   m_axis_det_tdata[45], output, east, met3, 2543.720, 1004.020
   m_axis_det_tdata[46], output, east, met3, 2543.720, 1008.100
   m_axis_det_tdata[47], output, east, met3, 2543.720, 1012.180
   m_axis_det_tdata[48], output, east, met3, 2543.720, 1016.260
   m_axis_det_tdata[49], output, east, met3, 2543.720, 1020.340
   m_axis_det_tdata[50], output, east, met3, 2543.720, 1024.420
   m_axis_det_tdata[51], output, east, met3, 2543.720, 1028.500
   m_axis_det_tdata[52], output, east, met3, 2543.720, 1032.580
   m_axis_det_tdata[53], output, east, met3, 2543.720, 1036.660
   m_axis_det_tdata[54], output, east, met3, 2543.720, 1040.740
   m_axis_det_tdata[55], output, east, met3, 2543.720, 1044.820
   m_axis_det_tdata[56], output, east, met3, 2543.720, 1048.900
   m_axis_det_tdata[57], output, east, met3, 2543.720, 1052.980
   m_axis_det_tdata[58], output, east, met3, 2543.720, 1057.060
   m_axis_det_tdata[59], output, east, met3, 2543.720, 1061.140
   m_axis_det_tdata[60], output, east, met3, 2543.720, 1065.220
   m_axis_det_tdata[61], output, east, met3, 2543.720, 1069.300
   m_axis_det_tdata[62], output, east, met3, 2543.720, 1073.380
   m_axis_det_tdata[63], output, east, met3, 2543.720, 1077.460
   m_axis_det_tvalid, output, east, met3, 2543.720, 1081.540
   m_axis_det_tlast, output, east, met3, 2543.720, 1085.620
   m_axis_det_tready, input, east, met3, 2543.720, 1089.700

Revision 2
----------

Revision 2 is the tape-out layout with a change of metal layers only
(specification, Metal-only change). Its ports, pins, abstract, clock
latencies, port budgets and power are those of the kit-update ECO. The
change was made on the kit-update ECO of run r35 (run r37) and has not
been made on the present layout. The register map differs in three
places:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - register
     - base
     - revision 2
   * - ID (0x000)
     - 0x43464131
     - 0x43464132
   * - IRQ_STATUS (0x00C)
     - bits 3:0
     - bit 4 RECOVERED, set with a trailer that carries RECOVERED, write 1
       to clear
   * - IRQ_ENABLE (0x010)
     - bits 3:0
     - bit 4 enables RECOVERED onto ``irq``

Software tells the two apart by ID. On the base, bit 4 of both registers
reads 0 and ignores writes, so a driver written for revision 2 that
enables bit 4 gets no RECOVERED interrupt on the base and no other change.
