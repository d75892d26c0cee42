module tdf_kalman_tb;
    import unit_bench_pkg::*;

    localparam string UNIT = "kalman";
    localparam int LATENCY = 10;
    localparam int FIELDS = 7;

    logic        clk;
    logic        advance;
    logic [11:0] meas_disparity;
    logic [15:0] meas_variance;
    logic [11:0] prior_disparity;
    logic [15:0] prior_variance;
    logic [15:0] noise_proc;
    logic [11:0] new_disparity;
    logic [15:0] new_variance;

    tdf_kalman u_kalman (
        .clk             (clk),
        .advance         (advance),
        .scan_en         (1'b0),
        .meas_disparity  (meas_disparity),
        .meas_variance   (meas_variance),
        .prior_disparity (prior_disparity),
        .prior_variance  (prior_variance),
        .noise_proc      (noise_proc),
        .new_disparity   (new_disparity),
        .new_variance    (new_variance)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    initial begin
        field_t           fields [$];
        field_t           filler;
        field_t           source [5];
        string            directory;
        int               count;
        int               vector;
        int               cycles;
        pipeline_schedule schedule;

        advance = 1'b0;
        {meas_disparity, meas_variance, prior_disparity, prior_variance, noise_proc} = '0;
        if (!$value$plusargs("vectors=%s", directory))
            directory = "tests/cases/units";
        count = read_vectors(UNIT, {directory, "/", UNIT, ".hex"}, '{3, 4, 3, 4, 4, 3, 4}, fields);
        if (count < 0)
            $finish;
        if (u_kalman.LATENCY != LATENCY) begin
            $display("UNIT FAIL %s LATENCY is %0d, expected %0d", UNIT, u_kalman.LATENCY, LATENCY);
            $finish;
        end

        schedule = new(LATENCY, count);
        for (cycles = 0; !schedule.done() && cycles < 10 * count + 100; cycles++) begin
            @(negedge clk);
            vector = schedule.expected();
            if (vector >= 0) begin
                schedule.compare(UNIT, vector, "new_disparity", 136'(new_disparity), fields[FIELDS * vector + 5]);
                schedule.compare(UNIT, vector, "new_variance", 136'(new_variance), fields[FIELDS * vector + 6]);
            end

            vector = schedule.plan(advance);
            for (int field = 0; field < 5; field++) begin
                filler = random_field();
                source[field] = vector >= 0 ? fields[FIELDS * vector + field] : filler;
            end
            meas_disparity = source[0][11:0];
            meas_variance = source[1][15:0];
            prior_disparity = source[2][11:0];
            prior_variance = source[3][15:0];
            noise_proc = source[4][15:0];
        end
        schedule.report(UNIT, !schedule.done());
        $finish;
    end

endmodule
