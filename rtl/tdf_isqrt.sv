module tdf_isqrt (
    input  logic        clk,
    input  logic        advance,
    input  logic        scan_en,
    input  logic [15:0] value,
    output logic [7:0]  root
);

    localparam int LATENCY = 5;

    typedef struct packed {
        logic [9:0] remainder;
        logic [8:0] root;
    } root_state_t;

    // bring down one pair of bits and try to append a one to the root
    function automatic root_state_t root_step(root_state_t state, logic [1:0] pair);
        logic [11:0] partial;
        logic [12:0] difference;
        root_state_t next;

        partial = {state.remainder, pair};
        difference = {1'b0, partial} - {2'b0, state.root, 2'b01};

        next.remainder = difference[12] ? partial[9:0] : difference[9:0];
        next.root = {state.root[7:0], !difference[12]};
        return next;
    endfunction

    logic gated_clk;

    tdf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // steps 1 and 2
    root_state_t first_state;
    root_state_t first_result;
    logic [2:0]  stage1_remainder;
    logic [1:0]  stage1_root;
    logic [11:0] stage1_value;

    assign first_state = '0;
    assign first_result = root_step(root_step(first_state, value[15:14]), value[13:12]);

    always_ff @(posedge gated_clk) begin
        stage1_remainder <= first_result.remainder[2:0];
        stage1_root <= first_result.root[1:0];
        stage1_value <= value[11:0];
    end

    // steps 3 and 4
    root_state_t second_state;
    root_state_t second_result;
    logic [4:0]  stage2_remainder;
    logic [3:0]  stage2_root;
    logic [7:0]  stage2_value;

    assign second_state = {7'd0, stage1_remainder, 7'd0, stage1_root};
    assign second_result = root_step(root_step(second_state, stage1_value[11:10]), stage1_value[9:8]);

    always_ff @(posedge gated_clk) begin
        stage2_remainder <= second_result.remainder[4:0];
        stage2_root <= second_result.root[3:0];
        stage2_value <= stage1_value[7:0];
    end

    // steps 5 and 6
    root_state_t third_state;
    root_state_t third_result;
    logic [6:0]  stage3_remainder;
    logic [5:0]  stage3_root;
    logic [3:0]  stage3_value;

    assign third_state = {5'd0, stage2_remainder, 5'd0, stage2_root};
    assign third_result = root_step(root_step(third_state, stage2_value[7:6]), stage2_value[5:4]);

    always_ff @(posedge gated_clk) begin
        stage3_remainder <= third_result.remainder[6:0];
        stage3_root <= third_result.root[5:0];
        stage3_value <= stage2_value[3:0];
    end

    // steps 7 and 8
    root_state_t fourth_state;
    root_state_t fourth_result;
    logic [8:0]  stage4_remainder;
    logic [7:0]  stage4_root;

    assign fourth_state = {3'd0, stage3_remainder, 3'd0, stage3_root};
    assign fourth_result = root_step(root_step(fourth_state, stage3_value[3:2]), stage3_value[1:0]);

    always_ff @(posedge gated_clk) begin
        stage4_remainder <= fourth_result.remainder[8:0];
        stage4_root <= fourth_result.root[7:0];
    end

    // step 9, rounding and clamp
    // The ninth pair is zero, so its trial 4r - (4q + 1) is not negative exactly when r > q.
    // Only q = 255 with a fraction bit of 1 rounds to 256, and it is held at 255.
    logic fraction_bit;

    assign fraction_bit = stage4_remainder > {1'b0, stage4_root};

    always_ff @(posedge gated_clk)
        root <= stage4_root + {7'd0, fraction_bit & ~&stage4_root};

endmodule
