module cobarin_wrp #(
    parameter H_TAPS = 3
) (
    input          clk_core,
    input          clk_vid,
    input          clk_cfg,
    // each reset pin also reaches the other domains' synchronizers as data
    /* verilator lint_off SYNCASYNCNET */
    input          rst_core_n,
    input          rst_vid_n,
    input          rst_cfg_n,
    /* verilator lint_on SYNCASYNCNET */

    output         fm_req_valid,
    input          fm_req_ready,
    output [33:0]  fm_req_addr,
    input          fm_rsp_valid,
    input  [127:0] fm_rsp_data,

    input  [15:0]  map_data,
    input          map_valid,
    input          map_line_start,
    input          map_field_start,

    output [29:0]  out_data,
    output         out_valid,
    output         out_line_start,
    output         out_field_start,

    input          cfg_req,
    input          cfg_we,
    input  [11:0]  cfg_addr,
    input  [31:0]  cfg_wdata,
    output         cfg_ack,
    output [31:0]  cfg_rdata,

    /* verilator lint_off UNUSEDSIGNAL */
    input          scan_en,
    input  [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input          test_mode,
    output [7:0]   scan_out
);

    // resets and domain status
    wire core_rst_n;
    wire vid_rst_n;
    wire core_vid_running;
    wire vid_core_running;

    // regional clocks
    wire clk_map;
    wire clk_lookup;
    wire clk_cache;
    wire clk_out;
    wire en_map;
    wire en_lookup;
    wire en_cache;
    wire en_out;

    // settings
    wire                set_bypass;
    wire [10:0]         set_map_width;
    wire [10:0]         set_map_height;
    wire [10:0]         set_src_width;
    wire [10:0]         set_src_height;
    wire [7:0]          set_gain;
    wire [15:0]         set_level_t1;
    wire [15:0]         set_level_t2;
    wire [25:0]         set_level0_base;
    wire [25:0]         set_level1_base;
    wire [25:0]         set_level2_base;
    wire [8*H_TAPS-1:0] set_hcoef;

    // register side handshakes
    wire        xfer_req;
    wire        xfer_frozen;
    wire        stat_req;
    wire [1:0]  stat_clear;
    wire        stat_ack;
    wire [66:0] stat_data;

    // transfer and field control
    wire settings_load;
    wire tags_invalidate;
    wire transfer_done;
    wire flush;
    wire field_drained;
    wire field_start_pending;
    wire bypass_active;
    wire front_busy;
    wire field_abandoned;
    wire front_clear;

    // map fifo
    wire [5:0]  map_wr_gray;
    wire [5:0]  map_wr_gray_sync;
    wire [5:0]  map_rd_gray;
    wire [4:0]  map_rd_addr;
    wire [17:0] map_fifo_data;
    wire        overflow_toggle;

    // map reader to filter
    wire        slot_valid;
    wire [15:0] slot_sample;
    wire        slot_line_first;
    wire        slot_pad;
    wire        slot_column_valid;
    wire [10:0] slot_column;
    wire        slot_column_last;
    wire        slot_pixel_valid;
    wire        slot_pixel_first;
    wire        slot_pixel_last;
    wire        slot_row_store;
    wire        slot_row_output;
    wire        slot_row_top;
    wire        slot_row_parity;
    wire        bypass_pixel_valid;
    wire        bypass_line_start;
    wire        bypass_field_start;
    wire        bypass_field_end;

    // map filter to address unit
    wire        filt_valid;
    wire        filt_line_start;
    wire        filt_field_start;
    wire        filt_field_end;
    wire [15:0] filt_sx;
    wire [15:0] filt_sy;
    wire [16:0] filt_dxx;
    wire [16:0] filt_dyx;
    wire [16:0] filt_dxy;
    wire [16:0] filt_dyy;

    // address unit to lookup
    wire        pix_valid;
    wire [1:0]  pix_level;
    wire [10:0] pix_x0;
    wire [10:0] pix_y0;
    wire [4:0]  pix_fx;
    wire [4:0]  pix_fy;
    wire        pix_odd;
    wire        pix_line_start;
    wire        pix_field_start;
    wire        pix_field_end;
    wire        lookup_stall;

    // lookup, pixel fifo and fill
    wire         lookup_busy;
    wire         desc_valid;
    wire [63:0]  desc_data;
    wire [2:0]   miss_push_count;
    wire [71:0]  miss_push_key;
    wire [19:0]  miss_push_slot;
    wire [31:0]  ready_clear;
    wire         miss_pop;
    wire         fifo_pop;
    wire [31:0]  release_vector;
    wire [31:0]  slot_ready;
    wire         sample_valid;
    wire         sample_discard;
    wire [39:0]  sample_data;
    wire         pixfifo_busy;
    wire         bank_write_enable;
    wire [8:0]   bank_write_address;
    wire [127:0] bank_write_data;
    wire         fill_busy;
    wire         spurious_beat;
    wire [31:0]  fill_count;

    // cache read to blend
    wire         quad_valid;
    wire [119:0] quad_pixels;
    wire [4:0]   quad_fx;
    wire [4:0]   quad_fy;
    wire         quad_odd;
    wire         quad_x0_odd;
    wire         quad_line_start;
    wire         quad_field_start;
    wire         quad_field_end;
    wire         quad_discard;
    wire         cache_read_busy;

    // blend to output
    wire         blend_valid;
    wire [29:0]  blend_data;
    wire         blend_line_start;
    wire         blend_field_start;
    wire         blend_field_end;
    wire         blend_discard;
    wire         interp_busy;
    wire         blend_busy;
    wire         out_field_written;
    wire [5:0]   out_read_count;

    // chains are stitched at scan insertion
    assign scan_out = 8'd0;

    // clk_vid reset and core status
    wrp_reset_sync u_reset_sync_vid (
        .clk        (clk_vid),
        .rst_n      (rst_vid_n),
        .test_mode  (test_mode),
        .rst_sync_n (vid_rst_n)
    );

    wrp_sync u_sync_core_vid (
        .clk   (clk_vid),
        .rst_n (vid_rst_n),
        .d     (rst_core_n),
        .q     (vid_core_running)
    );

    // regional clock gates
    wrp_clock_gate u_cg_map (
        .clk       (clk_core),
        .enable    (en_map),
        .test_mode (test_mode),
        .gated_clk (clk_map)
    );

    wrp_clock_gate u_cg_lookup (
        .clk       (clk_core),
        .enable    (en_lookup),
        .test_mode (test_mode),
        .gated_clk (clk_lookup)
    );

    wrp_clock_gate u_cg_cache (
        .clk       (clk_core),
        .enable    (en_cache),
        .test_mode (test_mode),
        .gated_clk (clk_cache)
    );

    wrp_clock_gate u_cg_out (
        .clk       (clk_core),
        .enable    (en_out),
        .test_mode (test_mode),
        .gated_clk (clk_out)
    );

    // register port
    wrp_regs #(
        .H_TAPS (H_TAPS)
    ) u_regs (
        .clk_cfg         (clk_cfg),
        .rst_cfg_n       (rst_cfg_n),
        .rst_core_n      (rst_core_n),
        .test_mode       (test_mode),
        .cfg_req         (cfg_req),
        .cfg_we          (cfg_we),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .set_bypass      (set_bypass),
        .set_map_width   (set_map_width),
        .set_map_height  (set_map_height),
        .set_src_width   (set_src_width),
        .set_src_height  (set_src_height),
        .set_gain        (set_gain),
        .set_level_t1    (set_level_t1),
        .set_level_t2    (set_level_t2),
        .set_level0_base (set_level0_base),
        .set_level1_base (set_level1_base),
        .set_level2_base (set_level2_base),
        .set_hcoef       (set_hcoef),
        .xfer_req        (xfer_req),
        .xfer_frozen     (xfer_frozen),
        .stat_req        (stat_req),
        .stat_clear      (stat_clear),
        .stat_ack        (stat_ack),
        .stat_data       (stat_data)
    );

    // gate control, ungated clk_core
    wrp_gate_ctrl u_gate_ctrl (
        .clk_core            (clk_core),
        .rst_core_n          (rst_core_n),
        .rst_vid_n           (rst_vid_n),
        .rst_cfg_n           (rst_cfg_n),
        .test_mode           (test_mode),
        .core_rst_n          (core_rst_n),
        .core_vid_running    (core_vid_running),
        .map_wr_gray         (map_wr_gray),
        .map_rd_gray         (map_rd_gray),
        .map_wr_gray_sync    (map_wr_gray_sync),
        .overflow_toggle     (overflow_toggle),
        .field_start_pending (field_start_pending),
        .bypass_active       (bypass_active),
        .front_busy          (front_busy),
        .field_abandoned     (field_abandoned),
        .transfer_done       (transfer_done),
        .flush               (flush),
        .lookup_busy         (lookup_busy),
        .pixfifo_busy        (pixfifo_busy),
        .fill_busy           (fill_busy),
        .cache_read_busy     (cache_read_busy),
        .blend_busy          (blend_busy),
        .spurious_beat       (spurious_beat),
        .fm_rsp_valid        (fm_rsp_valid),
        .fill_count          (fill_count),
        .out_field_written   (out_field_written),
        .settings_load       (settings_load),
        .tags_invalidate     (tags_invalidate),
        .field_drained       (field_drained),
        .xfer_req            (xfer_req),
        .xfer_frozen         (xfer_frozen),
        .stat_req            (stat_req),
        .stat_clear          (stat_clear),
        .stat_ack            (stat_ack),
        .stat_data           (stat_data),
        .en_map              (en_map),
        .en_lookup           (en_lookup),
        .en_cache            (en_cache),
        .en_out              (en_out)
    );

    // map input, clk_vid
    wrp_map_in u_map_in (
        .clk_vid          (clk_vid),
        .vid_rst_n        (vid_rst_n),
        .vid_core_running (vid_core_running),
        .map_data         (map_data),
        .map_valid        (map_valid),
        .map_line_start   (map_line_start),
        .map_field_start  (map_field_start),
        .map_rd_gray      (map_rd_gray),
        .map_rd_addr      (map_rd_addr),
        .map_wr_gray      (map_wr_gray),
        .map_fifo_data    (map_fifo_data),
        .overflow_toggle  (overflow_toggle)
    );

    // map reader, lookup region
    wrp_map_read #(
        .H_TAPS (H_TAPS)
    ) u_map_read (
        .clk_lookup          (clk_lookup),
        .core_rst_n          (core_rst_n),
        .core_vid_running    (core_vid_running),
        .map_wr_gray_sync    (map_wr_gray_sync),
        .map_fifo_data       (map_fifo_data),
        .map_rd_gray         (map_rd_gray),
        .map_rd_addr         (map_rd_addr),
        .settings_load       (settings_load),
        .set_bypass          (set_bypass),
        .set_map_width       (set_map_width),
        .set_map_height      (set_map_height),
        .transfer_done       (transfer_done),
        .flush               (flush),
        .lookup_stall        (lookup_stall),
        .pix_valid           (pix_valid),
        .pix_field_end       (pix_field_end),
        .field_start_pending (field_start_pending),
        .bypass_active       (bypass_active),
        .front_busy          (front_busy),
        .field_abandoned     (field_abandoned),
        .front_clear         (front_clear),
        .slot_valid          (slot_valid),
        .slot_sample         (slot_sample),
        .slot_line_first     (slot_line_first),
        .slot_pad            (slot_pad),
        .slot_column_valid   (slot_column_valid),
        .slot_column         (slot_column),
        .slot_column_last    (slot_column_last),
        .slot_pixel_valid    (slot_pixel_valid),
        .slot_pixel_first    (slot_pixel_first),
        .slot_pixel_last     (slot_pixel_last),
        .slot_row_store      (slot_row_store),
        .slot_row_output     (slot_row_output),
        .slot_row_top        (slot_row_top),
        .slot_row_parity     (slot_row_parity),
        .bypass_pixel_valid  (bypass_pixel_valid),
        .bypass_line_start   (bypass_line_start),
        .bypass_field_start  (bypass_field_start),
        .bypass_field_end    (bypass_field_end)
    );

    // map filter, map region
    wrp_map_filter #(
        .H_TAPS (H_TAPS)
    ) u_map_filter (
        .clk_map           (clk_map),
        .core_rst_n        (core_rst_n),
        .lookup_stall      (lookup_stall),
        .front_clear       (front_clear),
        .settings_load     (settings_load),
        .set_hcoef         (set_hcoef),
        .set_gain          (set_gain),
        .slot_valid        (slot_valid),
        .slot_sample       (slot_sample),
        .slot_line_first   (slot_line_first),
        .slot_pad          (slot_pad),
        .slot_column_valid (slot_column_valid),
        .slot_column       (slot_column),
        .slot_column_last  (slot_column_last),
        .slot_pixel_valid  (slot_pixel_valid),
        .slot_pixel_first  (slot_pixel_first),
        .slot_pixel_last   (slot_pixel_last),
        .slot_row_store    (slot_row_store),
        .slot_row_output   (slot_row_output),
        .slot_row_top      (slot_row_top),
        .slot_row_parity   (slot_row_parity),
        .filt_valid        (filt_valid),
        .filt_line_start   (filt_line_start),
        .filt_field_start  (filt_field_start),
        .filt_field_end    (filt_field_end),
        .filt_sx           (filt_sx),
        .filt_sy           (filt_sy),
        .filt_dxx          (filt_dxx),
        .filt_dyx          (filt_dyx),
        .filt_dxy          (filt_dxy),
        .filt_dyy          (filt_dyy)
    );

    // address unit, lookup region
    wrp_addr u_addr (
        .clk_lookup         (clk_lookup),
        .core_rst_n         (core_rst_n),
        .lookup_stall       (lookup_stall),
        .front_clear        (front_clear),
        .settings_load      (settings_load),
        .set_src_width      (set_src_width),
        .set_src_height     (set_src_height),
        .set_level_t1       (set_level_t1),
        .set_level_t2       (set_level_t2),
        .bypass_active      (bypass_active),
        .bypass_pixel_valid (bypass_pixel_valid),
        .bypass_line_start  (bypass_line_start),
        .bypass_field_start (bypass_field_start),
        .bypass_field_end   (bypass_field_end),
        .filt_valid         (filt_valid),
        .filt_line_start    (filt_line_start),
        .filt_field_start   (filt_field_start),
        .filt_field_end     (filt_field_end),
        .filt_sx            (filt_sx),
        .filt_sy            (filt_sy),
        .filt_dxx           (filt_dxx),
        .filt_dyx           (filt_dyx),
        .filt_dxy           (filt_dxy),
        .filt_dyy           (filt_dyy),
        .pix_valid          (pix_valid),
        .pix_level          (pix_level),
        .pix_x0             (pix_x0),
        .pix_y0             (pix_y0),
        .pix_fx             (pix_fx),
        .pix_fy             (pix_fy),
        .pix_odd            (pix_odd),
        .pix_line_start     (pix_line_start),
        .pix_field_start    (pix_field_start),
        .pix_field_end      (pix_field_end)
    );

    // lookup, lookup region
    wrp_lookup u_lookup (
        .clk_lookup      (clk_lookup),
        .core_rst_n      (core_rst_n),
        .tags_invalidate (tags_invalidate),
        .field_drained   (field_drained),
        .front_clear     (front_clear),
        .pix_valid       (pix_valid),
        .pix_level       (pix_level),
        .pix_x0          (pix_x0),
        .pix_y0          (pix_y0),
        .pix_fx          (pix_fx),
        .pix_fy          (pix_fy),
        .pix_odd         (pix_odd),
        .pix_line_start  (pix_line_start),
        .pix_field_start (pix_field_start),
        .pix_field_end   (pix_field_end),
        .lookup_stall    (lookup_stall),
        .lookup_busy     (lookup_busy),
        .desc_valid      (desc_valid),
        .desc_data       (desc_data),
        .miss_push_count (miss_push_count),
        .miss_push_key   (miss_push_key),
        .miss_push_slot  (miss_push_slot),
        .ready_clear     (ready_clear),
        .miss_pop        (miss_pop),
        .fifo_pop        (fifo_pop),
        .release_vector  (release_vector)
    );

    // pixel fifo, lookup region writes and cache region reads
    wrp_pixel_fifo u_pixel_fifo (
        .clk_lookup       (clk_lookup),
        .clk_cache        (clk_cache),
        .core_rst_n       (core_rst_n),
        .core_vid_running (core_vid_running),
        .flush            (flush),
        .desc_valid       (desc_valid),
        .desc_data        (desc_data),
        .slot_ready       (slot_ready),
        .out_read_count   (out_read_count),
        .fifo_pop         (fifo_pop),
        .sample_valid     (sample_valid),
        .sample_discard   (sample_discard),
        .sample_data      (sample_data),
        .pixfifo_busy     (pixfifo_busy)
    );

    // fill, cache region
    wrp_fill u_fill (
        .clk_cache          (clk_cache),
        .core_rst_n         (core_rst_n),
        .settings_load      (settings_load),
        .set_level0_base    (set_level0_base),
        .set_level1_base    (set_level1_base),
        .set_level2_base    (set_level2_base),
        .miss_push_count    (miss_push_count),
        .miss_push_key      (miss_push_key),
        .miss_push_slot     (miss_push_slot),
        .ready_clear        (ready_clear),
        .miss_pop           (miss_pop),
        .slot_ready         (slot_ready),
        .fm_req_valid       (fm_req_valid),
        .fm_req_ready       (fm_req_ready),
        .fm_req_addr        (fm_req_addr),
        .fm_rsp_valid       (fm_rsp_valid),
        .fm_rsp_data        (fm_rsp_data),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_write_data    (bank_write_data),
        .fill_busy          (fill_busy),
        .spurious_beat      (spurious_beat),
        .fill_count         (fill_count)
    );

    // cache read, cache region
    wrp_cache u_cache (
        .clk_cache          (clk_cache),
        .core_rst_n         (core_rst_n),
        .sample_valid       (sample_valid),
        .sample_discard     (sample_discard),
        .sample_data        (sample_data),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_write_data    (bank_write_data),
        .quad_valid         (quad_valid),
        .quad_pixels        (quad_pixels),
        .quad_fx            (quad_fx),
        .quad_fy            (quad_fy),
        .quad_odd           (quad_odd),
        .quad_x0_odd        (quad_x0_odd),
        .quad_line_start    (quad_line_start),
        .quad_field_start   (quad_field_start),
        .quad_field_end     (quad_field_end),
        .quad_discard       (quad_discard),
        .release_vector     (release_vector),
        .cache_read_busy    (cache_read_busy)
    );

    // interpolator, output region
    wrp_interp u_interp (
        .clk_out           (clk_out),
        .core_rst_n        (core_rst_n),
        .quad_valid        (quad_valid),
        .quad_pixels       (quad_pixels),
        .quad_fx           (quad_fx),
        .quad_fy           (quad_fy),
        .quad_odd          (quad_odd),
        .quad_x0_odd       (quad_x0_odd),
        .quad_line_start   (quad_line_start),
        .quad_field_start  (quad_field_start),
        .quad_field_end    (quad_field_end),
        .quad_discard      (quad_discard),
        .blend_valid       (blend_valid),
        .blend_data        (blend_data),
        .blend_line_start  (blend_line_start),
        .blend_field_start (blend_field_start),
        .blend_field_end   (blend_field_end),
        .blend_discard     (blend_discard),
        .interp_busy       (interp_busy)
    );

    // output fifo, output region writes and clk_vid reads
    wrp_out u_out (
        .clk_out           (clk_out),
        .core_rst_n        (core_rst_n),
        .core_vid_running  (core_vid_running),
        .flush             (flush),
        .blend_valid       (blend_valid),
        .blend_data        (blend_data),
        .blend_line_start  (blend_line_start),
        .blend_field_start (blend_field_start),
        .blend_field_end   (blend_field_end),
        .blend_discard     (blend_discard),
        .interp_busy       (interp_busy),
        .blend_busy        (blend_busy),
        .out_field_written (out_field_written),
        .out_read_count    (out_read_count),
        .clk_vid           (clk_vid),
        .vid_rst_n         (vid_rst_n),
        .vid_core_running  (vid_core_running),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .out_line_start    (out_line_start),
        .out_field_start   (out_field_start)
    );

endmodule
