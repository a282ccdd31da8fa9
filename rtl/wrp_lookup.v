module wrp_lookup (
    input             clk_lookup,
    input             core_rst_n,
    input             tags_invalidate,
    input             field_drained,
    input             front_clear,
    input             pix_valid,
    input      [1:0]  pix_level,
    input      [10:0] pix_x0,
    input      [10:0] pix_y0,
    input      [4:0]  pix_fx,
    input      [4:0]  pix_fy,
    input             pix_odd,
    input             pix_line_start,
    input             pix_field_start,
    input             pix_field_end,
    output            lookup_stall,
    output            lookup_busy,
    output            desc_valid,
    output     [63:0] desc_data,
    output     [2:0]  miss_push_count,
    output     [71:0] miss_push_key,
    output     [19:0] miss_push_slot,
    output     [31:0] ready_clear,
    input             miss_pop,
    input             fifo_pop,
    input      [31:0] release_vector
);

    // thermometer code, bit n set when the value is at least n+1, saturating at 4
    function [3:0] thermometer_add;
        input [3:0] a;
        input [3:0] b;
        begin
            thermometer_add[0] = a[0] | b[0];
            thermometer_add[1] = a[1] | b[1] | (a[0] & b[0]);
            thermometer_add[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
            thermometer_add[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
        end
    endfunction

    function [4:0] slot_encode;
        input [31:0] onehot;
        integer i;
        begin
            slot_encode = 5'd0;
            for (i = 0; i < 32; i = i + 1)
                if (onehot[i])
                    slot_encode = slot_encode | i[4:0];
        end
    endfunction

    function [2:0] count_ones;
        input [3:0] bits;
        begin
            count_ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
        end
    endfunction

    // input skid register
    reg        skid_valid;
    reg [1:0]  skid_level;
    reg [10:0] skid_x0;
    reg [10:0] skid_y0;
    reg [4:0]  skid_fx;
    reg [4:0]  skid_fy;
    reg        skid_odd;
    reg        skid_line_start;
    reg        skid_field_start;
    reg        skid_field_end;

    // compare register
    reg        compare_valid;
    reg [1:0]  compare_level;
    reg [5:0]  compare_tile_x;
    reg [5:0]  compare_tile_x_next;
    reg [9:0]  compare_tile_y;
    reg [9:0]  compare_tile_y_next;
    reg        compare_cross_x;
    reg        compare_cross_y;
    reg [19:0] compare_side;

    // allocate register
    reg        allocate_valid;
    reg [19:0] allocate_side;
    reg        allocate_cross_x;
    reg        allocate_cross_y;
    reg [3:0]  allocate_hit;
    reg [4:0]  allocate_hit_slot [0:3];
    reg [1:0]  allocate_miss_rank [0:3];
    reg [2:0]  allocate_misses;
    reg [3:0]  allocate_lanes;
    reg [1:0]  allocate_lane_corner [0:3];
    reg [4:0]  allocate_lane_slot [0:3];
    reg [1:0]  allocate_level;
    reg [5:0]  allocate_tile_x;
    reg [5:0]  allocate_tile_x_next;
    reg [9:0]  allocate_tile_y;
    reg [9:0]  allocate_tile_y_next;
    reg [31:0] allocate_slots;
    reg [31:0] allocate_hits;

    // the allocate fields load every cycle and count only with allocate_valid, which keeps the stall's
    // fanout small
    wire [2:0]  allocate_miss_count = allocate_valid ? allocate_misses : 3'd0;
    wire [3:0]  allocate_lane_valid = {4{allocate_valid}} & allocate_lanes;
    wire [31:0] allocate_mask = {32{allocate_valid}} & allocate_slots;
    wire [31:0] allocate_hit_mask = {32{allocate_valid}} & allocate_hits;

    // occupancy seen by the lookup
    reg [3:0] queue_used;
    reg [8:0] fifo_used;

    // keys: 0 tile of (x0, y0), 1 its right neighbour, 2 the one below, 3 diagonal
    wire [3:0] key_valid;

    assign key_valid = {compare_cross_x & compare_cross_y, compare_cross_y, compare_cross_x, 1'b1}
                       & {4{compare_valid}};

    // tags against the four keys, slots being allocated in this cycle excluded
    wire [31:0] match [0:3];
    wire [31:0] zero;
    wire [31:0] unreferenced;
    wire [31:0] count_nonzero;
    wire [31:0] lane_decode [0:3];
    wire        advance;

    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : g_slot
            reg  [17:0] key;
            reg         valid;
            reg  [8:0]  count;
            reg         empty;
            wire        usable = valid & ~allocate_mask[slot];
            wire        level_equal = (key[17:16] == compare_level);
            wire        x_equal = (key[15:10] == compare_tile_x);
            wire        x_next_equal = (key[15:10] == compare_tile_x_next);
            wire        y_equal = (key[9:0] == compare_tile_y);
            wire        y_next_equal = (key[9:0] == compare_tile_y_next);
            wire        x_select = (lane_decode[0][slot] & allocate_lane_corner[0][0])
                                 | (lane_decode[1][slot] & allocate_lane_corner[1][0])
                                 | (lane_decode[2][slot] & allocate_lane_corner[2][0])
                                 | (lane_decode[3][slot] & allocate_lane_corner[3][0]);
            wire        y_select = (lane_decode[0][slot] & allocate_lane_corner[0][1])
                                 | (lane_decode[1][slot] & allocate_lane_corner[1][1])
                                 | (lane_decode[2][slot] & allocate_lane_corner[2][1])
                                 | (lane_decode[3][slot] & allocate_lane_corner[3][1]);
            wire [1:0]  gain = {1'b0, allocate_hit_mask[slot]} + {1'b0, allocate_mask[slot]};
            wire        take = release_vector[slot];
            wire        borrow = take & (gain == 2'd0);
            wire [8:0]  delta = {{7{borrow}}, take ? (gain == 2'd0) : (gain == 2'd2), (gain == 2'd1) ^ take};

            assign match[0][slot] = usable & level_equal & x_equal & y_equal;
            assign match[1][slot] = usable & level_equal & x_next_equal & y_equal;
            assign match[2][slot] = usable & level_equal & x_equal & y_next_equal;
            assign match[3][slot] = usable & level_equal & x_next_equal & y_next_equal;
            assign count_nonzero[slot] = |count;
            assign zero[slot] = empty;

            always @(posedge clk_lookup or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    valid <= 1'b0;
                    count <= 9'd0;
                    empty <= 1'b1;
                end else begin
                    if (tags_invalidate)
                        valid <= 1'b0;
                    else if (allocate_mask[slot])
                        valid <= 1'b1;
                    count <= count + delta;
                    empty <= (count + delta == 9'd0);
                end
            end

            // tag storage, qualified by valid
            always @(posedge clk_lookup) begin
                if (allocate_mask[slot])
                    key <= {allocate_level, x_select ? allocate_tile_x_next : allocate_tile_x,
                            y_select ? allocate_tile_y_next : allocate_tile_y};
            end
        end
    endgenerate

    // hit references of the allocating pixel are counted at the end of its allocate cycle, so its hit slots
    // are kept out of the free set here, as if counted one edge earlier
    assign unreferenced = zero & ~allocate_hit_mask;

    // forwarding of the tags written at the end of this cycle
    wire       level_same = (allocate_level == compare_level);
    wire [3:0] x_same;
    wire [3:0] y_same;
    wire [3:0] forward [0:3];
    wire [3:0] forward_any;
    wire [4:0] forward_slot [0:3];

    // index {allocate corner, compare corner}: 0 tile, 1 tile plus one
    assign x_same[0] = (allocate_tile_x == compare_tile_x);
    assign x_same[1] = (allocate_tile_x == compare_tile_x_next);
    assign x_same[2] = (allocate_tile_x_next == compare_tile_x);
    assign x_same[3] = (allocate_tile_x_next == compare_tile_x_next);
    assign y_same[0] = (allocate_tile_y == compare_tile_y);
    assign y_same[1] = (allocate_tile_y == compare_tile_y_next);
    assign y_same[2] = (allocate_tile_y_next == compare_tile_y);
    assign y_same[3] = (allocate_tile_y_next == compare_tile_y_next);

    genvar key_index;
    genvar lane;
    generate
        for (key_index = 0; key_index < 4; key_index = key_index + 1) begin : g_forward
            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                wire [1:0] x_pair = {allocate_lane_corner[lane][0], (key_index % 2) == 1};
                wire [1:0] y_pair = {allocate_lane_corner[lane][1], (key_index / 2) == 1};
                assign forward[key_index][lane] = allocate_lane_valid[lane] & level_same & x_same[x_pair]
                                                & y_same[y_pair];
            end
            assign forward_any[key_index] = |forward[key_index];
            assign forward_slot[key_index] = ({5{forward[key_index][0]}} & allocate_lane_slot[0])
                                           | ({5{forward[key_index][1]}} & allocate_lane_slot[1])
                                           | ({5{forward[key_index][2]}} & allocate_lane_slot[2])
                                           | ({5{forward[key_index][3]}} & allocate_lane_slot[3]);
        end
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_decode
            assign lane_decode[lane] = {31'd0, allocate_lane_valid[lane]} << allocate_lane_slot[lane];
        end
    endgenerate

    // hits and misses of the compare pixel
    wire [3:0]  regular_hit;
    wire [3:0]  hit;
    wire [3:0]  miss;
    wire [3:0]  needs_free;
    wire [31:0] hit_vector;
    wire [31:0] forward_vector;
    wire [31:0] forward_lane_vector [0:3];

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_key
            assign regular_hit[j] = |match[j];
            assign hit[j] = key_valid[j] & (regular_hit[j] | forward_any[j]);
            assign miss[j] = key_valid[j] & ~hit[j];
            // a miss, or a hit that takes the first reference of an unreferenced slot
            assign needs_free[j] = key_valid[j] & ~forward_any[j] & ~(|(match[j] & ~unreferenced));
        end
    endgenerate

    assign hit_vector = ({32{key_valid[0]}} & match[0]) | ({32{key_valid[1]}} & match[1])
                      | ({32{key_valid[2]}} & match[2]) | ({32{key_valid[3]}} & match[3]);

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_forward_vector
            wire used = (key_valid[0] & forward[0][lane]) | (key_valid[1] & forward[1][lane])
                      | (key_valid[2] & forward[2][lane]) | (key_valid[3] & forward[3][lane]);
            assign forward_lane_vector[lane] = {32{used}} & lane_decode[lane];
        end
    endgenerate

    assign forward_vector = forward_lane_vector[0] | forward_lane_vector[1] | forward_lane_vector[2]
                          | forward_lane_vector[3];

    // free slots: unreferenced and not being allocated, first four picked by prefix count
    wire [31:0] free = unreferenced & ~allocate_mask;

    genvar level;
    genvar position;
    generate
        for (level = 0; level < 6; level = level + 1) begin : g_prefix
            wire [3:0] sum [0:31];
            for (position = 0; position < 32; position = position + 1) begin : g_position
                if (level == 0) begin : g_base
                    assign sum[position] = {3'd0, free[position]};
                end else if (((position >> (level - 1)) & 1) == 1) begin : g_add
                    assign sum[position] = thermometer_add(g_prefix[level-1].sum[position],
                        g_prefix[level-1].sum[((position >> (level - 1)) << (level - 1)) - 1]);
                end else begin : g_pass
                    assign sum[position] = g_prefix[level-1].sum[position];
                end
            end
        end
    endgenerate

    wire [31:0] candidate_onehot [0:3];
    wire [3:0]  free_total = g_prefix[5].sum[31];

    generate
        for (position = 0; position < 32; position = position + 1) begin : g_candidate
            wire [3:0] earlier;
            if (position == 0) begin : g_first
                assign earlier = 4'd0;
            end else begin : g_rest
                assign earlier = g_prefix[5].sum[position-1];
            end
            assign candidate_onehot[0][position] = free[position] & ~earlier[0];
            assign candidate_onehot[1][position] = free[position] & earlier[0] & ~earlier[1];
            assign candidate_onehot[2][position] = free[position] & earlier[1] & ~earlier[2];
            assign candidate_onehot[3][position] = free[position] & earlier[2] & ~earlier[3];
        end
    endgenerate

    // candidates hit by this pixel are skipped, the rest are packed into lanes
    wire [3:0] candidate_usable;
    wire [4:0] candidate_slot [0:3];
    wire [1:0] candidate_rank [0:3];
    wire [2:0] miss_count = count_ones(miss);
    wire [3:0] candidate_used;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_pick
            assign candidate_usable[j] = free_total[j] & ~(|(candidate_onehot[j] & hit_vector));
            assign candidate_slot[j] = slot_encode(candidate_onehot[j]);
            assign candidate_used[j] = candidate_usable[j] & ({1'b0, candidate_rank[j]} < miss_count);
        end
    endgenerate

    assign candidate_rank[0] = 2'd0;
    assign candidate_rank[1] = {1'b0, candidate_usable[0]};
    assign candidate_rank[2] = {1'b0, candidate_usable[0]} + {1'b0, candidate_usable[1]};
    assign candidate_rank[3] = {1'b0, candidate_usable[0]} + {1'b0, candidate_usable[1]}
                             + {1'b0, candidate_usable[2]};

    wire [4:0] lane_slot [0:3];

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_slot
            localparam [1:0] LANE = lane;
            assign lane_slot[lane] =
                  ({5{candidate_usable[0] & (candidate_rank[0] == LANE)}} & candidate_slot[0])
                | ({5{candidate_usable[1] & (candidate_rank[1] == LANE)}} & candidate_slot[1])
                | ({5{candidate_usable[2] & (candidate_rank[2] == LANE)}} & candidate_slot[2])
                | ({5{candidate_usable[3] & (candidate_rank[3] == LANE)}} & candidate_slot[3]);
        end
    endgenerate

    wire [31:0] mask_next = ({32{candidate_used[0]}} & candidate_onehot[0])
                          | ({32{candidate_used[1]}} & candidate_onehot[1])
                          | ({32{candidate_used[2]}} & candidate_onehot[2])
                          | ({32{candidate_used[3]}} & candidate_onehot[3]);

    // lane of each miss, and the corner tile that each lane carries
    wire [1:0] miss_rank [0:3];
    wire [1:0] lane_corner [0:3];

    assign miss_rank[0] = 2'd0;
    assign miss_rank[1] = {1'b0, miss[0]};
    assign miss_rank[2] = {1'b0, miss[0]} + {1'b0, miss[1]};
    assign miss_rank[3] = {1'b0, miss[0]} + {1'b0, miss[1]} + {1'b0, miss[2]};

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_corner
            localparam [1:0] LANE = lane;
            assign lane_corner[lane] = ({2{miss[1] & (miss_rank[1] == LANE)}} & 2'd1)
                                     | ({2{miss[2] & (miss_rank[2] == LANE)}} & 2'd2)
                                     | ({2{miss[3] & (miss_rank[3] == LANE)}} & 2'd3);
        end
    endgenerate

    // slot of each key that hits
    wire [4:0] hit_slot [0:3];

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_hit_slot
            assign hit_slot[j] = forward_any[j] ? forward_slot[j] : slot_encode(match[j]);
        end
    endgenerate

    // stall on the compare pixel only, from lookup registers
    wire [2:0] needs_count = count_ones(needs_free);
    reg        slots_short;

    always @(*) begin
        case (needs_count)
            3'd0:    slots_short = 1'b0;
            3'd1:    slots_short = !free_total[0];
            3'd2:    slots_short = !free_total[1];
            3'd3:    slots_short = !free_total[2];
            default: slots_short = !free_total[3];
        endcase
    end

    wire [4:0] queue_demand = {1'b0, queue_used} + {2'd0, allocate_miss_count} + {2'd0, miss_count};
    wire       queue_short = (queue_demand > 5'd8);
    wire       fifo_short = ({1'b0, fifo_used} + {9'd0, allocate_valid}) >= 10'd256;
    wire       stall = compare_valid & (slots_short | queue_short | fifo_short);

    assign advance = compare_valid & ~stall;

    // The front stalls on the skid register, one cycle late, so that no path from the compare and allocate
    // stages leaves the lookup. The pixel handed over in the first stalled cycle waits in the skid register.
    wire        in_valid = skid_valid | pix_valid;
    wire [1:0]  in_level = skid_valid ? skid_level : pix_level;
    wire [10:0] in_x0 = skid_valid ? skid_x0 : pix_x0;
    wire [10:0] in_y0 = skid_valid ? skid_y0 : pix_y0;
    wire [4:0]  in_fx = skid_valid ? skid_fx : pix_fx;
    wire [4:0]  in_fy = skid_valid ? skid_fy : pix_fy;
    wire        in_odd = skid_valid ? skid_odd : pix_odd;
    wire        in_line_start = skid_valid ? skid_line_start : pix_line_start;
    wire        in_field_start = skid_valid ? skid_field_start : pix_field_start;
    wire        in_field_end = skid_valid ? skid_field_end : pix_field_end;

    // a front clear drops the skid pixel, as it drops the address unit's output
    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n)
            skid_valid <= 1'b0;
        else
            skid_valid <= stall && in_valid && !front_clear;
    end

    // skid fields, qualified by skid_valid
    always @(posedge clk_lookup) begin
        if (stall && !skid_valid) begin
            skid_level       <= pix_level;
            skid_x0          <= pix_x0;
            skid_y0          <= pix_y0;
            skid_fx          <= pix_fx;
            skid_fy          <= pix_fy;
            skid_odd         <= pix_odd;
            skid_line_start  <= pix_line_start;
            skid_field_start <= pix_field_start;
            skid_field_end   <= pix_field_end;
        end
    end

    assign lookup_stall = skid_valid;

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            compare_valid <= 1'b0;
            compare_level <= 2'd0;
            compare_tile_x <= 6'd0;
            compare_tile_x_next <= 6'd0;
            compare_tile_y <= 10'd0;
            compare_tile_y_next <= 10'd0;
            compare_cross_x <= 1'b0;
            compare_cross_y <= 1'b0;
            compare_side <= 20'd0;
        end else if (!stall) begin
            compare_valid <= in_valid;
            if (in_valid) begin
                compare_level <= in_level;
                compare_tile_x <= in_x0[10:5];
                compare_tile_x_next <= in_x0[10:5] + 6'd1;
                compare_tile_y <= in_y0[10:1];
                compare_tile_y_next <= in_y0[10:1] + 10'd1;
                compare_cross_x <= &in_x0[4:0];
                compare_cross_y <= in_y0[0];
                compare_side <= {in_field_end, in_field_start, in_line_start, in_odd, in_fy, in_fx,
                                 in_y0[0], in_x0[4:0]};
            end
        end
    end

    // allocation: tags, references, ready bits and miss queue all change at the end of this cycle
    integer index;

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            allocate_valid <= 1'b0;
            allocate_side <= 20'd0;
            allocate_cross_x <= 1'b0;
            allocate_cross_y <= 1'b0;
            allocate_hit <= 4'd0;
            allocate_misses <= 3'd0;
            allocate_lanes <= 4'd0;
            allocate_slots <= 32'd0;
            allocate_hits <= 32'd0;
            allocate_level <= 2'd0;
            allocate_tile_x <= 6'd0;
            allocate_tile_x_next <= 6'd0;
            allocate_tile_y <= 10'd0;
            allocate_tile_y_next <= 10'd0;
            for (index = 0; index < 4; index = index + 1) begin
                allocate_lane_corner[index] <= 2'd0;
                allocate_lane_slot[index] <= 5'd0;
                allocate_hit_slot[index] <= 5'd0;
                allocate_miss_rank[index] <= 2'd0;
            end
        end else begin
            allocate_valid <= advance;
            allocate_misses <= miss_count;
            allocate_lanes <= {miss_count > 3'd3, miss_count > 3'd2, miss_count > 3'd1, miss_count > 3'd0};
            allocate_slots <= mask_next;
            allocate_hits <= hit_vector | forward_vector;
            allocate_side <= compare_side;
            allocate_cross_x <= compare_cross_x;
            allocate_cross_y <= compare_cross_y;
            allocate_hit <= hit;
            allocate_level <= compare_level;
            allocate_tile_x <= compare_tile_x;
            allocate_tile_x_next <= compare_tile_x_next;
            allocate_tile_y <= compare_tile_y;
            allocate_tile_y_next <= compare_tile_y_next;
            for (index = 0; index < 4; index = index + 1) begin
                allocate_lane_corner[index] <= lane_corner[index];
                allocate_lane_slot[index] <= lane_slot[index];
                allocate_hit_slot[index] <= hit_slot[index];
                allocate_miss_rank[index] <= miss_rank[index];
            end
        end
    end

    always @(posedge clk_lookup or negedge core_rst_n) begin
        if (!core_rst_n) begin
            queue_used <= 4'd0;
            fifo_used <= 9'd0;
        end else begin
            queue_used <= queue_used + {1'b0, allocate_miss_count} - {3'd0, miss_pop};
            fifo_used <= fifo_used + {8'd0, allocate_valid} - {8'd0, fifo_pop};
        end
    end

    // descriptor: slot of each corner of the quad
    wire [4:0] key_slot [0:3];

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_key_slot
            assign key_slot[j] = allocate_hit[j] ? allocate_hit_slot[j]
                               : allocate_lane_slot[allocate_miss_rank[j]];
        end
    endgenerate

    wire [4:0] slot_top_right = allocate_cross_x ? key_slot[1] : key_slot[0];
    wire [4:0] slot_bottom_left = allocate_cross_y ? key_slot[2] : key_slot[0];
    wire [4:0] slot_bottom_right = allocate_cross_y ? (allocate_cross_x ? key_slot[3] : key_slot[2])
                                 : slot_top_right;

    assign desc_valid = allocate_valid;
    assign desc_data = {24'd0, allocate_side, slot_bottom_right, slot_bottom_left, slot_top_right, key_slot[0]};
    assign miss_push_count = allocate_miss_count;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_push
            assign miss_push_key[18*lane+17:18*lane] = {allocate_level,
                allocate_lane_corner[lane][0] ? allocate_tile_x_next : allocate_tile_x,
                allocate_lane_corner[lane][1] ? allocate_tile_y_next : allocate_tile_y};
        end
    endgenerate

    assign miss_push_slot = {allocate_lane_slot[3], allocate_lane_slot[2], allocate_lane_slot[1],
                             allocate_lane_slot[0]};
    assign ready_clear = allocate_mask;

    wire references_zero = &zero;

    assign lookup_busy = compare_valid | allocate_valid | (queue_used != 4'd0) | (fifo_used != 9'd0)
                       | ~references_zero;

    // every reference must have been released once a field has drained
    always @(posedge clk_lookup) begin
        if (field_drained)
            assert (count_nonzero == 32'd0);
    end

endmodule
