module tdf_cost_rx (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         advance,
    input  logic         config_loaded,
    input  logic [15:0]  stripe_width,
    input  logic [15:0]  frame_height,
    input  logic [6:0]   column_low,
    input  logic [6:0]   column_high,
    input  logic [6:0]   upcoming_column_low,

    input  logic [271:0] costs_tdata,
    input  logic         costs_tvalid,
    output logic         costs_tready,
    input  logic         costs_tlast,
    input  logic         costs_tuser,

    input  logic         window_ready,
    input  logic         vector_ready,
    input  logic         vector_entry_bank,
    input  logic         space_ok,
    input  logic         pair_release,
    output logic [1:0]   upcoming_need_slot,
    output logic         upcoming_frame_first,

    output logic         frame_start,
    output logic         block_row_enter,
    output logic         block_row_exit,
    output logic         exit_bank,
    output logic         tile_start,
    output logic         framing_event,
    output logic         underrun_event,

    output logic         lookup_bank,
    output logic [6:0]   lookup_column,
    input  logic [20:0]  lookup_vector,

    output logic         s0_valid,
    output logic [271:0] s0_costs,
    output logic [8:0]   s0_tile_column,
    output logic [10:0]  s0_tile_row,
    output logic [2:0]   s0_beat,
    output logic [1:0]   s0_top_slot,
    output logic [20:0]  s0_vector,
    output logic         s0_pair_release,
    output logic         s0_frame_first,
    output logic         s0_row_last,
    output logic         s0_tile_owned,
    output logic         s0_first_owned,
    output logic         s0_last_owned
);

    localparam int TAG_WIDTH = 52;

    function automatic logic [1:0] next_slot(input logic [1:0] slot);
        return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    endfunction

    // frame geometry
    logic [8:0]  column_last;
    logic [10:0] row_last;
    logic [8:0]  owned_last;

    assign column_last = stripe_width[10:2] - 9'd1;
    assign row_last = frame_height[12:2] - 11'd1;
    assign owned_last = stripe_width[10:2] - 9'd9;

    // position of the next beat
    logic [2:0]  beat;
    logic [8:0]  tile_column;
    logic [10:0] tile_row;

    logic at_row_first;
    logic at_frame_first;
    logic at_block_first;
    logic at_column_last;
    logic at_row_end;
    logic next_row_first;
    logic next_block_first;

    assign at_row_first = (beat == 3'd0) && (tile_column == 9'd0);
    assign at_frame_first = at_row_first && (tile_row == 11'd0);
    assign at_block_first = at_row_first && (tile_row[1:0] == 2'd0);
    assign at_column_last = (tile_column == column_last);
    assign at_row_end = (beat == 3'd7) && at_column_last;
    assign next_row_first = at_row_end;
    assign next_block_first = at_row_end && (tile_row[1:0] == 2'd3);

    // entry rules
    logic discarding;
    logic skid_valid;
    logic handshake;
    logic keep;
    logic gate_now;
    logic gate_after;

    assign handshake = costs_tvalid && costs_tready;
    assign keep = handshake && (!discarding || costs_tuser);

    assign gate_now = space_ok && (!at_row_first || (window_ready && (!at_block_first || vector_ready)));
    assign gate_after = space_ok && (!next_row_first || (window_ready && (!next_block_first || vector_ready)));

    assign frame_start = keep && at_frame_first;
    assign block_row_enter = keep && at_block_first;
    assign block_row_exit = keep && next_block_first;
    assign tile_start = keep && (beat == 3'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            beat <= 3'd0;
            tile_column <= 9'd0;
            tile_row <= 11'd0;
        end else if (keep) begin
            beat <= beat + 3'd1;
            if (beat == 3'd7) begin
                tile_column <= at_column_last ? 9'd0 : tile_column + 9'd1;
                if (at_column_last)
                    tile_row <= (tile_row == row_last) ? 11'd0 : tile_row + 11'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            discarding <= 1'b1;
        else if (keep)
            discarding <= 1'b0;
    end

    // pair slots of the upcoming tile row
    logic [1:0] row_top_slot;
    logic [1:0] upcoming_top_slot;
    logic [1:0] following_top_slot;

    assign following_top_slot = (!tile_row[0] && (tile_row != 11'd0)) ? next_slot(upcoming_top_slot) : upcoming_top_slot;

    always_ff @(posedge clk) begin
        if (rst) begin
            row_top_slot <= 2'd0;
            upcoming_top_slot <= 2'd0;
            upcoming_need_slot <= 2'd0;
            upcoming_frame_first <= 1'b1;
        end else if (keep && at_row_first) begin
            row_top_slot <= upcoming_top_slot;
            if (tile_row == row_last) begin
                upcoming_top_slot <= next_slot(upcoming_top_slot);
                upcoming_need_slot <= next_slot(upcoming_top_slot);
                upcoming_frame_first <= 1'b1;
            end else begin
                upcoming_top_slot <= following_top_slot;
                upcoming_need_slot <= (tile_row + 11'd1 == row_last) ? following_top_slot : next_slot(following_top_slot);
                upcoming_frame_first <= 1'b0;
            end
        end
    end

    logic row_vector_bank;

    always_ff @(posedge clk) begin
        if (rst)
            row_vector_bank <= 1'b0;
        else if (block_row_enter)
            row_vector_bank <= vector_entry_bank;
    end

    assign exit_bank = row_vector_bank;

    // motion vector of the beat
    // the vector is read at the handshake and travels with the beat, because the bank can be
    // released and refilled while the beat still waits in the skid or receive register
    logic [6:0] block_column;

    assign block_column = tile_column[8:2];
    assign lookup_bank = at_block_first ? vector_entry_bank : row_vector_bank;

    always_comb begin
        if (at_frame_first)
            lookup_column = upcoming_column_low;
        else if (block_column < column_low)
            lookup_column = column_low;
        else if (block_column > column_high)
            lookup_column = column_high;
        else
            lookup_column = block_column;
    end

    // beat tags
    logic [TAG_WIDTH-1:0] entry_tags;

    assign entry_tags = {
        tile_column,
        tile_row,
        beat,
        at_row_first ? upcoming_top_slot : row_top_slot,
        lookup_vector,
        at_row_end && ((!tile_row[0] && (tile_row != 11'd0)) || (tile_row == row_last)),
        at_frame_first,
        at_row_end,
        (tile_column >= 9'd8) && (tile_column <= owned_last),
        (tile_row == 11'd0) && (tile_column == 9'd8),
        tile_column == owned_last
    };

    // receive register and skid
    // costs_tready is a register and cannot follow the advance of its own cycle, so a beat
    // accepted while the pipeline is frozen waits in the skid register.
    logic                 s0_load;
    logic                 skid_load;
    logic [271:0]         skid_costs;
    logic [TAG_WIDTH-1:0] skid_tags;
    logic [TAG_WIDTH-1:0] s0_tags;
    logic                 s0_clk;
    logic                 skid_clk;

    assign s0_load = !s0_valid || advance;
    assign skid_load = !s0_load && !skid_valid;

    tdf_clock_gate u_s0_gate (
        .clk         (clk),
        .enable      (s0_load),
        .test_enable (scan_en),
        .gated_clk   (s0_clk)
    );

    tdf_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_costs <= costs_tdata;
        skid_tags <= entry_tags;
    end

    always_ff @(posedge s0_clk) begin
        s0_costs <= skid_valid ? skid_costs : costs_tdata;
        s0_tags <= skid_valid ? skid_tags : entry_tags;
    end

    logic s0_valid_next;
    logic skid_valid_next;

    assign s0_valid_next = s0_load ? (skid_valid || keep) : 1'b1;
    assign skid_valid_next = !s0_load && (skid_valid || keep);

    always_ff @(posedge clk) begin
        if (rst) begin
            s0_valid <= 1'b0;
            skid_valid <= 1'b0;
            costs_tready <= 1'b0;
        end else begin
            s0_valid <= s0_valid_next;
            skid_valid <= skid_valid_next;
            costs_tready <= config_loaded && !skid_valid_next && (keep ? gate_after : gate_now);
        end
    end

    assign {
        s0_tile_column,
        s0_tile_row,
        s0_beat,
        s0_top_slot,
        s0_vector,
        s0_pair_release,
        s0_frame_first,
        s0_row_last,
        s0_tile_owned,
        s0_first_owned,
        s0_last_owned
    } = s0_tags;

    // status events
    // the first beat of a frame also waits for the release of the previous frame's last pair,
    // which is no underrun, so the count pauses until that release has reached window_ready
    logic releasing;
    logic release_settling;
    logic underrun_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            releasing <= 1'b0;
            release_settling <= 1'b0;
        end else begin
            if (keep && at_row_end && (tile_row == row_last))
                releasing <= 1'b1;
            else if (pair_release)
                releasing <= 1'b0;
            release_settling <= releasing;
        end
    end

    assign underrun_event = costs_tvalid && at_row_first && !window_ready && !releasing && !release_settling
                            && !underrun_seen && !discarding && config_loaded;
    assign framing_event = keep && ((costs_tuser != at_frame_first) || (costs_tlast != at_row_end));

    always_ff @(posedge clk) begin
        if (rst)
            underrun_seen <= 1'b0;
        else if (keep && at_row_first)
            underrun_seen <= 1'b0;
        else if (underrun_event)
            underrun_seen <= 1'b1;
    end

endmodule
