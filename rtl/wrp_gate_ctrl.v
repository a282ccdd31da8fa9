module wrp_gate_ctrl (
    input             clk_core,
    input             rst_core_n,
    input             rst_vid_n,
    input             rst_cfg_n,
    input             test_mode,

    output            core_rst_n,
    output            core_vid_running,

    input      [5:0]  map_wr_gray,
    input      [5:0]  map_rd_gray,
    output reg [5:0]  map_wr_gray_sync,
    input             overflow_toggle,

    input             field_start_pending,
    input             bypass_active,
    input             front_busy,
    input             field_abandoned,
    output reg        transfer_done,
    output reg        flush,

    input             lookup_busy,
    input             pixfifo_busy,
    input             fill_busy,
    input             cache_read_busy,
    input             blend_busy,
    input             spurious_beat,
    input             fm_rsp_valid,
    input      [31:0] fill_count,
    input             out_field_written,
    output reg        settings_load,
    output reg        tags_invalidate,
    output reg        field_drained,

    output reg        xfer_req,
    input             xfer_frozen,
    input             stat_req,
    input      [1:0]  stat_clear,
    output reg        stat_ack,
    output reg [66:0] stat_data,

    output reg        en_map,
    output reg        en_lookup,
    output reg        en_cache,
    output reg        en_out
);

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_REQUEST = 2'd1;
    localparam [1:0] STATE_LOAD    = 2'd2;
    localparam [1:0] STATE_RELEASE = 2'd3;

    wire        core_cfg_running;
    wire [5:0]  map_wr_gray_early;
    wire        overflow_toggle_sync;
    wire        frozen_sync;
    wire        stat_req_sync;

    reg  [1:0]  state;
    reg         field_active;
    reg         field_end_seen;
    reg         pipe_busy_last;
    reg         fill_busy_last;
    reg  [31:0] field_count;
    reg         overflow_toggle_last;
    reg  [1:0]  overflow_armed;
    reg         overflow_sticky;
    reg         spurious_sticky;
    reg         beat_seen;
    reg         cache_ran;

    // core reset
    wrp_reset_sync u_reset_sync_core (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    // foreign resets
    wrp_sync u_sync_vid_running (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (rst_vid_n),
        .q     (core_vid_running)
    );

    wrp_sync u_sync_cfg_running (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (rst_cfg_n),
        .q     (core_cfg_running)
    );

    // the third stage of the map write pointer is a plain register, so the second stage can wake the
    // lookup region one cycle before the map reader sees the new entry
    wrp_sync #(
        .WIDTH (6)
    ) u_sync_map_wr (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (map_wr_gray),
        .q     (map_wr_gray_early)
    );

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            map_wr_gray_sync <= 6'd0;
        else
            map_wr_gray_sync <= map_wr_gray_early;
    end

    wire map_fifo_waking = (map_wr_gray_early != map_rd_gray);

    // three stages, so that core_vid_running falls before a toggle cleared by a clk_vid reset arrives
    wrp_sync #(
        .STAGES (3)
    ) u_sync_overflow (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_toggle_sync)
    );

    // handshakes with the register side
    wrp_sync u_sync_xfer_frozen (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (xfer_frozen),
        .q     (frozen_sync)
    );

    wrp_sync u_sync_stat_req (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (stat_req),
        .q     (stat_req_sync)
    );

    // activity
    wire pipe_busy = front_busy || lookup_busy || pixfifo_busy || cache_read_busy || blend_busy;
    wire read_busy = cache_read_busy || blend_busy;
    // The release state is left out, so that a bypassed field does not clock the map region.
    wire transfer = (state == STATE_REQUEST) || (state == STATE_LOAD);

    // busy flags of neighbouring regions can dip for a cycle at a hand-off, so a drain must be seen
    // on two consecutive cycles
    wire pipe_quiet = !pipe_busy && !pipe_busy_last;
    wire all_quiet = pipe_quiet && !fill_busy && !fill_busy_last;

    wire transfer_start = (state == STATE_IDLE) && field_start_pending && !field_active && !flush && core_vid_running;
    wire sample_release = (state == STATE_LOAD);
    wire drained = field_active && field_end_seen && all_quiet;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pipe_busy_last <= 1'b1;
            fill_busy_last <= 1'b1;
        end else begin
            pipe_busy_last <= pipe_busy;
            fill_busy_last <= fill_busy;
        end
    end

    // settings transfer
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state           <= STATE_IDLE;
            xfer_req        <= 1'b0;
            settings_load   <= 1'b0;
            tags_invalidate <= 1'b0;
            transfer_done   <= 1'b0;
        end else begin
            settings_load   <= 1'b0;
            tags_invalidate <= 1'b0;
            transfer_done   <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (transfer_start) begin
                        state    <= STATE_REQUEST;
                        xfer_req <= 1'b1;
                    end
                end
                // tags are invalidated in every transfer, the copies only while clk_cfg runs
                STATE_REQUEST: begin
                    if (!core_cfg_running || frozen_sync) begin
                        state           <= STATE_LOAD;
                        settings_load   <= core_cfg_running;
                        tags_invalidate <= 1'b1;
                    end
                end
                // The first sample is released once the copies are loaded and the handshake returns behind
                // it, because the map FIFO cannot hold the samples of both clk_cfg crossings.
                STATE_LOAD: begin
                    state         <= STATE_RELEASE;
                    xfer_req      <= 1'b0;
                    transfer_done <= 1'b1;
                end
                default: begin
                    if (!frozen_sync)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    // field tracking
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            field_active   <= 1'b0;
            field_end_seen <= 1'b0;
            field_drained  <= 1'b0;
            field_count    <= 32'd0;
        end else begin
            field_drained <= drained;

            if (sample_release)
                field_active <= 1'b1;
            else if (drained)
                field_active <= 1'b0;

            if (transfer_start)
                field_end_seen <= 1'b0;
            else if ((transfer || field_active) && (out_field_written || field_abandoned || !core_vid_running))
                field_end_seen <= 1'b1;

            if (drained)
                field_count <= field_count + 32'd1;
        end
    end

    // flush after a clk_vid reset
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            flush <= 1'b0;
        else
            flush <= !core_vid_running || (flush && !pipe_quiet);
    end

    // spurious beats
    // The fill checks only beats taken at cache region edges, so a beat at any other edge is recorded here.
    // The fill's pulse counts only after a cache edge because it holds while the region is stopped, and the
    // region runs again after a beat it took so that the beat is checked.
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            beat_seen <= 1'b0;
            cache_ran <= 1'b0;
        end else begin
            beat_seen <= fm_rsp_valid;
            cache_ran <= en_cache;
        end
    end

    wire beat_held = beat_seen && cache_ran;
    wire spurious_event = cache_ran ? spurious_beat : beat_seen;

    // sticky status
    wire stat_take = stat_req_sync && !stat_ack && core_cfg_running;
    wire overflow_event = overflow_armed[1] && core_vid_running && (overflow_toggle_sync != overflow_toggle_last);

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            overflow_toggle_last <= 1'b0;
            overflow_armed       <= 2'b00;
            overflow_sticky      <= 1'b0;
            spurious_sticky      <= 1'b0;
        end else begin
            overflow_toggle_last <= overflow_toggle_sync;
            overflow_armed       <= {overflow_armed[0], core_vid_running};
            overflow_sticky      <= overflow_event || (overflow_sticky && !(stat_take && stat_clear[0]));
            spurious_sticky      <= spurious_event || (spurious_sticky && !(stat_take && stat_clear[1]));
        end
    end

    // status handshake
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stat_ack  <= 1'b0;
            stat_data <= 67'd0;
        end else begin
            if (!core_cfg_running)
                stat_ack <= 1'b0;
            else if (stat_take)
                stat_ack <= 1'b1;
            else if (!stat_req_sync)
                stat_ack <= 1'b0;

            if (stat_take)
                stat_data <= {field_active, spurious_sticky, overflow_sticky, field_count, fill_count};
        end
    end

    // gate enables
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            en_map    <= 1'b0;
            en_lookup <= 1'b0;
            en_cache  <= 1'b0;
            en_out    <= 1'b0;
        end else begin
            en_map    <= transfer || ((field_active || front_busy) && !bypass_active);
            en_lookup <= transfer || field_active || map_fifo_waking || front_busy || lookup_busy || flush;
            en_cache  <= transfer || field_active || lookup_busy || pixfifo_busy || fill_busy || read_busy || flush || beat_held;
            en_out    <= transfer || field_active || pixfifo_busy || read_busy || flush;
        end
    end

endmodule
