module tdf_interp (
    input  logic              clk,
    input  logic              advance,
    input  logic              scan_en,
    input  logic [127:0]      records,
    input  logic [3:0]        rx,
    input  logic [3:0]        ry,
    input  logic signed [5:0] offset_x0,
    input  logic signed [5:0] offset_x1,
    input  logic signed [5:0] offset_y0,
    input  logic signed [5:0] offset_y1,
    output logic [11:0]       prior_disparity,
    output logic [15:0]       prior_variance
);

    localparam int LATENCY = 4;

    function automatic logic [15:0] decode_variance(logic [7:0] stored);
        logic [3:0]  exponent;
        logic [3:0]  mantissa;
        logic [16:0] shifted;

        exponent = stored[7:4];
        mantissa = stored[3:0];
        shifted = {12'd0, 1'b1, mantissa} << exponent;

        if (exponent == 4'd0)
            return {12'd0, mantissa};
        else if (exponent >= 4'd13)
            return 16'hffff;
        else
            return shifted[16:1];
    endfunction

    logic gated_clk;

    tdf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // tile order p00, p10, p01, p11
    logic [3:0][31:0]  record;
    logic signed [5:0] offset_x [4];
    logic signed [5:0] offset_y [4];
    logic [4:0]        rx_rest;
    logic [4:0]        ry_rest;
    logic [8:0]        weight [4];

    assign record = records;
    assign offset_x = '{offset_x0, offset_x1, offset_x0, offset_x1};
    assign offset_y = '{offset_y0, offset_y0, offset_y1, offset_y1};
    assign rx_rest = 5'd16 - {1'b0, rx};
    assign ry_rest = 5'd16 - {1'b0, ry};
    assign weight[0] = {4'd0, rx_rest} * {4'd0, ry_rest};
    assign weight[1] = {5'd0, rx} * {4'd0, ry_rest};
    assign weight[2] = {4'd0, rx_rest} * {5'd0, ry};
    assign weight[3] = {5'd0, rx} * {5'd0, ry};

    // plane slopes, decoded variances and weights
    logic signed [11:0] slope_x [4];
    logic signed [11:0] slope_y [4];
    logic [11:0]        slope_centre [4];
    logic [15:0]        slope_variance [4];
    logic [8:0]         slope_weight [4];

    always_ff @(posedge gated_clk) begin
        for (int tile = 0; tile < 4; tile++) begin
            slope_x[tile] <= signed'(record[tile][17:12]) * offset_x[tile];
            slope_y[tile] <= signed'(record[tile][23:18]) * offset_y[tile];
            slope_centre[tile] <= record[tile][11:0];
            slope_variance[tile] <= decode_variance(record[tile][31:24]);
            slope_weight[tile] <= weight[tile];
        end
    end

    // plane values
    // Rounding away from zero needs the sign of the slope sum. Both roundings of
    // 16 D + s are summed beside s and selected by its sign, to keep the carry chains parallel.
    logic signed [12:0] slope_sum [4];
    logic [16:0]        plane_up [4];
    logic [16:0]        plane_down [4];
    logic [16:0]        plane_sum [4];
    logic [11:0]        plane_value [4];

    always_comb begin
        for (int tile = 0; tile < 4; tile++) begin
            slope_sum[tile] = 13'(slope_x[tile]) + 13'(slope_y[tile]);
            plane_up[tile] = {slope_centre[tile][11], slope_centre[tile], 4'd8} + 17'(slope_x[tile])
                           + 17'(slope_y[tile]);
            plane_down[tile] = {slope_centre[tile][11], slope_centre[tile], 4'd7} + 17'(slope_x[tile])
                             + 17'(slope_y[tile]);
            plane_sum[tile] = slope_sum[tile][12] ? plane_down[tile] : plane_up[tile];
            if (plane_sum[tile][16] != plane_sum[tile][15])
                plane_value[tile] = {plane_sum[tile][16], {11{!plane_sum[tile][16]}}};
            else
                plane_value[tile] = plane_sum[tile][15:4];
        end
    end

    // weighted variances in two halves each, which are summed in the next stage
    logic [11:0] plane_disparity [4];
    logic [15:0] plane_variance_high [4];
    logic [15:0] plane_variance_low [4];
    logic [8:0]  plane_weight [4];

    always_ff @(posedge gated_clk) begin
        for (int tile = 0; tile < 4; tile++) begin
            plane_variance_high[tile] <= {7'd0, slope_weight[tile]} * {8'd0, slope_variance[tile][15:8]};
            plane_variance_low[tile] <= {7'd0, slope_weight[tile]} * {8'd0, slope_variance[tile][7:0]};
            plane_disparity[tile] <= plane_value[tile];
            plane_weight[tile] <= slope_weight[tile];
        end
    end

    // weighted disparities and variance sum
    logic signed [20:0] weighted_disparity [4];
    logic [23:0]        variance_total;
    logic [15:0]        variance_rounded;

    always_comb begin
        variance_total = 24'd128;
        for (int tile = 0; tile < 4; tile++)
            variance_total += {plane_variance_high[tile], 8'd0} + {8'd0, plane_variance_low[tile]};
    end

    always_ff @(posedge gated_clk) begin
        for (int tile = 0; tile < 4; tile++)
            weighted_disparity[tile] <= signed'({1'b0, plane_weight[tile]}) * signed'(plane_disparity[tile]);
        variance_rounded <= variance_total[23:8];
    end

    // rounded prior
    // The weights sum to 256, so the interpolated values stay inside the ranges of the
    // corners and need no saturation. Both roundings are summed beside the total, as above.
    logic [20:0] disparity_total;
    logic [20:0] disparity_up;
    logic [20:0] disparity_down;

    assign disparity_total = weighted_disparity[0] + weighted_disparity[1] + weighted_disparity[2]
                           + weighted_disparity[3];
    assign disparity_up = weighted_disparity[0] + weighted_disparity[1] + weighted_disparity[2]
                        + weighted_disparity[3] + 21'sd128;
    assign disparity_down = weighted_disparity[0] + weighted_disparity[1] + weighted_disparity[2]
                          + weighted_disparity[3] + 21'sd127;

    always_ff @(posedge gated_clk) begin
        prior_disparity <= disparity_total[20] ? disparity_down[19:8] : disparity_up[19:8];
        prior_variance <= variance_rounded;
    end

endmodule
