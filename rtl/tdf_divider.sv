module tdf_divider #(
    parameter int DIVIDEND_WIDTH = 18,
    parameter int DIVISOR_WIDTH  = 10,
    parameter int QUOTIENT_WIDTH = 16
) (
    input  logic                      clk,
    input  logic                      advance,
    input  logic                      scan_en,
    input  logic [DIVIDEND_WIDTH-1:0] dividend,
    input  logic [DIVISOR_WIDTH-1:0]  divisor,
    output logic [QUOTIENT_WIDTH-1:0] quotient
);

    localparam int LATENCY = QUOTIENT_WIDTH / 2;
    localparam int EXTENDED_WIDTH = DIVISOR_WIDTH + QUOTIENT_WIDTH;

    // the shift register brings dividend bits down at the top and takes quotient bits in at
    // the bottom, so it holds the quotient after the last step
    typedef struct packed {
        logic [DIVISOR_WIDTH-1:0]  remainder;
        logic [QUOTIENT_WIDTH-1:0] shift;
        logic [DIVISOR_WIDTH-1:0]  divisor;
    } divide_state_t;

    // Two restoring steps at once. The trials against d, 2d and 3d run side by side, so the
    // second step does not wait for the carry chain of the first.
    function automatic divide_state_t divide_stage(divide_state_t state);
        logic [DIVISOR_WIDTH+1:0] partial;
        logic [DIVISOR_WIDTH+2:0] single;
        logic [DIVISOR_WIDTH+2:0] double;
        logic [DIVISOR_WIDTH+2:0] triple;
        logic [1:0]               digit;
        divide_state_t            next;

        partial = {state.remainder, state.shift[QUOTIENT_WIDTH-1 -: 2]};
        single = {1'b0, partial} - {3'd0, state.divisor};
        double = {1'b0, partial} - {2'd0, state.divisor, 1'b0};
        triple = {1'b0, partial} - {3'd0, state.divisor} - {2'd0, state.divisor, 1'b0};

        if (!triple[DIVISOR_WIDTH+2]) begin
            digit = 2'd3;
            next.remainder = triple[DIVISOR_WIDTH-1:0];
        end else if (!double[DIVISOR_WIDTH+2]) begin
            digit = 2'd2;
            next.remainder = double[DIVISOR_WIDTH-1:0];
        end else if (!single[DIVISOR_WIDTH+2]) begin
            digit = 2'd1;
            next.remainder = single[DIVISOR_WIDTH-1:0];
        end else begin
            digit = 2'd0;
            next.remainder = partial[DIVISOR_WIDTH-1:0];
        end

        next.shift = {state.shift[QUOTIENT_WIDTH-3:0], digit};
        next.divisor = state.divisor;
        return next;
    endfunction

    logic gated_clk;

    tdf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // initial remainder is the dividend above the quotient bits
    logic [EXTENDED_WIDTH-1:0] dividend_extended;
    divide_state_t             first_state;
    divide_state_t             state_register [LATENCY-1];

    assign dividend_extended = EXTENDED_WIDTH'(dividend);
    assign first_state.remainder = dividend_extended[EXTENDED_WIDTH-1:QUOTIENT_WIDTH];
    assign first_state.shift = dividend_extended[QUOTIENT_WIDTH-1:0];
    assign first_state.divisor = divisor;

    for (genvar stage = 0; stage < LATENCY; stage++) begin : g_stage
        divide_state_t stage_input;
        divide_state_t stage_output;

        if (stage == 0) begin : g_first
            assign stage_input = first_state;
        end else begin : g_next
            assign stage_input = state_register[stage-1];
        end

        assign stage_output = divide_stage(stage_input);

        if (stage < LATENCY - 1) begin : g_inner
            always_ff @(posedge gated_clk)
                state_register[stage] <= stage_output;
        end else begin : g_last
            always_ff @(posedge gated_clk)
                quotient <= stage_output.shift;
        end
    end

endmodule
