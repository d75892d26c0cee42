module tdf_kalman (
    input  logic        clk,
    input  logic        advance,
    input  logic        scan_en,
    input  logic [11:0] meas_disparity,
    input  logic [15:0] meas_variance,
    input  logic [11:0] prior_disparity,
    input  logic [15:0] prior_variance,
    input  logic [15:0] noise_proc,
    output logic [11:0] new_disparity,
    output logic [15:0] new_variance
);

    localparam int LATENCY = 10;
    localparam int GAIN_BITS = 12;
    localparam int GAIN_DELAY = GAIN_BITS / 2;

    logic gated_clk;

    tdf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // predicted variance and innovation
    logic [16:0] predicted_sum;
    logic [15:0] predicted_variance;
    logic [15:0] predicted_meas_variance;
    logic        predicted_meas_exact;
    logic [12:0] predicted_innovation;
    logic [11:0] predicted_disparity;

    assign predicted_sum = {1'b0, prior_variance} + {1'b0, noise_proc};

    always_ff @(posedge gated_clk) begin
        predicted_variance <= predicted_sum[16] ? 16'hffff : predicted_sum[15:0];
        predicted_meas_variance <= meas_variance;
        predicted_meas_exact <= meas_variance == '0;
        predicted_innovation <= {meas_disparity[11], meas_disparity} - {prior_disparity[11], prior_disparity};
        predicted_disparity <= prior_disparity;
    end

    // gain divider operands
    // An exact measurement (R = 0) divides 0 or 4,095 by one, so the gain needs no
    // correction at the divider output.
    logic [27:0] gain_dividend;
    logic [16:0] gain_divisor;
    logic        predicted_zero;

    assign predicted_zero = predicted_variance == '0;

    always_ff @(posedge gated_clk) begin
        if (predicted_meas_exact) begin
            gain_dividend <= {16'd0, {12{!predicted_zero}}};
            gain_divisor <= 17'd1;
        end else begin
            gain_dividend <= {predicted_variance, 12'd0};
            gain_divisor <= {1'b0, predicted_variance} + {1'b0, predicted_meas_variance};
        end
    end

    logic [GAIN_BITS-1:0] gain;

    tdf_divider #(
        .DIVIDEND_WIDTH (28),
        .DIVISOR_WIDTH  (17),
        .QUOTIENT_WIDTH (GAIN_BITS)
    ) u_gain_divider (
        .clk      (clk),
        .advance  (advance),
        .scan_en  (scan_en),
        .dividend (gain_dividend),
        .divisor  (gain_divisor),
        .quotient (gain)
    );

    // operands waiting for the gain
    logic [GAIN_DELAY:0][15:0] variance_delay;
    logic [GAIN_DELAY:0][12:0] innovation_delay;
    logic [GAIN_DELAY:0][11:0] disparity_delay;

    always_ff @(posedge gated_clk) begin
        variance_delay <= {variance_delay[GAIN_DELAY-1:0], predicted_variance};
        innovation_delay <= {innovation_delay[GAIN_DELAY-1:0], predicted_innovation};
        disparity_delay <= {disparity_delay[GAIN_DELAY-1:0], predicted_disparity};
    end

    // gain products
    // Each product is split in two halves that are summed with the update terms, so that
    // the carry chains of the products fall into the last stage.
    logic signed [18:0] update_innovation_high;
    logic signed [18:0] update_innovation_low;
    logic               update_innovation_negative;
    logic [19:0]        update_variance_high;
    logic [19:0]        update_variance_low;
    logic [15:0]        update_prior_variance;
    logic [11:0]        update_prior_disparity;

    always_ff @(posedge gated_clk) begin
        update_innovation_high <= signed'(innovation_delay[GAIN_DELAY]) * signed'({1'b0, gain[11:6]});
        update_innovation_low <= signed'(innovation_delay[GAIN_DELAY]) * signed'({1'b0, gain[5:0]});
        update_innovation_negative <= innovation_delay[GAIN_DELAY][12] && gain != '0;
        update_variance_high <= {8'd0, gain} * {12'd0, variance_delay[GAIN_DELAY][15:8]};
        update_variance_low <= {8'd0, gain} * {12'd0, variance_delay[GAIN_DELAY][7:0]};
        update_prior_variance <= variance_delay[GAIN_DELAY];
        update_prior_disparity <= disparity_delay[GAIN_DELAY];
    end

    // new disparity and variance
    // The rounding of K (z - x) / 4096 is folded into the sum with x, as in the plane evaluation.
    logic [25:0] disparity_sum;
    logic [27:0] variance_sum;

    assign disparity_sum = {{2{update_prior_disparity[11]}}, update_prior_disparity, 12'd2048}
                         + {update_innovation_high[18], update_innovation_high, 6'd0} + 26'(update_innovation_low)
                         - {25'd0, update_innovation_negative};
    assign variance_sum = {update_prior_variance, 12'd2048} - {update_variance_high, 8'd0}
                        - {8'd0, update_variance_low};

    always_ff @(posedge gated_clk) begin
        if (disparity_sum[25:23] == 3'b000 || disparity_sum[25:23] == 3'b111)
            new_disparity <= disparity_sum[23:12];
        else
            new_disparity <= {disparity_sum[25], {11{!disparity_sum[25]}}};
        new_variance <= variance_sum[27:12];
    end

endmodule
