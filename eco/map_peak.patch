diff --git a/doc/interface.rst b/doc/interface.rst
index 9109f7f..35db23a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -475,12 +475,12 @@ Register port
      - 0
      - 0
 
-For a register held on clk_cfg (every register except ``STATUS``, ``FIELD_COUNT`` and ``FILL_COUNT``), ``cfg_ack`` is high in the cycle after ``cfg_req`` is first seen. A settings write that meets a transfer is held as described under Concurrent events.
+For a register held on clk_cfg (every register except ``STATUS``, ``FIELD_COUNT``, ``FILL_COUNT`` and ``MAP_PEAK``), ``cfg_ack`` is high in the cycle after ``cfg_req`` is first seen. A settings write that meets a transfer is held as described under Concurrent events.
 
 Status reads
 ------------
 
-``STATUS``, ``FIELD_COUNT`` and ``FILL_COUNT`` live in clk_core. A read of one of them, or a write that clears ``STATUS`` bits, goes to clk_core through a four-phase request and acknowledge. The core captures the three values together at the moment the request arrives and applies the clear in the same cycle, and the register side returns the value with ``cfg_ack``. Each read makes its own capture, so two reads can see different instants. A ``STATUS`` write with bits 1:0 both 0 is acknowledged at once without a core handshake.
+``STATUS``, ``FIELD_COUNT``, ``FILL_COUNT`` and ``MAP_PEAK`` live in clk_core. A read of one of them, or a write that clears ``STATUS`` bits, goes to clk_core through a four-phase request and acknowledge. The core captures the four values together at the moment the request arrives and applies the clear in the same cycle (a ``STATUS`` clear, or the restart of ``MAP_PEAK`` on a read of ``MAP_PEAK``), and the register side returns the value with ``cfg_ack``. Each read makes its own capture, so two reads can see different instants. A ``STATUS`` write with bits 1:0 both 0 is acknowledged at once without a core handshake.
 
 .. list-table:: Status read (cycle counts typical)
    :header-rows: 1
@@ -618,14 +618,46 @@ Addresses are byte addresses on ``cfg_addr``. An address that is not a multiple
      - 0x00000000
      - R
      - clk_core
+   * - 0x088
+     - ``MAP_PEAK``
+     - [5:0] highest map FIFO level since the clk_core reset or the last read of ``MAP_PEAK``
+     - 0x00000000
+     - R, a read restarts it
+     - clk_core
    * - 0x0FC
      - ``ID``
-     - [31:16] 0x5752, [15:8] H_TAPS, [7:0] 0x01
-     - 0x57520301 with H_TAPS = 3
+     - [31:16] 0x5752, [15:8] H_TAPS, [7:0] revision 0x02
+     - 0x57520302 with H_TAPS = 3
      - R
      - constant
 
-``STATUS.overflow`` is set when a map sample is dropped because the map FIFO is full. ``STATUS.spurious_beat`` is set by a response beat with nothing outstanding. ``STATUS.field_active`` is 1 from the cycle after the copy of a field's settings until the field has drained. A field in which an overflow occurred stays active until the next ``map_field_start`` abandons it. ``FIELD_COUNT`` counts every drained field, including one abandoned after an overflow or a clk_vid reset. ``FILL_COUNT`` counts requests taken (``fm_req_valid`` and ``fm_req_ready`` high at an edge). Both counters wrap.
+``STATUS.overflow`` is set when a map sample is dropped because the map FIFO is full. ``STATUS.spurious_beat`` is set by a response beat with nothing outstanding. ``STATUS.field_active`` is 1 from the cycle after the copy of a field's settings until the field has drained. A field in which an overflow occurred stays active until the next ``map_field_start`` abandons it. ``FIELD_COUNT`` counts every drained field, including one abandoned after an overflow or a clk_vid reset. ``FILL_COUNT`` counts requests taken (``fm_req_valid`` and ``fm_req_ready`` high at an edge). Both counters wrap. The revision in ``ID`` is 0x02 from the block that has ``MAP_PEAK``, and 0x01 before it.
+
+Map FIFO peak
+-------------
+
+``MAP_PEAK`` lets control software see how close each field came to a map FIFO overflow, and back a warp off before output is lost. The level that it measures is clk_core's view of the FIFO: the write pointer after its three clk_core stages of synchronization, less the map reader's own read pointer. This level never exceeds the entries held. It lags the write side's count by the entries written in the last four clk_core cycles, at most 4, and leads it by the entries read in the last four clk_vid cycles, since the write side sees the read pointer through its own three stages.
+
+A read of ``MAP_PEAK`` returns the highest level of the cycles before its capture cycle, and restarts the peak with the level of the capture cycle, so that every cycle's level counts in exactly one read. A level that reaches a new peak in the capture cycle is therefore returned by the next read. Reads of ``STATUS``, ``FIELD_COUNT`` and ``FILL_COUNT``, and ``STATUS`` clears, leave the peak as it is. The host normally reads it once a field, in vertical blanking.
+
+When the write side drops a sample, its own count is 32. The level then reaches at least 32 less the entries read from four clk_vid cycles before the drop to four clk_core cycles after it, at most 8, so ``MAP_PEAK`` reads at least 24 after an overflow, and 32 when the reader was stalled in that time. In a field without overflow it reads at most 32.
+
+.. list-table:: ``MAP_PEAK`` across events
+   :header-rows: 1
+   :widths: 30 70
+
+   * - Event
+     - ``MAP_PEAK``
+   * - clk_core reset
+     - 0, and a read while clk_core is in reset is acknowledged with 0
+   * - clk_vid reset
+     - keeps the peak seen before it. While clk_core sees clk_vid in reset the level counts as 0, since both pointers are being cleared
+   * - flush after a clk_vid reset
+     - keeps counting; the FIFO is empty, so the level is 0
+   * - overflow
+     - keeps counting, and holds at least 24 as above
+   * - clk_cfg reset
+     - kept. A read of ``MAP_PEAK`` that a clk_cfg reset cuts short may or may not restart it, and a read before the register side sees clk_core running again is acknowledged with 0 and leaves it
 
 The settings must meet these requirements. Outside them the output is undefined, but the block does not hang.
 
@@ -693,7 +725,7 @@ Each reset pin asserts asynchronously. The logic of the pin's own domain leaves
      - Outcome
    * - clk_core
      - ``fm_req_valid`` is 0 and beats are ignored. Map samples are dropped. Pixels already in the output FIFO can still leave in the first three clk_vid cycles after the pin falls, and then ``out_valid`` stays 0. Status reads return 0 with an acknowledge. Settings writes are not held.
-     - All core state is reset, both FIFOs are emptied and every outstanding request is forgotten, so the arbiter must drop their responses. ``STATUS``, ``FIELD_COUNT`` and ``FILL_COUNT`` read 0. The map stage waits for the next ``map_field_start``, and the next field is complete.
+     - All core state is reset, both FIFOs are emptied and every outstanding request is forgotten, so the arbiter must drop their responses. ``STATUS``, ``FIELD_COUNT``, ``FILL_COUNT`` and ``MAP_PEAK`` read 0. The map stage waits for the next ``map_field_start``, and the next field is complete.
    * - clk_vid
      - Map samples are dropped. All ``out_*`` are 0.
      - Both FIFOs are emptied and the field is abandoned. The core completes outstanding fills and discards every pixel it pops until the lookup, pixel FIFO, read and blend stages have drained. The credit stays at 32 throughout. Only then does the map stage take a field start, and the first output pixel is the first pixel of that field, with ``out_field_start``.
diff --git a/doc/spec.rst b/doc/spec.rst
index bd508f6..338bf4e 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -480,6 +480,22 @@ Settings are written on clk_cfg and copied into the core once per field, so ever
 
 The first sample is released about 11 clk_core cycles after the request, and the return half of the handshake finishes about 10 cycles later, behind the field's first samples. The map FIFO's 32 entries absorb the samples that arrive meanwhile, and in the bench runs its level peaks at about 18 to 20 entries, except where a field start is held through a flush (31 entries) or an overflow is forced. If the core sees a clk_cfg reset in step 2 or 3, it issues ``tags_invalidate`` alone and completes the transfer. ``transfer_done`` is issued in every transfer, and the map reader ignores one that it is not waiting for.
 
+Map FIFO peak
+=============
+
+``MAP_PEAK`` (Cobarin-WRP Interface, Map FIFO peak) is kept by ``wrp_gate_ctrl`` on the ungated clk_core. Each cycle the level is the Gray-decoded ``map_wr_gray_sync`` less the Gray-decoded ``map_rd_gray``, in 6 bits, taken as 0 while ``core_vid_running`` is low. The peak register loads the level when the level is higher, and in the capture cycle of a ``MAP_PEAK`` read, whatever its value. It is captured into ``stat_data[72:67]`` with the other status values.
+
+In the bench's ordinary fields ``MAP_PEAK`` reads 9 to 19 (13 in the workload run). This is clk_core's view, which lags the write side (Cobarin-WRP Interface, Map FIFO peak), and a field start that waits at the FIFO's head has already left the FIFO for the map reader's head register, so such a field of n samples reads n - 1.
+
+The register side marks a ``MAP_PEAK`` read with ``stat_clear[2]``, which is held with ``stat_req`` like the two ``STATUS`` clear bits and read by the core in the capture cycle. The peak, its capture and ``stat_ack`` are clocked at every clk_core edge, so a read in blanking, with every region stopped, captures and restarts the peak.
+
+The change was made after netlist freeze as an ECO on the routed database of release 1.0, with its placement kept. Its size and limits are given under ECO size.
+
+ECO size
+--------
+
+The change is made on release 1.0's repaired routed database with its placement kept, so no base cell may move (cells_moved = 0). Its cells are the 111 cells of the mapped next-state logic, the 13 new registers, one buffer beside the driver of each base net that the logic reads and of each scan link that it cuts (56), and the repair's buffers, at most one for each of the logic's 180 nets and inputs, which gives 360. With 40 more for hold buffers and antenna diodes, cells_added is at most 400. Each new cell has its nets and those of the cells beside it routed again, 7.7 nets a new cell in the first layout trial, and a stop on a pin without an access point adds the nets of about 20 cells each time. At 400 new cells that gives about 3,100 nets, and nets_rerouted is held to 5,000, below a tenth of the block's 57,400 routed signal nets, so that a reroute of the whole design fails.
+
 Test modes
 ==========
 
diff --git a/rtl/cobarin_wrp.v b/rtl/cobarin_wrp.v
index 5176dc4..925699e 100644
--- a/rtl/cobarin_wrp.v
+++ b/rtl/cobarin_wrp.v
@@ -76,9 +76,9 @@ module cobarin_wrp #(
     wire        xfer_req;
     wire        xfer_frozen;
     wire        stat_req;
-    wire [1:0]  stat_clear;
+    wire [2:0]  stat_clear;
     wire        stat_ack;
-    wire [66:0] stat_data;
+    wire [72:0] stat_data;
 
     // transfer and field control
     wire settings_load;
diff --git a/rtl/wrp_gate_ctrl.v b/rtl/wrp_gate_ctrl.v
index 94b7767..541b6a1 100644
--- a/rtl/wrp_gate_ctrl.v
+++ b/rtl/wrp_gate_ctrl.v
@@ -36,9 +36,9 @@ module wrp_gate_ctrl (
     output reg        xfer_req,
     input             xfer_frozen,
     input             stat_req,
-    input      [1:0]  stat_clear,
+    input      [2:0]  stat_clear,
     output reg        stat_ack,
-    output reg [66:0] stat_data,
+    output reg [72:0] stat_data,
 
     output reg        en_map,
     output reg        en_lookup,
@@ -273,11 +273,39 @@ module wrp_gate_ctrl (
         end
     end
 
+    // Peak map FIFO level as clk_core sees it: the synchronized write pointer
+    // against the map reader's read pointer. While core_vid_running is low the
+    // level counts as 0, since the pointers are being cleared. A read of
+    // MAP_PEAK captures the peak of the cycles before the capture and restarts
+    // it from the capture cycle's level, so each cycle's level counts in
+    // exactly one read.
+    function [5:0] gray_to_binary;
+        input [5:0] gray;
+        integer bit_index;
+        begin
+            gray_to_binary[5] = gray[5];
+            for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1)
+                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
+        end
+    endfunction
+
+    reg  [5:0]  map_peak;
+    wire [5:0]  map_level_raw = gray_to_binary(map_wr_gray_sync) - gray_to_binary(map_rd_gray);
+    wire [5:0]  map_level = core_vid_running ? map_level_raw : 6'd0;
+    wire        peak_restart = stat_take && stat_clear[2];
+
+    always @(posedge clk_core or negedge core_rst_n) begin
+        if (!core_rst_n)
+            map_peak <= 6'd0;
+        else if (peak_restart || (map_level > map_peak))
+            map_peak <= map_level;
+    end
+
     // status handshake
     always @(posedge clk_core or negedge core_rst_n) begin
         if (!core_rst_n) begin
             stat_ack  <= 1'b0;
-            stat_data <= 67'd0;
+            stat_data <= 73'd0;
         end else begin
             if (!core_cfg_running)
                 stat_ack <= 1'b0;
@@ -287,7 +315,7 @@ module wrp_gate_ctrl (
                 stat_ack <= 1'b0;
 
             if (stat_take)
-                stat_data <= {field_active, spurious_sticky, overflow_sticky, field_count, fill_count};
+                stat_data <= {map_peak, field_active, spurious_sticky, overflow_sticky, field_count, fill_count};
         end
     end
 
diff --git a/rtl/wrp_regs.v b/rtl/wrp_regs.v
index 4109f3c..67698e6 100644
--- a/rtl/wrp_regs.v
+++ b/rtl/wrp_regs.v
@@ -31,9 +31,9 @@ module wrp_regs #(
     input                         xfer_req,
     output reg                    xfer_frozen,
     output reg                    stat_req,
-    output reg [1:0]              stat_clear,
+    output reg [2:0]              stat_clear,
     input                         stat_ack,
-    input      [66:0]             stat_data
+    input      [72:0]             stat_data
 );
 
     localparam [9:0] WORD_CTRL         = 10'h000;
@@ -47,6 +47,7 @@ module wrp_regs #(
     localparam [9:0] WORD_LEVEL2_BASE  = 10'h008;
     localparam [9:0] WORD_FIELD_COUNT  = 10'h020;
     localparam [9:0] WORD_FILL_COUNT   = 10'h021;
+    localparam [9:0] WORD_MAP_PEAK     = 10'h022;
     localparam [9:0] WORD_ID           = 10'h03f;
 
     localparam [7:0] TAP_COUNT = H_TAPS;
@@ -109,7 +110,10 @@ module wrp_regs #(
     // address decode, byte addresses off a word boundary are unlisted
     wire [9:0] word = (cfg_addr[1:0] == 2'b00) ? cfg_addr[11:2] : 10'h3ff;
     wire       hcoef_range = (word[9:3] == 7'h02) && ({5'd0, cfg_addr[4:2]} < TAP_COUNT);
-    wire       core_word_select = (word == WORD_STATUS) || (word == WORD_FIELD_COUNT) || (word == WORD_FILL_COUNT);
+    wire       core_word_select = (word == WORD_STATUS) || (word == WORD_FIELD_COUNT) || (word == WORD_FILL_COUNT) ||
+                                  (word == WORD_MAP_PEAK);
+    // a read of MAP_PEAK asks the core to restart the peak in the capture cycle
+    wire       peak_read = !cfg_we && (word == WORD_MAP_PEAK);
     wire       status_clear_write = cfg_we && (word == WORD_STATUS) && (cfg_wdata[1:0] != 2'b00);
     wire       core_access = (!cfg_we && core_word_select) || status_clear_write;
 
@@ -142,7 +146,7 @@ module wrp_regs #(
             WORD_LEVEL0_BASE:  read_word[25:0] = set_level0_base;
             WORD_LEVEL1_BASE:  read_word[25:0] = set_level1_base;
             WORD_LEVEL2_BASE:  read_word[25:0] = set_level2_base;
-            WORD_ID:           read_word = {16'h5752, TAP_COUNT, 8'h01};
+            WORD_ID:           read_word = {16'h5752, TAP_COUNT, 8'h02};
             default:           hcoef_hit = hcoef_range;
         endcase
         for (read_tap = 0; read_tap < H_TAPS; read_tap = read_tap + 1) begin
@@ -159,6 +163,7 @@ module wrp_regs #(
                 WORD_STATUS:      core_word[2:0] = stat_data[66:64];
                 WORD_FIELD_COUNT: core_word = stat_data[63:32];
                 WORD_FILL_COUNT:  core_word = stat_data[31:0];
+                WORD_MAP_PEAK:    core_word[5:0] = stat_data[72:67];
                 default:          core_word = 32'd0;
             endcase
         end
@@ -186,7 +191,7 @@ module wrp_regs #(
             cfg_ack    <= 1'b0;
             cfg_rdata  <= 32'd0;
             stat_req   <= 1'b0;
-            stat_clear <= 2'b00;
+            stat_clear <= 3'b000;
             stat_wait  <= 1'b0;
         end else begin
             cfg_ack   <= 1'b0;
@@ -196,20 +201,20 @@ module wrp_regs #(
                 if (!core_running) begin
                     cfg_ack    <= 1'b1;
                     stat_req   <= 1'b0;
-                    stat_clear <= 2'b00;
+                    stat_clear <= 3'b000;
                     stat_wait  <= 1'b0;
                 end else if (stat_ack_sync) begin
                     cfg_ack    <= 1'b1;
                     cfg_rdata  <= core_word;
                     stat_req   <= 1'b0;
-                    stat_clear <= 2'b00;
+                    stat_clear <= 3'b000;
                     stat_wait  <= 1'b0;
                 end
             end else if (access) begin
                 if (core_access && core_running) begin
                     if (stat_idle) begin
                         stat_req   <= 1'b1;
-                        stat_clear <= status_clear_write ? cfg_wdata[1:0] : 2'b00;
+                        stat_clear <= status_clear_write ? {1'b0, cfg_wdata[1:0]} : {peak_read, 2'b00};
                         stat_wait  <= 1'b1;
                     end
                 end else if (cfg_we) begin
diff --git a/tb/wrp_model.sv b/tb/wrp_model.sv
index 14b1825..76f1af6 100644
--- a/tb/wrp_model.sv
+++ b/tb/wrp_model.sv
@@ -16,8 +16,12 @@ package wrp_model_pkg;
     localparam bit [11:0] REG_HCOEF        = 12'h040;
     localparam bit [11:0] REG_FIELD_COUNT  = 12'h080;
     localparam bit [11:0] REG_FILL_COUNT   = 12'h084;
+    localparam bit [11:0] REG_MAP_PEAK     = 12'h088;
     localparam bit [11:0] REG_ID           = 12'h0FC;
 
+    localparam bit [7:0] REVISION = 8'h02;
+    localparam int MAP_FIFO_DEPTH = 32;
+
     // map patterns
     localparam int MAP_ZERO      = 0;
     localparam int MAP_REFERENCE = 1;
@@ -246,7 +250,7 @@ package wrp_model_pkg;
                 REG_LEVEL0_BASE:  return {6'b0, base[0]};
                 REG_LEVEL1_BASE:  return {6'b0, base[1]};
                 REG_LEVEL2_BASE:  return {6'b0, base[2]};
-                REG_ID:           return {16'h5752, 8'(taps), 8'h01};
+                REG_ID:           return {16'h5752, 8'(taps), REVISION};
                 default:
                     if (address >= REG_HCOEF && address < REG_HCOEF + 12'(4 * taps) && address[1:0] == 0)
                         return {24'b0, 8'(coef[(int'(address) - int'(REG_HCOEF)) / 4])};
diff --git a/tb/wrp_tb.sv b/tb/wrp_tb.sv
index 05ce395..f297aa5 100644
--- a/tb/wrp_tb.sv
+++ b/tb/wrp_tb.sv
@@ -87,6 +87,8 @@ module wrp_tb;
         finished = 1;
         $display("%0d output pixels checked in %0d fields, %0d tile requests", pixels_total, field_counter,
                  requests_total);
+        if (peak_fields > 0)
+            $display("map FIFO peak after %0d fields: %0d to %0d entries", peak_fields, peak_lowest, peak_highest);
         $display("BENCH PASS");
         $finish;
     endtask
@@ -503,7 +505,8 @@ module wrp_tb;
     end
 
     function automatic bit status_address(bit [11:0] address);
-        return address == REG_STATUS || address == REG_FIELD_COUNT || address == REG_FILL_COUNT;
+        return address == REG_STATUS || address == REG_FIELD_COUNT || address == REG_FILL_COUNT
+               || address == REG_MAP_PEAK;
     endfunction
 
     // one process performs every access, so that the access code exists once
@@ -571,6 +574,8 @@ module wrp_tb;
                                address, latency - 1));
             if (address == REG_STATUS && write && data[1:0] == 0 && latency != 2)
                 fail("STATUS write without clear bits not acknowledged at once");
+            if (address == REG_MAP_PEAK && write && latency != 2)
+                fail("MAP_PEAK write not acknowledged at once");
             if (status_address(address) && latency > 17)
                 fail($sformatf("status access of %h acknowledged %0d cycles after the request", address, latency - 1));
         end
@@ -621,6 +626,77 @@ module wrp_tb;
         cfg_expect(REG_FILL_COUNT, 32'(requests_taken), {what, ", tile requests taken by the memory"});
     endtask
 
+    // map FIFO peak
+
+    int peak_fields = 0;
+    int peak_lowest = MAP_FIFO_DEPTH + 1;
+    int peak_highest = -1;
+
+    task automatic read_map_peak(output int peak, input string what);
+        bit [31:0] data;
+        cfg_read(REG_MAP_PEAK, data);
+        peak = int'(data[5:0]);
+        if (data[31:6] != 0 || peak > MAP_FIFO_DEPTH)
+            fail($sformatf("%s: MAP_PEAK reads %h", what, data));
+    endtask
+
+    task automatic expect_map_peak(int expected, string what);
+        int peak;
+        read_map_peak(peak, what);
+        if (peak != expected)
+            fail($sformatf("%s: MAP_PEAK reads %0d, expected %0d", what, peak, expected));
+    endtask
+
+    // read in blanking after fields without an overflow, which must have moved the level
+    task automatic check_field_peak(string what);
+        int peak;
+        read_map_peak(peak, what);
+        if (peak < 1)
+            fail($sformatf("%s: MAP_PEAK reads 0 after map samples passed", what));
+        peak_fields++;
+        if (peak < peak_lowest)
+            peak_lowest = peak;
+        if (peak > peak_highest)
+            peak_highest = peak;
+        if (verbose)
+            $display("%0.3f ns: %s, map FIFO peak %0d", $realtime, what, peak);
+    endtask
+
+    // the memory holds the first field's fills, so it cannot drain, and the second field waits at the head of
+    // the map FIFO with all its samples. the level then stays one below the second field's sample count,
+    // because the map reader has already moved the field start into its head register.
+    task automatic hold_map_level(int width, int number, output wrp_field holder, output wrp_field held);
+        wrp_settings settings;
+        settings = small_settings(number);
+        settings.map_width = 16;
+        settings.map_height = 2;
+        settings.threshold1 = 65535;
+        settings.threshold2 = 65535;
+        write_settings(settings);
+        memory_hold = 1;
+        holder = make_field(MAP_ZERO, 0, number);
+        send_field(holder, 40);
+        vid_cycles(200);
+        if (holder.pixels_seen != 0)
+            fail("bench: the holding field was output while the memory was held");
+        check_field_peak("after the holding field's samples");
+        expect_map_peak(0, "read again with the map FIFO empty");
+
+        cfg_write(REG_MAP_SIZE, {16'd2, 16'(width)});
+        held = make_field(MAP_SMOOTH, 0, number);
+        held.picture = holder.picture;
+        send_field(held, width + 20);
+        vid_cycles(20);
+    endtask
+
+    task automatic release_map_level(wrp_field holder, wrp_field held);
+        memory_hold = 0;
+        wait_field(holder, 100.0);
+        wait_field(held, 100.0);
+        if (holder.pixels_seen != holder.pixel_count() || held.pixels_seen != held.pixel_count())
+            fail("fields around a held map FIFO incomplete");
+    endtask
+
     task automatic write_settings(wrp_settings settings);
         bit [11:0] address;
         for (int index = 0; index < 9 + taps; index++) begin
@@ -902,7 +978,7 @@ module wrp_tb;
         registers = new(5);
         cfg_read(REG_ID, id);
         taps = int'(id[15:8]);
-        if (id[31:16] != 16'h5752 || id[7:0] != 8'h01 || taps < 3 || taps > 7 || taps % 2 == 0)
+        if (id[31:16] != 16'h5752 || id[7:0] != REVISION || taps < 3 || taps > 7 || taps % 2 == 0)
             fail($sformatf("ID reads %h", id));
         registers = new(taps);
         measure_write_latency();
@@ -944,6 +1020,7 @@ module wrp_tb;
                  pixels_by_level[2]);
         $display("FIGURE mpixel_per_s %0.2f", rate);
         check_idle_status("after the workload");
+        check_field_peak("after the workload");
         if (rate < 62.2)
             fail($sformatf("throughput %0.2f Mpixel/s is below 62.2", rate));
     endtask
@@ -955,7 +1032,7 @@ module wrp_tb;
         bit [31:0] result;
         int latency;
         bit done;
-        bit [11:0] unlisted [15] = '{12'h024, 12'h028, 12'h03c, 12'h07c, 12'h088, 12'h0f8, 12'h100, 12'h104,
+        bit [11:0] unlisted [15] = '{12'h024, 12'h028, 12'h03c, 12'h07c, 12'h08c, 12'h0f8, 12'h100, 12'h104,
                                      12'h400, 12'h800, 12'h804, 12'h808, 12'h840, 12'h8fc, 12'hffc};
         bit [11:0] listed [8] = '{REG_CTRL, REG_MAP_SIZE, REG_SRC_SIZE, REG_GAIN, REG_LEVEL_THRESH,
                                   REG_LEVEL0_BASE, REG_LEVEL1_BASE, REG_LEVEL2_BASE};
@@ -964,7 +1041,8 @@ module wrp_tb;
         cfg_expect(REG_STATUS, 0, "reset value");
         cfg_expect(REG_FIELD_COUNT, 0, "reset value");
         cfg_expect(REG_FILL_COUNT, 0, "reset value");
-        cfg_expect(REG_ID, {16'h5752, 8'(taps), 8'h01}, "ID");
+        expect_map_peak(0, "reset value");
+        cfg_expect(REG_ID, {16'h5752, 8'(taps), REVISION}, "ID");
         check_register_file("reset value");
 
         // read-back
@@ -995,10 +1073,12 @@ module wrp_tb;
         cfg_write(REG_ID, 0);
         cfg_write(REG_FIELD_COUNT, 32'hffffffff);
         cfg_write(REG_FILL_COUNT, 32'hffffffff);
+        cfg_write(REG_MAP_PEAK, 32'hffffffff);
         cfg_write(REG_STATUS, 32'hffffffff);
         cfg_write(REG_STATUS, 32'hfffffffc);
         cfg_expect(REG_FIELD_COUNT, 0, "read-only");
         cfg_expect(REG_FILL_COUNT, 0, "read-only");
+        expect_map_peak(0, "read-only");
         cfg_expect(REG_STATUS, 0, "status after writes of ones");
         check_register_file("after writes to read-only and unlisted addresses");
 
@@ -1012,7 +1092,7 @@ module wrp_tb;
         registers.write(REG_GAIN, 32'h33);
         cfg_access(0, REG_FIELD_COUNT, 0, 1, result, latency, done);
         cfg_access(0, REG_ID, 0, 1, result, latency, done);
-        if (result != {16'h5752, 8'(taps), 8'h01})
+        if (result != {16'h5752, 8'(taps), REVISION})
             fail($sformatf("chained ID read returns %h", result));
         cfg_access(0, REG_STATUS, 0, 1, result, latency, done);
         cfg_access(0, REG_GAIN, 0, 0, result, latency, done);
@@ -1045,6 +1125,16 @@ module wrp_tb;
         run_field(make_field(MAP_SMOOTH, 0, 4), 96);
         cfg_expect(REG_FIELD_COUNT, 2, "after two fields");
 
+        // MAP_PEAK writes are ignored, and a read restarts the peak at the level of its capture, 0 in blanking
+        cfg_write(REG_MAP_PEAK, 32'h0);
+        cfg_write(REG_MAP_PEAK, 32'hffffffff);
+        cfg_access(0, REG_MAP_PEAK, 0, 1, result, latency, done);
+        if (!done || result == 0 || result > MAP_FIFO_DEPTH)
+            fail($sformatf("MAP_PEAK reads %h after two fields and writes to it", result));
+        cfg_access(0, REG_MAP_PEAK, 0, 1, result, latency, done);
+        if (!done || result != 0)
+            fail($sformatf("MAP_PEAK read chained behind a MAP_PEAK read in blanking returns %h", result));
+
         // status accesses back to back, each one behind the return of the previous handshake
         cfg_access(0, REG_FIELD_COUNT, 0, 1, result, latency, done);
         if (!done || result != 2)
@@ -1076,6 +1166,7 @@ module wrp_tb;
         cfg_access(0, REG_FIELD_COUNT, 0, 0, result, latency, done);
         if (result != 0)
             fail($sformatf("FIELD_COUNT read while clk_core is in reset returns %h", result));
+        expect_map_peak(0, "read while clk_core is in reset");
         cfg_access(1, REG_STATUS, 3, 0, result, latency, done);
         cfg_access(1, REG_GAIN, 32'h21, 0, result, latency, done);
         registers.write(REG_GAIN, 32'h21);
@@ -1096,6 +1187,7 @@ module wrp_tb;
         run_field(make_field(MAP_SMOOTH, 0, 5), 96);
         cfg_expect(REG_FIELD_COUNT, 1, "one field after the clk_core reset");
         check_idle_status("after a field");
+        check_field_peak("one field after the clk_core reset");
     endtask
 
     task automatic test_settings();
@@ -1429,6 +1521,8 @@ module wrp_tb;
         wrp_settings settings;
         wrp_field field;
         wrp_field next;
+        wrp_field holder;
+        int peak;
         memory_latency = 40;
         memory_ready_percent = 100;
         settings = small_settings(1);
@@ -1440,6 +1534,13 @@ module wrp_tb;
         field.undefined = 1;
         send_field(field, 96, 3);
         vid_cycles(2000);
+
+        // the level reached the full FIFO, less what the reader took around the drop
+        read_map_peak(peak, "after an overflow at a short line");
+        if (peak < MAP_FIFO_DEPTH - 8)
+            fail($sformatf("MAP_PEAK reads %0d after an overflow at a short line", peak));
+        if (verbose)
+            $display("%0.3f ns: map FIFO peak %0d at the short line", $realtime, peak);
         for (int level = 0; level < 3; level++)
             cfg_write(REG_LEVEL0_BASE + 12'(4 * level), {6'b0, region_base(level, 2)});
         next = make_field(MAP_SMOOTH, 0, 5);
@@ -1450,6 +1551,7 @@ module wrp_tb;
         cfg_read(REG_STATUS, status);
         if (status[2])
             fail($sformatf("STATUS reads %h after a complete field", status));
+        check_field_peak("after a complete field");
         cfg_write(REG_STATUS, 3);
 
         // the memory stalls, the pixel FIFO and then the map FIFO fill
@@ -1467,6 +1569,14 @@ module wrp_tb;
         if (status[1:0] != 2'b01)
             fail($sformatf("STATUS reads %h after the map FIFO overflowed", status));
 
+        // the reader was stalled, so the level reached 32, and the other status accesses leave the peak
+        cfg_read(REG_FIELD_COUNT, status);
+        cfg_read(REG_FILL_COUNT, status);
+        cfg_write(REG_STATUS, 2);
+        cfg_read(REG_STATUS, status);
+        expect_map_peak(MAP_FIFO_DEPTH, "after an overflow with the reader stalled and other status accesses");
+        expect_map_peak(0, "read again with the map FIFO empty");
+
         // the source stays, so that the field after needs no picture of its own
         for (int level = 0; level < 3; level++)
             cfg_write(REG_LEVEL0_BASE + 12'(4 * level), {6'b0, region_base(level, 3)});
@@ -1483,6 +1593,24 @@ module wrp_tb;
         check_idle_status("after clearing the overflow bit");
         run_field(make_field(MAP_SMOOTH, 0, 3), 96);
         check_idle_status("after a field that fits");
+
+        // a level held at 19 entries, read while held and after the fields have left
+        hold_map_level(10, 6, holder, field);
+        expect_map_peak(19, "20 samples held behind an undrained field");
+        expect_map_peak(19, "read again while the level is held");
+        release_map_level(holder, field);
+        cfg_read(REG_STATUS, status);
+        cfg_read(REG_FIELD_COUNT, status);
+        cfg_read(REG_FILL_COUNT, status);
+        cfg_write(REG_STATUS, 3);
+        expect_map_peak(19, "after the held fields and other status accesses");
+        expect_map_peak(0, "read again in blanking");
+
+        // a lower level in the next fields reads as the lower value
+        hold_map_level(6, 7, holder, field);
+        expect_map_peak(11, "12 samples held after a peak of 19");
+        release_map_level(holder, field);
+        check_idle_status("after the held fields");
     endtask
 
     task automatic test_map_lines();
@@ -1554,9 +1682,11 @@ module wrp_tb;
         wrp_settings settings;
         wrp_field field;
         wrp_field next;
+        wrp_field holder;
         bit [31:0] result;
         int latency;
         bit done;
+        int peak;
         memory_latency = 40;
         memory_ready_percent = 100;
         settings = small_settings(1);
@@ -1787,6 +1917,68 @@ module wrp_tb;
         map_drops_fields = 0;
         run_field(make_field(MAP_SMOOTH, 0, 30), 96);
         check_idle_status("after field starts right after resets");
+
+        // MAP_PEAK over each reset, with a peak of 19 recorded and the level back at 0
+        // clk_cfg leaves the peak. a read in the first cycle after the release is answered with the reset
+        // value before the register side sees clk_core running, so it leaves the peak too
+        hold_map_level(10, 31, holder, field);
+        release_map_level(holder, field);
+        pulse_cfg_reset(4);
+        expect_map_peak(0, "read in the first cycle after a clk_cfg reset");
+        expect_map_peak(19, "after a clk_cfg reset");
+        expect_map_peak(0, "read again in blanking");
+        check_register_file("after a clk_cfg reset with a peak recorded");
+
+        // a MAP_PEAK read caught by a clk_cfg reset may or may not restart the peak
+        hold_map_level(10, 32, holder, field);
+        release_map_level(holder, field);
+        fork
+            begin
+                cfg_access(0, REG_MAP_PEAK, 0, 0, result, latency, done);
+                if (done && result != 19)
+                    fail($sformatf("MAP_PEAK read in flight at a clk_cfg reset returns %h", result));
+            end
+            begin
+                cfg_cycles(2);
+                pulse_cfg_reset(4);
+            end
+        join
+        cfg_cycles(4);
+        read_map_peak(peak, "after a clk_cfg reset with a MAP_PEAK read in flight");
+        if (verbose)
+            $display("%0.3f ns: MAP_PEAK read in flight at a clk_cfg reset, done %0d, then %0d", $realtime, done, peak);
+        if (peak != 0 && peak != 19)
+            fail($sformatf("MAP_PEAK reads %0d after a clk_cfg reset caught its read, expected 19 or 0", peak));
+        expect_map_peak(0, "read again in blanking");
+
+        // clk_vid while the level is held empties the map FIFO and leaves the peak
+        hold_map_level(10, 33, holder, field);
+        pulse_vid_reset(10);
+        expect_map_peak(19, "after a clk_vid reset emptied a held map FIFO");
+        expect_map_peak(0, "read again after the clk_vid reset");
+        memory_hold = 0;
+        run_field(make_field(MAP_SMOOTH, 0, 34), 96);
+        check_field_peak("one field after the clk_vid reset");
+
+        // clk_vid in blanking with both pointers at 40, counted from an earlier clk_vid reset
+        // the write pointer clears two cycles before the stopped lookup region clears the read pointer,
+        // and the level must count 0 meanwhile rather than 24
+        pulse_vid_reset(10);
+        hold_map_level(4, 37, holder, field);
+        expect_map_peak(7, "8 samples held behind an undrained field");
+        release_map_level(holder, field);
+        pulse_vid_reset(10);
+        expect_map_peak(7, "after a clk_vid reset in blanking");
+        expect_map_peak(0, "read again after the clk_vid reset");
+
+        // clk_core clears the peak
+        hold_map_level(10, 35, holder, field);
+        release_map_level(holder, field);
+        pulse_core_reset(12);
+        expect_map_peak(0, "after a clk_core reset");
+        run_field(make_field(MAP_SMOOTH, 0, 36), 96);
+        check_field_peak("one field after the clk_core reset");
+        check_idle_status("after the MAP_PEAK resets");
     endtask
 
     task automatic test_vid_reset();
@@ -1808,6 +2000,7 @@ module wrp_tb;
                 pulse_vid_reset(10);
             end
         join
+        check_field_peak("after a clk_vid reset in mid-line");
         run_field(make_field(MAP_SMOOTH, 0, 3), 96);
 
         // ten cycles while the pixel FIFO holds about 150 pixels, then a field at full rate
@@ -1912,6 +2105,7 @@ module wrp_tb;
             if (pattern == MAP_RANDOM)
                 line_period = 4 * settings.map_width + 100;
             run_field(make_field(pattern, 0, number), line_period, 400.0);
+            check_field_peak($sformatf("after random field %0d", number));
         end
         check_idle_status("after the random fields");
     endtask
