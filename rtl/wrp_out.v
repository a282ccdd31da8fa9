module wrp_out (
    input         clk_out,
    input         core_rst_n,
    input         core_vid_running,
    input         flush,

    input         blend_valid,
    input  [29:0] blend_data,
    input         blend_line_start,
    input         blend_field_start,
    input         blend_field_end,
    input         blend_discard,
    input         interp_busy,

    output        blend_busy,
    output        out_field_written,
    output [5:0]  out_read_count,

    input         clk_vid,
    input         vid_rst_n,
    input         vid_core_running,

    output        out_valid,
    output [29:0] out_data,
    output        out_line_start,
    output        out_field_start
);

    // storage, written on clk_out and read on clk_vid
    reg [31:0] storage [0:31];

    // write side
    reg  [5:0] write_pointer;
    reg  [5:0] write_gray;
    wire       write_enable = blend_valid & ~blend_discard & ~flush & core_vid_running;
    wire [5:0] write_next   = write_pointer + 6'd1;

    always @(posedge clk_out or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_pointer <= 6'd0;
            write_gray    <= 6'd0;
        end else if (!core_vid_running) begin
            write_pointer <= 6'd0;
            write_gray    <= 6'd0;
        end else if (write_enable) begin
            write_pointer <= write_next;
            write_gray    <= write_next ^ {1'b0, write_next[5:1]};
        end
    end

    always @(posedge clk_out) begin
        if (write_enable)
            storage[write_pointer[4:0]] <= {blend_field_start, blend_line_start, blend_data};
    end

    assign out_field_written = blend_valid & blend_field_end;
    assign blend_busy        = interp_busy | blend_valid;

    // write pointer into clk_vid
    wire [5:0] write_gray_vid;

    wrp_sync #(
        .WIDTH  (6),
        .STAGES (3)
    ) u_sync_write (
        .clk   (clk_vid),
        .rst_n (vid_rst_n),
        .d     (write_gray),
        .q     (write_gray_vid)
    );

    // read side
    reg  [5:0] read_pointer;
    reg  [5:0] read_gray;
    wire       pop       = vid_core_running & (read_gray != write_gray_vid);
    wire [5:0] read_next = read_pointer + 6'd1;

    always @(posedge clk_vid or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            read_pointer <= 6'd0;
            read_gray    <= 6'd0;
        end else if (!vid_core_running) begin
            read_pointer <= 6'd0;
            read_gray    <= 6'd0;
        end else if (pop) begin
            read_pointer <= read_next;
            read_gray    <= read_next ^ {1'b0, read_next[5:1]};
        end
    end

    // output register
    wire [31:0] read_entry = storage[read_pointer[4:0]];

    reg        output_valid;
    reg        output_line_start;
    reg        output_field_start;
    reg [29:0] output_data;

    always @(posedge clk_vid or negedge vid_rst_n) begin
        if (!vid_rst_n) begin
            output_valid       <= 1'b0;
            output_line_start  <= 1'b0;
            output_field_start <= 1'b0;
            output_data        <= 30'd0;
        end else begin
            output_valid       <= pop;
            output_line_start  <= pop & read_entry[30];
            output_field_start <= pop & read_entry[31];
            if (pop)
                output_data <= read_entry[29:0];
        end
    end

    assign out_valid       = output_valid;
    assign out_data        = output_data;
    assign out_line_start  = output_line_start;
    assign out_field_start = output_field_start;

    // read pointer into the core for the credit count
    wire [5:0] read_gray_core;

    wrp_sync #(
        .WIDTH  (6),
        .STAGES (3)
    ) u_sync_read (
        .clk   (clk_out),
        .rst_n (core_rst_n),
        .d     (read_gray),
        .q     (read_gray_core)
    );

    wire [5:0] read_binary_core;

    assign read_binary_core[5] = read_gray_core[5];

    genvar position;
    generate
        for (position = 0; position < 5; position = position + 1) begin : g_read_binary
            assign read_binary_core[position] = read_binary_core[position+1] ^ read_gray_core[position];
        end
    endgenerate

    // the clear acts after the synchronizer, which is safe because core_vid_running falls
    // no later than a pointer disturbed by the clk_vid reset leaves the third stage
    reg [5:0] read_count;

    always @(posedge clk_out or negedge core_rst_n) begin
        if (!core_rst_n)
            read_count <= 6'd0;
        else if (!core_vid_running)
            read_count <= 6'd0;
        else
            read_count <= read_binary_core;
    end

    assign out_read_count = read_count;

endmodule
