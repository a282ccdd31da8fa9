`timescale 1ns/1ps

module scan_tb;

    localparam CHAINS = 8;
    localparam EXTRA = 256;
    localparam MAX_CYCLES = 4096;

    reg        clk = 1'b0;
    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    // shift mode: scan_en and test_mode high, resets inactive, other inputs low
    cobarin_wrp dut (
        .clk_core        (clk),
        .clk_vid         (clk),
        .clk_cfg         (clk),
        .rst_core_n      (1'b1),
        .rst_vid_n       (1'b1),
        .rst_cfg_n       (1'b1),
        .fm_req_valid    (),
        .fm_req_ready    (1'b0),
        .fm_req_addr     (),
        .fm_rsp_valid    (1'b0),
        .fm_rsp_data     (128'd0),
        .map_data        (16'd0),
        .map_valid       (1'b0),
        .map_line_start  (1'b0),
        .map_field_start (1'b0),
        .out_data        (),
        .out_valid       (),
        .out_line_start  (),
        .out_field_start (),
        .cfg_req         (1'b0),
        .cfg_we          (1'b0),
        .cfg_addr        (12'd0),
        .cfg_wdata       (32'd0),
        .cfg_ack         (),
        .cfg_rdata       (),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .test_mode       (1'b1),
        .scan_out        (scan_out)
    );

    // 20 MHz on all three clock pins
    always #25 clk = ~clk;

    integer length [0:CHAINS-1];
    reg [7:0] history [0:MAX_CYCLES-1];
    integer value;
    integer chain;
    integer cycle;
    integer cycles;
    integer checked;
    integer errors;
    integer seed;

    initial begin
        cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            value = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
                $display("SCAN SHIFT FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
                $fatal(1);
            end
            length[chain] = value;
            if (length[chain] + EXTRA > cycles)
                cycles = length[chain] + EXTRA;
        end
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
            $fatal(1);
        end

        // each scan_out must repeat its scan_in exactly length cycles later
        seed = 1;
        checked = 0;
        errors = 0;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = $random(seed);
            history[cycle] = scan_in;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    checked = checked + 1;
                    if (scan_out[chain] !== history[cycle - length[chain]][chain]) begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("chain %0d, cycle %0d: scan_out %b, expected %b (scan_in of cycle %0d)", chain, cycle,
                                     scan_out[chain], history[cycle - length[chain]][chain], cycle - length[chain]);
                    end
                end
            end
            @(posedge clk);
            @(negedge clk);
        end

        if (errors == 0 && checked > 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d cycles, %0d bits checked", CHAINS, cycles, checked);
            $finish;
        end
        $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
        $fatal(1);
    end

endmodule
