r31a and r31b: mapping by module, read registers at their pins
==============================================================

Release 1.0 mapped every unit with the delay-driven ABC script, which cost
68,112 synthesized cells against 41,141 with the other script (runs r03 to
r05). In the installed ORFS the setting ABC_AREA = 1 selects
``abc_area.script``, which is a ``map`` for delay followed by buffering and
sizing, and ABC_AREA = 0 selects ``abc_speed.script``, an ``&if``/``&nf``
script that gives far fewer cells. Both trials below ran the RTL of
release 1.0 with ``SYNTH_ARGS = -noabc`` and an empty ``ADDER_MAP_FILE``,
as 1.0 did, at commit 9363908 plus the changes of commit ef4838e:

- ``flow/synth.tcl`` maps the units named in
  ``CFAR_DELAY_MAPPED_MODULES`` with ``abc_area.script`` and every other
  unit with ``abc_speed.script``, one ``abc`` call each;
- ``flow/read_registers.tcl`` moves every SRAM read register to face its
  ``dout`` pin after global placement, before the chains are stitched;
- setup is repaired to a 0.2 ns margin.

r31a mapped every unit with ``abc_speed.script``; r31b kept the peak
qualifier on ``abc_area.script``. Each went to global placement at 7
threads, side by side, and r31b went on through the clock tree at 12.
Timing is from ``scripts/placed_timing.tcl`` (``func``, ss_100C_1v60,
placement parasitics, ideal clocks, 5% derates, the SRAMs' 10% derate,
0.35 ns uncertainty), which now also lists the worst slack of each unit.

Cells by unit
-------------

Synthesized cells of each unit with each script (``tclsh
flow/synth_cells.tcl``; the delay column is r30's synthesis):

.. list-table::
   :header-rows: 1

   * - unit
     - delay script
     - ``&nf`` script
     - chosen
   * - ``candidate_table``
     - 14,309
     - 9,936
     - ``&nf``
   * - ``clean_engine``
     - 15,783
     - 9,270
     - ``&nf``
   * - ``os_sorter``
     - 14,718
     - 8,881
     - ``&nf``
   * - ``peak_qualifier``
     - 5,807
     - 2,865
     - delay
   * - ``cfar_regs``
     - 5,607
     - 2,417
     - ``&nf``
   * - ``window_former``
     - 4,289
     - 2,694
     - ``&nf``
   * - ``cfar_threshold``
     - 2,310
     - 1,127
     - ``&nf``
   * - ``tile_store``
     - 1,716
     - 814
     - ``&nf``
   * - ``psf_template``
     - 1,504
     - 1,435
     - ``&nf``
   * - ``report_buffer``
     - 793
     - 506
     - ``&nf``
   * - ``tile_writer``
     - 418
     - 358
     - ``&nf``
   * - others (bridge, gates, synchronizers, SRAM wrappers, top)
     - 858
     - 838
     - ``&nf``
   * - total
     - 68,112
     - 41,141
     - 44,083

The standard-cell area of the synthesized netlist, SRAM wrappers'
registers included, is 474,461 um2 with the delay script everywhere,
444,840 um2 with ``&nf`` everywhere and 451,835 um2 as chosen.

Timing at global placement
--------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - r31a, all ``&nf``
     - r31b, qualifier on the delay script
   * - ``peak_qualifier``
     - -0.809 ns, 18 endpoints failing
     - no endpoint under 2 ns of slack
   * - ``clean_engine``
     - -0.557 ns, 1 failing
     - -1.022 ns, 17 failing
   * - ``cfar_threshold``
     - +0.768
     - +0.617
   * - ``os_sorter``
     - +0.690
     - +0.596
   * - ``window_former``
     - +1.533
     - +0.581
   * - ``candidate_table``
     - +1.533
     - +1.683
   * - ports
     - +0.128
     - -0.001 (``scan_out[0]``)
   * - worst, total
     - -0.809, -5.728 ns
     - -1.022, -10.659 ns

The qualifier's misses are logic depth. Its worst path in r31a runs from
the ``rise_doppler`` register through 19 cells of the Doppler rise test,
mostly ``maj3``, ``xor3``, ``or4`` and ``o221ai``::

    u_cfar_regs/rise_doppler[2]$_DFFE_PN0P_/Q (sdfrtp_2)             0.950
    u_peak_qualifier/_3720_/X (xor3_1)                               2.318
    u_peak_qualifier/_3721_/X (maj3_2)                               3.030
    u_peak_qualifier/_3804_/X (or4b_1)                               4.380
    ...
    u_peak_qualifier/_3912_/X (or4_1)                                9.687
    u_peak_qualifier/_3914_/X (maj3_1)                              10.616
    u_peak_qualifier/doppler_rise[16]$_DFF_P_/D (sdfxtp_1)          12.166
    slack (VIOLATED)                                                -0.809

With the delay script the unit has no endpoint within 2 ns of failing, so
the qualifier stays on it, and ``flow/config.mk`` names this path beside
the setting.

The CLEAN engine's miss in r31b is not its subtract but the processing
half's select. ``proc_half`` drives the read multiplexers of all eight
banks through a chain of four placement buffers with edges of 0.7 to
1.0 ns, 4.4 ns in all, before the ripple subtract of the &nf mapping
(5.8 ns)::

    u_clean_engine/proc_half$_DFFE_PN0P_/Q (sdfrtp_4)                1.197
    u_tile_store/place17581/X (buf_12)                               1.780
    u_tile_store/place17580/X (buf_4)                                2.823
    u_tile_store/place17579/X (buf_2)                                4.021
    u_tile_store/place17578/X (buf_4)                                5.048
    u_tile_store/_1003_/X (mux2_4)                                   5.637
    u_clean_engine/_10095_/X (maj3_1)                                7.476
    ...
    u_clean_engine/p0_wdata[111]$_SDFF_PP0_/D (sdfxtp_4)            12.378
    slack (VIOLATED)                                                -1.022

The buffering of that net is the repair's job, so the engine was judged
after the clock tree. There the repair found 2 endpoints failing by up to
0.991 ns, resized 3 cells and added one buffer, and ended at +0.245 ns
against its 0.2 ns margin, with no endpoint failing; the other units
needed nothing. So every unit but the qualifier is mapped with &nf.

r31b after the clock tree (``4_1_cts.log``, propagated clocks, placement
parasitics): setup met with the 0.2 ns margin, hold +0.150 ns at ff after
291 hold buffers, 52,119 cells placed with taps. ``clk`` reached its
latest register 2.53 ns after the port on this estimate.

Read registers
--------------

On r30's globally placed database (release 1.0), the wire from each
``dout`` pin to its register was up to 1,191 um long. Mean and largest
distance in um, pin to register centre:

.. list-table::
   :header-rows: 1

   * - SRAM, port
     - mean
     - largest
   * - report buffer, ``dout1``
     - 191
     - 426
   * - H1 bank 0, ``dout1``
     - 416
     - 436
   * - H1 bank 1, ``dout1``
     - 568
     - 577
   * - H1 bank 3, ``dout0``
     - 1,181
     - 1,191
   * - H0 bank 3, ``dout0``
     - 426
     - 435
   * - H0 bank 1, ``dout0``
     - 359
     - 456
   * - other ports
     - 23 to 257
     - up to 503

A ``dout`` pin gives data after the falling edge, so these wires have half
a cycle, and the worst setup path of 1.0 was one of them (record r32
shows it before and after). In r31b, ``flow/read_registers.tcl`` moved
416 registers to face their pins, 12 um past the halo, and the sum of the
pin distances fell from 113,661 um to 5,778 um. Detailed placement
legalizes them there.

Outline and floorplan check
---------------------------

The outline stays at the coordinates fixed at the freeze (die 2544.72 x
1909.44 um). The synthesized cells of r31b with the SRAMs fill 45.50% of
the core, against 46% on the netlist of the freeze; r31a's all-&nf
netlist would fill 45.35%, and the outline that ``flow/floorplan.tcl``
derives from it (2527.24 x 1895.84 um) is only reported. The floorplan
check now holds the die and core coordinates to ``CFAR_DIE_AREA`` and
``CFAR_CORE_AREA`` and reports the starting utilization beside the freeze
figure; it fails above 47%. On r31b's placed database every item passed,
and with ``CFAR_DIE_AREA`` set to the derived outline in a copy of the
settings it failed::

    MISS die_outline            die 0.000 0.000 2544.720 1909.440, fixed 0.000 0.000 2527.240 1895.840
    check_floorplan: FAIL

Early sign-off on r31b's globally placed database passed (``sdc`` 33 of
33, ``placement`` 2 of 2).

Placement density and padding stay at 0.40 and one site. Global placement
of r31b put the logic in the central band and the south corridor, as in
1.0, with the read registers in short rows along the SRAM edges (picture
below); with 35% fewer cells the band is less full, and nothing in the
picture calls for a change. The congestion map is read at global routing
in r32.

.. image:: placement_r31b.png

Not run: global routing and later stages of either trial; r31a went no
further than global placement.
