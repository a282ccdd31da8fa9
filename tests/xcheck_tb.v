`timescale 1ns/1ps

module xcheck_tb;

    localparam RESET_NS = 800.0;
    localparam ACTED_NS = 50.0;
    localparam CYCLES = 400;

    reg clk_core = 1'b0;
    reg clk_vid = 1'b0;
    reg clk_cfg = 1'b0;
    reg rst_core_n = 1'b1;
    reg rst_vid_n = 1'b1;
    reg rst_cfg_n = 1'b1;

    wire         fm_req_valid;
    wire [33:0]  fm_req_addr;
    wire [29:0]  out_data;
    wire         out_valid;
    wire         out_line_start;
    wire         out_field_start;
    wire         cfg_ack;
    wire [31:0]  cfg_rdata;
    wire [7:0]   scan_out;

    // functional mode, every input low
    cobarin_wrp dut (
        .clk_core        (clk_core),
        .clk_vid         (clk_vid),
        .clk_cfg         (clk_cfg),
        .rst_core_n      (rst_core_n),
        .rst_vid_n       (rst_vid_n),
        .rst_cfg_n       (rst_cfg_n),
        .fm_req_valid    (fm_req_valid),
        .fm_req_ready    (1'b0),
        .fm_req_addr     (fm_req_addr),
        .fm_rsp_valid    (1'b0),
        .fm_rsp_data     (128'd0),
        .map_data        (16'd0),
        .map_valid       (1'b0),
        .map_line_start  (1'b0),
        .map_field_start (1'b0),
        .out_data        (out_data),
        .out_valid       (out_valid),
        .out_line_start  (out_line_start),
        .out_field_start (out_field_start),
        .cfg_req         (1'b0),
        .cfg_we          (1'b0),
        .cfg_addr        (12'd0),
        .cfg_wdata       (32'd0),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .scan_en         (1'b0),
        .scan_in         (8'd0),
        .test_mode       (1'b0),
        .scan_out        (scan_out)
    );

    real core_period;
    real vid_period;
    real cfg_period;

    initial begin
        if (!$value$plusargs("core_period=%f", core_period) || !$value$plusargs("vid_period=%f", vid_period)
                || !$value$plusargs("cfg_period=%f", cfg_period)) begin
            $display("XCHECK FAIL: clock periods missing (+core_period= +vid_period= +cfg_period=)");
            $fatal(1);
        end
    end

    // clocks start out of phase with each other
    initial begin
        #0.1;
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end
    initial begin
        #3.7;
        forever #(vid_period / 2.0) clk_vid = ~clk_vid;
    end
    initial begin
        #11.3;
        forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
    end

    // control outputs once reset has acted, every output once it is released
    reg control_armed = 1'b0;
    reg all_armed = 1'b0;
    integer checks = 0;
    integer errors = 0;

    task check_output(input [8*16-1:0] name, input unknown, input armed);
        begin
            if (armed) begin
                checks = checks + 1;
                if (unknown) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("%.1f ns: %0s is unknown", $realtime, name);
                end
            end
        end
    endtask

    task check_all;
        begin
            check_output("fm_req_valid", ^fm_req_valid === 1'bx, control_armed);
            check_output("cfg_ack", ^cfg_ack === 1'bx, control_armed);
            check_output("out_valid", ^out_valid === 1'bx, control_armed);
            check_output("out_line_start", ^out_line_start === 1'bx, control_armed);
            check_output("out_field_start", ^out_field_start === 1'bx, control_armed);
            check_output("scan_out", ^scan_out === 1'bx, control_armed);
            check_output("fm_req_addr", ^fm_req_addr === 1'bx, all_armed);
            check_output("out_data", ^out_data === 1'bx, all_armed);
            check_output("cfg_rdata", ^cfg_rdata === 1'bx, all_armed);
        end
    endtask

    always @(negedge clk_core)
        check_all;
    always @(negedge clk_vid)
        check_all;
    always @(negedge clk_cfg)
        check_all;

    // resets together once every clock runs, released apart
    initial begin
        #100.0;
        rst_core_n = 1'b0;
        rst_vid_n = 1'b0;
        rst_cfg_n = 1'b0;
        #(ACTED_NS);
        control_armed = 1'b1;
        #(RESET_NS - ACTED_NS);
        rst_cfg_n = 1'b1;
        #7.1;
        rst_core_n = 1'b1;
        #4.9;
        rst_vid_n = 1'b1;
        all_armed = 1'b1;
        #(CYCLES * core_period);

        if (errors == 0 && checks > 0) begin
            $display("XCHECK PASS: %0d output checks, no X or Z", checks);
            $finish;
        end
        $display("XCHECK FAIL: %0d of %0d output checks unknown", errors, checks);
        $fatal(1);
    end

endmodule
