module store_miter (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         advance,
    input  logic         config_loaded,
    input  logic [15:0]  stripe_width,
    input  logic [15:0]  frame_height,
    input  logic [63:0]  prefetch_tdata,
    input  logic         prefetch_tvalid,
    input  logic         prefetch_tuser,
    input  logic [1:0]   need_slot,
    input  logic         need_frame_first,
    input  logic         pair_release,
    input  logic         issue_valid,
    input  logic [7:0]   issue_address_even,
    input  logic [7:0]   issue_address_odd,
    input  logic [2:0]   issue_slots,
    input  logic [31:0]  issue_select,
    input  logic         read_valid
);

    // 0 asserts the outputs alone, 1 adds the invariants of the induction (the banks' own
    // are on the solver's arrays, in the script's constraint file)
    parameter int STRENGTHEN = 0;
    // 1 holds scan_en low and the reset released after the first cycle, as in functional mode
    parameter int FUNCTIONAL = 0;

    logic         tready [2];
    logic         frame_start [2];
    logic         window_ready [2];
    logic [255:0] records [2];

    tdf_prior_store u_good (
        .clk, .rst, .scan_en, .advance, .config_loaded, .stripe_width, .frame_height,
        .prefetch_tdata, .prefetch_tvalid, .prefetch_tready (tready[0]), .prefetch_tuser,
        .prefetch_frame_start (frame_start[0]), .need_slot, .need_frame_first,
        .window_ready (window_ready[0]), .pair_release, .issue_valid, .issue_address_even,
        .issue_address_odd, .issue_slots, .issue_select, .read_valid, .records (records[0])
    );

    tdf_prior_store_mutant u_mutant (
        .clk, .rst, .scan_en, .advance, .config_loaded, .stripe_width, .frame_height,
        .prefetch_tdata, .prefetch_tvalid, .prefetch_tready (tready[1]), .prefetch_tuser,
        .prefetch_frame_start (frame_start[1]), .need_slot, .need_frame_first,
        .window_ready (window_ready[1]), .pair_release, .issue_valid, .issue_address_even,
        .issue_address_odd, .issue_slots, .issue_select, .read_valid, .records (records[1])
    );

    // reset in the first cycle
    logic started = 1'b0;

    always_ff @(posedge clk)
        started <= 1'b1;

    always_comb
        if (!started)
            assume (rst);
        else if (FUNCTIONAL)
            assume (!rst && !scan_en);

    // every output port
    always_comb begin
        assert (tready[0] == tready[1]);
        assert (frame_start[0] == frame_start[1]);
        assert (window_ready[0] == window_ready[1]);
        assert (records[0] == records[1]);
    end

    // registers alike
    if (STRENGTHEN) begin : g_strengthen
        always_comb begin
            assert (u_good.slot_full == u_mutant.slot_full);
            assert (u_good.release_slot == u_mutant.release_slot);
            assert (u_good.write_column == u_mutant.write_column);
            assert (u_good.write_row == u_mutant.write_row);
            assert (u_good.write_slot == u_mutant.write_slot);
            assert (u_good.discarding == u_mutant.discarding);
            assert (u_good.a_valid == u_mutant.a_valid);
            assert (u_good.a_odd == u_mutant.a_odd);
            assert (u_good.a_pair_done == u_mutant.a_pair_done);
            assert (u_good.a_slot == u_mutant.a_slot);
            assert (u_good.a_address == u_mutant.a_address);
            assert (u_good.a_data == u_mutant.a_data);
            assert (u_good.b_valid == u_mutant.b_valid);
            assert (u_good.b_pair_done == u_mutant.b_pair_done);
            assert (u_good.b_slot == u_mutant.b_slot);
            assert (u_good.b_address == u_mutant.b_address);
            assert (u_good.b_data == u_mutant.b_data);
            assert (u_good.held_address_even == u_mutant.held_address_even);
            assert (u_good.held_address_odd == u_mutant.held_address_odd);
            assert (u_good.held_slots == u_mutant.held_slots);
            assert (u_good.held_select == u_mutant.held_select);
            for (int bank = 0; bank < 6; bank++)
                assert (u_good.read_data[bank] == u_mutant.read_data[bank]);
        end

        // last word that the mutant alone wrote, where the banks may differ
        for (genvar bank = 0; bank < 6; bank++) begin : g_bank
            (* keep *) logic       lone_write;
            (* keep *) logic [7:0] lone_address;

            always_ff @(posedge clk) begin
                lone_write <= u_mutant.g_bank[bank].chip_enable && u_mutant.g_bank[bank].write_enable
                           && !(u_good.g_bank[bank].chip_enable && u_good.g_bank[bank].write_enable);
                lone_address <= u_mutant.g_bank[bank].address;
            end
        end
    end

endmodule
