module wrp_interp (
    input          clk_out,
    input          core_rst_n,

    input          quad_valid,
    input  [119:0] quad_pixels,
    input  [4:0]   quad_fx,
    input  [4:0]   quad_fy,
    input          quad_odd,
    input          quad_x0_odd,
    input          quad_line_start,
    input          quad_field_start,
    input          quad_field_end,
    input          quad_discard,

    output         blend_valid,
    output [29:0]  blend_data,
    output         blend_line_start,
    output         blend_field_start,
    output         blend_field_end,
    output         blend_discard,
    output         interp_busy
);

    // carry-save adder on 18-bit rows, result {carry, sum}
    // carries out of bit 17 are dropped, which is exact because every total stays below 2^18
    function [35:0] compress;
        input [17:0] a;
        input [17:0] b;
        input [17:0] c;
        begin
            compress[17:0]  = a ^ b ^ c;
            compress[35:18] = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), 1'b0};
        end
    endfunction

    // weight times pixel as a carry-save pair, four adder levels
    function [35:0] product;
        input [8:0] weight;
        input [9:0] pixel;
        reg   [161:0] rows;
        reg   [35:0]  level1_a;
        reg   [35:0]  level1_b;
        reg   [35:0]  level1_c;
        reg   [35:0]  level2_a;
        reg   [35:0]  level2_b;
        reg   [35:0]  level3;
        integer index;
        begin
            for (index = 0; index < 9; index = index + 1)
                rows[index*18 +: 18] = {18{weight[index]}} & ({8'd0, pixel} << index);

            level1_a = compress(rows[17:0], rows[35:18], rows[53:36]);
            level1_b = compress(rows[71:54], rows[89:72], rows[107:90]);
            level1_c = compress(rows[125:108], rows[143:126], rows[161:144]);

            level2_a = compress(level1_a[17:0], level1_a[35:18], level1_b[17:0]);
            level2_b = compress(level1_b[35:18], level1_c[17:0], level1_c[35:18]);

            level3 = compress(level2_a[17:0], level2_a[35:18], level2_b[17:0]);

            product = compress(level3[17:0], level3[35:18], level2_b[35:18]);
        end
    endfunction

    // four carry-save products and the rounding constant down to four rows
    function [71:0] accumulate;
        input [35:0] product0;
        input [35:0] product1;
        input [35:0] product2;
        input [35:0] product3;
        input [17:0] rounding;
        reg   [35:0] level1_a;
        reg   [35:0] level1_b;
        reg   [35:0] level1_c;
        reg   [35:0] level2_a;
        reg   [35:0] level2_b;
        begin
            level1_a = compress(product0[17:0], product0[35:18], product1[17:0]);
            level1_b = compress(product1[35:18], product2[17:0], product2[35:18]);
            level1_c = compress(product3[17:0], product3[35:18], rounding);

            level2_a = compress(level1_a[17:0], level1_a[35:18], level1_b[17:0]);
            level2_b = compress(level1_b[35:18], level1_c[17:0], level1_c[35:18]);

            accumulate = {level2_b, level2_a};
        end
    endfunction

    // four rows to two, then the carry-propagate add
    function [17:0] total;
        input [71:0] rows;
        reg   [35:0] level1;
        reg   [35:0] level2;
        begin
            level1 = compress(rows[17:0], rows[35:18], rows[53:36]);
            level2 = compress(level1[17:0], level1[35:18], rows[71:54]);
            total = level2[17:0] + level2[35:18];
        end
    endfunction

    // quad fields
    wire [9:0] luma_tl   = quad_pixels[9:0];
    wire [9:0] chroma_tl = quad_pixels[19:10];
    wire [9:0] key_tl    = quad_pixels[29:20];
    wire [9:0] luma_tr   = quad_pixels[39:30];
    wire [9:0] chroma_tr = quad_pixels[49:40];
    wire [9:0] key_tr    = quad_pixels[59:50];
    wire [9:0] luma_bl   = quad_pixels[69:60];
    wire [9:0] chroma_bl = quad_pixels[79:70];
    wire [9:0] key_bl    = quad_pixels[89:80];
    wire [9:0] luma_br   = quad_pixels[99:90];
    wire [9:0] chroma_br = quad_pixels[109:100];
    wire [9:0] key_br    = quad_pixels[119:110];

    // weights and chroma column
    wire [4:0] inverse_fx = 5'd16 - quad_fx;
    wire [4:0] inverse_fy = 5'd16 - quad_fy;

    // the column of x0 carries the wanted chroma when its parity matches the output x
    wire chroma_from_right = quad_odd ^ quad_x0_odd;

    reg        weight_valid;
    reg        weight_line_start;
    reg        weight_field_start;
    reg        weight_field_end;
    reg        weight_discard;
    reg [8:0]  weight_tl;
    reg [8:0]  weight_tr;
    reg [8:0]  weight_bl;
    reg [8:0]  weight_br;
    reg [4:0]  weight_top;
    reg [4:0]  weight_bottom;
    reg [39:0] weight_luma;
    reg [39:0] weight_key;
    reg [9:0]  weight_chroma_top;
    reg [9:0]  weight_chroma_bottom;

    always @(posedge clk_out or negedge core_rst_n) begin
        if (!core_rst_n) begin
            weight_valid         <= 1'b0;
            weight_line_start    <= 1'b0;
            weight_field_start   <= 1'b0;
            weight_field_end     <= 1'b0;
            weight_discard       <= 1'b0;
            weight_tl            <= 9'd0;
            weight_tr            <= 9'd0;
            weight_bl            <= 9'd0;
            weight_br            <= 9'd0;
            weight_top           <= 5'd0;
            weight_bottom        <= 5'd0;
            weight_luma          <= 40'd0;
            weight_key           <= 40'd0;
            weight_chroma_top    <= 10'd0;
            weight_chroma_bottom <= 10'd0;
        end else begin
            weight_valid         <= quad_valid;
            weight_line_start    <= quad_line_start;
            weight_field_start   <= quad_field_start;
            weight_field_end     <= quad_field_end;
            weight_discard       <= quad_discard;
            weight_tl            <= inverse_fx * inverse_fy;
            weight_tr            <= quad_fx * inverse_fy;
            weight_bl            <= inverse_fx * quad_fy;
            weight_br            <= quad_fx * quad_fy;
            weight_top           <= inverse_fy;
            weight_bottom        <= quad_fy;
            weight_luma          <= {luma_br, luma_bl, luma_tr, luma_tl};
            weight_key           <= {key_br, key_bl, key_tr, key_tl};
            weight_chroma_top    <= chroma_from_right ? chroma_tr : chroma_tl;
            weight_chroma_bottom <= chroma_from_right ? chroma_br : chroma_bl;
        end
    end

    // partial products down to four rows
    wire [71:0] luma_rows = accumulate(product(weight_tl, weight_luma[9:0]),
                                       product(weight_tr, weight_luma[19:10]),
                                       product(weight_bl, weight_luma[29:20]),
                                       product(weight_br, weight_luma[39:30]),
                                       18'd128);

    wire [71:0] key_rows = accumulate(product(weight_tl, weight_key[9:0]),
                                      product(weight_tr, weight_key[19:10]),
                                      product(weight_bl, weight_key[29:20]),
                                      product(weight_br, weight_key[39:30]),
                                      18'd128);

    wire [71:0] chroma_rows = accumulate(product({4'd0, weight_top}, weight_chroma_top),
                                         product({4'd0, weight_bottom}, weight_chroma_bottom),
                                         36'd0,
                                         36'd0,
                                         18'd8);

    reg        sum_valid;
    reg        sum_line_start;
    reg        sum_field_start;
    reg        sum_field_end;
    reg        sum_discard;
    reg [71:0] sum_luma;
    reg [71:0] sum_key;
    reg [71:0] sum_chroma;

    always @(posedge clk_out or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sum_valid       <= 1'b0;
            sum_line_start  <= 1'b0;
            sum_field_start <= 1'b0;
            sum_field_end   <= 1'b0;
            sum_discard     <= 1'b0;
            sum_luma        <= 72'd0;
            sum_key         <= 72'd0;
            sum_chroma      <= 72'd0;
        end else begin
            sum_valid       <= weight_valid;
            sum_line_start  <= weight_line_start;
            sum_field_start <= weight_field_start;
            sum_field_end   <= weight_field_end;
            sum_discard     <= weight_discard;
            sum_luma        <= luma_rows;
            sum_key         <= key_rows;
            sum_chroma      <= chroma_rows;
        end
    end

    // final add and rounding shift
    wire [9:0] luma_result;
    wire [9:0] key_result;
    wire [9:0] chroma_result;
    wire [7:0] luma_fraction_unused;
    wire [7:0] key_fraction_unused;
    wire [3:0] chroma_fraction_unused;
    wire [3:0] chroma_zero_unused;

    assign {luma_result, luma_fraction_unused} = total(sum_luma);
    assign {key_result, key_fraction_unused} = total(sum_key);
    assign {chroma_zero_unused, chroma_result, chroma_fraction_unused} = total(sum_chroma);

    reg        result_valid;
    reg        result_line_start;
    reg        result_field_start;
    reg        result_field_end;
    reg        result_discard;
    reg [29:0] result_data;

    always @(posedge clk_out or negedge core_rst_n) begin
        if (!core_rst_n) begin
            result_valid       <= 1'b0;
            result_line_start  <= 1'b0;
            result_field_start <= 1'b0;
            result_field_end   <= 1'b0;
            result_discard     <= 1'b0;
            result_data        <= 30'd0;
        end else begin
            result_valid       <= sum_valid;
            result_line_start  <= sum_line_start;
            result_field_start <= sum_field_start;
            result_field_end   <= sum_field_end;
            result_discard     <= sum_discard;
            result_data        <= {key_result, chroma_result, luma_result};
        end
    end

    assign blend_valid       = result_valid;
    assign blend_data        = result_data;
    assign blend_line_start  = result_line_start;
    assign blend_field_start = result_field_start;
    assign blend_field_end   = result_field_end;
    assign blend_discard     = result_discard;

    // pixels held in the quad register or the first two stages
    assign interp_busy = quad_valid | weight_valid | sum_valid;

endmodule
