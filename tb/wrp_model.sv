package wrp_model_pkg;

    localparam int MAX_TAPS = 7;
    localparam int MAX_WIDTH = 2048;

    // register addresses
    localparam bit [11:0] REG_CTRL         = 12'h000;
    localparam bit [11:0] REG_STATUS       = 12'h004;
    localparam bit [11:0] REG_MAP_SIZE     = 12'h008;
    localparam bit [11:0] REG_SRC_SIZE     = 12'h00C;
    localparam bit [11:0] REG_GAIN         = 12'h010;
    localparam bit [11:0] REG_LEVEL_THRESH = 12'h014;
    localparam bit [11:0] REG_LEVEL0_BASE  = 12'h018;
    localparam bit [11:0] REG_LEVEL1_BASE  = 12'h01C;
    localparam bit [11:0] REG_LEVEL2_BASE  = 12'h020;
    localparam bit [11:0] REG_HCOEF        = 12'h040;
    localparam bit [11:0] REG_FIELD_COUNT  = 12'h080;
    localparam bit [11:0] REG_FILL_COUNT   = 12'h084;
    localparam bit [11:0] REG_ID           = 12'h0FC;

    // map patterns
    localparam int MAP_ZERO      = 0;
    localparam int MAP_REFERENCE = 1;
    localparam int MAP_RANDOM    = 2;
    localparam int MAP_SMOOTH    = 3;
    localparam int MAP_CORNERS   = 4;
    localparam int MAP_ODD_ROWS  = 5;
    localparam int MAP_SCATTER   = 6;
    localparam int MAP_RAMP      = 7;

    function automatic bit [31:0] mix(bit [31:0] value);
        value = value ^ (value >> 16);
        value = value * 32'h7feb352d;
        value = value ^ (value >> 15);
        value = value * 32'h846ca68b;
        value = value ^ (value >> 16);
        return value;
    endfunction

    function automatic bit [31:0] hash3(int a, int b, int c);
        return mix(32'(a) ^ mix(32'(b) ^ mix(32'(c) ^ 32'h5bd1e995)));
    endfunction

    function automatic int clamp(int value, int low, int high);
        if (value < low)
            return low;
        if (value > high)
            return high;
        return value;
    endfunction

    function automatic int absolute(int value);
        return value < 0 ? -value : value;
    endfunction

    function automatic int triangle(int position, int period, int amplitude);
        int phase;
        phase = position % period;
        if (phase < 0)
            phase = phase + period;
        if (phase < period / 2)
            return -amplitude + (4 * amplitude * phase) / period;
        return 3 * amplitude - (4 * amplitude * phase) / period;
    endfunction

    function automatic bit [15:0] offsets(int x_offset, int y_offset);
        bit [7:0] x_part;
        bit [7:0] y_part;
        x_part = 8'(clamp(x_offset, -128, 127));
        y_part = 8'(clamp(y_offset, -128, 127));
        return {y_part, x_part};
    endfunction

    // map sample of column x on map row r; variant selects the shape within a pattern
    function automatic bit [15:0] map_sample(int pattern, int variant, int seed, int x, int r);
        bit [31:0] noise;
        int target_x;
        int low;
        int high;
        noise = hash3(seed, x, r);
        case (pattern)
            MAP_REFERENCE: begin
                // a slow horizontal ripple over rows compressed vertically by 1, 2 and then 3, which
                // take levels 0, 1 and 2 with thresholds of 64 and 96, then an identity band from row variant on
                if (variant > 0 && r >= variant)
                    return 16'h0000;
                if (r < 10)
                    return offsets(triangle(x, 960, 30), 0);
                if (r < 20)
                    return offsets(triangle(x, 960, 30), r - 10);
                return offsets(triangle(x, 960, 30), 10 + 2 * (r - 20));
            end
            MAP_RANDOM:
                return noise[15:0];
            MAP_SMOOTH:
                return offsets(triangle(x + 3 * r + seed, 32 + 8 * (seed % 5), 4 + seed % 7),
                               triangle(x + r + 5 * seed, 64, 2 + seed % 3));
            MAP_CORNERS: begin
                // outward push from the middle, scaled by the gain
                if (variant == 0)
                    return offsets(x < 32 ? -100 : 100, r < 4 ? -100 : 100);
                return offsets(x < 32 ? -1 - int'(noise[2:0]) : 1 + int'(noise[2:0]),
                               r < 4 ? -1 - int'(noise[5:3]) : 1 + int'(noise[5:3]));
            end
            MAP_ODD_ROWS:
                return offsets(r % 2 == 1 ? (variant == 0 ? 31 : -31) : 0, 0);
            MAP_SCATTER: begin
                // quads on tile corners (x0 = 31 mod 32, y0 odd on rows 4g+1), constant over four rows
                noise = hash3(seed, x, r / 4);
                if (x % 16 >= variant)
                    return 16'h0000;
                low = 0;
                while (32 * low + 31 - x < -128)
                    low++;
                high = low;
                while (32 * (high + 1) + 31 - x <= 127)
                    high++;
                target_x = 32 * (low + int'(noise[7:0]) % (high - low + 1)) + 31;
                return offsets(target_x - x, 2 * (int'(noise[15:8]) % 50));
            end
            MAP_RAMP:
                return offsets(x * (variant + 1) / 4 - 10, r - 3);
            default:
                return 16'h0000;
        endcase
    endfunction

    // frame-memory content: pixel index i of the 128-bit word at byte address word_address
    // region, column and row are taken from the address as the tile layout places them
    function automatic bit [29:0] memory_pixel(bit [33:0] word_address, int index, int picture);
        int region;
        int tile_x;
        int tile_y;
        int beat;
        int column;
        int row;
        region = int'(word_address[33:24]);
        tile_y = int'(word_address[23:14]);
        tile_x = int'(word_address[13:8]);
        beat = int'(word_address[7:4]);
        column = 32 * tile_x + 2 * beat + (index & 1);
        row = 2 * tile_y + (index >> 1);
        return 30'(hash3(region * 4096 + picture, column, row));
    endfunction

    function automatic bit [127:0] memory_beat(bit [33:0] word_address, int picture);
        bit [127:0] beat;
        for (int index = 0; index < 4; index++)
            beat[32*index +: 32] = {2'b00, memory_pixel(word_address, index, picture)};
        return beat;
    endfunction

    function automatic bit [33:0] tile_address(bit [25:0] base, int x, int y);
        return {base, 8'h00} + {10'b0, 10'(y >> 1), 6'(x >> 5), 8'h00};
    endfunction

    // pixel (x, y) of a level whose frame-memory base is base
    function automatic bit [29:0] source_pixel(bit [25:0] base, int x, int y, int picture);
        bit [33:0] word_address;
        int beat;
        beat = (x % 32) / 2;
        word_address = tile_address(base, x, y) + 34'(16 * beat);
        return memory_pixel(word_address, (x & 1) + 2 * (y & 1), picture);
    endfunction

    class wrp_settings;
        int taps;
        bit bypass;
        int map_width;
        int map_height;
        int src_width;
        int src_height;
        int gain;
        int threshold1;
        int threshold2;
        bit [25:0] base [3];
        int coef [MAX_TAPS];

        function new(int tap_count);
            taps = tap_count;
            reset();
        endfunction

        function void reset();
            bypass = 0;
            map_width = 1920;
            map_height = 540;
            src_width = 1920;
            src_height = 540;
            gain = 16;
            threshold1 = 64;
            threshold2 = 128;
            for (int level = 0; level < 3; level++)
                base[level] = 0;
            for (int tap = 0; tap < MAX_TAPS; tap++)
                coef[tap] = tap == (taps - 1) / 2 ? 64 : 0;
        endfunction

        function wrp_settings copy();
            wrp_settings result;
            result = new(taps);
            result.bypass = bypass;
            result.map_width = map_width;
            result.map_height = map_height;
            result.src_width = src_width;
            result.src_height = src_height;
            result.gain = gain;
            result.threshold1 = threshold1;
            result.threshold2 = threshold2;
            result.base = base;
            result.coef = coef;
            return result;
        endfunction

        function bit is_setting(bit [11:0] address);
            if (address <= REG_LEVEL2_BASE && address != REG_STATUS)
                return 1;
            return address >= REG_HCOEF && address < REG_HCOEF + 12'(4 * taps);
        endfunction

        // register write as the register file applies it
        function void write(bit [11:0] address, bit [31:0] data);
            case (address)
                REG_CTRL:         bypass = data[0];
                REG_MAP_SIZE:     begin map_width = int'(data[10:0]); map_height = int'(data[26:16]); end
                REG_SRC_SIZE:     begin src_width = int'(data[10:0]); src_height = int'(data[26:16]); end
                REG_GAIN:         gain = int'(data[7:0]);
                REG_LEVEL_THRESH: begin threshold1 = int'(data[15:0]); threshold2 = int'(data[31:16]); end
                REG_LEVEL0_BASE:  base[0] = data[25:0];
                REG_LEVEL1_BASE:  base[1] = data[25:0];
                REG_LEVEL2_BASE:  base[2] = data[25:0];
                default:
                    if (address >= REG_HCOEF && address < REG_HCOEF + 12'(4 * taps) && address[1:0] == 0)
                        coef[(int'(address) - int'(REG_HCOEF)) / 4] = int'($signed(data[7:0]));
            endcase
        endfunction

        // read-back of a settings register, or of an address that holds nothing
        function bit [31:0] read(bit [11:0] address);
            case (address)
                REG_CTRL:         return {31'b0, bypass};
                REG_MAP_SIZE:     return {5'b0, 11'(map_height), 5'b0, 11'(map_width)};
                REG_SRC_SIZE:     return {5'b0, 11'(src_height), 5'b0, 11'(src_width)};
                REG_GAIN:         return {24'b0, 8'(gain)};
                REG_LEVEL_THRESH: return {16'(threshold2), 16'(threshold1)};
                REG_LEVEL0_BASE:  return {6'b0, base[0]};
                REG_LEVEL1_BASE:  return {6'b0, base[1]};
                REG_LEVEL2_BASE:  return {6'b0, base[2]};
                REG_ID:           return {16'h5752, 8'(taps), 8'h01};
                default:
                    if (address >= REG_HCOEF && address < REG_HCOEF + 12'(4 * taps) && address[1:0] == 0)
                        return {24'b0, 8'(coef[(int'(address) - int'(REG_HCOEF)) / 4])};
            endcase
            return 32'h0;
        endfunction
    endclass

    // one field as the block must deliver it: settings copied at its start, map and source picture
    class wrp_field;
        wrp_settings settings;
        int number;
        int pattern;
        int variant;
        int seed;
        int picture;

        // output tracking
        bit done;
        bit may_truncate;
        bit undefined;
        bit vanished;
        realtime tail_deadline;
        int pixels_seen;
        realtime first_time;
        realtime last_time;

        // samples sent on each map line whose length differs from the map width
        int line_samples [int];

        // horizontally filtered map rows, three kept
        int row_tag [3];
        int row_x [3][MAX_WIDTH];
        int row_y [3][MAX_WIDTH];

        // last pixel's working values, for messages
        int last_level;
        int last_x0;
        int last_y0;
        int last_fx;
        int last_fy;
        int last_footprint;

        function new(wrp_settings field_settings, int field_number, int map_pattern, int map_variant,
                     int map_seed, int source_picture);
            settings = field_settings.copy();
            number = field_number;
            pattern = map_pattern;
            variant = map_variant;
            seed = map_seed;
            picture = source_picture;
            for (int slot = 0; slot < 3; slot++)
                row_tag[slot] = -1;
        endfunction

        function int pixel_count();
            return settings.map_width * settings.map_height;
        endfunction

        function int line_length(int r);
            if (line_samples.exists(r))
                return line_samples[r];
            return settings.map_width;
        endfunction

        function bit [15:0] sent_sample(int x, int r);
            return map_sample(pattern, variant, seed, x, r);
        endfunction

        // a short line is completed with its last sample, and a long line's samples beyond the width are dropped
        function bit [15:0] sample(int x, int r);
            if (x >= line_length(r))
                return sent_sample(line_length(r) - 1, r);
            return sent_sample(x, r);
        endfunction

        function int filter_row(int r);
            int slot;
            int half;
            int sum_x;
            int sum_y;
            bit [15:0] value;
            slot = r % 3;
            if (row_tag[slot] == r)
                return slot;
            half = (settings.taps - 1) / 2;
            for (int x = 0; x < settings.map_width; x++) begin
                sum_x = 0;
                sum_y = 0;
                for (int tap = 0; tap < settings.taps; tap++) begin
                    value = sample(clamp(x + tap - half, 0, settings.map_width - 1), r);
                    sum_x += settings.coef[tap] * int'($signed(value[7:0]));
                    sum_y += settings.coef[tap] * int'($signed(value[15:8]));
                end
                row_x[slot][x] = clamp((sum_x + 32) >>> 6, -128, 127);
                row_y[slot][x] = clamp((sum_y + 32) >>> 6, -128, 127);
            end
            row_tag[slot] = r;
            return slot;
        endfunction

        function bit [29:0] expected(int x, int y);
            int above;
            int centre;
            int below;
            int left;
            int right;
            int scaled_x;
            int scaled_y;
            int dxx;
            int dyx;
            int dxy;
            int dyy;
            int footprint;
            int level;
            int position_x;
            int position_y;
            int level_width;
            int level_height;
            int x0;
            int y0;
            int fx;
            int fy;
            int chroma_column;
            bit [29:0] top_left;
            bit [29:0] top_right;
            bit [29:0] bottom_left;
            bit [29:0] bottom_right;
            int luma;
            int chroma;
            int key;
            int top_chroma;
            int bottom_chroma;

            if (settings.bypass) begin
                scaled_x = 0;
                scaled_y = 0;
                dxx = 0;
                dyx = 0;
                dxy = 0;
                dyy = 0;
            end else begin
                above = filter_row(clamp(y - 1, 0, settings.map_height - 1));
                below = filter_row(clamp(y + 1, 0, settings.map_height - 1));
                centre = filter_row(y);
                left = clamp(x - 1, 0, settings.map_width - 1);
                right = clamp(x + 1, 0, settings.map_width - 1);
                scaled_x = vertical(above, centre, below, x, 0) * settings.gain;
                scaled_y = vertical(above, centre, below, x, 1) * settings.gain;
                dxx = (vertical(above, centre, below, right, 0) - vertical(above, centre, below, left, 0)) * settings.gain;
                dyx = (vertical(above, centre, below, right, 1) - vertical(above, centre, below, left, 1)) * settings.gain;
                dxy = settings.gain * (row_x[below][x] - row_x[above][x]);
                dyy = settings.gain * (row_y[below][x] - row_y[above][x]);
            end

            footprint = absolute(32 + dxx) + absolute(dyx);
            if (absolute(dxy) + absolute(32 + dyy) > footprint)
                footprint = absolute(dxy) + absolute(32 + dyy);
            if (footprint > 65535)
                footprint = 65535;
            level = footprint >= settings.threshold2 ? 2 : footprint >= settings.threshold1 ? 1 : 0;

            position_x = (16 * x + scaled_x) >>> level;
            position_y = (16 * y + scaled_y) >>> level;
            level_width = settings.src_width >> level;
            level_height = settings.src_height >> level;
            position_x = clamp(position_x, 0, 16 * (level_width - 1));
            position_y = clamp(position_y, 0, 16 * (level_height - 1));
            x0 = position_x >> 4;
            if (x0 > level_width - 2)
                x0 = level_width - 2;
            y0 = position_y >> 4;
            if (y0 > level_height - 2)
                y0 = level_height - 2;
            fx = position_x - 16 * x0;
            fy = position_y - 16 * y0;

            top_left = source_pixel(settings.base[level], x0, y0, picture);
            top_right = source_pixel(settings.base[level], x0 + 1, y0, picture);
            bottom_left = source_pixel(settings.base[level], x0, y0 + 1, picture);
            bottom_right = source_pixel(settings.base[level], x0 + 1, y0 + 1, picture);

            luma = ((16 - fx) * (16 - fy) * int'(top_left[9:0]) + fx * (16 - fy) * int'(top_right[9:0])
                    + (16 - fx) * fy * int'(bottom_left[9:0]) + fx * fy * int'(bottom_right[9:0]) + 128) >> 8;
            key = ((16 - fx) * (16 - fy) * int'(top_left[29:20]) + fx * (16 - fy) * int'(top_right[29:20])
                   + (16 - fx) * fy * int'(bottom_left[29:20]) + fx * fy * int'(bottom_right[29:20]) + 128) >> 8;
            chroma_column = (x0 & 1) == (x & 1) ? 0 : 1;
            top_chroma = chroma_column == 0 ? int'(top_left[19:10]) : int'(top_right[19:10]);
            bottom_chroma = chroma_column == 0 ? int'(bottom_left[19:10]) : int'(bottom_right[19:10]);
            chroma = ((16 - fy) * top_chroma + fy * bottom_chroma + 8) >> 4;

            last_level = level;
            last_x0 = x0;
            last_y0 = y0;
            last_fx = fx;
            last_fy = fy;
            last_footprint = footprint;
            return {10'(key), 10'(chroma), 10'(luma)};
        endfunction

        function int vertical(int above, int centre, int below, int x, bit component);
            if (component)
                return (row_y[above][x] + 2 * row_y[centre][x] + row_y[below][x] + 2) >>> 2;
            return (row_x[above][x] + 2 * row_x[centre][x] + row_x[below][x] + 2) >>> 2;
        endfunction

        // tile bounds of a level, for checking requested addresses
        function bit owns_tile(bit [33:0] address);
            bit [33:0] offset;
            int tile_x;
            int tile_y;
            for (int level = 0; level < 3; level++) begin
                offset = address - {settings.base[level], 8'h00};
                if (offset < 34'h1000000 && offset[7:0] == 0) begin
                    tile_x = int'(offset[13:8]);
                    tile_y = int'(offset[23:14]);
                    if (tile_x <= ((settings.src_width >> level) - 1) >> 5
                        && tile_y <= ((settings.src_height >> level) - 1) >> 1)
                        return 1;
                end
            end
            return 0;
        endfunction
    endclass

endpackage
