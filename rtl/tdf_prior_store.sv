module tdf_prior_store (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         advance,
    input  logic         config_loaded,
    input  logic [15:0]  stripe_width,
    input  logic [15:0]  frame_height,

    input  logic [63:0]  prefetch_tdata,
    input  logic         prefetch_tvalid,
    output logic         prefetch_tready,
    input  logic         prefetch_tuser,
    output logic         prefetch_frame_start,

    input  logic [1:0]   need_slot,
    input  logic         need_frame_first,
    output logic         window_ready,
    input  logic         pair_release,

    input  logic         issue_valid,
    input  logic [7:0]   issue_address_even,
    input  logic [7:0]   issue_address_odd,
    input  logic [2:0]   issue_slots,
    input  logic [31:0]  issue_select,
    input  logic         read_valid,

    output logic [255:0] records
);

    localparam int BANKS = 6;

    function automatic logic [1:0] next_slot(input logic [1:0] slot);
        return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    endfunction

    // pair slots
    logic [2:0] slot_full;
    logic [1:0] release_slot;
    logic [1:0] write_slot;
    logic       pair_done;
    logic [1:0] pair_done_slot;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_full <= 3'b000;
            release_slot <= 2'd0;
            window_ready <= 1'b0;
        end else begin
            if (pair_release) begin
                slot_full[release_slot] <= 1'b0;
                release_slot <= next_slot(release_slot);
            end
            if (pair_done)
                slot_full[pair_done_slot] <= 1'b1;
            window_ready <= slot_full[need_slot] && (!need_frame_first || (release_slot == need_slot));
        end
    end

    // prefetch position
    // The position's next values are formed from the registers alone. The keep
    // attributes stop synthesis from folding the late prefetch_tvalid into their
    // carry chains and comparisons, so that it only selects.
    logic [7:0]  column_last;
    logic [10:0] row_last;
    logic [7:0]  write_column;
    logic [10:0] write_row;
    logic        discarding;
    logic        handshake;
    logic        keep;
    (* keep *) logic        at_row_end;
    (* keep *) logic        at_frame_first;
    (* keep *) logic [7:0]  column_following;
    (* keep *) logic [10:0] row_following;

    assign column_last = stripe_width[10:3] - 8'd1;
    assign row_last = frame_height[12:2] - 11'd1;
    assign at_row_end = (write_column == column_last);
    assign at_frame_first = (write_column == 8'd0) && (write_row == 11'd0);
    assign column_following = at_row_end ? 8'd0 : write_column + 8'd1;
    assign row_following = (write_row == row_last) ? 11'd0 : write_row + 11'd1;

    assign handshake = prefetch_tvalid && prefetch_tready;
    assign keep = handshake && (!discarding || prefetch_tuser);
    assign prefetch_frame_start = keep && at_frame_first;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_column <= 8'd0;
            write_row <= 11'd0;
            write_slot <= 2'd0;
            discarding <= 1'b1;
        end else if (keep) begin
            discarding <= 1'b0;
            write_column <= column_following;
            if (at_row_end) begin
                write_row <= row_following;
                if (write_row[0])
                    write_slot <= next_slot(write_slot);
            end
        end
    end

    // the odd row is read, merged and written back, so it takes a beat every second cycle
    always_ff @(posedge clk) begin
        if (rst)
            prefetch_tready <= 1'b0;
        else
            prefetch_tready <= config_loaded && !slot_full[write_slot] && !(keep && write_row[0]);
    end

    // write pipeline, where stage a writes an even row or reads for an odd one and stage b merges
    logic        a_valid;
    logic        a_odd;
    logic        a_pair_done;
    logic [1:0]  a_slot;
    logic [7:0]  a_address;
    logic [63:0] a_data;
    logic        b_valid;
    logic        b_pair_done;
    logic [1:0]  b_slot;
    logic [7:0]  b_address;
    logic [63:0] b_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            a_valid <= keep;
            b_valid <= a_valid && a_odd;
        end
    end

    always_ff @(posedge clk) begin
        a_odd <= write_row[0];
        a_pair_done <= write_row[0] && at_row_end;
        a_slot <= write_slot;
        a_address <= write_column;
        a_data <= prefetch_tdata;
        b_pair_done <= a_pair_done;
        b_slot <= a_slot;
        b_address <= a_address;
        b_data <= a_data;
    end

    assign pair_done = b_valid && b_pair_done;
    assign pair_done_slot = b_slot;

    // read stage, which repeats its read while the capture is frozen
    logic [7:0]  held_address_even;
    logic [7:0]  held_address_odd;
    logic [2:0]  held_slots;
    logic [31:0] held_select;
    logic        gated_clk;

    tdf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        held_address_even <= issue_address_even;
        held_address_odd <= issue_address_odd;
        held_slots <= issue_slots;
        held_select <= issue_select;
    end

    // bank ports
    logic [63:0] read_data [BANKS];
    logic        read_enable [BANKS];
    logic        writer_enable [BANKS];
    logic        writer_write [BANKS];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        localparam logic [1:0] SLOT = 2'(bank / 2);
        localparam bit ODD = (bank % 2) == 1;

        logic        chip_enable;
        logic        write_enable;
        logic [7:0]  address;
        logic [63:0] write_data;
        logic        writer_a;
        logic        writer_b;

        assign writer_a = a_valid && (a_slot == SLOT);
        assign writer_b = b_valid && (b_slot == SLOT);
        assign writer_enable[bank] = writer_a || writer_b;
        assign writer_write[bank] = writer_b || (writer_a && !a_odd);

        assign read_enable[bank] = advance ? (issue_valid && issue_slots[SLOT]) : (read_valid && held_slots[SLOT]);

        assign chip_enable = writer_enable[bank] || read_enable[bank];
        assign write_enable = writer_write[bank];

        always_comb begin
            if (writer_b)
                address = b_address;
            else if (writer_a)
                address = a_address;
            else if (advance)
                address = ODD ? issue_address_odd : issue_address_even;
            else
                address = ODD ? held_address_odd : held_address_even;
        end

        if (ODD) begin : g_odd
            assign write_data = writer_b ? {b_data[63:32], read_data[bank][31:0]} : {32'd0, a_data[63:32]};
        end else begin : g_even
            assign write_data = writer_b ? {b_data[31:0], read_data[bank][31:0]} : {32'd0, a_data[31:0]};
        end

        tdf_sram u_sram (
            .clk          (clk),
            .chip_enable  (chip_enable),
            .write_enable (write_enable),
            .address      (address),
            .write_data   (write_data),
            .read_data    (read_data[bank])
        );

        always_ff @(posedge clk) begin
            if (!rst) begin
                assert (!(read_enable[bank] && writer_enable[bank]));
                assert (!read_enable[bank] || slot_full[SLOT]);
            end
        end
    end

    // bank read mux and capture register
    logic [31:0] record_mux [8];

    always_comb begin
        for (int record = 0; record < 8; record++) begin
            logic [3:0] select;
            select = held_select[4*record +: 4];
            record_mux[record] = select[3] ? read_data[select[2:0]][63:32] : read_data[select[2:0]][31:0];
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int record = 0; record < 8; record++)
            records[32*record +: 32] <= record_mux[record];
    end

endmodule
