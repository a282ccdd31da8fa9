module wrp_map_read #(
    parameter H_TAPS = 5
) (
    input             clk_lookup,
    input             core_rst_n,
    input             core_vid_running,

    input      [5:0]  map_wr_gray_sync,
    input      [17:0] map_fifo_data,
    output     [5:0]  map_rd_gray,
    output     [4:0]  map_rd_addr,

    input             settings_load,
    input             set_bypass,
    input      [10:0] set_map_width,
    input      [10:0] set_map_height,

    input             transfer_done,
    input             flush,
    input             lookup_stall,
    input             pix_valid,
    input             pix_field_end,

    output            field_start_pending,
    output            bypass_active,
    output            front_busy,
    output            field_abandoned,
    output            front_clear,

    output reg        slot_valid,
    output reg [15:0] slot_sample,
    output reg        slot_line_first,
    output reg        slot_pad,
    output reg        slot_column_valid,
    output reg [10:0] slot_column,
    output reg        slot_column_last,
    output reg        slot_pixel_valid,
    output reg        slot_pixel_first,
    output reg        slot_pixel_last,
    output reg        slot_row_store,
    output reg        slot_row_output,
    output reg        slot_row_top,
    output reg        slot_row_parity,

    output            bypass_pixel_valid,
    output            bypass_line_start,
    output            bypass_field_start,
    output            bypass_field_end
);

    // Each line is followed by HALF + 1 pad slots. The filter uses them to replicate the last sample
    // and to close the last difference, and they also keep the line buffer writes of one row ahead of
    // the reads of the next row.
    localparam integer HALF_TAPS = (H_TAPS - 1) / 2;
    localparam [11:0] HALF = HALF_TAPS[11:0];

    wire advance = !lookup_stall;

    // settings copies
    reg        copy_bypass;
    reg [10:0] copy_width;
    reg [10:0] copy_height;
    reg [11:0] line_end_slot;
    reg [11:0] last_column_slot;

    // A zero size is taken as one, so that every field still ends with a last pixel.
    wire [10:0] load_width = (set_map_width == 11'd0) ? 11'd1 : set_map_width;
    wire [10:0] load_height = (set_map_height == 11'd0) ? 11'd1 : set_map_height;

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            copy_bypass      <= 1'b0;
            copy_width       <= 11'd1920;
            copy_height      <= 11'd540;
            line_end_slot    <= 12'd1920 + HALF;
            last_column_slot <= 12'd1919 + HALF;
        end else if (settings_load) begin
            copy_bypass      <= set_bypass;
            copy_width       <= load_width;
            copy_height      <= load_height;
            line_end_slot    <= {1'b0, load_width} + HALF;
            last_column_slot <= {1'b0, load_width} + HALF - 12'd1;
        end
    end

    // fifo read side and head register
    reg  [5:0]  read_pointer;
    reg  [5:0]  read_gray;
    reg         head_valid;
    reg  [17:0] head;
    wire        head_consume;

    wire        fifo_ready = core_vid_running && (read_gray != map_wr_gray_sync);
    wire        head_take = !head_valid || head_consume;
    wire        head_load = head_take && fifo_ready;
    wire [5:0]  read_pointer_next = read_pointer + 6'd1;

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_pointer <= 6'd0;
            read_gray    <= 6'd0;
            head_valid   <= 1'b0;
            head         <= 18'd0;
        end else if (!core_vid_running) begin
            read_pointer <= 6'd0;
            read_gray    <= 6'd0;
            head_valid   <= 1'b0;
        end else begin
            if (head_load) begin
                read_pointer <= read_pointer_next;
                read_gray    <= read_pointer_next ^ {1'b0, read_pointer_next[5:1]};
                head         <= map_fifo_data;
            end

            if (head_take)
                head_valid <= fifo_ready;
        end
    end

    // raster sequencing
    reg         running;
    reg         tail_wait;
    reg         field_open;
    reg         clear_pulse;
    reg         field_first;
    reg  [11:0] column;
    reg  [10:0] row;
    reg         row_store;
    reg         row_output;
    reg         row_top;
    reg         row_parity;

    wire        idle = !running && !tail_wait;
    wire        head_start = head_valid && head[17];
    wire        head_line = head_valid && head[16] && !head[17];
    wire        sample_slot = row_store && (column < {1'b0, copy_width});
    wire        early_start = sample_slot && head_start && !field_first;

    // A line start before the line is full completes the line with pad samples, and a head that is not a line
    // start where one is due is dropped, so a short or long map line disturbs only itself.
    wire        line_fill = sample_slot && (column != 12'd0) && head_line;
    wire        start_due = !row_store || !sample_slot || (column == 12'd0);
    wire        stray = running && !flush && head_valid && !head[16] && !head[17] && start_due;
    wire        slot_ready = !sample_slot || (head_valid && !early_start && !stray);
    wire        idle_drop = !running && head_valid && !flush && !head[17];
    wire        issue = running && advance && !flush && slot_ready;
    wire        line_end = (column == line_end_slot);
    wire        tail_end = issue && line_end && !row_store;
    wire        last_taken = pix_valid && pix_field_end && advance;
    wire        start_field = transfer_done && idle && head_start && !flush;
    wire [10:0] row_next = row + 11'd1;
    wire [10:0] column_offset = column[10:0] - HALF[10:0];

    wire        abandon_open = field_open && (flush || (running && advance && early_start));
    wire        abandon_idle = transfer_done && idle && !start_field;
    wire        abandon = abandon_open || abandon_idle;

    assign head_consume = (issue && sample_slot && !line_fill) || stray || idle_drop;

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            running     <= 1'b0;
            tail_wait   <= 1'b0;
            field_open  <= 1'b0;
            clear_pulse <= 1'b0;
            field_first <= 1'b0;
            column      <= 12'd0;
            row         <= 11'd0;
            row_store   <= 1'b1;
            row_output  <= 1'b0;
            row_top     <= 1'b0;
            row_parity  <= 1'b0;
        end else begin
            clear_pulse <= abandon;

            if (abandon_open) begin
                running    <= 1'b0;
                tail_wait  <= 1'b0;
                field_open <= 1'b0;
            end else if (start_field) begin
                running     <= 1'b1;
                field_open  <= 1'b1;
                field_first <= 1'b1;
                column      <= 12'd0;
                row         <= 11'd0;
                row_store   <= 1'b1;
                row_output  <= 1'b0;
                row_top     <= 1'b0;
                row_parity  <= 1'b0;
            end else begin
                if (issue) begin
                    field_first <= 1'b0;
                    if (line_end) begin
                        column     <= 12'd0;
                        row        <= row_next;
                        row_store  <= row_store && (row_next != copy_height);
                        row_output <= 1'b1;
                        row_top    <= !row_output;
                        row_parity <= !row_parity;
                    end else begin
                        column <= column + 12'd1;
                    end
                end

                if (tail_end) begin
                    running   <= 1'b0;
                    tail_wait <= 1'b1;
                end

                if (tail_wait && last_taken) begin
                    tail_wait  <= 1'b0;
                    field_open <= 1'b0;
                end
            end
        end
    end

    // slot register
    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            slot_valid        <= 1'b0;
            slot_sample       <= 16'd0;
            slot_line_first   <= 1'b0;
            slot_pad          <= 1'b0;
            slot_column_valid <= 1'b0;
            slot_column       <= 11'd0;
            slot_column_last  <= 1'b0;
            slot_pixel_valid  <= 1'b0;
            slot_pixel_first  <= 1'b0;
            slot_pixel_last   <= 1'b0;
            slot_row_store    <= 1'b0;
            slot_row_output   <= 1'b0;
            slot_row_top      <= 1'b0;
            slot_row_parity   <= 1'b0;
        end else if (abandon) begin
            slot_valid <= 1'b0;
        end else if (advance) begin
            slot_valid <= issue;
            if (issue) begin
                slot_sample       <= head[15:0];
                slot_line_first   <= (column == 12'd0);
                slot_pad          <= (column >= {1'b0, copy_width}) || line_fill;
                slot_column_valid <= (column >= HALF) && !line_end;
                slot_column       <= column_offset;
                slot_column_last  <= (column == last_column_slot);
                slot_pixel_valid  <= (column > HALF);
                slot_pixel_first  <= (column == HALF + 12'd1);
                slot_pixel_last   <= line_end;
                slot_row_store    <= row_store;
                slot_row_output   <= row_output;
                slot_row_top      <= row_top;
                slot_row_parity   <= row_parity;
            end
        end
    end

    // bypass pixels
    assign bypass_pixel_valid = slot_valid && slot_pixel_valid && slot_row_output && copy_bypass;
    assign bypass_line_start = slot_pixel_first;
    assign bypass_field_start = slot_pixel_first && slot_row_top;
    assign bypass_field_end = slot_pixel_last && !slot_row_store;

    assign map_rd_gray = read_gray;
    assign map_rd_addr = read_pointer[4:0];
    assign field_start_pending = idle && head_start && !flush;
    assign bypass_active = copy_bypass;
    assign front_busy = field_open || clear_pulse;
    assign field_abandoned = clear_pulse;
    assign front_clear = clear_pulse;

endmodule
