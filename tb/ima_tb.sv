// Dundalk-IMA testbench

`timescale 1ns/1ps

module ima_tb;

    import ima_model_pkg::*;
    import ima_far_end_pkg::*;

    // Hold the run settings
    string test_name;
    int seed;
    real period_ns;
    real half_ns;
    real apb_period_ns = 20.0;
    real apb_phase_ns = 3.37;
    longint watchdog_cycles = 100000;
    longint deep_cycles = 12000;

    // Connect the ports
    logic        clk;
    logic        rst_n;
    logic        apb_clk;
    logic        apb_rst_n;
    realtime     apb_release_time = 0.0;
    logic        ds_in_valid;
    wire         ds_in_ready;
    logic [7:0]  ds_in_data;
    logic [3:0]  ds_in_tag;
    wire         ds_out_valid;
    logic        ds_out_ready;
    wire  [7:0]  ds_out_data;
    wire  [3:0]  ds_out_tag;
    logic        us_in_valid;
    wire         us_in_ready;
    logic [7:0]  us_in_data;
    logic [3:0]  us_in_tag;
    wire         us_out_valid;
    logic        us_out_ready;
    wire  [7:0]  us_out_data;
    wire  [3:0]  us_out_tag;
    logic [11:0] apb_paddr;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [31:0] apb_pwdata;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    ima dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .apb_clk      (apb_clk),
        .apb_rst_n    (apb_rst_n),
        .ds_in_valid  (ds_in_valid),
        .ds_in_ready  (ds_in_ready),
        .ds_in_data   (ds_in_data),
        .ds_in_tag    (ds_in_tag),
        .ds_out_valid (ds_out_valid),
        .ds_out_ready (ds_out_ready),
        .ds_out_data  (ds_out_data),
        .ds_out_tag   (ds_out_tag),
        .us_in_valid  (us_in_valid),
        .us_in_ready  (us_in_ready),
        .us_in_data   (us_in_data),
        .us_in_tag    (us_in_tag),
        .us_out_valid (us_out_valid),
        .us_out_ready (us_out_ready),
        .us_out_data  (us_out_data),
        .us_out_tag   (us_out_tag),
        .apb_paddr    (apb_paddr),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Keep the model, the scoreboards and the tests
    typedef class ima_bench;
    ima_model model;
    ima_scoreboard board[2];
    ima_bench bench;
    ima_far_end far[16];

    // Break one check on purpose, to see it fail
    string break_name;
    bit break_done = 0;

    // Control traffic by direction and tag
    bit traffic_on[2];
    int load_percent[2];
    int ready_percent[2];
    int stall_per_mille[2];
    int stall_length[2];
    int stall_left[2];
    bit round_robin[2];
    bit source_on[2][16];
    bit hold_start[2][16];
    bit hold_all[2][16];
    int weight[2][16];
    longint credit[2][16];
    ima_queue forced[2];
    bit toggle_mid_cycle = 0;

    // Track presented bytes and handshakes
    bit present_valid[2];
    int present_tag[2];
    int present_data[2];
    bit accepted[2];
    bit out_ready_value[2];
    bit stalled[2];
    logic [11:0] stalled_word[2];
    longint accepted_bytes[2];
    int longest_stall[2];
    int stall_run[2];
    int stall_accepts[2];

    // Keep time
    longint cycle = 0;
    realtime edge_time = -1.0;
    realtime apb_edge_time = -1.0;
    realtime core_release_time = 0.0;
    realtime core_assert_time = 0.0;
    int core_reset_epoch = 0;
    int edges_since_release = 0;
    bit outputs_checked = 0;
    longint drain_start_cycle[32];
    longint drain_start_stalls[32];
    longint drain_start_commands[32];
    longint commands_issued = 0;

    // Lock the downstream sources to fixed shares: path p offers only in cycles with cycle mod 16 == p
    bit share_locked = 0;

    // Log ds_in cycle by cycle while drains are measured: ready low, offered, taken, tag
    bit drain_watch = 0;
    longint watch_origin = 0;
    bit [7:0] watch_log[$];

    // Record the last APB transfer
    int last_waits;
    bit last_pulsed;
    int quickest_waits = 1000;

    // Chain APB accesses with no idle cycle between them
    bit apb_chain = 0;
    realtime apb_end_time = -1.0;

    // Number the protocol counterexamples
    localparam int PROTOCOL_CASES = 19;

    // Sweep the cycle at which a committed map takes over. A back-to-back access takes about 20 clk
    // cycles, so 24 offsets carry the takeover past every cycle of one access.
    localparam int HANDOVER_OFFSETS = 24;

    // Count the takeovers and the accesses judged during them
    int handover_accesses_judged = 0;
    int handovers_done = 0;

    // Count errors
    int bench_errors = 0;
    string first_bench_error;
    bit ending = 0;

    // Report a mismatch
    function automatic void error(string text);
        bench_errors++;
        if (bench_errors == 1)
            first_bench_error = text;
        if (bench_errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, text);
    endfunction

    // Sum the errors
    function automatic int total_errors();
        int count;
        count = bench_errors + board[0].errors + board[1].errors + model.faults;
        for (int tag = 0; tag < 16; tag++)
            count += far[tag].check.errors;
        return count;
    endfunction

    // Name the first error
    function automatic string first_error();
        if (bench_errors > 0)
            return first_bench_error;
        if (board[0].errors > 0)
            return {"ds: ", board[0].first_error};
        if (board[1].errors > 0)
            return {"us: ", board[1].first_error};
        for (int tag = 0; tag < 16; tag++)
            if (far[tag].check.errors > 0)
                return $sformatf("line %0d: %s", tag, far[tag].check.first_error);
        return {"model: ", model.last_fault};
    endfunction

    // Read the plusargs
    function automatic void read_settings();
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 11.764;
        if (!$value$plusargs("break=%s", break_name))
            break_name = "";
        if (!$value$plusargs("deep_cycles=%d", deep_cycles))
            deep_cycles = 12000;
        if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
            case (test_name)
                "workload": watchdog_cycles = 100000;
                "reconfig", "backpressure": watchdog_cycles = 50000;
                "review": watchdog_cycles = 160000;
                "pool": watchdog_cycles = 200000;
                "depths": watchdog_cycles = 150000 + deep_cycles;
                "switches": watchdog_cycles = 250000;
                "reset": watchdog_cycles = 40000;
                "random": watchdog_cycles = 70000;
                "apb": watchdog_cycles = 150000;
                "drain_shared", "drain_full": watchdog_cycles = 100000;
                "drain_many": watchdog_cycles = 120000;
                default: watchdog_cycles = 30000;
            endcase
        half_ns = period_ns / 2.0;
    endfunction

    // Drive the core clock. Inputs change and handshakes are sampled at the falling edge,
    // so the bench never races the rising edge.
    initial begin
        clk = 1'b0;
        #(0.5);
        #(half_ns);
        forever begin
            edge_time = $realtime;
            clk = 1'b1;
            cycle++;
            if (rst_n === 1'b1)
                edges_since_release++;
            if (toggle_mid_cycle) begin
                #(half_ns / 3.0);
                glitch_inputs();
                #(half_ns / 3.0);
                glitch_inputs();
                #(half_ns / 3.0);
            end else begin
                #(half_ns);
            end
            clk = 1'b0;
            drive_cycle();
            sample_cycle();
            #(half_ns);
        end
    end

    // Drive the APB clock at an odd phase. The bus is driven and sampled at its falling edge.
    initial begin
        apb_clk = 1'b0;
        #(apb_phase_ns);
        forever begin
            apb_edge_time = $realtime;
            apb_clk = 1'b1;
            #(apb_period_ns / 2.0);
            apb_clk = 1'b0;
            #(apb_period_ns / 2.0);
        end
    end

    // Stop a hung run
    initial begin
        #(1.0);
        while (cycle < watchdog_cycles)
            @(posedge clk);
        error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        bench.end_run();
    end

    // End the run after twenty errors
    initial begin
        #(1.0);
        while (total_errors() < 20)
            @(posedge clk);
        repeat (200) @(posedge clk);
        if (!ending)
            bench.end_run();
    end

    // Follow core resets
    // Note when the APB reset ends
    always @(posedge apb_rst_n) begin
        apb_release_time = $realtime;
    end

    always @(negedge rst_n) begin
        core_assert_time = $realtime;
        core_reset_epoch++;
        edges_since_release = 0;
        model.reset();
        board[0].flush();
        board[1].flush();
        for (int tag = 0; tag < 16; tag++)
            far[tag].stop(0);
        for (int number = 0; number < 32; number++)
            drain_start_cycle[number] = 0;
    end

    always @(posedge rst_n) begin
        core_release_time = $realtime;
        edges_since_release = 0;
    end

    // Check that ready and valid change only at clock edges
    always @(ds_in_ready or ds_out_valid or us_in_ready or us_out_valid) begin
        if (outputs_checked && rst_n === 1'b1 && $realtime != edge_time)
            error($sformatf("a ready or valid output changed %.3f ns after the clock edge",
                            $realtime - edge_time));
    end

    always @(apb_pready or apb_pslverr) begin
        if (outputs_checked && apb_rst_n === 1'b1 && $realtime != apb_edge_time)
            error($sformatf("apb_pready or apb_pslverr changed %.3f ns after the APB clock edge",
                            $realtime - apb_edge_time));
    end

    // Select ports by direction
    function automatic logic in_ready_of(int direction);
        return direction ? us_in_ready : ds_in_ready;
    endfunction

    function automatic logic out_valid_of(int direction);
        return direction ? us_out_valid : ds_out_valid;
    endfunction

    function automatic logic [11:0] out_word_of(int direction);
        return direction ? {us_out_tag, us_out_data} : {ds_out_tag, ds_out_data};
    endfunction

    // Hand new drains to the scoreboards, and starts and changes of upstream lines to the far ends
    function automatic void take_drain_events();
        int number;
        int kind;
        bit [31:0] value;
        string text;
        while (model.line_number.size() > 0) begin
            number = model.line_number.pop_front();
            kind = model.line_kind.pop_front();
            value = model.line_config.pop_front();
            case (kind)
                LINE_START: far[number % 16].start(value);
                LINE_CHANGE: begin
                    text = far[number % 16].change(value);
                    if (text != "")
                        error(text);
                end
                default: far[number % 16].stop(board[1].path_count[number % 16]);
            endcase
        end
        while (model.drain_events.size() > 0) begin
            number = model.drain_events.pop_front();
            board[number / 16].begin_drain(number % 16, model.paths[number].drain_slots);
            drain_start_cycle[number] = cycle + 1;
            drain_start_stalls[number] = board[number / 16].stalls;
            drain_start_commands[number] = commands_issued;
        end
    endfunction

    // Swap the two stored bytes of a path that depart next, once, so that the model expects them
    // in the wrong order
    function automatic void break_order(int direction, int tag);
        ima_path path;
        longint first;
        longint second;
        int value;
        path = model.paths[16 * direction + tag];
        if (break_name != "order" || break_done || cycle < 3000 || path.stored_byte.num() < 2)
            return;
        void'(path.stored_byte.first(first));
        second = first;
        void'(path.stored_byte.next(second));
        if (path.stored_byte[first] == path.stored_byte[second])
            return;
        value = path.stored_byte[first];
        path.stored_byte[first] = path.stored_byte[second];
        path.stored_byte[second] = value;
        break_done = 1;
        $display("note: the order break swaps the bytes of %s path %0d due in slots %0d and %0d", board[direction].name,
                 tag, first, second);
    endfunction

    // Sample the handshakes of the coming edge
    function automatic void sample_cycle();
        logic ready;
        logic valid;
        logic [11:0] word;
        int kind;
        int value;
        model.now = cycle + 1;
        for (int direction = 0; direction < 2; direction++) begin
            ready = in_ready_of(direction);
            valid = out_valid_of(direction);
            word = out_word_of(direction);
            accepted[direction] = 0;
            if (outputs_checked) begin
                if ($isunknown(ready) || $isunknown(valid))
                    error($sformatf("%s_in_ready or %s_out_valid is unknown", board[direction].name, board[direction].name));
                if (valid === 1'b1 && $isunknown(word))
                    error($sformatf("%s_out_data or %s_out_tag is unknown while valid", board[direction].name, board[direction].name));
                if ((rst_n !== 1'b1 || edges_since_release < 2) && (ready !== 1'b0 || valid !== 1'b0))
                    error($sformatf("%s ready or valid high during reset or in the two edges after it", board[direction].name));
            end

            // Take the input transfer
            if (present_valid[direction] && ready === 1'b1 && rst_n === 1'b1) begin
                accepted[direction] = 1;
                accepted_bytes[direction]++;
                if (stalled[direction]) begin
                    stall_accepts[direction]++;
                    if (stall_accepts[direction] == 40)
                        error($sformatf("%s_in_ready stays high through an output stall of %0d cycles",
                                        board[direction].name, stall_run[direction]));
                end
                break_order(direction, present_tag[direction]);
                kind = model.input_byte(direction, present_tag[direction], present_data[direction], value);
                if (kind == SLOT_BYTE || kind == SLOT_FILL)
                    board[direction].push(present_tag[direction], value, kind == SLOT_FILL, cycle + 1);
                take_drain_events();
            end

            // Log ds_in for the drain checks
            if (direction == 0 && drain_watch) begin
                if (watch_log.size() == 0)
                    watch_origin = cycle + 1;
                watch_log.push_back({ready !== 1'b1, present_valid[0], accepted[0], 1'b0, present_tag[0][3:0]});
            end

            // Take the output transfer, stall or idle
            if (outputs_checked && stalled[direction] && valid === 1'b1 && word !== stalled_word[direction])
                error($sformatf("%s_out_data or tag changed from 0x%03x to 0x%03x while not ready",
                                board[direction].name, stalled_word[direction], word));
            stalled[direction] = 0;
            if (valid === 1'b1 && out_ready_value[direction]) begin
                board[direction].output_transfer(int'(word[11:8]), int'(word[7:0]), cycle + 1);
                if (direction == 1 && !$isunknown(word))
                    far[word[11:8]].check.take(int'(word[7:0]), cycle + 1);
                stall_run[direction] = 0;
                stall_accepts[direction] = 0;
            end else if (valid === 1'b1) begin
                board[direction].stall();
                stalled[direction] = 1;
                stalled_word[direction] = word;
                stall_run[direction]++;
                if (stall_run[direction] > longest_stall[direction])
                    longest_stall[direction] = stall_run[direction];
            end else begin
                board[direction].idle();
                stall_run[direction] = 0;
                stall_accepts[direction] = 0;
            end
            board[direction].check_early(cycle + 1, 64);
        end
    endfunction

    // Tell whether a path may send now
    function automatic bit eligible(int direction, int tag);
        ima_path path;
        path = model.paths[16 * direction + tag];
        if (!source_on[direction][tag] || weight[direction][tag] <= 0 || hold_all[direction][tag])
            return 0;
        if (hold_start[direction][tag] && path.position == 0 && !(direction == 1 && path.state == STATE_DRAIN))
            return 0;
        return 1;
    endfunction

    // Pick the next path by weight
    function automatic int pick_path(int direction);
        int total;
        int draw;
        int best;
        total = 0;
        best = -1;
        for (int tag = 0; tag < 16; tag++)
            if (eligible(direction, tag))
                total += weight[direction][tag];
        if (total == 0)
            return -1;
        if (round_robin[direction]) begin
            for (int tag = 0; tag < 16; tag++)
                if (eligible(direction, tag)) begin
                    credit[direction][tag] += weight[direction][tag];
                    if (best < 0 || credit[direction][tag] > credit[direction][best])
                        best = tag;
                end
            credit[direction][best] -= total;
            return best;
        end
        draw = $urandom_range(total - 1);
        for (int tag = 0; tag < 16; tag++)
            if (eligible(direction, tag)) begin
                if (draw < weight[direction][tag])
                    return tag;
                draw -= weight[direction][tag];
            end
        return -1;
    endfunction

    // Present the next byte
    function automatic void choose_byte(int direction);
        int tag;
        int entry;
        present_valid[direction] = 0;
        if (forced[direction].size() > 0) begin
            entry = int'(forced[direction].pop());
            present_valid[direction] = 1;
            present_tag[direction] = entry >> 8;
            present_data[direction] = line_data(direction, entry >> 8, entry & 255);
            return;
        end
        if (direction == 0 && share_locked) begin
            tag = int'((cycle + 1) % 16);
            if (!traffic_on[0] || !eligible(0, tag))
                return;
            present_valid[0] = 1;
            present_tag[0] = tag;
            present_data[0] = $urandom_range(255);
            return;
        end
        if (!traffic_on[direction] || $urandom_range(99) >= load_percent[direction])
            return;
        tag = pick_path(direction);
        if (tag < 0)
            return;
        present_valid[direction] = 1;
        present_tag[direction] = tag;
        present_data[direction] = line_data(direction, tag, $urandom_range(255));
    endfunction

    // Take an upstream byte from the path's far end while its line runs
    function automatic int line_data(int direction, int tag, int value);
        string text;
        if (direction == 0 || !far[tag].running())
            return value;
        value = far[tag].next_byte(text);
        if (text != "")
            error(text);
        return value;
    endfunction

    // Drive the inputs for the coming edge
    function automatic void drive_cycle();
        bit ready;
        for (int direction = 0; direction < 2; direction++) begin
            if (accepted[direction] || !present_valid[direction] || (direction == 0 && share_locked))
                choose_byte(direction);
            if (stall_left[direction] > 0) begin
                ready = 0;
                stall_left[direction]--;
            end else if (stall_per_mille[direction] > 0 && $urandom_range(999) < stall_per_mille[direction]) begin
                ready = 0;
                stall_left[direction] = $urandom_range(stall_length[direction], 1);
            end else begin
                ready = $urandom_range(99) < ready_percent[direction];
            end
            out_ready_value[direction] = ready;
        end
        ds_in_valid = present_valid[0];
        ds_in_tag = present_tag[0][3:0];
        ds_in_data = present_data[0][7:0];
        ds_out_ready = out_ready_value[0];
        us_in_valid = present_valid[1];
        us_in_tag = present_tag[1][3:0];
        us_in_data = present_data[1][7:0];
        us_out_ready = out_ready_value[1];
    endfunction

    // Flip the handshake inputs between edges. A second call restores them.
    function automatic void glitch_inputs();
        ds_out_ready = ~ds_out_ready;
        us_out_ready = ~us_out_ready;
        ds_in_valid = ~ds_in_valid;
        us_in_valid = ~us_in_valid;
    endfunction

    // Keep the test procedures in a class, because Verilator inlines every call of a module
    // task and the bench then takes many minutes to compile.
    class ima_bench;

        // Print the verdict and finish
        task automatic end_run();
            ending = 1;
            if (break_name == "order" && !break_done)
                error("the order break found no two stored bytes to swap");
            progress($sformatf("ends after %0d cycles", cycle));
            if (total_errors() > 0) begin
                $display("BENCH FAIL: %0d errors, first: %s", total_errors(), first_error());
                $error("BENCH FAIL");
            end else begin
                $display("BENCH PASS");
            end
            $finish;
        endtask

        // Wait whole core cycles
        task automatic wait_cycles(int count);
            repeat (count) @(posedge clk);
        endtask

        // Set the traffic
        task automatic set_traffic(int load, int ready, int stall_chance, int stall_cycles);
            for (int direction = 0; direction < 2; direction++) begin
                load_percent[direction] = load;
                ready_percent[direction] = ready;
                stall_per_mille[direction] = stall_chance;
                stall_length[direction] = stall_cycles;
            end
        endtask

        // Stop the sources and let them empty
        task automatic stop_traffic();
            traffic_on[0] = 0;
            traffic_on[1] = 0;
            wait_cycles(2);
            while (present_valid[0] || present_valid[1] || forced[0].size() > 0 || forced[1].size() > 0)
                wait_cycles(1);
            wait_cycles(2);
        endtask

        // Wait until the presented byte obeys the holds
        task automatic wait_presentation_clear(int number);
            int direction;
            int tag;
            direction = number / 16;
            tag = number % 16;
            wait_cycles(1);
            while (present_valid[direction] && present_tag[direction] == tag
                   && (hold_all[direction][tag] || model.paths[number].position == 0))
                wait_cycles(1);
            wait_cycles(4);
        endtask

        // Pulse the core reset. Without settle the caller takes the first cycles after the release.
        task automatic core_reset(int low_cycles, bit settle = 1);
            @(posedge clk);
            #(half_ns * 0.8);
            rst_n = 1'b0;
            repeat (low_cycles) @(posedge clk);
            #(half_ns * 0.8);
            rst_n = 1'b1;
            outputs_checked = 1;
            if (settle)
                #(13.0 * apb_period_ns);
        endtask

        // Pulse the APB reset with the bus idle
        task automatic apb_reset(int low_cycles);
            @(posedge apb_clk);
            #(apb_period_ns * 0.3);
            apb_rst_n = 1'b0;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            repeat (low_cycles) @(posedge apb_clk);
            #(apb_period_ns * 0.3);
            apb_rst_n = 1'b1;
        endtask

        // Run one APB transfer. A positive pulse_wait starts a 1 ns core reset pulse after that
        // many wait states.
        task automatic apb_transfer(input bit write, input int address, input bit [31:0] data,
                                    input int pulse_wait, input bit apply, input bit check, input bit [31:0] mask,
                                    output bit [31:0] read_data, output bit slave_error);
            int waits;
            int epoch;
            bit reset_at_start;
            bit recent_reset;
            bit late_reset;
            realtime rise_time;
            bit expected_error;
            bit [31:0] expected_value;
            bit [31:0] compare_mask;
            epoch = core_reset_epoch;
            last_pulsed = 0;
            if (write && address >= ADDRESS_PATHS && address < ADDRESS_DISCARDED && address % 16 == 8)
                commands_issued++;
            // Start in the cycle that ended the last access when chained
            if (!(apb_chain && $realtime == apb_end_time))
                @(negedge apb_clk);
            reset_at_start = rst_n !== 1'b1;
            recent_reset = $realtime - core_release_time < 12.0 * apb_period_ns;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address[11:0];
            apb_pwdata = write ? data : $urandom;
            @(negedge apb_clk);
            apb_penable = 1'b1;
            waits = 0;
            rise_time = 0.0;
            forever begin
                if (waits > 0)
                    @(negedge apb_clk);
                if (apb_pready === 1'b1) begin
                    rise_time = apb_edge_time;
                    break;
                end
                if (apb_pready !== 1'b0)
                    error($sformatf("apb_pready is unknown in an access to 0x%03x", address));
                waits++;
                if (waits == pulse_wait) begin
                    last_pulsed = 1;
                    #(0.1);
                    rst_n = 1'b0;
                    #(1.0);
                    rst_n = 1'b1;
                end
                if (waits > 5000) begin
                    error($sformatf("APB access to 0x%03x never completed", address));
                    break;
                end
            end
            read_data = apb_prdata;
            slave_error = apb_pslverr === 1'b1;
            last_waits = waits;
            if ($isunknown(apb_pslverr))
                error($sformatf("apb_pslverr is unknown in an access to 0x%03x", address));

            // Judge the access against the model
            if (reset_at_start) begin
                if (!slave_error || waits != 0)
                    error($sformatf("access to 0x%03x during core reset: pslverr %0d after %0d wait states", address, slave_error, waits));
            end else if (epoch != core_reset_epoch) begin
                // An OKAY is allowed only when the core had already performed the access, so
                // pready must rise at most three APB cycles after the reset and no sooner than
                // in any undisturbed access.
                late_reset = rise_time - core_assert_time <= 3.0 * apb_period_ns;
                if (!slave_error && !late_reset)
                    error($sformatf("access to 0x%03x in flight at a core reset %.1f ns before pready ended without pslverr",
                                    address, rise_time - core_assert_time));
                else if (!slave_error && waits < quickest_waits)
                    error($sformatf("access to 0x%03x cut by a core reset ended without pslverr after %0d wait states, undisturbed ones take %0d",
                                    address, waits, quickest_waits));
            end else if (recent_reset && slave_error) begin
                $display("note: access to 0x%03x right after a core reset was refused", address);
            end else if (apply) begin
                if (!slave_error && waits < quickest_waits)
                    quickest_waits = waits;
                model.now = cycle;
                expected_error = model.access(write, address, data, expected_value);
                take_drain_events();
                if (slave_error != expected_error)
                    error($sformatf("%s 0x%03x: pslverr %0d, expected %0d", write ? "write" : "read", address, slave_error, expected_error));
                compare_mask = mask;
                if (address == ADDRESS_RESULT)
                    compare_mask &= (model.result_known ? 32'h7 : 32'h0) | (model.result_path_known ? 32'h1F00 : 32'h0);
                if (!write && check && !expected_error && ((read_data ^ expected_value) & compare_mask) != 0)
                    error($sformatf("read 0x%03x: 0x%08x, expected 0x%08x (mask 0x%08x)", address, read_data, expected_value, compare_mask));
            end
            @(negedge apb_clk);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_end_time = $realtime;
        endtask

        // Access registers through the model
        task automatic reg_write(int address, bit [31:0] data);
            bit [31:0] read_data;
            bit slave_error;
            apb_transfer(1, address, data, -1, 1, 0, 0, read_data, slave_error);
        endtask

        task automatic reg_check(int address, bit [31:0] mask = 32'hFFFF_FFFF);
            bit [31:0] read_data;
            bit slave_error;
            apb_transfer(0, address, 0, -1, 1, 1, mask, read_data, slave_error);
        endtask

        task automatic reg_read(int address, output bit [31:0] read_data);
            bit slave_error;
            apb_transfer(0, address, 0, -1, 1, 0, 0, read_data, slave_error);
        endtask

        // Issue a command and read RESULT
        task automatic command(int number, int operation, bit [7:0] even_mask, bit [7:0] odd_mask, int expected_code = -1,
                               bit read_result = 1);
            reg_write(address_cmd(number), make_command(operation, even_mask, odd_mask));
            if (expected_code >= 0 && model.result_code != expected_code)
                error($sformatf("bench plan: command %0d on path %0d gives code %0d in the model, the test expected %0d",
                                operation, number, model.result_code, expected_code));
            if (read_result)
                reg_check(ADDRESS_RESULT);
        endtask

        // Start an idle path at once. Its bytes are held during the commit, because the core
        // applies the commit at an unknown cycle of the access.
        task automatic start_path(int number, bit [31:0] value, bit [7:0] even_mask, bit [7:0] odd_mask);
            int direction;
            int tag;
            direction = number / 16;
            tag = number % 16;
            reg_write(address_pcfg(number), value);
            command(number, OP_ALLOC, even_mask, odd_mask, RESULT_DONE, 0);
            hold_all[direction][tag] = 1;
            wait_presentation_clear(number);
            command(number, OP_COMMIT, 0, 0, RESULT_DONE, 0);
            wait_cycles(4);
            hold_all[direction][tag] = 0;
            hold_start[direction][tag] = 0;
            source_on[direction][tag] = 1;
            if (weight[direction][tag] == 0)
                weight[direction][tag] = 1;
        endtask

        // Commit a running path at its boundary. No byte that starts a codeword of the path is
        // taken during the access, so the boundary does not depend on when the core sees the
        // command.
        task automatic commit_running(int number, bit keep_hold);
            int direction;
            int tag;
            direction = number / 16;
            tag = number % 16;
            hold_start[direction][tag] = 1;
            wait_presentation_clear(number);
            command(number, OP_COMMIT, 0, 0, RESULT_DONE);
            if (!keep_hold) begin
                wait_cycles(2);
                hold_start[direction][tag] = 0;
            end
        endtask

        // Wait for a model state
        task automatic wait_state(int number, int state, longint limit);
            longint start;
            start = cycle;
            while (model.paths[number].state != state) begin
                if (cycle - start > limit) begin
                    error($sformatf("path %0d stays in %s, expected %s", number, state_name(model.paths[number].state), state_name(state)));
                    return;
                end
                wait_cycles(1);
            end
        endtask

        // Poll STATUS until the drain ends
        task automatic wait_drain(int number);
            bit [31:0] value;
            longint start;
            start = cycle;
            if (number >= 16) begin
                wait_line_drain(number);
                return;
            end

            // Let the boundary byte reach the context before the first poll
            wait_cycles(16);
            forever begin
                reg_read(address_status(number), value);
                if (int'(value[2:0]) == STATE_RUN || int'(value[2:0]) == STATE_IDLE)
                    break;
                if (cycle - start > 200000) begin
                    error($sformatf("path %0d drain never ended", number));
                    return;
                end
                wait_cycles(20);
            end
            if (model.paths[number].state == STATE_DRAIN)
                model.finish_drain(number);
            reg_check(address_status(number));
            reg_check(address_acfg(number));

            // Give the last drain bytes time to pass a stalled output
            start = cycle;
            while (board[number / 16].drain_queue[number % 16].size() != 0 && cycle - start < 2000)
                wait_cycles(4);
            if (board[number / 16].drain_queue[number % 16].size() != 0)
                error($sformatf("path %0d left DRAIN with %0d stored bytes still unsent", number, board[number / 16].drain_queue[number % 16].size()));
        endtask

        // Feed an upstream drain until the far end's span_old slots have arrived. The path is held at
        // the start of its new codeword afterwards, so its STATUS has settled.
        task automatic wait_line_drain(int number);
            ima_path path;
            longint start;
            int tag;
            tag = number % 16;
            path = model.paths[number];
            start = cycle;
            while (path.state == STATE_DRAIN) begin
                if (!(traffic_on[1] && source_on[1][tag] && weight[1][tag] > 0 && !hold_all[1][tag])
                    && forced[1].size() == 0 && !present_valid[1])
                    for (longint slot = path.slot; slot < path.drain_end; slot++)
                        forced[1].push(tag << 8);
                if (cycle - start > 300000) begin
                    error($sformatf("path %0d: the far end's drain never ended", number));
                    return;
                end
                wait_cycles(1);
            end
            wait_cycles(16);
            reg_check(address_status(number));
            reg_check(address_acfg(number));
        endtask

        // Check the drain time against the bound for one path, measured to the last drain byte at
        // ds_out, 9 cycles after its slot. Each command during the drain may take one slot, 16 cycles.
        // Drains under back-pressure are skipped.
        function automatic void check_drain_time(int number, bit [31:0] old_config);
            longint taken;
            longint bound;
            longint last;
            bound = 16 * span_of(old_config) + 244 + 9 + 16 * (commands_issued - drain_start_commands[number]);
            last = board[number / 16].last_drain_output[number % 16];
            taken = last - drain_start_cycle[number];
            if (board[number / 16].stalls != drain_start_stalls[number] || last <= drain_start_cycle[number])
                return;
            if (taken > bound)
                error($sformatf("path %0d drain took %0d cycles, bound %0d", number, taken, bound));
        endfunction

        // Drain and restart a running path
        task automatic drain_restart(int number, bit [31:0] value, bit [7:0] even_mask, bit [7:0] odd_mask, int dropped, bit resume = 1);
            int direction;
            int tag;
            bit [31:0] old_config;
            direction = number / 16;
            tag = number % 16;
            old_config = model.paths[number].acfg;
            reg_write(address_pcfg(number), value);
            command(number, OP_ALLOC, even_mask, odd_mask, RESULT_DONE);
            commit_running(number, 1);
            if (direction == 0)
                wait_state(number, STATE_DRAIN, 100000);
            if (direction == 0 && dropped > 0 && model.paths[number].drain_slots.size() > 64) begin
                for (int index = 0; index < dropped; index++)
                    forced[direction].push((tag << 8) | $urandom_range(255));
            end
            wait_drain(number);
            check_drain_time(number, old_config);
            if (!resume)
                source_on[direction][tag] = 0;
            hold_start[direction][tag] = 0;
        endtask

        // Stop a path's source and discard it
        task automatic discard_path(int number);
            int direction;
            int tag;
            bit draining;
            direction = number / 16;
            tag = number % 16;
            hold_all[direction][tag] = 1;
            wait_presentation_clear(number);
            draining = model.paths[number].state == STATE_DRAIN;
            command(number, OP_DISCARD, 0, 0, RESULT_DONE);
            wait_cycles(30);
            if (draining) begin
                model.paths[number].discarded = board[direction].drain_queue[tag].size();
                board[direction].drain_queue[tag].clear();
            end
            reg_check(address_discarded(number));
            reg_check(address_status(number));
            reg_check(address_acfg(number));
            hold_all[direction][tag] = 0;
        endtask

        // Wait until a direction holds no old map
        task automatic wait_no_old_maps(int direction, output bit clear, input longint limit = 300000);
            longint start;
            start = cycle;
            clear = 1;
            while (model.old_maps_in(direction)) begin
                if (cycle - start > limit) begin
                    clear = 0;
                    return;
                end
                wait_cycles(8);
            end
            wait_cycles(24);
        endtask

        task automatic expect_no_old_maps(int direction);
            bit clear;
            wait_no_old_maps(direction, clear);
            if (!clear)
                error($sformatf("direction %0d keeps an old map", direction));
        endtask

        // Compare every register. A path that is not settled is compared only where nothing can change.
        task automatic check_all_registers(bit settled);
            bit steady;
            reg_check(ADDRESS_ID);
            reg_check(ADDRESS_BANK_DIR);
            reg_check(ADDRESS_RESULT);
            if (settled) begin
                reg_check(ADDRESS_FREE_LO);
                reg_check(ADDRESS_FREE_HI);
                reg_check(ADDRESS_DROP_DS);
                reg_check(ADDRESS_DROP_US);
            end
            for (int number = 0; number < 32; number++) begin
                steady = settled || model.steady(number, 200);
                reg_check(address_pcfg(number));
                reg_check(address_acfg(number), steady ? 32'hFFFF_FFFF : 32'h0);
                reg_check(address_status(number), settled ? 32'h1F : (steady ? 32'h0F : 32'h0));
                reg_check(address_discarded(number));
            end
        endtask

        // Finish the run
        task automatic finish_run();
            longint start;
            longint delivered;
            int direction;
            stop_traffic();
            start = cycle;
            while ((board[0].pending_total() > 0 || board[1].pending_total() > 0) && cycle - start < 20000)
                wait_cycles(16);
            for (direction = 0; direction < 2; direction++) begin
                if (board[direction].expected.size() > 0)
                    error($sformatf("%s path %0d: %0d bytes never left, the first input at cycle %0d", board[direction].name,
                                    board[direction].expected[0].path, board[direction].expected.size(), board[direction].expected[0].cycle));
                for (int tag = 0; tag < 16; tag++)
                    if (board[direction].drain_queue[tag].size() > 0)
                        error($sformatf("%s path %0d: %0d drain bytes never left", board[direction].name, tag, board[direction].drain_queue[tag].size()));
            end
            wait_cycles(40);
            board[0].check_early(cycle, 0);
            board[1].check_early(cycle, 0);
            delivered = 0;
            for (int tag = 0; tag < 16; tag++) begin
                if (far[tag].running())
                    far[tag].check.final_check(far[tag].slot);
                delivered += far[tag].check.delivered;
            end
            progress($sformatf("%0d codeword bytes of the far-end lines checked at us_out", delivered));
            if (board[0].latency_count + board[1].latency_count == 0)
                error("no byte left without back-pressure, so the added latency was not measured");
            else
                report_latency();
            end_run();
        endtask

        // Print the added latency
        function automatic void report_latency();
            int low;
            int high;
            int value;
            low = 1000;
            high = -1;
            for (int direction = 0; direction < 2; direction++)
                if (board[direction].latency_count > 0) begin
                    if (board[direction].latency_min < low)
                        low = board[direction].latency_min;
                    if (board[direction].latency_max > high)
                        high = board[direction].latency_max;
                end
            if (low != high)
                error($sformatf("added latency differs between directions: %0d and %0d cycles", low, high));
            $display("FIGURE added_latency_cycles %0d", high);
            $display("FIGURE max_added_latency_cycles %0d", high);
            $display("FIGURE min_added_latency_cycles %0d", low);
            if (high > 10)
                error($sformatf("added latency %0d cycles exceeds 10", high));
        endfunction

        // Print progress
        function automatic void progress(string text);
            $display("[%0d] %s: %s", cycle, test_name, text);
        endfunction

        // Run all 32 paths at full rate
        task automatic test_workload();
            bit [31:0] table_config[16];
            bit [7:0] even_mask;
            bit [7:0] odd_mask;
            longint start;
            longint window_start;
            longint window_end;
            longint outputs_start[2];
            longint outputs_end[2];
            longint need[2];
            bit done;
            int number;
            int spanning;
            real rate;

            // Fill 51 pages a direction, with the even part of path 13 across banks 0 and 1
            for (int tag = 0; tag < 16; tag++)
                case (tag)
                    0, 4, 8, 12: table_config[tag] = make_config(2, 2049, 4 * tag + 1, 1);
                    1, 5, 9, 13: table_config[tag] = make_config(3, 2053, tag + 1, 1);
                    2, 6, 10: table_config[tag] = make_config(4, 1025, tag % 5 + 1, 1);
                    3, 7: table_config[tag] = make_config(65, 67, tag % 3 + 1, 1);
                    11, 14: table_config[tag] = make_config(8, 689, tag % 4 + 1, 1);
                    default: table_config[tag] = make_config(5, 857, 2, 1);
                endcase

            core_reset(8);
            progress("configuring 32 paths");
            for (int direction = 0; direction < 2; direction++) begin
                need[direction] = 0;
                for (int tag = 0; tag < 16; tag++) begin
                    number = 16 * direction + tag;
                    even_mask = direction ? 8'h30 : 8'h03;
                    odd_mask = direction ? 8'hC0 : 8'h0C;
                    start_path(number, table_config[tag], even_mask, odd_mask);
                    weight[direction][tag] = bytes_to_fill(table_config[tag]);
                    need[direction] += weight[direction][tag];
                end
            end
            check_all_registers(1);

            // Find the paths whose parts span two banks
            spanning = 0;
            for (number = 0; number < 32; number++)
                for (int parity = 0; parity < 2; parity++)
                    if ($countones(model.map_banks(number, PAGE_ACTIVE, parity)) > 1) begin
                        progress($sformatf("path %0d keeps its %s part in banks 0x%02x", number, parity ? "odd" : "even",
                                           model.map_banks(number, PAGE_ACTIVE, parity)));
                        spanning++;
                    end
            if (spanning == 0)
                error("no path of the workload spans two banks");

            // Run until every branch sent a real byte
            progress($sformatf("full rate, %0d and %0d bytes to fill every branch", need[0], need[1]));
            round_robin[0] = 1;
            round_robin[1] = 1;
            set_traffic(100, 100, 0, 0);
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            start = cycle;
            wait_cycles(200);
            window_start = cycle;
            outputs_start[0] = board[0].outputs;
            outputs_start[1] = board[1].outputs;
            done = 0;
            while (!done && cycle - start < 2 * need[0] + 20000) begin
                wait_cycles(512);
                done = 1;
                for (number = 0; number < 32; number++)
                    if (!model.paths[number].all_branches_real())
                        done = 0;
                if ((cycle - start) % 8192 < 512)
                    progress($sformatf("%0d bytes in, %0d out", accepted_bytes[0] + accepted_bytes[1], board[0].outputs + board[1].outputs));
            end
            window_end = cycle;
            outputs_end[0] = board[0].outputs;
            outputs_end[1] = board[1].outputs;
            for (number = 0; number < 32; number++)
                if (!model.paths[number].all_branches_real())
                    error($sformatf("path %0d (%s) has a branch that sent no real byte", number, config_text(model.paths[number].acfg)));
            rate = real'(outputs_end[0] - outputs_start[0]) / real'(window_end - window_start) * 8.0 * 1000.0 / period_ns;
            $display("FIGURE ds_mbps %.2f", rate);
            rate = real'(outputs_end[1] - outputs_start[1]) / real'(window_end - window_start) * 8.0 * 1000.0 / period_ns;
            $display("FIGURE us_mbps %.2f", rate);
            progress($sformatf("window %0d cycles", window_end - window_start));
            stop_traffic();
            wait_cycles(40);
            check_all_registers(1);
        endtask

        // Hold a path's source in mid-codeword
        task automatic stop_mid_codeword(int number);
            int direction;
            int tag;
            direction = number / 16;
            tag = number % 16;
            forever begin
                while (model.paths[number].position == 0)
                    wait_cycles(1);
                hold_all[direction][tag] = 1;
                wait_presentation_clear(number);
                if (model.paths[number].position != 0)
                    break;
                hold_all[direction][tag] = 0;
            end
        endtask

        // Raise D seamlessly
        task automatic seamless(int number, int new_d, int new_q, bit [7:0] even_mask, bit [7:0] odd_mask);
            bit [31:0] active;
            active = model.paths[number].acfg;
            reg_write(address_pcfg(number), make_config(config_i(active), new_d, new_q, 1));
            command(number, OP_ALLOC, even_mask, odd_mask, RESULT_DONE);
            commit_running(number, 0);
        endtask

        // Wait until a switch and its bubbles end
        task automatic wait_switch_over(int number);
            longint start;
            start = cycle;
            while (model.paths[number].switch_on || model.paths[number].old_live || model.paths[number].state != STATE_RUN) begin
                if (cycle - start > 200000) begin
                    error($sformatf("path %0d switch never ended", number));
                    return;
                end
                wait_cycles(16);
            end
        endtask

        // Reconfigure under full load
        task automatic test_reconfig();
            int direction;
            core_reset(8);
            progress("starting paths");
            start_path(0, make_config(8, 17, 2, 1), 8'h01, 8'h02);
            start_path(1, make_config(16, 33, 1, 1), 8'h04, 8'h08);
            start_path(2, make_config(5, 17, 2, 1), 8'h01, 8'h04);
            start_path(3, make_config(4, 1, 3, 1), 8'h00, 8'h00);
            start_path(4, make_config(6, 7, 1, 1), 8'h02, 8'h01);
            start_path(5, make_config(3, 7, 4, 1), 8'h04, 8'h02);
            start_path(6, make_config(2, 11, 3, 1), 8'h08, 8'h04);
            start_path(7, make_config(7, 9, 1, 1), 8'h01, 8'h08);
            start_path(8, make_config(1, 10, 5, 1), 8'h00, 8'h00);
            start_path(9, make_config(12, 13, 2, 1), 8'h02, 8'h04);
            start_path(16, make_config(8, 9, 3, 1), 8'h10, 8'h20);
            start_path(17, make_config(10, 21, 1, 1), 8'h40, 8'h80);
            start_path(19, make_config(4, 9, 2, 1), 8'h10, 8'h40);
            start_path(20, make_config(6, 13, 1, 1), 8'h20, 8'h80);
            start_path(21, make_config(3, 13, 2, 1), 8'h80, 8'h10);
            start_path(22, make_config(9, 11, 1, 1), 8'h40, 8'h20);
            start_path(23, make_config(1, 1, 1, 1), 8'h00, 8'h00);
            start_path(24, make_config(2, 7, 7, 1), 8'h10, 8'h80);
            set_traffic(100, 100, 0, 0);
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            wait_cycles(8000);

            // Raise D and test the bank rule
            progress("seamless increases of D");
            reg_write(address_pcfg(0), make_config(8, 33, 2, 1));
            command(0, OP_ALLOC, 8'h02, 8'h01, RESULT_BAD_MASKS);
            command(0, OP_ALLOC, 8'h01, 8'h02, RESULT_DONE);
            commit_running(0, 0);
            seamless(3, 9, 3, 8'h04, 8'h08);
            seamless(5, 7, 1, 8'h04, 8'h02);
            seamless(16, 25, 3, 8'h10, 8'h20);
            reg_check(address_status(0), 32'h0F);

            // Discard a line that stops during a switch
            progress("switch of a stopped line");
            seamless(19, 17, 2, 8'h10, 8'h40);
            while (model.paths[19].slot - model.paths[19].switch_start < 8)
                wait_cycles(1);
            hold_all[1][3] = 1;
            wait_presentation_clear(19);
            wait_cycles(200);
            reg_check(address_status(19), 32'h1F);
            discard_path(19);
            source_on[1][3] = 0;
            wait_switch_over(0);
            wait_switch_over(3);
            wait_switch_over(5);
            wait_switch_over(16);
            reg_check(address_status(0), 32'h0F);
            reg_check(address_acfg(0));

            // Drain to a lower D
            progress("drain to a lower D");
            expect_no_old_maps(0);
            reg_write(address_pcfg(1), make_config(16, 17, 1, 1));
            command(1, OP_ALLOC, 8'h04, 8'h08, RESULT_DONE);
            commit_running(1, 1);
            wait_state(1, STATE_DRAIN, 100000);
            for (int index = 0; index < 3; index++)
                forced[0].push((1 << 8) | $urandom_range(255));
            command(1, OP_COMMIT, 0, 0, RESULT_REFUSED);
            command(1, OP_ALLOC, 8'h04, 8'h08, RESULT_REFUSED);
            command(1, OP_RELEASE, 0, 0, RESULT_REFUSED);
            reg_check(address_status(1), 32'h0F);
            wait_drain(1);
            check_drain_time(1, make_config(16, 33, 1, 1));
            hold_start[0][1] = 0;
            reg_check(ADDRESS_DROP_DS);
            reg_write(ADDRESS_DROP_DS, 32'h1234);
            reg_check(ADDRESS_DROP_DS);

            // Drain to a new I and to a stop
            progress("drain to a new I");
            drain_restart(2, make_config(6, 13, 2, 1), 8'h01, 8'h04, 0);
            drain_restart(17, make_config(10, 21, 1, 0), 8'h00, 8'h00, 2, 0);
            reg_check(address_status(17));
            reg_check(address_acfg(17));
            expect_no_old_maps(1);
            start_path(17, make_config(9, 11, 2, 1), 8'h40, 8'h80);

            // Drain a young path. Its source stops at the end of its third codeword, so its
            // longest branch has sent only fill bytes when the drain starts.
            progress("drain of a young path");
            start_path(18, make_config(5, 11, 1, 1), 8'h20, 8'h10);
            while (model.paths[18].accepted < 12)
                wait_cycles(1);
            hold_start[1][2] = 1;
            wait_cycles(200);
            if (model.paths[18].accepted != 15)
                error($sformatf("path 18 took %0d bytes before its drain, not 15", model.paths[18].accepted));
            drain_restart(18, make_config(5, 7, 1, 1), 8'h20, 8'h10, 0);

            // Discard a commit that never reaches its boundary
            progress("discard in WAIT");
            stop_mid_codeword(20);
            reg_write(address_pcfg(20), make_config(6, 19, 1, 1));
            command(20, OP_ALLOC, 8'h20, 8'h80, RESULT_DONE);
            command(20, OP_COMMIT, 0, 0, RESULT_DONE);
            reg_check(address_status(20));
            command(20, OP_RELEASE, 0, 0, RESULT_REFUSED);
            command(20, OP_ALLOC, 8'h20, 8'h80, RESULT_REFUSED);
            command(20, OP_COMMIT, 0, 0, RESULT_REFUSED);
            discard_path(20);
            source_on[1][4] = 0;
            command(20, OP_RELEASE, 0, 0, RESULT_DONE);
            reg_check(address_status(20));

            // Discard a running path
            progress("discard while running");
            discard_path(4);
            source_on[0][4] = 0;
            command(4, OP_DISCARD, 0, 0, RESULT_REFUSED);

            // Fail allocations without side effects
            progress("allocation failures");
            expect_no_old_maps(0);
            reg_write(address_pcfg(10), make_config(254, 255, 1, 1));
            command(10, OP_ALLOC, 8'h01, 8'h02, RESULT_NO_PAGES);
            reg_check(ADDRESS_FREE_LO);
            command(10, OP_ALLOC, 8'h03, 8'h02, RESULT_BAD_MASKS);
            command(10, OP_ALLOC, 8'h10, 8'h02, RESULT_BAD_MASKS);
            command(10, OP_ALLOC, 8'h01, 8'h20, RESULT_BAD_MASKS);
            reg_write(address_pcfg(10), make_config(0, 1, 1, 1));
            command(10, OP_ALLOC, 8'h01, 8'h02, RESULT_BAD_CONFIG);
            reg_write(address_pcfg(10), make_config(5, 4101, 1, 1));
            command(10, OP_ALLOC, 8'h01, 8'h02, RESULT_BAD_CONFIG);
            reg_write(address_pcfg(10), make_config(5, 4091, 0, 1));
            command(10, OP_ALLOC, 8'h01, 8'h02, RESULT_BAD_CONFIG);
            reg_write(address_pcfg(10), make_config(4, 5, 1, 1));
            command(10, OP_COMMIT, 0, 0, RESULT_REFUSED);
            command(10, OP_ALLOC, 8'h04, 8'h08, RESULT_DONE);
            reg_check(ADDRESS_FREE_LO);
            reg_check(address_status(10));
            command(10, OP_ALLOC, 8'h04, 8'h08, RESULT_REFUSED);
            command(10, OP_RELEASE, 0, 0, RESULT_DONE);
            command(10, OP_RELEASE, 0, 0, RESULT_REFUSED);
            command(10, OP_DISCARD, 0, 0, RESULT_REFUSED);
            reg_check(ADDRESS_FREE_LO);
            wait_cycles(2000);
            stop_traffic();
            wait_cycles(100);
            check_all_registers(1);
        endtask

        // Draw bank masks for a direction
        function automatic void random_masks(int direction, output bit [7:0] even_mask, output bit [7:0] odd_mask);
            bit [7:0] banks;
            banks = model.direction_banks(direction);
            even_mask = 0;
            odd_mask = 0;
            for (int bank = 0; bank < 8; bank++)
                if (banks[bank])
                    case ($urandom_range(2))
                        0: even_mask[bank] = 1;
                        1: odd_mask[bank] = 1;
                        default: ;
                    endcase
            if ($urandom_range(19) == 0)
                odd_mask |= even_mask & -even_mask;
            if ($urandom_range(19) == 0)
                even_mask |= ~banks & -(~banks);
        endfunction

        // Find the largest legal depth not above d
        function automatic int legal_depth_below(int i, int d);
            while (d > 1 && !depth_legal(i, d))
                d--;
            return d < 1 ? 1 : d;
        endfunction

        // Draw a legal depth for I, mostly small and not of the form M * I + 1
        function automatic int random_depth(int i);
            case ($urandom_range(7))
                0: return 1;
                1: return legal_depth_below(i, 4096);
                2: return legal_depth_below(i, $urandom_range(2, 4096));
                default: return legal_depth_below(i, $urandom_range(2, 6 * i + 3));
            endcase
        endfunction

        // Give the depth M * I + 1 of the earlier register layout, raised by one where it is even
        // with an odd I, which the block refuses
        function automatic int depth_of_multiplier(int i, int m);
            return (i % 2 == 1 && i > 1 && m % 2 == 1) ? m * i + 2 : m * i + 1;
        endfunction

        // Draw a random configuration
        function automatic bit [31:0] random_config(int largest_pages, int longest = 40000);
            int i;
            int even_pages;
            int odd_pages;
            bit [31:0] value;
            do begin
                case ($urandom_range(6))
                    0: i = 1;
                    1: i = 2;
                    2: i = $urandom_range(3, 8);
                    3: i = $urandom_range(9, 40);
                    4: i = $urandom_range(41, 255);
                    default: i = $urandom_range(3, 16);
                endcase
                value = make_config(i, random_depth(i), $urandom_range(1, ($urandom_range(3) == 0) ? 255 : 6), 1);
                page_needs(value, even_pages, odd_pages);
            end while (even_pages + odd_pages > largest_pages || bytes_to_fill(value) > longest);
            return value;
        endfunction

        // Give the step of D in a seamless rise, which keeps D odd
        function automatic int rise_step(int i);
            return (i % 2 == 1) ? 2 * i : i;
        endfunction

        // Allocate with random masks. The model judges every attempt.
        task automatic random_alloc(int number, output bit done);
            bit [7:0] even_mask;
            bit [7:0] odd_mask;
            done = 0;
            for (int attempt = 0; attempt < 4 && !done; attempt++) begin
                random_masks(number / 16, even_mask, odd_mask);
                if (attempt == 3) begin
                    even_mask = model.map_banks(number, PAGE_ACTIVE, 0) | (model.direction_banks(number / 16) & 8'h55
                                & ~model.map_banks(number, PAGE_ACTIVE, 1));
                    odd_mask = model.map_banks(number, PAGE_ACTIVE, 1) | (model.direction_banks(number / 16) & 8'hAA
                               & ~model.map_banks(number, PAGE_ACTIVE, 0) & ~even_mask);
                end
                command(number, OP_ALLOC, even_mask, odd_mask);
                done = model.result_code == RESULT_DONE;
            end
        endtask

        // Start an idle path with random masks
        task automatic random_start(int number, bit [31:0] value);
            bit done;
            int direction;
            int tag;
            direction = number / 16;
            tag = number % 16;
            if (model.paths[number].state != STATE_IDLE || model.paths[number].pending)
                return;
            wait_no_old_maps(direction, done, 500);
            if (!done)
                return;
            reg_write(address_pcfg(number), value);
            random_alloc(number, done);
            if (!done)
                return;
            hold_all[direction][tag] = 1;
            wait_presentation_clear(number);
            command(number, OP_COMMIT, 0, 0, RESULT_DONE);
            wait_cycles(4);
            hold_all[direction][tag] = 0;
            hold_start[direction][tag] = 0;
            source_on[direction][tag] = 1;
            weight[direction][tag] = $urandom_range(1, 8);
            progress($sformatf("path %0d starts with %s", number, config_text(value)));
        endtask

        // Pick a path in a state
        function automatic int random_in_state(int state);
            int candidates[$];
            for (int number = 0; number < 32; number++)
                if (model.paths[number].state == state && !model.paths[number].pending)
                    candidates.push_back(number);
            if (candidates.size() == 0)
                return -1;
            return candidates[$urandom_range(candidates.size() - 1)];
        endfunction

        // Pick a path to switch or drain
        function automatic int random_candidate(bit drain);
            int candidates[$];
            ima_path path;
            int i;
            int d;
            for (int number = 0; number < 32; number++) begin
                path = model.paths[number];
                i = config_i(path.acfg);
                d = config_d(path.acfg);
                if (path.state != STATE_RUN || path.switch_on || path.old_live || model.old_maps_in(number / 16))
                    continue;
                if (!source_on[number / 16][number % 16] || weight[number / 16][number % 16] == 0)
                    continue;
                if (config_q(path.acfg) * i - path.position > 300)
                    continue;
                if (drain && path.slot >= span_of(path.acfg) && 2 * span_of(path.acfg) <= 8000)
                    candidates.push_back(number);
                if (!drain && i > 1 && longint'(d + 2 * rise_step(i) - 1) * (i - 1) <= 3000 && d + 2 * rise_step(i) <= 4096)
                    candidates.push_back(number);
            end
            if (candidates.size() == 0)
                return -1;
            return candidates[$urandom_range(candidates.size() - 1)];
        endfunction

        // Randomize configurations and gaps
        task automatic test_random();
            bit [31:0] special[$];
            bit [31:0] value;
            bit [31:0] active;
            bit [7:0] split;
            int number;
            int action;
            int i;
            int d;
            int even_pages;
            int odd_pages;
            bit done;
            core_reset(8);
            case ($urandom_range(3))
                0: split = 8'hF0;
                1: split = 8'hF8;
                2: split = 8'hE0;
                default: split = 8'h5A;
            endcase
            reg_write(ADDRESS_BANK_DIR, split);
            progress($sformatf("BANK_DIR 0x%02x", split));

            // Spread range limits over the seeds
            case (seed % 3)
                1: special = '{make_config(254, 255, 1, 1), make_config(1, 4096, 3, 1), make_config(3, 4093, 2, 1),
                               make_config(255, 257, 1, 1), make_config(2, 1, 9, 1), make_config(5, 1, 1, 1)};
                2: special = '{make_config(255, 257, 2, 1), make_config(2, 4095, 1, 1), make_config(4, 1, 2, 1),
                               make_config(254, 255, 1, 1), make_config(7, 4093, 1, 1), make_config(1, 2, 1, 1)};
                default: special = '{make_config(13, 4093, 1, 1), make_config(2, 1, 1, 1), make_config(1, 4096, 1, 1),
                                     make_config(3, 4093, 1, 1), make_config(16, 4081, 1, 1), make_config(2, 3, 255, 1)};
            endcase
            for (int index = 0; index < 6; index++)
                random_start((index < 3 ? 0 : 16) + index % 3 + 3 * $urandom_range(4), special[index]);
            for (int index = 0; index < 10; index++) begin
                number = $urandom_range(31);
                if (model.paths[number].state == STATE_IDLE)
                    random_start(number, random_config(12));
            end

            // Send some bytes to idle paths
            for (int index = 0; index < 3; index++) begin
                number = $urandom_range(31);
                if (model.paths[number].state == STATE_IDLE) begin
                    source_on[number / 16][number % 16] = 1;
                    weight[number / 16][number % 16] = 1;
                end
            end
            set_traffic($urandom_range(60, 100), $urandom_range(70, 100), $urandom_range(3), 40);
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            wait_cycles(1500);

            for (int round = 0; round < 40 && cycle < 24000; round++) begin
                wait_cycles($urandom_range(200, 700));
                action = $urandom_range(9);
                case (action)
                    0, 1: begin
                        number = random_candidate(0);
                        if (number < 0)
                            continue;
                        active = model.paths[number].acfg;
                        i = config_i(active);
                        d = config_d(active) + rise_step(i) * $urandom_range(2);
                        value = make_config(i, d, $urandom_range(1, 6), 1);
                        page_needs(value, even_pages, odd_pages);
                        if (even_pages + odd_pages > 12)
                            continue;
                        wait_no_old_maps(number / 16, done, 500);
                        if (!done)
                            continue;
                        progress($sformatf("path %0d seamless to %s", number, config_text(value)));
                        reg_write(address_pcfg(number), value);
                        random_alloc(number, done);
                        if (done)
                            commit_running(number, 0);
                    end
                    2, 3: begin
                        number = random_candidate(1);
                        if (number < 0)
                            continue;
                        active = model.paths[number].acfg;
                        i = config_i(active);
                        d = config_d(active);
                        case ($urandom_range(2))
                            0: value = make_config(i, legal_depth_below(i, d - 1), $urandom_range(1, 4), 1);
                            1: value = random_config(10);
                            default: value = make_config(i, d, 1, 0);
                        endcase
                        if (is_seamless(active, value))
                            continue;
                        wait_no_old_maps(number / 16, done, 500);
                        if (!done)
                            continue;
                        progress($sformatf("path %0d drains to %s", number, config_text(value)));
                        reg_write(address_pcfg(number), value);
                        random_alloc(number, done);
                        if (!done)
                            continue;
                        hold_start[number / 16][number % 16] = 1;
                        commit_running(number, 1);
                        if (number < 16)
                            wait_state(number, STATE_DRAIN, 200000);
                        if (number < 16 && model.paths[number].drain_slots.size() > 64)
                            for (int index = 0; index < $urandom_range(3); index++)
                                forced[number / 16].push(((number % 16) << 8) | $urandom_range(255));
                        wait_drain(number);
                        check_drain_time(number, active);
                        hold_start[number / 16][number % 16] = 0;
                        if (!config_enable(value))
                            source_on[number / 16][number % 16] = 0;
                    end
                    4: begin
                        number = random_in_state(STATE_RUN);
                        if (number < 0)
                            continue;
                        progress($sformatf("path %0d discarded", number));
                        discard_path(number);
                        source_on[number / 16][number % 16] = 0;
                    end
                    5: begin
                        number = random_in_state(STATE_IDLE);
                        if (number >= 0)
                            random_start(number, random_config(12));
                    end
                    6: begin
                        number = $urandom_range(31);
                        if (model.paths[number].pending || model.paths[number].state == STATE_WAIT
                            || model.paths[number].state == STATE_DRAIN)
                            continue;
                        wait_no_old_maps(number / 16, done, 500);
                        if (!done)
                            continue;
                        reg_write(address_pcfg(number), random_config(40));
                        random_alloc(number, done);
                        if (!model.old_maps_in(0) && !model.old_maps_in(1)) begin
                            reg_check(ADDRESS_FREE_LO);
                            reg_check(ADDRESS_FREE_HI);
                        end
                        if (done)
                            command(number, OP_RELEASE, 0, 0, RESULT_DONE);
                    end
                    7: set_traffic($urandom_range(50, 100), $urandom_range(60, 100), $urandom_range(4), $urandom_range(1, 60));
                    8: check_all_registers(0);
                    default: begin
                        stall_left[$urandom_range(1)] = $urandom_range(20, 120);
                    end
                endcase
            end
            set_traffic(100, 100, 0, 0);
            wait_cycles(1000);
            stop_traffic();
            for (number = 0; number < 32; number++)
                if (model.paths[number].state == STATE_SWITCH)
                    progress($sformatf("path %0d ends in SWITCH", number));
            wait_cycles(100);
            check_all_registers(1);
        endtask

        // Stall both outputs
        task automatic test_backpressure();
            int depth[8];
            depth = '{5, 9, 17, 7, 15, 25, 11, 21};
            core_reset(8);
            for (int tag = 0; tag < 8; tag++) begin
                start_path(tag, make_config(3 + tag, depth[tag], 2, 1), 8'h01 << (tag % 2), 8'h04 << (tag % 2));
                start_path(16 + tag, make_config(2 + tag, 2 * (2 + tag) + 1, 1 + tag % 3, 1), 8'h10 << (tag % 2), 8'h40 << (tag % 2));
            end
            set_traffic(100, 100, 0, 0);
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            wait_cycles(2000);

            progress("random ready with long stalls");
            set_traffic(100, 50, 6, 300);
            wait_cycles(4000);
            seamless(2, 27, 2, 8'h01, 8'h04);
            drain_restart(19, make_config(4, 5, 1, 1), 8'h20, 8'h80, 0);
            wait_cycles(4000);

            progress("input gaps with stalls");
            set_traffic(40, 30, 10, 100);
            wait_cycles(4000);
            for (int direction = 0; direction < 2; direction++)
                if (longest_stall[direction] < 100)
                    error($sformatf("%s output was never stalled for 100 cycles", board[direction].name));
            set_traffic(100, 100, 0, 0);
            wait_cycles(1000);
        endtask

        // Abandon an APB access by an APB reset. A negative waits_before resets it in its setup
        // phase. The access has started once an APB edge saw psel and penable high.
        task automatic apb_abandon(bit write, int address, bit [31:0] data, int waits_before, real offset_ns,
                                   output bit started, output real started_ns);
            bit finished;
            realtime enable_time;
            @(negedge apb_clk);
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address[11:0];
            apb_pwdata = data;
            enable_time = 1.0e12;
            finished = 0;
            if (waits_before >= 0) begin
                @(negedge apb_clk);
                apb_penable = 1'b1;
                enable_time = $realtime;
                for (int waits = 0; waits <= waits_before; waits++) begin
                    if (waits > 0)
                        @(negedge apb_clk);
                    if (apb_pready === 1'b1)
                        finished = 1;
                end
            end
            if (finished)
                error($sformatf("access to 0x%03x ended before its APB reset", address));
            #(offset_ns);
            apb_rst_n = 1'b0;
            started = apb_edge_time > enable_time;
            // Count from the start, or from the end of the crossing's settling after an APB reset
            started_ns = $realtime - max_time(enable_time + apb_period_ns / 2.0, apb_release_time + 4.0 * apb_period_ns);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            repeat (3) @(posedge apb_clk);
            #(apb_period_ns * 0.3);
            apb_rst_n = 1'b1;
        endtask

        // Take the later of two times
        function automatic real max_time(real first, real second);
            return (first > second) ? first : second;
        endfunction

        // Apply an access that the bus abandoned
        function automatic void apply_abandoned(bit write, int address, bit [31:0] data);
            bit [31:0] expected_value;
            model.now = cycle;
            void'(model.access(write, address, data, expected_value));
            take_drain_events();
        endfunction

        // Cut a write to PCFG(6) by an APB reset. One cut within three clk cycles of its start, or of
        // the crossing's settling after an earlier APB reset, may be lost as a whole, and one still in
        // its setup phase must be.
        task automatic abandon_pcfg_write(int waits, real offset_ns, bit [31:0] written);
            bit [31:0] previous;
            bit [31:0] value;
            bit started;
            real started_ns;
            previous = model.paths[6].pcfg;
            apb_abandon(1, address_pcfg(6), written, waits, offset_ns, started, started_ns);
            if (waits < 0 && started)
                error("an APB reset in the setup phase was judged to hit a started access");
            reg_read(address_pcfg(6), value);
            if (!started) begin
                if (value != previous)
                    error($sformatf("a PCFG write still in its setup phase at an APB reset (%0d wait states, %.1f ns) was performed",
                                    waits, offset_ns));
            end else if (value == written) begin
                apply_abandoned(1, address_pcfg(6), written);
            end else if (value != previous) begin
                error($sformatf("PCFG reads 0x%08x after an APB reset cut a write of 0x%08x over 0x%08x", value, written, previous));
            end else if (started_ns > 3.0 * period_ns) begin
                error($sformatf("a PCFG write that could reach the core %.1f ns before apb_rst_n fell was never performed",
                                started_ns));
            end else begin
                progress($sformatf("a PCFG write cut %.1f ns after its start was not performed", started_ns));
            end
        endtask

        // Reset in mid-traffic
        task automatic test_reset();
            bit [31:0] value;
            bit slave_error;
            bit started;
            real started_ns;
            bit pulsed;
            int pulses;
            int depth[5];
            int recovery_depth[4];
            int apb_lag[12];
            depth = '{5, 5, 7, 7, 9};
            recovery_depth = '{1, 7, 11, 17};
            apb_lag = '{8, 9, 10, 11, 12, 14, 17, 23, 40, 150, 700, 2000};
            core_reset(8);
            for (int tag = 0; tag < 5; tag++) begin
                start_path(tag, make_config(4 + tag, 2 * (4 + tag) + 1, 1, 1), 8'h01, 8'h02);
                start_path(16 + tag, make_config(3 + tag, depth[tag], 2, 1), 8'h10, 8'h20);
            end
            set_traffic(100, 100, 0, 0);
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            wait_cycles(1500);

            // Reset the APB side alone
            progress("APB reset");
            apb_reset(5);
            reg_check(ADDRESS_ID);
            reg_check(address_pcfg(3));
            wait_cycles(500);
            progress("APB resets with a write in flight");
            for (int waits = -1; waits <= 4; waits++)
                for (int phase = 0; phase < 3; phase++) begin
                    abandon_pcfg_write(waits, 0.2 + 6.5 * phase, make_config(9, 3 * waits + phase + 3, 9, 1));
                end

            // Cut the first write after an APB reset, which waits for the crossing to settle
            progress("APB resets during the first write after an APB reset");
            for (int waits = 0; waits <= 6; waits++) begin
                apb_reset(2);
                abandon_pcfg_write(waits, 0.2, make_config(9, 100 + waits, 9, 1));
            end

            // R4: check that nothing else was written
            check_all_registers(0);
            reg_write(address_pcfg(7), make_config(4, 5, 1, 1));
            progress("APB reset with an allocation in flight");
            apb_abandon(1, address_cmd(7), make_command(OP_ALLOC, 8'h04, 8'h08), 3, 0.2, started, started_ns);
            if (started_ns <= 3.0 * period_ns)
                error("bench plan: the allocation must be cut over three clk cycles after its start");
            apply_abandoned(1, address_cmd(7), make_command(OP_ALLOC, 8'h04, 8'h08));
            reg_check(address_status(7));
            reg_check(ADDRESS_RESULT);
            reg_check(ADDRESS_FREE_LO);
            wait_cycles(500);

            // Reset the core in mid-traffic
            progress("core reset in mid-traffic");
            @(posedge clk);
            #(half_ns * 0.7);
            rst_n = 1'b0;
            wait_cycles(3);
            reg_check(ADDRESS_ID);
            reg_write(ADDRESS_BANK_DIR, 32'h0F);
            wait_cycles(10);
            #(half_ns * 0.9);
            rst_n = 1'b1;
            apb_transfer(1, ADDRESS_BANK_DIR, 32'h3C, -1, 1, 0, 0, value, slave_error);
            progress($sformatf("write in the first APB cycle after the core reset: pslverr %0d", slave_error));
            #(13.0 * apb_period_ns);
            reg_check(ADDRESS_BANK_DIR);
            reg_write(ADDRESS_BANK_DIR, 32'hF0);
            wait_cycles(300);
            stop_traffic();
            wait_cycles(50);
            reg_check(ADDRESS_DROP_DS);
            reg_check(ADDRESS_DROP_US);
            check_all_registers(1);

            // Cut APB wait states with 1 ns core resets
            progress("1 ns core reset pulses during APB wait states");
            pulses = 0;
            for (int waits = 1; waits <= 8; waits++) begin
                apb_transfer(1, ADDRESS_BANK_DIR, 32'h10 + waits, waits, 1, 0, 0, value, slave_error);
                pulsed = last_pulsed;
                pulses += pulsed;
                progress($sformatf("pulse after %0d wait states: %s, pslverr %0d after %0d wait states",
                                   waits, pulsed ? "sent" : "not sent", slave_error, last_waits));
                apb_transfer(0, ADDRESS_BANK_DIR, 0, -1, 1, 0, 0, value, slave_error);
                if (pulsed && !slave_error && value[7:0] == 8'h10 + waits)
                    error($sformatf("a write cut by a core reset after %0d wait states took effect on the running core", waits));
                #(13.0 * apb_period_ns);
                reg_check(ADDRESS_BANK_DIR);
            end
            if (pulses == 0)
                error("every write ended before its core reset pulse");

            // Pulse the core reset while the first write after an APB reset waits for the crossing
            progress("1 ns core reset pulses during the first write after an APB reset");
            for (int waits = 1; waits <= 6; waits++) begin
                apb_reset(2);
                apb_transfer(1, ADDRESS_BANK_DIR, 32'h50 + waits, waits, 1, 0, 0, value, slave_error);
                progress($sformatf("pulse after %0d wait states: pslverr %0d after %0d wait states", waits, slave_error, last_waits));
                if (!last_pulsed)
                    error($sformatf("the write after an APB reset ended before its core reset pulse after %0d wait states", waits));
                #(13.0 * apb_period_ns);
                reg_check(ADDRESS_BANK_DIR);
            end

            // Cut allocations by 1 ns core resets
            for (int waits = 1; waits <= 6; waits++) begin
                reg_write(address_pcfg(5), make_config(16, 33, 1, 1));
                apb_transfer(1, address_cmd(5), make_command(OP_ALLOC, 8'h01, 8'h02), waits * 3, 1, 0, 0, value, slave_error);
                #(13.0 * apb_period_ns);
                reg_check(address_status(5));
                reg_check(ADDRESS_FREE_LO);
            end

            // Power up with rst_n released ahead of apb_rst_n
            progress("power-up with rst_n released ahead of apb_rst_n");
            foreach (apb_lag[index])
                power_up_core_first(apb_lag[index]);

            // Restart traffic after the resets
            progress("recovery");
            core_reset(3);
            for (int tag = 0; tag < 4; tag++) begin
                start_path(tag + 8, make_config(5, recovery_depth[tag], 3, 1), 8'h04, 8'h08);
                start_path(tag + 24, make_config(6, 6 * tag + 1, 1, 1), 8'h40, 8'h80);
            end
            for (int tag = 0; tag < 16; tag++) begin
                source_on[0][tag] = tag >= 8 && tag < 12;
                source_on[1][tag] = tag >= 8 && tag < 12;
            end
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            wait_cycles(2000);
        endtask

        // Lower both resets with both clocks running, as at power-up, release rst_n, and release
        // apb_rst_n lag clk cycles later. The accesses that follow at once must all be served.
        task automatic power_up_core_first(int lag);
            bit [31:0] value;
            bit [31:0] id;
            bit slave_error;
            bit id_error;

            // Hold both resets
            @(posedge clk);
            #(half_ns * 0.8);
            rst_n = 1'b0;
            apb_rst_n = 1'b0;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            repeat (8) @(posedge clk);

            // Release the core, then the APB side
            #(half_ns * 0.8);
            rst_n = 1'b1;
            repeat (lag) @(posedge clk);
            @(posedge apb_clk);
            #(apb_period_ns * 0.3);
            apb_rst_n = 1'b1;

            // Read ID in the first APB cycle after the release
            apb_transfer(0, ADDRESS_ID, 0, -1, 0, 0, 0, id, id_error);
            if (id_error || id != ID_VALUE)
                error($sformatf("ID read in the first APB cycle after apb_rst_n, which rose %0d clk cycles after rst_n: pslverr %0d, 0x%08x",
                                lag, id_error, id));

            // Write and read back at once
            apb_transfer(1, address_pcfg(6), make_config(4, 2 * lag + 1, 1, 1), -1, 1, 0, 0, value, slave_error);
            if (slave_error)
                error($sformatf("PCFG write right after apb_rst_n, %0d clk cycles after rst_n, ended with pslverr", lag));
            apb_transfer(0, address_pcfg(6), 0, -1, 1, 1, 32'hFFFF_FFFF, value, slave_error);
            if (slave_error)
                error($sformatf("PCFG read right after apb_rst_n, %0d clk cycles after rst_n, ended with pslverr", lag));
            reg_check(ADDRESS_BANK_DIR);
            reg_check(ADDRESS_RESULT);
            progress($sformatf("apb_rst_n %0d clk cycles after rst_n: ID reads 0x%08x, pslverr %0d", lag, id, id_error));
        endtask

        // Exercise the register map and APB errors
        task automatic test_apb();
            core_reset(8);
            reg_check(ADDRESS_ID);
            reg_write(ADDRESS_ID, 32'h0);
            reg_check(ADDRESS_RESULT);
            reg_check(ADDRESS_ID);
            reg_check(ADDRESS_BANK_DIR);
            reg_write(ADDRESS_BANK_DIR, 32'hFFFF_FF0F);
            reg_check(ADDRESS_BANK_DIR);
            reg_write(ADDRESS_BANK_DIR, 32'hF0);
            reg_check(ADDRESS_FREE_LO);
            reg_check(ADDRESS_FREE_HI);

            // Write read-only registers
            progress("writes to read-only registers");
            reg_write(ADDRESS_FREE_LO, 32'h0);
            reg_check(ADDRESS_RESULT);
            reg_write(ADDRESS_FREE_HI, 32'h0);
            reg_write(ADDRESS_RESULT, 32'h0);
            reg_check(ADDRESS_RESULT);
            reg_write(address_acfg(3), 32'h8000_0104);
            reg_check(ADDRESS_RESULT);
            reg_check(address_acfg(3));
            reg_write(address_status(7), 32'h1);
            reg_check(address_status(7));
            reg_write(address_discarded(9), 32'h5);
            reg_check(address_discarded(9));
            reg_check(ADDRESS_FREE_LO);
            reg_check(ADDRESS_FREE_HI);

            // Access unmapped and misaligned addresses
            progress("unmapped and misaligned addresses");
            for (int index = 0; index < 8; index++) begin
                int address;
                case (index)
                    0: address = 'h01C;
                    1: address = 'h100;
                    2: address = 'h1FC;
                    3: address = 'h480;
                    4: address = 'h800;
                    5: address = 'hFFC;
                    6: address = 'h47C + 4;
                    default: address = 'h020;
                endcase
                reg_check(address);
                reg_check(ADDRESS_RESULT);
                reg_write(address, 32'hFFFF_FFFF);
                reg_check(ADDRESS_RESULT);
            end
            reg_write(ADDRESS_BANK_DIR + 1, 32'h0);
            reg_check(ADDRESS_BANK_DIR);
            reg_write(address_pcfg(2) + 2, 32'hFFFF_FFFF);
            reg_check(address_pcfg(2));
            reg_check(ADDRESS_DISCARDED + 3);
            reg_write(ADDRESS_FREE_LO + 1, 32'h0);
            reg_check(ADDRESS_FREE_LO);

            // Decode every path register
            progress("path registers");
            for (int number = 0; number < 32; number++)
                reg_write(address_pcfg(number), {number[0], 3'b111, 28'h0} | make_config(number + 1, 31 - number, 2 * number + 1, number[1]) | 32'h7000_0000);
            for (int number = 0; number < 32; number++) begin
                reg_check(address_pcfg(number));
                reg_check(address_acfg(number));
                reg_check(address_cmd(number));
                reg_check(address_status(number));
                reg_check(address_discarded(number));
            end

            // Refuse and fail commands
            progress("command results");
            for (int operation = 0; operation < 8; operation++)
                if (operation == 0 || operation > 4) begin
                    command(operation + 3, operation, 8'h00, 8'h00, RESULT_BAD_ACCESS);
                    reg_check(address_status(operation + 3));
                end
            for (int number = 0; number < 32; number += 5) begin
                command(number, OP_RELEASE, 0, 0, RESULT_REFUSED);
                command(number, OP_COMMIT, 0, 0, RESULT_REFUSED);
                command(number, OP_DISCARD, 0, 0, RESULT_REFUSED);
            end
            reg_write(address_pcfg(30), make_config(0, 1, 1, 1));
            command(30, OP_ALLOC, 8'h10, 8'h20, RESULT_BAD_CONFIG);
            reg_write(address_pcfg(30), make_config(255, 4099, 1, 1));
            command(30, OP_ALLOC, 8'h10, 8'h20, RESULT_BAD_CONFIG);
            reg_write(address_pcfg(30), make_config(255, 4081, 0, 1));
            command(30, OP_ALLOC, 8'h10, 8'h20, RESULT_BAD_CONFIG);
            reg_write(address_pcfg(30), make_config(3, 4093, 1, 1));
            command(30, OP_ALLOC, 8'h30, 8'h20, RESULT_BAD_MASKS);
            command(30, OP_ALLOC, 8'h01, 8'h20, RESULT_BAD_MASKS);
            command(30, OP_ALLOC, 8'h10, 8'h02, RESULT_BAD_MASKS);
            command(30, OP_ALLOC, 8'h00, 8'h20, RESULT_NO_PAGES);
            command(30, OP_ALLOC, 8'h10, 8'h20, RESULT_DONE);
            reg_check(address_status(30));
            reg_check(ADDRESS_FREE_HI);
            reg_write(address_pcfg(31), make_config(255, 257, 1, 1));
            command(31, OP_ALLOC, 8'h10, 8'h40, RESULT_NO_PAGES);
            command(31, OP_ALLOC, 8'h40, 8'h80, RESULT_DONE);
            reg_check(ADDRESS_FREE_HI);
            command(31, OP_ALLOC, 8'h40, 8'h80, RESULT_REFUSED);
            command(31, OP_RELEASE, 0, 0, RESULT_DONE);
            reg_check(ADDRESS_FREE_HI);
            reg_write(address_pcfg(13), make_config(4, 5, 1, 0));
            command(13, OP_ALLOC, 8'hFF, 8'hFF, RESULT_DONE);
            command(13, OP_COMMIT, 0, 0, RESULT_DONE);
            reg_check(address_status(13));
            reg_check(address_acfg(13));
            command(13, OP_DISCARD, 0, 0, RESULT_REFUSED);

            // Keep RESULT on a good access
            reg_write(address_pcfg(12), make_config(4, 5, 1, 1));
            reg_check(ADDRESS_RESULT);
            reg_check(ADDRESS_ID);
            reg_check(ADDRESS_RESULT);

            // Count and clear drops
            progress("drop counters");
            for (int tag = 0; tag < 16; tag++) begin
                source_on[0][tag] = tag != 13;
                source_on[1][tag] = 1;
                weight[0][tag] = 1;
                weight[1][tag] = 1;
            end
            set_traffic(100, 100, 0, 0);
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            wait_cycles(3000);
            stop_traffic();
            wait_cycles(30);
            reg_check(ADDRESS_DROP_DS);
            reg_check(ADDRESS_DROP_US);
            reg_write(ADDRESS_DROP_US, 32'h0);
            reg_check(ADDRESS_DROP_US);
            reg_check(ADDRESS_DROP_DS);
            reg_write(ADDRESS_DROP_DS, 32'hFFFF_FFFF);
            reg_check(ADDRESS_DROP_DS);
            check_all_registers(1);

            // Check the allocator and page table on every bank
            core_reset(4);
            progress("seamless bank rule on every bank");
            for (int bank = 0; bank < 8; bank++)
                bank_rule(bank);
            progress("commit at a codeword boundary with the source stopped, on every path");
            for (int number = 0; number < 32; number++)
                commit_at_boundary(number);
            progress("discard count of path 13");
            discard_stored(13);
            check_all_registers(1);
            progress("allocations of exactly the free pages of each bank");
            for (int bank = 0; bank < 8; bank++)
                for (int parity = 0; parity < 2; parity++)
                    fill_bank(bank, parity, parity == 0);

            // Repeat with the banks' owners swapped and one page of each bank taken
            reg_write(ADDRESS_BANK_DIR, 32'h0F);
            for (int number = 14; number < 32; number += 16) begin
                reg_write(address_pcfg(number), make_config(4, 5, 1, 1));
                command(number, OP_ALLOC, number < 16 ? 8'h10 : 8'h01, number < 16 ? 8'h20 : 8'h02, RESULT_DONE);
                reg_write(address_pcfg(number + 1), make_config(4, 5, 1, 1));
                command(number + 1, OP_ALLOC, number < 16 ? 8'h40 : 8'h04, number < 16 ? 8'h80 : 8'h08, RESULT_DONE);
            end
            reg_check(ADDRESS_FREE_LO);
            reg_check(ADDRESS_FREE_HI);
            for (int bank = 0; bank < 8; bank++)
                for (int parity = 0; parity < 2; parity++)
                    fill_bank(bank, parity, parity == 1);
            for (int number = 14; number < 32; number++)
                if (model.paths[number].pending)
                    command(number, OP_RELEASE, 0, 0, RESULT_DONE);
            reg_write(ADDRESS_BANK_DIR, 32'hF0);
            check_all_registers(1);

            // Measure the added latency
            start_path(0, make_config(4, 5, 1, 1), 8'h01, 8'h02);
            start_path(16, make_config(4, 5, 1, 1), 8'h10, 8'h20);
            for (int tag = 0; tag < 16; tag++) begin
                source_on[0][tag] = tag == 0;
                source_on[1][tag] = tag == 0;
            end
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            wait_cycles(500);
            stop_traffic();

            // Cross a discard with the end of a drain in the other direction
            progress("discard while the other direction ends a drain");
            core_reset(4);
            for (int stored = 11; stored <= 12; stored++)
                for (int late = 0; late < 3; late++)
                    discard_at_drain_end(stored, late);

            // Store a downstream even part in bank 4 behind nine pages of another map
            progress("downstream even part in page 9 of bank 4");
            core_reset(4);
            reg_write(ADDRESS_BANK_DIR, 32'hE0);
            reg_write(address_pcfg(9), config_for_pages(0, 9, 64));
            command(9, OP_ALLOC, 8'h10, 8'h0F, RESULT_DONE);
            start_path(1, make_config(4, 5, 1, 1), 8'h10, 8'h01);
            reg_check(ADDRESS_FREE_LO);
            reg_check(ADDRESS_FREE_HI);
            only_sources(1, -1);
            traffic_on[0] = 1;
            wait_cycles(400);
            stop_traffic();

            // N6: move banks that hold active, pending and old pages, and empty ones
            progress("N6: BANK_DIR writes that move a bank with pages in use are refused");
            core_reset(4);
            start_path(0, make_config(4, 5, 1, 1), 8'h01, 8'h02);
            source_on[0][0] = 0;
            reg_write(address_pcfg(20), make_config(4, 5, 1, 1));
            command(20, OP_ALLOC, 8'h40, 8'h80, RESULT_DONE);
            send_bytes(0, 40, 8'h10);
            owner_change(32'hF1, 1);
            owner_change(32'h70, 1);
            owner_change(32'hF4, 0);
            owner_change(32'hF0, 0);
            reg_write(address_pcfg(0), make_config(4, 9, 1, 1));
            command(0, OP_ALLOC, 8'h04, 8'h08, RESULT_DONE);
            command(0, OP_COMMIT, 0, 0, RESULT_DONE);
            send_bytes(0, 4, 8'h40);
            if (!model.paths[0].old_live || model.map_banks(0, PAGE_OLD, 0) != 8'h01)
                error("bench plan: path 0 keeps no old map in bank 0");
            owner_change(32'hF1, 1);
            owner_change(32'hF2, 1);
            owner_change(32'hF8, 1);
            send_bytes(0, 40, 8'h50);
            wait_switch_over(0);
            owner_change(32'hF3, 0);
            owner_change(32'hF0, 0);
            command(20, OP_RELEASE, 0, 0, RESULT_DONE);
            owner_change(32'h30, 0);
            owner_change(32'hF0, 0);
            send_bytes(0, 40, 8'h90);
            check_all_registers(1);
        endtask

        // Write BANK_DIR, expect a refusal or not, and check that a refusal changed nothing
        task automatic owner_change(bit [31:0] value, bit refused);
            bit [31:0] previous;
            previous = model.bank_direction;
            reg_write(ADDRESS_BANK_DIR, value);
            if ((model.bank_direction == previous && value[7:0] != previous[7:0]) != refused)
                error($sformatf("bench plan: BANK_DIR 0x%02x over 0x%02x is %0s in the model", value[7:0], previous[7:0],
                                refused ? "taken" : "refused"));
            reg_check(ADDRESS_RESULT);
            reg_check(ADDRESS_BANK_DIR);
            reg_check(ADDRESS_FREE_LO);
            reg_check(ADDRESS_FREE_HI);
            reg_check(address_status(0));
            reg_check(address_status(20));
        endtask

        // Start a path, store bytes in it and discard it
        task automatic discard_stored(int number);
            start_path(number, make_config(4, 5, 1, 1), 8'h01 << (4 * (number / 16)), 8'h02 << (4 * (number / 16)));
            source_on[number / 16][number % 16] = 0;
            send_bytes(number, 14, 8'h20);
            if (model.paths[number].stored() == 0)
                error($sformatf("bench plan: path %0d stores no byte before its discard", number));
            discard_path(number);
        endtask

        // Discard upstream path 16 right after a commit that drains downstream path 15 to a stop.
        // The drain length and an APB delay before the discard are swept, so that the end of the
        // drain meets the discard in the same clk cycle. An upstream drain ends on an input byte
        // and not on a control slot, so the drain is the downstream one.
        task automatic discard_at_drain_end(int stored, int late);
            start_path(15, make_config(2, 2 * stored + 1, 1, 1), 8'h01, 8'h02);
            source_on[0][15] = 0;
            send_bytes(15, 2 * stored, 8'h30);
            start_path(16, make_config(1, 1, 1, 1), 8'h00, 8'h00);
            source_on[1][0] = 0;
            reg_write(address_pcfg(15), make_config(2, 2 * stored + 1, 1, 0));
            command(15, OP_ALLOC, 8'h00, 8'h00, RESULT_DONE, 0);
            command(15, OP_COMMIT, 0, 0, RESULT_DONE, 0);
            repeat (late) @(negedge apb_clk);
            command(16, OP_DISCARD, 0, 0, RESULT_DONE, 0);
            wait_drain(15);
            reg_check(address_status(16));
            reg_check(address_discarded(16));
        endtask

        // Find a configuration by its page needs in one parity, with room for the other
        function automatic bit [31:0] config_for_pages(int parity, int pages, int room);
            bit [31:0] value;
            int even_pages;
            int odd_pages;
            int own;
            int other;
            for (int i = 4; i <= 255; i++)
                for (int d = 3; d <= 4096; d += 2) begin
                    if (!depth_legal(i, d))
                        continue;
                    value = make_config(i, d, 1, 1);
                    page_needs(value, even_pages, odd_pages);
                    own = parity ? odd_pages : even_pages;
                    other = parity ? even_pages : odd_pages;
                    if (own == pages && other <= room)
                        return value;
                    if (own > pages)
                        break;
                end
            error($sformatf("bench plan: no configuration needs %0d pages of parity %0d", pages, parity));
            return 0;
        endfunction

        // Allocate exactly the free pages of one bank, free them by a release or by a commit and a
        // discard, then ask for one page more
        task automatic fill_bank(int bank, int parity, bit by_release);
            int direction;
            int number;
            int free;
            int room;
            bit [7:0] own_mask;
            bit [7:0] other_mask;
            bit [7:0] even_mask;
            bit [7:0] odd_mask;
            direction = model.bank_direction[bank];
            number = 16 * direction + 9 + bank % 4;
            own_mask = 8'h01 << bank;
            other_mask = model.direction_banks(direction) & ~own_mask;
            free = model.free_in_bank(bank);
            room = model.free_pages_in(other_mask);
            even_mask = parity ? other_mask : own_mask;
            odd_mask = parity ? own_mask : other_mask;
            reg_write(address_pcfg(number), config_for_pages(parity, free, room));
            command(number, OP_ALLOC, even_mask, odd_mask, RESULT_DONE);
            reg_check(ADDRESS_FREE_LO);
            reg_check(ADDRESS_FREE_HI);
            if (by_release) begin
                command(number, OP_RELEASE, 0, 0, RESULT_DONE);
            end else begin
                command(number, OP_COMMIT, 0, 0, RESULT_DONE);
                reg_check(address_status(number));
                command(number, OP_DISCARD, 0, 0, RESULT_DONE);
            end
            reg_check(ADDRESS_FREE_LO);
            reg_check(ADDRESS_FREE_HI);
            reg_write(address_pcfg(number), config_for_pages(parity, free + 1, room));
            command(number, OP_ALLOC, even_mask, odd_mask, RESULT_NO_PAGES);
        endtask

        // Refuse seamless masks that reach into the active map's banks of the other parity
        task automatic bank_rule(int bank);
            int direction;
            int number;
            int partner;
            int third;
            direction = model.bank_direction[bank];
            number = 16 * direction + 10;
            partner = bank ^ 1;
            third = bank ^ 2;
            start_path(number, make_config(4, 5, 1, 1), 8'h01 << bank, 8'h01 << partner);
            reg_write(address_pcfg(number), make_config(4, 9, 1, 1));
            command(number, OP_ALLOC, 8'h01 << partner, 8'h01 << third, RESULT_BAD_MASKS);
            command(number, OP_ALLOC, 8'h01 << third, 8'h01 << bank, RESULT_BAD_MASKS);
            command(number, OP_ALLOC, 8'h01 << bank, 8'h01 << partner, RESULT_DONE);
            command(number, OP_RELEASE, 0, 0, RESULT_DONE);
            discard_path(number);
            source_on[direction][10] = 0;
        endtask

        // Commit a stopped path whose last byte ended a codeword. The change must not wait for a byte.
        task automatic commit_at_boundary(int number);
            start_path(number, make_config(1, 1, 1, 1), 8'h00, 8'h00);
            source_on[number / 16][number % 16] = 0;
            reg_write(address_pcfg(number), make_config(1, 1, 2, 1));
            command(number, OP_ALLOC, 8'h00, 8'h00, RESULT_DONE, 0);
            command(number, OP_COMMIT, 0, 0, RESULT_DONE, 0);
            reg_check(address_status(number));
            reg_check(address_acfg(number));
            command(number, OP_DISCARD, 0, 0, RESULT_DONE, 0);
        endtask

        // Keep one source a direction
        task automatic only_sources(int ds_tag, int us_tag);
            for (int tag = 0; tag < 16; tag++) begin
                source_on[0][tag] = tag == ds_tag;
                source_on[1][tag] = tag == us_tag;
            end
        endtask

        // Run every running path at full rate until each delayed branch has sent a real byte
        task automatic run_until_real(longint limit);
            longint start;
            longint need[2];
            bit done;
            need[0] = 0;
            need[1] = 0;
            for (int number = 0; number < 32; number++) begin
                source_on[number / 16][number % 16] = model.paths[number].state == STATE_RUN;
                weight[number / 16][number % 16] = bytes_to_fill(model.paths[number].acfg);
                if (model.paths[number].state == STATE_RUN)
                    need[number / 16] += weight[number / 16][number % 16];
            end
            progress($sformatf("full rate, %0d and %0d bytes to fill every branch", need[0], need[1]));
            round_robin[0] = 1;
            round_robin[1] = 1;
            set_traffic(100, 100, 0, 0);
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            start = cycle;
            done = 0;
            while (!done && cycle - start < limit) begin
                wait_cycles(512);
                done = 1;
                for (int number = 0; number < 32; number++)
                    if (model.paths[number].state == STATE_RUN && !model.paths[number].all_branches_real())
                        done = 0;
                if ((cycle - start) % 16384 < 512)
                    progress($sformatf("%0d bytes in, %0d out", accepted_bytes[0] + accepted_bytes[1], board[0].outputs + board[1].outputs));
            end
            for (int number = 0; number < 32; number++)
                if (model.paths[number].state == STATE_RUN && !model.paths[number].all_branches_real())
                    error($sformatf("path %0d (%s) has a branch that sent no real byte", number, config_text(model.paths[number].acfg)));
            progress($sformatf("every branch sent a real byte after %0d cycles", cycle - start));
            stop_traffic();
            round_robin[0] = 0;
            round_robin[1] = 0;
        endtask

        // Run the full pool until every branch of the first and last path of each direction is real,
        // and every other path has taken enough bytes for one member of each ring to be real. The
        // members of a ring share (D - 1) / 2 super-blocks of lag, so one of them waits at most
        // I * (D - 1) / 2 slots, and every page of every map is read with real bytes.
        task automatic run_pool_focus(longint limit);
            longint start;
            longint need;
            bit done;
            bit focus;
            need = longint'(config_i(model.paths[1].acfg)) * (config_d(model.paths[1].acfg) - 1) / 2
                   + config_i(model.paths[1].acfg);
            for (int number = 0; number < 32; number++) begin
                source_on[number / 16][number % 16] = 1;
                weight[number / 16][number % 16] = (number % 16 == 0 || number % 16 == 15) ? 2 : 1;
            end
            progress($sformatf("full rate until paths 0, 15, 16 and 31 fill every branch and the others take %0d bytes", need));
            round_robin[0] = 1;
            round_robin[1] = 1;
            set_traffic(100, 100, 0, 0);
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            start = cycle;
            done = 0;
            while (!done && cycle - start < limit) begin
                wait_cycles(512);
                done = 1;
                for (int number = 0; number < 32; number++) begin
                    focus = number % 16 == 0 || number % 16 == 15;
                    if (focus ? !model.paths[number].all_branches_real() : model.paths[number].slot < need)
                        done = 0;
                end
                if ((cycle - start) % 16384 < 512)
                    progress($sformatf("%0d bytes in, %0d out", accepted_bytes[0] + accepted_bytes[1], board[0].outputs + board[1].outputs));
            end
            for (int number = 0; number < 32; number++) begin
                focus = number % 16 == 0 || number % 16 == 15;
                if (focus && !model.paths[number].all_branches_real())
                    error($sformatf("path %0d (%s) has a branch that sent no real byte", number, config_text(model.paths[number].acfg)));
                if (!focus && model.paths[number].slot < need)
                    error($sformatf("path %0d took only %0d bytes", number, model.paths[number].slot));
            end
            progress($sformatf("done after %0d cycles", cycle - start));
            stop_traffic();
            round_robin[0] = 0;
            round_robin[1] = 0;
        endtask

        // Write a configuration and expect ALLOC to end with a code, leaving the pool as it was
        task automatic alloc_code(int number, int i, int d, int q, bit [7:0] even_mask, bit [7:0] odd_mask, int code,
                                  bit enable = 1);
            reg_write(address_pcfg(number), make_config(i, d, q, enable));
            command(number, OP_ALLOC, even_mask, odd_mask, code);
            reg_check(address_pcfg(number));
            reg_check(address_status(number));
            if (code == RESULT_DONE)
                command(number, OP_RELEASE, 0, 0, RESULT_DONE);
            reg_check(ADDRESS_FREE_LO);
            reg_check(ADDRESS_FREE_HI);
        endtask

        // Fill the pool with I = 255, D = 31 on all 32 paths and run them at full rate
        task automatic test_pool();
            bit [7:0] even_banks;
            bit [7:0] odd_banks;
            core_reset(8);

            // Refuse even depths with an odd I on idle paths with room for them. Not run at full
            // rate, because they are refused:
            //   I = 255, D = 32 (review R1)
            //   I = 5, D = 4
            //   I = 7, D = 4
            //   I = 3, D = 2
            //   I = 7, D = 2
            progress("even depths with an odd I are refused with code 2");
            alloc_code(0, 255, 32, 1, 8'h03, 8'h0C, RESULT_BAD_CONFIG);
            alloc_code(17, 255, 32, 1, 8'h30, 8'hC0, RESULT_BAD_CONFIG);
            alloc_code(1, 5, 4, 1, 8'h01, 8'h02, RESULT_BAD_CONFIG);
            alloc_code(18, 7, 4, 2, 8'h10, 8'h20, RESULT_BAD_CONFIG);
            alloc_code(2, 3, 2, 1, 8'h01, 8'h02, RESULT_BAD_CONFIG);
            alloc_code(19, 7, 2, 1, 8'h10, 8'h20, RESULT_BAD_CONFIG);

            // Refuse depths that share a factor with I, out of range, or of an even I
            alloc_code(3, 255, 51, 1, 8'h03, 8'h0C, RESULT_BAD_CONFIG);
            alloc_code(4, 16, 8, 1, 8'h01, 8'h02, RESULT_BAD_CONFIG);
            alloc_code(20, 9, 4099, 1, 8'h10, 8'h20, RESULT_BAD_CONFIG);
            alloc_code(5, 1, 4097, 1, 8'h00, 8'h00, RESULT_BAD_CONFIG);
            alloc_code(21, 2, 0, 1, 8'h10, 8'h20, RESULT_BAD_CONFIG);
            alloc_code(6, 1, 4096, 1, 8'h00, 8'h00, RESULT_DONE);
            alloc_code(22, 255, 31, 1, 8'h10, 8'h20, RESULT_DONE);

            // N3: take any D in range for a map that stores nothing
            progress("N3: EN = 0, I = 1 and D = 1 take any D in range");
            alloc_code(8, 5, 4, 1, 8'h00, 8'h00, RESULT_DONE, 0);
            alloc_code(24, 255, 51, 1, 8'h00, 8'h00, RESULT_DONE, 0);
            alloc_code(9, 16, 8, 1, 8'h03, 8'h0C, RESULT_DONE, 0);
            alloc_code(25, 7, 4096, 1, 8'h00, 8'h00, RESULT_DONE, 0);
            alloc_code(10, 1, 2, 1, 8'h00, 8'h00, RESULT_DONE);
            alloc_code(26, 254, 1, 1, 8'h00, 8'h00, RESULT_DONE);
            alloc_code(11, 5, 4097, 1, 8'h00, 8'h00, RESULT_BAD_CONFIG, 0);
            alloc_code(27, 6, 9, 0, 8'h00, 8'h00, RESULT_BAD_CONFIG, 0);
            alloc_code(12, 0, 3, 1, 8'h00, 8'h00, RESULT_BAD_CONFIG, 0);
            start_path(13, make_config(3, 2, 1, 0), 8'h00, 8'h00);
            start_path(29, make_config(6, 9, 2, 0), 8'h00, 8'h00);
            reg_check(address_acfg(13));
            reg_check(address_status(13));
            reg_check(address_acfg(29));
            reg_check(address_status(29));
            send_bytes(13, 3, 8'h10);
            send_bytes(29, 3, 8'h10);
            reg_check(ADDRESS_DROP_DS);
            reg_check(ADDRESS_DROP_US);
            command(13, OP_DISCARD, 0, 0, RESULT_REFUSED);
            only_sources(-1, -1);

            // Give each path two pages of each part, the even ones in the direction's first two banks
            progress("I = 255, D = 31 on all 32 paths, 4 pages each");
            for (int number = 0; number < 32; number++)
                start_path(number, make_config(255, 31, 1 + number % 4, 1), number < 16 ? 8'h03 : 8'h30,
                           number < 16 ? 8'h0C : 8'hC0);
            reg_check(ADDRESS_FREE_LO);
            reg_check(ADDRESS_FREE_HI);
            if (model.free_word(0) != 0 || model.free_word(4) != 0)
                error("bench plan: the pool is not full");
            for (int number = 0; number < 32; number++) begin
                even_banks = model.map_banks(number, PAGE_ACTIVE, 0);
                odd_banks = model.map_banks(number, PAGE_ACTIVE, 1);
                if ((even_banks & odd_banks) != 0 || ((even_banks | odd_banks) & ~model.direction_banks(number / 16)) != 0)
                    error($sformatf("bench plan: path %0d keeps its parts in banks 0x%02x and 0x%02x", number, even_banks, odd_banks));
            end

            // Refuse a map when no page is left
            alloc_code(5, 255, 7, 1, 8'h01, 8'h04, RESULT_NO_PAGES);
            alloc_code(21, 2, 3, 1, 8'h10, 8'h40, RESULT_NO_PAGES);
            alloc_code(7, 255, 32, 1, 8'h01, 8'h04, RESULT_BAD_CONFIG);
            run_pool_focus(16 * longint'(bytes_to_fill(make_config(255, 31, 1, 1))) + 20000);
            wait_cycles(40);
            check_all_registers(1);
        endtask

        // Run general depths in both directions, the largest depths, and a seeded draw on all paths
        task automatic test_depths();
            int depth_i[16];
            int depth_d[16];
            bit [31:0] value;
            int even_pages;
            int odd_pages;
            bit [7:0] even_mask;
            bit [7:0] odd_mask;
            core_reset(8);

            // Odd D with an even I, D = 1, I = 1, odd D below I, and the largest D at I = 2
            depth_i = '{4, 16, 254, 7, 200, 2, 1, 1, 1, 5, 7, 9, 3, 6, 2, 13};
            depth_d = '{5, 9, 3, 1, 1, 1, 2, 4096, 7, 3, 3, 5, 7, 5, 4095, 9};
            progress("general depths on 32 paths");
            for (int number = 0; number < 32; number++) begin
                value = make_config(depth_i[number % 16], depth_d[number % 16], 1 + number % 3, 1);
                start_path(number, value, number < 16 ? 8'h03 : 8'h30, number < 16 ? 8'h0C : 8'hC0);
                if (number < 16)
                    progress($sformatf("paths %0d and %0d: %s", number, number + 16, config_text(value)));
            end
            check_all_registers(1);
            run_until_real(40000);
            check_all_registers(1);

            // Find the largest D at I = 255 on one path. Each part has floor(255 / 2) = 127 rings
            // of (D + 1) / 2 bytes and must sit in two of the direction's four banks, 32 pages of
            // 1,024 bytes, so (D + 1) / 2 <= 258. D = 515 and 513 share a factor with 255, and
            // D = 511 takes 32,512 bytes a part. D = 517 needs 33 pages a part.
            progress("largest depth at I = 255 on one path: D = 511");
            core_reset(4);
            for (int direction = 0; direction < 2; direction++) begin
                even_mask = direction ? 8'h30 : 8'h03;
                odd_mask = direction ? 8'hC0 : 8'h0C;
                alloc_code(16 * direction + 1, 255, 517, 1, even_mask, odd_mask, RESULT_NO_PAGES);
                alloc_code(16 * direction + 1, 255, 515, 1, even_mask, odd_mask, RESULT_BAD_CONFIG);
                alloc_code(16 * direction + 1, 255, 513, 1, even_mask, odd_mask, RESULT_BAD_CONFIG);
                alloc_code(16 * direction + 1, 255, 511, 1, 8'h01 << (4 * direction), odd_mask, RESULT_NO_PAGES);
                start_path(16 * direction, make_config(255, 511, 1, 1), even_mask, odd_mask);
            end
            page_needs(make_config(255, 511, 1, 1), even_pages, odd_pages);
            if (even_pages != 32 || odd_pages != 32)
                error($sformatf("bench plan: I = 255, D = 511 needs %0d and %0d pages", even_pages, odd_pages));
            reg_check(ADDRESS_FREE_LO);
            reg_check(ADDRESS_FREE_HI);
            only_sources(0, 0);
            set_traffic(100, 100, 0, 0);
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            wait_cycles(deep_cycles);
            stop_traffic();
            progress($sformatf("%0d slots of I = 255, D = 511 in each direction", model.paths[0].slot));
            for (int number = 0; number < 32; number += 16)
                if (model.paths[number].slot >= bytes_to_fill(model.paths[number].acfg) + 512
                    && !model.paths[number].all_branches_real())
                    error($sformatf("path %0d (%s) has a branch that sent no real byte", number, config_text(model.paths[number].acfg)));
            check_all_registers(1);

            // Draw legal pairs on all 32 paths, each within two pages
            progress($sformatf("seeded draw of 32 configurations, seed %0d", seed));
            core_reset(4);
            for (int number = 0; number < 32; number++) begin
                value = random_config(2, 1200);
                start_path(number, value, number < 16 ? 8'h03 : 8'h30, number < 16 ? 8'h0C : 8'hC0);
                progress($sformatf("path %0d: %s", number, config_text(value)));
            end
            run_until_real(40000);
            check_all_registers(1);
        endtask

        // Raise D seamlessly and drain to new depths under traffic, with the far-end lines upstream
        task automatic test_switches();
            core_reset(8);

            // Run review case R2 on the nearest legal depths. Its D = 4 is refused, and D from 5 to
            // 11 keeps I = N = 3, the remainder and the switch at block 10.
            progress("R2: upstream I = N = 3, D from 5 to 11 at block 10");
            start_path(16, make_config(3, 5, 1, 1), 8'h10, 8'h20);
            source_on[1][0] = 0;
            send_bytes(16, 30, 0);
            reg_write(address_pcfg(16), make_config(3, 11, 1, 1));
            command(16, OP_ALLOC, 8'h10, 8'h20, RESULT_DONE);
            command(16, OP_COMMIT, 0, 0, RESULT_DONE);
            if (model.paths[16].state != STATE_SWITCH || model.paths[16].switch_start != 30)
                error($sformatf("bench plan: path 16 is in %s from slot %0d", state_name(model.paths[16].state),
                                model.paths[16].switch_start));
            reg_check(address_status(16));
            send_bytes(16, 60, 0);
            reg_check(address_status(16));
            reg_check(address_acfg(16));

            // Start the other paths
            progress("starting paths");
            start_path(0, make_config(5, 3, 2, 1), 8'h01, 8'h02);
            start_path(1, make_config(4, 5, 1, 1), 8'h01, 8'h02);
            start_path(2, make_config(16, 9, 1, 1), 8'h04, 8'h08);
            start_path(3, make_config(7, 15, 1, 1), 8'h04, 8'h08);
            start_path(4, make_config(6, 7, 1, 1), 8'h01, 8'h02);
            start_path(5, make_config(3, 5, 3, 1), 8'h04, 8'h08);
            start_path(6, make_config(1, 4, 1, 1), 8'h00, 8'h00);
            start_path(17, make_config(5, 3, 1, 1), 8'h10, 8'h20);
            start_path(18, make_config(4, 5, 2, 1), 8'h10, 8'h20);
            start_path(19, make_config(16, 9, 1, 1), 8'h40, 8'h80);
            start_path(20, make_config(7, 15, 1, 1), 8'h40, 8'h80);
            start_path(21, make_config(6, 7, 1, 1), 8'h10, 8'h20);
            start_path(22, make_config(1, 3, 1, 1), 8'h00, 8'h00);
            source_on[1][0] = 1;
            for (int direction = 0; direction < 2; direction++)
                for (int tag = 0; tag < 16; tag++)
                    weight[direction][tag] = 1;
            set_traffic(100, 100, 0, 0);
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            wait_cycles(3000);

            // Raise D at the same I and remainder
            progress("seamless rises: I = 5, D 3 to 13 and I = 4, D 5 to 9 in both directions");
            seamless(0, 13, 2, 8'h01, 8'h02);
            seamless(1, 9, 1, 8'h01, 8'h02);
            seamless(17, 13, 1, 8'h10, 8'h20);
            seamless(18, 9, 2, 8'h10, 8'h20);
            reg_check(address_status(0), 32'h0F);
            reg_check(address_status(17), 32'h0F);
            wait_switch_over(0);
            wait_switch_over(1);
            wait_switch_over(17);
            wait_switch_over(18);
            wait_switch_over(16);

            // Drain to a new I or a lower D, with the far end's drain upstream
            progress("drains: I = 16, D = 9 to I = 8, D = 7 and I = 7, D = 15 to D = 3");
            expect_no_old_maps(0);
            drain_restart(2, make_config(8, 7, 1, 1), 8'h04, 8'h08, 3);
            drain_restart(3, make_config(5, 3, 2, 1), 8'h04, 8'h08, 0);
            expect_no_old_maps(1);
            drain_restart(19, make_config(8, 7, 1, 1), 8'h40, 8'h80, 0);
            drain_restart(20, make_config(7, 3, 1, 1), 8'h40, 8'h80, 0);
            drain_restart(16, make_config(3, 7, 2, 1), 8'h10, 8'h20, 0);
            wait_cycles(1500);

            // Raise D again after a rise and after a drain
            progress("second rises and a line drained to a stop");
            expect_no_old_maps(1);
            seamless(17, 23, 1, 8'h10, 8'h20);
            seamless(19, 15, 1, 8'h40, 8'h80);
            seamless(2, 23, 2, 8'h04, 8'h08);
            drain_restart(22, make_config(1, 3, 1, 0), 8'h00, 8'h00, 0, 0);
            reg_check(address_status(22));
            wait_switch_over(17);
            wait_switch_over(19);
            wait_switch_over(2);
            wait_cycles(1000);
            stop_traffic();
            wait_cycles(100);
            check_all_registers(1);

            odd_rises();

            // Commit in block 5 of a codeword of 33 blocks, whose count needs bit 5 of Q
            progress("Q = 33: I = 2, D 3 to 5, committed in block 5 of a 66-byte codeword");
            start_path(8, make_config(2, 3, 33, 1), 8'h04, 8'h08);
            only_sources(-1, -1);
            send_bytes(8, 10, 8'h20);
            reg_write(address_pcfg(8), make_config(2, 5, 33, 1));
            command(8, OP_ALLOC, 8'h04, 8'h08, RESULT_DONE);
            command(8, OP_COMMIT, 0, 0, RESULT_DONE);
            if (model.paths[8].state != STATE_WAIT)
                error($sformatf("bench plan: path 8 is in %s after its commit", state_name(model.paths[8].state)));
            reg_check(address_status(8));
            send_bytes(8, 200, 8'h30);
            wait_switch_over(8);
            wait_cycles(40);
            check_all_registers(1);

            handovers();
        endtask

        // Commit maps to tag 15 in both directions over and over, each taking over at a swept cycle
        // during back-to-back accesses: first with the input otherwise idle, then beside two paths of
        // each direction at full rate
        task automatic handovers();
            int judged;
            int changes;
            int errors_before;
            string input_text;
            errors_before = bench_errors;
            progress("handovers: I = 4, Q = 3, D 3 to 7 and back on paths 15 and 31 under back-to-back accesses");

            // Start tag 15 beside two paths in each direction
            core_reset(4);
            start_path(13, make_config(5, 7, 2, 1), 8'h04, 8'h08);
            start_path(14, make_config(8, 9, 1, 1), 8'h04, 8'h08);
            start_path(15, make_config(4, 3, 3, 1), 8'h01, 8'h02);
            start_path(29, make_config(5, 7, 2, 1), 8'h40, 8'h80);
            start_path(30, make_config(8, 9, 1, 1), 8'h40, 8'h80);
            start_path(31, make_config(4, 3, 3, 1), 8'h10, 8'h20);
            only_sources(-1, -1);
            set_traffic(100, 100, 0, 0);

            // Rise and drain at each offset. A fault leaves the path's state unknown, so the sweep
            // ends at the first.
            for (int busy = 0; busy < 2 && bench_errors == errors_before; busy++) begin
                for (int tag = 13; tag < 15; tag++) begin
                    source_on[0][tag] = busy;
                    source_on[1][tag] = busy;
                    weight[0][tag] = 1;
                    weight[1][tag] = 1;
                end
                traffic_on[0] = busy;
                traffic_on[1] = busy;
                input_text = busy ? "two paths at full rate" : "input otherwise idle";
                for (int number = 15; number < 32 && bench_errors == errors_before; number += 16) begin
                    judged = handover_accesses_judged;
                    changes = 0;
                    for (int offset = 0; offset < HANDOVER_OFFSETS && bench_errors == errors_before; offset++) begin
                        handover(number, make_config(4, 7, 3, 1), offset);
                        if (bench_errors == errors_before)
                            handover(number, make_config(4, 3, 3, 1), offset);
                        changes++;
                    end
                    progress($sformatf("path %0d, %s: %0d rises and drains, %0d accesses judged", number, input_text,
                                       changes, handover_accesses_judged - judged));
                end
            end
            stop_traffic();
            wait_cycles(100);
            check_all_registers(1);
        endtask

        // Commit a map to a path stopped in mid-codeword, then send the rest of the codeword offset
        // cycles into a run of back-to-back accesses. Upstream, and for a seamless rise, the old
        // map's span follows, so that the path gets back to RUN.
        task automatic handover(int number, bit [31:0] value, int offset);
            int direction;
            int tag;
            int middle;
            int errors_before;
            longint count;
            bit [31:0] active;
            string label;
            errors_before = bench_errors;
            direction = number / 16;
            tag = number % 16;
            active = model.paths[number].acfg;
            middle = is_seamless(active, value) ? STATE_SWITCH : STATE_DRAIN;
            label = middle == STATE_SWITCH ? "rise" : "drain";
            label = $sformatf("%s of path %0d at offset %0d", label, number, offset);

            // Allocate the new map
            reg_write(address_pcfg(number), value);
            command(number, OP_ALLOC, direction ? 8'h10 : 8'h01, direction ? 8'h20 : 8'h02, RESULT_DONE, 0);

            // Commit in mid-codeword
            if (model.paths[number].position == 0)
                feed_path(number, 1);
            count = config_q(active) * config_i(active) - model.paths[number].position;
            if (direction == 1 || middle == STATE_SWITCH)
                count += span_of(active);
            apb_chain = 1;
            command(number, OP_COMMIT, 0, 0, RESULT_DONE, 0);

            // Send the bytes while the accesses run, each run starting one kind of access later
            handovers_done++;
            fork
                handover_accesses(number, middle, handovers_done % 4, label);
                begin
                    wait_cycles(offset);
                    for (longint index = 0; index < count; index++)
                        forced[direction].push((tag << 8) | $urandom_range(255));
                end
            join
            apb_chain = 0;
            if (bench_errors != errors_before)
                return;

            // Check the result of the last refusal
            model.set_result(RESULT_REFUSED, number, 1);
            reg_check(ADDRESS_RESULT);

            // Let the change end in the model too
            if (middle == STATE_DRAIN && direction == 0) begin
                wait_drain(number);
            end else begin
                while (model.paths[number].state != STATE_RUN || model.paths[number].switch_on || model.paths[number].old_live)
                    feed_path(number, 4);
                wait_cycles(16);
                reg_check(address_status(number));
                reg_check(address_acfg(number));
            end
        endtask

        // Present bytes of one path ahead of the other sources, and wait until the last is taken
        task automatic feed_path(int number, int count);
            for (int index = 0; index < count; index++)
                forced[number / 16].push(((number % 16) << 8) | $urandom_range(255));
            while (forced[number / 16].size() > 0 || (present_valid[number / 16] && present_tag[number / 16] == number % 16))
                wait_cycles(1);
        endtask

        // Run back-to-back accesses to a path while its committed map takes over: COMMIT, STATUS,
        // RELEASE and STATUS in turn, from the one numbered first. Every command must be refused, in
        // WAIT, in the middle state and back in RUN, where no map is pending. STATUS must go from WAIT
        // through the middle state to RUN, with the pending bit in WAIT and DRAIN only. Four accesses
        // follow the first RUN, and the first fault ends the run.
        task automatic handover_accesses(int number, int middle, int first, string label);
            int order[3];
            int rank;
            int place;
            int left;
            int state;
            int kind;
            int errors_before;
            bit [31:0] value;
            bit slave_error;
            string previous;
            string operation_name;
            order = '{STATE_WAIT, middle, STATE_RUN};
            rank = 0;
            left = -1;
            previous = "no earlier read";
            errors_before = bench_errors;
            for (int step = 0; step < 240 && left != 0 && bench_errors == errors_before; step++) begin
                handover_accesses_judged++;
                kind = (step + first) % 4;

                // Expect every command refused
                if (kind % 2 == 0) begin
                    operation_name = kind == 0 ? "COMMIT" : "RELEASE";
                    apb_transfer(1, address_cmd(number), make_command(kind == 0 ? OP_COMMIT : OP_RELEASE, 0, 0), -1, 0, 0, 0,
                                 value, slave_error);
                    if (!slave_error)
                        error($sformatf("%s: %s ended without pslverr; STATUS before it read %s", label, operation_name,
                                        previous));
                end

                // Judge the state order and the pending bit
                if (kind % 2 == 1) begin
                    apb_transfer(0, address_status(number), 0, -1, 0, 0, 0, value, slave_error);
                    state = int'(value[2:0]);
                    place = -1;
                    for (int index = 0; index < 3; index++)
                        if (order[index] == state)
                            place = index;
                    if (slave_error || value[31:5] != 0 || place < rank
                        || value[3] != (state == STATE_WAIT || state == STATE_DRAIN))
                        error($sformatf("%s: STATUS reads 0x%02x after %s; expected WAIT, %s, RUN in turn, the pending bit in WAIT and DRAIN only",
                                        label, value, previous, state_name(middle)));
                    if (place > rank)
                        rank = place;
                    if (state == STATE_RUN && left < 0)
                        left = 5;
                    previous = $sformatf("0x%02x", value);
                end

                // Count down the accesses after the first RUN
                if (left > 0)
                    left--;
            end
            if (left != 0 && bench_errors == errors_before)
                error($sformatf("%s: STATUS never showed RUN", label));
        endtask

        // Run N1 and N4 on tag 7 from a fresh core
        task automatic odd_rises();
            // N1: start the new map in an odd slot of the old one. Slot 35 is the seventh boundary of
            // I = N = 5, and the new parts take the old parts' banks, which only the flip keeps apart.
            progress("N1: I = 5, Q = 1, D 3 to 13 at slot 35 in both directions, new parts in the old parts' banks");
            core_reset(4);
            only_sources(-1, -1);
            start_path(7, make_config(5, 3, 1, 1), 8'h01, 8'h02);
            start_path(23, make_config(5, 3, 1, 1), 8'h10, 8'h20);
            only_sources(-1, -1);
            send_both(7, 35);
            rise_both(7, 13, 35);
            reg_check(ADDRESS_FREE_LO);
            reg_check(ADDRESS_FREE_HI);
            send_both(7, 10);
            if (model.paths[7].state != STATE_RUN || model.paths[23].state != STATE_RUN || !model.paths[7].switch_on)
                error("bench plan: the first switch of tag 7 has not ended in slot 45, or its bubbles have");

            // N4: raise D again while the first new map still owes bubbles, from slot 45 to 83
            progress("N4: D 13 to 23 at slot 45, while the rise to 13 still owes bubbles, in both directions");
            wait_cycles(16);
            reg_check(address_status(7));
            reg_check(address_status(23));
            rise_both(7, 23, 45, 1);
            send_both(7, 300);
            wait_switch_over(7);
            wait_switch_over(23);
            send_both(7, 120);
            wait_cycles(40);
            check_all_registers(1);
        endtask

        // Raise D from depths whose bit 1 is set, and upstream while the old map is still in start-up
        task automatic test_rises();
            core_reset(4);
            only_sources(-1, -1);

            // Test the bank rule from D = 7, I = 4, where D and D - 2 differ modulo I
            progress("bank rule of a rise from I = 4, D = 7 to 11 in both directions");
            for (int number = 10; number < 32; number += 16) begin
                start_path(number, make_config(4, 7, 1, 1), number < 16 ? 8'h01 : 8'h10, number < 16 ? 8'h02 : 8'h20);
                reg_write(address_pcfg(number), make_config(4, 11, 1, 1));
                command(number, OP_ALLOC, number < 16 ? 8'h02 : 8'h20, number < 16 ? 8'h04 : 8'h40, RESULT_BAD_MASKS);
                command(number, OP_ALLOC, number < 16 ? 8'h04 : 8'h40, number < 16 ? 8'h01 : 8'h10, RESULT_BAD_MASKS);
                command(number, OP_ALLOC, number < 16 ? 8'h01 : 8'h10, number < 16 ? 8'h02 : 8'h20, RESULT_DONE);
                command(number, OP_RELEASE, 0, 0, RESULT_DONE);
                discard_path(number);
                source_on[number / 16][number % 16] = 0;
            end

            // Switch at block 10, inside the old map's start-up of (D - 1)(I - 1) = 80 slots
            progress("upstream I = 3, D 41 to 47 at block 10, inside the old map's start-up");
            start_path(16, make_config(3, 41, 1, 1), 8'h10, 8'h20);
            only_sources(-1, -1);
            send_bytes(16, 30, 0);
            reg_write(address_pcfg(16), make_config(3, 47, 1, 1));
            command(16, OP_ALLOC, 8'h10, 8'h20, RESULT_DONE);
            command(16, OP_COMMIT, 0, 0, RESULT_DONE);
            if (model.paths[16].state != STATE_SWITCH || model.paths[16].switch_start != 30)
                error($sformatf("bench plan: path 16 is in %s from slot %0d", state_name(model.paths[16].state),
                                model.paths[16].switch_start));
            send_bytes(16, 400, 30);
            wait_switch_over(16);
            send_bytes(16, 100, 0);
            wait_cycles(40);
            check_all_registers(1);
        endtask

        // Cover the design-review findings
        task automatic test_review();
            bit [7:0] even_mask;
            bit [7:0] odd_mask;
            core_reset(8);

            // O1, O2, O3: run one path at full rate each way
            progress("O1, O2, O3: one path at full rate in each direction");
            start_path(0, make_config(4, 5, 1, 1), 8'h01, 8'h02);
            start_path(16, make_config(5, 7, 1, 1), 8'h10, 8'h20);
            only_sources(0, 0);
            set_traffic(100, 100, 0, 0);
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            wait_cycles(800);

            // O2: allocate D = 1 without pages
            progress("O2: D = 1 with I = 8");
            stop_traffic();
            reg_write(address_pcfg(1), make_config(8, 1, 1, 1));
            command(1, OP_ALLOC, 8'h03, 8'h03, RESULT_DONE);
            reg_check(ADDRESS_FREE_LO);
            hold_all[0][1] = 1;
            command(1, OP_COMMIT, 0, 0, RESULT_DONE);
            hold_all[0][1] = 0;
            start_path(17, make_config(4, 5, 3, 1), 8'h40, 8'h80);
            only_sources(1, 1);
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            wait_cycles(800);
            stop_traffic();

            // O4: fit 17 + 17 and 33 + 33 pages
            progress("O4: 17 + 17 and 33 + 33 pages");
            core_reset(4);
            reg_write(ADDRESS_BANK_DIR, 32'hF8);
            start_path(0, make_config(170, 171, 1, 1), 8'h04, 8'h01);
            start_path(1, make_config(170, 171, 1, 1), 8'h02, 8'h04);
            start_path(2, make_config(4, 5, 1, 1), 8'h01, 8'h02);
            start_path(16, make_config(249, 251, 1, 1), 8'h08, 8'h10);
            start_path(17, make_config(170, 171, 1, 1), 8'h20, 8'h80);
            start_path(18, make_config(170, 171, 1, 1), 8'h40, 8'h20);
            start_path(19, make_config(4, 5, 1, 1), 8'h80, 8'h40);
            reg_check(ADDRESS_FREE_LO);
            reg_check(ADDRESS_FREE_HI);
            for (int tag = 0; tag < 16; tag++) begin
                source_on[0][tag] = tag < 3;
                source_on[1][tag] = tag < 4;
            end
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            wait_cycles(1500);
            stop_traffic();

            // L4: leave room for pending maps
            progress("L4: 32 paths with I = 4, D = 5");
            core_reset(4);
            for (int number = 0; number < 32; number++) begin
                even_mask = 8'h01 << (4 * (number / 16) + number % 4);
                odd_mask = 8'h01 << (4 * (number / 16) + (number + 1) % 4);
                start_path(number, make_config(4, 5, 1, 1), even_mask, odd_mask);
            end
            reg_check(ADDRESS_FREE_LO);
            reg_check(ADDRESS_FREE_HI);
            for (int tag = 0; tag < 16; tag++) begin
                source_on[0][tag] = 1;
                source_on[1][tag] = 1;
            end
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            wait_cycles(600);
            for (int number = 0; number < 32; number += 4) begin
                even_mask = 8'h01 << (4 * (number / 16) + number % 4);
                odd_mask = 8'h01 << (4 * (number / 16) + (number + 1) % 4);
                seamless(number, 9, 1, even_mask, odd_mask);
            end
            wait_cycles(1500);
            stop_traffic();
            check_all_registers(1);

            // L1, L2: drain D = 33 to 17 at full load
            progress("L1: drain from D = 33 to D = 17 at full load");
            core_reset(4);
            start_path(0, make_config(16, 33, 1, 1), 8'h01, 8'h02);
            start_path(1, make_config(16, 49, 1, 1), 8'h04, 8'h08);
            start_path(2, make_config(16, 145, 1, 1), 8'h04, 8'h08);
            for (int tag = 3; tag < 16; tag++)
                start_path(tag, make_config(2 + tag % 5, depth_of_multiplier(2 + tag % 5, tag % 3), 1, 1), 8'h04 << (tag % 2),
                           8'h01 << (tag % 2));
            for (int tag = 0; tag < 16; tag++)
                weight[0][tag] = tag < 2 ? 6 : (tag == 2 ? 10 : 1);
            only_sources(-1, -1);
            for (int tag = 0; tag < 16; tag++)
                source_on[0][tag] = 1;
            traffic_on[0] = 1;
            wait_cycles(3000);
            reg_write(address_pcfg(0), make_config(16, 17, 1, 1));
            command(0, OP_ALLOC, 8'h01, 8'h02, RESULT_DONE);
            commit_running(0, 1);
            wait_state(0, STATE_DRAIN, 100000);
            progress("L2: no allocation while the path drains");
            command(0, OP_ALLOC, 8'h01, 8'h02, RESULT_REFUSED);
            command(0, OP_RELEASE, 0, 0, RESULT_REFUSED);
            wait_drain(0);
            check_drain_time(0, make_config(16, 33, 1, 1));
            hold_start[0][0] = 0;
            wait_cycles(1000);
            expect_no_old_maps(0);
            seamless(0, 33, 1, 8'h01, 8'h02);
            wait_switch_over(0);

            // L1: discard a drain half way
            progress("L1: discard during a drain");
            reg_write(address_pcfg(1), make_config(8, 9, 1, 1));
            command(1, OP_ALLOC, 8'h04, 8'h08, RESULT_DONE);
            commit_running(1, 1);
            wait_state(1, STATE_DRAIN, 100000);
            wait_cycles(300);
            discard_path(1);
            hold_start[0][1] = 0;
            reg_check(address_status(1));
            command(1, OP_RELEASE, 0, 0, RESULT_DONE);

            // R3: drain a thousand bytes at full load
            progress("R3: long drain at full load");
            while (model.paths[2].slot < span_of(model.paths[2].acfg))
                wait_cycles(64);
            drain_restart(2, make_config(16, 129, 1, 1), 8'h04, 8'h08, 3);
            wait_cycles(500);

            // B4: flip inputs between edges
            progress("B4: inputs flipped between clock edges");
            set_traffic(100, 60, 0, 0);
            toggle_mid_cycle = 1;
            wait_cycles(600);
            toggle_mid_cycle = 0;
            set_traffic(100, 100, 0, 0);
            wait_cycles(300);
            stop_traffic();
            check_all_registers(1);

            // R5: raise D past the old banks
            progress("R5: I = 64, D from 577 to 641");
            core_reset(4);
            start_path(0, make_config(64, 577, 1, 1), 8'h01, 8'h02);
            start_path(1, make_config(4, 5, 1, 1), 8'h04, 8'h08);
            reg_write(address_pcfg(0), make_config(32, 65, 1, 1));
            command(0, OP_ALLOC, 8'h02, 8'h01, RESULT_DONE);
            reg_check(ADDRESS_FREE_LO);
            command(0, OP_RELEASE, 0, 0, RESULT_DONE);
            reg_write(address_pcfg(0), make_config(64, 641, 1, 1));
            command(0, OP_ALLOC, 8'h03, 8'h0C, RESULT_BAD_MASKS);
            command(0, OP_ALLOC, 8'h01, 8'h02, RESULT_NO_PAGES);
            command(0, OP_ALLOC, 8'h05, 8'h0A, RESULT_DONE);
            reg_check(ADDRESS_FREE_LO);
            only_sources(0, -1);
            source_on[0][1] = 1;
            traffic_on[0] = 1;
            commit_running(0, 0);
            wait_cycles(1500);
            reg_check(address_status(0), 32'h0F);
            discard_path(0);
            source_on[0][0] = 0;
            reg_check(ADDRESS_FREE_LO);
            wait_cycles(200);

            // Replay the protocol models' counterexamples
            for (int number = 1; number <= PROTOCOL_CASES; number++)
                protocol_counterexample(number);
        endtask

        // Hold paths at the start of a codeword, each after at least its fill of slots
        task automatic hold_full_paths(int numbers[$]);
            bit held;
            do begin
                wait_cycles(8);
                held = 1;
                foreach (numbers[index])
                    if (model.paths[numbers[index]].slot < bytes_to_fill(model.paths[numbers[index]].acfg))
                        held = 0;
            end while (!held);
            foreach (numbers[index])
                hold_start[0][numbers[index] % 16] = 1;
            do begin
                wait_cycles(8);
                held = 1;
                foreach (numbers[index])
                    if (model.paths[numbers[index]].position != 0)
                        held = 0;
            end while (!held);
            foreach (numbers[index])
                wait_presentation_clear(numbers[index]);
        endtask

        // Let held paths start a codeword, in step under the chosen input
        task automatic release_paths(int numbers[$]);
            bit moving;
            foreach (numbers[index])
                hold_start[0][numbers[index] % 16] = 0;
            do begin
                wait_cycles(4);
                moving = 1;
                foreach (numbers[index])
                    if (model.paths[numbers[index]].position < 2)
                        moving = 0;
            end while (!moving);
        endtask

        // Commit paths in the middle of a codeword. Each boundary then follows a byte whose cycle the
        // model records, and the core has taken the commit before that byte.
        task automatic commit_in_codeword(int numbers[$], bit stop_sources);
            int number;
            foreach (numbers[index]) begin
                number = numbers[index];
                if (stop_sources)
                    hold_start[0][number % 16] = 1;
                command(number, OP_COMMIT, 0, 0, RESULT_DONE, 0);
                if (model.paths[number].state != STATE_WAIT)
                    error($sformatf("bench plan: path %0d reached its boundary during its commit, in %s at position %0d", number, state_name(model.paths[number].state), model.paths[number].position));
            end
        endtask

        // Start the ds_in log
        task automatic start_watch();
            watch_log.delete();
            drain_watch = 1;
            wait_cycles(1);
        endtask

        // Wait with the APB quiet until every drain has sent its last byte
        task automatic wait_drains_sent(int numbers[$], longint limit);
            longint start;
            bit busy;
            start = cycle;
            foreach (numbers[index])
                while (model.paths[numbers[index]].state != STATE_DRAIN && cycle - start < limit)
                    wait_cycles(1);
            do begin
                wait_cycles(16);
                busy = 0;
                foreach (numbers[index])
                    if (board[0].drain_queue[numbers[index]].size() > 0)
                        busy = 1;
            end while (busy && cycle - start < limit);
            if (busy)
                error($sformatf("drains still sending after %0d cycles", cycle - start));
            wait_cycles(32);
            drain_watch = 0;
        endtask

        // Judge drains that ran together, from the ds_in log and the drain bytes at ds_out.
        // The interface counts from the cycle that takes a path's boundary slot to the one that takes
        // its last drain slot. The bench counts from the cycle of the path's last byte before the
        // boundary, which the model records and which comes at least one cycle before the boundary
        // slot, to the cycle of the last drain slot, 9 cycles before its byte leaves ds_out. Each
        // measured count is thus at least one above the interface's.
        function automatic void judge_drains(string label, int numbers[$], bit [31:0] configs[$], bit full_input,
                                             bit figures);
            int k;
            int tag;
            int slot_cycles;
            longint starts[$];
            longint firsts[$];
            longint ends[$];
            longint slots;
            longint sum;
            longint bound;
            longint taken;
            longint first;
            longint last;
            longint span;
            longint previous;
            longint lows;
            longint unexplained;
            longint close_lows;
            longint refused;
            longint idle;
            longint fewest_idle;
            longint allowed;
            bit [7:0] entry;
            bit explained;
            int boundary_lows;
            int used[$];
            bit draining[16];

            // Collect each drain's first and last slot
            k = numbers.size();
            slot_cycles = break_name == "drain_bound" ? 15 : 16;
            sum = 0;
            first = 0;
            last = 0;
            for (tag = 0; tag < 16; tag++)
                draining[tag] = 0;
            foreach (numbers[index]) begin
                tag = numbers[index] % 16;
                draining[tag] = 1;
                slots = span_of(configs[index]);
                sum += slots;
                starts.push_back(drain_start_cycle[numbers[index]]);
                firsts.push_back(board[0].first_drain_output[tag] - 9);
                ends.push_back(board[0].last_drain_output[tag] - 9);
                used.push_back(0);
                if (model.paths[numbers[index]].drain_slots.size() != slots)
                    error($sformatf("bench plan: path %0d drains %0d slots, not N = %0d", numbers[index],
                                    model.paths[numbers[index]].drain_slots.size(), slots));
                if (board[0].stalls != drain_start_stalls[numbers[index]])
                    error($sformatf("bench plan: ds_out stalled during the drain of path %0d", numbers[index]));
                if (commands_issued != drain_start_commands[numbers[index]])
                    error($sformatf("bench plan: a command was issued during the drain of path %0d", numbers[index]));
                if (board[0].last_drain_output[tag] <= starts[index] || firsts[index] <= starts[index]) begin
                    error($sformatf("path %0d sent no drain byte after its boundary", numbers[index]));
                    return;
                end
                if (index == 0 || starts[index] < first)
                    first = starts[index];
                if (ends[index] > last)
                    last = ends[index];
            end
            foreach (numbers[index])
                if (starts[index] - first > 200)
                    error($sformatf("bench plan: %s: path %0d reaches its boundary %0d cycles after the first", label,
                                    numbers[index], starts[index] - first));
            if (first < watch_origin || last - watch_origin >= watch_log.size()) begin
                error("bench plan: the ds_in log does not cover the drains");
                return;
            end

            // Check each drain, and all together, within their bounds. Each other path's boundary slot
            // may fall inside a drain and take one slot.
            foreach (numbers[index]) begin
                slots = span_of(configs[index]);
                if (k == 1 || break_name == "drain_turns")
                    bound = slot_cycles * slots + 244;
                else
                    bound = slot_cycles * ((2 * k - 1) * slots + 3 * k) + 244 + 16 * (k - 1);
                taken = ends[index] - starts[index];
                $display("note: %s: path %0d takes its last old byte at cycle %0d, the slot of its first drain byte at %0d and its last drain slot at %0d",
                         label, numbers[index], starts[index], firsts[index], ends[index]);
                progress($sformatf("%s: path %0d, N = %0d, drain %0d cycles, bound %0d", label, numbers[index], slots,
                                   taken, bound));
                if (taken > bound)
                    error($sformatf("%s: path %0d drain took %0d cycles, bound %0d", label, numbers[index], taken, bound));
            end
            if (k > 1) begin
                bound = slot_cycles * (sum + 3 * k) + 244 + 16 * (k - 1);
                progress($sformatf("%s: %0d paths, N together %0d, drains %0d cycles, bound %0d", label, k, sum,
                                   last - first, bound));
                if (last - first > bound)
                    error($sformatf("%s: %0d drains took %0d cycles together, bound %0d", label, k, last - first, bound));
            end

            // Count the cycles with ds_in_ready low. A path at its boundary lowers ready in every second
            // cycle until its boundary slot is taken, the k paths in turn. The interface puts that at
            // about one cycle; the bench gives each boundary two low cycles, within 2k + 6 cycles of its
            // last old byte. The boundaries of a group lie within 200 cycles of the first, and a drain
            // cannot lower ready in its first 241 cycles, so none of these lows is the drain's.
            boundary_lows = break_name == "boundary_lows" ? 1 : 2;
            lows = 0;
            unexplained = 0;
            close_lows = 0;
            refused = 0;
            previous = -1000;
            for (longint at = first; at <= last; at++) begin
                entry = watch_log[at - watch_origin];
                if (!entry[7])
                    continue;
                lows++;
                explained = 0;
                foreach (numbers[index])
                    if (!explained && used[index] < boundary_lows && at >= starts[index] && at <= starts[index] + 2 * k + 6) begin
                        used[index]++;
                        explained = 1;
                    end
                if (explained)
                    continue;
                unexplained++;
                if (unexplained <= 4 || at - previous < 16)
                    $display("note: %s: ds_in_ready low at cycle %0d, %0d cycles after the previous low", label, at, at - previous);
                if (at - previous < 16)
                    close_lows++;
                previous = at;
                if (entry[6] && !draining[entry[3:0]])
                    refused++;
            end

            // Find the fewest idle cycles in 256 within the drains
            fewest_idle = 256;
            idle = 0;
            span = last - first;
            for (longint at = first + 1; at <= last; at++) begin
                idle += watch_log[at - watch_origin][5] ? 0 : 1;
                if (at - first > 256)
                    idle -= watch_log[at - 256 - watch_origin][5] ? 0 : 1;
                if (at - first >= 256 && idle < fewest_idle)
                    fewest_idle = idle;
            end
            progress($sformatf("%s: ds_in_ready low in %0d of %0d cycles, %0d not for a boundary; %0d refused offers; at least %0d idle cycles in 256",
                               label, lows, span + 1, unexplained, refused, fewest_idle));

            // Judge ready against the input
            if (full_input && break_name != "drain_ready") begin
                allowed = (span + 16) / 16;
                if (unexplained > allowed)
                    error($sformatf("%s: ds_in_ready low in %0d cycles of a %0d-cycle drain, at most %0d (one in 16)", label,
                                    unexplained, span + 1, allowed));
                if (close_lows > 0)
                    error($sformatf("%s: ds_in_ready low twice within 16 cycles, %0d times", label, close_lows));
            end else begin
                if (!full_input && fewest_idle < 16)
                    error($sformatf("bench plan: %s: only %0d idle cycles in some 256 during the drain", label, fewest_idle));
                if (unexplained > 0)
                    error($sformatf("%s: ds_in_ready low in %0d cycles for the drain, expected none", label, unexplained));
                if (refused > 0)
                    error($sformatf("%s: %0d bytes of running paths not taken in the cycle offered", label, refused));
            end
            if (figures) begin
                $display("FIGURE ds_drain_ready_low_cycles %0d", unexplained);
                $display("FIGURE ds_drain_cycles %0d", last - first);
            end
        endfunction

        // Fill downstream banks 0 to 3 with paths 1 to 15 and leave one page a part for path 0, whose
        // largest map at I = 255 is then D = 13 (7 bytes a ring, 127 rings, 889 bytes a part).
        // D = 15 would fit but shares a factor with 255, and D = 19 needs two pages a part.
        task automatic split_pool();
            core_reset(8);
            progress("pool split: paths 1 to 14 with I = 255, D = 31 and path 15 with D = 47 take 62 pages");
            for (int tag = 1; tag < 16; tag++)
                start_path(tag, make_config(255, tag == 15 ? 47 : 31, 1 + tag % 3, 1), 8'h03, 8'h0C);
            only_sources(-1, -1);
            alloc_code(0, 255, 19, 1, 8'h03, 8'h0C, RESULT_NO_PAGES);
            alloc_code(0, 255, 15, 1, 8'h03, 8'h0C, RESULT_BAD_CONFIG);
            start_path(0, make_config(255, 13, 1, 1), 8'h03, 8'h0C);
            reg_check(ADDRESS_FREE_LO);
            if (model.free_word(0) != 0)
                error("bench plan: the downstream pool is not full");
            reg_write(address_pcfg(0), make_config(255, 13, 1, 0));
            command(0, OP_ALLOC, 8'h00, 8'h00, RESULT_DONE);
        endtask

        // Drain path 0 to a stop with the pool split. It runs alone at full rate until it is full and
        // 200 bytes into a codeword, and the other paths join under the chosen input for the rest.
        task automatic drain_alone(bit full_input);
            bit [31:0] configs[$];
            int numbers[$];
            split_pool();
            numbers = '{0};
            configs = '{model.paths[0].acfg};
            progress($sformatf("path 0 alone at full rate until it is full, N = %0d", span_of(configs[0])));
            round_robin[0] = 1;
            set_traffic(100, 100, 0, 0);
            traffic_on[0] = 1;
            while (model.paths[0].slot < bytes_to_fill(configs[0]))
                wait_cycles(1);
            while (model.paths[0].position != 200)
                wait_cycles(1);
            for (int tag = 0; tag < 16; tag++) begin
                source_on[0][tag] = 1;
                weight[0][tag] = 1;
            end
            share_locked = !full_input;
            start_watch();
            progress(full_input ? "every path offers in every cycle; commit of path 0" :
                                  "each path offers in its own cycle of 16; commit of path 0");
            commit_in_codeword(numbers, break_name != "drain_source");
            wait_drains_sent(numbers, 16 * span_of(configs[0]) + 8000);
            judge_drains(full_input ? "full input" : "shared input", numbers, configs, full_input, 1);
            share_locked = 0;
            wait_drain(0);
            source_on[0][0] = 0;
            hold_start[0][0] = 0;
            reg_check(ADDRESS_FREE_LO);
            wait_cycles(200);
            stop_traffic();
            reg_check(ADDRESS_DROP_DS);
        endtask

        // Drain one path at the largest map that fits beside the others, with locked shares
        task automatic test_drain_shared();
            drain_alone(0);
        endtask

        // Drain the same path while the other paths offer in every cycle (review R3 under the new rule)
        task automatic test_drain_full();
            drain_alone(1);
        endtask

        // Drain paths together from held starts under the chosen input, and judge them
        task automatic drain_group(string label, int numbers[$], bit full_input, bit stop_sources);
            bit [31:0] configs[$];
            foreach (numbers[index])
                configs.push_back(model.paths[numbers[index]].acfg);
            hold_full_paths(numbers);
            share_locked = !full_input;
            round_robin[0] = 1;
            for (int tag = 0; tag < 16; tag++)
                weight[0][tag] = 1;
            start_watch();
            release_paths(numbers);
            progress($sformatf("%s: commit of %0d paths", label, numbers.size()));
            commit_in_codeword(numbers, stop_sources);
            wait_drains_sent(numbers, 40000);
            judge_drains(label, numbers, configs, full_input, 0);
            share_locked = 0;
            foreach (numbers[index])
                wait_drain(numbers[index]);
            foreach (numbers[index])
                hold_start[0][numbers[index] % 16] = 0;
        endtask

        // Drain two paths together, then all 16, under shared and full inputs
        task automatic test_drain_many();
            int pair[$];
            int all[$];
            int i;

            // Start two paths with codewords of 128 bytes beside 14 small ones
            progress("two paths: I = 32, D = 17 and I = 16, D = 15 beside 14 paths of I = 4, D = 5");
            core_reset(8);
            start_path(0, make_config(32, 17, 4, 1), 8'h01, 8'h02);
            start_path(1, make_config(16, 15, 8, 1), 8'h01, 8'h02);
            for (int tag = 2; tag < 16; tag++)
                start_path(tag, make_config(4, 5, 1 + tag % 3, 1), 8'h04, 8'h08);
            reg_write(address_pcfg(0), make_config(32, 15, 4, 1));
            command(0, OP_ALLOC, 8'h01, 8'h02, RESULT_DONE);
            reg_write(address_pcfg(1), make_config(16, 13, 8, 1));
            command(1, OP_ALLOC, 8'h01, 8'h02, RESULT_DONE);
            pair = '{0, 1};
            for (int tag = 0; tag < 16; tag++) begin
                source_on[0][tag] = 1;
                weight[0][tag] = tag < 2 ? 7 : 1;
            end
            round_robin[0] = 1;
            set_traffic(100, 100, 0, 0);
            traffic_on[0] = 1;
            drain_group("two paths, shared input", pair, 0, 1);

            // Drain the restarted pair to a stop while the other 14 paths fill every cycle
            reg_write(address_pcfg(0), make_config(32, 15, 4, 0));
            command(0, OP_ALLOC, 8'h00, 8'h00, RESULT_DONE);
            reg_write(address_pcfg(1), make_config(16, 13, 8, 0));
            command(1, OP_ALLOC, 8'h00, 8'h00, RESULT_DONE);
            weight[0][0] = 7;
            weight[0][1] = 7;
            drain_group("two paths, full input", pair, 1, 1);
            source_on[0][0] = 0;
            source_on[0][1] = 0;
            stop_traffic();
            reg_check(ADDRESS_FREE_LO);

            // Start 16 paths with codewords of 240 bytes
            progress("16 paths: I = 4, 6, 8 and 10 with D = I + 1, each with a lower D pending");
            core_reset(4);
            for (int tag = 0; tag < 16; tag++) begin
                i = 4 + 2 * (tag % 4);
                start_path(tag, make_config(i, i + 1, 240 / i, 1), 8'h03, 8'h0C);
            end
            for (int tag = 0; tag < 16; tag++) begin
                i = 4 + 2 * (tag % 4);
                reg_write(address_pcfg(tag), make_config(i, i - 1, 240 / i, 1));
                command(tag, OP_ALLOC, 8'h03, 8'h0C, RESULT_DONE, 0);
                all.push_back(tag);
            end
            reg_check(ADDRESS_FREE_LO);
            round_robin[0] = 1;
            set_traffic(100, 100, 0, 0);
            traffic_on[0] = 1;
            drain_group("16 paths, shared input", all, 0, 1);

            // Drain all 16 to a stop while their own sources offer in every cycle
            for (int tag = 0; tag < 16; tag++) begin
                i = 4 + 2 * (tag % 4);
                reg_write(address_pcfg(tag), make_config(i, i - 1, 240 / i, 0));
                command(tag, OP_ALLOC, 8'h00, 8'h00, RESULT_DONE, 0);
            end
            drain_group("16 paths, full input", all, 1, 0);
            only_sources(-1, -1);
            stop_traffic();
            reg_check(ADDRESS_DROP_DS);
            reg_check(ADDRESS_FREE_LO);
        endtask

        // Wait until a direction's forced bytes are taken
        task automatic wait_sent(int direction);
            while (forced[direction].size() > 0 || present_valid[direction])
                wait_cycles(1);
        endtask

        // Present bytes of one path in consecutive cycles
        task automatic send_bytes(int number, int count, int first);
            for (int index = 0; index < count; index++)
                forced[number / 16].push(((number % 16) << 8) | ((first + index) & 255));
            wait_sent(number / 16);
        endtask

        // Present bytes of one tag in both directions in consecutive cycles
        task automatic send_both(int tag, int count);
            for (int index = 0; index < count; index++) begin
                forced[0].push((tag << 8) | $urandom_range(255));
                forced[1].push(tag << 8);
            end
            wait_sent(0);
            wait_sent(1);
        endtask

        // Raise D of a stopped tag in both directions with the same masks, and check that the
        // boundary falls in the expected slot
        task automatic rise_both(int tag, int new_d, longint boundary, bit upstream = 1);
            for (int number = tag; number < (upstream ? 32 : 16); number += 16) begin
                reg_write(address_pcfg(number), make_config(config_i(model.paths[number].acfg), new_d,
                                                            config_q(model.paths[number].acfg), 1));
                command(number, OP_ALLOC, number < 16 ? 8'h01 : 8'h10, number < 16 ? 8'h02 : 8'h20, RESULT_DONE);
            end
            for (int number = tag; number < (upstream ? 32 : 16); number += 16) begin
                command(number, OP_COMMIT, 0, 0, RESULT_DONE);
                if (model.paths[number].state != STATE_SWITCH || model.paths[number].switch_start != boundary)
                    error($sformatf("bench plan: path %0d is in %s from slot %0d, not SWITCH from %0d", number,
                                    state_name(model.paths[number].state), model.paths[number].switch_start, boundary));
            end
        endtask

        // Start a protocol case on a fresh core with every source off
        task automatic protocol_start(string name);
            longint start;
            stop_traffic();
            start = cycle;
            while ((board[0].pending_total() > 0 || board[1].pending_total() > 0) && cycle - start < 5000)
                wait_cycles(8);
            if (board[0].pending_total() > 0 || board[1].pending_total() > 0)
                error("bytes of the last case never left");
            only_sources(-1, -1);
            for (int direction = 0; direction < 2; direction++)
                for (int tag = 0; tag < 16; tag++) begin
                    hold_start[direction][tag] = 0;
                    hold_all[direction][tag] = 0;
                end
            set_traffic(100, 100, 0, 0);
            progress($sformatf("protocol case %s", name));
            core_reset(4);
        endtask

        // Send bytes through a fresh path after a case of resets
        task automatic protocol_traffic();
            start_path(0, make_config(4, 5, 1, 1), 8'h01, 8'h02);
            source_on[0][0] = 0;
            send_bytes(0, 12, 8'h60);
        endtask

        // Raise D of path 0 from I = 3, D = 5 at a stopped codeword boundary. The models' D = 4 to 7
        // is refused now, and 5 to 11 keeps both the remainder and an odd D.
        task automatic protocol_switch(bit try_swapped_banks);
            reg_write(address_pcfg(0), make_config(3, 11, 1, 1));
            if (try_swapped_banks) begin
                command(0, OP_ALLOC, 8'h02, 8'h01, RESULT_BAD_MASKS);
                reg_check(ADDRESS_FREE_LO);
            end
            command(0, OP_ALLOC, 8'h01, 8'h02, RESULT_DONE);
            command(0, OP_COMMIT, 0, 0, RESULT_DONE);
        endtask

        // Replay the counterexamples of Dundalk-IMA protocol models by number, in their order there
        task automatic protocol_counterexample(int number);
            bit [31:0] value;
            bit [31:0] written;
            bit slave_error;
            bit started;
            bit pulsed;
            real started_ns;
            case (number)
                1: begin
                    protocol_start("1: prefetch read at stage 1, I = 4, D = 5");
                    start_path(0, make_config(4, 5, 1, 1), 8'h01, 8'h02);
                    send_bytes(0, 6, 8'h40);
                end
                2: begin
                    protocol_start("2: no forward from stage 8 to stage 7, I = 3, D = 5");
                    start_path(0, make_config(3, 5, 1, 1), 8'h01, 8'h02);
                    send_bytes(0, 5, 8'h40);
                end
                3: begin
                    protocol_start("3: forward of another path's byte");
                    start_path(0, make_config(3, 5, 1, 1), 8'h01, 8'h02);
                    start_path(1, make_config(2, 3, 1, 1), 8'h04, 8'h08);
                    for (int index = 0; index < 4; index++)
                        forced[0].push(8'h40 + index);
                    forced[0].push((1 << 8) | 8'h80);
                    forced[0].push(8'h44);
                    wait_sent(0);
                end
                4, 5, 6: begin
                    case (number)
                        4: protocol_start("4: map events one stage early");
                        5: protocol_start("5: map events one stage late");
                        default: protocol_start("6: new map in the old map's banks of the other parity");
                    endcase
                    start_path(0, make_config(3, 5, 1, 1), 8'h01, 8'h02);
                    send_bytes(0, 1, 8'h40);
                    wait_cycles(5);
                    send_bytes(0, 2, 8'h41);
                    protocol_switch(number == 6);
                    send_bytes(0, number == 5 ? 2 : 9, 8'h43);
                end
                7: begin
                    protocol_start("7: upstream pairs in the downstream roles, I = 4, D = 5");
                    start_path(16, make_config(4, 5, 1, 1), 8'h10, 8'h20);
                    send_bytes(16, 7, 8'h40);
                end
                8, 9: begin
                    protocol_start(number == 8 ? "8: seamless switch without bubbles" : "9: switch that ends with the old map");
                    start_path(0, make_config(3, 5, 1, 1), 8'h01, 8'h02);
                    send_bytes(0, 3, 8'h40);
                    protocol_switch(0);
                    send_bytes(0, number == 8 ? 30 : 6, 8'h43);
                    if (number == 8) begin
                        wait_switch_over(0);
                        reg_check(address_status(0));
                        reg_check(ADDRESS_FREE_LO);
                    end
                end
                10, 15: begin
                    protocol_start($sformatf("%0d: drain slots while the input is busy", number));
                    start_path(0, make_config(4, 9, 1, 1), 8'h01, 8'h02);
                    for (int tag = 1; tag < 4; tag++)
                        start_path(tag, make_config(2 + tag, depth_of_multiplier(2 + tag, 1), 1, 1), 8'h04, 8'h08);
                    only_sources(0, -1);
                    for (int tag = 1; tag < 4; tag++)
                        source_on[0][tag] = 1;
                    traffic_on[0] = 1;
                    wait_cycles(400);
                    drain_restart(0, make_config(4, 5, 1, 1), 8'h01, 8'h02, 0);
                    wait_cycles(200);
                end
                11: begin
                    protocol_start("11: allocation while the path drains");
                    start_path(0, make_config(16, 65, 1, 1), 8'h01, 8'h02);
                    start_path(1, make_config(4, 5, 1, 1), 8'h04, 8'h08);
                    traffic_on[0] = 1;
                    wait_cycles(1500);
                    reg_write(address_pcfg(0), make_config(16, 65, 1, 0));
                    command(0, OP_ALLOC, 8'h00, 8'h00, RESULT_DONE);
                    commit_running(0, 1);
                    wait_state(0, STATE_DRAIN, 100000);
                    command(0, OP_ALLOC, 8'h01, 8'h02, RESULT_REFUSED);
                    reg_check(ADDRESS_FREE_LO);
                    reg_check(ADDRESS_FREE_HI);
                    wait_drain(0);
                    source_on[0][0] = 0;
                    hold_start[0][0] = 0;
                    wait_cycles(200);
                end
                12: begin
                    // The refusal is a decision of Dundalk-IMA protocol models, Decisions
                    protocol_start("12: configuration write while a commit waits");
                    start_path(0, make_config(4, 5, 2, 1), 8'h01, 8'h02);
                    send_bytes(0, 3, 8'h40);
                    reg_write(address_pcfg(0), make_config(4, 9, 2, 1));
                    command(0, OP_ALLOC, 8'h01, 8'h02, RESULT_DONE);
                    command(0, OP_COMMIT, 0, 0, RESULT_DONE);
                    reg_check(address_status(0));
                    apb_transfer(1, address_pcfg(0), make_config(4, 5, 2, 0), -1, 0, 0, 0, value, slave_error);
                    if (!slave_error)
                        error("a PCFG write in WAIT was accepted, which leaves a pending map that does not fit PCFG");
                    model.set_result(RESULT_REFUSED, 0, 1);
                    reg_check(ADDRESS_RESULT);
                    reg_check(address_pcfg(0));
                    command(0, OP_DISCARD, 0, 0, RESULT_DONE);
                    reg_check(address_status(0));
                    reg_check(ADDRESS_FREE_LO);
                    command(0, OP_RELEASE, 0, 0, RESULT_DONE);
                    reg_check(ADDRESS_FREE_LO);
                end
                13: begin
                    protocol_start("13: seamless switch that leaves the old map active");
                    start_path(0, make_config(4, 5, 1, 1), 8'h01, 8'h02);
                    send_bytes(0, 16, 8'h40);
                    reg_write(address_pcfg(0), make_config(4, 9, 1, 1));
                    command(0, OP_ALLOC, 8'h01, 8'h02, RESULT_DONE);
                    command(0, OP_COMMIT, 0, 0, RESULT_DONE);
                    send_bytes(0, 80, 8'h50);
                    wait_switch_over(0);
                    reg_check(address_status(0));
                    reg_check(ADDRESS_FREE_LO);
                end
                14: begin
                    protocol_start("14: restart before the drain has sent every byte");
                    start_path(0, make_config(4, 9, 1, 1), 8'h01, 8'h02);
                    send_bytes(0, 40, 8'h40);
                    reg_write(address_pcfg(0), make_config(4, 5, 1, 1));
                    command(0, OP_ALLOC, 8'h01, 8'h02, RESULT_DONE);
                    command(0, OP_COMMIT, 0, 0, RESULT_DONE);
                    wait_drain(0);
                    send_bytes(0, 12, 8'h80);
                end
                16: begin
                    protocol_start("16: request taken after a core reset");
                    apb_transfer(1, address_pcfg(3), make_config(5, 7, 1, 1), 2, 1, 0, 0, value, slave_error);
                    if (!last_pulsed || !slave_error)
                        error("a PCFG write cut by a core reset after 2 wait states did not end with pslverr");
                    #(13.0 * apb_period_ns);
                    reg_check(address_pcfg(3));
                    protocol_traffic();
                end
                17: begin
                    // The interface allows an OKAY here, since the reset falls in the last three APB
                    // cycles, but the write must still be cleared.
                    protocol_start("17: core reset while the acknowledge crosses");
                    reg_check(address_pcfg(3));
                    pulsed = 0;
                    for (int waits = quickest_waits - 2; waits < quickest_waits; waits++) begin
                        apb_transfer(1, address_pcfg(3), make_config(5, waits, 1, 1), waits, 1, 0, 0, value, slave_error);
                        pulsed |= last_pulsed;
                        progress($sformatf("pulse after %0d wait states: pslverr %0d after %0d wait states", waits, slave_error, last_waits));
                        #(13.0 * apb_period_ns);
                        reg_check(address_pcfg(3));
                    end
                    if (!pulsed)
                        error("every write ended before its core reset pulse");
                    protocol_traffic();
                end
                18: begin
                    protocol_start("18: first access after an APB reset that cut a write");
                    written = make_config(6, 7, 1, 1);
                    apb_abandon(1, address_pcfg(4), written, 3, 0.2, started, started_ns);
                    reg_write(address_pcfg(5), make_config(7, 9, 1, 1));
                    reg_check(address_pcfg(5));
                    reg_read(address_pcfg(4), value);
                    if (value == written)
                        apply_abandoned(1, address_pcfg(4), written);
                    else
                        error($sformatf("a PCFG write whose access phase began %.1f ns before apb_rst_n fell was never performed", started_ns));
                    reg_check(address_pcfg(4));
                    protocol_traffic();
                end
                19: begin
                    protocol_start("19: second core reset within the flag handshake");
                    for (int gap = 1; gap <= 4; gap++) begin
                        @(posedge apb_clk);
                        #(3.0);
                        rst_n = 1'b0;
                        #(1.0);
                        rst_n = 1'b1;
                        repeat (gap) @(posedge apb_clk);
                        #(3.0);
                        rst_n = 1'b0;
                        #(1.0);
                        rst_n = 1'b1;
                        #(13.0 * apb_period_ns);
                        reg_write(ADDRESS_BANK_DIR, 32'h30 + gap);
                        reg_check(ADDRESS_BANK_DIR);
                    end
                    reg_write(ADDRESS_BANK_DIR, 32'hF0);
                    protocol_traffic();
                end
                default: error($sformatf("no protocol counterexample number %0d", number));
            endcase
        endtask

        // Chain an interleaver and a deinterleaver. The input returns after (D - 1)(I - 1) bytes.
        function automatic bit model_self_test();
            ima_model chain;
            int cases_i[13];
            int cases_d[13];
            int value;
            int middle;
            int kind;
            longint delay;
            int sent[$];
            int received[$];
            bit ok;
            cases_i = '{4, 5, 8, 1, 2, 17, 3, 7, 16, 5, 4, 254, 6};
            cases_d = '{5, 7, 1, 10, 7, 35, 5, 3, 9, 13, 7, 3, 5};
            ok = 1;
            for (int index = 0; index < 13; index++) begin
                chain = new();
                chain.paths[0].pcfg = make_config(cases_i[index], cases_d[index], 2, 1);
                chain.paths[16].pcfg = chain.paths[0].pcfg;
                void'(chain.alloc(0, 8'h03, 8'h0C));
                void'(chain.alloc(16, 8'h30, 8'hC0));
                void'(chain.commit(0));
                void'(chain.commit(16));
                sent.delete();
                received.delete();
                delay = span_of(chain.paths[0].acfg);
                for (int count = 0; count < 4 * delay + 40 * cases_i[index] + 200; count++) begin
                    sent.push_back($urandom_range(255));
                    kind = chain.input_byte(0, 0, sent[$], middle);
                    if (kind != SLOT_BYTE && kind != SLOT_FILL)
                        ok = 0;
                    kind = chain.input_byte(1, 0, middle, value);
                    received.push_back(value);
                end
                for (int count = 0; count < received.size(); count++)
                    if (received[count] != (count < delay ? 0 : sent[count - delay]))
                        ok = 0;
                if (chain.faults != 0)
                    ok = 0;
            end

            // Keep every branch in order through a switch
            chain = new();
            chain.paths[0].pcfg = make_config(4, 5, 1, 1);
            void'(chain.alloc(0, 8'h01, 8'h02));
            void'(chain.commit(0));
            sent.delete();
            for (int count = 0; count < 64; count++) begin
                sent.push_back(count + 1);
                void'(chain.input_byte(0, 0, count + 1, value));
            end
            chain.paths[0].pcfg = make_config(4, 13, 1, 1);
            void'(chain.alloc(0, 8'h01, 8'h02));
            if (chain.commit(0) != RESULT_DONE || chain.paths[0].state != STATE_SWITCH)
                ok = 0;
            received.delete();
            for (int count = 64; count < 200; count++) begin
                kind = chain.input_byte(0, 0, count + 1, value);
                if (kind == SLOT_BYTE && count % 4 == 3)
                    received.push_back(value);
                if (kind == SLOT_BUBBLE && count % 4 == 0)
                    ok = 0;
            end
            foreach (received[index])
                if (index > 0 && received[index] != received[index - 1] + 4)
                    ok = 0;
            if (chain.faults != 0)
                ok = 0;

            // Carry far-end lines through the deinterleaver across a rise and a drain
            ok &= line_self_test(3, 5, 11, 7, 3, 0);
            ok &= line_self_test(5, 3, 13, 9, 1, 0);
            ok &= line_self_test(4, 5, 9, 3, 2, 0);
            ok &= line_self_test(16, 9, 25, 5, 1, 0);
            ok &= line_self_test(5, 11, 21, 7, 1, 1);
            return ok;
        endfunction

        // Feed one far-end line through the model's upstream path 16: a seamless rise of D, then a
        // drain to a lower D, and the line check at the output. A young line skips the rise and
        // drains before its first codeword byte is due at the output, so some drain slots carry
        // fill bytes.
        function automatic bit line_self_test(int i, int first, int raised, int lowered, int q, bit young);
            ima_model chain;
            ima_far_end line;
            bit [31:0] configs[3];
            string text;
            int data;
            int value;
            int kind;
            longint slots;
            bit ok;
            ok = 1;
            chain = new();
            line = new(0);
            line.fault = far[0].fault;
            configs[0] = make_config(i, first, q, 1);
            configs[1] = make_config(i, raised, q, 1);
            configs[2] = make_config(i, lowered, q, 1);
            for (int step = 0; step < 3; step++) begin
                if (young && step == 1)
                    continue;
                chain.paths[16].pcfg = configs[step];
                if (chain.alloc(16, 8'h30, 8'hC0) != RESULT_DONE || chain.commit(16) != RESULT_DONE)
                    ok = 0;
                slots = (step == 0 && young) ? 2 * i * q : 2 * span_of(configs[step]) + 4 * i * q;
                if (step == 2)
                    slots += span_of(configs[young ? 0 : 1]);
                for (longint count = 0; count < slots || chain.paths[16].position != 0
                                        || chain.paths[16].state != STATE_RUN; count++) begin
                    while (chain.line_number.size() > 0) begin
                        void'(chain.line_number.pop_front());
                        kind = chain.line_kind.pop_front();
                        if (kind == LINE_START)
                            line.start(chain.line_config.pop_front());
                        else if (line.change(chain.line_config.pop_front()) != "")
                            ok = 0;
                    end
                    data = line.next_byte(text);
                    if (text != "")
                        ok = 0;
                    kind = chain.input_byte(1, 0, data, value);
                    if (kind == SLOT_BYTE || kind == SLOT_FILL)
                        line.check.take(value, count);
                    if (count > 100000)
                        break;
                end
            end
            line.check.final_check(line.slot);
            if (line.check.errors != 0 || chain.faults != 0 || line.check.delivered < 4 * i * q)
                ok = 0;
            if (!ok)
                $display("note: line self-test I=%0d D=%0d, %0d, %0d fails: %0d line errors, %0d model faults, %0d bytes delivered",
                         i, first, raised, lowered, line.check.errors, chain.faults, line.check.delivered);
            return ok;
        endfunction

        // Run the selected test
        task automatic run();
            case (test_name)
                "workload": test_workload();
                "reconfig": test_reconfig();
                "random": test_random();
                "backpressure": test_backpressure();
                "reset": test_reset();
                "apb": test_apb();
                "review": test_review();
                "pool": test_pool();
                "depths": test_depths();
                "switches": test_switches();
                "rises": test_rises();
                "drain_shared": test_drain_shared();
                "drain_full": test_drain_full();
                "drain_many": test_drain_many();
                "protocol": begin
                    int number;
                    if (!$value$plusargs("case=%d", number))
                        number = -1;
                    protocol_counterexample(number);
                end
                default: error($sformatf("unknown test %s", test_name));
            endcase
            finish_run();
        endtask
    endclass

    // Select and run the test
    initial begin
        read_settings();
        model = new();
        bench = new();
        board[0] = new(0);
        board[1] = new(1);
        forced[0] = new();
        forced[1] = new();
        for (int tag = 0; tag < 16; tag++) begin
            far[tag] = new(tag);
            if (break_name == "filler")
                far[tag].fault = BREAK_FILLER;
            if (break_name == "line_order")
                far[tag].fault = BREAK_ORDER;
        end
        for (int direction = 0; direction < 2; direction++) begin
            traffic_on[direction] = 0;
            present_valid[direction] = 0;
            present_tag[direction] = 0;
            present_data[direction] = 0;
            accepted[direction] = 0;
            stalled[direction] = 0;
            stall_left[direction] = 0;
            round_robin[direction] = 0;
            out_ready_value[direction] = 1;
            accepted_bytes[direction] = 0;
            longest_stall[direction] = 0;
            stall_run[direction] = 0;
            stall_accepts[direction] = 0;
            for (int tag = 0; tag < 16; tag++) begin
                source_on[direction][tag] = 0;
                hold_start[direction][tag] = 0;
                hold_all[direction][tag] = 0;
                weight[direction][tag] = 0;
                credit[direction][tag] = 0;
            end
        end
        bench.set_traffic(100, 100, 0, 0);
        rst_n = 1'b0;
        apb_rst_n = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 8'd0;
        ds_in_valid = 1'b0;
        ds_in_data = 8'd0;
        ds_in_tag = 4'd0;
        ds_out_ready = 1'b1;
        us_in_valid = 1'b0;
        us_in_data = 8'd0;
        us_in_tag = 4'd0;
        us_out_ready = 1'b1;
        apb_paddr = 12'd0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pwdata = 32'd0;
        void'($urandom(seed));
        #(1.0);
        bench.progress($sformatf("seed %0d, clock period %.3f ns", seed, period_ns));
        if (!bench.model_self_test())
            error("the reference model fails its own test");

        // Release the APB reset first
        bench.wait_cycles(6);
        bench.apb_reset(4);
        bench.run();
    end

endmodule
