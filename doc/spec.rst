=========================
Cobarin-WRP Specification
=========================

Cobarin-WRP warps one channel of broadcast video by a displacement map. The map is a second video that arrives in raster order beside the output raster. Each 16-bit map sample holds signed 8-bit x and y offsets that move one output pixel's sampling point in the stored source picture. The block filters the map and scales it by a gain, adds the offset to the raster position, chooses one of three prefiltered source levels from the local stretch of the map, and blends the 2x2 quad of source pixels around the sampling point. Source pixels come from frame memory through a cache of 32 tiles.

The block is one flat level, ``cobarin_wrp``, on sky130_fd_sc_hd with ten SRAM macros from the PDK. It is budgeted at about 36,000 standard cells, which the netlist exceeds (see Pipeline), and runs at 75 MHz on its core clock. Three asynchronous clocks serve it: clk_core (datapath, cache and frame-memory port), clk_vid (map input and output stream) and clk_cfg (register port). The modes are ``func`` and ``shift``. Ports, registers and handshakes are specified in Cobarin-WRP Interface.

Normal operation
================

A field begins when a map sample with ``map_field_start`` reaches the head of the map FIFO and the previous field has drained. The block then copies the settings from the register side into the core and invalidates every cache tag (see Settings transfer), so that every setting and the source picture take effect from the field's first pixel.

The map reader pops the map FIFO once per sample. The map filter forms the filtered, scaled offset of each sample, and the address unit turns it into a source level, a quad position and two fractions. The output raster runs one map line behind the map, because the vertical filter needs map row y+1 to form output row y. Each output pixel passes the lookup, which finds or allocates the cache tiles of its quad, and waits in the pixel FIFO until those tiles are filled. The head of the pixel FIFO is popped when its tiles are ready and the output FIFO has room, its quad is read from the four cache banks, blended, and written into the output FIFO, which the clk_vid side empties onto the output stream.

While quads hit in the cache, the block accepts and delivers one pixel per core cycle. A miss costs a tile request on the frame-memory port, which returns 16 beats. The lookup continues behind a miss, so misses are hidden as long as the pixel FIFO, the miss queue and the eight outstanding requests absorb them (see Throughput).

A field ends when its last pixel has been written into the output FIFO (or discarded) and every busy flag of the core has been clear for two consecutive cycles, because a flag can drop for one cycle while work passes between units. ``FIELD_COUNT`` then increments and every clk_core region stops until the next field start, which covers vertical blanking. In bypass the offsets are zero and the map region stays stopped, while the map still paces the raster.

Pipeline
========

.. list-table:: Units
   :header-rows: 1
   :widths: 14 16 14 18 38

   * - Unit
     - Module (instance)
     - Budgeted cells
     - Clock
     - Function
   * - Map input
     - ``wrp_map_in`` (``u_map_in``)
     - 1,200
     - clk_vid
     - Registers the map port and writes the map FIFO (32 entries of 18 bits in flops, Gray pointers).
   * - Map reader
     - ``wrp_map_read`` (``u_map_read``)
     - 400
     - lookup region
     - Pops the map FIFO, carries line and field starts, holds the first sample of a field for the transfer, gives zero offsets in bypass.
   * - Map filter
     - ``wrp_map_filter`` (``u_map_filter``)
     - 6,500
     - map region
     - Horizontal filter of ``H_TAPS`` taps, line buffers, vertical filter, gain, differences for the footprint.
   * - Address unit
     - ``wrp_addr`` (``u_addr``)
     - 4,000
     - lookup region
     - Raster counters, sampling point, footprint, level, quad position and fractions.
   * - Lookup
     - ``wrp_lookup`` (``u_lookup``)
     - 8,000
     - lookup region
     - Tile keys, 32 tags in flops, allocation, reference counts, miss queue entry, descriptor into the pixel FIFO.
   * - Pixel FIFO
     - ``wrp_pixel_fifo`` (``u_pixel_fifo``)
     - 600
     - lookup region (write), cache region (read)
     - 256 descriptors of 64 bits, head pop against ready bits and output credit.
   * - Fill
     - ``wrp_fill`` (``u_fill``)
     - 2,800
     - cache region
     - Miss queue (8 entries), frame-memory requests (8 outstanding), beats written into the banks, ready bits.
   * - Cache read
     - ``wrp_cache`` (``u_cache``)
     - 1,500
     - cache region
     - Bank addresses, four bank reads, bank data registers.
   * - Interpolator
     - ``wrp_interp`` (``u_interp``)
     - 6,000
     - output region
     - Bilinear blend of luma and key, vertical blend of chroma, rounding.
   * - Output
     - ``wrp_out`` (``u_out``)
     - 2,000
     - output region (write), clk_vid (read)
     - Output FIFO (32 entries of 32 bits in flops, Gray pointers), output registers.
   * - Registers
     - ``wrp_regs`` (``u_regs``)
     - 3,000
     - clk_cfg
     - Register port, settings, status reads, register side of the transfer.
   * - Gate control
     - ``wrp_gate_ctrl`` (``u_gate_ctrl``)
     - 500
     - clk_core, ungated
     - Gate enables, transfer sequencer, field tracking, flush, core reset synchronizer and clk_core synchronizers.

SRAMs, clock gates and synchronizers are used only through the wrappers ``wrp_sram_512x32``, ``wrp_sram_256x32``, ``wrp_clock_gate`` (sky130_fd_sc_hd__sdlclkp_4), ``wrp_sync`` and ``wrp_reset_sync``. Inside each SRAM wrapper the macro instance is ``u_macro``. The cell figures above are budgets and leave out repair buffers.

``H_TAPS`` (odd, 3 to 7) sets the horizontal filter, and the block uses 3, the default of ``cobarin_wrp``. At ``H_TAPS`` = 5 the netlist stood at 51,386 cells after global placement, against the budget of 36,000, and each tap costs about 940 to 1,300 cells instead of the budgeted 750. Of the allowed values, 3 is therefore the one nearest the budget, and the cell count still stays above 36,000 with it.

The map reader follows every map line with (``H_TAPS``-1)/2 + 1 pad slots, in which nothing is popped from the map FIFO. The filter uses them to replicate the last sample and to close the last horizontal difference, and they keep the line-buffer writes of one row at least three edges ahead of the reads of the next. After a field's last map line the front runs one more row of the same length, which forms the last output row.

The map reader counts columns and rows from ``MAP_SIZE`` and checks every line against the line-start bit that the map FIFO carries with each sample. A line start at the head of the FIFO in a sample slot other than column 0 turns that slot and the rest of the line's sample slots into pad slots, which the filter fills by replicating the last sample, and waits at the head for column 0. A head sample without a line start at column 0, in a pad slot or in the last output row belongs to a long line, and it is popped and dropped at one per cycle. A field start at a sample slot other than the field's first abandons the field. The completed slots pop nothing, so the next line's samples collect in the 32-entry map FIFO for as many core cycles as the line lacks samples. Up to 8 entries go to samples that arrive while the line start crosses to the core and while the write side waits to see the read pointer move again, and (``H_TAPS``-1)/2 + 1 go to the line's own pad slots. That leaves room for a shortfall of 20 samples at ``H_TAPS`` = 7 and 22 at the built value of 3. A ``MAP_SIZE`` width or height of 0 is loaded as 1, so that every field still ends with a last pixel.

The quad read runs from the sampling-address register at the end of the pixel FIFO's prefetch stage to the bank address registers (cycle 1), through the SRAM, whose data follows the falling edge (cycle 2), to the bank data registers (cycle 3). It must not exceed four cycles, because the pixel FIFO and the output credit are sized for it. The interpolator takes three cycles from the bank data registers to its blend register, and the output FIFO is written at the following edge.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Instances
     - Macro
     - Use
   * - ``u_cache_bank0`` to ``u_cache_bank3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Cache bank b = 2*(y & 1) + (x & 1), 512 pixels each. Port 0 takes fill writes and port 1 the quad reads.
   * - ``u_line_buf0`` to ``u_line_buf3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Two rows of the horizontally filtered map, 960 words each at two samples per word. Row slot A is in buffers 0 and 1, row slot B in buffers 2 and 3. Port 0 writes row y+1 into the older slot and port 1 reads both stored rows.
   * - ``u_pixel_fifo0``, ``u_pixel_fifo1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - Pixel FIFO, descriptor bits 31:0 and 63:32. Port 0 writes and port 1 reads.

Port 0 is used only for writes and port 1 only for reads. A word is never written on port 0 and read on port 1 in the same cycle, in any macro, because the macro's result is then undefined. The macros come with typical Liberty views only, so their timing is derated by 10% and every figure that rests on it is an estimate.

The sizes follow from the picture. Four cache banks of 512 words hold 2,048 pixels, which is 32 tiles of 64 pixels. A map row of 1,920 samples of 16 bits fills 960 words, so two rows need 1,920 of the 2,048 words in the four line buffers.

Arithmetic
==========

The reference model and the RTL agree bit for bit on the following. MW and MH are the width and height of ``MAP_SIZE``, W and H those of ``SRC_SIZE``, T is ``H_TAPS``, c[k] is ``HCOEF`` k (signed 8 bits) and g is ``GAIN`` (unsigned 4.4, 0 to 255). The operator ``>>>`` is an arithmetic shift right (floor), and ``sat8`` saturates to [-128, 127].

Map samples
-----------

::

   m(x, r) = (mx, my), signed 8-bit, x = 0..MW-1 in the line, r = map line in the field, 0..MH-1

Horizontal filter
-----------------

::

   half = (T-1)/2
   hx(x,r) = sat8( (sum_{k=0}^{T-1} c[k] * mx(clampx(x + k - half), r) + 32) >>> 6 )
   hy(x,r) likewise with my
   clampx(i) = min(max(i, 0), MW-1)

Note that c[0] multiplies the leftmost (oldest) sample, x-half.

Vertical filter
---------------

Rows are replicated at the field's edges.

::

   clampr(i) = min(max(i, 0), MH-1)
   vx(x,y) = (hx(x,clampr(y-1)) + 2*hx(x,y) + hx(x,clampr(y+1)) + 2) >>> 2
   vy(x,y) likewise with hy

The result always fits in 8 signed bits.

Gain and bypass
---------------

::

   sx = vx * g,  sy = vy * g        (signed, units of 1/16 pixel, 12.4)

In bypass, sx = sy = 0 and every difference below is 0 (dxx = dyx = dxy = dyy = 0).

Footprint and level
-------------------

Differences are in units of 1/16 pixel.

::

   dxx = sx(clampx(x+1),y) - sx(clampx(x-1),y)
   dyx = sy(clampx(x+1),y) - sy(clampx(x-1),y)
   dxy = g * (hx(x,clampr(y+1)) - hx(x,clampr(y-1)))
   dyy = g * (hy(x,clampr(y+1)) - hy(x,clampr(y-1)))
   F = max(|32 + dxx| + |dyx|, |dxy| + |32 + dyy|), saturated to 16 bits (0..65535)
   L = 2 if F >= T2, else 1 if F >= T1, else 0

An identity map gives F = 32. The vertical differences use the horizontally filtered rows y+1 and y-1 without the vertical filter, because only those rows are stored.

Sampling point and quad
-----------------------

x and y are the output raster position. Positions are in units of 1/16 pixel, and a signed 18-bit value holds them.

::

   px = 16*x + sx,  py = 16*y + sy
   qx = px >>> L,   qy = py >>> L
   WL = W >> L,     HL = H >> L
   qx = min(max(qx, 0), 16*(WL-1));  x0 = min(qx >> 4, WL-2);  fx = qx - 16*x0    (fx 0..16)
   qy = min(max(qy, 0), 16*(HL-1));  y0 = min(qy >> 4, HL-2);  fy = qy - 16*y0    (fy 0..16)

So 0 <= x0 <= WL-2 and 0 <= y0 <= HL-2, and the quad is pixels (x0..x0+1, y0..y0+1) of level L. The shift by the level comes before the clamp, so that a quad never reaches past its level's picture. A clamped fraction can be exactly 16, which is why fractions carry five bits. The four pixels of a quad always have four different parities and so fall in four different banks.

Blend
-----

Each source pixel is a frame-memory field {key, chroma, luma} of 10 bits each.

::

   w00 = (16-fx)*(16-fy)    pixel (x0,   y0)
   w10 = fx*(16-fy)         pixel (x0+1, y0)
   w01 = (16-fx)*fy         pixel (x0,   y0+1)
   w11 = fx*fy              pixel (x0+1, y0+1)
   luma = (sum w*luma + 128) >> 8
   key  = (sum w*key + 128) >> 8

The weights take nine bits and sum to 256, and the results lie in 0 to 1023.

The source is 4:2:2, with Cb on even columns and Cr on odd ones. The output pixel needs Cb if its x is even and Cr if it is odd, and the column c is the one of x0 and x0+1 whose parity equals (x & 1).

::

   chroma = ((16-fy)*C(c,y0) + fy*C(c,y0+1) + 8) >> 4
   out_data = {key, chroma, luma}

Tiles and cache
===============

A tile is 32 pixels wide and 2 rows high at one level. Its 18-bit key for a level-L pixel (x, y) is {L[1:0], tx, ty} with tx = x >> 5 (6 bits) and ty = y >> 1 (10 bits). A quad touches one, two or four tiles, depending on whether x0 & 31 is 31 and whether y0 is odd.

The tile's frame-memory address is ``{LEVELn_BASE[25:0], 8'b0} + {ty, tx, 8'b0}``, a 34-bit sum. A tile is 16 consecutive 128-bit words (256 bytes), a tile row of a level is 64 tiles (16 KiB), and a level spans at most 1,024 tile rows (16 MiB). Beat k (0 to 15) of a tile holds the aligned quad at x = 32*tx + 2k and 2k+1 and y = 2*ty and 2*ty+1.

The cache has 32 slots. Slot s holds one tile, and pixel (x, y) of it is in bank b = 2*(y & 1) + (x & 1) at address s*16 + ((x & 31) >> 1). Beat k writes word s*16 + k of every bank, with bank 0 taking bits 31:0, bank 1 bits 63:32, bank 2 bits 95:64 and bank 3 bits 127:96.

Lookup
------

The lookup accepts one pixel per cycle and compares up to four distinct keys against the 32 tags, which are held in flops with valid bits, reference counts and ready bits. A pixel moves from the compare stage to the allocate stage, and is written into the pixel FIFO at the end of the allocate cycle. Only the compare stage stalls. A one-entry skid register in front of the compare stage takes the pixel that arrives in the first cycle of a stall (see below).

A pixel takes the references of its hits only when it leaves the compare stage, and a stalled pixel takes none. The RTL adds these references to the counts at the end of the allocate cycle and keeps the hit slots out of the free set until then, which gives the same free set and the same stalls in every cycle. Misses, up to four, are allocated in the allocate stage from slots whose registered reference count is zero, never from a slot that the same pixel hits. At the end of that cycle each allocation writes the tag, clears the ready bit, puts the slot and key into the miss queue and takes the pixel's reference on the new slot. The next pixel's compare sees the tags as the allocate stage writes them, so a key that is being allocated hits its new slot and the old tag of a slot being reallocated no longer matches. Reference changes of one cycle add up, so a slot can gain two references (its allocation and a forwarded hit) and lose one in the same cycle. A tag that is being filled counts as a hit, and its pixels wait on the ready bit.

The lookup stalls the whole front end (map reader, map filter and address unit) in any of these cases:

* fewer slots are free than the pixel misses, where a free slot has a zero count and is neither being allocated in this cycle nor hit by the compared pixel,
* the miss queue has fewer free entries than the pixel misses, where the entries of the pixel in the allocate stage are not free,
* the pixel FIFO has no more free entries than there are pixels between the compare and the FIFO write.

Releases, pops and requests of the same cycle are not counted. The lookup sees pixel FIFO and miss-queue pops one cycle late, which can only make it stall longer. The cases that fail under any other reading of these rules are given in Protocol model check.

The stall is decided late in the cycle from the compare and allocate stages, so it does not drive the front's enables directly. The front stalls on ``lookup_stall``, the valid flop of a one-entry skid register at the lookup's input, and so sees each stall one cycle late. In the first stalled cycle the address unit still hands over its output pixel, which the skid register keeps, and the front then holds while the skid register is full. In the cycle in which the stall ends, the compare stage takes the skid pixel, and the front moves again in the next cycle. The compare stage therefore takes every pixel in the same cycle as it would with a stall that reached the front at once, or earlier where no pixel arrived in the first stalled cycle, because the front keeps moving until one arrives. A front clear (``front_clear``) drops the skid pixel together with the address unit's output. The skid register costs 39 flops and a 38-bit multiplexer at the compare stage's input, and no throughput.

Every settings transfer invalidates all 32 tags with the one-cycle strobe ``tags_invalidate``, after the previous field has drained and before the field's first sample is released. The strobe is issued in every transfer, also in one that completes without loading the copies during a clk_cfg reset. A source picture that changes in every field is therefore fetched again in each field.

Pixel FIFO and fill
-------------------

Every pixel passes through the pixel FIFO, which keeps the output in raster order behind misses. The head is popped when all its slots are ready and the output credit is nonzero. A pixel popped during a flush is discarded and needs no credit (see Resets and crossings). It still waits for its ready bits, so that no slot is reallocated while its fill is outstanding, and it issues no bank reads. The popped pixel's references are released in the cycle after its bank reads are issued, so a slot is never refilled under a pending read.

The fill unit takes keys from the miss queue and issues one tile request for each, with at most eight outstanding. ``fm_req_ready`` reaches only the request's valid flop and a taken flag, so ``fm_req_valid`` is low for at least one cycle after each request is taken. A request every second cycle is far above the demand of one tile in 16 beats. Beats return in request order and are written into the banks as they arrive. The slot's ready bit is set in the cycle after the last beat's write. Because a slot is read only once it is ready and refilled only when no reference remains, a fill write and a quad read never meet on one word. They can use ports 0 and 1 of one bank in the same cycle on different words.

Output credit
-------------

The credit is the free space of the output FIFO as the core sees it. The pixel FIFO keeps a 6-bit count of kept pops, and the output stage returns the FIFO's read pointer through a three-stage Gray synchronizer and one register (``out_read_count``). The head is popped only if (kept pops - ``out_read_count``) mod 64 is less than 32. Pixels in the read and blend stages are therefore counted against the credit, and the output FIFO cannot overflow even though the core, at up to 75 Mpixel/s, is faster than an output drained at 74.25 Mpixel/s or 74.25/1.001 Mpixel/s.

Clocks and clock gating
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - Clock
     - Period
     - Pin
     - Use
   * - clk_core
     - 13.333 ns (75 MHz)
     - north edge, middle
     - map filter to interpolator, cache, frame-memory port
   * - clk_vid
     - 13.468 ns (74.25 MHz; 74.25/1.001 MHz is slower)
     - north edge, 150 um west of the middle
     - map input and output stream
   * - clk_cfg
     - 40 ns (25 MHz)
     - south edge, beside the register port
     - register port and settings

The three clocks are asynchronous to each other. In mode ``shift`` every clock runs at 50 ns (20 MHz).

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Gate
     - Gated clock
     - Contents
   * - ``u_cg_map``
     - clk_map
     - ``wrp_map_filter`` with ``u_line_buf0`` to ``u_line_buf3``
   * - ``u_cg_lookup``
     - clk_lookup
     - ``wrp_map_read``, ``wrp_addr``, ``wrp_lookup``, write side of the pixel FIFO
   * - ``u_cg_cache``
     - clk_cache
     - read side of the pixel FIFO with ``u_pixel_fifo0`` and ``u_pixel_fifo1``, ``wrp_fill``, ``wrp_cache`` with ``u_cache_bank0`` to ``u_cache_bank3``, frame-memory port registers
   * - ``u_cg_out``
     - clk_out
     - ``wrp_interp``, write side of ``wrp_out``
   * - none
     - clk_core
     - ``wrp_gate_ctrl``

Each gate is a ``wrp_clock_gate`` whose enable comes from a flop in ``wrp_gate_ctrl``. A region's clock must run in the cycle after its first valid input, so its enable is set in the cycle before. An enable stays set while its region holds work or while another region can send it an event. The enables are:

::

   en_map    = transfer | ((field_active | front_busy) & ~bypass_active)
   en_lookup = transfer | field_active | map FIFO not empty | front_busy | lookup_busy | flush
   en_cache  = transfer | field_active | lookup_busy | pixfifo_busy | fill_busy | read_busy | flush | beat_held
   en_out    = transfer | field_active | pixfifo_busy | read_busy | flush

``transfer`` covers the request and copy states of a settings transfer, from ``xfer_req`` to the copy strobe, so all four gates are open while the copies load. While the handshake returns after the copy, the field's own terms hold the gates, so that a bypassed field does not clock the map region. ``field_active`` is set in the cycle after the copy strobe and cleared when the field has drained. The lookup region wakes one cycle early from the second stage of the map FIFO's write-pointer synchronizer. The lookup region stays on while the pixel FIFO holds a pixel or a reference release is in flight, and the cache region while any request is queued or outstanding. Every region stops once a field has drained.

The frame-memory response registers are in the cache region, so a beat that arrives while the region is stopped would not be seen. ``fm_rsp_valid`` therefore also reaches one flop in ``wrp_gate_ctrl`` on the ungated branch, and a beat taken at an edge that did not clock the cache region sets ``STATUS.spurious_beat`` from that flop. After an edge that did clock the region, the fill unit's check is used. ``beat_held`` (a beat seen at an edge that clocked the cache region) keeps the region on for one more edge, so that a beat taken at its last edge is handled before the region stops.

The register file is on clk_cfg and the core's copies of the settings sit inside the regions, so only ``wrp_gate_ctrl`` is on the ungated branch. The specification's limit is 85% of clk_core flops behind a gate, and the share is measured on the netlist.

Clock tree
----------

clk_core and clk_vid are built by the flow's own script before the tree builder runs, and the tree builder serves clk_cfg alone. The first routed pass used the tree builder for every clock. Its regions spread over up to 1.75 x 1.63 mm around a single gate each, so the leaf trees below the gates took 2.6 to 2.9 ns, and the port's wire to the tree's first buffer and the hub that fed the gates added about 1.5 ns. It gave 3.70 to 5.06 ns of clk_core insertion and 1.36 ns of skew on extracted parasitics.

Each regional gate is therefore built as copies of its ``sdlclkp`` cell, all driven from the gate's own enable flop and ``test_mode``. The region's registers are split by location into clusters of about 40 that span at most 400 um (half perimeter), and each cluster gets a copy at its middle. Below the copy, one clkbuf_16 drives each sub-cluster of about 16 registers spanning at most 200 um, which keeps the register clock pins under the 150 ps slew limit at the typical corner. Each of the 20 SRAM clock pins gets a copy of its own beside the pin, with no register below it. The copies of a gate open and close at the same edge, because they share the enable flop, so the enable timing, the test bypass and the gated share are those of the single gate. The ungated registers of ``wrp_gate_ctrl`` are clustered in the same way behind clkbuf_16 buffers that stand in place of the copies. clk_vid has no gate, and its registers get the same two buffer levels.

A trunk of equal depth runs from each clock pin to these leaves. At the clk_core pin the leaves are split by location into four groups, each group into four and each of those into three. clk_vid splits first into the west and east halves of the die and then into three. A branch buffer stands where its parent's wire ends and drives one wire to the middle of its own group, so that no stage drives more than one long wire. The last trunk level stands at the middle of the leaves that it drives. Every wire longer than 1.5 mm gets repeaters, because a clkbuf_16 driving a longer one gives an edge near the 0.75 ns slew limit at the slow corner.

The leaves are then balanced by measured latency at the slow corner. The latest leaf of the first measurement sets the target. Where every leaf below a trunk buffer is early, delay cells (clkdlybuf4s50, clkdlybuf4s25, clkdlybuf4s15 and clkbuf_2 for the remainder) go ahead of that buffer once, and the rest of each leaf's shortfall is added ahead of the leaf. Up to four rounds correct the delay cells' estimates, until every leaf's mean arrival is within 0.25 ns of the target.

The budget below takes the delay of each stage from the trees built on placed databases (runs/clock_2.rst) and from the second routed pass (runs/back_7.rst). A clkbuf_16 stage takes 0.45 to 0.55 ns at the slow corner with the 5% late derate when it drives one wire of up to 0.4 mm to a few loads, 0.55 to 0.8 ns with 0.8 to 1.2 mm, and a gate copy that drives its leaf buffers 0.5 to 0.8 ns. On the second routed pass the extracted insertion was 0.15 ns later than the clock tree step's estimate.

.. list-table:: clk_core insertion to the latest register at the slow corner, with the 5% late derate
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Wire (mm)
     - ns
   * - Pin to the branch buffer at the pin
     - 0.03
     - 0.1
   * - Branch at the pin, to its quarter of the leaves
     - 0.5 to 0.8
     - 0.55
   * - Group branch, to its subgroup
     - 0.2 to 0.4
     - 0.5
   * - Last trunk level, to its copies
     - 0.1 to 0.3
     - 0.5
   * - Gate copy, to its leaf buffers
     - 0.1 to 0.4
     - 0.5 to 0.8
   * - Leaf buffer, about 16 registers
     - 0.1
     - 0.45
   * - Placement estimate
     - 1.45 at most
     - 2.6 to 2.9
   * - Extraction, as on the second routed pass
     -
     - 0.15
   * - Insertion
     -
     - 2.75 to 3.05
   * - Limit
     -
     - 3.5

The 1.45 mm reach of the registers sets the first three rows. A register further out adds about 0.7 ns for each further 1 mm of wire, so the block is sized to keep the latest register under 3.2 ns at the clock tree stage, which leaves 0.3 ns for the difference between estimated and extracted wires. An SRAM clock pin has no leaf level, so the far pins at up to 2.26 mm take about the same time as the latest registers (0.1 + 2.26 x 0.7 + 0.4 for the copy, about 2.1 to 2.7 ns), and balancing delays the rest to the target. Balancing brings the spread between leaves to about 0.25 to 0.3 ns, which leaves about 0.3 ns of the 0.6 ns skew limit for the extraction.

The frame-memory port registers are sinks of ``u_cg_cache`` copies placed beside them and are balanced like every other leaf. Sign-off holds them within 2% of the clk_core period (0.27 ns) of the mean arrival of all clk_core registers, which the constraints use as the port budgets' reference. ``fm_rsp_valid`` also reaches one flop of ``wrp_gate_ctrl`` on the ungated branch, which records spurious beats, and that flop is balanced with the rest.

clk_vid runs from its pin on the north edge, 150 um west of clk_core, to its registers in the logic block below it: the map input stage and the read side of the output FIFO. Route 4 had the pin at the middle of the south edge, 1.8 to 2.3 mm from those registers. Its trunk had to cross the macro band through the cache group's middle channel, which global routing had filled, and the routed trunk took a 3.0 mm detour through the gap west of the cache banks, 951 um of it on met1, which gave 2.29 ns of slew at the trunk buffers and 3.79 ns of insertion on extracted parasitics (runs/back_10.rst). Its limits are 3.0 ns of insertion and 0.5 ns of skew. On the second routed pass, with its sinks at the same distance at the west and east edges, clk_vid measured 2.08 to 2.23 ns on extracted parasitics, and its budget is taken from that run rather than from the stage table above: one stage fewer than clk_core below the split by side, and the same wire. clk_cfg gets the same leaf buffers and a repeated trunk from its pin at the south edge to the register file in the logic block, 2 mm away, because the tree builder leaves that wire unbuffered. clk_cfg has no insertion or skew limit.

Resets and crossings
====================

Each domain has its own active-low reset pin (``rst_core_n``, ``rst_vid_n``, ``rst_cfg_n``). A ``wrp_reset_sync`` in the domain asserts the domain's reset asynchronously and releases it at the second rising edge of the domain's clock after the pin rises (the third when the pin rises close to an edge). Every flop of the domain is reset by it, except FIFO and SRAM storage, which needs no reset. A reset pulse must last at least 120 ns, which is three cycles of the slowest clock. While the logic behind a port is in reset, that port accepts nothing.

Foreign resets
--------------

A domain learns that another domain is in reset through a two-flop ``wrp_sync`` of the other domain's reset pin, so both the assertion and the release are synchronized. The result is used only as a synchronous clear of the domain's own crossing logic: its FIFO end, its handshake ends and, in clk_core, the credit count. A foreign reset is never applied asynchronously to running logic, because an asynchronous assertion inside a running domain would clear some flops of a path in a cycle in which others still load.

The foreign domain's own Gray pointer is reset asynchronously the moment its reset asserts, and it then jumps to zero in one step that is not a Gray step. The synchronizers of Gray pointers therefore have three stages, one more than the foreign-reset synchronizer, so that the clear always reaches the surviving end before the jumped pointer does. The end stays cleared for as long as the foreign reset is seen.

The settings copies are qualified in the same way. The core sees a clk_cfg reset through its own synchronizer and issues no copy strobe while it is seen, and the settings registers take their reset values synchronously three clk_cfg edges after the pin asserts. They are cleared from a two-flop synchronizer of the pin and have no asynchronous reset, which makes them the one exception to the rule that every flop is reset asynchronously. The register port itself is reset asynchronously and accepts nothing until one edge after the settings clear has ended. The core (two or three clk_core cycles) has therefore seen the reset before any setting changes, and it never copies a half-cleared set.

.. list-table:: Foreign-reset signals
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - Domain
     - Use
   * - ``core_vid_running``
     - clk_core
     - clears the core ends of both FIFOs, the kept-pop count and the read-pointer register, and starts the flush
   * - ``core_cfg_running``
     - clk_core
     - blocks the copy strobe, ends a transfer without loading, holds the status acknowledge low
   * - ``vid_core_running``
     - clk_vid
     - clears the clk_vid ends of both FIFOs
   * - clk_cfg copy of ``rst_core_n``
     - clk_cfg
     - drops a freeze, releases a held write acknowledge, answers status reads with 0

Reset of one domain
-------------------

A reset of clk_core alone resets all core state and empties both FIFOs. The register side drops any freeze and releases a held write acknowledge. Beats that the arbiter returns afterwards for requests made before the reset are not expected, so the arbiter's channel must drop its pending responses (see Cobarin-WRP Interface, Integration).

A reset of clk_vid alone empties both FIFOs and puts the core into flush. The map reader and the raster abandon the field. The lookup, pixel FIFO and fill drain normally, so every reference is released and every outstanding response is written. Every pixel popped during the flush is discarded at the pop, is marked discarded through the read and blend stages, is not written into the output FIFO and takes no credit. The kept-pop count and the read-pointer register are held clear while the core sees the clk_vid reset, so the credit stays at 32 until the first kept pixel. The flush ends only when the front end, the lookup, the pixel FIFO and the read and blend stages have all been empty for two consecutive cycles. Only then does the map reader look for a field start, and the first kept pixel is the first pixel of the next field. A ``map_field_start`` that reaches the map FIFO during the flush is held at its head until the flush ends. A field start cannot end the flush, because pixels of the abandoned field may still be in the pipeline when the reset ends.

A reset of clk_cfg alone returns the settings to their reset values. The core keeps its current copies, and a transfer that meets the reset completes without loading them. The core's copies reset with clk_core to the registers' reset values, so a transfer without a load after a clk_core reset uses those. The video path is not disturbed. The next transfer after the reset loads the reset values or whatever has been written since.

After a reset of clk_vid or clk_core the map stage drops samples until the next ``map_field_start``. The outcome at every port is listed in Cobarin-WRP Interface, Resets.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Crossing
     - Direction
     - Method
   * - Map FIFO
     - clk_vid to clk_core
     - Gray write and read pointers through three-stage synchronizers, data read from the clk_vid storage by a multiplexer addressed from the core
   * - Output FIFO
     - clk_core to clk_vid
     - Gray pointers through three-stage synchronizers, data read from the clk_core storage by a multiplexer addressed from clk_vid
   * - Overflow event
     - clk_vid to clk_core
     - toggle through a three-stage synchronizer
   * - Settings bus
     - clk_cfg to clk_core
     - held stable by the freeze, loaded on the copy strobe
   * - Transfer handshake
     - both ways
     - four-phase ``xfer_req`` and ``xfer_frozen`` through two-flop synchronizers
   * - Status handshake
     - both ways
     - four-phase ``stat_req`` and ``stat_ack`` through two-flop synchronizers, ``stat_data`` and ``stat_clear`` held while qualified
   * - Foreign resets
     - every pair
     - two-flop synchronizers, used as synchronous clears

Every crossing path is bounded in the constraints by one clk_core period (``set_max_delay -ignore_clock_latency``) and has no hold check (``set_false_path -hold``).

Settings transfer
=================

Settings are written on clk_cfg and copied into the core once per field, so every setting takes effect from the first pixel of the next field. The transfer runs as follows.

#. The map reader holds a sample with ``map_field_start`` at the head of the map FIFO. Once the previous field has drained, no flush is under way and clk_vid is out of reset, ``wrp_gate_ctrl`` raises ``xfer_req`` and opens all four gates.
#. The register side sees the request, freezes the settings, holds back acknowledges of settings writes and raises ``xfer_frozen``.
#. The core sees ``xfer_frozen`` and issues ``settings_load`` and ``tags_invalidate`` in one clk_core cycle. Every unit loads its copies from the settings bus, and the lookup invalidates all tags.
#. In the next cycle the core sets ``field_active``, releases the first sample (``transfer_done``) and drops ``xfer_req``.
#. The register side unfreezes, completes any held write and drops ``xfer_frozen``. The core starts no other transfer until it sees ``xfer_frozen`` low.

The first sample is released about 11 clk_core cycles after the request, and the return half of the handshake finishes about 10 cycles later, behind the field's first samples. The map FIFO's 32 entries absorb the samples that arrive meanwhile, and in the bench runs its level peaks at about 18 to 20 entries, except where a field start is held through a flush (31 entries) or an overflow is forced. If the core sees a clk_cfg reset in step 2 or 3, it issues ``tags_invalidate`` alone and completes the transfer. ``transfer_done`` is issued in every transfer, and the map reader ignores one that it is not waiting for.

Test modes
==========

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Effect
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - every clock at 20 MHz, every clock gate open (SCE), every reset synchronizer passes its pin through

Eight scan chains are stitched by location: six on clk_core of equal length, one on clk_vid and one on clk_cfg. No chain mixes clocks, and no chain ends on a synchronizer's first stage. Until scan insertion the RTL drives ``scan_out`` to 0.

Floorplan
=========

Utilization counts standard cells, taps and macros over the core area. The macros cover 8 x 683.1 x 416.54 um = 2.276 mm2 for the eight 512x32 macros and 2 x 479.78 x 397.5 um = 0.381 mm2 for the two 256x32 macros, 2.658 mm2 in all. At RTL freeze the outline was derived from the cell area of the first routed pass, read at global routing: 0.475 mm2 of logic cells, 0.015 mm2 of clock buffers and gates, 0.011 mm2 of antenna diodes and 0.075 mm2 of taps, with the macros 3.234 mm2 in all. At 45% that needs 3.234 / 0.45 = 7.19 mm2 of core, which at 1.4:1 is 3,172 x 2,266 um. The core is 3,183.7 x 2,273.9 um (7.24 mm2, 1.400:1). The die is the block's outline, which chip integration places, and is 1.4:1 as well: margins of 45.54 um (99 sites) west and east and 32.64 um (12 rows) south and north give 3,274.74 x 2,339.2 um = 1.39994:1 and 7,660,272 um2, within the outline goal of 7,690,000 um2. The margins are whole sites and rows, since the flow puts the core's edges on whole rows from the die's origin. (Until the review of routes 3 and 4 the die had a 40 um margin on each side, 3,263.7 x 2,355.52 um = 1.386:1.)

The arrangement follows the clk_core pin. The pin sits at the middle of the north edge beside the frame-memory pins, and the limits of 3.5 ns of insertion and 0.6 ns of skew apply to every clk_core register and every SRAM clock pin. A clock stage at the slow corner takes 0.45 to 0.8 ns (see Clock tree), and the budget there allows five stages to a register. That reaches about 1.5 mm (Manhattan) from the pin. The second routed pass had its registers south of a band of macros along the north edge, 2.3 to 2.8 mm from the pin, and its insertion came to 4.00 ns. The logic is therefore one dense block under the north edge, centred on the pin, and the macros stand to its west, east and south.

* The logic block spans the core between the two line-buffer columns, about 1.7 mm wide and the top 0.6 mm of the core deep, less its two south corners, which lie beyond 1.45 mm (Manhattan) of the pin. Every clk_core register is kept within that reach. For global placement alone, the free area beyond the reach is blocked in bands of 50 um, and the blockages are removed after it, so that repair, the clock trees and legalization can still put buffers there. Any clk_core register still beyond the reach is then moved to the nearest point of the logic block within it. Unconstrained, global placement put 5,141 of the 5,289 clk_core registers beyond the reach, around the middle of the die between the ports of all four edges, and zones left free beside the pins drew logic away from the block (runs/floorplan_1.rst, runs/back_8.rst).
* The cache banks form a 2x2 group directly south of the logic block, centred under the pin, because the 128-bit fill bus and the quad read reach all four banks every cycle. A 200 um channel runs north to south through the middle of the group and a 100 um channel separates its rows, because the upper banks' read data, the lower banks' fill data and the pixel FIFO's buses all cross between the group and the logic block. The first trial with 100 and 80 um channels overflowed in global routing in and beside them. With a 160 um channel, route 4 needed 25 extra iterations of global routing and the next run did not converge in 30, with its last overflow at the channel's north mouth and along the upper banks' north edges, and the nets it detoured broke the slew limit (runs/back_10.rst). The gaps between the cache group and the line-buffer columns are 75 um.
* The pixel FIFO macros stand 100 um south of the cache group, on either side of the same middle channel, which carries their buses to the lookup and the interpolator.
* The line buffers stand in two columns, 50 um inside the west and east core edges, two macros each, beside the logic block. ``u_line_buf0`` and ``u_line_buf1`` hold one row slot at the west, ``u_line_buf2`` and ``u_line_buf3`` the other at the east, and the map filter sits between them in the logic block.
* The map input stage and the read side of the output FIFO (clk_vid) and the register file (clk_cfg) stand in the logic block with the rest, beside the logic that they feed. Only the port buffers stand at the west, east and south pins. The south corners and the areas south of the line-buffer columns are spare.

The two clock pins of a macro are at opposite corners, 1.03 mm apart (0.82 mm on the 256x32 macro) in every orientation, with the macro between them. In R0 ``clk0`` is at the lower left and ``clk1`` at the upper right. Each macro is therefore oriented so that its clock-pin diagonal runs across the direction to the clk_core pin, from the upper corner on the far side to the lower corner on the near side: MX west of the pin, R180 east of it. R0 would put a west macro's far pin at its lower outer corner, 0.3 to 0.4 mm further out. Every SRAM clock pin gets a gate copy and a branch of its own (see Clock tree).

Each macro's top edge lies 2.0 um above a multiple of the 6.9 um global-routing cell (runs/back_5.rst). The macros are placed at these positions (um, lower left and upper right corners). The last column gives each macro's farther clock pin, as the Manhattan distance from the clk_core pin:

.. list-table:: Macros
   :header-rows: 1
   :widths: 30 10 22 22 16

   * - Macro
     - Orientation
     - Lower left
     - Upper right
     - Far clock pin (mm)
   * - ``u_cache_bank2``
     - MX
     - 868.94, 1,241.46
     - 1,552.04, 1,658.00
     - 1.50
   * - ``u_cache_bank3``
     - R180
     - 1,712.12, 1,241.46
     - 2,395.22, 1,658.00
     - 1.50
   * - ``u_cache_bank0``
     - MX
     - 868.94, 723.96
     - 1,552.04, 1,140.50
     - 2.02
   * - ``u_cache_bank1``
     - R180
     - 1,712.12, 723.96
     - 2,395.22, 1,140.50
     - 2.02
   * - ``u_pixel_fifo0``
     - MX
     - 1,072.26, 225.50
     - 1,552.04, 623.00
     - 2.26
   * - ``u_pixel_fifo1``
     - R180
     - 1,712.12, 225.50
     - 2,191.90, 623.00
     - 2.26
   * - ``u_line_buf0``
     - MX
     - 90.16, 1,841.76
     - 773.26, 2,258.30
     - 1.68
   * - ``u_line_buf1``
     - MX
     - 90.16, 1,358.76
     - 773.26, 1,775.30
     - 2.16
   * - ``u_line_buf2``
     - R180
     - 2,490.44, 1,841.76
     - 3,173.54, 2,258.30
     - 1.68
   * - ``u_line_buf3``
     - R180
     - 2,490.44, 1,358.76
     - 3,173.54, 1,775.30
     - 2.16

The macros have pins on all four edges. ``csb0``, ``csb1`` and ``web0`` are on met3, ``addr0`` and ``addr1`` on met3 and met4, ``clk0`` on met3 (512x32) or met4 (256x32), and the rest on met4. Every macro edge keeps a routing channel of at least 40 um, no pin edge faces the core boundary closer than 50 um, macros stand at least 60 um apart where pins face each other, and only R0, MX, MY and R180 are used. The channels are routing space, not placement halos: pin buffers and gate copies stand in them, and the cache group's channels carry placement blockages of 40% density so that the placer does not pack them full.

No clk_core register stands out at a macro. Every SRAM input pin is driven from within 50 um of it, by a buffer at the pin where its driver stands further away. Every SRAM output pin drives one short net: a lone register load is moved to the pin only where the pin lies within the 1.45 mm reach, and any other far load is reached through a buffer at the pin. The registers of the far macros therefore stay in the logic block, and their paths cross up to about 1.6 mm of buffered wire. An address or enable leaves its register at the start of the cycle and has the whole period, less the uncertainty and 0.1 ns of setup, to reach the macro, which is clocked within the skew limit of the register. Read data leaves the SRAM 0.38 to 0.53 ns after the falling edge (typical view, derated) and has the second half of the cycle, about 6 ns, to reach its register. At 0.6 to 0.8 ns per mm of buffered wire at the slow corner, 1.6 mm uses about a quarter of either budget.

The logic is placed at a target density of 65%. The logic block holds about 0.95 mm2, against about 0.55 mm2 of standard cells after the tree and repair, and the channels beside the macros take the pin buffers and the rest. The white space that 45% leaves falls in the south corners and south of the line-buffer columns, away from the pin.

.. list-table:: Pins
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - north, middle
     - ``fm_*``, ``clk_core``, ``clk_vid`` (150 um west of ``clk_core``)
   * - west, middle
     - ``map_*``
   * - east, middle
     - ``out_*``
   * - south
     - ``cfg_*``, ``clk_cfg``, resets, ``scan_*``, ``test_mode``

Signals are routed on met1 to met4.

Power
=====

The grid has met1 rails, vertical met4 straps and horizontal met5 straps. Over each SRAM, met5 reaches the macro's met4 supply pins (``vccd1``, ``vssd1``). The block's supply pins are the met5 straps' ends at the west and east edges, where the chip grid joins them, and those points are the sources for the drop analysis.

The specification allows a static drop of 3% per rail, which is 54 mV at 1.80 V. This is the block's own share, and the chip grid's drop up to the strap ends is outside it. Each SRAM macro is assumed to draw 6 mW, so the ten macros draw 60 mW, or 33 mA per rail. The standard cells add the power of the workload run's activity.

The met5 straps are sized for half of the budget (27 mV), with the rest left to met4, the rails and the vias. A load drawn at the middle of straps fed from both ends sees I*R/4, where R is the end-to-end resistance 0.0285 ohm/sq x 3,184 um / total width. Each milliampere drawn at the middle therefore needs 0.0285 x 3,184 / (4 x 27) = 0.84 um of met5 width per rail, which is 28 um for the macros alone. The strap width is set from the measured power once the workload run has given the activity.

Timing budgets
==============

Timing is checked at the slow corner (ss, 1.60 V, 100 C) with scan flops, clock gates, 5% OCV and the clock uncertainty, and hold also at the fast corner. Setup uncertainty is 0.4 ns on clk_core and clk_vid and 1.2 ns on clk_cfg, and hold uncertainty is 0.05 ns. Port delays are counted from the mean arrival of the port's clock at all of the block's registers on that clock (the constraints use ``at_mean_arrival``), so the clock insertion delay is not subtracted inside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Path
     - Outside delay
     - Inside the block
   * - Frame-memory port, each way
     - 8.7 ns
     - 13.333 - 8.7 = 4.63 ns, 4.23 ns after uncertainty
   * - Map input
     - 6.1 ns
     - 13.468 - 6.1 = 7.37 ns
   * - Output stream
     - 6.7 ns
     - 13.468 - 6.7 = 6.77 ns
   * - Register port, each way
     - 16 ns
     - 40 - 16 = 24 ns
   * - Gate enable
     - none
     - 13.333 - 1.75 = 11.6 ns at least (launch at leaf latency, capture at the gate copy, which is 0.95 to 1.25 ns earlier through the copy and leaf buffer and up to 0.5 ns more where balancing pads the leaf)
   * - Quad read
     - none
     - three cycles, four at most
   * - Crossings
     - none
     - 13.333 ns

Synthesis leaves adders and multipliers to ABC and does not use the kit's full-adder cell map. With that map the ripple chains of full-adder cells in the filter products gave -3.54 ns of worst clk_core slack at global placement, and with ABC the worst slack there was -0.13 ns, at the cost of about 17% more cells.

Frame-memory port
-----------------

The 8.7 ns outside the block is counted from the mean arrival of clk_core at the block's registers, which the constraints use as the reference of every port budget. The arbiter registers only at its own end, across the die, so the chip's clock tree must balance that arrival against the arbiter's registers. Integration therefore needs the block's mean insertion delay and the arrival at the port registers, which the clock report gives by name (the hand-off figures are in Cobarin-WRP Integration). Sign-off holds the port registers within 2% of the period (0.27 ns) of the mean, because a register clocked later than the mean loses the difference from its budget.

Only an output buffer may follow each request register. At the slow corner the request outputs keep:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ns
   * - Period
     - 13.333
   * - Output delay
     - -8.700
   * - Setup uncertainty
     - -0.400
   * - Clock to output of the register (sky130_fd_sc_hd__dfrtp_2, 5% derate)
     - -0.900
   * - Output buffer into the 20 fF port load (sky130_fd_sc_hd__buf_8, 5% derate)
     - -0.250
   * - Margin for the wire from the buffer to the pin
     - 3.083

The response and ready inputs have the same 4.23 ns for the input buffer, the wire and the setup of their registers. ``fm_req_ready`` may pass only through the hold logic of the request registers. The minimum input delay of 0 ns is counted from the same mean arrival, so the hold check at each input register sees only that register's offset from the mean.

Other ports
-----------

The output stream leaves 6.77 - 0.4 = 6.37 ns, of which clock to output and the output buffer take 0.90 + 0.25 = 1.15 ns with the same derates, which leaves 5.22 ns for the wire. The map input leaves 7.37 - 0.4 = 6.97 ns to a register, and the register port 24 - 1.2 = 22.8 ns each way. The insertion at the clk_vid and clk_cfg port registers is part of the hand-off in the same way. All outputs come straight from registers, and the map and register inputs are registered before use.

Throughput
==========

1080i needs 1920 x 1080 x 30 = 62.2 Mpixel/s, which is 83% of core cycles averaged over a frame. Within a line the map brings 1,920 samples in 1920 / 74.25 MHz = 25.86 us (1,939 core cycles), and the line lasts 2200 / 74.25 MHz = 29.63 us (2,222 core cycles). With its pad slots (see Pipeline), a 1920-sample map line costs the front 1,922 core cycles at ``H_TAPS`` = 3. The lookup keeps pace with the map, and the decoupling behind it is the pixel FIFO, the map FIFO and the pipeline, about 300 entries, which is less than a line. The blend side must therefore pop 1,920 pixels in every line of 2,222 core cycles, 1920 / 2222 = 86.4% of core cycles (64.8 Mpixel/s), or the map FIFO overflows. An overflow drops samples, sets ``STATUS.overflow`` and resynchronizes at the next field.

The bench's workload run measures the throughput (``FIGURE mpixel_per_s``), and the run records give the measured figure.

Output FIFO depth
-----------------

The credit must cover every pixel between the pop and the return of the read pointer, or the pop rate drops below one per cycle even with the output stream idle. The loop is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Pop to the bank data registers (quad read)
     - 3, at most 4
   * - Blend to the blend register
     - 3
   * - Write into the output FIFO
     - 1
   * - Write pointer to clk_vid (three stages and the phase)
     - 4
   * - Output register loaded
     - 1
   * - Read pointer to clk_core (three stages, the register and the phase)
     - 5
   * - Credit compared at the next pop
     - 1
   * - Total
     - 18, at most 19

A depth of at least 19 sustains one pixel per cycle. The Gray pointers need a power of two, 16 is too small, and 32 entries leave 13 entries of margin.

Frame-memory demand
-------------------

An identity warp on a row whose quads straddle two tile rows needs 120 tile fills, 1,920 beats in the line's 2,222 cycles, which is one beat per pixel. With eight requests of 16 beats outstanding, the next request is taken at the third edge after the oldest one's last beat, because the response and the request are registered at the port, and eight requests therefore take (latency + 18) cycles for their 128 beats. The port sustains one beat per cycle for a first-beat latency of up to 110 cycles, counted from the edge at which the request is taken. Beyond that it delivers 128 beats in every (latency + 18) cycles, which stays above the straddling row's 0.864 beats per cycle up to a latency of 128 / 0.864 - 18 = 130 cycles. The specification's tolerance is 110 cycles, and the workload run's memory model uses 100.

The demand averaged over a few hundred pixels must also stay at or below one beat per pixel. Within the 1,939 core cycles in which the map delivers a line, the front has only about 17 cycles to spare, so together with the map FIFO's 32 entries it tolerates about 50 cycles of lookup stall per line. A warp whose level changes every 120 to 240 pixels on rows that straddle two tile rows needs up to 1.6 beats per pixel over 256 pixels, and at a latency of 100 cycles it overflows the map FIFO within about 15 lines.

Verification plan
=================

The testbench is self-checking and is written from this specification and a reference model, independently of the RTL. It compares every output pixel with the reference model and fails on any mismatch, missing pixel, extra pixel, protocol error on a port or hang. An assertion in the RTL checks that every reference count is zero once a field has drained. Each counterexample of the protocol model check becomes a bench case.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it covers
   * - workload
     - Two fields of 1920 x 40 samples at 1080i line timing (2,200 clk_vid cycles a line), the second starting two line times after the first one's last sample, with a memory first-beat latency of 100 cycles. The reference warp is a horizontal ripple of up to 30 pixels (period 960) over rows compressed vertically by 1, 2 and 3, so that with T1 = 64 and T2 = 96 rows 0 to 9, 10 to 19 and 20 to 29 use levels 0, 1 and 2. Rows 30 to 39 are an identity band whose odd rows straddle two tile rows. It prints ``FIGURE mpixel_per_s``, the output pixels over the time from the first to the last output pixel, and fails below 62.2 or on any overflow. Its activity is used for power.
   * - resets
     - Each reset alone in mid-traffic, during a settings transfer and while idle after an odd number of transfers. An access on every port in the first cycle after each reset ends. A clk_cfg reset over a field start with the source changed between the fields. clk_core resets at six points of a field (mid-line, around the pad slots after a line and in the last output row), each followed by a field with a new source picture.
   * - settings
     - Thresholds, coefficients, gain, sizes and base addresses written in blanking take effect from the next field's first pixel. A settings write during a transfer is held and applies to the following field. A source picture changed in every field is fetched again.
   * - bypass
     - Bypass on at one field and off two fields later, with output in every field and no overflow.
   * - corners
     - Quads at the four corners of each level, clamped positions and fractions of 16, and a field of the widest map line (2,047 samples) whose odd rows differ at the line's end.
   * - vid_reset
     - A clk_vid reset in mid-line with misses outstanding. Nothing is output until the next field, whose first pixel is the first output, and the credit is 32 at that pixel. The reset also ends just before a field start while the flush is still under way.
   * - slow_out
     - Offset +31 on odd rows with a fast memory and clk_vid at 74.25/1.001 MHz, so that the credit limits the pop rate.
   * - misses
     - Four misses per pixel against a nearly full miss queue, slots exhausted, a memory with long and irregular latency, and beats with nothing outstanding, both during a field, at 24 offsets around its end and in blanking with the cache region stopped.
   * - overflow
     - A map FIFO overflow: sticky ``STATUS.overflow``, samples dropped until the next field start, a complete next field and the clear.
   * - registers
     - Reset values, read and write of every register, unlisted addresses, ``ID``, status and counter reads, status reads during a clk_core reset and back-to-back accesses.
   * - random
     - Ten fields of random sizes, settings, map patterns and memory behaviour (seed 1).

.. list-table:: Flow and other runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it covers
   * - model
     - The two Murphi models of the lookup protocol (see Protocol model check). It runs outside CI.
   * - synthesis
     - Cell count and the value of ``H_TAPS``, gated-flop share, four-state simulation that no control output is unknown after reset.
   * - floorplan check
     - Utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers against this specification, in CI.
   * - placement
     - Global placement in CI, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and the early sign-off.
   * - clock tree
     - Clock report by region: insertion and skew per region, at the port registers and on clk_vid.
   * - scan
     - Shift simulation through every chain.
   * - sign-off
     - Timing in both modes at the slow and fast corners with extracted parasitics, static IR drop, DRC, LVS, equivalence, crossings, the testbench on RTL and netlist, coverage and mutants.

Protocol model check
====================

.. include:: protocol_model.rst
