module tdf_packer (
    input  logic        clk,
    input  logic        rst,
    input  logic        advance,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [2:0]  in_beat,
    input  logic        in_tile_owned,
    input  logic        in_first_owned_of_frame,
    input  logic        in_last_owned_of_row,
    input  logic [23:0] in_disparity,
    input  logic [31:0] in_variance,
    input  logic        entry_tile_start,
    output logic        space_ok,
    output logic        writeback_tvalid,
    input  logic        writeback_tready,
    output logic [63:0] writeback_tdata,
    output logic        writeback_tlast,
    output logic        writeback_tuser
);

    // every tile reserves one record from its entry until the record leaves or is dropped.
    // ten records cover the tiles that a path of up to 40 cycles from entry to this input
    // keeps in flight, so with writeback_tready high space_ok never falls. At the limit
    // one reserving tile is still held at the entry and one record waits for its pair,
    // so the buffer never holds more than four beats.
    localparam int DEPTH = 4;
    localparam int CAPACITY = 2 * DEPTH + 2;

    logic stage_clk;
    logic sum_clk;
    logic beat_valid;

    tdf_clock_gate u_stage_clock_gate (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
    );

    tdf_clock_gate u_sum_clock_gate (
        .clk        (clk),
        .enable     (advance && beat_valid),
        .test_enable(scan_en),
        .gated_clk  (sum_clk)
    );

    // beat terms
    logic signed [11:0] disparity_upper;
    logic signed [11:0] disparity_lower;
    logic signed [12:0] pair_sum;
    logic signed [14:0] pair_triple;
    logic [1:0]         column;
    logic               lower_rows;

    assign disparity_upper = in_disparity[11:0];
    assign disparity_lower = in_disparity[23:12];
    assign pair_sum = 13'(disparity_upper) + 13'(disparity_lower);
    assign pair_triple = (15'(pair_sum) <<< 1) + 15'(pair_sum);
    assign column = in_beat[1:0];
    assign lower_rows = in_beat[2];

    logic signed [12:0] beat_sum;
    logic signed [14:0] column_moment;
    logic               column_negative;
    logic signed [14:0] row_moment;
    logic               row_negative;
    logic [16:0]        beat_variance;
    logic               beat_first;
    logic               beat_last;
    logic               beat_owned;
    logic               beat_first_owned;
    logic               beat_last_owned;

    // hx is -3, -1, 1, 3 by column, and hy is -3, -1 for the upper rows and 1, 3 below
    always_ff @(posedge stage_clk) begin
        beat_sum <= pair_sum;
        column_moment <= (column == 2'd0 || column == 2'd3) ? pair_triple : 15'(pair_sum);
        column_negative <= !column[1];
        row_moment <= 15'(pair_sum) + (15'(lower_rows ? disparity_lower : disparity_upper) <<< 1);
        row_negative <= !lower_rows;
        beat_variance <= 17'(in_variance[15:0]) + 17'(in_variance[31:16]);
        beat_first <= in_beat == 3'd0;
        beat_last <= in_beat == 3'd7;
        beat_owned <= in_tile_owned;
        beat_first_owned <= in_first_owned_of_frame;
        beat_last_owned <= in_last_owned_of_row;
    end

    // tile sums
    logic signed [15:0] sum_disparity;
    logic signed [17:0] sum_column;
    logic signed [17:0] sum_row;
    logic [19:0]        sum_variance;
    logic               sum_owned;
    logic               sum_first_owned;
    logic               sum_last_owned;
    logic signed [15:0] base_disparity;
    logic signed [17:0] base_column;
    logic signed [17:0] base_row;
    logic [19:0]        base_variance;

    assign base_disparity = beat_first ? 16'sd0 : sum_disparity;
    assign base_column = beat_first ? 18'sd0 : sum_column;
    assign base_row = beat_first ? 18'sd0 : sum_row;
    assign base_variance = beat_first ? 20'd0 : sum_variance;

    always_ff @(posedge sum_clk) begin
        sum_disparity <= base_disparity + 16'(beat_sum);
        sum_column <= column_negative ? base_column - 18'(column_moment) : base_column + 18'(column_moment);
        sum_row <= row_negative ? base_row - 18'(row_moment) : base_row + 18'(row_moment);
        sum_variance <= base_variance + 20'(beat_variance);
        sum_owned <= beat_owned;
        sum_first_owned <= beat_first_owned;
        sum_last_owned <= beat_last_owned;
    end

    // centre, clamped moments and mean variance
    logic signed [16:0] centre_rounded;
    logic signed [9:0]  column_clamped;
    logic signed [9:0]  row_clamped;
    logic [15:0]        variance_mean;

    assign centre_rounded = 17'(sum_disparity) + (sum_disparity < 0 ? 17'sd7 : 17'sd8);
    assign variance_mean = 16'((sum_variance + 20'd8) >> 4);

    // a moment beyond the 10-bit range saturates its gradient anyway
    always_comb begin
        if (sum_column > 18'sd511)
            column_clamped = 10'sd511;
        else if (sum_column < -18'sd512)
            column_clamped = -10'sd512;
        else
            column_clamped = 10'(sum_column);
        if (sum_row > 18'sd511)
            row_clamped = 10'sd511;
        else if (sum_row < -18'sd512)
            row_clamped = -10'sd512;
        else
            row_clamped = 10'(sum_row);
    end

    logic signed [11:0] fit_centre;
    logic signed [9:0]  fit_column;
    logic signed [9:0]  fit_row;
    logic [15:0]        fit_variance;
    logic               fit_owned;
    logic               fit_first_owned;
    logic               fit_last_owned;

    always_ff @(posedge stage_clk) begin
        fit_centre <= 12'(centre_rounded >>> 4);
        fit_column <= column_clamped;
        fit_row <= row_clamped;
        fit_variance <= variance_mean;
        fit_owned <= sum_owned;
        fit_first_owned <= sum_first_owned;
        fit_last_owned <= sum_last_owned;
    end

    // gradient products and variance leading one
    logic [3:0] leading_exponent;
    logic [3:0] leading_mantissa;
    logic       leading_round;

    always_comb begin
        leading_exponent = {3'd0, fit_variance[4]};
        leading_mantissa = fit_variance[3:0];
        leading_round = 1'b0;
        for (int k = 5; k < 16; k++) begin
            if (fit_variance[k]) begin
                leading_exponent = 4'(k - 3);
                leading_mantissa = fit_variance[k-1 -: 4];
                leading_round = fit_variance[k-5];
            end
        end
    end

    logic signed [11:0] scaled_centre;
    logic signed [17:0] column_product;
    logic signed [17:0] row_product;
    logic [3:0]         scaled_exponent;
    logic [3:0]         scaled_mantissa;
    logic               scaled_round;
    logic               scaled_owned;
    logic               scaled_first_owned;
    logic               scaled_last_owned;

    always_ff @(posedge stage_clk) begin
        scaled_centre <= fit_centre;
        column_product <= 18'(fit_column) * 18'sd205;
        row_product <= 18'(fit_row) * 18'sd205;
        scaled_exponent <= leading_exponent;
        scaled_mantissa <= leading_mantissa;
        scaled_round <= leading_round;
        scaled_owned <= fit_owned;
        scaled_first_owned <= fit_first_owned;
        scaled_last_owned <= fit_last_owned;
    end

    // gradient rounding and saturation, mantissa rounding
    logic signed [17:0] column_rounded;
    logic signed [17:0] row_rounded;
    logic signed [6:0]  column_quotient;
    logic signed [6:0]  row_quotient;
    logic [5:0]         gradient_x;
    logic [5:0]         gradient_y;
    logic [4:0]         mantissa_sum;
    logic [3:0]         stored_exponent;
    logic [3:0]         stored_mantissa;

    // within the clamp 205 times a moment is never an odd multiple of 1024, so no product
    // sits on a tie and one offset rounds both signs
    assign column_rounded = column_product + 18'sd1024;
    assign row_rounded = row_product + 18'sd1024;
    assign column_quotient = 7'(column_rounded >>> 11);
    assign row_quotient = 7'(row_rounded >>> 11);
    assign gradient_x = column_quotient > 7'sd31 ? 6'sd31 : column_quotient < -7'sd32 ? -6'sd32 : 6'(column_quotient);
    assign gradient_y = row_quotient > 7'sd31 ? 6'sd31 : row_quotient < -7'sd32 ? -6'sd32 : 6'(row_quotient);

    // a mantissa that rounds up to 16 moves to the next exponent, and exponent 12 becomes 13
    assign mantissa_sum = {1'b0, scaled_mantissa} + {4'd0, scaled_round};
    assign stored_exponent = mantissa_sum[4] ? scaled_exponent + 4'd1 : scaled_exponent;
    assign stored_mantissa = mantissa_sum[4] ? 4'd0 : mantissa_sum[3:0];

    logic [31:0] record;
    logic        record_owned;
    logic        record_first_owned;
    logic        record_last_owned;

    always_ff @(posedge stage_clk) begin
        record <= {stored_exponent, stored_mantissa, gradient_y, gradient_x, scaled_centre};
        record_owned <= scaled_owned;
        record_first_owned <= scaled_first_owned;
        record_last_owned <= scaled_last_owned;
    end

    // stage valid bits
    logic tile_done;
    logic fit_done;
    logic scaled_done;
    logic record_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            tile_done <= 1'b0;
            fit_done <= 1'b0;
            scaled_done <= 1'b0;
            record_valid <= 1'b0;
        end else if (advance) begin
            beat_valid <= in_valid;
            tile_done <= beat_valid && beat_last;
            fit_done <= tile_done;
            scaled_done <= fit_done;
            record_valid <= scaled_done;
        end
    end

    // pairing of even and odd tile records
    logic        retire;
    logic        pair_held;
    logic [31:0] held_record;
    logic        held_first_owned;
    logic        push;
    logic [65:0] push_entry;

    assign retire = advance && record_valid;
    assign push = retire && record_owned && pair_held;
    assign push_entry = {held_first_owned, record_last_owned, record, held_record};

    always_ff @(posedge clk) begin
        if (rst)
            pair_held <= 1'b0;
        else if (retire && record_owned)
            pair_held <= !pair_held;
    end

    always_ff @(posedge clk) begin
        if (retire && record_owned && !pair_held) begin
            held_record <= record;
            held_first_owned <= record_first_owned;
        end
    end

    // writeback buffer, entry 0 at the port
    logic [DEPTH-1:0] filled;
    logic [DEPTH-1:0] filled_after_pop;
    logic [DEPTH-1:0] write_slot;
    logic [63:0]      entries [DEPTH];
    logic             pop;

    assign pop = filled[0] && writeback_tready;
    assign filled_after_pop = pop ? filled >> 1 : filled;
    assign write_slot = ~filled_after_pop & {filled_after_pop[DEPTH-2:0], 1'b1};

    always_ff @(posedge clk) begin
        if (rst)
            filled <= '0;
        else if (push)
            filled <= {filled_after_pop[DEPTH-2:0], 1'b1};
        else
            filled <= filled_after_pop;
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH - 1; i++) begin
            if (push && write_slot[i])
                entries[i] <= push_entry[63:0];
            else if (pop)
                entries[i] <= entries[i+1];
        end
        if (push && write_slot[DEPTH-1])
            entries[DEPTH-1] <= push_entry[63:0];
    end

    // markers of the entries
    // They are kept apart from the data, reset, and 0 in every empty entry, so that
    // the port markers read 0 while no beat is offered and leave straight from a flop.
    logic [1:0] markers [DEPTH];

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < DEPTH; i++)
                markers[i] <= 2'b00;
        end else begin
            for (int i = 0; i < DEPTH - 1; i++) begin
                if (push && write_slot[i])
                    markers[i] <= push_entry[65:64];
                else if (pop)
                    markers[i] <= markers[i+1];
            end
            if (push && write_slot[DEPTH-1])
                markers[DEPTH-1] <= push_entry[65:64];
            else if (pop)
                markers[DEPTH-1] <= 2'b00;
        end
    end

    assign writeback_tvalid = filled[0];
    assign writeback_tuser = markers[0][1];
    assign writeback_tlast = markers[0][0];
    assign writeback_tdata = entries[0];

    // reserved records
    // The four outcomes of a tile's entry and a pop are formed ahead from the
    // registers, so that entry_tile_start and writeback_tready, both late inputs,
    // only select. The keep attributes stop synthesis from sharing the sums and
    // comparisons, which put the late inputs at the head of a carry chain.
    logic [4:0] committed;
    (* keep *) logic [4:0] committed_held;
    (* keep *) logic [4:0] committed_entered;
    (* keep *) logic [4:0] committed_popped;
    (* keep *) logic [4:0] committed_entered_popped;
    (* keep *) logic [3:0] space_after;

    assign committed_held = committed - {4'd0, retire && !record_owned};
    assign committed_entered = committed_held + 5'd1;
    assign committed_popped = committed_held - 5'd2;
    assign committed_entered_popped = committed_held - 5'd1;
    assign space_after = {committed_entered_popped < 5'(CAPACITY),
                          committed_popped < 5'(CAPACITY),
                          committed_entered < 5'(CAPACITY),
                          committed_held < 5'(CAPACITY)};

    always_ff @(posedge clk) begin
        if (rst) begin
            committed <= 5'd0;
            space_ok <= 1'b0;
        end else begin
            case ({pop, entry_tile_start})
                2'b00: committed <= committed_held;
                2'b01: committed <= committed_entered;
                2'b10: committed <= committed_popped;
                default: committed <= committed_entered_popped;
            endcase
            space_ok <= space_after[{pop, entry_tile_start}];
        end
    end

    // The check starts once reset has acted: before that the state is whatever the
    // registers started with (the sign-off's gate-level runs start them all at 1).
    // The initial value holds in simulation only, and synthesis, which ignores
    // assertions, drops the unread flop.
    bit reset_seen = 1'b0;
    always_ff @(posedge clk) if (rst) reset_seen <= 1'b1;

    overflow: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(push && filled_after_pop[DEPTH-1]));

endmodule
