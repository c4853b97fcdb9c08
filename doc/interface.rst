Interface
=========

``cfar_top`` has two clocks. ``clk`` (82 MHz) runs the map input, the
processing and the detection output. ``hclk`` (50 MHz, asynchronous to
``clk``) runs the AHB-Lite register slave. Every port below is sampled or
driven on the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 8 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 82 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted asynchronously and released
       synchronously to ``hclk`` by the fabric
   * - ``s_axis_map_tdata``
     - in
     - 32
     - ``clk``
     - two map cells, even delay in bits 15:0, odd delay in bits 31:16
   * - ``s_axis_map_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``s_axis_map_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high together with ``tvalid``
   * - ``s_axis_map_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a tile
   * - ``s_axis_map_tuser``
     - in
     - 1
     - ``clk``
     - first beat of a map
   * - ``m_axis_det_tdata``
     - out
     - 64
     - ``clk``
     - detection or trailer beat
   * - ``m_axis_det_tvalid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``m_axis_det_tready``
     - in
     - 1
     - ``clk``
     - beat taken when high together with ``tvalid``
   * - ``m_axis_det_tlast``
     - out
     - 1
     - ``clk``
     - set on the trailer beat, which ends the output of a tile
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizer
   * - ``scan_in[7:0]``
     - in
     - 8
     -
     - scan chain inputs, connected by scan insertion
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - scan chain outputs, tied low in the RTL and driven by scan insertion

In functional operation ``scan_en`` and ``test_mode`` must be low.

Map input stream
----------------

A map is sent as tiles of 64 delay by 32 Doppler cells, each cell an unsigned
16-bit magnitude. A tile is 1,024 beats, sent Doppler row by row with delay
fastest. Beat ``n`` carries the cells at delay ``x = 2 (n mod 32)`` (bits
15:0) and ``x + 1`` (bits 31:16) of Doppler row ``y = n div 32``. The two
outer rows and columns of each side are the apron, so the cells under test
(CUT) are ``2 <= x <= 61`` and ``2 <= y <= 29``.

``tlast`` must be set on beat 1,023 and only there. ``tuser`` marks the first
beat of a map. The source may insert any number of idle cycles between beats.

Framing and tile numbers
~~~~~~~~~~~~~~~~~~~~~~~~

The tile writer counts beats from the first beat of each tile and applies the
rules below in this order to each accepted beat.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - beat
     - outcome
   * - ``tuser`` set
     - Any partial tile is discarded (DISCARD event) and this beat is beat 0
       of a new tile with tile number 0. Discarding ends. The tile number
       becomes certain.
   * - while discarding, ``tlast`` set
     - Discarding ends. The next beat is beat 0 of a new tile.
   * - while discarding, ``tlast`` clear
     - The beat is dropped.
   * - beat 0 to 1,022 with ``tlast`` set
     - Early ``tlast``: the tile is dropped (FRAMING event). The next beat is
       beat 0 of a new tile.
   * - beat 1,023 with ``tlast`` set
     - The tile is complete and is handed to processing.
   * - beat 1,023 with ``tlast`` clear
     - Missing ``tlast``: the tile is dropped (FRAMING event), and the writer
       discards beats up to and including the next ``tlast``. The tile
       number becomes uncertain.

A ``tuser`` beat first resets the writer and is then taken through the
remaining rules as beat 0, so ``tuser`` and ``tlast`` on one beat give an
early ``tlast``. A DISCARD event is counted only when at least one beat of an
unfinished tile is held, so a ``tuser`` while discarding is not one.

The tile number is 10 bits. It is 0 for the tile that starts with ``tuser``
and increases by one after every accepted beat with ``tlast``, including
beats of dropped tiles and discarded beats, and wraps at 1,024. The number
is uncertain after ``rst_n`` and after a missing ``tlast``, until the next
``tuser``. Beat 1,023 without ``tlast`` does not advance the number, and the
``tlast`` that ends the discarding does. Trailers of tiles received while the
number was uncertain carry the UNCERTAIN flag.

``s_axis_map_tready`` is high when the core domain is out of reset,
CTRL.ENABLE is set, and either a half of the tile store is free to fill or
the writer is discarding. The writer forms it a cycle ahead, so while the
other half is not free, ``tready`` is low in every second cycle while beat
1,023 of a tile is awaited, and in the cycle after the beat that comes in
the place of beat 1,023 is taken, whatever its ``tuser`` and ``tlast``.
This delays the last beat of a tile by one cycle at most.

Clearing ENABLE discards a partial tile (DISCARD event). Because ``tready``
is registered, a beat can still be accepted in the cycle after ENABLE is
cleared. That beat is taken through the framing rules as part of the
interrupted tile, so a beat 1,023 with ``tlast`` completes the tile, and
only a tile that is still partial after it is discarded. After ENABLE is
set again, the next beat is beat 0 of a new tile, so
the rest of an interrupted tile is received as a short tile and dropped at
its early ``tlast``. Clearing ENABLE also ends discarding, and leaves the
tile number and UNCERTAIN as they are.

Detection stream
----------------

The block sends one beat for each detection and then one trailer beat with
``tlast``, for every tile handed to processing, in tile order. A tile with no
detection gives a trailer alone. A beat is held, with ``tdata`` and ``tlast``
unchanged, until ``m_axis_det_tready`` takes it.

Detection beat:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 5:0
     - X
     - delay of the detected cell, 2 to 61
   * - 7:6
     -
     - 0
   * - 12:8
     - Y
     - Doppler of the detected cell, 2 to 29
   * - 15:13
     - INDEX
     - extraction index within the tile, 0 to 7
   * - 25:16
     - TILE
     - tile number
   * - 29:26
     -
     - 0
   * - 31:30
     - TYPE
     - 1 (detection)
   * - 47:32
     - AMPLITUDE
     - cell value at the detection, before its own subtraction
   * - 63:48
     - MARGIN
     - amplitude less the CFAR threshold

Trailer beat:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 3:0
     - COUNT
     - number of detection beats of the tile, 0 to 8
   * - 4
     - RECOVERED
     - a dropped candidate's row was re-tested before a selection
   * - 5
     - INEXACT
     - the recovery budget ran out, so a selection may not have been the
       strongest surviving peak
   * - 6
     - UNCERTAIN
     - the tile number is uncertain
   * - 15:7
     -
     - 0
   * - 25:16
     - TILE
     - tile number
   * - 29:26
     -
     - 0
   * - 31:30
     - TYPE
     - 2 (trailer)
   * - 42:32
     - QUALIFIED
     - candidates that qualified in the CFAR pass, 0 to 1,680
   * - 47:43
     -
     - 0
   * - 58:48
     - RECOVERY
     - recovery charge spent on the tile, in window steps
   * - 63:59
     -
     - 0

Registers
---------

The register slave decodes ``haddr[11:0]``. Only aligned 32-bit accesses are
legal. Every access is passed to the core domain, so it takes several
``hclk`` cycles with ``hreadyout`` low. An access answered with ERROR has
no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - offset
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ID
     - RO
     - 0x43464131
   * - 0x004
     - CTRL
     - RW
     - [0] ENABLE (0); [1] COUNTER_CLEAR, write 1 to clear the counters,
       reads 0
   * - 0x008
     - STATUS
     - RO
     - [0] ENABLE; [1] IDLE; [2] RECEIVING (a partial tile is held);
       [3] FULL_WAITING (a full half waits for processing); [4] PROCESSING;
       [5] DISCARDING; [15:8] beats held in the report buffer, 0 to 128,
       counting every beat written and not yet taken by the output stream,
       the beat presented on ``m_axis_det`` included; [25:16] tile number
       of the tile being received, or of the next tile when no partial tile
       is held (while discarding, the dropped tile's number, which the
       ``tlast`` that ends the discarding advances); [26] UNCERTAIN
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - [0] TILE_DONE (a trailer was written); [1] FRAMING; [2] DISCARD;
       [3] INEXACT, set in the cycle that a tile's recovery budget runs out,
       before that tile's trailer and TILE_DONE (0)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - [3:0] one enable for each IRQ_STATUS bit (0)
   * - 0x020
     - CFAR_CFG
     - CFG
     - [3:0] K_MINUS_1 (11); [15:8] ALPHA (0x30)
   * - 0x024
     - NOISE_FLOOR
     - CFG
     - [15:0] (16)
   * - 0x028
     - MIN_AMP
     - CFG
     - [15:0] (64)
   * - 0x02C
     - QUAL_CFG
     - CFG
     - [7:0] QUAL_AMP (0x20); [15:8] RISE_DELAY (0x08);
       [23:16] RISE_DOPPLER (0x08)
   * - 0x030
     - EXTRACT_CFG
     - CFG
     - [3:0] MAX_EXTRACT (8); [26:16] RECOVERY_BUDGET (384)
   * - 0x040
     - TILES_RECEIVED
     - RO
     - complete tiles handed to processing
   * - 0x044
     - TILES_DONE
     - RO
     - trailers written, counted in the cycle that sets
       IRQ_STATUS.TILE_DONE
   * - 0x048
     - DETECTIONS
     - RO
     - detection beats written
   * - 0x04C
     - FRAMING_ERRORS
     - RO
     - FRAMING events
   * - 0x050
     - DISCARDS
     - RO
     - DISCARD events
   * - 0x054
     - TILE_CYCLES
     - RO
     - [15:0] cycles that the last tile held the processing half;
       [31:16] the most of any tile since reset or COUNTER_CLEAR. Both
       fields saturate at 65,535, since a tile held by a stalled output can
       exceed 16 bits (0)
   * - 0x100 + 4i
     - TEMPLATE[i]
     - CFG
     - i = 0 to 80, [15:0] coefficient of template row ``i div 9``,
       column ``i mod 9`` (0x8000 for i = 40, else 0)

Unused fields read 0 and ignore writes. Counters are 32 bits and wrap.
MAX_EXTRACT values above 8 read back as written and act as 8.

Outcome of each access:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - access
     - response
   * - ``hsize`` other than word, or ``haddr[1:0]`` not 0
     - ERROR
   * - read or write of an offset not in the map
     - ERROR
   * - write to ID, STATUS, a counter or TILE_CYCLES
     - ERROR
   * - write to a CFG register while the block is not idle
     - ERROR, register unchanged
   * - any access while the core domain is in reset, or whose address
       phase ends within two ``clk`` cycles and three ``hclk`` cycles after
       ``rst_n`` rises
     - ERROR
   * - every other access
     - OKAY

The block is idle when CTRL.ENABLE is clear, no tile is in processing and no
full half is waiting (STATUS.IDLE). ERROR is the two-cycle AHB response:
``hresp`` high with ``hreadyout`` low, then with ``hreadyout`` high.

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. It is
raised in the core domain and reaches the pin through a two-stage
synchronizer on ``hclk``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - CFG write while a tile is processed or waiting
     - ERROR, no change. The processing uses the values that were set when
       its tile was taken.
   * - CTRL.ENABLE cleared while a tile is received
     - partial tile discarded, DISCARD event; full tiles finish and drain
   * - IRQ_STATUS write 1 in the cycle that the same event occurs again
     - the event wins, the bit stays set
   * - counter read while it counts
     - the value is sampled in one ``clk`` cycle, so it is the value before
       or after the count, never a mix
   * - COUNTER_CLEAR in the cycle that a counter counts
     - the clear wins, the counter reads 0
   * - STATUS read
     - every field is sampled in the same ``clk`` cycle
   * - report buffer full and input streaming
     - extraction stalls until the output takes a beat; when both halves
       are then full, ``s_axis_map_tready`` falls. Nothing is dropped.
   * - output stalled (``m_axis_det_tready`` low) and input stalled
     - both wait, each independently; the order of output beats is kept
   * - ``tuser`` and ``tlast`` on the same beat
     - a one-beat tile: beat 0 of a new map, dropped at its early ``tlast``;
       the next tile is number 1

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 8 ``hclk`` cycles and 8 ``clk`` cycles
     - The core domain returns to its reset state: halves free, report
       buffer empty, registers at their reset values, counters 0, tile
       number 0 and uncertain. Tile store contents are kept but unused.
       ``s_axis_map_tready`` and ``m_axis_det_tvalid`` are low from the
       assertion until the synchronizer releases the core, two ``clk``
       edges after ``rst_n`` rises. The register slave stays responsive and
       answers ERROR to any access whose request is pending when it sees the
       core in reset, and to any access started while the core is in reset.
       It sees the assertion within three ``hclk`` cycles. It sees the
       release through its synchronizer too, so an access whose address
       phase ends within two ``clk`` cycles and three ``hclk`` cycles after
       ``rst_n`` rises can still be answered ERROR, with no effect.
   * - ``hresetn`` alone
     - 8 ``hclk`` cycles and 8 ``clk`` cycles
     - The register slave returns to idle with ``hreadyout`` high and
       ``hresp`` OKAY, and ``irq`` is low until it has passed the
       synchronizer again. Processing and streams go on. An access cut by
       the reset is carried out in the core exactly once or not at all, with
       its own address and data, and is never repeated. An access in the
       first ``hclk`` cycle after the release is taken.
   * - both
     - the longer of the two
     - both of the above

The minimum lengths let the other domain see the reset through the
handshake: a request raised before ``rst_n`` is withdrawn before the core
leaves reset, and an acknowledge raised before ``hresetn`` is withdrawn
before the slave leaves reset. The address, direction and data registers of
the handshake have no reset, so that a reset in one domain never changes what
the other domain samples.

Revision 2
----------

Revision 2 adds an interrupt for dense scenes, in which a tile needed a
recovery re-test. It is made on the tape-out layout by a change of metal
layers only, with the spare cells of the base (specification, Spare cells).
Every port, every other register and field, every latency and every figure
of the base stays as above, TILE_CYCLES and the reset values included.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - offset
     - register
     - revision 2
   * - 0x000
     - ID
     - 0x43464132 (the base reads 0x43464131)
   * - 0x00C
     - IRQ_STATUS
     - [4] RECOVERED (0): set in the ``clk`` cycle in which a trailer beat
       with its RECOVERED bit is written to the report buffer, the cycle
       that sets TILE_DONE. Cleared by writing 1. A write of 1 in the cycle
       of a new RECOVERED event leaves the bit set, as for bits 0 to 3.
   * - 0x010
     - IRQ_ENABLE
     - [4] enable of IRQ_STATUS.RECOVERED (0)

``irq`` is high while any of bits 0 to 4 of IRQ_STATUS AND IRQ_ENABLE is
set, and reaches the pin through the same synchronizer as in the base.
RECOVERED and its enable are reset by ``rst_n`` like bits 0 to 3, so
``hresetn`` alone leaves them as they are. On the base, bit 4 of both
registers reads 0 and ignores writes.
