module wrp_map_in (
    input         clk_vid,
    input         vid_rst_n,
    input         vid_core_running,

    input  [15:0] map_data,
    input         map_valid,
    input         map_line_start,
    input         map_field_start,

    input  [5:0]  map_rd_gray,
    input  [4:0]  map_rd_addr,
    output [5:0]  map_wr_gray,
    output [17:0] map_fifo_data,
    output        overflow_toggle
);

    reg        in_valid;
    reg        in_line_start;
    reg        in_field_start;
    reg [15:0] in_data;

    reg [5:0]  write_pointer;
    reg [5:0]  write_gray;
    reg        waiting;
    reg        overflow_flag;
    reg [1:0]  sync_started;
    reg        core_was_running;

    reg [17:0] storage [0:31];

    wire [5:0] read_gray_sync;

    // port registers
    always @(posedge clk_vid or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            in_valid       <= 1'b0;
            in_line_start  <= 1'b0;
            in_field_start <= 1'b0;
            in_data        <= 16'd0;
        end else begin
            in_valid       <= map_valid;
            in_line_start  <= map_line_start;
            in_field_start <= map_field_start;
            in_data        <= map_data;
        end
    end

    // read pointer from the core
    wrp_sync #(
        .WIDTH  (6),
        .STAGES (3)
    ) u_sync_read_gray (
        .clk   (clk_vid),
        .rst_n (vid_rst_n),
        .d     (map_rd_gray),
        .q     (read_gray_sync)
    );

    // A sample is taken only if the core was also running at the edge that registered it. In the first two
    // edges after a clk_vid reset the synchronizer still shows its reset value, so that value is not used.
    always @(posedge clk_vid or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            sync_started     <= 2'b00;
            core_was_running <= 1'b0;
        end else begin
            sync_started     <= {sync_started[0], 1'b1};
            core_was_running <= vid_core_running || !sync_started[1];
        end
    end

    // write side
    wire       full = (write_gray == {~read_gray_sync[5:4], read_gray_sync[3:0]});
    wire       offered = in_valid && vid_core_running && core_was_running && (!waiting || in_field_start);
    wire       accept = offered && !full;
    wire       overflow = offered && full;
    wire [5:0] write_pointer_next = write_pointer + 6'd1;

    always @(posedge clk_vid or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            write_pointer <= 6'd0;
            write_gray    <= 6'd0;
            waiting       <= 1'b1;
            overflow_flag <= 1'b0;
        end else if (!vid_core_running) begin
            write_pointer <= 6'd0;
            write_gray    <= 6'd0;
            waiting       <= 1'b1;
        end else begin
            if (accept) begin
                write_pointer <= write_pointer_next;
                write_gray    <= write_pointer_next ^ {1'b0, write_pointer_next[5:1]};
            end

            if (overflow)
                waiting <= 1'b1;
            else if (accept && in_field_start)
                waiting <= 1'b0;

            if (overflow)
                overflow_flag <= !overflow_flag;
        end
    end

    // storage
    always @(posedge clk_vid) begin
        if (accept)
            storage[write_pointer[4:0]] <= {in_field_start, in_line_start, in_data};
    end

    assign map_fifo_data = storage[map_rd_addr];
    assign map_wr_gray = write_gray;
    assign overflow_toggle = overflow_flag;

endmodule
