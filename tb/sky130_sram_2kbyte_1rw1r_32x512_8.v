module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    inout         vccd1,
    inout         vssd1,
`endif
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [8:0]  addr1,
    output [31:0] dout1
);

    // read data goes unknown this long after the rising edge
    parameter HOLD_NS = 1.0;

    // and becomes valid this long after the falling edge
    parameter ACCESS_NS = 3.0;

    reg [31:0] memory [0:511];

    reg        write0;
    reg        read0;
    reg [3:0]  mask0;
    reg [8:0]  address0;
    reg [31:0] data0;
    reg        read1;
    reg [8:0]  address1;
    reg [31:0] read_data0;
    reg [31:0] read_data1;

    integer byte_index;

    assign dout0 = read_data0;
    assign dout1 = read_data1;

    // port 0 inputs
    always @(posedge clk0) begin
        write0     <= !csb0 && !web0;
        read0      <= !csb0 && web0;
        mask0      <= wmask0;
        address0   <= addr0;
        data0      <= din0;
        read_data0 <= #(HOLD_NS) 32'bx;
    end

    // port 1 inputs
    always @(posedge clk1) begin
        read1      <= !csb1;
        address1   <= addr1;
        read_data1 <= #(HOLD_NS) 32'bx;
    end

    // port 0 write and read
    always @(negedge clk0) begin
        if (write0) begin
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
                if (mask0[byte_index])
                    memory[address0][byte_index*8 +: 8] = data0[byte_index*8 +: 8];
        end
        if (read0)
            read_data0 <= #(ACCESS_NS) memory[address0];
    end

    // a read of the word that port 0 writes in the same cycle is undefined
    always @(negedge clk1) begin
        if (read1) begin
            if (write0 && address0 == address1)
                read_data1 <= #(ACCESS_NS) 32'bx;
            else
                read_data1 <= #(ACCESS_NS) memory[address1];
        end
    end

endmodule
