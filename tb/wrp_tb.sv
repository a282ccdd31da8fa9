module wrp_tb;

    import wrp_model_pkg::*;

    real core_period = 13.333;
    real vid_period = 13.468;
    real cfg_period = 40.0;
    string test_name;
    int seed = 1;

    logic clk_core;
    logic clk_vid;
    logic clk_cfg;
    logic rst_core_n;
    logic rst_vid_n;
    logic rst_cfg_n;

    logic          fm_req_valid;
    logic          fm_req_ready;
    logic [33:0]   fm_req_addr;
    logic          fm_rsp_valid;
    logic [127:0]  fm_rsp_data;
    logic [15:0]   map_data;
    logic          map_valid;
    logic          map_line_start;
    logic          map_field_start;
    logic [29:0]   out_data;
    logic          out_valid;
    logic          out_line_start;
    logic          out_field_start;
    logic          cfg_req;
    logic          cfg_we;
    logic [11:0]   cfg_addr;
    logic [31:0]   cfg_wdata;
    logic          cfg_ack;
    logic [31:0]   cfg_rdata;
    logic          scan_en;
    logic          test_mode;
    logic [7:0]    scan_in;
    logic [7:0]    scan_out;

    cobarin_wrp dut (
        .clk_core        (clk_core),
        .clk_vid         (clk_vid),
        .clk_cfg         (clk_cfg),
        .rst_core_n      (rst_core_n),
        .rst_vid_n       (rst_vid_n),
        .rst_cfg_n       (rst_cfg_n),
        .fm_req_valid    (fm_req_valid),
        .fm_req_ready    (fm_req_ready),
        .fm_req_addr     (fm_req_addr),
        .fm_rsp_valid    (fm_rsp_valid),
        .fm_rsp_data     (fm_rsp_data),
        .map_data        (map_data),
        .map_valid       (map_valid),
        .map_line_start  (map_line_start),
        .map_field_start (map_field_start),
        .out_data        (out_data),
        .out_valid       (out_valid),
        .out_line_start  (out_line_start),
        .out_field_start (out_field_start),
        .cfg_req         (cfg_req),
        .cfg_we          (cfg_we),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // failure and watchdog

    bit finished = 0;

    function automatic void fail(string message);
        if (!finished) begin
            finished = 1;
            $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, message, $realtime);
            $finish;
        end
    endfunction

    task automatic pass();
        finished = 1;
        $display("%0d output pixels checked in %0d fields, %0d tile requests", pixels_total, field_counter,
                 requests_total);
        $display("BENCH PASS");
        $finish;
    endtask

    realtime watchdog_ns = 0.0;

    initial begin
        watchdog_ns = 4.0e6;
        #1;
        while ($realtime < watchdog_ns)
            #10000.0;
        fail($sformatf("watchdog, test still running after %0.0f ns", watchdog_ns));
    end

    // clocks

    bit clocks_running = 0;

    initial begin
        clk_core = 0;
        wait (clocks_running);
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        clk_vid = 0;
        wait (clocks_running);
        #3.7;
        forever begin
            #(vid_period / 2.0);
            clk_vid = ~clk_vid;
        end
    end

    initial begin
        clk_cfg = 0;
        wait (clocks_running);
        #11.1;
        forever begin
            #(cfg_period / 2.0);
            clk_cfg = ~clk_cfg;
        end
    end

    longint core_cycle = 0;
    longint cfg_cycle = 0;

    always @(posedge clk_core)
        core_cycle++;

    always @(posedge clk_cfg)
        cfg_cycle++;

    task automatic core_cycles(int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic vid_cycles(int count);
        repeat (count) @(posedge clk_vid);
    endtask

    task automatic cfg_cycles(int count);
        repeat (count) @(posedge clk_cfg);
    endtask

    // expected output, oldest first

    wrp_field expect_queue [$];
    wrp_field current_field;
    wrp_field sent_fields [$];
    int out_x = 0;
    int out_y = 0;
    bit checker_on = 0;
    int pixels_total = 0;
    int pixels_by_level [3] = '{0, 0, 0};
    realtime first_pixel_time = 0.0;
    realtime last_pixel_time = 0.0;

    // frame-memory model

    int memory_latency = 0;
    int memory_ready_percent = 0;
    int memory_gap_percent = 0;
    bit memory_hold = 0;
    int memory_picture = 0;
    bit memory_inject_beat = 0;

    bit [33:0] request_address [$];
    int request_picture [$];
    longint request_cycle [$];
    int beat_index = 0;
    int requests_taken = 0;
    int requests_total = 0;
    bit request_waiting = 0;
    bit [33:0] request_waiting_address = 0;

    // a request belongs to the oldest field whose output is still due
    function automatic int picture_in_use();
        if (current_field != null && !(current_field.tail_deadline > 0 && $realtime > current_field.tail_deadline))
            return current_field.picture;
        if (expect_queue.size() > 0)
            return expect_queue[0].picture;
        return memory_picture;
    endfunction

    function automatic bit request_in_picture(bit [33:0] address);
        if (sent_fields.size() == 0)
            return 0;
        if (sent_fields[$].owns_tile(address))
            return 1;
        if (sent_fields.size() > 1 && sent_fields[$-1].owns_tile(address))
            return 1;
        return 0;
    endfunction

    // inputs change at the falling edge, so no edge of a gated or buffered clock can see them early
    bit next_rsp_valid = 0;
    bit [127:0] next_rsp_data = 0;
    bit next_req_ready = 0;

    always @(negedge clk_core) begin
        fm_rsp_valid = next_rsp_valid;
        fm_rsp_data = next_rsp_data;
        fm_req_ready = next_req_ready;
    end

    always @(posedge clk_core) begin
        bit [31:0] noise;
        if (!rst_core_n) begin
            if (fm_req_valid)
                fail("fm_req_valid high while rst_core_n is asserted");
            request_address.delete();
            request_picture.delete();
            request_cycle.delete();
            beat_index = 0;
            requests_taken = 0;
            request_waiting = 0;
            next_rsp_valid = 0;
            next_rsp_data = '0;
            next_req_ready = memory_ready_percent > 0 && !memory_hold;
        end else begin
            // request side
            if (request_waiting && (!fm_req_valid || fm_req_addr != request_waiting_address))
                fail($sformatf("fm request %h withdrawn or changed before it was taken", request_waiting_address));
            request_waiting = fm_req_valid && !fm_req_ready;
            request_waiting_address = fm_req_addr;
            if (fm_req_valid && fm_req_ready) begin
                if (fm_req_addr[7:0] != 0)
                    fail($sformatf("fm_req_addr %h not aligned to a tile", fm_req_addr));
                if (!request_in_picture(fm_req_addr))
                    fail($sformatf("fm_req_addr %h is no tile of the current pictures", fm_req_addr));
                if (request_address.size() >= 8)
                    fail("a ninth frame-memory request taken while eight are outstanding");
                request_address.push_back(fm_req_addr);
                request_picture.push_back(picture_in_use());
                request_cycle.push_back(core_cycle);
                requests_taken++;
                requests_total++;
            end

            // response side
            noise = hash3(seed, int'(core_cycle), 77);
            if (request_address.size() > 0 && core_cycle >= request_cycle[0] + longint'(memory_latency)
                && int'(noise % 100) >= memory_gap_percent) begin
                next_rsp_valid = 1;
                next_rsp_data = memory_beat(request_address[0] + 34'(16 * beat_index), request_picture[0]);
                beat_index++;
                if (beat_index == 16) begin
                    beat_index = 0;
                    void'(request_address.pop_front());
                    void'(request_picture.pop_front());
                    void'(request_cycle.pop_front());
                end
            end else if (memory_inject_beat && request_address.size() == 0) begin
                memory_inject_beat = 0;
                next_rsp_valid = 1;
                next_rsp_data = {4{noise}};
            end else begin
                next_rsp_valid = 0;
                next_rsp_data = {noise, ~noise, noise ^ 32'h55aa55aa, noise};
            end

            noise = hash3(seed, int'(core_cycle), 78);
            next_req_ready = !memory_hold && int'(noise % 100) < memory_ready_percent;
        end
    end

    // map source

    int map_field_number = 0;
    int map_row = 0;
    int map_column = 0;
    bit map_drops_fields = 0;
    int field_counter = 0;

    // one process sends every field, so that the sending code exists once
    wrp_field map_command_field;
    int map_command_period = 0;
    int map_commands_issued = 0;
    int map_commands_completed = 0;

    initial forever begin
        wait (map_commands_issued != map_commands_completed);
        map_perform(map_command_field, map_command_period);
        map_commands_completed++;
    end

    // short_row, when not negative, is a line of the field sent with half its samples
    task automatic send_field(wrp_field field, int line_period, int short_row = -1);
        if (short_row >= 0)
            field.line_samples[short_row] = field.settings.map_width / 2;
        map_command_field = field;
        map_command_period = line_period;
        map_commands_issued++;
        wait (map_commands_completed == map_commands_issued);
    endtask

    task automatic map_perform(wrp_field field, int line_period);
        bit [31:0] noise;
        int height;
        int samples;
        height = field.settings.map_height;
        for (int row = 0; row < height; row++) begin
            samples = field.line_length(row);
            for (int column = 0; column < line_period; column++) begin
                @(negedge clk_vid);
                map_field_number = field.number;
                map_row = row;
                map_column = column;
                if (column < samples) begin
                    map_valid = 1;
                    map_line_start = column == 0;
                    map_field_start = column == 0 && row == 0;
                    map_data = field.sent_sample(column, row);
                    if (column == 0 && row == 0) begin
                        sent_fields.push_back(field);
                        if (sent_fields.size() > 4)
                            void'(sent_fields.pop_front());
                        memory_picture = field.picture;
                        if (map_drops_fields)
                            field.vanished = 1;
                        else
                            expect_queue.push_back(field);
                    end
                end else begin
                    // the starts mean nothing without map_valid
                    noise = hash3(seed, row, column);
                    map_valid = 0;
                    map_line_start = noise[16];
                    map_field_start = noise[17] && noise[18];
                    map_data = noise[15:0];
                end
            end
        end
        @(negedge clk_vid);
        map_valid = 0;
        map_line_start = 0;
        map_field_start = 0;
        map_row = -1;
    endtask

    task automatic wait_map_position(wrp_field field, int row, int column);
        while (!(map_field_number == field.number && map_row == row && map_column >= column))
            @(posedge clk_vid);
    endtask

    // output checker

    function automatic void next_field_from_queue();
        // a field that may stop early, or whose output is not defined, may also leave nothing at all
        while (expect_queue.size() > 1 && (expect_queue[0].undefined || expect_queue[0].may_truncate)
               && expect_queue[0].pixels_seen == 0 && expect_queue[1].expected(0, 0) == out_data) begin
            expect_queue[0].done = 1;
            expect_queue[0].vanished = 1;
            void'(expect_queue.pop_front());
        end
        if (expect_queue.size() == 0) begin
            foreach (sent_fields[index])
                if (sent_fields[index].vanished && sent_fields[index].expected(0, 0) == out_data)
                    fail($sformatf("output field start (data %h) of field %0d, whose start should have been dropped",
                                   out_data, sent_fields[index].number));
            fail($sformatf("output field start (data %h) with no field expected", out_data));
        end
        else begin
            current_field = expect_queue.pop_front();
            current_field.first_time = $realtime;
            out_x = 0;
            out_y = 0;
        end
    endfunction

    function automatic void check_pixel();
        bit [29:0] expected;
        if (current_field != null && current_field.undefined) begin
            // output of a malformed field is not defined; the next field must start cleanly
            if (!(out_field_start && expect_queue.size() > 0 && expect_queue[0].expected(0, 0) == out_data))
                return;
            current_field.done = 1;
            current_field = null;
        end
        if (current_field == null) begin
            if (!out_field_start || !out_line_start)
                fail($sformatf("pixel %h without a field start while no field is in progress", out_data));
            next_field_from_queue();
            if (finished || current_field.undefined)
                return;
        end else if (out_field_start) begin
            if (!current_field.may_truncate)
                fail($sformatf("field start where pixel (%0d, %0d) of field %0d was due",
                               out_x, out_y, current_field.number));
            current_field.done = 1;
            next_field_from_queue();
        end else if (current_field.tail_deadline > 0 && $realtime > current_field.tail_deadline) begin
            fail($sformatf("pixel (%0d, %0d) of field %0d after its field was abandoned",
                           out_x, out_y, current_field.number));
        end
        if (finished)
            return;
        if (out_line_start != (out_x == 0))
            fail($sformatf("out_line_start %0d at pixel (%0d, %0d) of field %0d",
                           out_line_start, out_x, out_y, current_field.number));
        if (out_field_start && !out_line_start)
            fail("out_field_start without out_line_start");
        expected = current_field.expected(out_x, out_y);
        if (out_data != expected)
            fail($sformatf("pixel (%0d, %0d) of field %0d: expected %h seen %h (level %0d, x0 %0d, y0 %0d, fx %0d, fy %0d, footprint %0d)",
                           out_x, out_y, current_field.number, expected, out_data, current_field.last_level,
                           current_field.last_x0, current_field.last_y0, current_field.last_fx,
                           current_field.last_fy, current_field.last_footprint));
        pixels_by_level[current_field.last_level]++;
        if (pixels_total == 0)
            first_pixel_time = $realtime;
        pixels_total++;
        last_pixel_time = $realtime;
        current_field.pixels_seen++;
        current_field.last_time = $realtime;
        out_x++;
        if (out_x == current_field.settings.map_width) begin
            out_x = 0;
            out_y++;
            if (out_y == current_field.settings.map_height) begin
                current_field.done = 1;
                current_field = null;
            end
        end
    endfunction

    always @(posedge clk_vid) begin
        if (checker_on) begin
            if (!rst_vid_n) begin
                if (out_valid || out_line_start || out_field_start || out_data != 0)
                    fail("out_* not 0 while rst_vid_n is asserted");
            end else if (out_valid)
                check_pixel();
            else if (out_line_start || out_field_start)
                fail("out_line_start or out_field_start without out_valid");
        end
    end

    // a reset of clk_vid: everything in flight is lost and the next field starts afresh
    function automatic void abandon_for_vid_reset();
        if (current_field != null) begin
            current_field.vanished = 1;
            current_field.done = 1;
        end
        foreach (expect_queue[index]) begin
            expect_queue[index].vanished = 1;
            expect_queue[index].done = 1;
        end
        expect_queue.delete();
        current_field = null;
    endfunction

    // a reset of clk_core: pixels already in the output FIFO may still leave for a few clk_vid cycles
    function automatic void abandon_for_core_reset();
        if (current_field != null) begin
            current_field.may_truncate = 1;
            current_field.done = 1;
            current_field.tail_deadline = $realtime + 8.0 * vid_period;
        end
        foreach (expect_queue[index]) begin
            expect_queue[index].vanished = 1;
            expect_queue[index].done = 1;
        end
        expect_queue.delete();
    endfunction

    // register port

    wrp_settings registers;
    int taps = 0;
    int write_latency = 0;
    bit cfg_monitor_on = 0;
    bit cfg_ack_before = 0;
    longint cfg_release_cycle = 0;
    bit expect_overflow = 0;
    bit expect_spurious = 0;

    always @(posedge clk_cfg) begin
        if (cfg_monitor_on) begin
            if (!rst_cfg_n && (cfg_ack || cfg_rdata != 0))
                fail("cfg_ack or cfg_rdata not 0 while rst_cfg_n is asserted");
            if (cfg_ack && !cfg_req)
                fail("cfg_ack without cfg_req");
            if (cfg_ack && cfg_ack_before)
                fail("cfg_ack high in two consecutive cycles");
            if (!cfg_ack && cfg_rdata != 0)
                fail($sformatf("cfg_rdata %h outside an acknowledge", cfg_rdata));
        end
        cfg_ack_before = cfg_ack;
    end

    function automatic bit status_address(bit [11:0] address);
        return address == REG_STATUS || address == REG_FIELD_COUNT || address == REG_FILL_COUNT;
    endfunction

    // one process performs every access, so that the access code exists once
    bit cfg_command_write = 0;
    bit [11:0] cfg_command_address = 0;
    bit [31:0] cfg_command_data = 0;
    bit cfg_command_chain = 0;
    bit [31:0] cfg_command_result = 0;
    int cfg_command_latency = 0;
    bit cfg_command_done = 0;
    int cfg_commands_issued = 0;
    int cfg_commands_completed = 0;

    initial forever begin
        wait (cfg_commands_issued != cfg_commands_completed);
        cfg_perform(cfg_command_write, cfg_command_address, cfg_command_data, cfg_command_chain,
                    cfg_command_result, cfg_command_latency, cfg_command_done);
        cfg_commands_completed++;
    end

    // one access, driven at the falling edge; with chain_next the request stays high for the next access
    task automatic cfg_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit chain_next,
                              output bit [31:0] result, output int latency, output bit done);
        cfg_command_write = write;
        cfg_command_address = address;
        cfg_command_data = data;
        cfg_command_chain = chain_next;
        cfg_commands_issued++;
        wait (cfg_commands_completed == cfg_commands_issued);
        result = cfg_command_result;
        latency = cfg_command_latency;
        done = cfg_command_done;
    endtask

    task automatic cfg_perform(input bit write, input bit [11:0] address, input bit [31:0] data, input bit chain_next,
                               output bit [31:0] result, output int latency, output bit done);
        @(negedge clk_cfg);
        cfg_req = 1;
        cfg_we = write;
        cfg_addr = address;
        cfg_wdata = data;
        latency = 0;
        done = 0;
        result = 0;
        forever begin
            @(posedge clk_cfg);
            latency++;
            if (!rst_cfg_n)
                break;
            if (cfg_ack) begin
                result = cfg_rdata;
                done = 1;
                break;
            end
            if (latency > 33)
                fail($sformatf("no cfg_ack for the %s of %h within 32 cycles", write ? "write" : "read", address));
        end
        if (done && latency < 2)
            fail("cfg_ack in the cycle cfg_req rose");

        // a register held on clk_cfg answers in the cycle after the request is seen
        if (done && cfg_cycle > cfg_release_cycle + 8) begin
            if (!status_address(address) && !(write && registers.is_setting(address)) && latency != 2)
                fail($sformatf("%s of %h acknowledged %0d cycles after the request", write ? "write" : "read",
                               address, latency - 1));
            if (address == REG_STATUS && write && data[1:0] == 0 && latency != 2)
                fail("STATUS write without clear bits not acknowledged at once");
            if (status_address(address) && latency > 17)
                fail($sformatf("status access of %h acknowledged %0d cycles after the request", address, latency - 1));
        end
        if (!chain_next || !done)
            cfg_release();
    endtask

    task automatic cfg_release();
        @(negedge clk_cfg);
        cfg_req = 0;
        cfg_we = hash3(seed, int'(cfg_cycle), 4) % 2 == 1;
        cfg_addr = 12'(hash3(seed, int'(cfg_cycle), 5));
        cfg_wdata = hash3(seed, int'(cfg_cycle), 6);
    endtask

    task automatic cfg_write(bit [11:0] address, bit [31:0] data);
        bit [31:0] result;
        int latency;
        bit done;
        cfg_access(1, address, data, 0, result, latency, done);
        if (!done)
            fail($sformatf("write of %h lost to a clk_cfg reset", address));
        registers.write(address, data);
    endtask

    task automatic cfg_read(bit [11:0] address, output bit [31:0] data);
        int latency;
        bit done;
        cfg_access(0, address, 0, 0, data, latency, done);
        if (!done)
            fail($sformatf("read of %h lost to a clk_cfg reset", address));
    endtask

    task automatic cfg_expect(bit [11:0] address, bit [31:0] expected, string what);
        bit [31:0] data;
        cfg_read(address, data);
        if (data != expected)
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    function automatic bit [31:0] status_expected();
        return {30'b0, expect_spurious, expect_overflow};
    endfunction

    // status and counters while no field is active
    task automatic check_idle_status(string what);
        cfg_expect(REG_STATUS, status_expected(), what);
        cfg_expect(REG_FILL_COUNT, 32'(requests_taken), {what, ", tile requests taken by the memory"});
    endtask

    task automatic write_settings(wrp_settings settings);
        bit [11:0] address;
        for (int index = 0; index < 9 + taps; index++) begin
            address = index < 9 ? 12'(4 * index) : REG_HCOEF + 12'(4 * (index - 9));
            if (address != REG_STATUS)
                cfg_write(address, settings.read(address));
        end
    endtask

    task automatic check_register_file(string what);
        for (int address = 0; address < 4096; address += 4)
            if (address <= 'h0fc || address >= 'hff0 || address % 'h800 == 0) begin
                if (status_address(12'(address)))
                    continue;
                cfg_expect(12'(address), registers.read(12'(address)), what);
            end
    endtask

    // normal write latency, measured while idle
    task automatic measure_write_latency();
        bit [31:0] result;
        int latency;
        bit done;
        write_latency = 0;
        repeat (3) begin
            cfg_access(1, REG_CTRL, {31'b0, registers.bypass}, 0, result, latency, done);
            if (latency > write_latency)
                write_latency = latency;
        end
        if (write_latency != 2)
            fail($sformatf("a settings write while idle is acknowledged %0d cycles after the request",
                           write_latency - 1));
    endtask

    // a write while nothing is running must not be held
    task automatic check_write_not_held(string what);
        bit [31:0] result;
        int latency;
        bit done;
        cfg_access(1, REG_CTRL, {31'b0, registers.bypass}, 0, result, latency, done);
        if (!done || latency != write_latency)
            fail($sformatf("%s: a settings write took %0d cycles to acknowledge while idle", what, latency - 1));
    endtask

    // resets, released shortly after a rising edge so that edge 1 is a full cycle later

    task automatic assert_core_reset();
        #1.3;
        rst_core_n = 0;
        abandon_for_core_reset();
        map_drops_fields = 1;
    endtask

    task automatic release_core_reset(int cycles);
        core_cycles(cycles);
        #2.1;
        rst_core_n = 1;
    endtask

    task automatic pulse_core_reset(int cycles);
        assert_core_reset();
        release_core_reset(cycles);
        vid_cycles(4);
        map_drops_fields = 0;
    endtask

    task automatic assert_vid_reset();
        #1.7;
        rst_vid_n = 0;
        abandon_for_vid_reset();
        map_drops_fields = 1;
    endtask

    task automatic release_vid_reset(int cycles);
        vid_cycles(cycles);
        #2.9;
        rst_vid_n = 1;
    endtask

    task automatic pulse_vid_reset(int cycles);
        assert_vid_reset();
        release_vid_reset(cycles);
        vid_cycles(4);
        map_drops_fields = 0;
    endtask

    task automatic assert_cfg_reset();
        #3.1;
        rst_cfg_n = 0;
        cfg_req = 0;
    endtask

    task automatic release_cfg_reset(int cycles);
        cfg_cycles(cycles);
        #4.3;
        rst_cfg_n = 1;
        cfg_release_cycle = cfg_cycle;
        registers.reset();
    endtask

    task automatic pulse_cfg_reset(int cycles);
        assert_cfg_reset();
        release_cfg_reset(cycles);
    endtask

    // fields

    bit verbose = 0;

    function automatic wrp_field make_field(int pattern, int variant, int map_seed);
        wrp_field field;
        field_counter++;
        field = new(registers, field_counter, pattern, variant, map_seed, field_counter);
        if (verbose)
            $display("%0.3f ns: field %0d, map %0d x %0d, pattern %0d", $realtime, field_counter,
                     field.settings.map_width, field.settings.map_height, pattern);
        return field;
    endfunction

    task automatic wait_field(wrp_field field, real timeout_us);
        realtime limit;
        bit [31:0] status;
        limit = $realtime + timeout_us * 1000.0;
        while (!field.done && !field.vanished) begin
            @(posedge clk_vid);
            if ($realtime > limit) begin
                cfg_read(REG_STATUS, status);
                fail($sformatf("field %0d: %0d of %0d pixels out after %0.1f us, STATUS %h", field.number,
                               field.pixels_seen, field.pixel_count(), timeout_us, status));
            end
        end
        // let the core drain before the caller moves on
        core_cycles(40);
    endtask

    task automatic run_field(wrp_field field, int line_period, real timeout_us = 200.0);
        send_field(field, line_period);
        wait_field(field, timeout_us);
        if (field.vanished || field.pixels_seen != field.pixel_count())
            fail($sformatf("field %0d ended with %0d of %0d pixels", field.number, field.pixels_seen,
                           field.pixel_count()));
    endtask

    function automatic bit [25:0] region_base(int level, int number);
        return 26'((1 + level + 3 * (number % 300)) << 16);
    endfunction

    function automatic void smoothing_filter(wrp_settings settings, int kind);
        for (int tap = 0; tap < MAX_TAPS; tap++)
            settings.coef[tap] = 0;
        case (kind)
            0: settings.coef[(taps - 1) / 2] = 64;
            1: begin
                settings.coef[(taps - 1) / 2] = 32;
                settings.coef[(taps - 1) / 2 - 1] = 16;
                settings.coef[(taps - 1) / 2 + 1] = 16;
            end
            default:
                for (int tap = 0; tap < taps; tap++)
                    settings.coef[tap] = int'(hash3(seed, kind, tap) % 96) - 16;
        endcase
    endfunction

    function automatic wrp_settings small_settings(int number);
        wrp_settings settings;
        settings = new(taps);
        settings.map_width = 64;
        settings.map_height = 8;
        settings.src_width = 96;
        settings.src_height = 24;
        settings.threshold1 = 80;
        settings.threshold2 = 150;
        for (int level = 0; level < 3; level++)
            settings.base[level] = region_base(level, number);
        smoothing_filter(settings, 1);
        return settings;
    endfunction

    // writes to CTRL back to back from the field start until one is held by the settings transfer
    task automatic wait_transfer_hold();
        int cycles;
        int writes;
        bit held;
        held = 0;
        @(negedge clk_cfg);
        cfg_req = 1;
        cfg_we = 1;
        cfg_addr = REG_CTRL;
        cfg_wdata = {31'b0, registers.bypass};
        cycles = 0;
        writes = 0;
        while (!held) begin
            @(posedge clk_cfg);
            cycles++;
            if (cfg_ack) begin
                cycles = 0;
                writes++;
                if (writes > 300)
                    fail("no settings write was held by the settings transfer");
            end else if (cycles > write_latency + 1)
                held = 1;
        end
    endtask

    task automatic finish_held_write(string what);
        int cycles;
        cycles = 0;
        while (!cfg_ack) begin
            @(posedge clk_cfg);
            cycles++;
            if (cycles > 32)
                fail($sformatf("%s: a held write was not acknowledged within 32 cycles", what));
        end
        cfg_release();
    endtask

    // power-up

    task automatic power_up();
        bit [31:0] id;
        rst_core_n = 1;
        rst_vid_n = 1;
        rst_cfg_n = 1;
        fm_req_ready = 0;
        fm_rsp_valid = 0;
        fm_rsp_data = '0;
        map_valid = 0;
        map_line_start = 0;
        map_field_start = 0;
        map_data = 0;
        cfg_req = 0;
        cfg_we = 0;
        cfg_addr = 0;
        cfg_wdata = 0;
        scan_en = 0;
        test_mode = 0;
        scan_in = 0;
        map_row = -1;
        map_field_number = -1;
        #2;
        rst_core_n = 0;
        rst_vid_n = 0;
        rst_cfg_n = 0;
        clocks_running = 1;
        #500;
        checker_on = 1;
        cfg_monitor_on = 1;

        // test_mode passes the reset pins straight to the flops, so every port stays in reset while they are low
        // and beats leave no record; the pins are released with test_mode high, which keeps the domains running
        if (test_name == "registers") begin
            test_mode = 1;
            @(negedge clk_cfg);
            cfg_req = 1;
            cfg_we = 0;
            cfg_addr = REG_ID;
            repeat (6) begin
                @(posedge clk_core);
                #1.0;
                next_rsp_valid = 1;
                next_rsp_data = {4{32'h1234abcd}};
                @(posedge clk_cfg);
                if (cfg_ack || cfg_rdata != 0 || fm_req_valid || out_valid || out_data != 0)
                    fail("a port left reset while test_mode is high and its reset pin is low");
            end
            @(negedge clk_cfg);
            cfg_req = 0;
        end
        #307.1;
        rst_cfg_n = 1;
        cfg_release_cycle = cfg_cycle;
        #211.9;
        rst_core_n = 1;
        #97.3;
        rst_vid_n = 1;
        cfg_cycles(8);
        test_mode = 0;

        registers = new(5);
        cfg_read(REG_ID, id);
        taps = int'(id[15:8]);
        if (id[31:16] != 16'h5752 || id[7:0] != 8'h01 || taps < 3 || taps > 7 || taps % 2 == 0)
            fail($sformatf("ID reads %h", id));
        registers = new(taps);
        measure_write_latency();
    endtask

    // tests

    task automatic test_workload();
        wrp_settings settings;
        wrp_field first;
        wrp_field second;
        real rate;
        settings = new(taps);
        settings.map_width = 1920;
        settings.map_height = 40;
        settings.threshold2 = 96;
        for (int level = 0; level < 3; level++)
            settings.base[level] = region_base(level, 1);
        smoothing_filter(settings, 1);
        write_settings(settings);
        memory_latency = 100;
        memory_ready_percent = 100;

        // a mix of levels over the first 30 rows, then an identity band, in two fields
        first = make_field(MAP_REFERENCE, 30, 1);
        send_field(first, 2200);
        for (int level = 0; level < 3; level++)
            cfg_write(REG_LEVEL0_BASE + 12'(4 * level), {6'b0, region_base(level, 2)});
        vid_cycles(4400 - (2200 - 1920) + 10);
        second = make_field(MAP_REFERENCE, 30, 2);
        send_field(second, 2200);
        wait_field(first, 100.0);
        wait_field(second, 3000.0);
        if (!first.done || first.pixels_seen != first.pixel_count() || second.pixels_seen != second.pixel_count())
            fail("workload fields incomplete");

        rate = real'(pixels_total) / ((last_pixel_time - first_pixel_time) / 1000.0);
        $display("output pixels from levels 0, 1 and 2: %0d, %0d and %0d", pixels_by_level[0], pixels_by_level[1],
                 pixels_by_level[2]);
        $display("FIGURE mpixel_per_s %0.2f", rate);
        check_idle_status("after the workload");
        if (rate < 62.2)
            fail($sformatf("throughput %0.2f Mpixel/s is below 62.2", rate));
    endtask

    task automatic test_registers();
        wrp_settings settings;
        wrp_field field;
        bit [31:0] data;
        bit [31:0] result;
        int latency;
        bit done;
        bit [11:0] unlisted [15] = '{12'h024, 12'h028, 12'h03c, 12'h07c, 12'h088, 12'h0f8, 12'h100, 12'h104,
                                     12'h400, 12'h800, 12'h804, 12'h808, 12'h840, 12'h8fc, 12'hffc};
        bit [11:0] listed [8] = '{REG_CTRL, REG_MAP_SIZE, REG_SRC_SIZE, REG_GAIN, REG_LEVEL_THRESH,
                                  REG_LEVEL0_BASE, REG_LEVEL1_BASE, REG_LEVEL2_BASE};

        // reset values
        cfg_expect(REG_STATUS, 0, "reset value");
        cfg_expect(REG_FIELD_COUNT, 0, "reset value");
        cfg_expect(REG_FILL_COUNT, 0, "reset value");
        cfg_expect(REG_ID, {16'h5752, 8'(taps), 8'h01}, "ID");
        check_register_file("reset value");

        // read-back
        foreach (listed[index]) begin
            cfg_write(listed[index], 32'hffffffff);
            cfg_expect(listed[index], registers.read(listed[index]), "all ones");
            cfg_write(listed[index], 32'h0);
            cfg_expect(listed[index], 0, "all zeros");
            data = hash3(seed, index, 11);
            cfg_write(listed[index], data);
            cfg_expect(listed[index], registers.read(listed[index]), "pattern");
        end
        for (int tap = 0; tap < taps; tap++) begin
            cfg_write(REG_HCOEF + 12'(4 * tap), 32'hffffff80 | 32'(tap));
            cfg_expect(REG_HCOEF + 12'(4 * tap), 32'h80 | 32'(tap), "coefficient");
        end
        check_register_file("read-back");

        // read-only and unlisted addresses
        foreach (unlisted[index]) begin
            cfg_write(unlisted[index], 32'hffffffff);
            cfg_expect(unlisted[index], 0, "unlisted address");
        end
        for (int address = int'(REG_HCOEF) + 4 * taps; address < int'(REG_FIELD_COUNT); address += 4) begin
            cfg_write(12'(address), 32'hffffffff);
            cfg_expect(12'(address), 0, "coefficient beyond the taps");
        end
        cfg_write(REG_ID, 0);
        cfg_write(REG_FIELD_COUNT, 32'hffffffff);
        cfg_write(REG_FILL_COUNT, 32'hffffffff);
        cfg_write(REG_STATUS, 32'hffffffff);
        cfg_write(REG_STATUS, 32'hfffffffc);
        cfg_expect(REG_FIELD_COUNT, 0, "read-only");
        cfg_expect(REG_FILL_COUNT, 0, "read-only");
        cfg_expect(REG_STATUS, 0, "status after writes of ones");
        check_register_file("after writes to read-only and unlisted addresses");

        // back-to-back accesses
        cfg_access(1, REG_GAIN, 32'h5a, 1, result, latency, done);
        registers.write(REG_GAIN, 32'h5a);
        cfg_access(0, REG_GAIN, 0, 1, result, latency, done);
        if (result != 32'h5a)
            fail($sformatf("read chained after a write returns %h", result));
        cfg_access(1, REG_GAIN, 32'h33, 1, result, latency, done);
        registers.write(REG_GAIN, 32'h33);
        cfg_access(0, REG_FIELD_COUNT, 0, 1, result, latency, done);
        cfg_access(0, REG_ID, 0, 1, result, latency, done);
        if (result != {16'h5752, 8'(taps), 8'h01})
            fail($sformatf("chained ID read returns %h", result));
        cfg_access(0, REG_STATUS, 0, 1, result, latency, done);
        cfg_access(0, REG_GAIN, 0, 0, result, latency, done);
        if (result != 32'h33)
            fail($sformatf("chained read returns %h", result));

        // a field, with status while it is active and counters after
        settings = small_settings(1);
        write_settings(settings);
        memory_latency = 30;
        memory_ready_percent = 100;
        field = make_field(MAP_SMOOTH, 0, 3);
        fork
            send_field(field, 96);
            begin
                wait_map_position(field, 4, 0);
                cfg_read(REG_STATUS, data);
                if (data != 32'h4)
                    fail($sformatf("STATUS reads %h in the middle of a field", data));
                cfg_read(REG_FILL_COUNT, data);
                if (data == 0 || data > 32'(requests_taken))
                    fail($sformatf("FILL_COUNT reads %0d in a field with %0d requests so far", data, requests_taken));
            end
        join
        wait_field(field, 100.0);
        check_idle_status("after one field");
        cfg_expect(REG_FIELD_COUNT, 1, "after one field");
        if (requests_taken == 0)
            fail("no tile requests in a field");
        run_field(make_field(MAP_SMOOTH, 0, 4), 96);
        cfg_expect(REG_FIELD_COUNT, 2, "after two fields");

        // status accesses back to back, each one behind the return of the previous handshake
        cfg_access(0, REG_FIELD_COUNT, 0, 1, result, latency, done);
        if (!done || result != 2)
            fail($sformatf("FIELD_COUNT read chained behind a status read returns %h", result));
        cfg_access(0, REG_FILL_COUNT, 0, 1, result, latency, done);
        if (!done || result != 32'(requests_taken))
            fail($sformatf("FILL_COUNT read chained behind a status read returns %h", result));
        cfg_access(1, REG_STATUS, 3, 1, result, latency, done);
        if (!done)
            fail("STATUS clear chained behind a status read not acknowledged");
        cfg_access(0, REG_STATUS, 0, 0, result, latency, done);
        if (!done || result != 0)
            fail($sformatf("STATUS read chained behind a STATUS clear returns %h", result));

        // status reads at a clk_core reset: in flight, while it is held, and at the first edge after it
        fork
            begin
                cfg_access(0, REG_FIELD_COUNT, 0, 0, result, latency, done);
                if (!done || (result != 0 && result != 2))
                    fail($sformatf("FIELD_COUNT read in flight at a clk_core reset returns %h", result));
            end
            begin
                cfg_cycles(1);
                pulse_core_reset(12);
            end
        join
        @(posedge clk_core);
        assert_core_reset();
        cfg_access(0, REG_FIELD_COUNT, 0, 0, result, latency, done);
        if (result != 0)
            fail($sformatf("FIELD_COUNT read while clk_core is in reset returns %h", result));
        cfg_access(1, REG_STATUS, 3, 0, result, latency, done);
        cfg_access(1, REG_GAIN, 32'h21, 0, result, latency, done);
        registers.write(REG_GAIN, 32'h21);
        if (latency != write_latency)
            fail("settings write held while clk_core is in reset");
        @(posedge clk_cfg);
        fork
            release_core_reset(1);
            cfg_access(0, REG_FILL_COUNT, 0, 0, result, latency, done);
        join
        if (result != 0)
            fail($sformatf("FILL_COUNT read as clk_core leaves reset returns %h", result));
        core_cycles(10);
        map_drops_fields = 0;
        check_idle_status("after clk_core resets with status reads");
        cfg_expect(REG_FIELD_COUNT, 0, "after a clk_core reset");
        cfg_expect(REG_GAIN, 32'h21, "write while clk_core is in reset");
        run_field(make_field(MAP_SMOOTH, 0, 5), 96);
        cfg_expect(REG_FIELD_COUNT, 1, "one field after the clk_core reset");
        check_idle_status("after a field");
    endtask

    task automatic test_settings();
        wrp_settings first;
        wrp_settings second;
        wrp_settings third;
        wrp_settings probe;
        wrp_settings previous;
        wrp_field field;
        wrp_field check;
        wrp_field other;
        bit differs;
        int held_write;
        int candidates [4][2] = '{'{20, 30}, '{0, 0}, '{65535, 65535}, '{40, 90}};

        memory_latency = 40;
        memory_ready_percent = 100;
        first = small_settings(1);
        first.gain = 24;
        write_settings(first);
        field = make_field(MAP_RAMP, 1, 7);

        // second settings written in the blanking after the first field's last sample
        second = small_settings(2);
        second.gain = 40;
        smoothing_filter(second, 9);

        // thresholds that move the first row to other levels than the first thresholds would
        foreach (candidates[index]) begin
            second.threshold1 = candidates[index][0];
            second.threshold2 = candidates[index][1];
            probe = second.copy();
            probe.threshold1 = first.threshold1;
            probe.threshold2 = first.threshold2;
            other = new(probe, 0, MAP_RAMP, 1, 7, field.picture + 1);
            check = new(second, 0, MAP_RAMP, 1, 7, field.picture + 1);
            differs = 0;
            for (int x = 0; x < 21; x++)
                if (other.expected(x, 0) != check.expected(x, 0))
                    differs = 1;
            if (differs)
                break;
        end
        send_field(field, 96);
        write_settings(second);
        wait_field(field, 100.0);
        if (field.pixels_seen != field.pixel_count())
            fail("first field incomplete");

        // each group of settings must change the first row, or the case proves nothing
        check = make_field(MAP_RAMP, 1, 7);
        for (int group = 0; group < 4; group++) begin
            probe = second.copy();
            case (group)
                0: probe.coef = first.coef;
                1: probe.gain = first.gain;
                2: begin probe.threshold1 = first.threshold1; probe.threshold2 = first.threshold2; end
                3: probe.base = first.base;
            endcase
            other = new(probe, 0, MAP_RAMP, 1, 7, check.picture);
            differs = 0;
            for (int x = 0; x < 21; x++)
                if (other.expected(x, 0) != check.expected(x, 0))
                    differs = 1;
            if (!differs)
                fail($sformatf("bench: settings group %0d does not change the first 21 pixels", group));
        end
        run_field(check, 96);

        // third settings, with new sizes, written in the middle of a field apply from the next one
        third = small_settings(3);
        third.map_width = 48;
        third.map_height = 6;
        third.src_width = 80;
        third.src_height = 20;
        third.gain = 12;
        third.threshold1 = 60;
        third.threshold2 = 70;
        smoothing_filter(third, 10);
        field = make_field(MAP_SMOOTH, 0, 8);
        fork
            send_field(field, 96);
            begin
                wait_map_position(field, 3, 10);
                write_settings(third);
            end
        join
        wait_field(field, 100.0);
        run_field(make_field(MAP_SMOOTH, 0, 9), 80);

        // settings acknowledged just before the field start
        second.base[0] = region_base(0, 7);
        second.base[1] = region_base(1, 7);
        second.base[2] = region_base(2, 7);
        write_settings(second);
        run_field(make_field(MAP_RAMP, 2, 10), 96);

        // GAIN written back to back from a field start: the first held write belongs to the field after
        field = make_field(MAP_SMOOTH, 0, 4);
        previous = registers.copy();
        held_write = -1;
        fork
            send_field(field, 240);
            begin
                int cycles;
                int count;
                while (!(map_field_number == field.number && map_row >= 0))
                    @(posedge clk_cfg);
                count = 0;
                @(negedge clk_cfg);
                cfg_req = 1;
                cfg_we = 1;
                cfg_addr = REG_GAIN;
                cfg_wdata = 32'(20 + count);
                cycles = 0;
                while (held_write < 0) begin
                    @(posedge clk_cfg);
                    cycles++;
                    if (cycles == write_latency + 2) begin
                        held_write = count;
                        if (field.pixels_seen > 0)
                            fail("bench: the field was out before its settings were known");
                        field.settings.gain = count == 0 ? previous.gain : 20 + count - 1;
                    end
                    if (cfg_ack) begin
                        registers.write(REG_GAIN, 32'(20 + count));
                        cycles = 0;
                        count++;
                        if (count > 200)
                            fail("no GAIN write was held by the settings transfer");
                        if (held_write < 0) begin
                            @(negedge clk_cfg);
                            cfg_wdata = 32'(20 + count);
                        end
                    end
                end
                finish_held_write("GAIN write held by a transfer");
                registers.write(REG_GAIN, 32'(20 + held_write));
            end
        join
        wait_field(field, 100.0);
        field = make_field(MAP_SMOOTH, 0, 5);
        if (field.settings.gain != 20 + held_write)
            fail("bench: GAIN bookkeeping");
        run_field(field, 96);

        // two writes to one register before a field start: the later one counts
        cfg_write(REG_GAIN, 7);
        cfg_write(REG_GAIN, 29);
        run_field(make_field(MAP_SMOOTH, 0, 6), 96);
        check_idle_status("after the settings fields");
    endtask

    task automatic test_bypass();
        memory_latency = 40;
        memory_ready_percent = 100;
        write_settings(small_settings(1));
        run_field(make_field(MAP_SMOOTH, 0, 1), 96);
        cfg_write(REG_CTRL, 1);
        run_field(make_field(MAP_RANDOM, 0, 2), 96);
        cfg_write(REG_LEVEL_THRESH, {16'd200, 16'd20});
        run_field(make_field(MAP_RANDOM, 0, 3), 96);
        cfg_write(REG_CTRL, 0);
        run_field(make_field(MAP_SMOOTH, 0, 4), 96);
        run_field(make_field(MAP_SMOOTH, 0, 5), 96);
        check_idle_status("after bypass on and off");
    endtask

    task automatic test_corners();
        wrp_settings settings;
        int thresholds [3][2] = '{'{65535, 65535}, '{0, 65535}, '{0, 0}};
        memory_latency = 20;
        memory_ready_percent = 100;
        settings = small_settings(1);
        settings.src_width = 64;
        settings.src_height = 8;
        smoothing_filter(settings, 0);
        write_settings(settings);
        for (int shape = 0; shape < 4; shape++)
            for (int level = 0; level < 3; level++) begin
                cfg_write(REG_LEVEL_THRESH, {16'(thresholds[level][1]), 16'(thresholds[level][0])});
                case (shape)
                    0: begin
                        cfg_write(REG_GAIN, 16);
                        run_field(make_field(MAP_ZERO, 0, shape), 96);
                    end
                    1: begin
                        cfg_write(REG_GAIN, 255);
                        run_field(make_field(MAP_CORNERS, 0, shape), 96);
                    end
                    2: begin
                        cfg_write(REG_SRC_SIZE, {16'd10, 16'd72});
                        cfg_write(REG_GAIN, 5);
                        run_field(make_field(MAP_CORNERS, 1, level), 96);
                    end
                    3: begin
                        cfg_write(REG_SRC_SIZE, {16'd8, 16'd8});
                        cfg_write(REG_GAIN, 16);
                        run_field(make_field(MAP_CORNERS, 1, level + 3), 96);
                    end
                endcase
            end

        // the widest map line, which fills both line buffers of a row slot, with rows that differ near its end
        // level 0 throughout keeps the demand at one beat per pixel
        settings = small_settings(2);
        settings.map_width = 2047;
        settings.map_height = 4;
        settings.src_width = 2047;
        settings.src_height = 16;
        settings.threshold1 = 65535;
        settings.threshold2 = 65535;
        write_settings(settings);
        run_field(make_field(MAP_ODD_ROWS, 1, 11), 2400, 400.0);
        check_idle_status("after the corner fields");
    endtask

    task automatic test_slow_out();
        wrp_settings settings;
        wrp_field field;
        settings = new(taps);
        settings.map_width = 1920;
        settings.map_height = 4;
        smoothing_filter(settings, 0);
        write_settings(settings);
        memory_latency = 4;
        memory_ready_percent = 100;
        field = make_field(MAP_ODD_ROWS, 0, 1);
        fork
            send_field(field, 2200);
            // a long stall on the even output rows, which need half the fills, builds a backlog
            // that then drains at the core rate
            for (int row = 1; row < 4; row += 2) begin
                wait_map_position(field, row, 600);
                memory_hold = 1;
                core_cycles(200);
                memory_hold = 0;
            end
        join
        wait_field(field, 1000.0);
        run_field(make_field(MAP_ODD_ROWS, 0, 2), 2200, 1000.0);
        check_idle_status("after the slow output clock");
    endtask

    task automatic test_misses();
        wrp_settings settings;
        wrp_field field;
        settings = new(taps);
        settings.map_width = 32;
        settings.map_height = 8;
        settings.threshold1 = 65535;
        settings.threshold2 = 65535;
        smoothing_filter(settings, 0);
        for (int level = 0; level < 3; level++)
            settings.base[level] = region_base(level, 5);
        write_settings(settings);
        memory_latency = 100;
        memory_ready_percent = 70;
        memory_gap_percent = 20;

        // the same tiles in every field, while the picture changes under them
        for (int number = 0; number < 6; number++) begin
            field = make_field(MAP_SCATTER, 6, 1);
            if (number != 2)
                run_field(field, 1500, 500.0);
            else begin
                // a beat with nothing outstanding, before the field's first request
                fork
                    send_field(field, 1500);
                    begin
                        wait_map_position(field, 0, 10);
                        if (request_address.size() != 0)
                            fail("bench: requests outstanding before the first output row");
                        memory_inject_beat = 1;
                    end
                join
                wait_field(field, 500.0);
                expect_spurious = 1;
                check_idle_status("after a beat with nothing outstanding in a field");
                cfg_write(REG_STATUS, 32'h1);
                check_idle_status("after clearing the overflow bit only");
                cfg_write(REG_STATUS, 32'h2);
                expect_spurious = 0;
                check_idle_status("after clearing the spurious-beat bit");
            end
        end
        cfg_expect(REG_FIELD_COUNT, 6, "after six fields");
        check_idle_status("after the fields with misses");

        // a beat with nothing outstanding while no field is active
        memory_inject_beat = 1;
        core_cycles(20);
        expect_spurious = 1;
        check_idle_status("after a beat with nothing outstanding between fields");

        // one beat with nothing outstanding at each core cycle around the end of a field, so that one of them
        // meets the last edge of the cache region before it stops
        cfg_write(REG_STATUS, 32'h2);
        expect_spurious = 0;
        settings.map_width = 16;
        settings.map_height = 2;
        write_settings(settings);
        memory_latency = 4;
        memory_ready_percent = 100;
        memory_gap_percent = 0;
        for (int offset = 0; offset < 24; offset++) begin
            field = make_field(MAP_ZERO, 0, 1);
            fork
                send_field(field, 40);
                begin
                    while (field.pixels_seen < field.pixel_count() - 8)
                        @(posedge clk_core);
                    core_cycles(offset);
                    memory_inject_beat = 1;
                end
            join
            wait_field(field, 100.0);
            if (memory_inject_beat)
                fail("bench: the beat at the end of a field was not sent");
            expect_spurious = 1;
            check_idle_status($sformatf("after a beat %0d core cycles behind the eighth pixel from the end of a field",
                                        offset));
            cfg_write(REG_STATUS, 32'h2);
            expect_spurious = 0;
        end
        check_idle_status("after the beats at the ends of fields");
    endtask

    task automatic test_overflow();
        bit [31:0] status;
        wrp_settings settings;
        wrp_field field;
        wrp_field next;
        memory_latency = 40;
        memory_ready_percent = 100;
        settings = small_settings(1);
        settings.map_height = 16;
        write_settings(settings);

        // a field with a line short by half, which overflows the map FIFO while it is completed, then a complete one
        field = make_field(MAP_ZERO, 0, 4);
        field.undefined = 1;
        send_field(field, 96, 3);
        vid_cycles(2000);
        for (int level = 0; level < 3; level++)
            cfg_write(REG_LEVEL0_BASE + 12'(4 * level), {6'b0, region_base(level, 2)});
        next = make_field(MAP_SMOOTH, 0, 5);
        next.picture = field.picture;
        if (next.expected(0, 0) == field.expected(0, 0))
            fail("bench: the fields around the short line start with one value");
        run_field(next, 96);
        cfg_read(REG_STATUS, status);
        if (status[2])
            fail($sformatf("STATUS reads %h after a complete field", status));
        cfg_write(REG_STATUS, 3);

        // the memory stalls, the pixel FIFO and then the map FIFO fill
        field = make_field(MAP_SMOOTH, 0, 1);
        field.may_truncate = 1;
        memory_hold = 1;
        send_field(field, 72);
        vid_cycles(200);
        memory_hold = 0;
        core_cycles(4000);
        expect_overflow = 1;

        // when a field cut short by an overflow stops being active is left open, so only bits 1:0 count
        cfg_read(REG_STATUS, status);
        if (status[1:0] != 2'b01)
            fail($sformatf("STATUS reads %h after the map FIFO overflowed", status));

        // the source stays, so that the field after needs no picture of its own
        for (int level = 0; level < 3; level++)
            cfg_write(REG_LEVEL0_BASE + 12'(4 * level), {6'b0, region_base(level, 3)});
        next = make_field(MAP_SMOOTH, 0, 2);
        next.picture = field.picture;
        if (next.expected(0, 0) == field.expected(0, 0))
            fail("bench: the fields around the overflow start with one value");
        run_field(next, 96);
        if (!field.done)
            fail("the overflowed field never ended");
        check_idle_status("overflow stays set");
        cfg_write(REG_STATUS, 1);
        expect_overflow = 0;
        check_idle_status("after clearing the overflow bit");
        run_field(make_field(MAP_SMOOTH, 0, 3), 96);
        check_idle_status("after a field that fits");
    endtask

    task automatic test_map_lines();
        int lengths [6][2] = '{'{2, 44}, '{4, 88}, '{6, 56}, '{7, 65}, '{9, 60}, '{11, 94}};
        bit [31:0] status;
        wrp_settings settings;
        wrp_field field;
        wrp_field clean;
        wrp_field next;
        bit differs;
        memory_latency = 40;
        memory_ready_percent = 100;
        settings = small_settings(1);
        settings.map_height = 12;
        settings.src_width = 192;
        write_settings(settings);

        // short lines, one by the 20 samples that the map FIFO must absorb, and long lines, the last one long
        field = make_field(MAP_RAMP, 3, 1);
        foreach (lengths[index])
            field.line_samples[lengths[index][0]] = lengths[index][1];

        // every completed line must change its output row, or the case proves nothing
        clean = new(settings, 0, MAP_RAMP, 3, 1, field.picture);
        foreach (lengths[index])
            if (lengths[index][1] < settings.map_width) begin
                differs = 0;
                for (int x = 0; x < settings.map_width; x++)
                    if (field.expected(x, lengths[index][0]) != clean.expected(x, lengths[index][0]))
                        differs = 1;
                if (!differs)
                    fail($sformatf("bench: completing map line %0d does not change its output", lengths[index][0]));
            end
        run_field(field, 96);
        run_field(make_field(MAP_SMOOTH, 0, 2), 96);
        check_idle_status("after short and long map lines");

        // a line short by more than the map FIFO absorbs overflows it while it is completed
        field = make_field(MAP_RAMP, 3, 3);
        field.line_samples[3] = 1;
        field.may_truncate = 1;
        send_field(field, 96);
        vid_cycles(200);
        cfg_read(REG_STATUS, status);
        if (status[0] != 1'b1)
            fail($sformatf("STATUS reads %h after a line short by 63 samples", status));
        next = make_field(MAP_SMOOTH, 0, 4);
        next.picture = field.picture;
        run_field(next, 96);
        cfg_write(REG_STATUS, 1);

        // a short last line is seen only at the next field start, which abandons its field
        field = make_field(MAP_RAMP, 3, 5);
        field.line_samples[settings.map_height - 1] = 20;
        field.undefined = 1;
        send_field(field, 96);
        vid_cycles(200);
        next = make_field(MAP_SMOOTH, 0, 6);
        next.picture = field.picture;
        if (next.expected(0, 0) == field.expected(0, 0))
            fail("bench: the fields around the short last line start with one value");
        run_field(next, 96);
        run_field(make_field(MAP_SMOOTH, 0, 7), 96);
        check_idle_status("after a short last map line");
    endtask

    task automatic test_resets();
        int reset_points [6][2] = '{'{2, 30}, '{3, 67}, '{3, 70}, '{3, 73}, '{7, 80}, '{7, 92}};
        wrp_settings settings;
        wrp_field field;
        wrp_field next;
        bit [31:0] result;
        int latency;
        bit done;
        memory_latency = 40;
        memory_ready_percent = 100;
        settings = small_settings(1);
        settings.gain = 28;
        smoothing_filter(settings, 12);
        write_settings(settings);

        // each reset while idle after an odd number of transfers
        run_field(make_field(MAP_SMOOTH, 0, 1), 96);
        pulse_cfg_reset(4);
        check_register_file("after a clk_cfg reset while idle");
        check_write_not_held("clk_cfg reset while idle after one transfer");
        write_settings(settings);
        run_field(make_field(MAP_SMOOTH, 0, 2), 96);
        run_field(make_field(MAP_SMOOTH, 0, 3), 96);
        pulse_core_reset(12);
        check_write_not_held("clk_core reset while idle after three transfers");
        cfg_expect(REG_FIELD_COUNT, 0, "after a clk_core reset");
        check_idle_status("after a clk_core reset while idle");
        run_field(make_field(MAP_SMOOTH, 0, 4), 96);
        pulse_vid_reset(10);
        check_write_not_held("clk_vid reset while idle");
        run_field(make_field(MAP_SMOOTH, 0, 5), 96);

        // clk_core in mid-traffic, with a beat at the second edge after the release
        field = make_field(MAP_SMOOTH, 0, 6);
        fork
            send_field(field, 96);
            begin
                wait_map_position(field, 5, 20);
                @(posedge clk_core);
                assert_core_reset();
                release_core_reset(12);
                memory_inject_beat = 1;
                vid_cycles(4);
                map_drops_fields = 0;
            end
        join
        wait_field(field, 100.0);
        vid_cycles(300);
        cfg_expect(REG_FIELD_COUNT, 0, "after a clk_core reset in mid-traffic");
        check_idle_status("a beat two edges after a clk_core reset leaves no record");
        run_field(make_field(MAP_SMOOTH, 0, 7), 96);
        cfg_expect(REG_FIELD_COUNT, 1, "one field after a clk_core reset");

        // clk_core with a field start at the first clk_vid edge after the release
        @(posedge clk_vid);
        assert_core_reset();
        core_cycles(12);
        @(posedge clk_vid);
        #1.0;
        rst_core_n = 1;
        send_field(make_field(MAP_SMOOTH, 0, 8), 96);
        map_drops_fields = 0;
        run_field(make_field(MAP_SMOOTH, 0, 9), 96);

        // clk_core during a settings transfer, with a write held
        field = make_field(MAP_SMOOTH, 0, 10);
        fork
            send_field(field, 96);
            begin
                wait_transfer_hold();
                assert_core_reset();
                fork
                    finish_held_write("clk_core reset during a transfer");
                    release_core_reset(12);
                join
                vid_cycles(4);
                map_drops_fields = 0;
            end
        join
        run_field(make_field(MAP_SMOOTH, 0, 11), 96);

        // clk_core with a request waiting on fm_req_ready, and in the middle of a response
        field = make_field(MAP_SMOOTH, 0, 12);
        fork
            send_field(field, 96);
            begin
                memory_hold = 1;
                while (!fm_req_valid)
                    @(posedge clk_core);
                core_cycles(5);
                pulse_core_reset(10);
                memory_hold = 0;
            end
        join
        wait_field(field, 100.0);
        field = make_field(MAP_SMOOTH, 0, 13);
        fork
            send_field(field, 96);
            begin
                while (!(beat_index == 7 && fm_rsp_valid))
                    @(posedge clk_core);
                pulse_core_reset(10);
            end
        join
        wait_field(field, 100.0);

        // clk_core in the middle of a line, at three points around the end of the next line, which cover its
        // pad slots, and twice in the last output row, which follows the field's last map line
        // every field brings a new picture at the same addresses, so a tile left valid would give stale pixels
        foreach (reset_points[index]) begin
            field = make_field(MAP_SMOOTH, 0, 40 + index);
            fork
                send_field(field, 96);
                begin
                    wait_map_position(field, reset_points[index][0], reset_points[index][1]);
                    @(posedge clk_core);
                    pulse_core_reset(10);
                end
            join
            wait_field(field, 100.0);
        end
        run_field(make_field(MAP_SMOOTH, 0, 14), 96);
        check_idle_status("after the clk_core resets");

        // clk_vid in mid-line; the rest of the line arrives from the first edge after the release
        field = make_field(MAP_SMOOTH, 0, 15);
        fork
            send_field(field, 96);
            begin
                wait_map_position(field, 5, 30);
                pulse_vid_reset(10);
            end
        join
        run_field(make_field(MAP_SMOOTH, 0, 16), 96);

        // clk_vid during a settings transfer
        field = make_field(MAP_SMOOTH, 0, 17);
        fork
            send_field(field, 96);
            begin
                wait_transfer_hold();
                pulse_vid_reset(10);
                finish_held_write("clk_vid reset during a transfer");
            end
        join
        run_field(make_field(MAP_SMOOTH, 0, 18), 96);

        // clk_vid with a field start at the first edge after the release
        assert_vid_reset();
        release_vid_reset(10);
        field = make_field(MAP_SMOOTH, 0, 19);
        send_field(field, 96);
        map_drops_fields = 0;
        run_field(make_field(MAP_SMOOTH, 0, 20), 96);

        // clk_cfg in mid-traffic, with a read in the first cycle after the release
        field = make_field(MAP_SMOOTH, 0, 21);
        fork
            send_field(field, 96);
            begin
                wait_map_position(field, 4, 0);
                @(posedge clk_cfg);
                pulse_cfg_reset(4);
                cfg_access(0, REG_MAP_SIZE, 0, 0, result, latency, done);
                if (!done || result != 32'h021c0780)
                    fail($sformatf("MAP_SIZE read in the first cycle after a clk_cfg reset returns %h", result));
                check_register_file("after a clk_cfg reset in mid-traffic");
            end
        join
        wait_field(field, 100.0);
        settings = small_settings(2);
        settings.gain = 36;
        write_settings(settings);
        run_field(make_field(MAP_SMOOTH, 0, 22), 96);

        // clk_cfg during a settings transfer, with a write held: the field keeps the copies it had
        field = make_field(MAP_SMOOTH, 0, 23);
        fork
            send_field(field, 96);
            begin
                wait_transfer_hold();
                pulse_cfg_reset(4);
            end
        join
        wait_field(field, 100.0);
        check_register_file("after a clk_cfg reset during a transfer");
        settings = small_settings(3);
        write_settings(settings);
        run_field(make_field(MAP_SMOOTH, 0, 24), 96);

        // clk_cfg with a status read in flight
        fork
            cfg_access(0, REG_FIELD_COUNT, 0, 0, result, latency, done);
            begin
                cfg_cycles(2);
                pulse_cfg_reset(4);
            end
        join
        cfg_cycles(4);
        check_idle_status("after a clk_cfg reset with a status read in flight");
        write_settings(settings);

        // clk_cfg held in reset over a field start: the copies stay, the tags go, the picture is new
        field = make_field(MAP_SMOOTH, 0, 25);
        @(posedge clk_cfg);
        assert_cfg_reset();
        fork
            send_field(field, 96);
            begin
                wait_map_position(field, 2, 0);
                release_cfg_reset(0);
            end
        join
        wait_field(field, 100.0);
        if (field.pixels_seen != field.pixel_count())
            fail("field after a clk_cfg reset over its start is incomplete");
        write_settings(settings);
        run_field(make_field(MAP_SMOOTH, 0, 26), 96);
        check_idle_status("after the resets");

        // field starts at the second clk_vid edge after a clk_vid and after a clk_core reset
        assert_vid_reset();
        vid_cycles(10);
        @(negedge clk_vid);
        #1.0;
        rst_vid_n = 1;
        send_field(make_field(MAP_SMOOTH, 0, 27), 96);
        map_drops_fields = 0;
        run_field(make_field(MAP_SMOOTH, 0, 28), 96);
        assert_core_reset();
        core_cycles(12);
        @(negedge clk_vid);
        #1.0;
        rst_core_n = 1;
        send_field(make_field(MAP_SMOOTH, 0, 29), 96);
        map_drops_fields = 0;
        run_field(make_field(MAP_SMOOTH, 0, 30), 96);
        check_idle_status("after field starts right after resets");
    endtask

    task automatic test_vid_reset();
        wrp_settings settings;
        wrp_field field;
        real rate;
        real input_rate;
        memory_ready_percent = 100;

        // in mid-line with misses outstanding
        memory_latency = 100;
        write_settings(small_settings(1));
        run_field(make_field(MAP_SMOOTH, 0, 1), 96);
        field = make_field(MAP_SMOOTH, 0, 2);
        fork
            send_field(field, 96);
            begin
                wait_map_position(field, 5, 30);
                pulse_vid_reset(10);
            end
        join
        run_field(make_field(MAP_SMOOTH, 0, 3), 96);

        // ten cycles while the pixel FIFO holds about 150 pixels, then a field at full rate
        settings = small_settings(2);
        settings.map_width = 320;
        settings.map_height = 4;
        settings.src_width = 640;
        settings.src_height = 32;
        write_settings(settings);
        field = make_field(MAP_ZERO, 0, 4);
        memory_hold = 1;
        fork
            send_field(field, 330);
            begin
                wait_map_position(field, 1, 150);
                pulse_vid_reset(10);
                vid_cycles(300);
                memory_hold = 0;
            end
        join
        core_cycles(3000);
        settings.map_width = 1920;
        settings.map_height = 4;
        settings.src_width = 1920;
        settings.src_height = 540;
        write_settings(settings);
        memory_latency = 20;
        field = make_field(MAP_ZERO, 0, 5);
        run_field(field, 2200, 500.0);
        rate = real'(field.pixel_count()) / ((field.last_time - field.first_time) / 1000.0);
        input_rate = 1920.0 / 2200.0 * 1000.0 / vid_period;
        if (verbose)
            $display("field %0d after the clk_vid reset: %0.2f Mpixel/s out, %0.2f in", field.number, rate, input_rate);
        if (rate < 0.99 * input_rate)
            fail($sformatf("output after the clk_vid reset runs at %0.2f Mpixel/s against %0.2f in",
                           rate, input_rate));
        check_idle_status("after the full-rate field");

        // fifty cycles after the first pixel of a field entered the pipeline
        write_settings(small_settings(6));
        memory_latency = 60;
        field = make_field(MAP_SMOOTH, 0, 6);
        fork
            send_field(field, 96);
            begin
                wait_map_position(field, 1, (taps - 1) / 2 + 50);
                pulse_vid_reset(10);
            end
        join
        run_field(make_field(MAP_SMOOTH, 0, 7), 96);

        // the reset ends just before a field start while the flush is still under way
        memory_latency = 100;
        field = make_field(MAP_SMOOTH, 0, 8);
        fork
            send_field(field, 96);
            begin
                wait_map_position(field, 3, 0);
                settings = small_settings(9);
                settings.map_width = 16;
                write_settings(settings);
            end
        join
        field = make_field(MAP_SMOOTH, 0, 9);
        assert_vid_reset();
        release_vid_reset(10);
        map_drops_fields = 0;
        vid_cycles(3);
        send_field(field, 96);
        wait_field(field, 100.0);
        if (field.vanished || field.pixels_seen != field.pixel_count())
            fail("the field that started during the flush is incomplete");
        check_idle_status("after the clk_vid resets");
    endtask

    task automatic test_random();
        wrp_settings settings;
        bit [31:0] noise;
        int pattern;
        int line_period;
        int patterns [4] = '{MAP_SMOOTH, MAP_RANDOM, MAP_RAMP, MAP_ZERO};
        for (int number = 0; number < 10; number++) begin
            noise = hash3(seed, number, 99);
            pattern = patterns[noise[13:12]];
            settings = new(taps);
            settings.bypass = noise[0] && noise[1];
            settings.map_width = 16 + int'(noise[7:2]);
            settings.map_height = 2 + int'(noise[10:8]);
            settings.src_width = 8 + int'(hash3(seed, number, 100) % 200);
            settings.src_height = 8 + int'(hash3(seed, number, 101) % 40);
            settings.gain = int'(hash3(seed, number, 102) % (pattern == MAP_RANDOM ? 5 : 40));
            settings.threshold1 = int'(hash3(seed, number, 103) % 200);
            settings.threshold2 = settings.threshold1 + int'(hash3(seed, number, 104) % 300);
            for (int level = 0; level < 3; level++)
                settings.base[level] = noise[11] ? region_base(level, number) : 26'(hash3(seed, number, level));
            smoothing_filter(settings, 20 + number);
            write_settings(settings);
            memory_latency = 1 + int'(hash3(seed, number, 105) % 110);
            memory_ready_percent = 40 + int'(hash3(seed, number, 106) % 61);
            memory_gap_percent = int'(hash3(seed, number, 107) % 40);
            line_period = settings.map_width + 40 + int'(noise[20:14]);
            if (pattern == MAP_RANDOM)
                line_period = 4 * settings.map_width + 100;
            run_field(make_field(pattern, 0, number), line_period, 400.0);
        end
        check_idle_status("after the random fields");
    endtask

    initial begin
        finished = 0;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 13.333;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        verbose = $test$plusargs("verbose");
        vid_period = test_name == "slow_out" ? 1000.0 / (74.25 / 1.001) : 13.468;
        cfg_period = 40.0;
        memory_ready_percent = 100;
        power_up();
        case (test_name)
            "workload":  test_workload();
            "registers": test_registers();
            "settings":  test_settings();
            "bypass":    test_bypass();
            "corners":   test_corners();
            "slow_out":  test_slow_out();
            "misses":    test_misses();
            "overflow":  test_overflow();
            "map_lines": test_map_lines();
            "resets":    test_resets();
            "vid_reset": test_vid_reset();
            "random":    test_random();
            default:     fail({"unknown test ", test_name});
        endcase
        core_cycles(100);
        if (expect_queue.size() != 0 || current_field != null)
            fail("fields still expected at the end of the test");
        pass();
    end

endmodule
