module wrp_fill (
    input              clk_cache,
    input              core_rst_n,
    input              settings_load,
    input      [25:0]  set_level0_base,
    input      [25:0]  set_level1_base,
    input      [25:0]  set_level2_base,
    input      [2:0]   miss_push_count,
    input      [71:0]  miss_push_key,
    input      [19:0]  miss_push_slot,
    input      [31:0]  ready_clear,
    output reg         miss_pop,
    output reg [31:0]  slot_ready,
    output reg         fm_req_valid,
    input              fm_req_ready,
    output     [33:0]  fm_req_addr,
    input              fm_rsp_valid,
    input      [127:0] fm_rsp_data,
    output             bank_write_enable,
    output     [8:0]   bank_write_address,
    output     [127:0] bank_write_data,
    output             fill_busy,
    output reg         spurious_beat,
    output reg [31:0]  fill_count
);

    // level base copies
    reg [25:0] level0_base;
    reg [25:0] level1_base;
    reg [25:0] level2_base;

    always @(posedge clk_cache or negedge core_rst_n) begin
        if (!core_rst_n) begin
            level0_base <= 26'd0;
            level1_base <= 26'd0;
            level2_base <= 26'd0;
        end else if (settings_load) begin
            level0_base <= set_level0_base;
            level1_base <= set_level1_base;
            level2_base <= set_level2_base;
        end
    end

    // miss queue, up to four pushes per cycle
    reg  [3:0]  queue_write;
    reg  [3:0]  queue_read;
    wire        queue_empty = (queue_write == queue_read);
    wire [17:0] push_key [0:3];
    wire [4:0]  push_slot [0:3];
    wire [17:0] entry_key [0:7];
    wire [4:0]  entry_slot [0:7];

    assign push_key[0] = miss_push_key[17:0];
    assign push_key[1] = miss_push_key[35:18];
    assign push_key[2] = miss_push_key[53:36];
    assign push_key[3] = miss_push_key[71:54];
    assign push_slot[0] = miss_push_slot[4:0];
    assign push_slot[1] = miss_push_slot[9:5];
    assign push_slot[2] = miss_push_slot[14:10];
    assign push_slot[3] = miss_push_slot[19:15];

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_queue
            localparam [2:0] INDEX = entry;
            wire [2:0] lane = INDEX - queue_write[2:0];
            wire       write = (lane < miss_push_count);
            reg [17:0] key;
            reg [4:0]  slot;

            always @(posedge clk_cache) begin
                if (write) begin
                    key  <= push_key[lane[1:0]];
                    slot <= push_slot[lane[1:0]];
                end
            end

            assign entry_key[entry] = key;
            assign entry_slot[entry] = slot;
        end
    endgenerate

    // outstanding requests, in request order
    reg  [3:0] pending_write;
    reg  [3:0] pending_read;
    reg  [4:0] pending_slot [0:7];
    wire [3:0] issued = pending_write - pending_read;

    // address stage, then the request register at the port
    reg         fetch_valid;
    reg  [25:0] fetch_base;
    reg  [15:0] fetch_tile;
    reg  [4:0]  fetch_slot;
    reg  [25:0] request_tile;
    reg         request_taken;
    wire        request_load = fetch_valid && !fm_req_valid && !issued[3];
    wire        queue_pop = !queue_empty && (!fetch_valid || request_load);
    wire [17:0] head_key = entry_key[queue_read[2:0]];
    wire [1:0]  head_level = head_key[17:16];
    reg  [25:0] head_base;

    always @(*) begin
        case (head_level)
            2'd0:    head_base = level0_base;
            2'd1:    head_base = level1_base;
            default: head_base = level2_base;
        endcase
    end

    always @(posedge clk_cache or negedge core_rst_n) begin
        if (!core_rst_n) begin
            queue_write <= 4'd0;
            queue_read <= 4'd0;
            miss_pop <= 1'b0;
            fetch_valid <= 1'b0;
            fetch_base <= 26'd0;
            fetch_tile <= 16'd0;
            fetch_slot <= 5'd0;
        end else begin
            queue_write <= queue_write + {1'b0, miss_push_count};
            miss_pop <= queue_pop;
            if (queue_pop) begin
                queue_read <= queue_read + 4'd1;
                fetch_valid <= 1'b1;
                fetch_base <= head_base;
                fetch_tile <= {head_key[9:0], head_key[15:10]};
                fetch_slot <= entry_slot[queue_read[2:0]];
            end else if (request_load) begin
                fetch_valid <= 1'b0;
            end
        end
    end

    // fm_req_ready reaches only the valid and taken flops
    always @(posedge clk_cache or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fm_req_valid <= 1'b0;
            request_tile <= 26'd0;
            request_taken <= 1'b0;
            pending_write <= 4'd0;
            fill_count <= 32'd0;
        end else begin
            fm_req_valid <= request_load || (fm_req_valid && !fm_req_ready);
            request_taken <= fm_req_valid && fm_req_ready;
            if (request_load) begin
                request_tile <= fetch_base + {10'd0, fetch_tile};
                pending_write <= pending_write + 4'd1;
            end
            fill_count <= fill_count + {31'd0, request_taken};
        end
    end

    always @(posedge clk_cache) begin
        if (request_load)
            pending_slot[pending_write[2:0]] <= fetch_slot;
    end

    assign fm_req_addr = {request_tile, 8'd0};

    // response port register
    reg         response_valid;
    reg [127:0] response_data;

    always @(posedge clk_cache or negedge core_rst_n) begin
        if (!core_rst_n)
            response_valid <= 1'b0;
        else
            response_valid <= fm_rsp_valid;
    end

    always @(posedge clk_cache) begin
        response_data <= fm_rsp_data;
    end

    // beat k of a tile goes to word slot*16+k of every bank
    reg  [3:0] beat_index;
    reg        ready_set_valid;
    reg  [4:0] ready_set_slot;
    wire [3:0] outstanding = issued - {3'd0, fm_req_valid};
    wire       beat_accept = response_valid && (outstanding != 4'd0);
    wire       beat_last = (beat_index == 4'd15);
    wire [4:0] beat_slot = pending_slot[pending_read[2:0]];

    assign bank_write_enable = beat_accept;
    assign bank_write_address = {beat_slot, beat_index};
    assign bank_write_data = response_data;

    always @(posedge clk_cache or negedge core_rst_n) begin
        if (!core_rst_n) begin
            beat_index <= 4'd0;
            pending_read <= 4'd0;
            ready_set_valid <= 1'b0;
            ready_set_slot <= 5'd0;
            spurious_beat <= 1'b0;
        end else begin
            ready_set_valid <= beat_accept && beat_last;
            spurious_beat <= response_valid && !beat_accept;
            if (beat_accept) begin
                beat_index <= beat_index + 4'd1;
                ready_set_slot <= beat_slot;
                if (beat_last)
                    pending_read <= pending_read + 4'd1;
            end
        end
    end

    // ready bits, set in the cycle after the last beat's write
    wire [31:0] ready_set = {31'd0, ready_set_valid} << ready_set_slot;

    always @(posedge clk_cache or negedge core_rst_n) begin
        if (!core_rst_n)
            slot_ready <= 32'd0;
        else
            slot_ready <= (slot_ready | ready_set) & ~ready_clear;
    end

    assign fill_busy = !queue_empty || fetch_valid || (issued != 4'd0) || ready_set_valid;

endmodule
