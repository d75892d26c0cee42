module tdf_tb;

    localparam int SIDES = 1;
    localparam int NODES = 1;

    // a one-entry array of queues loses pushes in Verilator 5.046, so queue arrays have two
    localparam int QUEUE_SIDES = 2;
    localparam int COST_DEPTH = 65536;
    localparam int PREFETCH_DEPTH = 8192;
    localparam int CHAIN_DEPTH = 4096;
    localparam int WRITEBACK_DEPTH = 8192;
    localparam int INSTANCES = 1024;
    localparam int LATENCY = 32;
    localparam int LATENCY_BOUND = 40;
    localparam int RESET_SETTLE = 3;
    localparam int MAX_REPORTED = 100000;

    // clocks and resets

    real core_period = 1.0;
    logic core_clk = 0;
    logic ring_clk = 0;
    logic core_rst_n = 0;
    logic ring_rst_n = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 1.0;
        fork
            forever #(core_period / 2.0) core_clk = ~core_clk;
            begin
                // the ring clock keeps an odd phase against the core clock
                #(3.7 * core_period);
                forever begin
                    ring_clk = ~ring_clk;
                    #(5.0 * core_period);
                end
            end
        join_none
    end

    // design ports

    logic [271:0] costs_tdata [SIDES];
    logic costs_tvalid [SIDES];
    logic costs_tready [SIDES];
    logic costs_tlast [SIDES];
    logic costs_tuser [SIDES];
    logic [63:0] prefetch_tdata [SIDES];
    logic prefetch_tvalid [SIDES];
    logic prefetch_tready [SIDES];
    logic prefetch_tlast [SIDES];
    logic prefetch_tuser [SIDES];
    logic [39:0] results_tdata [SIDES];
    logic results_tvalid [SIDES];
    logic results_tready [SIDES];
    logic results_tlast [SIDES];
    logic results_tuser [SIDES];
    logic [63:0] writeback_tdata [SIDES];
    logic writeback_tvalid [SIDES];
    logic writeback_tready [SIDES];
    logic writeback_tlast [SIDES];
    logic writeback_tuser [SIDES];
    logic [7:0] scan_in [SIDES];
    logic [7:0] scan_out [SIDES];
    logic scan_en = 0;
    logic scan_mode = 0;
    logic mv_in_valid = 0;
    logic [31:0] mv_in_data = 0;
    logic mv_out_valid;
    logic [31:0] mv_out_data;
    logic ring_in_valid = 0;
    logic [7:0] ring_in_data = 0;
    logic ring_out_valid;
    logic [7:0] ring_out_data;

    tdf dut (
        .core_clk(core_clk),
        .ring_clk(ring_clk),
        .core_rst_n(core_rst_n),
        .ring_rst_n(ring_rst_n),
        .costs_tdata(costs_tdata[0]),
        .costs_tvalid(costs_tvalid[0]),
        .costs_tready(costs_tready[0]),
        .costs_tlast(costs_tlast[0]),
        .costs_tuser(costs_tuser[0]),
        .prefetch_tdata(prefetch_tdata[0]),
        .prefetch_tvalid(prefetch_tvalid[0]),
        .prefetch_tready(prefetch_tready[0]),
        .prefetch_tlast(prefetch_tlast[0]),
        .prefetch_tuser(prefetch_tuser[0]),
        .results_tdata(results_tdata[0]),
        .results_tvalid(results_tvalid[0]),
        .results_tready(results_tready[0]),
        .results_tlast(results_tlast[0]),
        .results_tuser(results_tuser[0]),
        .writeback_tdata(writeback_tdata[0]),
        .writeback_tvalid(writeback_tvalid[0]),
        .writeback_tready(writeback_tready[0]),
        .writeback_tlast(writeback_tlast[0]),
        .writeback_tuser(writeback_tuser[0]),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[0]),
        .scan_out(scan_out[0]),
        .mv_in_valid(mv_in_valid),
        .mv_in_data(mv_in_data),
        .mv_out_valid(mv_out_valid),
        .mv_out_data(mv_out_data),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data)
    );

    // case files

    logic [275:0] cost_memory [COST_DEPTH];
    logic [67:0] prefetch_memory [PREFETCH_DEPTH];
    logic [35:0] chain_memory [CHAIN_DEPTH];
    logic [43:0] result_memory_a [COST_DEPTH];
    logic [43:0] result_memory_b [COST_DEPTH];
    logic [67:0] writeback_memory_a [WRITEBACK_DEPTH];
    logic [67:0] writeback_memory_b [WRITEBACK_DEPTH];
    logic [31:0] meta_a [16];
    logic [31:0] meta_b [16];

    function automatic logic [275:0] cost_word(int side, int index);
        return cost_memory[index];
    endfunction

    function automatic logic [67:0] prefetch_word(int side, int index);
        return prefetch_memory[index];
    endfunction

    function automatic logic [41:0] result_word(int side, int slot, int index);
        return slot == 0 ? result_memory_a[index][41:0] : result_memory_b[index][41:0];
    endfunction

    function automatic logic [65:0] writeback_word(int side, int slot, int index);
        return slot == 0 ? writeback_memory_a[index][65:0] : writeback_memory_b[index][65:0];
    endfunction

    function automatic logic [15:0] register_value(int side, int slot, int address);
        return slot == 0 ? meta_a[6 + address][15:0] : meta_b[6 + address][15:0];
    endfunction

    `include "tdf_bench_engine.svh"

    task automatic load_case(string name, int slot);
        string folder = {"tests/cases/", name, "/"};
        logic [35:0] meta [16];
        for (int item = 0; item < 16; item++)
            meta[item] = '1;
        $readmemh({folder, "meta.hex"}, meta);
        for (int item = 0; item < 16; item++)
            if (meta[item][35:32] != 0) begin
                $display("BENCH FAIL case %s: meta.hex is incomplete", name);
                errors++;
                finish_run();
            end
        if (slot == 0) begin
            for (int item = 0; item < 16; item++)
                meta_a[item] = meta[item][31:0];
            for (int item = 0; item < COST_DEPTH; item++) begin
                cost_memory[item] = '1;
                result_memory_a[item] = '1;
            end
            for (int item = 0; item < WRITEBACK_DEPTH; item++)
                writeback_memory_a[item] = '1;
            for (int item = 0; item < PREFETCH_DEPTH; item++)
                prefetch_memory[item] = '1;
            for (int item = 0; item < CHAIN_DEPTH; item++)
                chain_memory[item] = '1;
            $readmemh({folder, "costs.hex"}, cost_memory);
            $readmemh({folder, "prefetch.hex"}, prefetch_memory);
            $readmemh({folder, "chain.hex"}, chain_memory);
            $readmemh({folder, "results.hex"}, result_memory_a);
            $readmemh({folder, "writeback.hex"}, writeback_memory_a);
            if (meta[0] > COST_DEPTH || meta[1] > PREFETCH_DEPTH || meta[2] > CHAIN_DEPTH || meta[4] > WRITEBACK_DEPTH
                    || cost_memory[meta[0] - 1][275:274] != 0 || cost_memory[meta[0]][275:274] != 2'b11
                    || prefetch_memory[meta[1] - 1][67:66] != 0 || prefetch_memory[meta[1]][67:66] != 2'b11
                    || chain_memory[meta[2] - 1][35:32] != 0 || chain_memory[meta[2]][35:32] != 4'hF
                    || result_memory_a[meta[3] - 1][43:42] != 0 || result_memory_a[meta[3]][43:42] != 2'b11
                    || writeback_memory_a[meta[4] - 1][67:66] != 0 || writeback_memory_a[meta[4]][67:66] != 2'b11) begin
                $display("BENCH FAIL case %s: line counts differ from meta.hex or exceed the bench memories", name);
                errors++;
                finish_run();
            end
            frames = meta[5];
            stripe_width = meta[7];
            frame_height = meta[9];
            beats_per_frame = meta[12];
            writeback_per_frame = meta[13];
            words_per_row = meta[14];
            block_rows = meta[15];
            tile_columns = stripe_width / 4;
            beats_per_tile_row = 2 * stripe_width;
            beats_per_block_row = 8 * stripe_width;
            prefetch_per_frame = meta[1] / frames;
            writeback_per_row = (tile_columns - 16) / 2;
            if (beats_per_frame != stripe_width * frame_height / 2 || block_rows != frame_height / 16
                    || meta[0] != beats_per_frame * frames || meta[2] != words_per_row * block_rows * frames
                    || writeback_per_frame != writeback_per_row * frame_height / 4) begin
                $display("BENCH FAIL case %s: meta.hex is not consistent", name);
                errors++;
                finish_run();
            end
        end else begin
            for (int item = 0; item < 16; item++)
                meta_b[item] = meta[item][31:0];
            for (int item = 0; item < COST_DEPTH; item++)
                result_memory_b[item] = '1;
            for (int item = 0; item < WRITEBACK_DEPTH; item++)
                writeback_memory_b[item] = '1;
            $readmemh({folder, "results.hex"}, result_memory_b);
            $readmemh({folder, "writeback.hex"}, writeback_memory_b);
            for (int item = 0; item < 10; item++)
                if (meta[item] != meta_a[item]) begin
                    $display("BENCH FAIL case %s: geometry differs from the first case of the run", name);
                    errors++;
                    finish_run();
                end
        end
    endtask

    // runs with one case keep the second slot equal to the first
    task automatic copy_slot();
        meta_b = meta_a;
        for (int item = 0; item < COST_DEPTH; item++)
            result_memory_b[item] = result_memory_a[item];
        for (int item = 0; item < WRITEBACK_DEPTH; item++)
            writeback_memory_b[item] = writeback_memory_a[item];
    endtask

    // runs

    task automatic run_workload();
        load_case("workload", 0);
        copy_slot();
        bring_up(0);
        start_session('{0, 1, 2}, 1, two_pairs());
        figure_frame_id = session_instances[1];
        finish_session("workload");
        check_status("workload");
    endtask

    task automatic run_stalls();
        load_case("reset", 0);
        copy_slot();
        bring_up(0);

        // writeback pauses and a late prefetch, results_tready high
        writeback_pauses = 1;
        start_session('{0, 1, 2}, 1, two_pairs());
        for (int side = 0; side < SIDES; side++) begin
            prefetch_hold_at[side].push_back(2 * 2 * stripe_width / 8);
            prefetch_release_beat[side].push_back(3 * beats_per_tile_row);
            prefetch_hold_at[side].push_back(prefetch_per_frame + 3 * 2 * stripe_width / 8);
            prefetch_release_beat[side].push_back(beats_per_frame + 5 * beats_per_tile_row);
        end
        finish_session("stalls with writeback pauses and a late prefetch");
        writeback_pauses = 0;
        for (int side = 0; side < SIDES; side++)
            if (prefetch_hold_at[side].size() > 0)
                fail("bench error: a late-prefetch hold was never released");
        check_status("stalls, late prefetch");

        // everything random
        results_ready_percent = 60;
        writeback_ready_percent = 70;
        cost_gap = 20;
        prefetch_gap = 20;
        chain_gap = 30;
        start_session('{2, 0, 1}, 1);
        finish_session("stalls with random handshakes");
        check_status("stalls, random handshakes", 0);
    endtask

    task automatic run_small();
        load_case("small", 0);
        copy_slot();
        bring_up(0);
        results_ready_percent = 85;
        cost_gap = 10;
        chain_gap = 20;
        start_session('{0, 1}, 1, two_pairs());
        finish_session("small");
        check_status("small");
    endtask

    task automatic run_outer();
        load_case("outer", 0);
        copy_slot();
        bring_up(0);
        chain_gap = 40;
        start_session('{0, 1}, 1, two_pairs());
        finish_session("outer first pass");
        results_ready_percent = 70;
        cost_gap = 10;
        start_session('{1, 0}, 1, two_pairs());
        finish_session("outer second pass");
        check_status("outer");

        // a full-width stripe whose east overlap lies outside the frame, configured between frames
        load_case("east", 0);
        copy_slot();
        results_ready_percent = 100;
        cost_gap = 0;
        chain_gap = 20;
        configure(0);
        ring_cycles(30);
        start_session('{0, 1}, 1, two_pairs());
        finish_session("east");
        check_status("east");
    endtask

    task automatic run_upward();
        load_case("upward", 0);
        copy_slot();
        bring_up(0);
        upward_drops = 1;
        start_session('{0, 1, 0, 1}, 1, two_pairs());
        finish_session("upward");
        if (drop_count != 12)
            fail($sformatf("bench error: %0d results_tready drops at pair releases, expected 12", drop_count));
        upward_drops = 0;
        check_status("upward");
    endtask

    task automatic run_vectors();
        load_case("reset", 0);
        copy_slot();
        bring_up(0);

        // frame 0 twice, so that block row 3 repeats the vectors of block row 1
        start_session('{0, 0, 1, 2}, 1, two_pairs());
        chain_mode[1] = 1;
        chain_mode[3] = 2;
        chain_mode[4] = 1;
        chain_mode[7] = 1;
        chain_late_delay = 40;
        finish_session("vectors");
        chain_late_delay = 20;
        check_status("vectors");
    endtask

    task automatic run_resets();
        logic [15:0] value;
        load_case("reset", 0);
        copy_slot();

        // power-up with both resets at their minimum lengths and random inputs
        fork
            begin
                #(8 * core_period + 0.29 * core_period);
                core_rst_n = 1;
            end
            begin
                #(4 * 10.0 * core_period + 0.53 * core_period);
                ring_rst_n = 1;
                randomize_ring = 0;
                ring_in_valid = 0;
                ring_in_data = 0;
            end
        join
        ring_cycles(5);
        wait_chain_ready();
        ring_read(0, 1, value);
        if (value != 1984)
            fail($sformatf("STRIPE_WIDTH reads %0d after power-up, expected the default 1984", value));
        configure(0);
        ring_cycles(30);
        start_session('{0, 1, 2}, 1, two_pairs());

        // core reset in mid-frame while both sources run on
        while (session_accepted[0] < beats_per_frame + 3 * beats_per_tile_row + 50)
            @(posedge core_clk);
        cost_runs_on = 1;
        prefetch_runs_on = 1;
        assert_core_reset(0);
        cost_runs_on = 0;
        prefetch_runs_on = 0;
        start_session('{2, 0}, 1);
        release_core_reset(8 + $urandom % 4);
        finish_session("frames after a core reset in mid-frame");

        // ring reset alone in mid-traffic
        start_session('{1, 2}, 1);
        while (session_accepted[0] < beats_per_frame / 2)
            @(posedge core_clk);
        ring_reset(4, 1);
        finish_session("frames across a ring reset");
        configure(0);
        ring_cycles(30);

        // core reset alone at its minimum length, random inputs
        start_session('{0, 1}, 1);
        while (session_accepted[0] < beats_per_frame / 3)
            @(posedge core_clk);
        assert_core_reset(1);
        start_session('{1, 2}, 1);
        release_core_reset(8);
        finish_session("frames after a minimum core reset");

        // both resets at their minimum lengths in mid-traffic, then configuration and traffic
        start_session('{2, 0}, 1);
        while (session_accepted[0] < beats_per_frame + 700)
            @(posedge core_clk);
        @(posedge ring_clk);
        #(2.2 * core_period);
        randomize_ring = 1;
        randomize_core = 1;
        ring_rst_n = 0;
        #(1.1 * core_period);
        core_rst_n = 0;
        #(8 * core_period);
        core_rst_n = 1;
        #(4 * 10.0 * core_period - 9.1 * core_period);
        ring_rst_n = 1;
        randomize_ring = 0;
        ring_in_valid = 0;
        ring_in_data = 0;
        ring_cycles(5);
        wait_chain_ready();
        configure(0);
        ring_cycles(30);
        start_session('{0, 1}, 1, two_pairs());
        finish_session("frames after both resets");

        // configuration written while the core is held in reset is reloaded when it ends
        @(posedge ring_clk);
        #(2.2 * core_period);
        ring_rst_n = 0;
        core_rst_n = 0;
        #(4 * 10.0 * core_period);
        ring_rst_n = 1;
        ring_cycles(5);
        configure(0);
        ring_cycles(30);
        #(0.41 * core_period);
        core_rst_n = 1;
        wait_chain_ready();
        start_session('{2, 1}, 1, two_pairs());
        finish_session("frames after configuration written in core reset");
    endtask

    task automatic run_config();
        int slot;
        int other;
        load_case("reset", 0);
        load_case("reset_noise", 1);

        bring_up(1);
        start_session('{0}, 2, two_pairs());
        finish_session("configuration b");

        // ring reset after six writes: the core keeps its values
        ring_reset(4, 0);
        start_session('{1}, 2);
        finish_session("configuration kept over a ring reset");

        // geometry written again: the core takes the ring's values, noise at its defaults
        configure(0, 0, 3);
        ring_cycles(30);
        start_session('{2}, 1);
        finish_session("configuration a after geometry writes");

        // one transfer, ring reset, then a full write
        ring_write(0, 4, register_value(0, 0, 4));
        ring_cycles(30);
        ring_reset(4, 0);
        configure(1);
        ring_cycles(30);
        start_session('{0}, 2);
        finish_session("configuration after one write and a ring reset");

        // two transfers, ring reset, then geometry only
        ring_write(0, 4, register_value(0, 1, 4));
        ring_cycles(30);
        ring_write(0, 5, register_value(0, 1, 5));
        ring_cycles(30);
        ring_reset(4, 0);
        configure(0, 0, 3);
        ring_cycles(30);
        start_session('{1}, 1);
        finish_session("configuration after two writes and a ring reset");

        // ring reset swept over a transfer that repeats the applied values
        slot = 0;
        for (int point = 0; point < 40; point++) begin
            other = 1 - slot;
            if (point % 2 == 1)
                ring_write(0, 4, register_value(0, slot, 4));
            ring_write(0, 5, register_value(0, slot, 5));
            #(point * 2.3 * core_period);
            randomize_ring = 0;
            ring_rst_n = 0;
            #(4 * 10.0 * core_period);
            ring_rst_n = 1;
            ring_cycles(5);
            start_session('{point % 3}, slot + 1);
            finish_session($sformatf("ring reset sweep point %0d", point));
            configure(other);
            ring_cycles(30);
            slot = other;
        end

        // core reset swept over a transfer of new values
        for (int point = 0; point < 48; point++) begin
            other = 1 - slot;
            for (int address = 0; address <= 5; address++)
                ring_write(0, address, register_value(0, other, address));
            @(posedge core_clk);
            #((point * 2.1 + 0.37) * core_period);
            core_rst_n = 0;
            reset_asserted = $realtime;
            wait (flushed);
            start_session('{point % 3}, other + 1);
            release_core_reset(8 + point % 3);
            finish_session($sformatf("core reset sweep point %0d", point));
            slot = other;
        end

        // a write, then a second one that restores the register, and two short core resets
        // after both while the first transfer is still under way. the reload must bring the
        // restored value, never the first write again.
        for (int point = 0; point < 12; point++) begin
            realtime restored;
            realtime released;
            logic [15:0] first = register_value(0, 1 - slot, 4);
            logic [15:0] restore = register_value(0, slot, 4);
            logic [7:0] bytes [6] = '{8'h44, first[7:0], first[15:8], 8'h44, restore[7:0], restore[15:8]};
            ring_responses.delete();
            fork
                begin
                    foreach (bytes[item]) begin
                        @(negedge ring_clk);
                        ring_in_valid = 1;
                        ring_in_data = bytes[item];
                    end
                    @(posedge ring_clk);
                    restored = $realtime;
                    @(negedge ring_clk);
                    ring_in_valid = 0;
                    ring_in_data = 0;
                end
                begin
                    @(negedge ring_clk);
                    #((40 + point) * core_period);
                    @(posedge core_clk);
                    #(0.37 * core_period);
                    core_rst_n = 0;
                    reset_asserted = $realtime;
                    wait (flushed);
                    release_core_reset(8);
                    #(core_period);
                    core_rst_n = 0;
                    reset_asserted = $realtime;
                    wait (!flushed);
                    wait (flushed);
                    start_session('{point % 3}, slot + 1);
                    release_core_reset(8);
                    released = $realtime;
                end
            join
            if (restored >= released)
                fail($sformatf("bench error: double core reset point %0d ends before the second write", point));
            finish_session($sformatf("double core reset point %0d", point));
            if (ring_responses.size() != 2)
                fail($sformatf("double core reset point %0d: %0d ring responses, expected 2", point, ring_responses.size()));
        end
    endtask

    task automatic run_ring();
        logic [15:0] value;
        logic [15:0] probe [6];
        load_case("small", 0);
        copy_slot();
        ring_rst_n = 0;
        core_rst_n = 0;
        #(5 * 10.0 * core_period + 0.31 * core_period);
        ring_rst_n = 1;
        core_rst_n = 1;
        randomize_ring = 0;
        ring_in_valid = 0;
        ring_in_data = 0;
        ring_cycles(5);
        wait_chain_ready();

        // defaults, status and unused addresses
        for (int address = 0; address < 16; address++) begin
            ring_read(0, address, value, address % 3);
            if (value != register_default(address))
                fail($sformatf("register %0d reads %h after reset, expected %h", address, value, register_default(address)));
        end

        // write with responses, read back
        probe = '{16'hF3A0, 16'd160, 16'd2048, 16'd48, 16'hBEEF, 16'h1234};
        for (int address = 0; address <= 5; address++)
            ring_write(0, address, probe[address], address % 2);
        for (int address = 0; address <= 5; address++) begin
            ring_read(0, address, value);
            if (value != probe[address])
                fail($sformatf("register %0d reads %h after a write of %h", address, value, probe[address]));
        end

        // writes to read-only and unused addresses are ignored
        for (int address = 6; address < 16; address++)
            ring_write(0, address, 16'hA5A5);
        for (int address = 6; address < 16; address++) begin
            ring_read(0, address, value);
            if (value != 0)
                fail($sformatf("register %0d reads %h after an ignored write", address, value));
        end

        // broadcast writes pass on unchanged and take effect
        for (int address = 0; address <= 5; address++) begin
            ring_responses.delete();
            ring_send({4'b0000, 4'(address)}, ~probe[address], 1);
            ring_response({4'b0000, 4'(address)}, value);
            if (value != ~probe[address])
                fail($sformatf("broadcast write of %h to register %0d came back as %h", ~probe[address], address, value));
            ring_read(0, address, value);
            if (value != ~probe[address])
                fail($sformatf("register %0d reads %h after a broadcast write of %h", address, value, ~probe[address]));
        end

        // requests for later nodes and responses pass through
        for (int hop = 1; hop <= 3; hop++) begin
            ring_write(hop, hop, 16'h0F0F);
            ring_read(hop, hop + 1, value);
            ring_responses.delete();
            ring_send({4'b1100 | 4'(hop), 4'(hop)}, 16'h5AA5, 0);
            ring_response({4'b1100 | 4'(hop), 4'(hop)}, value);
            if (value != 16'h5AA5)
                fail($sformatf("response packet with hop %0d came back with data %h", hop, value));
        end
        for (int address = 0; address <= 5; address++) begin
            ring_read(0, address, value);
            if (value != 16'(~probe[address]))
                fail($sformatf("register %0d reads %h after requests for other nodes, expected %h", address, value, 16'(~probe[address])));
        end

        // scan mode: the ring reset pin acts without its synchronizer
        scan_mode = 1;
        ring_cycles(2);
        @(negedge ring_clk);
        ring_in_valid = 1;
        ring_in_data = 8'hC3;
        @(negedge ring_clk);
        ring_rst_n = 0;
        for (int step = 0; step < 4; step++) begin
            @(negedge ring_clk);
            if (ring_out_valid)
                fail($sformatf("ring_out_valid 1 in ring cycle %0d of a ring reset in scan mode, the reset must act at once", step));
        end
        ring_in_valid = 0;
        ring_in_data = 0;
        @(negedge ring_clk);
        ring_rst_n = 1;
        ring_cycles(5);
        for (int address = 0; address <= 5; address++) begin
            ring_read(0, address, value);
            if (value != register_default(address))
                fail($sformatf("register %0d reads %h after a ring reset in scan mode, expected the default %h", address, value, register_default(address)));
        end
        scan_mode = 0;
        ring_cycles(2);

        // traffic with framing errors and one late prefetch, then the status registers
        configure(0);
        ring_cycles(30);
        assert_core_reset(0);
        release_core_reset(10);
        wait_chain_ready();
        start_session('{0, 1}, 1, two_pairs());
        cost_flip[100] = 2;
        cost_flip[beats_per_tile_row - 1] = 2;
        cost_flip[beats_per_tile_row + 8] = 1;
        cost_flip[beats_per_frame + 5 * beats_per_tile_row - 1] = 3;
        cost_flip[beats_per_frame + 700] = 1;
        for (int side = 0; side < SIDES; side++) begin
            prefetch_hold_at[side].push_back(prefetch_per_frame + 2 * 2 * stripe_width / 8);
            prefetch_release_beat[side].push_back(beats_per_frame + 3 * beats_per_tile_row);
        end
        finish_session("ring traffic");
        if (framing_expected[0] != 5 || underrun_expected[0] != 1)
            fail("bench error: framing errors or the late prefetch were not applied");
        check_status("ring traffic");

        // a ring reset alone keeps the counters. this read reaches the node four ring cycles
        // after it leaves reset, one cycle after the first status refresh, so it pins that latency.
        ring_reset(4, 0);
        ring_read(0, 11, value);
        if (value != framing_expected[0])
            fail($sformatf("STAT_FRAMING reads %0d in the first read after a ring reset, expected %0d", value, framing_expected[0]));
        check_status("after a ring reset");
        configure(0);
        ring_cycles(30);

        // a core reset clears the status and keeps the ring registers
        assert_core_reset(0);
        release_core_reset(8);
        wait_chain_ready();
        check_status("after a core reset");
        for (int address = 0; address <= 5; address++) begin
            ring_read(0, address, value);
            if (value != register_value(0, 0, address))
                fail($sformatf("register %0d reads %h after a core reset, expected %h", address, value, register_value(0, 0, address)));
        end
        start_session('{1}, 1, two_pairs());
        finish_session("frame after the status check");
    endtask

    initial begin
        for (int side = 0; side < SIDES; side++) begin
            costs_tvalid[side] = 0;
            prefetch_tvalid[side] = 0;
            results_tready[side] = 0;
            writeback_tready[side] = 0;
            scan_in[side] = 0;
            cost_moved[side] = 0;
            prefetch_moved[side] = 0;
            ready_count[side] = 0;
            ready_low_cycle[side] = 0;
            stall_cycle[side] = 0;
            session_accepted[side] = 0;
            prefetch_accepted[side] = 0;
            held_result_valid[side] = 0;
            held_writeback_valid[side] = 0;
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        $display("test %s seed %0d core period %0.3f ns ring period %0.3f ns", test_name, seed, core_period, 10.0 * core_period);

        case (test_name)
            "workload": run_workload();
            "stalls": run_stalls();
            "small": run_small();
            "outer": run_outer();
            "upward": run_upward();
            "vectors": run_vectors();
            "resets": run_resets();
            "config": run_config();
            "ring": run_ring();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        core_cycles(50);
        finish_run();
    end

endmodule
