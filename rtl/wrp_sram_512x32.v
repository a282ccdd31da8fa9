module wrp_sram_512x32 (
    input         clk,
    input         write_enable,
    input  [8:0]  write_address,
    input  [31:0] write_data,
    input         read_enable,
    input  [8:0]  read_address,
    output [31:0] read_data
);

    // port 0 writes only, port 1 reads only
    wire [31:0] port0_data;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (port0_data),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
