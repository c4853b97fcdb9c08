CFAR detection and CLEAN extraction block
=========================================

The block sits between the range-Doppler processor and the tracking DSP of a
bistatic sensing receiver. It takes delay-Doppler magnitude maps as tiles on
a 32-bit AXI4-Stream, finds candidate targets with an ordered-statistic CFAR
detector and a peak qualifier, extracts up to eight targets a tile with the
CLEAN method, and sends a target list on a 64-bit AXI4-Stream. Software sets
it up through an AHB-Lite register slave. Ports, stream formats, registers
and resets are given in the interface document (Interface). This document
gives the function, the units, the memories, the clocks and the physical
plan.

The block is implemented flat on sky130hd at 82 MHz (12.195 ns) with about
37,000 placed cells and nine sky130_sram_1kbyte_1rw1r_32x256_8 macros.

Function
--------

Tile and window
~~~~~~~~~~~~~~~

A tile is 64 delay (``x``) by 32 Doppler (``y``) cells of 16 bits,
unsigned. The cells under test (CUT) are the interior ``2 <= x <= 61``,
``2 <= y <= 29``, 60 x 28 = 1,680 cells. Scan order is ``y`` first, then
``x``, so the position of a cell is ``p = 64 y + x``.

The window of a CUT at ``(x, y)`` is the 5 x 5 block of cells
``(x + i, y + j)`` with ``-2 <= i, j <= 2``. Its 3 x 3 centre is the guard
area. The 16 cells with ``max(|i|, |j|) = 2`` are the reference cells.

CFAR threshold
~~~~~~~~~~~~~~

The 16 reference cells are sorted in ascending order, ``s[0] <= ... <=
s[15]``. With ``K = K_MINUS_1 + 1`` (1 to 16):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - quantity
     - definition
   * - noise estimate ``N``
     - ``max(s[K - 1], NOISE_FLOOR)``, 16 bits
   * - threshold ``T``
     - ``(N * ALPHA) >> 4``, 20 bits; ALPHA is unsigned with four
       fraction bits
   * - margin ``M``
     - ``C - T`` where ``C`` is the CUT, defined when ``C > T``, 16 bits

The noise floor keeps the estimate above zero where a subtraction has left
many reference cells at zero. Without it every threshold there would be zero
and residue cells would qualify.

Peak qualifier
~~~~~~~~~~~~~~

The qualifier follows the DERIV peak finder ("Design electronics for cluster
counting and production of a 4-channel prototype", section 3): thresholds on
amplitude and first difference, and the sign of the second difference, all
in units of the noise estimate. It is applied along delay (neighbours ``L``
at ``x - 1`` and ``R`` at ``x + 1``) and along Doppler (``U`` at ``y - 1``
and ``D`` at ``y + 1``). Each threshold has four fraction bits.

A CUT qualifies when all of these hold:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - test
     - condition
   * - CFAR
     - ``C > T``
   * - absolute minimum
     - ``C >= MIN_AMP``
   * - amplitude
     - ``C >= (N * QUAL_AMP) >> 4``
   * - rise in delay
     - ``C >= L + ((N * RISE_DELAY) >> 4)``
   * - fall in delay
     - ``C >= R``
   * - second difference in delay
     - ``L + R < 2 C``
   * - rise in Doppler
     - ``C >= U + ((N * RISE_DOPPLER) >> 4)``
   * - fall in Doppler
     - ``C >= D``
   * - second difference in Doppler
     - ``L + R`` replaced by ``U + D``: ``U + D < 2 C``

Sums are formed without overflow (21 bits). A qualified CUT is a candidate
``(x, y, C, M)``.

Candidate order
~~~~~~~~~~~~~~~

Candidate ``a`` is stronger than ``b`` when ``a.C > b.C``, or when the
amplitudes are equal and ``a`` comes first in scan order. This is a total
order, and every choice below follows it.

Candidate table and drop records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table holds at most 16 candidates. A candidate is offered as follows:

1. If the table holds fewer than 16, the candidate is added.
2. Otherwise the weaker of the candidate and the weakest entry is dropped,
   and the other is kept.

A dropped candidate updates the drop record of its row ``y``. Each interior
row has a record ``(present, amplitude, x_top, x_lo, x_hi)``: present is
set; if the candidate's amplitude is larger than the record's, or equal with
``x < x_top``, the record takes its amplitude and ``x_top = x``; and
``x_lo`` and ``x_hi`` widen to include the candidate's ``x``. A record that
was not present takes the candidate's amplitude and
``x_top = x_lo = x_hi = x``. So ``x_top`` is the column of the record's
strongest candidate, the earliest one on equal amplitude. Drops in the pass, in
recoveries and in re-tests all update the records, so a record that was just
cleared can come back.

Invalidating a rectangle removes every entry inside it. Records are not
changed by it.

Tile processing
~~~~~~~~~~~~~~~

For each tile, the table and the records are cleared, and then:

1. CFAR pass. Every CUT is tested in scan order, and every candidate is
   offered. The number of candidates is the trailer's QUALIFIED field.
2. Extractions, ``e = 0`` up to ``min(MAX_EXTRACT, 8) - 1``. Each starts
   with recovery, then selection.

   a. Recovery. Let ``R`` be the present record with the largest amplitude
      (ties go to the lower row) and ``B`` the strongest entry. The position
      of ``R``'s strongest candidate is ``64 R.y + R.x_top``. If ``R``
      exists and the table is empty, or ``R.amplitude > B.C``, or the two
      are equal and that position comes before ``B``'s (``64 B.y + B.x``),
      recovery needs row ``R``. Its charge is ``R.x_hi - R.x_lo + 1 + 24``
      window steps. If the charge fits in what is left of RECOVERY_BUDGET, the
      charge is spent, the record is cleared, the entries of row ``R`` in
      ``[x_lo, x_hi]`` are invalidated, the CUTs of that span are tested
      again in scan order, their candidates are offered, RECOVERED is set,
      and recovery is repeated. If it does not fit, INEXACT is set and
      recovery is off for the rest of the tile.
   b. Selection. If the table is empty, the tile's extractions end.
      Otherwise the strongest entry ``P`` is reported as detection ``e``.
   c. Subtraction. For every cell ``(x, y)`` of the tile with
      ``|x - P.x| <= 4`` and ``|y - P.y| <= 4``, with template coefficient
      ``c = TEMPLATE[9 (y - P.y + 4) + (x - P.x + 4)]``, the product
      ``s = min((P.C * c) >> 15, 65535)`` is subtracted from the residual,
      saturating at zero. Cells outside the tile are skipped.
   d. Re-test. The entries with ``|x - P.x| <= 6`` and ``|y - P.y| <= 6``
      are invalidated. Then the CUTs of that region, clipped to the
      interior, are tested again on the residual in scan order and their
      candidates are offered.

3. Trailer, with the count of detections and the flags.

Recovery runs before every extraction, the first included, and never after
the last, so MAX_EXTRACT 0 gives none. A charge that does not fit is not
spent, and the trailer's RECOVERY is what was spent. When the table is empty
the extractions end, even if records remain. The subtraction covers apron
cells too, and the product saturates before it is subtracted. Invalidation
uses the unclipped ``+-6`` rectangle. AMPLITUDE and MARGIN of a detection come
from the candidate's latest test, which equals the current cell value,
because every cell that a subtraction can reach is tested again.

Recovery makes the selection exact: the reported peak is always the
strongest candidate of the current residual. A record that ties ``B``, with
its strongest candidate after ``B``, holds no candidate stronger than ``B``,
since cell values only fall, so it is not recovered; it is judged again
before the next selection. Row spans are an upper bound of what was dropped, so a
recovery may find nothing new. RECOVERY_BUDGET bounds the charge of
recovery in a tile. Each recovery takes 4 cycles beyond its charge, so
recovery holds a tile at most RECOVERY_BUDGET plus 4 cycles for each
recovery, and a line-rate stream is never held back (see the cycle
budget). A tile whose budget runs out sets INEXACT, and its later
selections take the strongest entry of the table.

Template coefficients are unsigned with 15 fraction bits (0x8000 is 1.0).
The residual of a tile lives in the tile store in place of the map and is
not sent out.

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - name
     - bits
     - reset
     - format
   * - K_MINUS_1
     - 4
     - 11
     - ordered statistic ``K = K_MINUS_1 + 1``, 1 to 16
   * - ALPHA
     - 8
     - 0x30
     - threshold factor, 4.4 unsigned
   * - NOISE_FLOOR
     - 16
     - 16
     - lowest noise estimate, cell units
   * - MIN_AMP
     - 16
     - 64
     - lowest qualifying CUT, cell units
   * - QUAL_AMP
     - 8
     - 0x20
     - amplitude threshold, 4.4 in units of ``N``
   * - RISE_DELAY
     - 8
     - 0x08
     - first-difference threshold in delay, 4.4 in units of ``N``
   * - RISE_DOPPLER
     - 8
     - 0x08
     - first-difference threshold in Doppler, 4.4 in units of ``N``
   * - MAX_EXTRACT
     - 4
     - 8
     - extractions a tile, 0 to 8 (larger values act as 8)
   * - RECOVERY_BUDGET
     - 11
     - 384
     - recovery charge allowed a tile, window steps
   * - TEMPLATE[0..80]
     - 16
     - 0x8000 at 40, else 0
     - point-spread template, 1.15 unsigned

The reference model in ``model/cfar_model.py`` implements this section bit
for bit, and is the oracle of the testbench.

Units
-----

Every unit is one module in ``rtl/``, on ``clk`` with the synchronized core
reset unless noted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - function
   * - ``cfar_top``
     - ports, unit instances, reset synchronizer, ``LANES`` parameter
   * - ``tile_writer``
     - map stream input, framing, tile numbers, half states
   * - ``tile_store``
     - eight SRAMs in halves H0 and H1 of four banks, port multiplexers
   * - ``window_former``
     - walks a rectangle of CUTs, one window a cycle, from five Doppler rows
   * - ``os_sorter``
     - pipelined 16-input odd-even merge sort
   * - ``cfar_threshold``
     - k-th value, noise floor, threshold multiply
   * - ``peak_qualifier``
     - qualifier tests and margin
   * - ``candidate_table``
     - 16 sorted entries, drop records, invalidation, strongest entry and
       strongest record
   * - ``clean_engine``
     - tile sequencing, recovery, selection, report, subtraction over
       ``LANES`` lanes, re-test
   * - ``psf_template``
     - 81 coefficients in flip-flops
   * - ``report_buffer``
     - report SRAM as a circular buffer, 64-bit output stream
   * - ``ahb_bridge``
     - AHB-Lite slave on ``hclk``, request and acknowledge handshake
   * - ``cfar_regs``
     - registers, counters and interrupt in the core domain
   * - ``sram_256x32``
     - wrapper of the SRAM macro, with a read register on each port
   * - ``clock_gate``
     - wrapper of sky130_fd_sc_hd__sdlclkp_4
   * - ``sync_2ff``
     - two-stage synchronizer
   * - ``reset_sync``
     - reset synchronizer with test bypass

Pipeline
~~~~~~~~

One window enters the pipeline each cycle. The window former gives the 16
reference cells to ``os_sorter`` and the CUT, ``L``, ``R``, ``U``, ``D``,
position and a last-of-region flag as side data that travels alongside.
``cfar_threshold`` takes two stages (k-th select with the floor, then the
multiply). ``peak_qualifier`` takes two stages: the three threshold
multiplies with every test that needs no product, then the three compares
against the products. Qualified results are offered to the
candidate table in the cycle after they leave the qualifier. The latency
from a window to its offer is at most 20 cycles.

The sorter is Batcher's odd-even merge network for 16 inputs: 63
compare-exchange elements in 10 layers, with a register after every two
layers (5 stages).

The sorter's valid bits run on the free clock. Its cell and side registers
(1,740 flip-flops) are clocked only in a cycle in which a window enters or
one of its first four stages holds a valid window. While no valid window is
in the sorter, as during subtraction, settling and the gaps between tiles,
none of them toggles, and its outputs hold the last window that left it.
The unit testbench ``sorter_tb`` compares the sorter's outputs with the
reference model in every cycle, held outputs included.

Tile store
~~~~~~~~~~

Cell ``(x, y)`` lies in bank ``y mod 4`` at word ``32 (y div 4) + (x div 2)``,
bits 15:0 for even ``x`` and 31:16 for odd ``x``. One half holds one tile,
so each bank holds 8 rows of 32 words, all 256 words.

The writer fills one half through port 0. The processing half serves the
window former on port 1, and on port 0 when no write is due. The CLEAN
subtraction reads on port 1 and writes on port 0. A word is never read on
one port in the cycle that the other port writes it, because the macro's
result is undefined there.

Read data are valid after the falling edge of the clock, so every read
port's data goes into a register inside ``sram_256x32`` with no logic in
front. A read presented in cycle ``t`` is in that register in cycle
``t + 2``.

Window former
~~~~~~~~~~~~~

The window former takes a rectangle of CUTs (``x_lo``, ``x_hi``, ``y_lo``,
``y_hi``) and issues its windows in scan order, one a cycle, with no bubble
at row starts. A window row of five Doppler rows spans all four banks, and
the bank of rows ``y - 2`` and ``y + 2`` is read twice, so each bank serves
at most two words every two cycles on port 1. At a row start it keeps the
first columns of the four rows that the next window row shares, and fetches
the new row ahead, so the next row begins without a gap.

CLEAN engine
~~~~~~~~~~~~

Lane ``2 b + h`` serves bank ``b``, half-word ``h``. With ``LANES = 8`` each
bank reads, subtracts and writes one word a cycle. A 9 x 9 region spans
nine rows, of which one bank holds three, each up to five words, so the
subtraction issues in 15 cycles. With ``LANES = 4`` lane ``b`` serves one
cell of bank ``b`` a cycle and the subtraction issues in 30 cycles.

The products ``P.C * c`` depend only on the registered peak amplitude, so
each lane's two-stage multiply runs alongside the address and read. From
the registered peak, the first residual write is taken by the SRAM at the
fourth edge after the address leaves, and at most 7 cycles after the peak
register is loaded. A testbench assertion holds this bound.

Re-test of the 13 x 13 region follows the subtraction. Each re-test row
reads residual rows ``y - 2`` to ``y + 2``, which are all written before
re-test starts.

Each extraction starts with one decision, a recovery or a selection. The
engine judges the strongest record and the strongest entry in the second
cycle after the last result of the pass, recovery or re-test leaves the
qualifier. It judges later while the candidate table is still settling
after an offer, a drop or an invalidation, and while the report buffer has
not taken the previous detection. It acts on the judgement in the next
cycle. A tile
in which no CUT qualifies therefore holds the processing half for a fixed
number of cycles, provided that the report buffer has room for its trailer.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step of a tile without a candidate
     - cycles
   * - take and start
     - 2
   * - pass, 1,680 windows and 18 cycles of latency
     - 1,698
   * - settling after the last result
     - 2
   * - decision
     - 1
   * - trailer to the report buffer
     - 2
   * - total (TILE_CYCLES)
     - 1,705

With MAX_EXTRACT 0 no decision is made. The trailer follows the first cycle
of settling, so every tile takes 1,703 cycles, with or without
candidates, provided that the report buffer has room for its trailer. The
testbench checks both counts in TILE_CYCLES.

Size and lane count
~~~~~~~~~~~~~~~~~~~

The first synthesis of the full RTL counted the cells of each unit at both
lane counts (run r02, sky130hd, hierarchical, with the delay-oriented ABC
script). The block was planned at about 37,000 placed cells, and ``LANES``
is the value whose count comes nearer, provided that it meets the cycle
budget.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - ``LANES = 8``
     - ``LANES = 4``
     - plan
   * - ``clean_engine``
     - 27,188
     - 15,783
     - 12,000
   * - ``os_sorter``
     - 14,718
     - 14,718
     - 9,000
   * - ``candidate_table``
     - 14,326
     - 14,302
     - 3,000
   * - ``peak_qualifier``
     - 5,866
     - 5,866
     - 1,500
   * - ``cfar_regs``
     - 5,607
     - 5,607
     - 1,500
   * - ``window_former``
     - 4,287
     - 4,289
     - 2,000
   * - ``cfar_threshold``
     - 2,310
     - 2,310
     - 1,000
   * - ``tile_store``, ``psf_template``, ``report_buffer``,
       ``tile_writer``, wrappers and others
     - 5,289
     - 5,289
     -
   * - total
     - 79,591
     - 68,164
     - 37,000
   * - most cycles a tile held a half (workload run)
     - 3,436
     - 3,551
     - 4,096

``LANES`` is 4. Both counts are well above the plan. The candidate table
holds about 1,700 bits of state (16 entries and 28 drop records) where the
plan counted only the entries, and the qualifier has three 16 x 8
multiplies.

Release 1.0 mapped every unit with the delay-driven ABC script
(``abc_area.script``, which ABC_AREA = 1 selects in the installed ORFS).
From release 1.1 each unit is mapped with the ``&if``/``&nf`` script
(``abc_speed.script``, selected by ABC_AREA = 0) unless a placed path
shows that the unit needs the delay script, and ``flow/synth.tcl`` picks
the script for each unit. Only the peak qualifier keeps the delay script:
with the other its Doppler rise test is a chain of 19 cells and missed by
0.81 ns at global placement (runs r31a and r31b). Synthesized cells at
``LANES = 4``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - unit
     - delay script (1.0)
     - ``&nf`` script
     - release 1.1
     - current (run r40)
   * - ``clean_engine``
     - 15,783
     - 9,270
     - 9,270
     - 9,454
   * - ``os_sorter``
     - 14,718
     - 8,881
     - 8,881
     - 8,881
   * - ``candidate_table``
     - 14,309
     - 9,936
     - 9,936
     - 10,436
   * - ``peak_qualifier``
     - 5,807
     - 2,865
     - 5,807
     - 5,807
   * - ``cfar_regs``
     - 5,607
     - 2,417
     - 2,417
     - 2,417
   * - ``window_former``
     - 4,289
     - 2,694
     - 2,694
     - 2,728
   * - ``cfar_threshold``
     - 2,310
     - 1,127
     - 1,127
     - 1,127
   * - ``tile_store``, ``psf_template``, ``report_buffer``,
       ``tile_writer``, wrappers and others
     - 5,289
     - 3,951
     - 3,951
     - 3,951
   * - total
     - 68,112
     - 41,141
     - 44,083
     - 44,801
   * - standard-cell area, um2
     - 474,461
     - 444,840
     - 451,835
     - 460,797

The count stays about 1.2 times the planned 37,000 in synthesis, and the
cells added in placement (taps, buffers, diodes and cloned clock gates)
are counted on top of it. Nothing is added or removed to move the count.

Cycle budget
~~~~~~~~~~~~

A tile arrives every 4,096 cycles at line rate (41 Mcells/s).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - phase
     - cycles
   * - CFAR pass, 1,680 windows and latency
     - 1,720
   * - 8 extractions: selection, subtraction start, up to 169 re-test
       windows, latency
     - 8 x 225 = 1,800
   * - hand-over and trailer
     - 100
   * - recovery, at most RECOVERY_BUDGET plus 4 cycles for each recovery;
       at the reset value at most 15 recoveries fit, since each is charged
       at least 25 window steps
     - 384 + 15 x 4 = 444
   * - total
     - 4,064

The testbench's workload run prints ``FIGURE tile_cycles N``, the most
cycles that any tile held the processing half (register TILE_CYCLES). The
limit is 4,096.

Memories
--------

All nine memories are sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um,
port 0 read-write, port 1 read-only) behind ``sram_256x32``. Eight form the
tile store. The ninth is the report buffer: 128 beats of two words, written
on port 0 by the CLEAN engine and read on port 1 for the output stream.
Extraction stalls while the buffer cannot take a whole beat.

The macros have typical timing views only. Sign-off derates them by 10%, and
every figure that depends on them is an estimate.

Clocks and resets
-----------------

``clk`` clocks everything except ``ahb_bridge``, which runs on ``hclk``.
The bridge holds the address, direction and write data of an access stable
and raises a request, which a two-stage synchronizer brings into the core
domain. ``cfar_regs`` carries out the access once, on the request's rising
edge, and raises an acknowledge with the read data and the error flag held
stable. The bridge waits for the synchronized acknowledge, answers, drops
the request and waits for the acknowledge to fall before it takes the next
access (four-phase handshake). The payload registers of both directions
have no reset.

``rst_n`` asserts asynchronously and is released through ``reset_sync``.
``hresetn`` is released synchronously to ``hclk`` by the fabric, so the
bridge takes it directly and its release is timed as an ``hclk`` input. The
core reset state reaches the bridge through a synchronizer, so that the
bridge answers ERROR while the core is in reset. ``irq`` is a level in the
core domain, synchronized to ``hclk``.

Clock gates (``clock_gate``, test enable on ``scan_en``) stop the template,
the candidate table, the sorter pipeline and the CLEAN lanes when they are
idle.

Test
----

Every flip-flop becomes a scan flip-flop in eight chains stitched by
placement: seven on ``clk`` balanced by length, one on ``hclk``. No chain
ends on a synchronizer's first stage, and every scan output is driven by a
buffer of its own beside the pin (``scan_out_buffer_N``), since the last
flip-flop of a chain can also feed logic. ``scan_en`` reaches its pins
through a tree of inverter pairs built before global placement, one for
each unit and one for each group of up to 80 pins in it
(``flow/scan_enable_tree.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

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
     - 25 MHz on both
   * - ``capture``
     - 0
     - 1
     - 25 MHz on both, one clock pulsed per capture

``test_mode`` bypasses the reset synchronizer so that ``rst_n`` drives the
core flip-flops directly. No mode times a change of ``scan_en``, so
pattern generation holds it steady for one full test clock period with no
clock pulse before each capture and before the shift that follows it. A capture cycle pulses only ``clk`` or only
``hclk``, never both, because a capture with both would race between the
small ``hclk`` tree and the die-wide ``clk`` tree at the bridge, and the
crossings carry no hold check.

RTL freeze
----------

The RTL is frozen at commit 19885db, and release 1.1 keeps it. A later
change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, given in its commit message. The flow of release 1.1 is a
new freeze at commit ef4838e.

Floorplan
---------

The outline is a rectangle of width to height 4:3 whose core gives 46%
starting utilization: the standard-cell area of the synthesized netlist plus
the nine SRAMs, over the core area. It was derived by ``flow/floorplan.tcl``
from the synthesis of the frozen RTL (commit 19885db) and is fixed from then
on in ``flow/config.mk``:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2544.72 x 1909.44 um (die_area_um2 4,858,990), aspect 1.3327
   * - core
     - 2524.48 x 1887.68 um from (10.12, 10.88) um
   * - starting utilization at the freeze (release 1.0 netlist)
     - 45.97% (474,461 um2 of cells and 1,716,413 um2 of SRAMs)
   * - starting utilization of release 1.1
     - 45.50% (451,835 um2 of cells and the same SRAMs)

The tile store is two rows of four macros, H0 in the north row (MX) and H1
in the south row (R0), bank ``b`` in column ``b``, so that each macro's
read port 1 edge faces the central band and its port 0 edge faces an outer
channel of about 73 um. Macros in a row stand 60 um apart, with a wider
corridor in the middle of each row that brings the clock, the register bus
and the scan ports from the south edge into the central band. The report
SRAM stands at the east end of the central band (R0). Every top edge is
1.5 um above a multiple of 6.9 um, so that the met4 pins of the edge, which
reach 1.06 um into the macro, lie inside one cell of the global routing
grid. Each macro has a 10 um halo, and soft
blockages keep logic out of the gaps between macros. The datapath runs west
to east in the central band, from the tile writer to the report buffer.

SRAM read data is valid only after the falling edge, so the wire from a
``dout`` pin to its register has half a cycle. From release 1.1 each read
register is moved after global placement to face its pin, just past the
halo, and detailed placement legalizes it there
(``flow/read_registers.tcl``). The distance to the register's loads is
then taken in the full cycle after it.

Global placement works to a target density of 0.40, with one free site on
each side of every cell in placement and legalization. The standard cells
take about a fifth of the free core, so they could pack far tighter, but
at a target of 0.50 the band's 40 um bins reached 73% after the tree and
repair, and detailed routing could not clear the shorts between them.

Pins are placed by edge: the map stream on the west edge and the detection
stream on the east edge, both centred on the central band, and the
register bus, ``irq``, clocks, resets and scan ports on the south edge,
with ``clk`` and ``rst_n`` near the centre below the corridor.

Clock and power
---------------

``clk`` enters at the south centre, and the farthest sinks lie about
3.2 mm from it. Every level of the tree costs 0.3 to 0.7 ns at the slow
corner whatever its wire, so insertion delay follows the number of levels,
and the tree has no more of them than its fanout needs. The tree of
``clk`` is built by location in the flow's own step before the tree stage
(``flow/clock_trunk.tcl``). The tree builder makes only the small tree of
``hclk`` by the bridge.

Clock gates are cloned first. Synthesis gives each enable one gate
(sdlclkp), so the candidate table's gate drives 1,941 registers, the
sorter's 1,741 and the CLEAN lanes' 389, and the 81 template gates drive
16 each. Below such a gate a tree of up to four levels would be needed.
Instead, the registers of each gate are halved by location, along the
longer side of their box, until every group's load is at most 30 fF, and
every group gets its own copy of the gate (sdlclkp_4) at the group's
centre, on the same enable and test enable. The load is estimated from
2.4 fF a clock pin (the largest scan flip-flop at ss) and 0.2 fF/um along
an estimated Steiner length. At 30 fF the gate's output slew stays below
0.18 ns at ss, so every gate is a leaf driver. On the placement of run
r17 this gives 1,515 gates, most of them with two to four registers
(record r20). The copies are cloned gates in the sense of equivalence and
of the ECO's frozen logic. The enable and test enable nets are buffered
again before the tree.

The levels are then built from the leaves up, each by halving its pins by
location until every group is within the level's load budget:

.. list-table::
   :header-rows: 1

   * - level
     - driver
     - load budget
   * - register leaves
     - clkbuf_16
     - 70 fF
   * - SRAM leaves, 12 um outside the macro edge that carries the pin
     - clkbuf_16
     - one clock pin
   * - taps, driving gates, register leaves and SRAM leaves
     - clkbuf_16
     - 80 fF
   * - regions
     - clkinv_8 and clkinv_16
     - 450 fF
   * - trunks, one beside the pin for each region
     - clkinv_4 and clkinv_16
     - one run at twice the width and spacing
   * - pin
     - clkinv_8 and clkinv_16
     - every trunk

A gate at 30 fF and a leaf buffer at 70 fF both take about 0.45 ns, so the
gated and free registers come out level with no delay buffer, and every
SRAM is clocked at the depth of the registers that read and write it. The
long nets have an inverter pair in place of a clkbuf_16, which is 0.15 to
0.25 ns faster on the rising edge at 0.3 to 0.5 pF. The pairs' inverters
are dont_touch through the tree stage's inverter repair, which would copy
each clkinv_16 beside every load. On run r23's placement the tree has 34
regions and 378 taps, and gives 3.04 ns at ss on placement parasitics
(record r25). On the routed, extracted layout of run r28 the tree gave
3.081 ns at ss (record r28).

After global routing, every register or gate clock pin whose edge is
slower than 0.18 ns at the slow corner gets a clkbuf_16 beside it, one for
each group of such pins within 100 um on a net, which keeps the clock
pins within sign-off's 150 ps at the typical corner. A register that hangs
on a net beside the next level's buffers gets one too, so that it is
clocked at the depth of the leaves. Insertion delay is held to 3.5 ns on
each clock at every corner and measured by ``scripts/insertion_delay.tcl``.

Clock nets above the leaves (pin, trunks, regions and the inner levels of
the hclk tree) are routed on met3 and met4. The first global route keeps
them there, but an incremental reroute in the repair after global routing
put 1,184 um of the trunk of region 30 on met2 (record r27), and its edge
reached 1.01 ns at ss. After each incremental route, in the repair after
global routing, after the diodes and in each round of the repair after
detailed routing, such a net is found by its guides below met3 that span
more than one routing cell, and its driver is moved three cells and back
with a route after each move, which puts the net on met3 and met4 again
(``flow/clock_layers.tcl``).

The grid has met1 rails, met4 vertical straps and met5 horizontal straps.
The met5 straps cross each macro's met4 supply bars (``vccd1``, ``vssd1``),
which is why every macro is R0 or MX. Signals are routed on met1 to met4.
The chip's grid feeds the block at the ends of its straps on the boundary,
and static IR drop is held to 3% of the supply with 10 mW in each SRAM.

Repair after routing
--------------------

Repair after global routing keeps half the slew and capacitance limits in
hand, adds the clock repeaters and times the reset removal for hold repair.
Diodes and the detailed router's detours still leave a few misses that
only extraction shows. A repair stage after detailed routing
(``flow/route_eco.tcl``, the last step of routing) extracts the layout at the slow and fast corners
with the kit's maximum and minimum rules and repairs, in rounds, until none
is left or three rounds have run:

- slew and capacitance, with 20% of the limits in hand;
- SRAM outputs over their capacitance limit, with a buffer beside the pin
  for all its loads;
- SRAM inputs over the antenna ratio, with a buffer beside the pin;
- signal nets over their slew limit whose routed wire runs more than
  1,000 um from the driver to the farthest such load, with buf_6 buffers
  on the routed path, at most 1,000 um of wire apart, each taking the
  loads beyond it. The repair's own buffering follows a Steiner tree,
  which runs over the SRAMs where no buffer can stand, and global routing
  can take a net round the SRAM rows. Clock nets are left out: buffers
  on a long trunk of the tree made its region later (record r27);
- clock pins slower than 0.18 ns at ss, with the clock repeaters;
- stream port registers clocked more than 0.4 ns before the mean arrival
  at ss, with a clock delay buffer (clkdlybuf4s18_2, about 0.3 ns);
- hold with a margin of 0.1 ns, the reset removal included, then setup.

Only new and resized cells move. Each round and each round of diodes then
routes incrementally, after the wires are removed of every net whose
terminals changed or that reaches a new, moved or resized cell, of every
net with a wire on li1 or met1 over such a cell, and of the clock trunk
nets with their non-default rule. The router's first passes route only nets
without a wire, and a trunk wire read back from the database is held to the
double spacing at its pins, where the router had narrowed it. A full route
from the guides follows where the incremental route leaves a violation.
``make route-repair`` runs the stage again from the database that it starts
from.

Kit-update ECO
--------------

After sign-off, a kit update bans every delay-gate cell (the dlygate and
dlymetal families) and every four-input cell of drive strength 1, and
raises met1 to met3 capacitance by 12% in both layer RC and extraction.
``make kit-update`` writes the updated views from the installed kit into
``build/kit_update``:

.. list-table::
   :header-rows: 1

   * - view
     - change
   * - ``banned_cells.txt``
     - the banned cells, derived from the typical Liberty: names with
       dlygate or dlymetal, and cells of drive 1 with four input pins
       (38 cells, sdfxtp_1, sdfxbp_1, dfbbn_1 and dfbbp_1 among them)
   * - Liberty at ss, tt and ff
     - banned cells removed
   * - banned cells at ss, tt and ff (``*_banned.lib``)
     - the installed views of the banned cells alone, in a library of
       their own name, for sign-off's reading of the frozen start
   * - technology LEF
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of met1 to met3
       times 1.12
   * - cell LEF
     - banned macros removed
   * - layer RC (``setRC.tcl``)
     - met1 to met3 capacitance times 1.12
   * - extraction rules, max, nom and min
     - coupling and fringe capacitance of every met1 to met3 table times
       1.12

``make eco`` starts from the flow's routed database (``5_2_route.odb``)
and keeps its outline, pins and macro placement. Each banned instance is
replaced in place by an allowed cell with the same pins: a four-input cell
or scan flip-flop by its drive-2 version, dlygate4sd3_1 by
clkdlybuf4s50_1 (0.29 ns against 0.35 ns at ff, the same width) and
dlymetal6s2s_1 by buf_1. The replacement runs in a session with the
installed kit's Liberty (``flow/eco_replace.tcl``), since the timer needs a
view of the cell that it replaces, and it writes the synthesized netlist
with the same replacements as sign-off's reference. The ECO session then
loads the updated views, raises the database's met1 to met3 capacitance
as in the updated LEF, and runs the repair rounds of the flow's last
routing step on parasitics extracted with the updated rules. The first
round's extraction reads the database before the replacement, because the
old wires touch pins of the larger cells. That round legalizes the
replaced cells and the router's diodes with every other cell locked and
routes every net again from the guides. The ECO's repair keeps every
cell of the start and sizes a cell only within its footprint, the cell
family of the Liberty: ``repair_timing -skip_buffer_removal
-match_cell_footprint`` and ``repair_design -match_cell_footprint``. In
runs r27 and r28 its setup repair had removed two long-wire buffers of the
flow's layout, and in run r29, with removal off, it swapped two of them
from buf_1 to clkbuf_2. The flow's fill and GDS stages then run with the
updated views in ``build/cfar_eco``.

``signoff/cfar_eco.toml`` signs the ECO off with the same limits, the
updated Liberty, LEF and extraction rules, and the signed-off layout as the
frozen start (ports, logic, pins, pin order and outline kept). Each corner
also reads the banned cells' views as ``extra_lib``, because the start
holds banned cells and its logic must be read with their functions. The
updated cell LEF has no banned macro, so these views let no banned cell
into the ECO. The frozen figures cells_added, cells_removed and
cells_resized are the change count, without diodes. The own check
``scripts/banned_cells.tcl`` counts banned instances and fails on any, and
``scripts/eco_changes.tcl`` counts the instances added, removed and resized
against the signed-off layout, diodes included. It fails on any change
other than a size, an added buffer or diode, or one of the replacements
above, and on any macro whose place or orientation differs from the
start.

Spare cells
-----------

The base layout carries clusters of spare cells, so that a change of
function after tape-out can be made in the metal layers alone. Every
cluster holds the same cells:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - cell
     - count
     - name in the cluster
   * - inv_2
     - 2
     - ``inv0``, ``inv1``
   * - nand2_2
     - 2
     - ``nand0``, ``nand1``
   * - nor2_2
     - 2
     - ``nor0``, ``nor1``
   * - a21oi_2
     - 1
     - ``aoi0``
   * - o21ai_2
     - 1
     - ``oai0``
   * - mux2_2
     - 1
     - ``mux0``
   * - xor2_2
     - 1
     - ``xor0``
   * - buf_4
     - 1
     - ``buf0``
   * - conb_1
     - 1
     - ``tie``, the cluster's constants
   * - diode_2
     - 1
     - ``diode``
   * - sdfrtp_2
     - 2
     - ``flop0``, ``flop1``

Instances are named ``spare_<n>_<name>``. A cluster takes 156 um2. The
number of clusters follows the placement (see below). In run r40 the
layout has 63 clusters of 945 cells and 9,853 um2, 1.4% of the cell area. Spares are reported beside the cell count and are not part of the
function's size. None of their masters is banned by the kit update, and
the mux, the o21ai and the a21oi make an AND or an OR with the cluster's
tie cell, so a cluster can build any small function.

The grid clusters stand on a grid of 12 by 9 bins of about 210 x 210 um
over the core. Each bin that holds at least 200 placed cells after global
placement gets a cluster at the centroid of those cells, so the clusters
follow the logic and stay out of the channels' empty ends (49 bins in run
r40). Fourteen more
stand where a change of control logic is most likely, each group on a
ring of 30 um round the centroid of the instances that it serves. The
register slave's control lies in two places, so it has two groups of
four: one by its interrupt and write-strobe registers in the central band
and one by its address and answer registers beside the bridge at the
south edge. Four more stand by the CLEAN engine's control (its state,
``recovered`` and push registers) and two by the bridge
(``u_ahb_bridge``), whose flip-flops are clocked by ``hclk``. No cluster
lies inside a macro, its halo or a soft blockage, or within 30 um of a
pin.

``flow/spare_cells.tcl`` makes the clusters in the hook after global
placement, ahead of the scan stitch. Before global placement the placer's
buffer removal would delete every unloaded spare buffer, and no unit would
have a place yet. Each cell is put on the nearest free legal site to its
cluster's anchor, two sites from any other fixed cell, and is fixed there,
and detailed placement legalizes the other cells round it. The script
lists every spare cell with its place in ``spare_cells.txt`` beside the
results.

Every logic input and the diode are tied low through the cluster's conb_1,
and every output is left open. The logic cells and the two tie nets may not
be touched, so no repair resizes or removes them. The flip-flops have
RESET_B tied high and D tied low. They take SCE from the nearest group of
the scan-enable tree, are clocked straight from ``clk`` (``hclk`` in the
bridge's clusters) without a gate, and are stitched into the chains by
location like every other scan flip-flop. They may be touched, because the
clock tree builder stops on a flip-flop that it may not touch.

A metal-only change takes the nearest free spares of each kind, and of the
right clock for a flip-flop. It disconnects their inputs from the tie nets,
connects them to the nets of the change, moves the RESET_B of a flip-flop
that it uses from the tie to the reset of its unit, and routes the changed
nets again. The floorplan check holds every listed spare at its place,
fixed, of its master (a flip-flop may be resized) and clocked from its
port, with every cluster complete and the denser group within 80 um of
the centroid of the instances that it serves.

Metal-only change
-----------------

Revision 2 (interface, Revision 2) is made on the tape-out layout, the
kit-update ECO's final database, by reconnecting spare cells alone.
``make metal-eco`` copies that database into ``build/cfar_metal_eco`` and
runs ``flow/metal_eco.tcl`` with the updated kit's views, and the flow's
fill, report and GDS stages follow. The RTL and testbench of revision 2
are the patches in ``eco/``, which ``make rev2`` applies to a copy in
``build/rev2``, and ``make rev2-synth`` synthesizes the patched RTL on the
installed kit as the reference of the change.

The change is written out gate by gate in ``flow/metal_eco_change.tcl``,
in the kinds that a cluster holds. It finds its inputs by query on the
base netlist: the address, write-strobe, write-data and interrupt
registers of the register slave and the CLEAN engine's ``recovered``
register by name, the accepted access and the IRQ_ENABLE write strobe by
tracing the mux in front of ``irq_enable[0]``, and the read data and
interrupt nets at the D pins of ``ack_rdata[0]``, ``ack_rdata[1]``,
``ack_rdata[4]`` and ``core_irq``. The script stops if the base is not as
it expects.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - function
     - cells
     - how
   * - decodes of 0x000, 0x00C and 0x010
     - 17
     - address bits 11 to 5, 1 and 0 zero, then bits 4 to 2
   * - read data bits 0, 1 and 4
     - 6
     - bit 0 cleared and bit 1 set on ID; bit 4 ORed with RECOVERED and
       its enable on their offsets, each by a mux with a constant
   * - IRQ_STATUS[4]
     - 7
     - a spare flip-flop; set by the trailer event and ``recovered``, kept
       unless the accepted write to IRQ_STATUS has bit 4 set
   * - IRQ_ENABLE[4]
     - 2
     - a spare flip-flop and a mux on the base's write strobe
   * - ``core_irq``
     - 2
     - the base's OR of bits 0 to 3, ORed with bit 4 AND its enable
   * - the new flip-flops to the south edge
     - 2
     - a buf_4 beside each flip-flop drives its 500 um net to the read
       path and the interrupt
   * - ``recovered`` to the register slave
     - 1
     - a buf_4 beside the CLEAN engine's register drives the net of about
       330 um to the interrupt registers

Each gate takes the nearest free spare of its kind to the registers that
it serves: the read path by the address and answer registers at the south
edge, the interrupt bit by the interrupt registers in the central band.
The two flip-flops come from clusters on ``clk``, and their RESET_B moves
from the tie to the reset of ``irq_status[0]``. Inputs move from the tie
nets to the change's nets, and the logic cells and tie nets are marked
again so that no later repair touches them.

The script removes the metal fill, destroys the wires of every net whose
pins changed and of the clock trunks (whose narrowed pin ends the database
does not keep), and routes them by incremental global and detailed
routing on the updated RC. A violation takes only the wires of the nets
in it, never every net (``route_keep_wires`` in ``flow/route_repair.tcl``).
An antenna violation takes the nearest free spare diode. No cell is
added, removed, moved or resized, and the script stops if one is. The
fill stage then draws the metal fill again.

The change is not part of ``make signoff``. ``make signoff-metal`` runs it
on the kit-update ECO's layout in the build folder, then its sign-off and
own checks.

``signoff/cfar_metal_eco.toml`` signs the layout off with the same limits
and the updated kit, runs the revision-2 bench on the patched RTL and on
the netlists, proves the final netlist equal to the revision-2 synthesis,
and holds the kit-update ECO's final database as its frozen start with
ports, clock tree, base layers, pins, pin order and outline kept. The own
check ``scripts/metal_eco_changes.tcl`` compares the two layouts: every
cell of the same master at the same place, no pin of a cell other than a
spare moved but those that the change lists, spares used and left by
kind, and nets rerouted. ``scripts/gds_layers.py`` XORs the two GDS
layouts layer by layer (KLayout's ``strmxor``) and fails on any layer
below mcon that differs in merged geometry.
