module tdf_store_records_tb;

    localparam int BANKS = 6;
    localparam int RECORDS = 8;
    localparam int REPORTED = 20;

    tdf_tb bench ();

    // store and interpolator taps
    logic             clk;
    logic             rst;
    logic             advance;
    logic             scan_en;
    logic             read_valid;
    logic [31:0]      held_select;
    logic [BANKS-1:0] read_enable;
    logic [BANKS-1:0] writer_enable;
    logic [8:0]       weight [RECORDS];

    assign clk = bench.core_clk;
    assign rst = bench.dut.u_prior_store.rst;
    assign advance = bench.dut.u_prior_store.advance;
    assign scan_en = bench.dut.u_prior_store.scan_en;
    assign read_valid = bench.dut.u_prior_store.read_valid;
    assign held_select = bench.dut.u_prior_store.held_select;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        assign read_enable[bank] = bench.dut.u_prior_store.read_enable[bank];
        assign writer_enable[bank] = bench.dut.u_prior_store.writer_enable[bank];
    end

    // record 4 * lane + tile feeds that lane's interpolator at that tile
    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
        assign weight[tile] = bench.dut.g_lane[0].u_interp.weight[tile];
        assign weight[4 + tile] = bench.dut.g_lane[1].u_interp.weight[tile];
    end

    // counts
    longint captures = 0;
    longint records_checked = 0;
    longint unread_weighted = 0;
    longint unread_unweighted = 0;
    longint unread_after_writer = 0;

    logic [BANKS-1:0]   read_before = '0;
    logic [BANKS-1:0]   writer_before = '0;
    logic [RECORDS-1:0] unread = '0;
    logic [RECORDS-1:0] unread_written = '0;
    logic [3:0]         unread_select [RECORDS];
    longint             capture_cycle = 0;

    // scramble of captures
    // The bench draws its stimulus from $urandom, so the scramble bits come from a generator
    // of their own, which leaves the bench's stream as it would be without scrambling.
    typedef enum int {SCRAMBLE_OFF, SCRAMBLE_UNREAD, SCRAMBLE_VALID} scramble_mode_t;

    scramble_mode_t   scramble_mode = SCRAMBLE_OFF;
    string            scramble_name = "off";
    longint unsigned  scramble_state = 64'd1;
    longint           unread_captures = 0;
    longint           scrambled = 0;
    longint           scramble_changed = 0;
    longint           scramble_held = 0;
    logic             scramble_due = 1'b0;
    logic             scramble_placed = 1'b0;
    logic [255:0]     scramble_value;

    function automatic logic [63:0] scramble_bits();
        logic [63:0] mixed;
        scramble_state += 64'h9e3779b97f4a7c15;
        mixed = scramble_state;
        mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
        mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
        return mixed ^ (mixed >> 31);
    endfunction

    initial begin
        longint unsigned seed;
        if ($value$plusargs("store_scramble=%s", scramble_name)) begin
            if (scramble_name == "unread")
                scramble_mode = SCRAMBLE_UNREAD;
            else if (scramble_name == "valid")
                scramble_mode = SCRAMBLE_VALID;
            else
                $fatal(1, "STORE SCRAMBLE unknown mode %s", scramble_name);
        end
        if ($value$plusargs("store_scramble_seed=%d", seed))
            scramble_state = seed;
    end

    // The capture register takes its value in the nba region of the edge, so the new bits
    // go in one picosecond later and are read back at the falling edge.
    initial begin
        forever begin
            @(posedge clk);
            #0.001;
            if (scramble_due) begin
                if (bench.dut.u_prior_store.records != scramble_value)
                    scramble_changed++;
                bench.dut.u_prior_store.records = scramble_value;
                scrambled++;
                scramble_due = 1'b0;
                scramble_placed = 1'b1;
            end
        end
    end

    always @(negedge clk) begin
        if (scramble_placed && bench.dut.u_prior_store.records == scramble_value && bench.dut.records == scramble_value
            && bench.dut.g_lane[0].u_interp.record == scramble_value[127:0]
            && bench.dut.g_lane[1].u_interp.record == scramble_value[255:128])
            scramble_held++;
        scramble_placed = 1'b0;
    end

    always @(posedge clk) begin
        // The interpolator's weights change only with the next capture, so those of the last
        // capture's records are judged one edge later, with the stage's own rx and ry.
        for (int record = 0; record < RECORDS; record++) begin
            if (unread[record]) begin
                if (weight[record] != 0) begin
                    unread_weighted++;
                    if (unread_weighted <= REPORTED)
                        $display("STORE RECORDS unread bank cycle %0d lane %0d tile %0d select %h bank %0d weight %0d writer %0d",
                                 capture_cycle, record / 4, record % 4, unread_select[record], unread_select[record][2:0],
                                 weight[record], unread_written[record]);
                end else begin
                    unread_unweighted++;
                end
                if (unread_written[record])
                    unread_after_writer++;
            end
        end
        unread = '0;
        unread_written = '0;

        // capture of a valid read
        if (!rst && (advance || scan_en) && read_valid) begin
            captures++;
            capture_cycle = bench.cycle;
            for (int record = 0; record < RECORDS; record++) begin
                logic [3:0] select;
                select = held_select[4*record +: 4];
                records_checked++;
                unread_select[record] = select;
                if (select[2:0] >= BANKS) begin
                    unread[record] = 1'b1;
                end else if (!read_before[select[2:0]]) begin
                    unread[record] = 1'b1;
                    unread_written[record] = writer_before[select[2:0]];
                end
            end
        end

        // captures to scramble
        if (!rst && (advance || scan_en) && !read_valid)
            unread_captures++;
        if (!rst && (advance || scan_en) && scramble_mode != SCRAMBLE_OFF
            && read_valid == (scramble_mode == SCRAMBLE_VALID)) begin
            for (int word = 0; word < 4; word++)
                scramble_value[64*word +: 64] = scramble_bits();
            scramble_due = 1'b1;
        end

        read_before = read_enable;
        writer_before = writer_enable;
    end

    final begin
        $display("STORE RECORDS captures %0d records %0d unread_weighted %0d unread_zero_weight %0d unread_after_writer %0d",
                 captures, records_checked, unread_weighted, unread_unweighted, unread_after_writer);
        if (captures == 0)
            $display("STORE RECORDS FAIL no capture of a valid read");
        else if (unread_weighted != 0)
            $display("STORE RECORDS FAIL %0d weighted records from unread banks", unread_weighted);
        else
            $display("STORE RECORDS PASS");
        if (scramble_mode != SCRAMBLE_OFF)
            $display("STORE SCRAMBLE mode %s unread_captures %0d scrambled %0d pending %0d changed %0d held %0d",
                     scramble_name, unread_captures, scrambled, scramble_due, scramble_changed, scramble_held);
    end

endmodule
