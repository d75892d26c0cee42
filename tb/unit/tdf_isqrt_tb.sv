module tdf_isqrt_tb;
    import unit_bench_pkg::*;

    localparam string UNIT = "isqrt";
    localparam int LATENCY = 5;
    localparam int FIELDS = 2;

    logic        clk;
    logic        advance;
    logic [15:0] value;
    logic [7:0]  root;

    tdf_isqrt u_isqrt (
        .clk     (clk),
        .advance (advance),
        .scan_en (1'b0),
        .value   (value),
        .root    (root)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    initial begin
        field_t           fields [$];
        field_t           filler;
        string            directory;
        int               count;
        int               vector;
        int               cycles;
        pipeline_schedule schedule;

        advance = 1'b0;
        value = '0;
        if (!$value$plusargs("vectors=%s", directory))
            directory = "tests/cases/units";
        count = read_vectors(UNIT, {directory, "/", UNIT, ".hex"}, '{4, 2}, fields);
        if (count < 0)
            $finish;
        if (u_isqrt.LATENCY != LATENCY) begin
            $display("UNIT FAIL %s LATENCY is %0d, expected %0d", UNIT, u_isqrt.LATENCY, LATENCY);
            $finish;
        end

        schedule = new(LATENCY, count);
        for (cycles = 0; !schedule.done() && cycles < 10 * count + 100; cycles++) begin
            @(negedge clk);
            vector = schedule.expected();
            if (vector >= 0)
                schedule.compare(UNIT, vector, "root", 136'(root), fields[FIELDS * vector + 1]);

            vector = schedule.plan(advance);
            filler = random_field();
            value = vector >= 0 ? fields[FIELDS * vector][15:0] : filler[15:0];
        end
        schedule.report(UNIT, !schedule.done());
        $finish;
    end

endmodule
