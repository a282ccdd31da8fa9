module wrp_addr (
    input                    clk_lookup,
    input                    core_rst_n,
    input                    lookup_stall,
    input                    front_clear,

    input                    settings_load,
    input      [10:0]        set_src_width,
    input      [10:0]        set_src_height,
    input      [15:0]        set_level_t1,
    input      [15:0]        set_level_t2,

    input                    bypass_active,
    input                    bypass_pixel_valid,
    input                    bypass_line_start,
    input                    bypass_field_start,
    input                    bypass_field_end,

    input                    filt_valid,
    input                    filt_line_start,
    input                    filt_field_start,
    input                    filt_field_end,
    input      signed [15:0] filt_sx,
    input      signed [15:0] filt_sy,
    input      signed [16:0] filt_dxx,
    input      signed [16:0] filt_dyx,
    input      signed [16:0] filt_dxy,
    input      signed [16:0] filt_dyy,

    output reg               pix_valid,
    output reg [1:0]         pix_level,
    output reg [10:0]        pix_x0,
    output reg [10:0]        pix_y0,
    output reg [4:0]         pix_fx,
    output reg [4:0]         pix_fy,
    output reg               pix_odd,
    output reg               pix_line_start,
    output reg               pix_field_start,
    output reg               pix_field_end
);

    wire advance = !lookup_stall;

    // settings copies
    reg [10:0] source_width;
    reg [10:0] source_height;
    reg [15:0] threshold1;
    reg [15:0] threshold2;

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            source_width  <= 11'd1920;
            source_height <= 11'd540;
            threshold1    <= 16'd64;
            threshold2    <= 16'd128;
        end else if (settings_load) begin
            source_width  <= set_src_width;
            source_height <= set_src_height;
            threshold1    <= set_level_t1;
            threshold2    <= set_level_t2;
        end
    end

    // stage 0: input select and raster position
    wire in_valid = bypass_active ? bypass_pixel_valid : filt_valid;
    wire in_line_start = bypass_active ? bypass_line_start : filt_line_start;
    wire in_field_start = bypass_active ? bypass_field_start : filt_field_start;
    wire in_field_end = bypass_active ? bypass_field_end : filt_field_end;

    reg               s0_valid;
    reg               s0_line_start;
    reg               s0_field_start;
    reg               s0_field_end;
    reg        [10:0] s0_x;
    reg        [10:0] s0_y;
    reg signed [15:0] s0_sx;
    reg signed [15:0] s0_sy;
    reg signed [16:0] s0_dxx;
    reg signed [16:0] s0_dyx;
    reg signed [16:0] s0_dxy;
    reg signed [16:0] s0_dyy;

    wire [10:0] x_next = in_line_start ? 11'd0 : s0_x + 11'd1;
    wire [10:0] y_next = in_field_start ? 11'd0 : (in_line_start ? s0_y + 11'd1 : s0_y);

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s0_valid       <= 1'b0;
            s0_line_start  <= 1'b0;
            s0_field_start <= 1'b0;
            s0_field_end   <= 1'b0;
            s0_x           <= 11'd0;
            s0_y           <= 11'd0;
            s0_sx          <= 16'sd0;
            s0_sy          <= 16'sd0;
            s0_dxx         <= 17'sd0;
            s0_dyx         <= 17'sd0;
            s0_dxy         <= 17'sd0;
            s0_dyy         <= 17'sd0;
        end else if (front_clear) begin
            s0_valid <= 1'b0;
        end else if (advance) begin
            s0_valid <= in_valid;
            if (in_valid) begin
                s0_line_start  <= in_line_start;
                s0_field_start <= in_field_start;
                s0_field_end   <= in_field_end;
                s0_x           <= x_next;
                s0_y           <= y_next;
                s0_sx          <= bypass_active ? 16'sd0 : filt_sx;
                s0_sy          <= bypass_active ? 16'sd0 : filt_sy;
                s0_dxx         <= bypass_active ? 17'sd0 : filt_dxx;
                s0_dyx         <= bypass_active ? 17'sd0 : filt_dyx;
                s0_dxy         <= bypass_active ? 17'sd0 : filt_dxy;
                s0_dyy         <= bypass_active ? 17'sd0 : filt_dyy;
            end
        end
    end

    // stage 1: sampling point, offset diagonal terms
    wire signed [17:0] point_x = $signed({3'b000, s0_x, 4'b0000}) + {{2{s0_sx[15]}}, s0_sx};
    wire signed [17:0] point_y = $signed({3'b000, s0_y, 4'b0000}) + {{2{s0_sy[15]}}, s0_sy};
    wire signed [17:0] offset_xx = {s0_dxx[16], s0_dxx} + 18'sd32;
    wire signed [17:0] offset_yy = {s0_dyy[16], s0_dyy} + 18'sd32;

    reg               s1_valid;
    reg               s1_line_start;
    reg               s1_field_start;
    reg               s1_field_end;
    reg               s1_odd;
    reg signed [17:0] s1_point_x;
    reg signed [17:0] s1_point_y;
    reg signed [17:0] s1_offset_xx;
    reg signed [17:0] s1_offset_yy;
    reg signed [16:0] s1_dyx;
    reg signed [16:0] s1_dxy;

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s1_valid       <= 1'b0;
            s1_line_start  <= 1'b0;
            s1_field_start <= 1'b0;
            s1_field_end   <= 1'b0;
            s1_odd         <= 1'b0;
            s1_point_x     <= 18'sd0;
            s1_point_y     <= 18'sd0;
            s1_offset_xx   <= 18'sd0;
            s1_offset_yy   <= 18'sd0;
            s1_dyx         <= 17'sd0;
            s1_dxy         <= 17'sd0;
        end else if (front_clear) begin
            s1_valid <= 1'b0;
        end else if (advance) begin
            s1_valid <= s0_valid;
            if (s0_valid) begin
                s1_line_start  <= s0_line_start;
                s1_field_start <= s0_field_start;
                s1_field_end   <= s0_field_end;
                s1_odd         <= s0_x[0];
                s1_point_x     <= point_x;
                s1_point_y     <= point_y;
                s1_offset_xx   <= offset_xx;
                s1_offset_yy   <= offset_yy;
                s1_dyx         <= s0_dyx;
                s1_dxy         <= s0_dxy;
            end
        end
    end

    // stage 2: footprint terms
    // |a| + |b| is a single add of the ones' complements and both sign bits.
    wire        sign_xx = s1_offset_xx[17];
    wire        sign_yx = s1_dyx[16];
    wire        sign_xy = s1_dxy[16];
    wire        sign_yy = s1_offset_yy[17];
    wire [17:0] ones_xx = s1_offset_xx ^ {18{sign_xx}};
    wire [17:0] ones_yx = {1'b0, s1_dyx ^ {17{sign_yx}}};
    wire [17:0] ones_xy = {1'b0, s1_dxy ^ {17{sign_xy}}};
    wire [17:0] ones_yy = s1_offset_yy ^ {18{sign_yy}};
    wire [17:0] footprint_u = ones_xx + ones_yx + {17'd0, sign_xx} + {17'd0, sign_yx};
    wire [17:0] footprint_v = ones_xy + ones_yy + {17'd0, sign_xy} + {17'd0, sign_yy};

    reg               s2_valid;
    reg               s2_line_start;
    reg               s2_field_start;
    reg               s2_field_end;
    reg               s2_odd;
    reg signed [17:0] s2_point_x;
    reg signed [17:0] s2_point_y;
    reg        [17:0] s2_footprint_u;
    reg        [17:0] s2_footprint_v;

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s2_valid       <= 1'b0;
            s2_line_start  <= 1'b0;
            s2_field_start <= 1'b0;
            s2_field_end   <= 1'b0;
            s2_odd         <= 1'b0;
            s2_point_x     <= 18'sd0;
            s2_point_y     <= 18'sd0;
            s2_footprint_u <= 18'd0;
            s2_footprint_v <= 18'd0;
        end else if (front_clear) begin
            s2_valid <= 1'b0;
        end else if (advance) begin
            s2_valid <= s1_valid;
            if (s1_valid) begin
                s2_line_start  <= s1_line_start;
                s2_field_start <= s1_field_start;
                s2_field_end   <= s1_field_end;
                s2_odd         <= s1_odd;
                s2_point_x     <= s1_point_x;
                s2_point_y     <= s1_point_y;
                s2_footprint_u <= footprint_u;
                s2_footprint_v <= footprint_v;
            end
        end
    end

    // stage 3: level select
    // F is the larger of u and v saturated to 16 bits, and a threshold never exceeds 65535, so
    // F >= T holds exactly when u >= T or v >= T.
    wire reach1 = (s2_footprint_u >= {2'b00, threshold1}) || (s2_footprint_v >= {2'b00, threshold1});
    wire reach2 = (s2_footprint_u >= {2'b00, threshold2}) || (s2_footprint_v >= {2'b00, threshold2});
    wire [1:0] level = reach2 ? 2'd2 : (reach1 ? 2'd1 : 2'd0);

    reg               s3_valid;
    reg               s3_line_start;
    reg               s3_field_start;
    reg               s3_field_end;
    reg               s3_odd;
    reg        [1:0]  s3_level;
    reg signed [17:0] s3_point_x;
    reg signed [17:0] s3_point_y;

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s3_valid       <= 1'b0;
            s3_line_start  <= 1'b0;
            s3_field_start <= 1'b0;
            s3_field_end   <= 1'b0;
            s3_odd         <= 1'b0;
            s3_level       <= 2'd0;
            s3_point_x     <= 18'sd0;
            s3_point_y     <= 18'sd0;
        end else if (front_clear) begin
            s3_valid <= 1'b0;
        end else if (advance) begin
            s3_valid <= s2_valid;
            if (s2_valid) begin
                s3_line_start  <= s2_line_start;
                s3_field_start <= s2_field_start;
                s3_field_end   <= s2_field_end;
                s3_odd         <= s2_odd;
                s3_level       <= level;
                s3_point_x     <= s2_point_x;
                s3_point_y     <= s2_point_y;
            end
        end
    end

    // stage 4: shift by level, limits of the level
    wire [10:0] width_level = (s3_level == 2'd2) ? {2'b00, source_width[10:2]}
                            : (s3_level == 2'd1) ? {1'b0, source_width[10:1]} : source_width;
    wire [10:0] height_level = (s3_level == 2'd2) ? {2'b00, source_height[10:2]}
                             : (s3_level == 2'd1) ? {1'b0, source_height[10:1]} : source_height;
    wire signed [17:0] level_x = s3_point_x >>> s3_level;
    wire signed [17:0] level_y = s3_point_y >>> s3_level;

    reg               s4_valid;
    reg               s4_line_start;
    reg               s4_field_start;
    reg               s4_field_end;
    reg               s4_odd;
    reg        [1:0]  s4_level;
    reg signed [17:0] s4_level_x;
    reg signed [17:0] s4_level_y;
    reg        [10:0] s4_last_x;
    reg        [10:0] s4_last_y;
    reg        [10:0] s4_limit_x;
    reg        [10:0] s4_limit_y;

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s4_valid       <= 1'b0;
            s4_line_start  <= 1'b0;
            s4_field_start <= 1'b0;
            s4_field_end   <= 1'b0;
            s4_odd         <= 1'b0;
            s4_level       <= 2'd0;
            s4_level_x     <= 18'sd0;
            s4_level_y     <= 18'sd0;
            s4_last_x      <= 11'd0;
            s4_last_y      <= 11'd0;
            s4_limit_x     <= 11'd0;
            s4_limit_y     <= 11'd0;
        end else if (front_clear) begin
            s4_valid <= 1'b0;
        end else if (advance) begin
            s4_valid <= s3_valid;
            if (s3_valid) begin
                s4_line_start  <= s3_line_start;
                s4_field_start <= s3_field_start;
                s4_field_end   <= s3_field_end;
                s4_odd         <= s3_odd;
                s4_level       <= s3_level;
                s4_level_x     <= level_x;
                s4_level_y     <= level_y;
                s4_last_x      <= width_level - 11'd1;
                s4_last_y      <= height_level - 11'd1;
                s4_limit_x     <= width_level - 11'd2;
                s4_limit_y     <= height_level - 11'd2;
            end
        end
    end

    // stage 5: clamp to the level, quad origin and fractions
    // Above the last column the quad is (last - 1, last) with a fraction of 16.
    wire [13:0] cell_x = s4_level_x[17:4];
    wire [13:0] cell_y = s4_level_y[17:4];
    wire        below_x = s4_level_x[17];
    wire        below_y = s4_level_y[17];
    wire        above_x = !below_x && (cell_x >= {3'b000, s4_last_x});
    wire        above_y = !below_y && (cell_y >= {3'b000, s4_last_y});

    wire [10:0] origin_x = below_x ? 11'd0 : (above_x ? s4_limit_x : cell_x[10:0]);
    wire [10:0] origin_y = below_y ? 11'd0 : (above_y ? s4_limit_y : cell_y[10:0]);
    wire [4:0]  fraction_x = below_x ? 5'd0 : (above_x ? 5'd16 : {1'b0, s4_level_x[3:0]});
    wire [4:0]  fraction_y = below_y ? 5'd0 : (above_y ? 5'd16 : {1'b0, s4_level_y[3:0]});

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pix_valid       <= 1'b0;
            pix_level       <= 2'd0;
            pix_x0          <= 11'd0;
            pix_y0          <= 11'd0;
            pix_fx          <= 5'd0;
            pix_fy          <= 5'd0;
            pix_odd         <= 1'b0;
            pix_line_start  <= 1'b0;
            pix_field_start <= 1'b0;
            pix_field_end   <= 1'b0;
        end else if (front_clear) begin
            pix_valid <= 1'b0;
        end else if (advance) begin
            pix_valid <= s4_valid;
            if (s4_valid) begin
                pix_level       <= s4_level;
                pix_x0          <= origin_x;
                pix_y0          <= origin_y;
                pix_fx          <= fraction_x;
                pix_fy          <= fraction_y;
                pix_odd         <= s4_odd;
                pix_line_start  <= s4_line_start;
                pix_field_start <= s4_field_start;
                pix_field_end   <= s4_field_end;
            end
        end
    end

endmodule
