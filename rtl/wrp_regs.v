module wrp_regs #(
    parameter H_TAPS = 5
) (
    input                         clk_cfg,
    /* verilator lint_off SYNCASYNCNET */
    input                         rst_cfg_n,
    /* verilator lint_on SYNCASYNCNET */
    input                         rst_core_n,
    input                         test_mode,

    input                         cfg_req,
    input                         cfg_we,
    input      [11:0]             cfg_addr,
    input      [31:0]             cfg_wdata,
    output reg                    cfg_ack,
    output reg [31:0]             cfg_rdata,

    output reg                    set_bypass,
    output reg [10:0]             set_map_width,
    output reg [10:0]             set_map_height,
    output reg [10:0]             set_src_width,
    output reg [10:0]             set_src_height,
    output reg [7:0]              set_gain,
    output reg [15:0]             set_level_t1,
    output reg [15:0]             set_level_t2,
    output reg [25:0]             set_level0_base,
    output reg [25:0]             set_level1_base,
    output reg [25:0]             set_level2_base,
    output reg [8*H_TAPS-1:0]     set_hcoef,

    input                         xfer_req,
    output reg                    xfer_frozen,
    output reg                    stat_req,
    output reg [1:0]              stat_clear,
    input                         stat_ack,
    input      [66:0]             stat_data
);

    localparam [9:0] WORD_CTRL         = 10'h000;
    localparam [9:0] WORD_STATUS       = 10'h001;
    localparam [9:0] WORD_MAP_SIZE     = 10'h002;
    localparam [9:0] WORD_SRC_SIZE     = 10'h003;
    localparam [9:0] WORD_GAIN         = 10'h004;
    localparam [9:0] WORD_LEVEL_THRESH = 10'h005;
    localparam [9:0] WORD_LEVEL0_BASE  = 10'h006;
    localparam [9:0] WORD_LEVEL1_BASE  = 10'h007;
    localparam [9:0] WORD_LEVEL2_BASE  = 10'h008;
    localparam [9:0] WORD_FIELD_COUNT  = 10'h020;
    localparam [9:0] WORD_FILL_COUNT   = 10'h021;
    localparam [9:0] WORD_ID           = 10'h03f;

    localparam [7:0] TAP_COUNT = H_TAPS;
    localparam [8*H_TAPS-1:0] HCOEF_RESET = {{(8*H_TAPS-8){1'b0}}, 8'h40} << (8*((H_TAPS-1)/2));

    wire       cfg_rst_n;
    wire       settings_running;
    wire       core_running;
    wire       xfer_req_sync;
    wire       stat_ack_sync;

    reg        port_enable;
    reg        stat_wait;
    reg [31:0] read_word;
    reg [31:0] core_word;
    reg        hcoef_hit;

    integer    read_tap;
    integer    write_tap;

    // port logic reset
    wrp_reset_sync u_reset_sync_cfg (
        .clk        (clk_cfg),
        .rst_n      (rst_cfg_n),
        .test_mode  (test_mode),
        .rst_sync_n (cfg_rst_n)
    );

    // the settings clear synchronously from a plain two-flop copy of the pin, so they change only at
    // the third clk_cfg edge of a reset, after the core has blocked its copy strobe
    wrp_sync u_sync_settings_reset (
        .clk   (clk_cfg),
        .rst_n (1'b1),
        .d     (rst_cfg_n),
        .q     (settings_running)
    );

    // core side state
    wrp_sync u_sync_core_running (
        .clk   (clk_cfg),
        .rst_n (cfg_rst_n),
        .d     (rst_core_n),
        .q     (core_running)
    );

    wrp_sync u_sync_xfer_req (
        .clk   (clk_cfg),
        .rst_n (cfg_rst_n),
        .d     (xfer_req),
        .q     (xfer_req_sync)
    );

    wrp_sync u_sync_stat_ack (
        .clk   (clk_cfg),
        .rst_n (cfg_rst_n),
        .d     (stat_ack),
        .q     (stat_ack_sync)
    );

    // address decode, byte addresses off a word boundary are unlisted
    wire [9:0] word = (cfg_addr[1:0] == 2'b00) ? cfg_addr[11:2] : 10'h3ff;
    wire       hcoef_range = (word[9:3] == 7'h02) && ({5'd0, cfg_addr[4:2]} < TAP_COUNT);
    wire       core_word_select = (word == WORD_STATUS) || (word == WORD_FIELD_COUNT) || (word == WORD_FILL_COUNT);
    wire       status_clear_write = cfg_we && (word == WORD_STATUS) && (cfg_wdata[1:0] != 2'b00);
    wire       core_access = (!cfg_we && core_word_select) || status_clear_write;

    wire       settings_word = (word == WORD_CTRL) ||
                               (word == WORD_MAP_SIZE) ||
                               (word == WORD_SRC_SIZE) ||
                               (word == WORD_GAIN) ||
                               (word == WORD_LEVEL_THRESH) ||
                               (word == WORD_LEVEL0_BASE) ||
                               (word == WORD_LEVEL1_BASE) ||
                               (word == WORD_LEVEL2_BASE) ||
                               hcoef_range;

    // access control
    wire access = cfg_req && !cfg_ack && port_enable && !stat_wait;
    wire write_blocked = xfer_frozen || xfer_req_sync;
    wire settings_write = access && cfg_we && settings_word && !write_blocked;
    wire stat_idle = !stat_req && !stat_ack_sync;

    // local read data
    always @(*) begin
        read_word = 32'd0;
        hcoef_hit = 1'b0;
        case (word)
            WORD_CTRL:         read_word[0] = set_bypass;
            WORD_MAP_SIZE:     read_word = {5'd0, set_map_height, 5'd0, set_map_width};
            WORD_SRC_SIZE:     read_word = {5'd0, set_src_height, 5'd0, set_src_width};
            WORD_GAIN:         read_word[7:0] = set_gain;
            WORD_LEVEL_THRESH: read_word = {set_level_t2, set_level_t1};
            WORD_LEVEL0_BASE:  read_word[25:0] = set_level0_base;
            WORD_LEVEL1_BASE:  read_word[25:0] = set_level1_base;
            WORD_LEVEL2_BASE:  read_word[25:0] = set_level2_base;
            WORD_ID:           read_word = {16'h5752, TAP_COUNT, 8'h01};
            default:           hcoef_hit = hcoef_range;
        endcase
        for (read_tap = 0; read_tap < H_TAPS; read_tap = read_tap + 1) begin
            if (hcoef_hit && (cfg_addr[4:2] == read_tap[2:0]))
                read_word[7:0] = set_hcoef[8*read_tap +: 8];
        end
    end

    // core read data
    always @(*) begin
        core_word = 32'd0;
        if (!cfg_we) begin
            case (word)
                WORD_STATUS:      core_word[2:0] = stat_data[66:64];
                WORD_FIELD_COUNT: core_word = stat_data[63:32];
                WORD_FILL_COUNT:  core_word = stat_data[31:0];
                default:          core_word = 32'd0;
            endcase
        end
    end

    // port enable follows the settings clear
    always @(posedge clk_cfg or negedge cfg_rst_n) begin
        if (!cfg_rst_n)
            port_enable <= 1'b0;
        else
            port_enable <= settings_running;
    end

    // transfer freeze
    always @(posedge clk_cfg or negedge cfg_rst_n) begin
        if (!cfg_rst_n)
            xfer_frozen <= 1'b0;
        else
            xfer_frozen <= xfer_req_sync;
    end

    // register port and status handshake
    always @(posedge clk_cfg or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_ack    <= 1'b0;
            cfg_rdata  <= 32'd0;
            stat_req   <= 1'b0;
            stat_clear <= 2'b00;
            stat_wait  <= 1'b0;
        end else begin
            cfg_ack   <= 1'b0;
            cfg_rdata <= 32'd0;

            if (stat_wait) begin
                if (!core_running) begin
                    cfg_ack    <= 1'b1;
                    stat_req   <= 1'b0;
                    stat_clear <= 2'b00;
                    stat_wait  <= 1'b0;
                end else if (stat_ack_sync) begin
                    cfg_ack    <= 1'b1;
                    cfg_rdata  <= core_word;
                    stat_req   <= 1'b0;
                    stat_clear <= 2'b00;
                    stat_wait  <= 1'b0;
                end
            end else if (access) begin
                if (core_access && core_running) begin
                    if (stat_idle) begin
                        stat_req   <= 1'b1;
                        stat_clear <= status_clear_write ? cfg_wdata[1:0] : 2'b00;
                        stat_wait  <= 1'b1;
                    end
                end else if (cfg_we) begin
                    if (!(settings_word && write_blocked))
                        cfg_ack <= 1'b1;
                end else begin
                    cfg_ack   <= 1'b1;
                    cfg_rdata <= core_access ? 32'd0 : read_word;
                end
            end
        end
    end

    // settings registers
    always @(posedge clk_cfg) begin
        if (!settings_running) begin
            set_bypass      <= 1'b0;
            set_map_width   <= 11'd1920;
            set_map_height  <= 11'd540;
            set_src_width   <= 11'd1920;
            set_src_height  <= 11'd540;
            set_gain        <= 8'h10;
            set_level_t1    <= 16'd64;
            set_level_t2    <= 16'd128;
            set_level0_base <= 26'd0;
            set_level1_base <= 26'd0;
            set_level2_base <= 26'd0;
            set_hcoef       <= HCOEF_RESET;
        end else if (settings_write) begin
            case (word)
                WORD_CTRL: begin
                    set_bypass <= cfg_wdata[0];
                end
                WORD_MAP_SIZE: begin
                    set_map_width  <= cfg_wdata[10:0];
                    set_map_height <= cfg_wdata[26:16];
                end
                WORD_SRC_SIZE: begin
                    set_src_width  <= cfg_wdata[10:0];
                    set_src_height <= cfg_wdata[26:16];
                end
                WORD_GAIN: begin
                    set_gain <= cfg_wdata[7:0];
                end
                WORD_LEVEL_THRESH: begin
                    set_level_t1 <= cfg_wdata[15:0];
                    set_level_t2 <= cfg_wdata[31:16];
                end
                WORD_LEVEL0_BASE: begin
                    set_level0_base <= cfg_wdata[25:0];
                end
                WORD_LEVEL1_BASE: begin
                    set_level1_base <= cfg_wdata[25:0];
                end
                WORD_LEVEL2_BASE: begin
                    set_level2_base <= cfg_wdata[25:0];
                end
                default: begin
                    for (write_tap = 0; write_tap < H_TAPS; write_tap = write_tap + 1) begin
                        if (cfg_addr[4:2] == write_tap[2:0])
                            set_hcoef[8*write_tap +: 8] <= cfg_wdata[7:0];
                    end
                end
            endcase
        end
    end

endmodule
