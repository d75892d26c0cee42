module tdf_divider_tb #(
    parameter int DIVIDEND_WIDTH = 18,
    parameter int DIVISOR_WIDTH  = 10,
    parameter int QUOTIENT_WIDTH = 16
);
    import unit_bench_pkg::*;

    localparam int LATENCY = QUOTIENT_WIDTH / 2;
    localparam int FIELDS = 3;

    logic                      clk;
    logic                      advance;
    logic [DIVIDEND_WIDTH-1:0] dividend;
    logic [DIVISOR_WIDTH-1:0]  divisor;
    logic [QUOTIENT_WIDTH-1:0] quotient;

    tdf_divider #(
        .DIVIDEND_WIDTH (DIVIDEND_WIDTH),
        .DIVISOR_WIDTH  (DIVISOR_WIDTH),
        .QUOTIENT_WIDTH (QUOTIENT_WIDTH)
    ) u_divider (
        .clk      (clk),
        .advance  (advance),
        .scan_en  (1'b0),
        .dividend (dividend),
        .divisor  (divisor),
        .quotient (quotient)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    // the vector file is named by +unit, since each divider shape has its own
    initial begin
        field_t           fields [$];
        field_t           filler;
        string            unit;
        string            directory;
        int               count;
        int               vector;
        int               cycles;
        pipeline_schedule schedule;

        advance = 1'b0;
        dividend = '0;
        divisor = '0;
        if (!$value$plusargs("unit=%s", unit)) begin
            $display("UNIT FAIL divider without +unit");
            $finish;
        end
        if (!$value$plusargs("vectors=%s", directory))
            directory = "tests/cases/units";
        count = read_vectors(unit, {directory, "/", unit, ".hex"},
                             '{(DIVIDEND_WIDTH + 3) / 4, (DIVISOR_WIDTH + 3) / 4, (QUOTIENT_WIDTH + 3) / 4}, fields);
        if (count < 0)
            $finish;
        if (u_divider.LATENCY != LATENCY) begin
            $display("UNIT FAIL %s LATENCY is %0d, expected %0d", unit, u_divider.LATENCY, LATENCY);
            $finish;
        end

        schedule = new(LATENCY, count);
        for (cycles = 0; !schedule.done() && cycles < 10 * count + 100; cycles++) begin
            @(negedge clk);
            vector = schedule.expected();
            if (vector >= 0)
                schedule.compare(unit, vector, "quotient", 136'(quotient), fields[FIELDS * vector + 2]);

            vector = schedule.plan(advance);
            filler = random_field();
            dividend = vector >= 0 ? fields[FIELDS * vector][DIVIDEND_WIDTH-1:0] : filler[DIVIDEND_WIDTH-1:0];
            divisor = vector >= 0 ? fields[FIELDS * vector + 1][DIVISOR_WIDTH-1:0] : filler[64 +: DIVISOR_WIDTH];
        end
        schedule.report(unit, !schedule.done());
        $finish;
    end

endmodule
