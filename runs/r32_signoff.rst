r32: make signoff of release 1.1
================================

Run r32 is ``make signoff`` from a clean clone of commit ef4838e, started
at 08:49:49 and ended at 12:38:12, recorded. Against release 1.0 (r30,
commit 44c66c8) it changes three things in what runs, all from trials
r31a and r31b (record ``r31_mapping_trials.rst``): every unit but the peak
qualifier is mapped with the ``&nf`` script, the SRAM read registers are
moved to face their ``dout`` pins after global placement, and setup is
repaired to a 0.2 ns margin at every stage. The RTL, constraints, outline,
pins, macros, power grid and clock structure are those of 1.0.

``make signoff`` exited with status 0: every step passed.

The flow's layout
-----------------

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 3048 s
   SIGNOFF PASS cfar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed: scan shift through the eight chains, the
four-state reset check, the sorter unit check, insertion delay at the
three corners, hold buffers 0.45% and the floorplan check (starting
utilization 45.50%, outline at its fixed coordinates).

.. list-table::
   :header-rows: 1

   * - figure
     - r32 (1.1)
     - r30 (1.0)
   * - synthesized cells (sign-off's count)
     - 44,074
     - 68,103
   * - placed cells, cell area
     - 60,095, 675,472 um2
     - 82,942, 692,363 um2
   * - setup slack, ``func``, ss
     - +0.217 ns
     - +0.123 ns
   * - hold slack, ff
     - +0.107 ns
     - +0.105 ns
   * - ``clk`` insertion, ss / tt / ff
     - 3.033 / 1.714 / 1.167 ns
     - 3.081 / 1.763 / 1.198 ns
   * - ``hclk`` insertion, ss / tt / ff
     - 1.098 / 0.621 / 0.421 ns
     - 0.902 / 0.515 / 0.347 ns
   * - port skew of ``clk``, ss
     - 0.377 ns
     - 0.388 ns
   * - worst slew, ss
     - 0.732 ns (an SRAM address pin)
     - 0.787 ns
   * - power on the workload, tt (estimate)
     - 175.4 mW (SRAMs 118.4, clock 29.5)
     - 177.1 mW (SRAMs 118.4, clock 30.8)
   * - IR drop
     - 0.42%
     - 0.42%
   * - hold buffers
     - 302, 0.45% of the cell area
     - 0.59%
   * - global routing: usage, wire, extra iterations to no overflow
     - 27.7%, 5.19 m, 14
     - 31.7%, 6.01 m, 42
   * - routed wire, vias
     - 4.13 m, 483,470
     - 4.70 m, 598,155

The placed cell count fell by 28%, but the cell area only by 2.4%. The
``&nf`` mapping uses a third fewer cells than the delay script but larger
ones, so the synthesized area fell only from 474,461 to 451,835 um2, and
the repair after global routing did about the same work as in 1.0 (6,577
cells resized and 975 buffers added, against 6,321 and 802). Power fell
by 1.7 mW, because the SRAMs draw 118.4 of the 175.4 mW.

The worst setup path at ss moved from the report SRAM's read to the
threshold unit. It starts at ``k_minus_1``, a register that changes only
while the block is idle, and runs through the k-th select and the ripple
compare of the &nf mapping (sign-off's ``setup.rpt``, ``func``, ss)::

    u_cfar_regs/k_minus_1[0]$_DFFE_PN1P_/CLK (sdfstp_4)        2.320
    u_cfar_regs/k_minus_1[0]$_DFFE_PN1P_/Q (sdfstp_4)          3.298
    u_cfar_threshold/place18015/X (buf_16)                     4.081
    u_cfar_threshold/_1612_/X (mux4_4)                         6.235
    u_cfar_threshold/_1616_/X (mux4_4)                         8.069
    u_cfar_threshold/_1623_/X (maj3_1)                         9.989
    u_cfar_threshold/_1624_/X (maj3_1)                        10.912
    u_cfar_threshold/place11764/X (buf_12)                    12.617
    u_cfar_threshold/noise[13]$_DFF_P_/D (sdfxtp_1)           13.379
    clock uncertainty                                         -0.350
    clock reconvergence pessimism                              0.061
    library setup time                                        -0.462
    slack (MET)                                                0.217

The worst hold path at ff is a scan link between two template registers::

    u_psf_template/g_coef[12].value[8]$_DFF_PN0_/CLK (sdfrtp_1)   0.761
    u_psf_template/g_coef[12].value[8]$_DFF_PN0_/Q (sdfrtp_1)     0.973
    u_psf_template/g_coef[12].value[9]$_DFF_PN0_/SCD (sdfrtp_1)   0.973
    clock uncertainty                                              0.050
    clock reconvergence pessimism                                 -0.025
    library hold time                                             -0.120
    slack (MET)                                                    0.107

Release 1.0's worst paths, from r30's sign-off reports, were the report
SRAM's read at ss (below) and a scan link in the tile store at ff
(``g_half[0].g_bank[3].u_sram/p1_rdata[31]`` to ``p1_rdata[30]``,
+0.105 ns).

The report SRAM's read path
---------------------------

In r30 the path from ``dout1[0]`` of the report SRAM, on its north edge at
(2135.8, 1152.7), to its register at (2490.9, 1101.6) ran through fifteen
wire buffers that the repair after detailed routing put along a route of
about 100 um west and 210 um north of the pin before it turned back east:
4.86 ns from the pin to the register, in the half cycle after the falling
edge. In r32 the register faces the pin and takes ``dout1`` directly.
Both from sign-off's layout and SPEF at ss in ``func``:

.. list-table::
   :header-rows: 1

   * - stage
     - r30
     - r32
   * - ``clk1`` falls at the SRAM
     - 8.968 ns
     - 8.735 ns
   * - ``dout1[0]``
     - 9.372 ns
     - 9.129 ns
   * - wire buffers to the register
     - 15 (wire20663 to wire20651, wire19504, wire19503)
     - none
   * - data at ``p1_rdata[0]/D``
     - 14.229 ns
     - 9.129 ns
   * - slack
     - +0.123 ns
     - +4.865 ns

r30's lines (sign-off's ``setup.rpt``)::

    u_report_buffer/u_sram/u_macro/clk1 (sky130_sram_1kbyte_1rw1r_32x256_8)      8.968
    u_report_buffer/u_sram/u_macro/dout1[0] (sky130_sram_1kbyte_1rw1r_32x256_8)  9.372
    wire20663/X (sky130_fd_sc_hd__clkbuf_2)                                      9.580
    ...
    wire20651/X (sky130_fd_sc_hd__buf_1)                                        13.552
    wire19504/X (sky130_fd_sc_hd__buf_4)                                        13.944
    wire19503/X (sky130_fd_sc_hd__buf_6)                                        14.225
    u_report_buffer/u_sram/p1_rdata[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)    14.229
    slack (MET)                                                                  0.123

r32's lines (``report_checks`` through ``dout1[0]`` on sign-off's database
and SPEF with the ``func`` SDC)::

    u_report_buffer/u_sram/u_macro/clk1 (sky130_sram_1kbyte_1rw1r_32x256_8)      8.735
    u_report_buffer/u_sram/u_macro/dout1[0] (sky130_sram_1kbyte_1rw1r_32x256_8)  9.129
    u_report_buffer/u_sram/p1_rdata[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)     9.129
    slack (MET)                                                                  4.865

The worst of the SRAM read paths in r32 is +3.173 ns on ``dout1``
(``g_half[1].g_bank[2]``, bit 23) and +2.025 ns on ``dout0`` (same
macro, bit 30). The path from the register on to the report buffer's
output register now takes the distance in a full cycle.

The kit-update ECO
------------------

The ECO started from r32's routed database and replaced 5,195 banned
cells (5,347 in 1.0). With 12,200 cells changed it routed every
net from the guides in its first round, and it needed two repair rounds
(22 clock-pin slew misses and one antenna before the second, none after
it).

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 724 s
   PASS  drc          3 of 3 items passed, 2729 s
   SIGNOFF PASS cfar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check of the ECO passed: no banned instance (none of 38 banned
masters among 419,269 instances), the change count, scan shift, four-state
reset, sorter unit, hold buffers 0.44%, floorplan check and insertion
delay at three corners on sign-off's extraction with the updated rules.

.. list-table::
   :header-rows: 1

   * - figure
     - r32's ECO
     - r30's ECO (1.0)
   * - setup slack, ``func``, ss
     - +0.207 ns
     - +0.127 ns
   * - hold slack, ff
     - +0.105 ns
     - +0.101 ns
   * - ``clk`` insertion, ss / tt / ff
     - 3.087 / 1.748 / 1.189 ns
     - 3.148 / 1.800 / 1.221 ns
   * - ``hclk`` insertion, ss / tt / ff
     - 1.117 / 0.632 / 0.428 ns
     - 0.924 / 0.527 / 0.354 ns
   * - port skew of ``clk``, ss
     - 0.393 ns
     - 0.436 ns
   * - placed cells, cell area
     - 60,308, 690,340 um2
     - 83,101, 706,802 um2
   * - power on the workload, tt (estimate)
     - 177.0 mW
     - 178.8 mW
   * - instances added, removed, resized (``scripts/eco_changes.tcl``)
     - 213 (166 diodes), 0, 5,201
     - 159 (126 diodes), 0, 5,357
   * - the command's ``frozen``: added, removed, resized, moved, nets
       rerouted
     - 47, 0, 5,201, 2,254, 29,718
     - 33, 0, 5,357, 2,386, 35,851

The two counts of added instances differ by the ECO's antenna diodes,
which the command does not count. Every resize stayed within the cell's
footprint, and the nine SRAMs kept their places.

The worst setup path of the ECO at ss runs from the processing half's
select through its buffer tree to the read multiplexers and the CLEAN
subtract, the path that r31b found at global placement::

    u_clean_engine/proc_half$_DFFE_PN0P_/CLK (sdfrtp_4)          2.349
    u_clean_engine/proc_half$_DFFE_PN0P_/Q (sdfrtp_4)            3.435
    u_tile_store/place17581/X (buf_16)                           3.949
    u_tile_store/place17578/X (buf_12)                           6.001
    u_tile_store/_1003_/X (mux2_4)                               6.457
    u_clean_engine/_10095_/X (maj3_1)                            8.659
    u_clean_engine/_16386_/X (maj3_1)                           12.985
    u_clean_engine/p0_wdata[111]$_SDFF_PP0_/D (sdfxtp_4)        13.463
    clock uncertainty                                           -0.350
    clock reconvergence pessimism                                0.061
    library setup time                                          -0.463
    slack (MET)                                                  0.207

The worst hold path at ff is a scan link in the window former::

    u_window_former/win_cells[336]$_DFF_P_/CLK (sdfxtp_2)        0.900
    u_window_former/win_cells[336]$_DFF_P_/Q (sdfxtp_2)          1.120
    u_window_former/ahead[16]$_DFF_P_/SCD (sdfxtp_2)             1.120
    clock uncertainty                                            0.050
    clock reconvergence pessimism                               -0.025
    library hold time                                           -0.063
    slack (MET)                                                  0.105

r30's ECO had the report SRAM's read as its worst setup path (+0.127 ns)
and a scan link in the template at ff (``g_coef[71].value[4]`` to
``g_coef[70].value[3]``, +0.101 ns).

Hand-off
--------

Beside the later steps of ``make signoff``, once each layout had been
written, ``make handoff handoff-readback`` on the flow's layout (18 min)
and ``make eco-handoff eco-handoff-readback`` on the ECO (15 min) each
passed 14 of 14 read-back checks, with setup +0.217 and
+0.207 ns in read-back timing at ss, as in sign-off.

Time
----

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - r32
     - r30
   * - synthesis
     - 1
     - 2:25
     - 1:30
   * - floorplan
     -
     - 0:35
     - 0:57
   * - global placement
     - 12
     - 8:16
     - 8:59
   * - resize and detailed placement
     - 12
     - 2:38
     - 2:06
   * - clock tree
     - 12
     - 1:59
     - 2:38
   * - global route with repair
     - 12
     - 24:31
     - 33:13
   * - detailed route with repair
     - 12
     - 1:00:10
     - 1:09:31
   * - start to the routed database
     - 12
     - 1:41:18
     - 1:59:07
   * - fill, report, GDS, sign-off and own checks of the flow's layout
     - 5
     - 1:02:17
     - 1:02:15
   * - ECO to GDS, beside the row above
     - 10
     - 1:18:40
     - 1:14:37
   * - ECO sign-off
     - 13
     - 45:36
     - 58:09
   * - ECO insertion-delay checks
     -
     - 2:48
     - 2:37
   * - whole ``make signoff``
     -
     - 3 h 48 min 23 s
     - 4:14:30

Synthesis is slower because the ``&nf`` script iterates five times where
the ``map`` script runs once.

The release runs followed in the same checkout, each with its own
``--out``:

.. code-block:: text

   SIGNOFF PASS cfar: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfar_eco: 31 passed; not applicable: rebuilt, levels, faults

The first ran at 3 threads beside the ECO (66 min), the second at 12
after ``make signoff`` (50 min).
