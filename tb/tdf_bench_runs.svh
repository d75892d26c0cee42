    // register access

    task automatic check_registers(int slot = 0);
        logic [15:0] value;
        for (int side = 0; side < SIDES; side++)
            for (int address = 0; address <= 5; address++) begin
                ring_read(side, address, value);
                if (value != register_value(side, slot, address))
                    fail($sformatf("instance %0d register %0d reads %h, expected %h", side, address, value, register_value(side, slot, address)));
            end
    endtask

    task automatic check_registers_default();
        logic [15:0] value;
        for (int side = 0; side < SIDES; side++)
            for (int address = 0; address <= 5; address++) begin
                ring_read(side, address, value);
                if (value != register_default(address))
                    fail($sformatf("instance %0d register %0d reads %h after a ring reset, expected the default %h", side, address, value, register_default(address)));
            end
    endtask

    task automatic check_probe(logic [15:0] probe [SIDES][6], string label);
        logic [15:0] value;
        for (int side = 0; side < SIDES; side++)
            for (int address = 0; address <= 5; address++) begin
                ring_read(side, address, value);
                if (value != probe[side][address])
                    fail($sformatf("instance %0d register %0d reads %h after %s, expected %h", side, address, value, label, probe[side][address]));
            end
    endtask

    task automatic write_both(int address, int slot);
        for (int side = 0; side < SIDES; side++)
            ring_write(side, address, register_value(side, slot, address));
    endtask

    task automatic wait_prefetch_stop(string label);
        longint started = cycle;
        for (int side = 0; side < SIDES; side++)
            while (prefetch_accepted[side] < prefetch_stop[side]) begin
                @(posedge core_clk);
                if (cycle - started > 100000) begin
                    fail($sformatf("watchdog: %s, side %0d prefetch never reached beat %0d", label, side, prefetch_stop[side]));
                    finish_run();
                end
            end
    endtask

    function automatic bit prefetch_inside_frame();
        for (int side = 0; side < SIDES; side++)
            if (prefetch_plan[side].size() == 0 || prefetch_plan[side][0].discard || prefetch_plan[side][0].next == 0)
                return 0;
        return 1;
    endfunction

    // Cases are loaded by one process, for the same reason as the ring packets.
    string load_purpose;
    bit loading = 0;

    initial forever begin
        wait (loading);
        load_cases(load_purpose);
        loading = 0;
    end

    task automatic load_run_case(string purpose);
        load_purpose = purpose;
        loading = 1;
        wait (!loading);
    endtask

    task automatic load_config_cases();
        load_run_case("config");
    endtask

    // runs

    task automatic run_workload();
        logic [15:0] value;
        int list [$];
        load_run_case("workload");
        bring_up(0);
        check_registers();

        // a broadcast reaches every node and leaves unchanged
        ring_packet({4'b0000, 4'd5}, register_value(0, 0, 5), 1, {4'b0000, 4'd5}, value);
        if (value != register_value(0, 0, 5))
            fail($sformatf("broadcast of NOISE_PROC came back as %h", value));
        for (int side = 0; side < SIDES; side++) begin
            ring_read(side, 5, value);
            if (value != register_value(0, 0, 5))
                fail($sformatf("instance %0d NOISE_PROC reads %h after a broadcast of %h", side, value, register_value(0, 0, 5)));
        end
        ring_read(2, 0, value);
        configure(0, 5, 5);
        check_registers();
        ring_cycles(30);

        // full rate
        for (int frame = 0; frame < frames; frame++)
            list.push_back(frame);
        start_session(list, 1, two_pairs());
        figure_frame_id = session_instances[1];
        figure_window = beats_per_frame - beats_per_tile_row - 64 < 10000 ? beats_per_frame - beats_per_tile_row - 64 : 10000;
        finish_session("workload");
        check_status("workload");

        // each instance on its own handshakes
        pattern(0, 90, 95, 5, 0);
        pattern(1, 75, 85, 0, 20);
        start_session('{frames - 1}, 1);
        finish_session("workload with handshakes");
        check_status("workload with handshakes", 0);
    endtask

    task automatic run_stalls();
        load_run_case("stalls");
        bring_up(0);

        // writeback pauses and late prefetches, results_tready high
        writeback_pauses = 1;
        pattern(1, 100, 100, 0, 10);
        start_session('{0, 1, 2}, 1, two_pairs());
        for (int side = 0; side < SIDES; side++) begin
            int first = side == 0 ? 2 : 3;
            int second = side == 0 ? 3 : 2;
            prefetch_hold_at[side].push_back(first * 2 * stripe_width / 8);
            prefetch_release_beat[side].push_back((2 * first - 1) * beats_per_tile_row);
            prefetch_hold_at[side].push_back(prefetch_per_frame + second * 2 * stripe_width / 8);
            prefetch_release_beat[side].push_back(beats_per_frame + (2 * second - 1) * beats_per_tile_row);
        end
        finish_session("stalls with writeback pauses and late prefetches");
        writeback_pauses = 0;
        for (int side = 0; side < SIDES; side++) begin
            if (prefetch_hold_at[side].size() > 0)
                fail($sformatf("bench error: a late-prefetch hold of side %0d was never released", side));
            if (underrun_expected[side] != 2)
                fail($sformatf("bench error: side %0d saw %0d late prefetches, expected 2", side, underrun_expected[side]));
        end
        check_status("stalls, late prefetch");

        // writeback pauses between random ready phases
        // random ready phases let writeback pops meet tile entries at many reserved-record
        // counts, and each long pause then fills the buffer. every round starts from a core
        // reset, so that the count starts again from zero.
        pattern(0, 100, 20, 0, 0);
        pattern(1, 100, 30, 0, 0);
        chain_gap = 0;
        pause_least = 250;
        pause_range = 200;
        open_least = 100;
        open_range = 200;
        for (int round = 0; round < 8; round++) begin
            assert_core_reset(0);
            release_core_reset(8);
            wait_chain_ready();
            writeback_pauses = 1;
            start_session('{(round + 1) % 3, (round + 2) % 3}, 1, two_pairs());
            finish_session($sformatf("stalls with writeback pauses and random ready phases, round %0d", round));
            writeback_pauses = 0;
            check_status($sformatf("stalls, random ready phases, round %0d", round));
        end
        pause_least = 100;
        pause_range = 300;
        open_least = 200;
        open_range = 400;

        // everything random
        pattern(0, 60, 70, 20, 20);
        pattern(1, 80, 55, 10, 30);
        chain_gap = 30;
        start_session('{2, 0, 1}, 1);
        finish_session("stalls with random handshakes");
        check_status("stalls, random handshakes", 0);
    endtask

    task automatic run_small();
        load_run_case("small");
        bring_up(0);
        pattern(0, 85, 100, 10, 0);
        pattern(1, 70, 90, 5, 10);
        chain_gap = 20;
        start_session('{0, 1}, 1, two_pairs());
        finish_session("small");
        check_status("small");
    endtask

    task automatic run_outer();
        load_run_case("outer");
        bring_up(0);
        chain_gap = 40;
        pattern(1, 90, 80, 0, 15);
        start_session('{0, 1}, 1, two_pairs());
        finish_session("outer first pass");
        pattern(0, 70, 100, 10, 0);
        pattern(1, 100, 70, 20, 0);
        start_session('{1, 0}, 1, two_pairs());
        finish_session("outer second pass");
        check_status("outer");

        // full-width stripes, the east overlap outside the frame, configured between frames
        load_run_case("east");
        steady();
        pattern(1, 85, 100, 0, 0);
        chain_gap = 20;
        configure(0);
        ring_cycles(30);
        check_registers();
        start_session('{0, 1}, 1, two_pairs());
        finish_session("east");
        check_status("east");
    endtask

    // full-width stripes whose second frame fills bank 1 of the vector store, with stalls so
    // that held reads of the window reach its upper addresses
    task automatic run_wide();
        load_run_case("wide");
        bring_up(0);
        chain_gap = 10;
        pattern(0, 70, 80, 0, 0);
        pattern(1, 80, 65, 5, 0);
        start_session('{0, 1}, 1, two_pairs());
        finish_session("wide");
        check_status("wide");
    endtask

    task automatic run_upward();
        load_run_case("upward");
        bring_up(0);
        pattern(1, 100, 90, 0, 10);
        upward_drops = 1;
        start_session('{0, 1, 0, 1}, 1, two_pairs());
        finish_session("upward");
        if (drop_count != 12 * SIDES)
            fail($sformatf("bench error: %0d results_tready drops at pair releases, expected %0d", drop_count, 12 * SIDES));
        upward_drops = 0;
        check_status("upward");
    endtask

    task automatic run_vectors();
        load_run_case("vectors");
        bring_up(0);
        pattern(1, 95, 100, 0, 10);

        // frame 0 twice, so that block row 3 repeats the vectors of block row 1. the pipeline is
        // frozen while the words of block rows 2 and 3 arrive, and row 3 finds its bank in use.
        start_session('{0, 0, 1, 2}, 1, two_pairs());
        chain_mode[1] = 1;
        chain_mode[3] = 2;
        chain_mode[4] = 1;
        chain_mode[7] = 1;
        chain_freeze[2] = 1;
        chain_freeze[3] = 1;
        chain_late_delay = 40;

        finish_session("vectors");
        chain_late_delay = 20;
        check_status("vectors");

        // block row 3 early again, and its words sent again and again while the costs are held in
        // block row 1, until the overrun count passes 8,192 and then 65,535. a column sent twice
        // breaks the chain protocol, so a core reset ends the session.
        if (OVERRUN_FLOOD) begin
            start_session('{0, 0, 1}, 1, two_pairs());
            chain_mode[3] = 2;
            flood_row = 3;
            cost_hold = beats_per_block_row + 200;
            while (chain_active_row != 3 || chain_word_next < words_per_row)
                @(posedge core_clk);
            flood_words = 10000 - overrun_expected[0];
            while (flood_words > 0)
                @(posedge core_clk);
            core_cycles(100);
            if (least_accepted() >= 2 * beats_per_block_row)
                fail("bench error: the costs left block row 1 during the vector flood");
            check_status("vectors, 10,000 words dropped");
            flood_words = 66035 - overrun_expected[0];
            while (flood_words > 0)
                @(posedge core_clk);
            core_cycles(100);
            check_status("vectors, 66,035 words dropped");
            assert_core_reset(0);
            release_core_reset(8);
            wait_chain_ready();
            check_status("vectors, after a core reset");
        end
    endtask

    // one-block-row frames, with the words of frame 1 sent while the costs of frame 0 wait, so
    // that both banks hold a frame-start row when the first beat after the reset enters. the
    // beat is released a set delay after an even cycle from the reset's release, once the
    // prefetch wait has passed, and the four delays give its entry both parities twice, because
    // the reader's choice between two ready banks can depend on that parity.
    task automatic run_banks();
        load_run_case("banks");
        bring_up(0);
        for (int delay = 8; delay < 12; delay++) begin
            if (delay > 8) begin
                assert_core_reset(0);
                release_core_reset(8);
                wait_chain_ready();
            end
            start_session('{0, 1}, 1, two_pairs());
            chain_mode[1] = 3;
            cost_hold = 0;
            while (chain_next_row < 2 || cost_wait_cycle < 0 || cycle < cost_wait_cycle || (cycle - release_cycle) % 2 != 0)
                @(posedge core_clk);
            core_cycles(delay);
            cost_hold = -1;
            finish_session($sformatf("banks, first beat released %0d cycles after an even cycle", delay));
            check_status($sformatf("banks, delay %0d", delay));
        end
    endtask

    task automatic run_resets();
        logic [15:0] value;
        load_run_case("resets");
        pattern(1, 100, 70, 10, 15);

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
        for (int side = 0; side < SIDES; side++) begin
            ring_read(side, 1, value);
            if (value != 1984)
                fail($sformatf("instance %0d STRIPE_WIDTH reads %0d after power-up, expected the default 1984", side, value));
        end
        configure(0);
        ring_cycles(30);
        start_session('{0, 1, 2}, 1, two_pairs());

        // core reset in mid-frame while the cost and prefetch sources run on and the writeback
        // buffer is full with the last record of a tile row third in it, then words of another
        // block row on the chain before the frame-start word
        while (least_accepted() < beats_per_frame + 3 * beats_per_tile_row + 50 || !prefetch_inside_frame()) begin
            @(posedge core_clk);
            if (least_accepted() >= 2 * beats_per_frame) begin
                fail("bench error: no point in frame 1 where every prefetch source is inside a frame");
                break;
            end
        end
        for (int side = 0; side < SIDES; side++)
            writeback_hold_place[side] = writeback_per_row - 3;
        for (int side = 0; side < SIDES; side++)
            while (!writeback_held[side])
                @(posedge core_clk);
        core_cycles(150);
        if (!prefetch_inside_frame())
            fail("bench error: a prefetch source left its frame while the writeback buffer filled");
        cost_runs_on = 1;
        prefetch_runs_on = 1;
        assert_core_reset(0);
        cost_runs_on = 0;
        prefetch_runs_on = 0;
        start_session('{2, 0}, 1);
        chain_stale = words_per_row + 3;
        chain_mode[1] = 1;
        release_core_reset(8 + $urandom % 4);
        finish_session("frames after a core reset in mid-frame");
        if (chain_stale_sent != chain_stale)
            fail("bench error: the chain words before the frame start were not sent");
        chain_stale = 0;

        // ring reset alone in mid-traffic
        start_session('{1, 2}, 1);
        while (least_accepted() < beats_per_frame / 2)
            @(posedge core_clk);
        ring_reset(4, 1);
        check_registers_default();
        finish_session("frames across a ring reset");
        configure(0);
        ring_cycles(30);

        // core reset alone at its minimum length, random inputs
        start_session('{0, 1}, 1);
        while (least_accepted() < beats_per_frame / 3)
            @(posedge core_clk);
        assert_core_reset(1);
        start_session('{1, 2}, 1);
        release_core_reset(8);
        finish_session("frames after a minimum core reset");
        check_status("after a minimum core reset");

        // both resets at their minimum lengths in mid-traffic, then configuration and traffic
        start_session('{2, 0}, 1);
        while (least_accepted() < beats_per_frame + 700)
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
        check_registers_default();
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
        check_status("after configuration written in core reset");

        // a ring reset, and later a core reset, with no write between them: the core reloads the
        // ring's defaults. the first three tile rows of a default frame do not depend on its height.
        if (DEFAULT_RELOAD) begin
            load_run_case("defaults");
            ring_reset(4, 0);
            check_registers_default();
            core_cycles(200);
            assert_core_reset(0);
            start_session('{0}, 1);
            for (int side = 0; side < SIDES; side++)
                cost_plan[side][0].last = 3 * beats_per_tile_row;
            release_core_reset(8);
            finish_session("three tile rows on the default configuration after a ring reset and a core reset");
        end
    endtask

    task automatic run_config();
        int slot;
        int other;
        load_config_cases();
        pattern(1, 90, 75, 5, 0);

        bring_up(1);
        check_registers(1);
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
        write_both(4, 0);
        ring_cycles(30);
        ring_reset(4, 0);
        configure(1);
        ring_cycles(30);
        start_session('{0}, 2);
        finish_session("configuration after one write and a ring reset");

        // two transfers, ring reset, then geometry only
        write_both(4, 1);
        ring_cycles(30);
        write_both(5, 1);
        ring_cycles(30);
        ring_reset(4, 0);
        configure(0, 0, 3);
        ring_cycles(30);
        start_session('{1}, 1);
        finish_session("configuration after two writes and a ring reset");

        // noise registers alone, written in the reverse order
        write_both(5, 1);
        write_both(4, 1);
        ring_cycles(30);
        start_session('{2}, 2);
        finish_session("configuration b from the noise registers");
        write_both(5, 0);
        write_both(4, 0);
        ring_cycles(30);
        start_session('{0}, 1);
        finish_session("configuration a from the noise registers");

        // noise written while the prefetch of the second frame is held inside its first tile row:
        // the transfer completes after that frame's prefetch start, so only the next frame takes it
        start_session('{1, 2}, 1);
        for (int side = 0; side < SIDES; side++)
            prefetch_stop[side] = prefetch_per_frame + 3;
        wait_prefetch_stop("noise written inside the first prefetch row");
        write_both(4, 1);
        write_both(5, 1);
        ring_cycles(30);
        for (int side = 0; side < SIDES; side++)
            prefetch_stop[side] = -1;
        finish_session("configuration a for the frame whose prefetch had started");
        start_session('{0}, 2);
        finish_session("configuration b for the frame after it");
        write_both(4, 0);
        write_both(5, 0);
        ring_cycles(30);
        start_session('{1}, 1);
        finish_session("configuration a again");

        // ring reset swept over a transfer that repeats the applied values
        slot = 0;
        for (int point = 0; point < RING_SWEEP; point++) begin
            int delay = (point * 7) % 40;
            other = 1 - slot;
            if (point % 2 == 1)
                write_both(4, slot);
            write_both(5, slot);
            #(delay * 2.3 * core_period);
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
        for (int point = 0; point < CORE_SWEEP; point++) begin
            int delay = (point * 11) % 48;
            other = 1 - slot;
            for (int address = 0; address <= 5; address++)
                write_both(address, other);
            @(posedge core_clk);
            #((delay * 2.1 + 0.37) * core_period);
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
        // restored value, never the first write again. only the first node is written.
        for (int point = 0; point < DOUBLE_SWEEP; point++) begin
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
                    #((40 + point * 12 / DOUBLE_SWEEP) * core_period);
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
        logic [15:0] probe [SIDES][6];
        load_run_case("ring");
        pattern(1, 90, 100, 0, 0);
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
        for (int side = 0; side < SIDES; side++)
            for (int address = 0; address < 16; address++) begin
                ring_read(side, address, value, address % 3);
                if (value != register_default(address))
                    fail($sformatf("instance %0d register %0d reads %h after reset, expected %h", side, address, value, register_default(address)));
            end

        // each register of each node on its own value, in rising and then falling address order
        for (int side = 0; side < SIDES; side++)
            probe[side] = side == 0 ? '{16'hF3A0, 16'd160, 16'd2048, 16'd48, 16'hBEEF, 16'h1234}
                                    : '{16'h0C5F, 16'd224, 16'd1024, 16'd80, 16'h4110, 16'h8765};
        for (int address = 0; address <= 5; address++)
            for (int side = 0; side < SIDES; side++)
                ring_write(side, address, probe[side][address], address % 2);
        check_probe(probe, "upward writes");
        for (int side = 0; side < SIDES; side++)
            for (int address = 0; address <= 5; address++)
                probe[side][address] = {probe[side][address][7:0], probe[side][address][15:8]};
        for (int address = 5; address >= 0; address--)
            for (int side = SIDES - 1; side >= 0; side--)
                ring_write(side, address, probe[side][address]);
        check_probe(probe, "downward writes");

        // one register at a time, the others keep theirs
        for (int address = 0; address <= 5; address++) begin
            for (int side = 0; side < SIDES; side++) begin
                probe[side][address] = probe[side][address] ^ 16'h5A5A;
                ring_write(side, address, probe[side][address]);
            end
            check_probe(probe, $sformatf("a write of register %0d", address));
        end

        // writes to read-only and unused addresses are ignored
        for (int side = 0; side < SIDES; side++)
            for (int address = 6; address < 16; address++)
                ring_write(side, address, 16'hA5A5);
        for (int side = 0; side < SIDES; side++)
            for (int address = 6; address < 16; address++) begin
                ring_read(side, address, value);
                if (value != 0)
                    fail($sformatf("instance %0d register %0d reads %h after an ignored write", side, address, value));
            end
        check_probe(probe, "ignored writes");

        // broadcast writes pass on unchanged and take effect in every node
        for (int address = 5; address >= 0; address--) begin
            logic [15:0] broadcast = ~probe[0][address];
            ring_packet({4'b0000, 4'(address)}, broadcast, 1, {4'b0000, 4'(address)}, value);
            if (value != broadcast)
                fail($sformatf("broadcast write of %h to register %0d came back as %h", broadcast, address, value));
            for (int side = 0; side < SIDES; side++)
                probe[side][address] = broadcast;
            check_probe(probe, $sformatf("a broadcast write of register %0d", address));
        end

        // requests for nodes past the last one and responses pass through
        for (int hop = NODES; hop <= 3; hop++) begin
            ring_write(hop, hop, 16'h0F0F);
            ring_read(hop, hop + 1, value);
        end
        for (int hop = 1; hop <= 3; hop++) begin
            ring_packet({4'b1100 | 4'(hop), 4'(hop)}, 16'h5AA5, 0, {4'b1100 | 4'(hop), 4'(hop)}, value);
            if (value != 16'h5AA5)
                fail($sformatf("response packet with hop %0d came back with data %h", hop, value));
        end
        check_probe(probe, "requests for other nodes");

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
        check_registers_default();
        scan_mode = 0;
        ring_cycles(2);

        // scan mode: the core reset pin acts without its synchronizer
        scan_mode = 1;
        core_cycles(4);
        for (int side = 0; side < SIDES; side++)
            if (!prefetch_tready[side])
                fail($sformatf("bench error: instance %0d prefetch_tready low before the core reset in scan mode", side));
        @(posedge core_clk);
        #(0.37 * core_period);
        randomize_core = 0;
        core_rst_n = 0;
        reset_asserted = $realtime;
        repeat (2) @(negedge core_clk);
        for (int side = 0; side < SIDES; side++)
            if (costs_tready[side] || prefetch_tready[side])
                fail($sformatf("instance %0d costs_tready %b prefetch_tready %b two core cycles into a core reset in scan mode, the reset must act at once",
                               side, costs_tready[side], prefetch_tready[side]));
        wait (flushed);
        release_core_reset(8);
        core_cycles(4);
        scan_mode = 0;
        wait_chain_ready();
        check_registers_default();
        core_cycles(4);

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
        for (int side = 0; side < SIDES; side++)
            if (framing_expected[side] != 5 || underrun_expected[side] != 1)
                fail($sformatf("bench error: framing errors or the late prefetch were not applied to instance %0d", side));
        check_status("ring traffic");

        // a ring reset alone keeps the counters. this read reaches the first node four ring
        // cycles after it leaves reset, one cycle after the first status refresh, so it pins that latency.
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
        check_registers();
        start_session('{1}, 1, two_pairs());
        finish_session("frame after the status check");
    endtask

    // a new stripe offset written in frame 0 reaches the store before block row 0 of frame 1,
    // while frame 0 still enters with the old one
    task automatic run_offset();
        int earlier;
        load_run_case("offset");
        bring_up(0);
        start_session('{0, 1, 2}, 1, two_pairs());
        for (int side = 0; side < SIDES; side++) begin
            instance_mask[side][session_instances[1]] = 2;
            instance_mask[side][session_instances[2]] = 2;
            prefetch_stop[side] = prefetch_per_frame;
        end
        chain_hold_row = block_rows;
        while (least_accepted() < 1)
            @(posedge core_clk);
        wait_prefetch_stop("offset written in frame 0");
        write_both(0, 1);
        ring_cycles(30);
        for (int side = 0; side < SIDES; side++)
            prefetch_stop[side] = -1;
        chain_hold_row = -1;
        while (!chain_row_done.exists(block_rows))
            @(posedge core_clk);
        if (least_accepted() >= beats_per_frame)
            fail("bench error: every beat of frame 0 had entered before block row 0 of frame 1 was sent");
        finish_session("stripe offset written during frame 0");
        check_status("offset");

        // a step that fails or hangs leaves the next one to start from both resets
        hang_recovery = 1;
        earlier = errors;
        step_chain_first("chain frame start first");
        close_step("chain frame start first", earlier);
        earlier = errors;
        step_prefetch_first("prefetch frame start first");
        close_step("prefetch frame start first", earlier);
        earlier = errors;
        step_power_up("first frame after power-up");
        close_step("first frame after power-up", earlier);
        hang_recovery = 0;
    endtask

    // frames whose configuration changes near their frame starts

    // ring_clk period in core cycles, and the documented bound of a transfer in ring cycles
    localparam int RING_PERIOD = 10;
    localparam int TRANSFER_RING_CYCLES = 10;

    task automatic wait_until_cycle(longint target);
        while (cycle < target)
            @(posedge core_clk);
    endtask

    // the ring edge of a write comes after the core edge of its cycle, so the first core edge at
    // least 10 ring cycles later is in the cycle after
    function automatic longint deadline(longint taken);
        return taken + TRANSFER_RING_CYCLES * RING_PERIOD + 1;
    endfunction

    function automatic string cycle_text(longint value);
        return value < 0 ? "none" : $sformatf("%0d", value);
    endfunction

    function automatic longint chain_start(int frame);
        return chain_start_cycle.exists(frame) ? chain_start_cycle[frame] : -1;
    endfunction

    function automatic longint prefetch_start(int frame);
        return prefetch_start_cycle.exists(frame) ? prefetch_start_cycle[frame] : -1;
    endfunction

    function automatic void show_frames(string label);
        for (int frame = 0; frame < session_instances.size(); frame++)
            $display("%s, frame %0d: chain frame start in cycle %s, prefetch frame start in cycle %s, first cost beat in cycle %s",
                     label, frame, cycle_text(chain_start(frame)), cycle_text(prefetch_start(frame)),
                     cycle_text(cost_start_cycle.exists(frame) ? cost_start_cycle[frame] : -1));
    endfunction

    function automatic bit step_stalled(longint started, string label);
        if (session_hung)
            return 1;
        if (cycle - started <= 20000)
            return 0;
        fail($sformatf("watchdog: %s, nothing happened for 20000 cycles (%s)", label, progress()));
        session_active = 0;
        session_hung = 1;
        return 1;
    endfunction

    // the registers of a frame that differ from the node's, in address order
    task automatic write_frame(string label, int frame, output longint first_taken, output longint last_taken);
        first_taken = -1;
        last_taken = -1;
        for (int side = 0; side < SIDES; side++)
            for (int address = 0; address <= 5; address++)
                if (ring_register[side][address] != frame_register(side, frame, address)) begin
                    ring_write(side, address, frame_register(side, frame, address));
                    last_taken = write_taken_cycle[side];
                    if (first_taken < 0)
                        first_taken = last_taken;
                    $display("%s: register %0d of node %0d written with %h for frame %0d, last byte taken in cycle %0d",
                             label, address, side, frame_register(side, frame, address), frame, last_taken);
                end
        if (first_taken < 0)
            fail($sformatf("%s: bench error, frame %0d needs no register write", label, frame));
    endtask

    // both resets from power-up, with the registers of a frame written while the core is held in reset
    task automatic both_resets(string label, int written_frame);
        longint first_taken;
        longint last_taken;
        @(posedge ring_clk);
        #(2.2 * core_period);
        randomize_core = 0;
        randomize_ring = 0;
        ring_rst_n = 0;
        core_rst_n = 0;
        reset_asserted = $realtime;
        #(4 * 10.0 * core_period);
        ring_rst_n = 1;
        ring_cycles(5);
        if (written_frame >= 0) begin
            write_frame(label, written_frame, first_taken, last_taken);
            ring_cycles(30);
        end
        wait (flushed);
        #(0.41 * core_period);
        core_rst_n = 1;
        wait_chain_ready();
        session_instances.delete();
        $display("%s: both resets released, core reset in cycle %0d, prefetch_tready high in cycle %0d", label, release_cycle, cycle);
    endtask

    function automatic void check_after(string label, string event_name, longint event_cycle, longint taken, bit at_bound = 0);
        if (event_cycle < deadline(taken))
            fail($sformatf("%s: bench error, %s in cycle %s, less than 10 ring cycles after the write taken in cycle %0d",
                           label, event_name, cycle_text(event_cycle), taken));
        else if (at_bound && event_cycle >= deadline(taken) + RING_PERIOD)
            fail($sformatf("%s: bench error, %s in cycle %0d, a ring cycle or more past the bound of the write taken in cycle %0d",
                           label, event_name, event_cycle, taken));
        else
            $display("%s: %s in cycle %0d, %0d core cycles after the ring edge that took the last write", label, event_name,
                     event_cycle, event_cycle - taken);
    endfunction

    function automatic void check_before(string label, string event_name, longint event_cycle, longint taken);
        if (event_cycle < 0 || event_cycle >= taken)
            fail($sformatf("%s: bench error, %s in cycle %s, expected before the first write taken in cycle %0d",
                           label, event_name, cycle_text(event_cycle), taken));
    endfunction

    task automatic close_step(string label, int earlier);
        show_frames(label);
        if (!session_hung)
            check_status(label, 0);
        if (errors == earlier)
            $display("%s: every result and writeback beat matches the model", label);
        else
            $display("BENCH FAIL %s: %0d failures", label, errors - earlier);
    endtask

    // one-block-row frames: frame 1's block row 0 arrives, then the writes of frame 2, which cross
    // before frame 1's prefetch frame start. frame 1 keeps the configuration of its chain frame start.
    task automatic step_chain_first(string label);
        longint started;
        longint first_taken;
        longint taken;
        load_run_case("config_chain_first");
        both_resets(label, 0);
        start_session('{0, 1, 2}, 1, two_pairs());
        for (int side = 0; side < SIDES; side++)
            prefetch_stop[side] = prefetch_per_frame;
        started = cycle;
        while (!chain_row_done.exists(block_rows)) begin
            @(posedge core_clk);
            if (step_stalled(started, {label, ", block row 0 of frame 1"}))
                return;
        end

        write_frame(label, 2, first_taken, taken);
        wait_until_cycle(deadline(taken) - 1);
        for (int side = 0; side < SIDES; side++)
            prefetch_stop[side] = -1;
        finish_session(label);
        if (session_hung)
            return;
        check_before(label, "chain frame start of frame 1", chain_start(1), first_taken);
        check_after(label, "prefetch frame start of frame 1", prefetch_start(1), taken, 1);
        check_after(label, "chain frame start of frame 2", chain_start(2), taken);
        check_after(label, "prefetch frame start of frame 2", prefetch_start(2), taken);
    endtask

    // frame 1's first prefetch beat is accepted, then the writes of frame 2 cross, then frame 1's
    // block row 0 arrives. frame 1 keeps the configuration of its prefetch frame start.
    task automatic step_prefetch_first(string label);
        longint started;
        longint first_taken;
        longint taken;
        load_run_case("config_prefetch_first");
        both_resets(label, 0);
        for (int side = 0; side < SIDES; side++)
            prefetch_stop[side] = prefetch_per_frame + 1;
        chain_hold_row = block_rows;
        cost_hold = 0;
        start_session('{0, 1, 2}, 1, two_pairs());

        // a block row of the whole frame outlasts the prior, so the costs wait for it
        started = cycle;
        while (!chain_row_done.exists(0)) begin
            @(posedge core_clk);
            if (step_stalled(started, {label, ", block row 0 of frame 0"}))
                return;
        end
        cost_hold = -1;
        while (least_accepted() < 1 || !prefetch_start_cycle.exists(1)) begin
            @(posedge core_clk);
            if (step_stalled(started, {label, ", first cost beat of frame 0 and first prefetch beat of frame 1"}))
                return;
        end

        write_frame(label, 2, first_taken, taken);
        wait_until_cycle(deadline(taken) - 2);
        chain_hold_row = -1;
        for (int side = 0; side < SIDES; side++)
            prefetch_stop[side] = -1;
        finish_session(label);
        if (session_hung)
            return;
        check_before(label, "prefetch frame start of frame 1", prefetch_start(1), first_taken);
        check_after(label, "chain frame start of frame 1", chain_start(1), taken, 1);
        check_after(label, "chain frame start of frame 2", chain_start(2), taken);
        check_after(label, "prefetch frame start of frame 2", prefetch_start(2), taken);
    endtask

    // the core loads the defaults after power-up. frame 0's block row 0 comes 10 ring cycles after
    // its writes, and frame 1's writes cross before frame 0's prefetch frame start.
    task automatic step_power_up(string label);
        longint started;
        longint first_taken;
        longint taken;
        longint second_first_taken;
        longint second_taken;
        load_run_case("config_power_up");

        // costs_tready stays 0 at a frame's first beat until its window pairs are in, so only
        // prefetch_tready shows the reload of the defaults
        both_resets(label, -1);
        write_frame(label, 0, first_taken, taken);
        for (int side = 0; side < SIDES; side++)
            prefetch_stop[side] = 0;
        wait_until_cycle(deadline(taken) - 2);
        start_session('{0, 1}, 1, two_pairs());
        started = cycle;
        while (!chain_row_done.exists(0)) begin
            @(posedge core_clk);
            if (step_stalled(started, {label, ", block row 0 of frame 0"}))
                return;
        end

        write_frame(label, 1, second_first_taken, second_taken);
        wait_until_cycle(deadline(second_taken) - 1);
        for (int side = 0; side < SIDES; side++)
            prefetch_stop[side] = -1;
        finish_session(label);
        if (session_hung)
            return;
        check_after(label, "chain frame start of frame 0", chain_start(0), taken, 1);
        check_before(label, "chain frame start of frame 0", chain_start(0), second_first_taken);
        check_after(label, "prefetch frame start of frame 0", prefetch_start(0), second_taken, 1);
        check_after(label, "chain frame start of frame 1", chain_start(1), second_taken);
        check_after(label, "prefetch frame start of frame 1", prefetch_start(1), second_taken);
    endtask
