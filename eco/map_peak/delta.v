// next-state logic that MAP_PEAK adds to the frozen netlist, over the nets
// that it reads there, with the status handshake's clear bits loaded only as
// a request rises; flip-flops, their connections and the removal of the
// resets of stat_data and stat_clear are made by flow/eco_map_peak.tcl
module map_peak_delta (
    // register side, clk_cfg
    input        cfg_req,
    input        cfg_we,
    input  [11:0] cfg_addr,
    input  [1:0] cfg_wdata,
    input        cfg_ack,
    input        port_enable,
    input        stat_req,
    input        stat_wait,
    input        core_running,
    input        stat_ack_sync,
    input        peak_clear,
    input  [5:0] stat_peak,
    input        cfg_ack_d,
    input        stat_req_d,
    input        stat_wait_d,
    input  [1:0] stat_clear_d,
    input  [1:0] stat_clear,
    input  [5:0] cfg_rdata_d,
    output       cfg_ack_next,
    output       stat_req_next,
    output       stat_wait_next,
    output [1:0] stat_clear_next,
    output       peak_clear_next,
    output [5:0] cfg_rdata_next,

    // gate control, ungated clk_core
    input  [5:0] map_wr_gray_sync,
    input  [5:0] map_rd_gray,
    input        core_vid_running,
    input        stat_req_sync,
    input        stat_ack,
    input        core_cfg_running,
    input  [5:0] map_peak,
    output [5:0] map_peak_next,
    output [5:0] stat_peak_next
);

    // address decode
    wire [9:0] word = (cfg_addr[1:0] == 2'b00) ? cfg_addr[11:2] : 10'h3ff;
    wire       peak_read = !cfg_we && (word == 10'h022);
    wire       id_read = !cfg_we && (word == 10'h03f);
    wire       old_core_access = (!cfg_we && ((word == 10'h001) || (word == 10'h020) || (word == 10'h021))) ||
                                 (cfg_we && (word == 10'h001) && (cfg_wdata != 2'b00));
    wire       core_access = old_core_access || peak_read;

    // handshake start and return
    wire access = cfg_req && !cfg_ack && port_enable && !stat_wait;
    wire stat_idle = !stat_req && !stat_ack_sync;
    wire peak_access = access && peak_read && core_running;
    wire peak_start = peak_access && stat_idle;
    wire any_start = access && core_access && core_running && stat_idle;
    wire peak_return = stat_wait && core_running && stat_ack_sync && peak_read;
    wire id_return = access && id_read;

    assign cfg_ack_next = cfg_ack_d && !peak_access;
    assign stat_req_next = stat_req_d || peak_start;
    assign stat_wait_next = stat_wait_d || peak_start;
    // the base loads the clear bits of a STATUS clear as the request rises,
    // and clears them as it completes; they now change only as a request rises
    assign stat_clear_next = !any_start ? stat_clear : peak_start ? 2'b00 : stat_clear_d;
    assign peak_clear_next = any_start ? peak_read : peak_clear;

    assign cfg_rdata_next[0] = (cfg_rdata_d[0] && !id_return) || (peak_return && stat_peak[0]);
    assign cfg_rdata_next[1] = cfg_rdata_d[1] || id_return || (peak_return && stat_peak[1]);
    assign cfg_rdata_next[5:2] = cfg_rdata_d[5:2] | ({4{peak_return}} & stat_peak[5:2]);

    // peak level
    function [5:0] gray_to_binary;
        input [5:0] gray;
        integer bit_index;
        begin
            gray_to_binary[5] = gray[5];
            for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    wire [5:0] level_raw = gray_to_binary(map_wr_gray_sync) - gray_to_binary(map_rd_gray);
    wire [5:0] level = core_vid_running ? level_raw : 6'd0;
    wire       stat_take = stat_req_sync && !stat_ack && core_cfg_running;
    wire       restart = stat_take && peak_clear;

    assign map_peak_next = (restart || (level > map_peak)) ? level : map_peak;
    assign stat_peak_next = stat_take ? map_peak : stat_peak;

endmodule
