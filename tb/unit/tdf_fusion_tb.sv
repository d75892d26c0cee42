module tdf_fusion_tb;
    import unit_bench_pkg::*;

    localparam string UNIT = "fusion";
    localparam int LATENCY = 2;
    localparam int FIELDS = 2;

    logic         clk;
    logic         advance;
    logic [135:0] lane_costs;
    logic [63:0]  fused;

    tdf_fusion u_fusion (
        .clk        (clk),
        .advance    (advance),
        .scan_en    (1'b0),
        .lane_costs (lane_costs),
        .fused      (fused)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    initial begin
        field_t           fields [$];
        string            directory;
        int               count;
        int               vector;
        int               cycles;
        pipeline_schedule schedule;

        advance = 1'b0;
        lane_costs = '0;
        if (!$value$plusargs("vectors=%s", directory))
            directory = "tests/cases/units";
        count = read_vectors(UNIT, {directory, "/", UNIT, ".hex"}, '{34, 16}, fields);
        if (count < 0)
            $finish;
        if (u_fusion.LATENCY != LATENCY) begin
            $display("UNIT FAIL %s LATENCY is %0d, expected %0d", UNIT, u_fusion.LATENCY, LATENCY);
            $finish;
        end

        schedule = new(LATENCY, count);
        for (cycles = 0; !schedule.done() && cycles < 10 * count + 100; cycles++) begin
            @(negedge clk);
            vector = schedule.expected();
            if (vector >= 0)
                schedule.compare(UNIT, vector, "fused", 136'(fused), fields[FIELDS * vector + 1]);

            vector = schedule.plan(advance);
            lane_costs = vector >= 0 ? fields[FIELDS * vector][135:0] : random_field();
        end
        schedule.report(UNIT, !schedule.done());
        $finish;
    end

endmodule
