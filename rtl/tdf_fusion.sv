module tdf_fusion (
    input  logic         clk,
    input  logic         advance,
    input  logic         scan_en,
    input  logic [135:0] lane_costs,
    output logic [63:0]  fused
);

    localparam int LATENCY = 2;

    logic gated_clk;

    tdf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // both products take the weight straight from the input, since (64 - w) S is formed
    // later as 64 S - w S
    logic [13:0]      weight_wide;
    logic [7:0][13:0] long_product;
    logic [7:0][13:0] short_product;
    logic [7:0][7:0]  short_cost;

    assign weight_wide = {8'd0, lane_costs[133:128]};

    always_ff @(posedge gated_clk) begin
        for (int k = 0; k < 8; k++) begin
            long_product[k] <= weight_wide * {6'd0, lane_costs[8*k +: 8]};
            short_product[k] <= weight_wide * {6'd0, lane_costs[64 + 8*k +: 8]};
            short_cost[k] <= lane_costs[64 + 8*k +: 8];
        end
    end

    // weighted sum and round
    logic [7:0][13:0] fused_sum;

    always_comb begin
        for (int k = 0; k < 8; k++)
            fused_sum[k] = {short_cost[k], 6'd32} + long_product[k] - short_product[k];
    end

    always_ff @(posedge gated_clk) begin
        for (int k = 0; k < 8; k++)
            fused[8*k +: 8] <= fused_sum[k][13:6];
    end

endmodule
