module tdf_pair_tb;

    localparam int SIDES = 2;
    localparam int NODES = 2;

    // a one-entry array of queues loses pushes in Verilator 5.046, so queue arrays have two
    localparam int QUEUE_SIDES = 2;
    localparam int COST_DEPTH = 65536;
    localparam int PREFETCH_DEPTH = 4096;
    localparam int CHAIN_DEPTH = 512;
    localparam int WRITEBACK_DEPTH = 4096;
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

    tdf_pair dut (
        .core_clk(core_clk),
        .ring_clk(ring_clk),
        .core_rst_n(core_rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .w_costs_tdata(costs_tdata[0]),
        .w_costs_tvalid(costs_tvalid[0]),
        .w_costs_tready(costs_tready[0]),
        .w_costs_tlast(costs_tlast[0]),
        .w_costs_tuser(costs_tuser[0]),
        .w_prefetch_tdata(prefetch_tdata[0]),
        .w_prefetch_tvalid(prefetch_tvalid[0]),
        .w_prefetch_tready(prefetch_tready[0]),
        .w_prefetch_tlast(prefetch_tlast[0]),
        .w_prefetch_tuser(prefetch_tuser[0]),
        .w_results_tdata(results_tdata[0]),
        .w_results_tvalid(results_tvalid[0]),
        .w_results_tready(results_tready[0]),
        .w_results_tlast(results_tlast[0]),
        .w_results_tuser(results_tuser[0]),
        .w_writeback_tdata(writeback_tdata[0]),
        .w_writeback_tvalid(writeback_tvalid[0]),
        .w_writeback_tready(writeback_tready[0]),
        .w_writeback_tlast(writeback_tlast[0]),
        .w_writeback_tuser(writeback_tuser[0]),
        .w_scan_in(scan_in[0]),
        .w_scan_out(scan_out[0]),
        .e_costs_tdata(costs_tdata[1]),
        .e_costs_tvalid(costs_tvalid[1]),
        .e_costs_tready(costs_tready[1]),
        .e_costs_tlast(costs_tlast[1]),
        .e_costs_tuser(costs_tuser[1]),
        .e_prefetch_tdata(prefetch_tdata[1]),
        .e_prefetch_tvalid(prefetch_tvalid[1]),
        .e_prefetch_tready(prefetch_tready[1]),
        .e_prefetch_tlast(prefetch_tlast[1]),
        .e_prefetch_tuser(prefetch_tuser[1]),
        .e_results_tdata(results_tdata[1]),
        .e_results_tvalid(results_tvalid[1]),
        .e_results_tready(results_tready[1]),
        .e_results_tlast(results_tlast[1]),
        .e_results_tuser(results_tuser[1]),
        .e_writeback_tdata(writeback_tdata[1]),
        .e_writeback_tvalid(writeback_tvalid[1]),
        .e_writeback_tready(writeback_tready[1]),
        .e_writeback_tlast(writeback_tlast[1]),
        .e_writeback_tuser(writeback_tuser[1]),
        .e_scan_in(scan_in[1]),
        .e_scan_out(scan_out[1]),
        .mv_in_valid(mv_in_valid),
        .mv_in_data(mv_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .mv_out_valid(mv_out_valid),
        .mv_out_data(mv_out_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data)
    );

    // case files, side 0 west and side 1 east, two expected slots each

    logic [275:0] cost_memory_west [COST_DEPTH];
    logic [275:0] cost_memory_east [COST_DEPTH];
    logic [67:0] prefetch_memory_west [PREFETCH_DEPTH];
    logic [67:0] prefetch_memory_east [PREFETCH_DEPTH];
    logic [35:0] chain_memory [CHAIN_DEPTH];
    logic [35:0] chain_memory_east [CHAIN_DEPTH];
    logic [43:0] result_memory_west_a [COST_DEPTH];
    logic [43:0] result_memory_west_b [COST_DEPTH];
    logic [43:0] result_memory_east_a [COST_DEPTH];
    logic [43:0] result_memory_east_b [COST_DEPTH];
    logic [67:0] writeback_memory_west_a [WRITEBACK_DEPTH];
    logic [67:0] writeback_memory_west_b [WRITEBACK_DEPTH];
    logic [67:0] writeback_memory_east_a [WRITEBACK_DEPTH];
    logic [67:0] writeback_memory_east_b [WRITEBACK_DEPTH];
    logic [31:0] meta [SIDES][2][16];

    function automatic logic [275:0] cost_word(int side, int index);
        return side == 0 ? cost_memory_west[index] : cost_memory_east[index];
    endfunction

    function automatic logic [67:0] prefetch_word(int side, int index);
        return side == 0 ? prefetch_memory_west[index] : prefetch_memory_east[index];
    endfunction

    function automatic logic [41:0] result_word(int side, int slot, int index);
        if (side == 0)
            return slot == 0 ? result_memory_west_a[index][41:0] : result_memory_west_b[index][41:0];
        return slot == 0 ? result_memory_east_a[index][41:0] : result_memory_east_b[index][41:0];
    endfunction

    function automatic logic [65:0] writeback_word(int side, int slot, int index);
        if (side == 0)
            return slot == 0 ? writeback_memory_west_a[index][65:0] : writeback_memory_west_b[index][65:0];
        return slot == 0 ? writeback_memory_east_a[index][65:0] : writeback_memory_east_b[index][65:0];
    endfunction

    function automatic logic [15:0] register_value(int side, int slot, int address);
        return meta[side][slot][6 + address][15:0];
    endfunction

    `include "tdf_bench_engine.svh"

    function automatic void case_error(string name, string message);
        $display("BENCH FAIL case %s: %s", name, message);
        errors++;
        finish_run();
    endfunction

    task automatic load_expected(string folder, int side, int slot);
        for (int item = 0; item < COST_DEPTH; item++)
            case ({side[0], slot[0]})
                2'b00: result_memory_west_a[item] = '1;
                2'b01: result_memory_west_b[item] = '1;
                2'b10: result_memory_east_a[item] = '1;
                default: result_memory_east_b[item] = '1;
            endcase
        for (int item = 0; item < WRITEBACK_DEPTH; item++)
            case ({side[0], slot[0]})
                2'b00: writeback_memory_west_a[item] = '1;
                2'b01: writeback_memory_west_b[item] = '1;
                2'b10: writeback_memory_east_a[item] = '1;
                default: writeback_memory_east_b[item] = '1;
            endcase
        case ({side[0], slot[0]})
            2'b00: begin
                $readmemh({folder, "results.hex"}, result_memory_west_a);
                $readmemh({folder, "writeback.hex"}, writeback_memory_west_a);
            end
            2'b01: begin
                $readmemh({folder, "results.hex"}, result_memory_west_b);
                $readmemh({folder, "writeback.hex"}, writeback_memory_west_b);
            end
            2'b10: begin
                $readmemh({folder, "results.hex"}, result_memory_east_a);
                $readmemh({folder, "writeback.hex"}, writeback_memory_east_a);
            end
            default: begin
                $readmemh({folder, "results.hex"}, result_memory_east_b);
                $readmemh({folder, "writeback.hex"}, writeback_memory_east_b);
            end
        endcase
    endtask

    task automatic load_inputs(string folder, int side);
        for (int item = 0; item < COST_DEPTH; item++)
            if (side == 0)
                cost_memory_west[item] = '1;
            else
                cost_memory_east[item] = '1;
        for (int item = 0; item < PREFETCH_DEPTH; item++)
            if (side == 0)
                prefetch_memory_west[item] = '1;
            else
                prefetch_memory_east[item] = '1;
        for (int item = 0; item < CHAIN_DEPTH; item++)
            if (side == 0)
                chain_memory[item] = '1;
            else
                chain_memory_east[item] = '1;
        if (side == 0) begin
            $readmemh({folder, "costs.hex"}, cost_memory_west);
            $readmemh({folder, "prefetch.hex"}, prefetch_memory_west);
            $readmemh({folder, "chain.hex"}, chain_memory);
        end else begin
            $readmemh({folder, "costs.hex"}, cost_memory_east);
            $readmemh({folder, "prefetch.hex"}, prefetch_memory_east);
            $readmemh({folder, "chain.hex"}, chain_memory_east);
        end
    endtask

    // slot 0 brings the inputs, slot 1 only another expected output of the same inputs
    task automatic load_case(string name, int side, int slot = 0);
        string folder = {"tests/cases/", name, "/"};
        logic [35:0] words [16];
        logic [275:0] cost_end [2];
        logic [67:0] prefetch_end [2];
        logic [35:0] chain_end [2];
        logic [43:0] result_end [2];
        logic [67:0] writeback_end [2];
        for (int item = 0; item < 16; item++)
            words[item] = '1;
        $readmemh({folder, "meta.hex"}, words);
        for (int item = 0; item < 16; item++)
            if (words[item][35:32] != 0)
                case_error(name, "meta.hex is incomplete");
        if (words[0] >= COST_DEPTH || words[1] >= PREFETCH_DEPTH || words[2] >= CHAIN_DEPTH || words[4] >= WRITEBACK_DEPTH)
            case_error(name, "line counts exceed the bench memories");
        for (int item = 0; item < 16; item++)
            meta[side][slot][item] = words[item][31:0];

        if (slot == 0)
            load_inputs(folder, side);
        load_expected(folder, side, slot);

        for (int step = 0; step < 2; step++) begin
            cost_end[step] = cost_word(side, words[0] - 1 + step);
            prefetch_end[step] = prefetch_word(side, words[1] - 1 + step);
            chain_end[step] = side == 0 ? chain_memory[words[2] - 1 + step] : chain_memory_east[words[2] - 1 + step];
            result_end[step] = {2'b00, result_word(side, slot, words[3] - 1 + step)};
            writeback_end[step] = {2'b00, writeback_word(side, slot, words[4] - 1 + step)};
        end
        if (slot == 1) begin
            result_end[0][43:42] = side == 0 ? result_memory_west_b[words[3] - 1][43:42] : result_memory_east_b[words[3] - 1][43:42];
            result_end[1][43:42] = side == 0 ? result_memory_west_b[words[3]][43:42] : result_memory_east_b[words[3]][43:42];
            writeback_end[0][67:66] = side == 0 ? writeback_memory_west_b[words[4] - 1][67:66] : writeback_memory_east_b[words[4] - 1][67:66];
            writeback_end[1][67:66] = side == 0 ? writeback_memory_west_b[words[4]][67:66] : writeback_memory_east_b[words[4]][67:66];
        end else begin
            result_end[0][43:42] = side == 0 ? result_memory_west_a[words[3] - 1][43:42] : result_memory_east_a[words[3] - 1][43:42];
            result_end[1][43:42] = side == 0 ? result_memory_west_a[words[3]][43:42] : result_memory_east_a[words[3]][43:42];
            writeback_end[0][67:66] = side == 0 ? writeback_memory_west_a[words[4] - 1][67:66] : writeback_memory_east_a[words[4] - 1][67:66];
            writeback_end[1][67:66] = side == 0 ? writeback_memory_west_a[words[4]][67:66] : writeback_memory_east_a[words[4]][67:66];
        end
        if (result_end[0][43:42] != 0 || result_end[1][43:42] != 2'b11
                || writeback_end[0][67:66] != 0 || writeback_end[1][67:66] != 2'b11
                || (slot == 0 && (cost_end[0][275:274] != 0 || cost_end[1][275:274] != 2'b11
                                  || prefetch_end[0][67:66] != 0 || prefetch_end[1][67:66] != 2'b11
                                  || chain_end[0][35:32] != 0 || chain_end[1][35:32] != 4'hF)))
            case_error(name, "line counts differ from meta.hex");

        if (side == 0 && slot == 0) begin
            frames = words[5];
            stripe_width = words[7];
            frame_height = words[9];
            beats_per_frame = words[12];
            writeback_per_frame = words[13];
            words_per_row = words[14];
            block_rows = words[15];
            tile_columns = stripe_width / 4;
            beats_per_tile_row = 2 * stripe_width;
            beats_per_block_row = 8 * stripe_width;
            prefetch_per_frame = words[1] / frames;
            writeback_per_row = (tile_columns - 16) / 2;
        end
        if (words[5] != frames || words[7] != stripe_width || words[9] != frame_height || words[12] != beats_per_frame
                || words[13] != writeback_per_frame || words[14] != words_per_row || words[15] != block_rows
                || beats_per_frame != stripe_width * frame_height / 2 || block_rows != frame_height / 16
                || words[0] != beats_per_frame * frames || words[2] != words_per_row * block_rows * frames
                || writeback_per_frame != writeback_per_row * frame_height / 4)
            case_error(name, "geometry differs from the first case of the run");
        if (slot == 1)
            for (int item = 0; item < 10; item++)
                if (words[item] != meta[side][0][item])
                    case_error(name, "inputs differ from the first slot of this instance");
        if (side == 1 && slot == 0)
            for (int item = 0; item < CHAIN_DEPTH; item++)
                if (chain_memory_east[item] != chain_memory[item])
                    case_error(name, "the two instances were given different chains");
    endtask

    // the same case on both instances, the second slot equal to the first
    task automatic load_both(string name);
        for (int side = 0; side < SIDES; side++) begin
            load_case(name, side, 0);
            load_case(name, side, 1);
        end
    endtask

    task automatic load_pair();
        load_case("pair_west", 0, 0);
        load_case("pair_west", 0, 1);
        load_case("pair_east", 1, 0);
        load_case("pair_east", 1, 1);
    endtask

    task automatic check_registers(int slot = 0);
        logic [15:0] value;
        for (int side = 0; side < SIDES; side++)
            for (int address = 0; address <= 5; address++) begin
                ring_read(side, address, value);
                if (value != register_value(side, slot, address))
                    fail($sformatf("instance %0d register %0d reads %h, expected %h", side, address, value, register_value(side, slot, address)));
            end
    endtask

    task automatic write_both(int address, int slot);
        for (int side = 0; side < SIDES; side++)
            ring_write(side, address, register_value(side, slot, address));
    endtask

    // runs

    task automatic run_workload();
        logic [15:0] value;
        load_pair();
        bring_up(0);
        check_registers();

        // a broadcast reaches both instances and leaves unchanged
        ring_responses.delete();
        ring_send({4'b0000, 4'd5}, register_value(0, 0, 5), 1);
        ring_response({4'b0000, 4'd5}, value);
        if (value != register_value(0, 0, 5))
            fail($sformatf("broadcast of NOISE_PROC came back as %h", value));
        ring_read(2, 0, value);
        check_registers();
        ring_cycles(30);

        start_session('{0, 1}, 1, two_pairs());
        figure_frame_id = session_instances[1];
        figure_window = 1000;
        finish_session("pair workload");
        check_status("pair workload");
    endtask

    task automatic run_stalls();
        load_pair();
        bring_up(0);

        // writeback pauses and a late prefetch on both instances
        writeback_pauses = 1;
        start_session('{0, 1, 0}, 1, two_pairs());
        for (int side = 0; side < SIDES; side++) begin
            prefetch_hold_at[side].push_back(2 * 2 * stripe_width / 8);
            prefetch_release_beat[side].push_back(3 * beats_per_tile_row);
            prefetch_hold_at[side].push_back(prefetch_per_frame + 3 * 2 * stripe_width / 8);
            prefetch_release_beat[side].push_back(beats_per_frame + 5 * beats_per_tile_row);
        end
        finish_session("pair with writeback pauses and a late prefetch");
        writeback_pauses = 0;
        for (int side = 0; side < SIDES; side++) begin
            if (prefetch_hold_at[side].size() > 0)
                fail("bench error: a late-prefetch hold was never released");
            if (underrun_expected[side] != 2)
                fail($sformatf("bench error: instance %0d saw %0d late prefetches, expected 2", side, underrun_expected[side]));
        end
        check_status("pair, late prefetch");

        // everything random
        results_ready_percent = 70;
        writeback_ready_percent = 80;
        cost_gap = 15;
        prefetch_gap = 10;
        chain_gap = 30;
        start_session('{1, 0, 1}, 1, two_pairs());
        finish_session("pair with random handshakes");
        check_status("pair with random handshakes", 0);
    endtask

    task automatic run_small();
        load_both("small");
        bring_up(0);
        results_ready_percent = 85;
        cost_gap = 10;
        chain_gap = 20;
        start_session('{0, 1}, 1, two_pairs());
        finish_session("small");
        check_status("small");
    endtask

    task automatic run_outer();
        load_both("outer");
        bring_up(0);
        chain_gap = 40;
        start_session('{0, 1}, 1, two_pairs());
        finish_session("outer first pass");
        results_ready_percent = 70;
        cost_gap = 10;
        start_session('{1, 0}, 1, two_pairs());
        finish_session("outer second pass");
        check_status("outer");

        // full-width stripes whose east overlap lies outside the frame, configured between frames
        load_both("east");
        results_ready_percent = 100;
        cost_gap = 0;
        chain_gap = 20;
        configure(0);
        ring_cycles(30);
        check_registers();
        start_session('{0, 1}, 1, two_pairs());
        finish_session("east");
        check_status("east");
    endtask

    // a full-width stripe whose second frame fills bank 1 of the vector store, with stalls
    // so that held reads of the window reach its upper addresses
    task automatic run_wide();
        load_both("workload");
        bring_up(0);
        chain_gap = 10;
        results_ready_percent = 70;
        writeback_ready_percent = 80;
        start_session('{0, 1}, 1, two_pairs());
        finish_session("wide");
        check_status("wide");
    endtask

    task automatic run_upward();
        load_both("upward");
        bring_up(0);
        upward_drops = 1;
        start_session('{0, 1, 0, 1}, 1, two_pairs());
        finish_session("upward");
        if (drop_count != 12 * SIDES)
            fail($sformatf("bench error: %0d results_tready drops at pair releases, expected %0d", drop_count, 12 * SIDES));
        upward_drops = 0;
        check_status("upward");
    endtask

    task automatic run_vectors();
        load_both("reset");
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
        for (int side = 0; side < SIDES; side++)
            if (overrun_expected[side] != words_per_row)
                fail($sformatf("bench error: instance %0d was sent %0d early vectors, expected %0d", side, overrun_expected[side], words_per_row));
        check_status("vectors");
    endtask

    task automatic run_resets();
        logic [15:0] value;
        load_both("reset");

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

        // core reset in mid-frame while both sources run on
        while (least_accepted() < beats_per_frame + 3 * beats_per_tile_row + 50)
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

    task automatic run_config();
        int slot;
        int other;
        for (int side = 0; side < SIDES; side++) begin
            load_case("reset", side, 0);
            load_case("reset_noise", side, 1);
        end

        bring_up(1);
        check_registers(1);
        start_session('{0}, 2, two_pairs());
        finish_session("configuration b");

        // ring reset after six writes: the cores keep their values
        ring_reset(4, 0);
        start_session('{1}, 2);
        finish_session("configuration kept over a ring reset");

        // geometry written again: the cores take the ring's values, noise at its defaults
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

        // ring reset swept over a transfer that repeats the applied values
        slot = 0;
        for (int point = 0; point < 12; point++) begin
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
        for (int point = 0; point < 12; point++) begin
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
        // restored value, never the first write again. only the west node is written.
        for (int point = 0; point < 4; point++) begin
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
                    #((40 + 3 * point) * core_period);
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
        load_both("small");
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
        probe[0] = '{16'hF3A0, 16'd160, 16'd2048, 16'd48, 16'hBEEF, 16'h1234};
        probe[1] = '{16'h0C5F, 16'd224, 16'd1024, 16'd80, 16'h4110, 16'h8765};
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

        // broadcast writes pass on unchanged and take effect in both nodes
        for (int address = 5; address >= 0; address--) begin
            logic [15:0] broadcast = ~probe[0][address];
            ring_responses.delete();
            ring_send({4'b0000, 4'(address)}, broadcast, 1);
            ring_response({4'b0000, 4'(address)}, value);
            if (value != broadcast)
                fail($sformatf("broadcast write of %h to register %0d came back as %h", broadcast, address, value));
            for (int side = 0; side < SIDES; side++)
                probe[side][address] = broadcast;
            check_probe(probe, $sformatf("a broadcast write of register %0d", address));
        end

        // requests for nodes past the pair and responses pass through
        for (int hop = NODES; hop <= 3; hop++) begin
            ring_write(hop, hop, 16'h0F0F);
            ring_read(hop, hop + 1, value);
        end
        for (int hop = 1; hop <= 3; hop++) begin
            ring_responses.delete();
            ring_send({4'b1100 | 4'(hop), 4'(hop)}, 16'h5AA5, 0);
            ring_response({4'b1100 | 4'(hop), 4'(hop)}, value);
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

        // a ring reset alone keeps the counters. this read reaches the west node four ring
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

    task automatic check_probe(logic [15:0] probe [SIDES][6], string label);
        logic [15:0] value;
        for (int side = 0; side < SIDES; side++)
            for (int address = 0; address <= 5; address++) begin
                ring_read(side, address, value);
                if (value != probe[side][address])
                    fail($sformatf("instance %0d register %0d reads %h after %s, expected %h", side, address, value, label, probe[side][address]));
            end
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
            "wide": run_wide();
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
