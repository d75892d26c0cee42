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
    localparam int RING_SWEEP = 40;
    localparam int CORE_SWEEP = 48;
    localparam int DOUBLE_SWEEP = 12;
    localparam bit OVERRUN_FLOOD = 1;
    localparam bit DEFAULT_RELOAD = 1;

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

    // each frame's registers and chain row length, for a case whose frames differ in geometry
    task automatic load_frames(string name, string folder, output int chain_words);
        logic [115:0] lines [CASE_FRAMES + 1];
        chain_words = 0;
        for (int item = 0; item <= CASE_FRAMES; item++)
            lines[item] = '1;
        $readmemh({folder, "frames.hex"}, lines);
        if (frames < 1 || frames > CASE_FRAMES || lines[frames - 1][115:112] != 0 || lines[frames][115:112] != 4'hF) begin
            $display("BENCH FAIL case %s: frames.hex does not hold one line for each of its %0d frames", name, frames);
            errors++;
            finish_run();
        end
        for (int frame = 0; frame < frames; frame++) begin
            bit differs = 0;
            for (int address = 0; address < 6; address++) begin
                frame_registers[frame][address] = lines[frame][16 * address +: 16];
                if (frame == 0 && frame_registers[0][address] != meta_a[6 + address][15:0])
                    differs = 1;
            end
            frame_row_words[frame] = int'(lines[frame][111:96]);
            frame_first_word[frame] = chain_words;
            chain_words += frame_row_words[frame] * block_rows;
            if (differs || frame_registers[frame][1] != stripe_width || frame_registers[frame][3] != frame_height) begin
                $display("BENCH FAIL case %s: frame %0d of frames.hex differs from meta.hex in its geometry", name, frame);
                errors++;
                finish_run();
            end
        end
    endtask

    task automatic load_case(string name, int slot);
        string folder = {"tests/cases/", name, "/"};
        logic [35:0] meta [16];
        int chain_words;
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
            frames_differ = words_per_row == 0;
            chain_words = words_per_row * block_rows * frames;
            if (frames_differ)
                load_frames(name, folder, chain_words);
            if (beats_per_frame != stripe_width * frame_height / 2 || block_rows != frame_height / 16
                    || meta[0] != beats_per_frame * frames || meta[2] != chain_words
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
            // the second slot may place the same beats at another stripe offset
            for (int item = 0; item < 10; item++)
                if (item != 6 && meta[item] != meta_a[item]) begin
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

    task automatic load_cases(string purpose);
        case (purpose)
            "stalls", "vectors", "resets": load_case("reset", 0);
            "ring": load_case("small", 0);
            "wide", "defaults", "banks": load_case("workload", 0);
            "config": begin
                load_case("reset", 0);
                load_case("reset_noise", 1);
                return;
            end
            "offset": begin
                load_case("offset_a", 0);
                load_case("offset_b", 1);
                return;
            end
            default: load_case(purpose, 0);
        endcase
        copy_slot();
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
            "vectors": run_vectors();
            "banks": run_banks();
            "resets": run_resets();
            "config": run_config();
            "ring": run_ring();
            "offset": run_offset();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        core_cycles(50);
        finish_run();
    end

endmodule
