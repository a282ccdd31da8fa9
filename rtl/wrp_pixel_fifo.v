module wrp_pixel_fifo (
    input             clk_lookup,
    input             clk_cache,
    input             core_rst_n,
    input             core_vid_running,
    input             flush,
    input             desc_valid,
    input      [63:0] desc_data,
    input      [31:0] slot_ready,
    input      [5:0]  out_read_count,
    output reg        fifo_pop,
    output reg        sample_valid,
    output reg        sample_discard,
    output reg [39:0] sample_data,
    output            pixfifo_busy
);

    // write side, lookup region
    reg [8:0] write_pointer;

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n)
            write_pointer <= 9'd0;
        else if (desc_valid)
            write_pointer <= write_pointer + 9'd1;
    end

    // read side, cache region
    reg  [8:0]  read_pointer;
    reg         read_pending;
    reg         head_valid;
    reg  [39:0] head_data;
    reg         skid_valid;
    reg  [39:0] skid_data;
    reg  [5:0]  kept_pop_count;
    wire [31:0] low_read_data;
    wire [31:0] high_read_data;
    wire [39:0] read_word = {high_read_data[7:0], low_read_data};
    wire [23:0] unused_high_read_data = high_read_data[31:8];

    // the word at write_pointer is written at this edge, so it is never available to a read issued now
    wire       available = (write_pointer != read_pointer);
    wire [5:0] credit_used = kept_pop_count - out_read_count;
    wire       credit_ok = (credit_used < 6'd32);
    wire       head_ready = slot_ready[head_data[4:0]] && slot_ready[head_data[9:5]]
                            && slot_ready[head_data[14:10]] && slot_ready[head_data[19:15]];
    wire       pop = head_valid && head_ready && (credit_ok || flush);
    wire [1:0] held = {1'b0, head_valid} + {1'b0, skid_valid} + {1'b0, read_pending};
    wire       issue = available && ((held < 2'd2) || ((held == 2'd2) && pop));

    wrp_sram_256x32 u_pixel_fifo0 (
        .clk           (clk_cache),
        .write_enable  (desc_valid),
        .write_address (write_pointer[7:0]),
        .write_data    (desc_data[31:0]),
        .read_enable   (issue),
        .read_address  (read_pointer[7:0]),
        .read_data     (low_read_data)
    );

    wrp_sram_256x32 u_pixel_fifo1 (
        .clk           (clk_cache),
        .write_enable  (desc_valid),
        .write_address (write_pointer[7:0]),
        .write_data    (desc_data[63:32]),
        .read_enable   (issue),
        .read_address  (read_pointer[7:0]),
        .read_data     (high_read_data)
    );

    // head and skid registers behind the macro read
    always @(posedge clk_cache or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_pointer <= 9'd0;
            read_pending <= 1'b0;
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            read_pending <= issue;
            if (issue)
                read_pointer <= read_pointer + 9'd1;
            if (pop || !head_valid)
                head_valid <= skid_valid || read_pending;
            if (pop || !head_valid)
                skid_valid <= 1'b0;
            else if (read_pending)
                skid_valid <= 1'b1;
        end
    end

    always @(posedge clk_cache) begin
        if ((pop || !head_valid) && skid_valid)
            head_data <= skid_data;
        else if ((pop || !head_valid) && read_pending)
            head_data <= read_word;
        if (head_valid && !pop && read_pending)
            skid_data <= read_word;
    end

    // sampling-address register
    always @(posedge clk_cache or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fifo_pop <= 1'b0;
            sample_valid <= 1'b0;
            sample_discard <= 1'b0;
            kept_pop_count <= 6'd0;
        end else begin
            fifo_pop <= pop;
            sample_valid <= pop;
            if (pop)
                sample_discard <= flush;
            if (!core_vid_running)
                kept_pop_count <= 6'd0;
            else if (pop && !flush)
                kept_pop_count <= kept_pop_count + 6'd1;
        end
    end

    always @(posedge clk_cache) begin
        if (pop)
            sample_data <= head_data;
    end

    assign pixfifo_busy = available || read_pending || head_valid || skid_valid;

    always @(posedge clk_cache) begin
        if (desc_valid && issue)
            assert (write_pointer[7:0] != read_pointer[7:0]);
    end

endmodule
