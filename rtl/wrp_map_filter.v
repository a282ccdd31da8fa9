module wrp_map_filter #(
    parameter H_TAPS = 5
) (
    input                     clk_map,
    input                     core_rst_n,
    input                     lookup_stall,
    input                     front_clear,

    input                     settings_load,
    input  [8*H_TAPS-1:0]     set_hcoef,
    input  [7:0]              set_gain,

    input                     slot_valid,
    input  [15:0]             slot_sample,
    input                     slot_line_first,
    input                     slot_pad,
    input                     slot_column_valid,
    input  [10:0]             slot_column,
    input                     slot_column_last,
    input                     slot_pixel_valid,
    input                     slot_pixel_first,
    input                     slot_pixel_last,
    input                     slot_row_store,
    input                     slot_row_output,
    input                     slot_row_top,
    input                     slot_row_parity,

    output reg                filt_valid,
    output reg                filt_line_start,
    output reg                filt_field_start,
    output reg                filt_field_end,
    output reg signed [15:0]  filt_sx,
    output reg signed [15:0]  filt_sy,
    output reg signed [16:0]  filt_dxx,
    output reg signed [16:0]  filt_dyx,
    output reg signed [16:0]  filt_dxy,
    output reg signed [16:0]  filt_dyy
);

    localparam HALF = (H_TAPS - 1) / 2;

    wire advance = !lookup_stall;

    integer tap;
    integer term;

    // settings copies
    reg [8*H_TAPS-1:0] coef;
    reg [7:0]          gain;

    always @(posedge clk_map or negedge core_rst_n) begin
        if (!core_rst_n) begin
            coef <= {{8*H_TAPS-8{1'b0}}, 8'd64} << (8*HALF);
            gain <= 8'h10;
        end else if (settings_load) begin
            coef <= set_hcoef;
            gain <= set_gain;
        end
    end

    // stage 1: tap window, oldest sample in the low byte
    reg [8*H_TAPS-1:0] window_x;
    reg [8*H_TAPS-1:0] window_y;
    reg                s1_valid;
    reg                s1_column_valid;
    reg [10:0]         s1_column;
    reg                s1_column_last;
    reg                s1_pixel_valid;
    reg                s1_pixel_first;
    reg                s1_pixel_last;
    reg                s1_row_store;
    reg                s1_row_output;
    reg                s1_row_top;
    reg                s1_row_parity;

    wire [7:0] newest_x = slot_pad ? window_x[8*H_TAPS-1 -: 8] : slot_sample[7:0];
    wire [7:0] newest_y = slot_pad ? window_y[8*H_TAPS-1 -: 8] : slot_sample[15:8];

    always @(posedge clk_map or negedge core_rst_n) begin
        if (!core_rst_n) begin
            window_x <= {8*H_TAPS{1'b0}};
            window_y <= {8*H_TAPS{1'b0}};
        end else if (advance && slot_valid) begin
            if (slot_line_first) begin
                window_x <= {H_TAPS{slot_sample[7:0]}};
                window_y <= {H_TAPS{slot_sample[15:8]}};
            end else begin
                window_x <= {newest_x, window_x[8*H_TAPS-1:8]};
                window_y <= {newest_y, window_y[8*H_TAPS-1:8]};
            end
        end
    end

    always @(posedge clk_map or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s1_valid        <= 1'b0;
            s1_column_valid <= 1'b0;
            s1_column       <= 11'd0;
            s1_column_last  <= 1'b0;
            s1_pixel_valid  <= 1'b0;
            s1_pixel_first  <= 1'b0;
            s1_pixel_last   <= 1'b0;
            s1_row_store    <= 1'b0;
            s1_row_output   <= 1'b0;
            s1_row_top      <= 1'b0;
            s1_row_parity   <= 1'b0;
        end else if (front_clear) begin
            s1_valid <= 1'b0;
        end else if (advance) begin
            s1_valid        <= slot_valid;
            s1_column_valid <= slot_column_valid;
            s1_column       <= slot_column;
            s1_column_last  <= slot_column_last;
            s1_pixel_valid  <= slot_pixel_valid;
            s1_pixel_first  <= slot_pixel_first;
            s1_pixel_last   <= slot_pixel_last;
            s1_row_store    <= slot_row_store;
            s1_row_output   <= slot_row_output;
            s1_row_top      <= slot_row_top;
            s1_row_parity   <= slot_row_parity;
        end
    end

    // stage 2: tap products and line buffer read address
    reg [16*H_TAPS-1:0] product_x;
    reg [16*H_TAPS-1:0] product_y;
    reg                 s2_valid;
    reg                 s2_column_valid;
    reg [10:0]          s2_column;
    reg                 s2_column_last;
    reg                 s2_pixel_valid;
    reg                 s2_pixel_first;
    reg                 s2_pixel_last;
    reg                 s2_row_store;
    reg                 s2_row_output;
    reg                 s2_row_top;
    reg                 s2_row_parity;
    reg                 s2_read_a;
    reg                 s2_read_b;

    reg [16*H_TAPS-1:0] product_x_next;
    reg [16*H_TAPS-1:0] product_y_next;

    always @* begin
        for (tap = 0; tap < H_TAPS; tap = tap + 1) begin
            product_x_next[16*tap +: 16] = $signed(coef[8*tap +: 8]) * $signed(window_x[8*tap +: 8]);
            product_y_next[16*tap +: 16] = $signed(coef[8*tap +: 8]) * $signed(window_y[8*tap +: 8]);
        end
    end

    // Row slot (row & 1) holds the previous row, the other slot the current one. The top output row
    // reads only the current row.
    wire read_previous = s1_valid && s1_column_valid && s1_row_output && !s1_row_top;
    wire read_current = s1_valid && s1_column_valid && s1_row_output;

    always @(posedge clk_map or negedge core_rst_n) begin
        if (!core_rst_n) begin
            product_x       <= {16*H_TAPS{1'b0}};
            product_y       <= {16*H_TAPS{1'b0}};
            s2_valid        <= 1'b0;
            s2_column_valid <= 1'b0;
            s2_column       <= 11'd0;
            s2_column_last  <= 1'b0;
            s2_pixel_valid  <= 1'b0;
            s2_pixel_first  <= 1'b0;
            s2_pixel_last   <= 1'b0;
            s2_row_store    <= 1'b0;
            s2_row_output   <= 1'b0;
            s2_row_top      <= 1'b0;
            s2_row_parity   <= 1'b0;
            s2_read_a       <= 1'b0;
            s2_read_b       <= 1'b0;
        end else if (front_clear) begin
            s2_valid  <= 1'b0;
            s2_read_a <= 1'b0;
            s2_read_b <= 1'b0;
        end else if (advance) begin
            product_x       <= product_x_next;
            product_y       <= product_y_next;
            s2_valid        <= s1_valid;
            s2_column_valid <= s1_column_valid;
            s2_column       <= s1_column;
            s2_column_last  <= s1_column_last;
            s2_pixel_valid  <= s1_pixel_valid;
            s2_pixel_first  <= s1_pixel_first;
            s2_pixel_last   <= s1_pixel_last;
            s2_row_store    <= s1_row_store;
            s2_row_output   <= s1_row_output;
            s2_row_top      <= s1_row_top;
            s2_row_parity   <= s1_row_parity;
            s2_read_a       <= s1_row_parity ? read_current : read_previous;
            s2_read_b       <= s1_row_parity ? read_previous : read_current;
        end
    end

    // line buffers
    wire        s2_read_high = s2_column[10];
    wire [8:0]  read_address = s2_column[9:1];
    wire [31:0] buffer_data0;
    wire [31:0] buffer_data1;
    wire [31:0] buffer_data2;
    wire [31:0] buffer_data3;

    reg  [3:0]  write_enable;
    reg  [8:0]  write_address;
    reg  [31:0] write_data;

    wrp_sram_512x32 u_line_buf0 (
        .clk           (clk_map),
        .write_enable  (write_enable[0]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (s2_read_a && !s2_read_high),
        .read_address  (read_address),
        .read_data     (buffer_data0)
    );

    wrp_sram_512x32 u_line_buf1 (
        .clk           (clk_map),
        .write_enable  (write_enable[1]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (s2_read_a && s2_read_high),
        .read_address  (read_address),
        .read_data     (buffer_data1)
    );

    wrp_sram_512x32 u_line_buf2 (
        .clk           (clk_map),
        .write_enable  (write_enable[2]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (s2_read_b && !s2_read_high),
        .read_address  (read_address),
        .read_data     (buffer_data2)
    );

    wrp_sram_512x32 u_line_buf3 (
        .clk           (clk_map),
        .write_enable  (write_enable[3]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (s2_read_b && s2_read_high),
        .read_address  (read_address),
        .read_data     (buffer_data3)
    );

    // stage 3: rounded tap sums, read in flight
    reg signed [11:0] s3_scaled_x;
    reg signed [11:0] s3_scaled_y;
    reg               s3_valid;
    reg               s3_column_valid;
    reg [10:0]        s3_column;
    reg               s3_column_last;
    reg               s3_pixel_valid;
    reg               s3_pixel_first;
    reg               s3_pixel_last;
    reg               s3_row_store;
    reg               s3_row_output;
    reg               s3_row_top;
    reg               s3_row_parity;
    reg               s3_read_a;
    reg               s3_read_b;
    reg               s3_read_high;

    reg signed [17:0] sum_x_next;
    reg signed [17:0] sum_y_next;

    always @* begin
        sum_x_next = 18'sd32;
        sum_y_next = 18'sd32;
        for (term = 0; term < H_TAPS; term = term + 1) begin
            sum_x_next = sum_x_next + {{2{product_x[16*term+15]}}, product_x[16*term +: 16]};
            sum_y_next = sum_y_next + {{2{product_y[16*term+15]}}, product_y[16*term +: 16]};
        end
    end

    always @(posedge clk_map or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s3_scaled_x     <= 12'sd0;
            s3_scaled_y     <= 12'sd0;
            s3_valid        <= 1'b0;
            s3_column_valid <= 1'b0;
            s3_column       <= 11'd0;
            s3_column_last  <= 1'b0;
            s3_pixel_valid  <= 1'b0;
            s3_pixel_first  <= 1'b0;
            s3_pixel_last   <= 1'b0;
            s3_row_store    <= 1'b0;
            s3_row_output   <= 1'b0;
            s3_row_top      <= 1'b0;
            s3_row_parity   <= 1'b0;
            s3_read_a       <= 1'b0;
            s3_read_b       <= 1'b0;
            s3_read_high    <= 1'b0;
        end else if (front_clear) begin
            s3_valid  <= 1'b0;
            s3_read_a <= 1'b0;
            s3_read_b <= 1'b0;
        end else if (advance) begin
            s3_scaled_x     <= sum_x_next[17:6];
            s3_scaled_y     <= sum_y_next[17:6];
            s3_valid        <= s2_valid;
            s3_column_valid <= s2_column_valid;
            s3_column       <= s2_column;
            s3_column_last  <= s2_column_last;
            s3_pixel_valid  <= s2_pixel_valid;
            s3_pixel_first  <= s2_pixel_first;
            s3_pixel_last   <= s2_pixel_last;
            s3_row_store    <= s2_row_store;
            s3_row_output   <= s2_row_output;
            s3_row_top      <= s2_row_top;
            s3_row_parity   <= s2_row_parity;
            s3_read_a       <= s2_read_a;
            s3_read_b       <= s2_read_b;
            s3_read_high    <= s2_read_high;
        end
    end

    // The buffers latch the stage 2 address at every edge, so a read repeats while the front is stalled.
    // Data for the slot in stage 3 is valid only in the cycle after it entered, so a stall in that cycle
    // parks the words in the hold registers.
    reg         read_fresh;
    reg  [31:0] hold_a;
    reg  [31:0] hold_b;

    wire [31:0] buffer_a = s3_read_high ? buffer_data1 : buffer_data0;
    wire [31:0] buffer_b = s3_read_high ? buffer_data3 : buffer_data2;
    wire [31:0] word_a = !s3_read_a ? 32'd0 : read_fresh ? buffer_a : hold_a;
    wire [31:0] word_b = !s3_read_b ? 32'd0 : read_fresh ? buffer_b : hold_b;

    always @(posedge clk_map or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_fresh <= 1'b0;
            hold_a     <= 32'd0;
            hold_b     <= 32'd0;
        end else begin
            read_fresh <= advance;
            if (!advance && read_fresh) begin
                hold_a <= word_a;
                hold_b <= word_b;
            end
        end
    end

    // stage 4: saturated horizontal result, stored words
    wire               fits_x = (s3_scaled_x[11:7] == {5{s3_scaled_x[7]}});
    wire               fits_y = (s3_scaled_y[11:7] == {5{s3_scaled_y[7]}});
    wire [7:0]         horizontal_x = fits_x ? s3_scaled_x[7:0] : (s3_scaled_x[11] ? 8'h80 : 8'h7f);
    wire [7:0]         horizontal_y = fits_y ? s3_scaled_y[7:0] : (s3_scaled_y[11] ? 8'h80 : 8'h7f);
    wire [15:0]        horizontal = {horizontal_y, horizontal_x};

    reg  [15:0] s4_horizontal;
    reg  [31:0] s4_word_a;
    reg  [31:0] s4_word_b;
    reg         s4_valid;
    reg         s4_column_valid;
    reg         s4_column_odd;
    reg         s4_pixel_valid;
    reg         s4_pixel_first;
    reg         s4_pixel_last;
    reg         s4_row_store;
    reg         s4_row_output;
    reg         s4_row_top;
    reg         s4_row_parity;

    always @(posedge clk_map or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s4_horizontal   <= 16'd0;
            s4_word_a       <= 32'd0;
            s4_word_b       <= 32'd0;
            s4_valid        <= 1'b0;
            s4_column_valid <= 1'b0;
            s4_column_odd   <= 1'b0;
            s4_pixel_valid  <= 1'b0;
            s4_pixel_first  <= 1'b0;
            s4_pixel_last   <= 1'b0;
            s4_row_store    <= 1'b0;
            s4_row_output   <= 1'b0;
            s4_row_top      <= 1'b0;
            s4_row_parity   <= 1'b0;
        end else if (front_clear) begin
            s4_valid <= 1'b0;
        end else if (advance) begin
            s4_horizontal   <= horizontal;
            s4_word_a       <= word_a;
            s4_word_b       <= word_b;
            s4_valid        <= s3_valid;
            s4_column_valid <= s3_column_valid;
            s4_column_odd   <= s3_column[0];
            s4_pixel_valid  <= s3_pixel_valid;
            s4_pixel_first  <= s3_pixel_first;
            s4_pixel_last   <= s3_pixel_last;
            s4_row_store    <= s3_row_store;
            s4_row_output   <= s3_row_output;
            s4_row_top      <= s3_row_top;
            s4_row_parity   <= s3_row_parity;
        end
    end

    // Line buffer write, two columns per word. write_enable is high for exactly one cycle after the
    // column enters stage 4, so a stall never repeats a write. The next row reads the word at the
    // earliest three edges later, because each line ends with at least two pad slots.
    reg [15:0] even_sample;

    wire       store_column = advance && s3_valid && s3_column_valid && s3_row_store;
    wire       store_word = store_column && (s3_column[0] || s3_column_last);
    wire [1:0] store_buffer = {s3_row_parity, s3_column[10]};

    always @(posedge clk_map or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_enable  <= 4'd0;
            write_address <= 9'd0;
            write_data    <= 32'd0;
            even_sample   <= 16'd0;
        end else begin
            write_enable[0] <= store_word && (store_buffer == 2'd0);
            write_enable[1] <= store_word && (store_buffer == 2'd1);
            write_enable[2] <= store_word && (store_buffer == 2'd2);
            write_enable[3] <= store_word && (store_buffer == 2'd3);
            if (store_word) begin
                write_address <= s3_column[9:1];
                write_data    <= {horizontal, s3_column[0] ? even_sample : horizontal};
            end
            if (store_column && !s3_column[0])
                even_sample <= horizontal;
        end
    end

    // stage 5: previous, current and next rows of the column
    wire [15:0] sample_a = s4_column_odd ? s4_word_a[31:16] : s4_word_a[15:0];
    wire [15:0] sample_b = s4_column_odd ? s4_word_b[31:16] : s4_word_b[15:0];
    wire [15:0] current_row = s4_row_parity ? sample_a : sample_b;
    wire [15:0] previous_row = s4_row_top ? current_row : (s4_row_parity ? sample_b : sample_a);
    wire [15:0] next_row = s4_row_store ? s4_horizontal : current_row;

    reg  [15:0] s5_previous;
    reg  [15:0] s5_current;
    reg  [15:0] s5_next;
    reg         s5_valid;
    reg         s5_column_valid;
    reg         s5_pixel_valid;
    reg         s5_pixel_first;
    reg         s5_pixel_last;
    reg         s5_row_store;
    reg         s5_row_output;
    reg         s5_row_top;

    always @(posedge clk_map or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s5_previous     <= 16'd0;
            s5_current      <= 16'd0;
            s5_next         <= 16'd0;
            s5_valid        <= 1'b0;
            s5_column_valid <= 1'b0;
            s5_pixel_valid  <= 1'b0;
            s5_pixel_first  <= 1'b0;
            s5_pixel_last   <= 1'b0;
            s5_row_store    <= 1'b0;
            s5_row_output   <= 1'b0;
            s5_row_top      <= 1'b0;
        end else if (front_clear) begin
            s5_valid <= 1'b0;
        end else if (advance) begin
            s5_previous     <= previous_row;
            s5_current      <= current_row;
            s5_next         <= next_row;
            s5_valid        <= s4_valid;
            s5_column_valid <= s4_column_valid;
            s5_pixel_valid  <= s4_pixel_valid;
            s5_pixel_first  <= s4_pixel_first;
            s5_pixel_last   <= s4_pixel_last;
            s5_row_store    <= s4_row_store;
            s5_row_output   <= s4_row_output;
            s5_row_top      <= s4_row_top;
        end
    end

    // stage 6: vertical (1, 2, 1) / 4 and row difference
    wire signed [9:0] vertical_sum_x = {{2{s5_previous[7]}}, s5_previous[7:0]}
                                      + {s5_current[7], s5_current[7:0], 1'b0}
                                      + {{2{s5_next[7]}}, s5_next[7:0]}
                                      + 10'sd2;
    wire signed [9:0] vertical_sum_y = {{2{s5_previous[15]}}, s5_previous[15:8]}
                                      + {s5_current[15], s5_current[15:8], 1'b0}
                                      + {{2{s5_next[15]}}, s5_next[15:8]}
                                      + 10'sd2;
    wire signed [8:0]  row_difference_x = {s5_next[7], s5_next[7:0]} - {s5_previous[7], s5_previous[7:0]};
    wire signed [8:0]  row_difference_y = {s5_next[15], s5_next[15:8]} - {s5_previous[15], s5_previous[15:8]};

    reg signed [7:0] s6_vertical_x;
    reg signed [7:0] s6_vertical_y;
    reg signed [8:0] s6_difference_x;
    reg signed [8:0] s6_difference_y;
    reg              s6_valid;
    reg              s6_column_valid;
    reg              s6_pixel_valid;
    reg              s6_pixel_first;
    reg              s6_pixel_last;
    reg              s6_row_store;
    reg              s6_row_output;
    reg              s6_row_top;

    always @(posedge clk_map or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s6_vertical_x   <= 8'sd0;
            s6_vertical_y   <= 8'sd0;
            s6_difference_x <= 9'sd0;
            s6_difference_y <= 9'sd0;
            s6_valid        <= 1'b0;
            s6_column_valid <= 1'b0;
            s6_pixel_valid  <= 1'b0;
            s6_pixel_first  <= 1'b0;
            s6_pixel_last   <= 1'b0;
            s6_row_store    <= 1'b0;
            s6_row_output   <= 1'b0;
            s6_row_top      <= 1'b0;
        end else if (front_clear) begin
            s6_valid <= 1'b0;
        end else if (advance) begin
            s6_vertical_x   <= vertical_sum_x[9:2];
            s6_vertical_y   <= vertical_sum_y[9:2];
            s6_difference_x <= row_difference_x;
            s6_difference_y <= row_difference_y;
            s6_valid        <= s5_valid;
            s6_column_valid <= s5_column_valid;
            s6_pixel_valid  <= s5_pixel_valid;
            s6_pixel_first  <= s5_pixel_first;
            s6_pixel_last   <= s5_pixel_last;
            s6_row_store    <= s5_row_store;
            s6_row_output   <= s5_row_output;
            s6_row_top      <= s5_row_top;
        end
    end

    // stage 7: gain
    wire signed [8:0]  gain_signed = {1'b0, gain};
    wire signed [15:0] scaled_sx = s6_vertical_x * gain_signed;
    wire signed [15:0] scaled_sy = s6_vertical_y * gain_signed;
    wire signed [16:0] scaled_dxy = s6_difference_x * gain_signed;
    wire signed [16:0] scaled_dyy = s6_difference_y * gain_signed;

    reg signed [15:0] s7_sx;
    reg signed [15:0] s7_sy;
    reg signed [16:0] s7_dxy;
    reg signed [16:0] s7_dyy;
    reg               s7_valid;
    reg               s7_column_valid;
    reg               s7_pixel_valid;
    reg               s7_pixel_first;
    reg               s7_pixel_last;
    reg               s7_row_store;
    reg               s7_row_output;
    reg               s7_row_top;

    always @(posedge clk_map or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s7_sx           <= 16'sd0;
            s7_sy           <= 16'sd0;
            s7_dxy          <= 17'sd0;
            s7_dyy          <= 17'sd0;
            s7_valid        <= 1'b0;
            s7_column_valid <= 1'b0;
            s7_pixel_valid  <= 1'b0;
            s7_pixel_first  <= 1'b0;
            s7_pixel_last   <= 1'b0;
            s7_row_store    <= 1'b0;
            s7_row_output   <= 1'b0;
            s7_row_top      <= 1'b0;
        end else if (front_clear) begin
            s7_valid <= 1'b0;
        end else if (advance) begin
            s7_sx           <= scaled_sx;
            s7_sy           <= scaled_sy;
            s7_dxy          <= scaled_dxy;
            s7_dyy          <= scaled_dyy;
            s7_valid        <= s6_valid;
            s7_column_valid <= s6_column_valid;
            s7_pixel_valid  <= s6_pixel_valid;
            s7_pixel_first  <= s6_pixel_first;
            s7_pixel_last   <= s6_pixel_last;
            s7_row_store    <= s6_row_store;
            s7_row_output   <= s6_row_output;
            s7_row_top      <= s6_row_top;
        end
    end

    // stage 8: horizontal differences around the centre column
    reg signed [15:0] centre_sx;
    reg signed [15:0] centre_sy;
    reg signed [16:0] centre_dxy;
    reg signed [16:0] centre_dyy;
    reg signed [15:0] left_sx;
    reg signed [15:0] left_sy;

    wire signed [15:0] edge_left_sx = s7_pixel_first ? centre_sx : left_sx;
    wire signed [15:0] edge_left_sy = s7_pixel_first ? centre_sy : left_sy;
    wire signed [15:0] edge_right_sx = s7_pixel_last ? centre_sx : s7_sx;
    wire signed [15:0] edge_right_sy = s7_pixel_last ? centre_sy : s7_sy;
    wire signed [16:0] difference_xx = {edge_right_sx[15], edge_right_sx} - {edge_left_sx[15], edge_left_sx};
    wire signed [16:0] difference_yx = {edge_right_sy[15], edge_right_sy} - {edge_left_sy[15], edge_left_sy};

    always @(posedge clk_map or negedge core_rst_n) begin
        if (!core_rst_n) begin
            centre_sx  <= 16'sd0;
            centre_sy  <= 16'sd0;
            centre_dxy <= 17'sd0;
            centre_dyy <= 17'sd0;
            left_sx    <= 16'sd0;
            left_sy    <= 16'sd0;
        end else if (advance && s7_valid && s7_column_valid) begin
            centre_sx  <= s7_sx;
            centre_sy  <= s7_sy;
            centre_dxy <= s7_dxy;
            centre_dyy <= s7_dyy;
            left_sx    <= centre_sx;
            left_sy    <= centre_sy;
        end
    end

    always @(posedge clk_map or negedge core_rst_n) begin
        if (!core_rst_n) begin
            filt_valid       <= 1'b0;
            filt_line_start  <= 1'b0;
            filt_field_start <= 1'b0;
            filt_field_end   <= 1'b0;
            filt_sx          <= 16'sd0;
            filt_sy          <= 16'sd0;
            filt_dxx         <= 17'sd0;
            filt_dyx         <= 17'sd0;
            filt_dxy         <= 17'sd0;
            filt_dyy         <= 17'sd0;
        end else if (front_clear) begin
            filt_valid <= 1'b0;
        end else if (advance) begin
            filt_valid       <= s7_valid && s7_pixel_valid && s7_row_output;
            filt_line_start  <= s7_pixel_first;
            filt_field_start <= s7_pixel_first && s7_row_top;
            filt_field_end   <= s7_pixel_last && !s7_row_store;
            filt_sx          <= centre_sx;
            filt_sy          <= centre_sy;
            filt_dxx         <= difference_xx;
            filt_dyx         <= difference_yx;
            filt_dxy         <= centre_dxy;
            filt_dyy         <= centre_dyy;
        end
    end

endmodule
