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
    localparam int RING_SWEEP = 12;
    localparam int CORE_SWEEP = 12;
    localparam int DOUBLE_SWEEP = 4;
    localparam bit OVERRUN_FLOOD = 0;
    localparam bit DEFAULT_RELOAD = 0;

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

    // each instance on its own case of a group that shares the scene and the chain
    task automatic load_pair(string group);
        for (int side = 0; side < SIDES; side++) begin
            string name = {group, side == 0 ? "_west" : "_east"};
            load_case(name, side, 0);
            load_case(name, side, 1);
        end
    endtask

    task automatic load_cases(string purpose);
        case (purpose)
            "workload": load_pair("pair_work");
            "east": load_pair("pair_edge");
            "vectors", "resets": load_pair("pair_reset");
            "ring": load_pair("pair_small");
            "defaults": load_both("workload");
            "config":
                for (int side = 0; side < SIDES; side++) begin
                    load_case(side == 0 ? "pair_reset_west" : "pair_reset_east", side, 0);
                    load_case(side == 0 ? "pair_noise_west" : "pair_noise_east", side, 1);
                end
            "offset": fail("the offset run has no pair cases");
            default: load_pair({"pair_", purpose});
        endcase
    endtask

    `include "tdf_bench_runs.svh"

    initial begin
        init_sides();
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
