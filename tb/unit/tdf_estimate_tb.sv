module tdf_estimate_tb;
    import unit_bench_pkg::*;

    localparam string UNIT = "estimate";
    localparam int LATENCY = 12;
    localparam int FIELDS = 4;

    logic        clk;
    logic        advance;
    logic [63:0] fused;
    logic [15:0] noise_meas;
    logic [11:0] disparity;
    logic [15:0] variance;

    tdf_estimate u_estimate (
        .clk        (clk),
        .advance    (advance),
        .scan_en    (1'b0),
        .fused      (fused),
        .noise_meas (noise_meas),
        .disparity  (disparity),
        .variance   (variance)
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
        fused = '0;
        noise_meas = '0;
        if (!$value$plusargs("vectors=%s", directory))
            directory = "tests/cases/units";
        count = read_vectors(UNIT, {directory, "/", UNIT, ".hex"}, '{16, 4, 3, 4}, fields);
        if (count < 0)
            $finish;
        if (u_estimate.LATENCY != LATENCY) begin
            $display("UNIT FAIL %s LATENCY is %0d, expected %0d", UNIT, u_estimate.LATENCY, LATENCY);
            $finish;
        end

        schedule = new(LATENCY, count);
        for (cycles = 0; !schedule.done() && cycles < 10 * count + 100; cycles++) begin
            @(negedge clk);
            vector = schedule.expected();
            if (vector >= 0) begin
                schedule.compare(UNIT, vector, "disparity", 136'(disparity), fields[FIELDS * vector + 2]);
                schedule.compare(UNIT, vector, "variance", 136'(variance), fields[FIELDS * vector + 3]);
            end

            vector = schedule.plan(advance);
            filler = random_field();
            fused = vector >= 0 ? fields[FIELDS * vector][63:0] : filler[63:0];
            noise_meas = vector >= 0 ? fields[FIELDS * vector + 1][15:0] : filler[79:64];
        end
        schedule.report(UNIT, !schedule.done());
        $finish;
    end

endmodule
