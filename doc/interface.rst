=====================
Cobarin-WRP Interface
=====================

``cobarin_wrp`` has four interfaces, each on its own edge and clock: a frame-memory read port on clk_core at the north edge, the map input on clk_vid at the west edge, the output stream on clk_vid at the east edge and the register port on clk_cfg at the south edge. The three clocks are asynchronous to each other, and each has its own active-low reset. The design behind these ports is described in Cobarin-WRP Specification.

In the cycle tables below, each column is one cycle of the port's clock. Inputs are sampled at the rising edge that ends the cycle, and outputs change just after the rising edge that begins it. A transfer is taken at an edge at which its valid and ready (or request) signals are both high.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 14 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - north, middle
     - 75 MHz core clock
   * - ``clk_vid``
     - in
     - 1
     -
     - north, 150 um west of the middle
     - 74.25 MHz or 74.25/1.001 MHz video clock
   * - ``clk_cfg``
     - in
     - 1
     -
     - south
     - 25 MHz register clock
   * - ``rst_core_n``, ``rst_vid_n``, ``rst_cfg_n``
     - in
     - 1 each
     - none
     - south
     - active-low asynchronous reset of each domain
   * - ``fm_req_valid``
     - out
     - 1
     - clk_core
     - north
     - tile request valid
   * - ``fm_req_ready``
     - in
     - 1
     - clk_core
     - north
     - the arbiter takes the request
   * - ``fm_req_addr``
     - out
     - 34
     - clk_core
     - north
     - byte address of the tile's first 128-bit word, 256-byte aligned
   * - ``fm_rsp_valid``
     - in
     - 1
     - clk_core
     - north
     - one response beat
   * - ``fm_rsp_data``
     - in
     - 128
     - clk_core
     - north
     - beat data
   * - ``map_data``
     - in
     - 16
     - clk_vid
     - west
     - bits 7:0 x offset, bits 15:8 y offset, both signed pixels
   * - ``map_valid``
     - in
     - 1
     - clk_vid
     - west
     - sample valid
   * - ``map_line_start``
     - in
     - 1
     - clk_vid
     - west
     - with ``map_valid``, first sample of a line
   * - ``map_field_start``
     - in
     - 1
     - clk_vid
     - west
     - with ``map_valid``, first sample of a field (``map_line_start`` is also high)
   * - ``out_data``
     - out
     - 30
     - clk_vid
     - east
     - {key[9:0], chroma[9:0], luma[9:0]}
   * - ``out_valid``
     - out
     - 1
     - clk_vid
     - east
     - one output pixel, the receiver is always ready
   * - ``out_line_start``
     - out
     - 1
     - clk_vid
     - east
     - with ``out_valid``, first pixel of a line
   * - ``out_field_start``
     - out
     - 1
     - clk_vid
     - east
     - with ``out_valid``, first pixel of a field (``out_line_start`` is also high)
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - south
     - access request, held with its fields until ``cfg_ack``
   * - ``cfg_we``
     - in
     - 1
     - clk_cfg
     - south
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - clk_cfg
     - south
     - byte address, registers at multiples of 4
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - south
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - south
     - one-cycle acknowledge, carries ``cfg_rdata`` for a read
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - south
     - read data with ``cfg_ack``, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     - none
     - south
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - none
     - south
     - opens every clock gate and passes the reset pins around their synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - south
     - scan chain outputs, 0 until scan insertion

The parameter ``H_TAPS`` (odd, 3 to 7, default 3) sets the number of horizontal map filter taps. The block is built with the default.

Frame-memory read port
======================

Request
-------

``fm_req_valid`` and ``fm_req_addr`` are held stable from the cycle in which ``fm_req_valid`` rises until the request is taken. The block does not wait for ``fm_req_ready`` before it raises ``fm_req_valid``. After a request is taken, ``fm_req_valid`` is 0 for at least one cycle, so the block presents at most one request every second cycle. ``fm_req_ready`` has no effect while ``fm_req_valid`` is low.

.. list-table:: Two requests, the first held for two cycles
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``fm_req_valid``
     - 1
     - 1
     - 1
     - 0
     - 1
     - 0
   * - ``fm_req_ready``
     - 0
     - 0
     - 1
     - any
     - 1
     - any
   * - ``fm_req_addr``
     - A
     - A
     - A
     - any
     - B
     - any
   * - taken at the end
     -
     -
     - A
     -
     - B
     -

A request is outstanding from the edge at which it is taken until the edge at which its 16th beat is received. After every edge at most eight requests are outstanding.

``fm_req_addr`` is ``{LEVELn_BASE[25:0], 8'b0} + {ty, tx, 8'b0}`` for the tile with x index tx = x >> 5 and y index ty = y >> 1 of level n, so bits 7:0 are always 0. A tile is 16 words of 128 bits at consecutive addresses.

Response
--------

Each request returns exactly 16 beats, in request order, at most one per cycle, with any gap between beats. The first beat may arrive at the edge after the one at which the request is taken, or any time later. Every beat is accepted, and there is no ready signal on the response.

.. list-table:: Request A taken at the end of cycle 2, its beats with one gap
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - 3
     - 4
     - 5
     - 6
     - 7 to 18
     - 19
   * - ``fm_rsp_valid``
     - 1
     - 1
     - 0
     - 1
     - 1
     - 1
   * - ``fm_rsp_data``
     - A0
     - A1
     - any
     - A2
     - A3 to A14
     - A15

Beat k (0 to 15) of a tile holds the aligned quad at x = 32*tx + 2k and 2k+1 and y = 2*ty and 2*ty+1 of its level.

.. list-table:: Beat format
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Pixel (x, y) in the tile
     - Format
   * - 31:0
     - (2k, 0)
     - {2'b0, key[9:0], chroma[9:0], luma[9:0]}
   * - 63:32
     - (2k+1, 0)
     - as above
   * - 95:64
     - (2k, 1)
     - as above
   * - 127:96
     - (2k+1, 1)
     - as above

The two top bits of each pixel are ignored. The source is 4:2:2, so the chroma field holds Cb on even columns and Cr on odd ones.

A beat received with no request outstanding is ignored and sets ``STATUS.spurious_beat``, also in vertical blanking. While clk_core's logic is in reset, ``fm_req_valid`` is 0 and every beat is ignored without record.

Demand and latency
------------------

The port sustains one beat per cycle while the first beat of each request arrives within 110 cycles of the edge at which the request is taken. The demand reaches one beat per pixel on rows whose quads straddle two tile rows. An identity warp at 1080i then needs 1,920 beats in every line of 2,222 core cycles. A longer latency is tolerated but lowers the throughput, as Cobarin-WRP Specification, Throughput shows.

Map input
=========

A sample is taken at every clk_vid edge at which ``map_valid`` is 1. ``map_line_start`` and ``map_field_start`` are ignored while ``map_valid`` is 0. Samples may come at any rate up to one per cycle, with gaps anywhere.

.. list-table:: End of one line and start of the next
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3 to n-1
     - n
     - n+1
     - n+2
   * - ``map_valid``
     - 1
     - 1
     - 0
     - 0
     - 1
     - 0
     - 1
   * - ``map_line_start``
     - 0
     - 0
     - any
     - any
     - 1
     - any
     - 0
   * - ``map_field_start``
     - 0
     - 0
     - any
     - any
     - 0
     - any
     - 0
   * - ``map_data``
     - s(1918)
     - s(1919)
     - any
     - any
     - s(0)
     - any
     - s(1)

Each line carries ``MAP_SIZE`` width samples and each field ``MAP_SIZE`` height lines, the first sample of a field carrying both starts. Bits 7:0 of a sample are the x offset and bits 15:8 the y offset, in signed pixels.

The block is specified for map timing of up to 1,920 samples in each line of 2,200 clk_vid cycles. A line of n samples must last at least n x 2,200 / 1,920 clk_vid cycles and at least n + (H_TAPS-1)/2 + 1 cycles, from its first sample to the next line's first sample. Between a field's last sample and the next field's first sample, the map must leave at least two of the map's line periods and at least 4,400 clk_vid cycles, because the block forms the field's last output line after the last map line and must drain before it copies the next field's settings. The 1080i vertical blanking meets this.

The block aligns every line on ``map_line_start``, so a line of the wrong length disturbs only itself. A line is short when the next line's first sample arrives before the line has ``MAP_SIZE`` width samples, and long when it carries more.

.. list-table:: Lines of the wrong length
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Outcome
   * - Short, and not the last line of its field
     - The line is completed by repeating its last sample up to the width.
   * - Long
     - The samples beyond the width are dropped.
   * - Short, and the last line of its field
     - It cannot be told from a late line until the next ``map_field_start`` arrives, which abandons the field. The output of that field is undefined.
   * - First sample without ``map_line_start``
     - The line is dropped up to the next ``map_line_start``, so the field has a line too few.

Cobarin-WRP Specification, Arithmetic then applies to the line as completed or shortened, and every other line and the next field are output exactly as if all lines had been of the right length. The repeated sample continues the line as the horizontal filter does at the end of every line, whereas zero offsets would leave a step in the warp and in the footprint at the point where the line broke off.

A short line is completed at one sample per clk_core cycle while the next line's samples collect in the map FIFO. With the specified map timing a line may be short by up to 20 samples, less one for each cycle in which the lookup stalls the front end meanwhile. A line that is short by more can overflow the map FIFO, and the overflow rule below then applies.

Samples are dropped in these cases:

* before the first ``map_field_start`` after a reset of clk_vid or clk_core,
* while the map FIFO is full, in which case ``STATUS.overflow`` is set and every sample is dropped until the next ``map_field_start``.

The output of a field in which an overflow occurred is incomplete, and the pixels that are output are the first pixels of its raster in order. The next field is complete.

A field with too few or too many lines gives undefined output, as does a field whose last line is short, but the block does not hang, and the next complete field is correct.

Output stream
=============

The output pixels of a field are its ``MAP_SIZE`` width x height raster in raster order. Each pixel is presented for one clk_vid cycle with ``out_valid`` high. Pixels leave as soon as they are in the output FIFO, at most one per cycle, with gaps anywhere. The receiver is always ready. While ``out_valid`` is 0, ``out_line_start`` and ``out_field_start`` are 0 and ``out_data`` has no meaning. All ``out_*`` are 0 while clk_vid's logic is in reset.

.. list-table:: Last pixel of a field and first pixel of the next
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - 0
     - 1
     - 2 to m-1
     - m
     - m+1
     - m+2
   * - ``out_valid``
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
   * - ``out_line_start``
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
   * - ``out_field_start``
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
   * - ``out_data``
     - p(W-1, H-1)
     - any
     - any
     - p(0, 0)
     - p(1, 0)
     - any

Here W and H are the ``MAP_SIZE`` width and height of the field. The output of a field starts about one map line after its ``map_field_start``, because the vertical filter needs the following map line. Each pixel is ``{key, chroma, luma}`` as given in Cobarin-WRP Specification, Arithmetic.

Register port
=============

``cfg_req`` is raised with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and held with them stable until ``cfg_ack`` is high for one cycle. ``cfg_rdata`` is valid in that cycle for a read and 0 in every other cycle. In the cycle after the acknowledge, the requester lowers ``cfg_req`` or keeps it high with the next access's fields, which starts a new access. ``cfg_ack`` is never high in the cycle in which ``cfg_req`` rises.

.. list-table:: Read of a register held on clk_cfg, followed by a write
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
   * - ``cfg_req``
     - 1
     - 1
     - 1
     - 1
     - 0
   * - ``cfg_we``
     - 0
     - 0
     - 1
     - 1
     - any
   * - ``cfg_addr``
     - 0x008
     - 0x008
     - 0x010
     - 0x010
     - any
   * - ``cfg_ack``
     - 0
     - 1
     - 0
     - 1
     - 0
   * - ``cfg_rdata``
     - 0
     - D
     - 0
     - 0
     - 0

Every access other than a read of ``STATUS``, ``FIELD_COUNT`` or ``FILL_COUNT`` and a ``STATUS`` write that clears a bit is acknowledged in the cycle after ``cfg_req`` is first seen, unless it is a settings write held by a transfer, as described under Concurrent events.

Status reads
------------

``STATUS``, ``FIELD_COUNT`` and ``FILL_COUNT`` live in clk_core. A read of one of them, or a write that clears ``STATUS`` bits, goes to clk_core through a four-phase request and acknowledge. The core captures the three values together at the moment the request arrives and applies the clear in the same cycle, and the register side returns the value with ``cfg_ack``. Each read makes its own capture, so two reads can see different instants. A ``STATUS`` write with bits 1:0 both 0 makes no core handshake.

.. list-table:: Status read (cycle counts typical)
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - ``cfg_req``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
   * - ``cfg_addr``
     - 0x080
     - 0x080
     - 0x080
     - 0x080
     - 0x080
     - 0x080
     - any
   * - ``cfg_ack``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
   * - ``cfg_rdata``
     - 0
     - 0
     - 0
     - 0
     - 0
     - count
     - 0

A status access is acknowledged within 16 clk_cfg cycles, including the return of the previous status handshake. While the register side sees clk_core in reset, a status read is acknowledged with 0 and a clear has no effect. A status access that is waiting when clk_core's reset asserts is acknowledged the same way.

No access waits longer than 32 clk_cfg cycles while the clocks run.

Registers
=========

Addresses are byte addresses on ``cfg_addr``. An address that is not a multiple of 4 is an unlisted address. Unlisted addresses read 0, and writes to them or to read-only registers are ignored and still acknowledged. Unused bits read 0. Every setting takes effect from the first pixel of the next field.

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 18 8 14

   * - Address
     - Name
     - Fields
     - Reset
     - Access
     - Domain
   * - 0x000
     - ``CTRL``
     - [0] bypass
     - 0x00000000
     - RW
     - clk_cfg
   * - 0x004
     - ``STATUS``
     - [0] overflow (sticky), [1] spurious_beat (sticky), [2] field_active
     - 0x00000000
     - R, write 1 to bit 0 or 1 clears it
     - clk_core
   * - 0x008
     - ``MAP_SIZE``
     - [10:0] width (pixels per line), [26:16] height (lines per field)
     - 0x021C0780 (1920, 540)
     - RW
     - clk_cfg
   * - 0x00C
     - ``SRC_SIZE``
     - [10:0] source width W, [26:16] source height H, both at level 0
     - 0x021C0780 (1920, 540)
     - RW
     - clk_cfg
   * - 0x010
     - ``GAIN``
     - [7:0] gain, unsigned 4.4
     - 0x00000010 (1.0)
     - RW
     - clk_cfg
   * - 0x014
     - ``LEVEL_THRESH``
     - [15:0] T1, [31:16] T2, in footprint units (1/32 pixel per pixel)
     - 0x00800040 (64, 128)
     - RW
     - clk_cfg
   * - 0x018
     - ``LEVEL0_BASE``
     - [25:0] frame-memory byte address bits 33:8 of level 0
     - 0x00000000
     - RW
     - clk_cfg
   * - 0x01C
     - ``LEVEL1_BASE``
     - as above, level 1
     - 0x00000000
     - RW
     - clk_cfg
   * - 0x020
     - ``LEVEL2_BASE``
     - as above, level 2
     - 0x00000000
     - RW
     - clk_cfg
   * - 0x040 + 4k
     - ``HCOEF`` k, k = 0 to H_TAPS-1
     - [7:0] signed coefficient, value/64
     - 0x00000040 for k = (H_TAPS-1)/2, else 0
     - RW
     - clk_cfg
   * - 0x080
     - ``FIELD_COUNT``
     - [31:0] fields drained since the clk_core reset
     - 0x00000000
     - R
     - clk_core
   * - 0x084
     - ``FILL_COUNT``
     - [31:0] tile requests taken on the port since the clk_core reset
     - 0x00000000
     - R
     - clk_core
   * - 0x0FC
     - ``ID``
     - [31:16] 0x5752, [15:8] H_TAPS, [7:0] 0x01
     - 0x57520301 with H_TAPS = 3
     - R
     - constant

``STATUS.overflow`` is set when a map sample is dropped because the map FIFO is full. ``STATUS.spurious_beat`` is set by a response beat with nothing outstanding. ``STATUS.field_active`` is 1 from the cycle after the copy of a field's settings until the field has drained. A field in which an overflow occurred stays active until the next ``map_field_start`` abandons it. ``FIELD_COUNT`` counts every drained field, including one abandoned after an overflow or a clk_vid reset. ``FILL_COUNT`` counts requests taken (``fm_req_valid`` and ``fm_req_ready`` high at an edge). Both counters wrap.

The settings must meet these requirements. Outside them the output is undefined, but the block does not hang.

* 8 <= W <= 2047 and 8 <= H <= 2047 (``SRC_SIZE``), so that each level is at least 2 x 2 pixels and the tile indices fit their 6 and 10 bits.
* ``MAP_SIZE`` width from 4 to 2047 and height from 2 to 2047.
* Each level's picture lies in frame memory at its base address in the tile layout of Cobarin-WRP Specification, Tiles and cache.

Concurrent events
=================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome
   * - A settings write (``CTRL``, ``MAP_SIZE``, ``SRC_SIZE``, ``GAIN``, ``LEVEL_THRESH``, ``LEVELn_BASE``, ``HCOEF``) while a transfer holds the settings
     - The acknowledge is held until the register side unfreezes. The write then takes effect, after the copy, so it applies from the field after the one that the transfer starts. A settings write acknowledged before the freeze applies to the field that the transfer starts.
   * - A settings write in the same clk_cfg cycle as the freeze
     - The freeze wins, and the write is held.
   * - A read, a ``STATUS`` access or a write to a read-only or unlisted address during a transfer
     - Served without waiting. A settings read returns the frozen value.
   * - Two writes to one register before a field start
     - The later one is copied.
   * - A ``STATUS`` clear in the same clk_core cycle as a new overflow or spurious beat
     - The bit stays set.
   * - A fill beat and a quad read on one bank
     - Both proceed in the same cycle on the bank's two ports. They never address one word, because a slot is read only when ready and refilled only when unreferenced.
   * - A pixel that hits a tile still being filled
     - It waits in the pixel FIFO until the tile's ready bit is set.
   * - A response beat with no request outstanding
     - Ignored. ``STATUS.spurious_beat`` is set.
   * - A response beat while clk_core's logic is in reset
     - Ignored without record.
   * - A response beat during a clk_vid or clk_cfg reset
     - Written into the cache as usual.
   * - A map sample during a clk_vid or clk_core reset
     - Dropped. The map stage then waits for the next ``map_field_start``.
   * - A map sample during a clk_cfg reset
     - Taken as usual.
   * - A ``map_field_start`` before the previous field has drained
     - Held at the head of the map FIFO until the field drains. If the FIFO fills meanwhile, the overflow rule applies to the held field, and the draining field is complete.
   * - A ``map_field_start`` while the core is still flushing after a clk_vid reset
     - Held at the head of the map FIFO until the flush ends, then taken. If the FIFO fills meanwhile, the overflow rule applies.
   * - A clk_cfg reset during a transfer
     - The transfer completes without loading. The core keeps its previous copies for the field, and the tags are still invalidated.
   * - A clk_vid reset during a transfer
     - The transfer completes, and the field it started is abandoned and flushed.
   * - A clk_core reset while a write is held
     - The register side drops the freeze and acknowledges the write, which takes effect.
   * - ``CTRL.bypass`` changed
     - Takes effect at the next field start, like every setting.

Resets
======

Each reset pin asserts asynchronously. The logic of the pin's own domain leaves reset at the second or third rising edge of its clock after the pin rises, and the other domains see the pin through two-flop synchronizers. A reset pulse must last at least 120 ns. Any reset may assert at any time, alone or with others, and in any order.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - Outcome
   * - clk_core
     - ``fm_req_valid`` is 0 and beats are ignored. Map samples are dropped. Pixels already in the output FIFO can still leave in the first three clk_vid cycles after the pin falls, and then ``out_valid`` stays 0. Status reads return 0 with an acknowledge. Settings writes are not held.
     - All core state is reset, both FIFOs are emptied and every outstanding request is forgotten, so the arbiter must drop their responses. ``STATUS``, ``FIELD_COUNT`` and ``FILL_COUNT`` read 0. The map stage waits for the next ``map_field_start``, and the next field is complete.
   * - clk_vid
     - Map samples are dropped. All ``out_*`` are 0.
     - Both FIFOs are emptied and the field is abandoned. The core completes outstanding fills and discards every pixel it pops until the lookup, pixel FIFO, read and blend stages have drained. The credit stays at 32 throughout. Only then does the map stage take a field start, and the first output pixel is the first pixel of that field, with ``out_field_start``.
   * - clk_cfg
     - ``cfg_ack`` is 0. The video path runs on.
     - The registers return to their reset values. The field in progress keeps its settings, and the next field start copies the reset values or whatever has been written since.

An access in the first cycles after a reset pin rises has these outcomes, counting rising edges of the port's clock from the pin's rise.

.. list-table:: Access in the first cycles after a reset ends
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Access
     - Outcome
   * - clk_core
     - Response beat
     - Ignored without record at edges 1 and 2. From edge 4 it is ignored and sets ``STATUS.spurious_beat``. At edge 3 either.
   * - clk_core
     - Map sample with ``map_field_start`` (clk_vid edges)
     - Dropped at edges 1 and 2, taken from edge 4 on, either at edge 3. A dropped field start means that output begins with the following field.
   * - clk_core
     - Status read
     - Returns 0 from the reset answer, or the values of the freshly reset core.
   * - clk_vid
     - Map sample with ``map_field_start``
     - Dropped at edges 1 to 3, taken from edge 5 on, and held until the core's flush has ended. At edge 4 it is taken when the clk_vid logic leaves reset at edge 2 and dropped when it leaves reset at edge 3.
   * - clk_vid
     - Output stream
     - ``out_valid`` stays 0 until the first pixel of the first field taken.
   * - clk_cfg
     - Any register access
     - ``cfg_req`` is held. The access is taken at the fourth or fifth edge, one edge after the settings clear has ended, and ``cfg_ack`` follows in the next cycle, except for a status access. Reads of registers held on clk_cfg return reset values. A status read returns 0 in the next cycle, or its current value within the status bound of 16 cycles. A ``STATUS`` write that clears a bit is acknowledged in the next cycle without effect, or takes effect within the status bound.

Integration
===========

Clocks. clk_core (75 MHz, from the chip PLL), clk_vid (74.25 MHz or 74.25/1.001 MHz, from the genlocked video PLL) and clk_cfg (25 MHz, from the system controller) are asynchronous to each other. In mode ``shift`` all three run at 20 MHz. The clock pins are timed with a sky130_fd_sc_hd__clkbuf_8 driving them.

Resets. The resets are active low and asynchronous, with a pulse of at least 120 ns. Each may be asserted alone. In mode ``shift`` the reset pins reach the flops directly.

Frame-memory arbiter. After ``rst_core_n`` asserts, the arbiter's channel must drop every pending response to requests taken before the reset. A stale beat that arrives after a new request has been taken would be written as that request's data. The arbiter sees at most eight outstanding requests and must return each request's 16 beats in order.

Drivers and loads. Every input other than a clock is timed with a sky130_fd_sc_hd__buf_4 driving it, and every output drives 20 fF. Each output is driven from a register through at most one buffer.

.. list-table:: Port budgets (func)
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside
   * - ``fm_*``
     - clk_core
     - 8.7 ns
     - 8.7 ns
     - 4.63 ns each way
   * - ``map_*``
     - clk_vid
     - 6.1 ns
     - none
     - 7.37 ns
   * - ``out_*``
     - clk_vid
     - none
     - 6.7 ns
     - 6.77 ns
   * - ``cfg_*``
     - clk_cfg
     - 16 ns
     - 16 ns
     - 24 ns each way

Each delay is counted from the mean arrival of the port's clock at the block's registers on that port's paths, not from the clock pin. The chip's clock tree must therefore balance that arrival against the registers at the other end of each port, the frame-memory arbiter's registers in particular. The block's insertion delay at its port registers is given by name in the clock report. The minimum input and output delays are 0 ns.

Supply. The supply pins are the ends of the met5 straps at the west and east edges. The static drop limit of 3% (54 mV at 1.80 V) counts from those points, so the chip grid's own drop up to them is additional.

Scan. There are eight chains on ``scan_in`` and ``scan_out``, six on clk_core, one on clk_vid and one on clk_cfg. ``scan_en`` and ``test_mode`` must be 0 in ``func``.

Views. The hand-off contains GDS, LEF, Liberty, the netlist, SPEF and the constraints of both modes.
