module tdf_pair_tb;

    localparam int SIDES = 2;
    localparam int NODES = 2;

    // a one-entry array of queues loses pushes in Verilator 5.046, so queue arrays have two
    localparam int QUEUE_SIDES = 2;
    localparam int COST_DEPTH = 8192;
    localparam int PREFETCH_DEPTH = 1024;
    localparam int CHAIN_DEPTH = 256;
    localparam int WRITEBACK_DEPTH = 1024;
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

    // case files, side 0 west and side 1 east

    logic [275:0] cost_memory_west [COST_DEPTH];
    logic [275:0] cost_memory_east [COST_DEPTH];
    logic [67:0] prefetch_memory_west [PREFETCH_DEPTH];
    logic [67:0] prefetch_memory_east [PREFETCH_DEPTH];
    logic [35:0] chain_memory [CHAIN_DEPTH];
    logic [35:0] chain_memory_east [CHAIN_DEPTH];
    logic [43:0] result_memory_west [COST_DEPTH];
    logic [43:0] result_memory_east [COST_DEPTH];
    logic [67:0] writeback_memory_west [WRITEBACK_DEPTH];
    logic [67:0] writeback_memory_east [WRITEBACK_DEPTH];
    logic [31:0] meta_west [16];
    logic [31:0] meta_east [16];

    function automatic logic [275:0] cost_word(int side, int index);
        return side == 0 ? cost_memory_west[index] : cost_memory_east[index];
    endfunction

    function automatic logic [67:0] prefetch_word(int side, int index);
        return side == 0 ? prefetch_memory_west[index] : prefetch_memory_east[index];
    endfunction

    function automatic logic [41:0] result_word(int side, int slot, int index);
        return side == 0 ? result_memory_west[index][41:0] : result_memory_east[index][41:0];
    endfunction

    function automatic logic [65:0] writeback_word(int side, int slot, int index);
        return side == 0 ? writeback_memory_west[index][65:0] : writeback_memory_east[index][65:0];
    endfunction

    function automatic logic [15:0] register_value(int side, int slot, int address);
        return side == 0 ? meta_west[6 + address][15:0] : meta_east[6 + address][15:0];
    endfunction

    `include "tdf_bench_engine.svh"

    task automatic load_case(string name, int side);
        string folder = {"tests/cases/", name, "/"};
        logic [35:0] meta [16];
        logic [275:0] costs [COST_DEPTH];
        logic [67:0] prefetch [PREFETCH_DEPTH];
        logic [35:0] chain [CHAIN_DEPTH];
        logic [43:0] results [COST_DEPTH];
        logic [67:0] writeback [WRITEBACK_DEPTH];
        for (int item = 0; item < 16; item++)
            meta[item] = '1;
        for (int item = 0; item < COST_DEPTH; item++) begin
            costs[item] = '1;
            results[item] = '1;
        end
        for (int item = 0; item < PREFETCH_DEPTH; item++)
            prefetch[item] = '1;
        for (int item = 0; item < CHAIN_DEPTH; item++)
            chain[item] = '1;
        for (int item = 0; item < WRITEBACK_DEPTH; item++)
            writeback[item] = '1;
        $readmemh({folder, "meta.hex"}, meta);
        $readmemh({folder, "costs.hex"}, costs);
        $readmemh({folder, "prefetch.hex"}, prefetch);
        $readmemh({folder, "chain.hex"}, chain);
        $readmemh({folder, "results.hex"}, results);
        $readmemh({folder, "writeback.hex"}, writeback);
        for (int item = 0; item < 16; item++)
            if (meta[item][35:32] != 0) begin
                $display("BENCH FAIL case %s: meta.hex is incomplete", name);
                errors++;
                finish_run();
            end
        if (meta[0] > COST_DEPTH || meta[1] > PREFETCH_DEPTH || meta[2] > CHAIN_DEPTH || meta[4] > WRITEBACK_DEPTH
                || costs[meta[0] - 1][275:274] != 0 || costs[meta[0]][275:274] != 2'b11
                || prefetch[meta[1] - 1][67:66] != 0 || prefetch[meta[1]][67:66] != 2'b11
                || chain[meta[2] - 1][35:32] != 0 || chain[meta[2]][35:32] != 4'hF
                || results[meta[3] - 1][43:42] != 0 || results[meta[3]][43:42] != 2'b11
                || writeback[meta[4] - 1][67:66] != 0 || writeback[meta[4]][67:66] != 2'b11) begin
            $display("BENCH FAIL case %s: line counts differ from meta.hex or exceed the bench memories", name);
            errors++;
            finish_run();
        end
        if (side == 0) begin
            cost_memory_west = costs;
            prefetch_memory_west = prefetch;
            chain_memory = chain;
            result_memory_west = results;
            writeback_memory_west = writeback;
            for (int item = 0; item < 16; item++)
                meta_west[item] = meta[item][31:0];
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
        end else begin
            cost_memory_east = costs;
            prefetch_memory_east = prefetch;
            chain_memory_east = chain;
            result_memory_east = results;
            writeback_memory_east = writeback;
            for (int item = 0; item < 16; item++)
                meta_east[item] = meta[item][31:0];
            for (int item = 0; item < CHAIN_DEPTH; item++)
                if (chain_memory_east[item] != chain_memory[item]) begin
                    $display("BENCH FAIL case %s: the two instances were given different chains", name);
                    errors++;
                    finish_run();
                end
        end
        if (meta[5] != frames || meta[7] != stripe_width || meta[9] != frame_height || meta[12] != beats_per_frame
                || meta[13] != writeback_per_frame || meta[14] != words_per_row || meta[15] != block_rows
                || beats_per_frame != stripe_width * frame_height / 2 || block_rows != frame_height / 16
                || meta[0] != beats_per_frame * frames || meta[2] != words_per_row * block_rows * frames
                || writeback_per_frame != writeback_per_row * frame_height / 4) begin
            $display("BENCH FAIL case %s: meta.hex is not consistent with the other instance", name);
            errors++;
            finish_run();
        end
    endtask

    // runs

    task automatic load_pair();
        load_case("pair_west", 0);
        load_case("pair_east", 1);
    endtask

    task automatic check_registers();
        logic [15:0] value;
        for (int side = 0; side < SIDES; side++)
            for (int address = 0; address <= 5; address++) begin
                ring_read(side, address, value);
                if (value != register_value(side, 0, address))
                    fail($sformatf("instance %0d register %0d reads %h, expected %h", side, address, value, register_value(side, 0, address)));
            end
    endtask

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
        results_ready_percent = 70;
        writeback_ready_percent = 80;
        cost_gap = 15;
        prefetch_gap = 10;
        chain_gap = 30;
        start_session('{1, 0, 1}, 1, two_pairs());
        finish_session("pair with random handshakes");
        check_status("pair with random handshakes", 0);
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
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        core_cycles(50);
        finish_run();
    end

endmodule
