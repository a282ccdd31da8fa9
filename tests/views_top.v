module views_top (
    clk_core,
    clk_vid,
    clk_cfg,
    scan_en,
    test_mode,
    launch,
    capture
);
    input         clk_core;
    input         clk_vid;
    input         clk_cfg;
    input         scan_en;
    input         test_mode;
    input  [14:0] launch;
    output [11:0] capture;

    wire          fm_req_valid;
    wire          fm_req_ready;
    wire [33:0]   fm_req_addr;
    wire          fm_rsp_valid;
    wire [127:0]  fm_rsp_data;
    wire [15:0]   map_data;
    wire          map_valid;
    wire          map_field_start;
    wire [29:0]   out_data;
    wire          out_valid;
    wire          out_field_start;
    wire          cfg_req;
    wire          cfg_we;
    wire [11:0]   cfg_addr;
    wire [31:0]   cfg_wdata;
    wire          cfg_ack;
    wire [31:0]   cfg_rdata;
    wire [7:0]    scan_in;
    wire [7:0]    scan_out;

    cobarin_wrp u_wrp (
        .clk_core(clk_core),
        .clk_vid(clk_vid),
        .clk_cfg(clk_cfg),
        .fm_req_valid(fm_req_valid),
        .fm_req_ready(fm_req_ready),
        .fm_req_addr(fm_req_addr),
        .fm_rsp_valid(fm_rsp_valid),
        .fm_rsp_data(fm_rsp_data),
        .map_data(map_data),
        .map_valid(map_valid),
        .map_field_start(map_field_start),
        .out_data(out_data),
        .out_valid(out_valid),
        .out_field_start(out_field_start),
        .cfg_req(cfg_req),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .test_mode(test_mode),
        .scan_out(scan_out)
    );

    // frame-memory arbiter
    sky130_fd_sc_hd__dfxtp_1 fm_ready_launch (.CLK(clk_core), .D(launch[0]), .Q(fm_req_ready));
    sky130_fd_sc_hd__dfxtp_1 fm_valid_launch (.CLK(clk_core), .D(launch[1]), .Q(fm_rsp_valid));
    sky130_fd_sc_hd__dfxtp_1 fm_data0_launch (.CLK(clk_core), .D(launch[2]), .Q(fm_rsp_data[0]));
    sky130_fd_sc_hd__dfxtp_1 fm_data127_launch (.CLK(clk_core), .D(launch[3]), .Q(fm_rsp_data[127]));
    sky130_fd_sc_hd__dfxtp_1 fm_valid_capture (.CLK(clk_core), .D(fm_req_valid), .Q(capture[0]));
    sky130_fd_sc_hd__dfxtp_1 fm_addr8_capture (.CLK(clk_core), .D(fm_req_addr[8]), .Q(capture[1]));
    sky130_fd_sc_hd__dfxtp_1 fm_addr33_capture (.CLK(clk_core), .D(fm_req_addr[33]), .Q(capture[2]));

    // video source
    sky130_fd_sc_hd__dfxtp_1 map_valid_launch (.CLK(clk_vid), .D(launch[4]), .Q(map_valid));
    sky130_fd_sc_hd__dfxtp_1 map_field_launch (.CLK(clk_vid), .D(launch[5]), .Q(map_field_start));
    sky130_fd_sc_hd__dfxtp_1 map_data0_launch (.CLK(clk_vid), .D(launch[6]), .Q(map_data[0]));
    sky130_fd_sc_hd__dfxtp_1 map_data15_launch (.CLK(clk_vid), .D(launch[7]), .Q(map_data[15]));

    // output stream receiver
    sky130_fd_sc_hd__dfxtp_1 out_valid_capture (.CLK(clk_vid), .D(out_valid), .Q(capture[3]));
    sky130_fd_sc_hd__dfxtp_1 out_field_capture (.CLK(clk_vid), .D(out_field_start), .Q(capture[4]));
    sky130_fd_sc_hd__dfxtp_1 out_data0_capture (.CLK(clk_vid), .D(out_data[0]), .Q(capture[5]));
    sky130_fd_sc_hd__dfxtp_1 out_data29_capture (.CLK(clk_vid), .D(out_data[29]), .Q(capture[6]));

    // register master
    sky130_fd_sc_hd__dfxtp_1 cfg_req_launch (.CLK(clk_cfg), .D(launch[8]), .Q(cfg_req));
    sky130_fd_sc_hd__dfxtp_1 cfg_we_launch (.CLK(clk_cfg), .D(launch[9]), .Q(cfg_we));
    sky130_fd_sc_hd__dfxtp_1 cfg_addr2_launch (.CLK(clk_cfg), .D(launch[10]), .Q(cfg_addr[2]));
    sky130_fd_sc_hd__dfxtp_1 cfg_wdata31_launch (.CLK(clk_cfg), .D(launch[11]), .Q(cfg_wdata[31]));
    sky130_fd_sc_hd__dfxtp_1 cfg_ack_capture (.CLK(clk_cfg), .D(cfg_ack), .Q(capture[7]));
    sky130_fd_sc_hd__dfxtp_1 cfg_rdata31_capture (.CLK(clk_cfg), .D(cfg_rdata[31]), .Q(capture[8]));

    // tester, one chain of each clock
    sky130_fd_sc_hd__dfxtp_1 scan_in0_launch (.CLK(clk_core), .D(launch[12]), .Q(scan_in[0]));
    sky130_fd_sc_hd__dfxtp_1 scan_in6_launch (.CLK(clk_vid), .D(launch[13]), .Q(scan_in[6]));
    sky130_fd_sc_hd__dfxtp_1 scan_in7_launch (.CLK(clk_cfg), .D(launch[14]), .Q(scan_in[7]));
    sky130_fd_sc_hd__dfxtp_1 scan_out0_capture (.CLK(clk_core), .D(scan_out[0]), .Q(capture[9]));
    sky130_fd_sc_hd__dfxtp_1 scan_out6_capture (.CLK(clk_vid), .D(scan_out[6]), .Q(capture[10]));
    sky130_fd_sc_hd__dfxtp_1 scan_out7_capture (.CLK(clk_cfg), .D(scan_out[7]), .Q(capture[11]));
endmodule
