module wrp_cache (
    input              clk_cache,
    input              core_rst_n,
    input              sample_valid,
    input              sample_discard,
    input      [39:0]  sample_data,
    input              bank_write_enable,
    input      [8:0]   bank_write_address,
    input      [127:0] bank_write_data,
    output reg         quad_valid,
    output reg [119:0] quad_pixels,
    output reg [4:0]   quad_fx,
    output reg [4:0]   quad_fy,
    output reg         quad_odd,
    output reg         quad_x0_odd,
    output reg         quad_line_start,
    output reg         quad_field_start,
    output reg         quad_field_end,
    output reg         quad_discard,
    output reg [31:0]  release_vector,
    output             cache_read_busy
);

    // descriptor fields
    wire [4:0] sample_slot_top_left = sample_data[4:0];
    wire [4:0] sample_slot_top_right = sample_data[9:5];
    wire [4:0] sample_slot_bottom_left = sample_data[14:10];
    wire [4:0] sample_slot_bottom_right = sample_data[19:15];
    wire [4:0] sample_x0 = sample_data[24:20];
    wire       sample_y0_odd = sample_data[25];
    wire [3:0] left_column = sample_x0[4:1];
    wire [3:0] right_column = sample_x0[4:1] + {3'd0, sample_x0[0]};

    // bank (y & 1, x & 1): the left pixel sits in the bank whose x parity is that of x0
    wire [8:0] address_next [0:3];
    wire       x0_odd = sample_x0[0];

    assign address_next[0] = x0_odd
        ? {(sample_y0_odd ? sample_slot_bottom_right : sample_slot_top_right), right_column}
        : {(sample_y0_odd ? sample_slot_bottom_left : sample_slot_top_left), left_column};
    assign address_next[1] = x0_odd
        ? {(sample_y0_odd ? sample_slot_bottom_left : sample_slot_top_left), left_column}
        : {(sample_y0_odd ? sample_slot_bottom_right : sample_slot_top_right), right_column};
    assign address_next[2] = x0_odd
        ? {(sample_y0_odd ? sample_slot_top_right : sample_slot_bottom_right), right_column}
        : {(sample_y0_odd ? sample_slot_top_left : sample_slot_bottom_left), left_column};
    assign address_next[3] = x0_odd
        ? {(sample_y0_odd ? sample_slot_top_left : sample_slot_bottom_left), left_column}
        : {(sample_y0_odd ? sample_slot_top_right : sample_slot_bottom_right), right_column};

    // stage 1: bank address registers
    reg        address_valid;
    reg        address_read;
    reg [8:0]  bank_address [0:3];
    reg [16:0] address_side;

    always @(posedge clk_cache or negedge core_rst_n) begin
        if (!core_rst_n) begin
            address_valid <= 1'b0;
            address_read <= 1'b0;
            bank_address[0] <= 9'd0;
            bank_address[1] <= 9'd0;
            bank_address[2] <= 9'd0;
            bank_address[3] <= 9'd0;
            address_side <= 17'd0;
        end else begin
            address_valid <= sample_valid;
            address_read <= sample_valid && !sample_discard;
            if (sample_valid) begin
                bank_address[0] <= address_next[0];
                bank_address[1] <= address_next[1];
                bank_address[2] <= address_next[2];
                bank_address[3] <= address_next[3];
                address_side <= {sample_discard, sample_data[39:26], x0_odd, sample_y0_odd};
            end
        end
    end

    // banks: fill writes port 0, quad reads port 1
    wire [31:0] bank_data [0:3];

    wrp_sram_512x32 u_cache_bank0 (
        .clk           (clk_cache),
        .write_enable  (bank_write_enable),
        .write_address (bank_write_address),
        .write_data    (bank_write_data[31:0]),
        .read_enable   (address_read),
        .read_address  (bank_address[0]),
        .read_data     (bank_data[0])
    );

    wrp_sram_512x32 u_cache_bank1 (
        .clk           (clk_cache),
        .write_enable  (bank_write_enable),
        .write_address (bank_write_address),
        .write_data    (bank_write_data[63:32]),
        .read_enable   (address_read),
        .read_address  (bank_address[1]),
        .read_data     (bank_data[1])
    );

    wrp_sram_512x32 u_cache_bank2 (
        .clk           (clk_cache),
        .write_enable  (bank_write_enable),
        .write_address (bank_write_address),
        .write_data    (bank_write_data[95:64]),
        .read_enable   (address_read),
        .read_address  (bank_address[2]),
        .read_data     (bank_data[2])
    );

    wrp_sram_512x32 u_cache_bank3 (
        .clk           (clk_cache),
        .write_enable  (bank_write_enable),
        .write_address (bank_write_address),
        .write_data    (bank_write_data[127:96]),
        .read_enable   (address_read),
        .read_address  (bank_address[3]),
        .read_data     (bank_data[3])
    );

    // stage 2: macro read, and the references drop in the same cycle
    reg        read_valid;
    reg        read_issued;
    reg [16:0] read_side;
    wire [31:0] release_next = ({31'd0, address_valid} << bank_address[0][8:4])
                             | ({31'd0, address_valid} << bank_address[1][8:4])
                             | ({31'd0, address_valid} << bank_address[2][8:4])
                             | ({31'd0, address_valid} << bank_address[3][8:4]);

    always @(posedge clk_cache or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_valid <= 1'b0;
            read_issued <= 1'b0;
            read_side <= 17'd0;
            release_vector <= 32'd0;
        end else begin
            read_valid <= address_valid;
            read_issued <= address_read;
            release_vector <= release_next;
            if (address_valid)
                read_side <= address_side;
        end
    end

    // stage 3: bank data registers in position order
    wire        read_x0_odd = read_side[1];
    wire        read_y0_odd = read_side[0];
    wire [1:0]  top_left_bank = {read_y0_odd, read_x0_odd};
    wire [1:0]  top_right_bank = {read_y0_odd, !read_x0_odd};
    wire [1:0]  bottom_left_bank = {!read_y0_odd, read_x0_odd};
    wire [1:0]  bottom_right_bank = {!read_y0_odd, !read_x0_odd};
    wire [29:0] top_left = bank_data[top_left_bank][29:0];
    wire [29:0] top_right = bank_data[top_right_bank][29:0];
    wire [29:0] bottom_left = bank_data[bottom_left_bank][29:0];
    wire [29:0] bottom_right = bank_data[bottom_right_bank][29:0];
    wire [7:0]  unused_bank_bits = {bank_data[3][31:30], bank_data[2][31:30], bank_data[1][31:30],
                                    bank_data[0][31:30]};

    always @(posedge clk_cache or negedge core_rst_n) begin
        if (!core_rst_n) begin
            quad_valid <= 1'b0;
            quad_fx <= 5'd0;
            quad_fy <= 5'd0;
            quad_odd <= 1'b0;
            quad_x0_odd <= 1'b0;
            quad_line_start <= 1'b0;
            quad_field_start <= 1'b0;
            quad_field_end <= 1'b0;
            quad_discard <= 1'b0;
        end else begin
            quad_valid <= read_valid;
            if (read_valid) begin
                quad_discard <= read_side[16];
                quad_field_end <= read_side[15];
                quad_field_start <= read_side[14];
                quad_line_start <= read_side[13];
                quad_odd <= read_side[12];
                quad_fy <= read_side[11:7];
                quad_fx <= read_side[6:2];
                quad_x0_odd <= read_x0_odd;
            end
        end
    end

    // read data is unknown unless a read was issued at the previous edge
    always @(posedge clk_cache) begin
        if (read_issued)
            quad_pixels <= {bottom_right, bottom_left, top_right, top_left};
    end

    assign cache_read_busy = sample_valid || address_valid || read_valid || quad_valid;

    // fill writes only slots that are not ready, so a word is never written and read in one cycle
    always @(posedge clk_cache) begin
        if (bank_write_enable && address_read)
            assert ((bank_write_address != bank_address[0]) && (bank_write_address != bank_address[1])
                    && (bank_write_address != bank_address[2]) && (bank_write_address != bank_address[3]));
    end

endmodule
