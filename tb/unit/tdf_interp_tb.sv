module tdf_interp_tb;
    import unit_bench_pkg::*;

    localparam string UNIT = "interp";
    localparam int LATENCY = 4;
    localparam int FIELDS = 9;

    logic         clk;
    logic         advance;
    logic [127:0] records;
    logic [3:0]   rx;
    logic [3:0]   ry;
    logic [5:0]   offset_x0;
    logic [5:0]   offset_x1;
    logic [5:0]   offset_y0;
    logic [5:0]   offset_y1;
    logic [11:0]  prior_disparity;
    logic [15:0]  prior_variance;

    tdf_interp u_interp (
        .clk             (clk),
        .advance         (advance),
        .scan_en         (1'b0),
        .records         (records),
        .rx              (rx),
        .ry              (ry),
        .offset_x0       (offset_x0),
        .offset_x1       (offset_x1),
        .offset_y0       (offset_y0),
        .offset_y1       (offset_y1),
        .prior_disparity (prior_disparity),
        .prior_variance  (prior_variance)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    initial begin
        field_t           fields [$];
        field_t           filler;
        field_t           source [7];
        string            directory;
        int               count;
        int               vector;
        int               cycles;
        pipeline_schedule schedule;

        advance = 1'b0;
        {records, rx, ry, offset_x0, offset_x1, offset_y0, offset_y1} = '0;
        if (!$value$plusargs("vectors=%s", directory))
            directory = "tests/cases/units";
        count = read_vectors(UNIT, {directory, "/", UNIT, ".hex"}, '{32, 1, 1, 2, 2, 2, 2, 3, 4}, fields);
        if (count < 0)
            $finish;
        if (u_interp.LATENCY != LATENCY) begin
            $display("UNIT FAIL %s LATENCY is %0d, expected %0d", UNIT, u_interp.LATENCY, LATENCY);
            $finish;
        end

        schedule = new(LATENCY, count);
        for (cycles = 0; !schedule.done() && cycles < 10 * count + 100; cycles++) begin
            @(negedge clk);
            vector = schedule.expected();
            if (vector >= 0) begin
                schedule.compare(UNIT, vector, "prior_disparity", 136'(prior_disparity), fields[FIELDS * vector + 7]);
                schedule.compare(UNIT, vector, "prior_variance", 136'(prior_variance), fields[FIELDS * vector + 8]);
            end

            vector = schedule.plan(advance);
            for (int field = 0; field < 7; field++) begin
                filler = random_field();
                source[field] = vector >= 0 ? fields[FIELDS * vector + field] : filler;
            end
            records = source[0][127:0];
            rx = source[1][3:0];
            ry = source[2][3:0];
            offset_x0 = source[3][5:0];
            offset_x1 = source[4][5:0];
            offset_y0 = source[5][5:0];
            offset_y1 = source[6][5:0];
        end
        schedule.report(UNIT, !schedule.done());
        $finish;
    end

endmodule
