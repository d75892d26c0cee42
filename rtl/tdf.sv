module tdf #(
    parameter int LANES = 2
) (
    input  logic                  core_clk,
    input  logic                  ring_clk,
    input  logic                  core_rst_n,
    input  logic                  ring_rst_n,

    input  logic [136*LANES-1:0]  costs_tdata,
    input  logic                  costs_tvalid,
    output logic                  costs_tready,
    input  logic                  costs_tlast,
    input  logic                  costs_tuser,

    input  logic [63:0]           prefetch_tdata,
    input  logic                  prefetch_tvalid,
    output logic                  prefetch_tready,
    input  logic                  prefetch_tlast,
    input  logic                  prefetch_tuser,

    output logic [20*LANES-1:0]   results_tdata,
    output logic                  results_tvalid,
    input  logic                  results_tready,
    output logic                  results_tlast,
    output logic                  results_tuser,

    output logic [63:0]           writeback_tdata,
    output logic                  writeback_tvalid,
    input  logic                  writeback_tready,
    output logic                  writeback_tlast,
    output logic                  writeback_tuser,

    input  logic                  scan_en,
    input  logic                  scan_mode,
    input  logic [7:0]            scan_in,
    output logic [7:0]            scan_out,

    input  logic                  mv_in_valid,
    input  logic [31:0]           mv_in_data,
    output logic                  mv_out_valid,
    output logic [31:0]           mv_out_data,

    input  logic                  ring_in_valid,
    input  logic [7:0]            ring_in_data,
    output logic                  ring_out_valid,
    output logic [7:0]            ring_out_data
);

    // stage numbers count advancing cycles from the cost receive register (stage 0)
    localparam int FUSION_OUT = 2;
    localparam int CAPTURE = 5;
    localparam int INTERP_OUT = CAPTURE + 4;
    localparam int ESTIMATE_OUT = FUSION_OUT + 12;
    localparam int KALMAN_OUT = ESTIMATE_OUT + 10;
    localparam int ISQRT_OUT = KALMAN_OUT + 5;
    localparam int RESULT = ISQRT_OUT + 1;

    // the scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // resets
    logic core_rst;
    logic ring_rst;
    logic ring_reset_in_core;

    tdf_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_pin (core_rst_n),
        .scan_mode (scan_mode),
        .rst       (core_rst)
    );

    tdf_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_pin (ring_rst_n),
        .scan_mode (scan_mode),
        .rst       (ring_rst)
    );

    tdf_sync u_ring_reset_core (
        .clk      (core_clk),
        .async_in (ring_rst),
        .sync_out (ring_reset_in_core)
    );

    // configuration ring and crossing
    logic [95:0] ring_config_values;
    logic        ring_config_written;
    logic [63:0] ring_status_values;
    logic [95:0] pending_config;
    logic        config_loaded;
    logic [63:0] status_values;

    tdf_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .config_values  (ring_config_values),
        .config_written (ring_config_written),
        .status_values  (ring_status_values)
    );

    tdf_config u_config (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .ring_clk            (ring_clk),
        .ring_rst            (ring_rst),
        .ring_reset_in_core  (ring_reset_in_core),
        .ring_config_values  (ring_config_values),
        .ring_config_written (ring_config_written),
        .ring_status_values  (ring_status_values),
        .core_config_values  (pending_config),
        .core_config_loaded  (config_loaded),
        .core_config_update  (),
        .core_status_values  (status_values)
    );

    // A frame's configuration is fixed at the first of its prefetch frame start and its
    // chain frame start, and the other stream and the cost side read that copy. The
    // prefetch writer can run two frames ahead of the cost side, the chain one.
    logic        prefetch_frame_start;
    logic        chain_frame_start;
    logic        frame_start;
    logic [1:0]  prefetch_ahead;
    logic [1:0]  chain_ahead;
    logic [1:0]  fixed_ahead;
    logic [95:0] first_config;
    logic [95:0] second_config;
    logic        prefetch_fixed;
    logic        chain_fixed;
    logic [95:0] prefetch_source;
    logic [95:0] chain_source;
    logic        first_load;
    logic        second_load;
    logic [31:0] prefetch_config;
    logic [63:0] core_config;
    logic [95:0] next_core_config;
    logic [6:0]  column_low;
    logic [6:0]  column_high;
    logic        first_config_clk;
    logic        second_config_clk;
    logic        prefetch_config_clk;
    logic        core_config_clk;

    assign fixed_ahead = (prefetch_ahead > chain_ahead) ? prefetch_ahead : chain_ahead;
    assign prefetch_fixed = (prefetch_ahead < fixed_ahead);
    assign chain_fixed = (chain_ahead < fixed_ahead);
    assign prefetch_source = (prefetch_fixed && prefetch_ahead == 2'd1) ? second_config
                             : prefetch_fixed ? first_config : pending_config;
    assign chain_source = (chain_fixed && chain_ahead == 2'd1) ? second_config
                          : chain_fixed ? first_config : pending_config;

    // Which copy a frame start would fix is formed from the counts alone, so that the
    // late frame starts only select the copies' clock enables.
    (* keep *) logic prefetch_fixes_first;
    (* keep *) logic prefetch_fixes_second;
    (* keep *) logic chain_fixes_first;
    (* keep *) logic chain_fixes_second;

    assign prefetch_fixes_first = !prefetch_fixed && (fixed_ahead == 2'd0);
    assign prefetch_fixes_second = !prefetch_fixed && (fixed_ahead == 2'd1);
    assign chain_fixes_first = !chain_fixed && (fixed_ahead == 2'd0);
    assign chain_fixes_second = !chain_fixed && (fixed_ahead == 2'd1);

    assign first_load = (prefetch_frame_start && prefetch_fixes_first)
                        || (chain_frame_start && chain_fixes_first)
                        || frame_start;
    assign second_load = (prefetch_frame_start && prefetch_fixes_second)
                         || (chain_frame_start && chain_fixes_second);
    assign next_core_config = first_config;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            prefetch_ahead <= 2'd0;
            chain_ahead <= 2'd0;
        end else begin
            if (prefetch_frame_start && !frame_start && prefetch_ahead != 2'd2)
                prefetch_ahead <= prefetch_ahead + 2'd1;
            else if (frame_start && !prefetch_frame_start && prefetch_ahead != 2'd0)
                prefetch_ahead <= prefetch_ahead - 2'd1;
            if (chain_frame_start && !frame_start && chain_ahead != 2'd2)
                chain_ahead <= chain_ahead + 2'd1;
            else if (frame_start && !chain_frame_start && chain_ahead != 2'd0)
                chain_ahead <= chain_ahead - 2'd1;
        end
    end

    tdf_clock_gate u_first_config_gate (
        .clk         (core_clk),
        .enable      (first_load || core_rst),
        .test_enable (scan_en),
        .gated_clk   (first_config_clk)
    );

    tdf_clock_gate u_second_config_gate (
        .clk         (core_clk),
        .enable      (second_load || core_rst),
        .test_enable (scan_en),
        .gated_clk   (second_config_clk)
    );

    tdf_clock_gate u_prefetch_config_gate (
        .clk         (core_clk),
        .enable      (prefetch_frame_start || core_rst),
        .test_enable (scan_en),
        .gated_clk   (prefetch_config_clk)
    );

    tdf_clock_gate u_core_config_gate (
        .clk         (core_clk),
        .enable      (frame_start || core_rst),
        .test_enable (scan_en),
        .gated_clk   (core_config_clk)
    );

    // With two copies fixed, a cost frame start moves the second down. Every other load
    // of the first takes the pending values: a new fix when none is held, or a cost frame
    // start that leaves the first copy unused unless a second fix in the same cycle moves down.
    always_ff @(posedge first_config_clk)
        first_config <= (fixed_ahead == 2'd2) ? second_config : pending_config;

    always_ff @(posedge second_config_clk)
        second_config <= pending_config;

    always_ff @(posedge prefetch_config_clk)
        prefetch_config <= {prefetch_source[63:48], prefetch_source[31:16]};

    // in-frame block columns of the stripe, kept with the core copy
    logic signed [12:0] offset_blocks;
    logic signed [12:0] width_blocks;
    logic signed [12:0] frame_end_blocks;
    logic [6:0]         next_column_low;
    logic [6:0]         upcoming_column_low;

    assign offset_blocks = 13'($signed(next_core_config[15:4]));
    assign width_blocks = $signed({6'd0, next_core_config[26:20]});
    assign frame_end_blocks = $signed({1'b0, next_core_config[47:36]}) - offset_blocks;
    assign next_column_low = (offset_blocks < 13'sd0) ? 7'(-offset_blocks) : 7'd0;

    always_ff @(posedge core_config_clk) begin
        core_config <= {next_core_config[95:48], next_core_config[31:16]};
        column_low <= next_column_low;
        column_high <= (frame_end_blocks < width_blocks) ? 7'(frame_end_blocks - 13'sd1) : 7'(width_blocks - 13'sd1);
    end

    // the frame's first beat reads its vector before column_low follows the new frame
    always_ff @(posedge core_clk)
        upcoming_column_low <= next_column_low;

    logic [15:0] prefetch_stripe_width;
    logic [15:0] prefetch_frame_height;
    logic [15:0] stripe_width;
    logic [15:0] frame_height;
    logic [15:0] noise_meas;
    logic [15:0] noise_proc;

    assign prefetch_stripe_width = prefetch_config[15:0];
    assign prefetch_frame_height = prefetch_config[31:16];
    assign stripe_width = core_config[15:0];
    assign frame_height = core_config[31:16];
    assign noise_meas = core_config[47:32];
    assign noise_proc = core_config[63:48];

    // flow control
    logic advance;
    logic space_ok;
    logic window_ready;
    logic vector_ready;
    logic vector_entry_bank;
    logic [1:0] need_slot;
    logic need_frame_first;
    logic block_row_enter;
    logic block_row_exit;
    logic exit_bank;
    logic pair_release;
    logic tile_start;
    logic framing_event;
    logic underrun_event;
    logic clamped_event;
    logic overrun_event;

    // cost receiver, stage 0
    logic                 lookup_bank;
    logic [6:0]           lookup_column;
    logic [20:0]          lookup_vector;
    logic                 s0_valid;
    logic [136*LANES-1:0] s0_costs;
    logic [8:0]           s0_tile_column;
    logic [10:0]          s0_tile_row;
    logic [2:0]           s0_beat;
    logic [1:0]           s0_top_slot;
    logic [20:0]          s0_vector;
    logic                 s0_pair_release;
    logic                 s0_frame_first;
    logic                 s0_row_last;
    logic                 s0_tile_owned;
    logic                 s0_first_owned;
    logic                 s0_last_owned;

    tdf_cost_rx u_cost_rx (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .scan_en              (scan_en),
        .advance              (advance),
        .config_loaded        (config_loaded),
        .stripe_width         (stripe_width),
        .frame_height         (frame_height),
        .column_low           (column_low),
        .column_high          (column_high),
        .upcoming_column_low  (upcoming_column_low),
        .costs_tdata          (costs_tdata),
        .costs_tvalid         (costs_tvalid),
        .costs_tready         (costs_tready),
        .costs_tlast          (costs_tlast),
        .costs_tuser          (costs_tuser),
        .window_ready         (window_ready),
        .vector_ready         (vector_ready),
        .vector_entry_bank    (vector_entry_bank),
        .space_ok             (space_ok),
        .pair_release         (pair_release),
        .upcoming_need_slot   (need_slot),
        .upcoming_frame_first (need_frame_first),
        .frame_start          (frame_start),
        .block_row_enter      (block_row_enter),
        .block_row_exit       (block_row_exit),
        .exit_bank            (exit_bank),
        .tile_start           (tile_start),
        .framing_event        (framing_event),
        .underrun_event       (underrun_event),
        .lookup_bank          (lookup_bank),
        .lookup_column        (lookup_column),
        .lookup_vector        (lookup_vector),
        .s0_valid             (s0_valid),
        .s0_costs             (s0_costs),
        .s0_tile_column       (s0_tile_column),
        .s0_tile_row          (s0_tile_row),
        .s0_beat              (s0_beat),
        .s0_top_slot          (s0_top_slot),
        .s0_vector            (s0_vector),
        .s0_pair_release      (s0_pair_release),
        .s0_frame_first       (s0_frame_first),
        .s0_row_last          (s0_row_last),
        .s0_tile_owned        (s0_tile_owned),
        .s0_first_owned       (s0_first_owned),
        .s0_last_owned        (s0_last_owned)
    );

    // valid bits and tags
    logic             valid_clk;
    logic             tag_clk;
    logic [RESULT:1]  valid_line;
    logic [1:0]       stream_tags [1:RESULT];
    logic [5:0]       packer_tags [1:KALMAN_OUT];
    logic             release_tags [1:CAPTURE-1];

    tdf_clock_gate u_valid_gate (
        .clk         (core_clk),
        .enable      (advance || core_rst),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    tdf_clock_gate u_tag_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (core_rst)
            valid_line <= '0;
        else
            valid_line <= {valid_line[RESULT-1:1], s0_valid};
    end

    always_ff @(posedge tag_clk) begin
        stream_tags[1] <= {s0_frame_first, s0_row_last};
        packer_tags[1] <= {s0_beat, s0_tile_owned, s0_first_owned, s0_last_owned};
        release_tags[1] <= s0_pair_release;
        for (int stage = 2; stage <= RESULT; stage++)
            stream_tags[stage] <= stream_tags[stage-1];
        for (int stage = 2; stage <= KALMAN_OUT; stage++)
            packer_tags[stage] <= packer_tags[stage-1];
        for (int stage = 2; stage < CAPTURE; stage++)
            release_tags[stage] <= release_tags[stage-1];
    end

    // motion vectors
    tdf_mv_chain u_mv_chain (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .scan_en              (scan_en),
        .config_loaded        (config_loaded),
        .stripe_offset        (chain_source[15:0]),
        .stripe_width         (chain_source[31:16]),
        .frame_width          (chain_source[47:32]),
        .frame_opening        (chain_frame_start),
        .mv_in_valid          (mv_in_valid),
        .mv_in_data           (mv_in_data),
        .mv_out_valid         (mv_out_valid),
        .mv_out_data          (mv_out_data),
        .upcoming_frame_first (need_frame_first),
        .block_row_enter      (block_row_enter),
        .entry_bank           (vector_entry_bank),
        .vector_ready         (vector_ready),
        .bank_release         (block_row_exit),
        .release_bank         (exit_bank),
        .lookup_bank          (lookup_bank),
        .lookup_column        (lookup_column),
        .lookup_vector        (lookup_vector),
        .clamped_event        (clamped_event),
        .overrun_event        (overrun_event)
    );

    // warp fetch, stages 1 to 3
    logic [7:0]  issue_address_even;
    logic [7:0]  issue_address_odd;
    logic [2:0]  issue_slots;
    logic [31:0] issue_select;
    logic [3:0]  interp_rx;
    logic [7:0]  interp_ry;
    logic [5:0]  interp_offset_x0;
    logic [5:0]  interp_offset_x1;
    logic [11:0] interp_offset_y0;
    logic [11:0] interp_offset_y1;

    tdf_warp u_warp (
        .clk                (core_clk),
        .advance            (advance),
        .scan_en            (scan_en),
        .column_low         (column_low),
        .column_high        (column_high),
        .frame_height       (frame_height),
        .tile_column        (s0_tile_column),
        .tile_row           (s0_tile_row),
        .beat               (s0_beat),
        .top_slot           (s0_top_slot),
        .vector             (s0_vector),
        .read_address_even  (issue_address_even),
        .read_address_odd   (issue_address_odd),
        .read_slots         (issue_slots),
        .record_select      (issue_select),
        .interp_rx          (interp_rx),
        .interp_ry          (interp_ry),
        .interp_offset_x0   (interp_offset_x0),
        .interp_offset_x1   (interp_offset_x1),
        .interp_offset_y0   (interp_offset_y0),
        .interp_offset_y1   (interp_offset_y1)
    );

    // prior window, read at stage 4 and captured into stage 5
    logic [255:0] records;

    assign pair_release = advance && valid_line[CAPTURE-1] && release_tags[CAPTURE-1];

    tdf_prior_store u_prior_store (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .scan_en              (scan_en),
        .advance              (advance),
        .config_loaded        (config_loaded),
        .stripe_width         (prefetch_stripe_width),
        .frame_height         (prefetch_frame_height),
        .prefetch_tdata       (prefetch_tdata),
        .prefetch_tvalid      (prefetch_tvalid),
        .prefetch_tready      (prefetch_tready),
        .prefetch_tuser       (prefetch_tuser),
        .prefetch_frame_start (prefetch_frame_start),
        .need_slot            (need_slot),
        .need_frame_first     (need_frame_first),
        .window_ready         (window_ready),
        .pair_release         (pair_release),
        .issue_valid          (valid_line[CAPTURE-2]),
        .issue_address_even   (issue_address_even),
        .issue_address_odd    (issue_address_odd),
        .issue_slots          (issue_slots),
        .issue_select         (issue_select),
        .read_valid           (valid_line[CAPTURE-1]),
        .records              (records)
    );

    // configuration at the estimate and kalman inputs follows the frame's first site
    logic [15:0] estimate_noise_meas;
    logic [15:0] kalman_noise_proc;

    always_ff @(posedge tag_clk) begin
        if (valid_line[FUSION_OUT-1] && stream_tags[FUSION_OUT-1][1])
            estimate_noise_meas <= noise_meas;
        if (valid_line[ESTIMATE_OUT-1] && stream_tags[ESTIMATE_OUT-1][1])
            kalman_noise_proc <= noise_proc;
    end

    // lanes
    logic [11:0] new_disparity [LANES];
    logic [15:0] new_variance [LANES];
    logic [7:0]  confidence [LANES];
    logic [11:0] result_disparity [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [63:0] fused;
        logic [11:0] meas_disparity;
        logic [15:0] meas_variance;
        logic [11:0] prior_disparity;
        logic [15:0] prior_variance;
        logic [11:0] prior_disparity_line [INTERP_OUT+1:ESTIMATE_OUT];
        logic [15:0] prior_variance_line [INTERP_OUT+1:ESTIMATE_OUT];
        logic [11:0] disparity_line [KALMAN_OUT+1:ISQRT_OUT];

        tdf_fusion u_fusion (
            .clk        (core_clk),
            .advance    (advance),
            .scan_en    (scan_en),
            .lane_costs (s0_costs[136*lane +: 136]),
            .fused      (fused)
        );

        tdf_estimate u_estimate (
            .clk        (core_clk),
            .advance    (advance),
            .scan_en    (scan_en),
            .fused      (fused),
            .noise_meas (estimate_noise_meas),
            .disparity  (meas_disparity),
            .variance   (meas_variance)
        );

        tdf_interp u_interp (
            .clk             (core_clk),
            .advance         (advance),
            .scan_en         (scan_en),
            .records         (records[128*lane +: 128]),
            .rx              (interp_rx),
            .ry              (interp_ry[4*lane +: 4]),
            .offset_x0       (interp_offset_x0),
            .offset_x1       (interp_offset_x1),
            .offset_y0       (interp_offset_y0[6*lane +: 6]),
            .offset_y1       (interp_offset_y1[6*lane +: 6]),
            .prior_disparity (prior_disparity),
            .prior_variance  (prior_variance)
        );

        always_ff @(posedge tag_clk) begin
            prior_disparity_line[INTERP_OUT+1] <= prior_disparity;
            prior_variance_line[INTERP_OUT+1] <= prior_variance;
            for (int stage = INTERP_OUT + 2; stage <= ESTIMATE_OUT; stage++) begin
                prior_disparity_line[stage] <= prior_disparity_line[stage-1];
                prior_variance_line[stage] <= prior_variance_line[stage-1];
            end
        end

        tdf_kalman u_kalman (
            .clk             (core_clk),
            .advance         (advance),
            .scan_en         (scan_en),
            .meas_disparity  (meas_disparity),
            .meas_variance   (meas_variance),
            .prior_disparity (prior_disparity_line[ESTIMATE_OUT]),
            .prior_variance  (prior_variance_line[ESTIMATE_OUT]),
            .noise_proc      (kalman_noise_proc),
            .new_disparity   (new_disparity[lane]),
            .new_variance    (new_variance[lane])
        );

        tdf_isqrt u_isqrt (
            .clk     (core_clk),
            .advance (advance),
            .scan_en (scan_en),
            .value   (new_variance[lane]),
            .root    (confidence[lane])
        );

        always_ff @(posedge tag_clk) begin
            disparity_line[KALMAN_OUT+1] <= new_disparity[lane];
            for (int stage = KALMAN_OUT + 2; stage <= ISQRT_OUT; stage++)
                disparity_line[stage] <= disparity_line[stage-1];
        end

        assign result_disparity[lane] = disparity_line[ISQRT_OUT];
    end

    // result format
    logic [20*LANES-1:0] result_data;

    always_ff @(posedge tag_clk) begin
        for (int lane = 0; lane < LANES; lane++)
            result_data[20*lane +: 20] <= {confidence[lane], result_disparity[lane]};
    end

    tdf_result_tx u_result_tx (
        .clk            (core_clk),
        .rst            (core_rst),
        .in_valid       (valid_line[RESULT]),
        .in_data        (result_data),
        .in_last        (stream_tags[RESULT][0]),
        .in_user        (stream_tags[RESULT][1]),
        .advance        (advance),
        .results_tvalid (results_tvalid),
        .results_tready (results_tready),
        .results_tdata  (results_tdata),
        .results_tlast  (results_tlast),
        .results_tuser  (results_tuser)
    );

    // tile packer and writeback
    tdf_packer u_packer (
        .clk                     (core_clk),
        .rst                     (core_rst),
        .advance                 (advance),
        .scan_en                 (scan_en),
        .in_valid                (valid_line[KALMAN_OUT]),
        .in_beat                 (packer_tags[KALMAN_OUT][5:3]),
        .in_tile_owned           (packer_tags[KALMAN_OUT][2]),
        .in_first_owned_of_frame (packer_tags[KALMAN_OUT][1]),
        .in_last_owned_of_row    (packer_tags[KALMAN_OUT][0]),
        .in_disparity            ({new_disparity[1], new_disparity[0]}),
        .in_variance             ({new_variance[1], new_variance[0]}),
        .entry_tile_start        (tile_start),
        .space_ok                (space_ok),
        .writeback_tvalid        (writeback_tvalid),
        .writeback_tready        (writeback_tready),
        .writeback_tdata         (writeback_tdata),
        .writeback_tlast         (writeback_tlast),
        .writeback_tuser         (writeback_tuser)
    );

    // status counters
    // the events are registered first, because some of them follow the cost and
    // chain inputs within the same cycle
    logic clamped_seen;
    logic overrun_seen;
    logic underrun_seen;
    logic framing_seen;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            clamped_seen <= 1'b0;
            overrun_seen <= 1'b0;
            underrun_seen <= 1'b0;
            framing_seen <= 1'b0;
        end else begin
            clamped_seen <= clamped_event;
            overrun_seen <= overrun_event;
            underrun_seen <= underrun_event;
            framing_seen <= framing_event;
        end
    end

    logic [15:0] clamped_count;
    logic [15:0] overrun_count;
    logic [15:0] underrun_count;
    logic [15:0] framing_count;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            clamped_count <= 16'd0;
            overrun_count <= 16'd0;
            underrun_count <= 16'd0;
            framing_count <= 16'd0;
        end else begin
            if (clamped_seen && (clamped_count != 16'hFFFF))
                clamped_count <= clamped_count + 16'd1;
            if (overrun_seen && (overrun_count != 16'hFFFF))
                overrun_count <= overrun_count + 16'd1;
            if (underrun_seen && (underrun_count != 16'hFFFF))
                underrun_count <= underrun_count + 16'd1;
            if (framing_seen && (framing_count != 16'hFFFF))
                framing_count <= framing_count + 16'd1;
        end
    end

    assign status_values = {framing_count, underrun_count, overrun_count, clamped_count};

endmodule
