module tdf_estimate (
    input  logic        clk,
    input  logic        advance,
    input  logic        scan_en,
    input  logic [63:0] fused,
    input  logic [15:0] noise_meas,
    output logic [11:0] disparity,
    output logic [15:0] variance
);

    localparam int LATENCY = 12;
    localparam int OFFSET_BITS = 4;
    localparam int VARIANCE_BITS = 16;
    localparam int OFFSET_DELAY = (VARIANCE_BITS - OFFSET_BITS) / 2;

    // bit of the comparison of candidates low < high in the packed pair list
    function automatic int pair_index(int low, int high);
        return low * (15 - low) / 2 + high - low - 1;
    endfunction

    logic gated_clk;

    tdf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // pairwise comparison
    logic [7:0][7:0] compare_cost;
    logic [27:0]     compare_lower_wins;
    logic [15:0]     compare_noise;

    always_ff @(posedge gated_clk) begin
        compare_cost <= fused;
        compare_noise <= noise_meas;
        for (int low = 0; low < 7; low++)
            for (int high = low + 1; high < 8; high++)
                compare_lower_wins[pair_index(low, high)] <= (fused[8*low +: 8] <= fused[8*high +: 8]);
    end

    // minimum and its neighbours
    logic [7:0] is_minimum;
    logic [7:0] centre;
    logic [7:0] below;
    logic [7:0] above;
    logic [2:0] minimum_index;

    always_comb begin
        for (int candidate = 0; candidate < 8; candidate++) begin
            is_minimum[candidate] = 1'b1;
            for (int other = 0; other < candidate; other++)
                is_minimum[candidate] &= !compare_lower_wins[pair_index(other, candidate)];
            for (int other = candidate + 1; other < 8; other++)
                is_minimum[candidate] &= compare_lower_wins[pair_index(candidate, other)];
        end

        centre = '0;
        below = '0;
        above = '0;
        minimum_index = '0;
        for (int candidate = 0; candidate < 8; candidate++) begin
            centre |= {8{is_minimum[candidate]}} & compare_cost[candidate];
            below |= {8{is_minimum[candidate]}} & compare_cost[candidate == 0 ? 1 : candidate - 1];
            above |= {8{is_minimum[candidate]}} & compare_cost[candidate == 7 ? 6 : candidate + 1];
            minimum_index |= {3{is_minimum[candidate]}} & 3'(candidate);
        end
    end

    // parabola terms
    logic [8:0]  fit_curvature;
    logic [7:0]  fit_slope_magnitude;
    logic        fit_slope_negative;
    logic [2:0]  fit_index;
    logic [15:0] fit_noise;

    always_ff @(posedge gated_clk) begin
        fit_curvature <= {1'b0, below} + {1'b0, above} - {centre, 1'b0};
        fit_slope_magnitude <= below < above ? above - below : below - above;
        fit_slope_negative <= below < above;
        fit_index <= minimum_index;
        fit_noise <= compare_noise;
    end

    // divider operands
    // A flat cost curve divides by one, with dividends that give an offset of 0 and a variance
    // of 65,535 without a correction at the output.
    logic        flat;
    logic [12:0] offset_dividend;
    logic [17:0] variance_dividend;
    logic [9:0]  divisor;

    assign flat = fit_curvature == '0;

    always_ff @(posedge gated_clk) begin
        offset_dividend <= {1'b0, fit_slope_magnitude, 4'd0} + {4'd0, fit_curvature};
        variance_dividend <= flat ? 18'd65535 : {1'b0, fit_noise, 1'b0} + {9'd0, fit_curvature};
        divisor <= {fit_curvature, flat};
    end

    logic [OFFSET_BITS-1:0]   offset_quotient;
    logic [VARIANCE_BITS-1:0] variance_quotient;

    tdf_divider #(
        .DIVIDEND_WIDTH (13),
        .DIVISOR_WIDTH  (10),
        .QUOTIENT_WIDTH (OFFSET_BITS)
    ) u_offset_divider (
        .clk      (clk),
        .advance  (advance),
        .scan_en  (scan_en),
        .dividend (offset_dividend),
        .divisor  (divisor),
        .quotient (offset_quotient)
    );

    tdf_divider #(
        .DIVIDEND_WIDTH (18),
        .DIVISOR_WIDTH  (10),
        .QUOTIENT_WIDTH (VARIANCE_BITS)
    ) u_variance_divider (
        .clk      (clk),
        .advance  (advance),
        .scan_en  (scan_en),
        .dividend (variance_dividend),
        .divisor  (divisor),
        .quotient (variance_quotient)
    );

    // align the offset with the variance
    logic [8:0][3:0]                        position_delay;
    logic [OFFSET_DELAY-1:0][OFFSET_BITS-1:0] offset_delay;

    always_ff @(posedge gated_clk) begin
        position_delay <= {position_delay[7:0], fit_slope_negative, fit_index};
        offset_delay <= {offset_delay[OFFSET_DELAY-2:0], offset_quotient};
    end

    // measurement format
    logic        format_negative;
    logic [2:0]  format_index;
    logic [11:0] format_base;
    logic [11:0] format_offset;

    assign {format_negative, format_index} = position_delay[8];
    assign format_base = {{6{~format_index[2]}}, format_index[1:0], 4'd0};
    assign format_offset = {8'd0, offset_delay[OFFSET_DELAY-1]} ^ {12{format_negative}};

    always_ff @(posedge gated_clk) begin
        disparity <= format_base + format_offset + 12'(format_negative);
        variance <= variance_quotient;
    end

endmodule
