module tdf_mv_chain (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        config_loaded,
    input  logic [15:0] stripe_offset,
    input  logic [15:0] stripe_width,
    input  logic [15:0] frame_width,

    input  logic        mv_in_valid,
    input  logic [31:0] mv_in_data,
    output logic        mv_out_valid,
    output logic [31:0] mv_out_data,
    output logic        frame_opening,

    input  logic        upcoming_frame_first,
    input  logic        block_row_enter,
    output logic        entry_bank,
    output logic        vector_ready,
    input  logic        bank_release,
    input  logic        release_bank,

    input  logic        lookup_bank,
    input  logic [6:0]  lookup_column,
    output logic [20:0] lookup_vector,

    output logic        clamped_event,
    output logic        overrun_event
);

    localparam int COLUMNS = 124;

    // chain register
    always_ff @(posedge clk) begin
        if (rst) begin
            mv_out_valid <= 1'b0;
            mv_out_data <= 32'd0;
        end else begin
            mv_out_valid <= mv_in_valid;
            mv_out_data <= mv_in_data;
        end
    end

    logic                word_frame_start;
    logic                word_row_start;
    logic [8:0]          word_column;
    logic signed [8:0]   word_vertical;
    logic [11:0]         word_horizontal;

    assign word_column = mv_out_data[8:0];
    assign word_vertical = mv_out_data[17:9];
    assign word_horizontal = mv_out_data[29:18];
    assign word_frame_start = mv_out_data[30];
    assign word_row_start = mv_out_data[31] || mv_out_data[30];

    // capture geometry, taken from the frame's configuration at its frame start word
    logic               started;
    logic signed [11:0] held_offset_blocks;
    logic [6:0]         held_width_blocks;
    logic [11:0]        held_frame_blocks;

    logic signed [11:0] offset_blocks;
    logic [6:0]         width_blocks;
    logic [11:0]        frame_blocks;
    logic               opening;

    assign opening = mv_out_valid && word_row_start && config_loaded && (started || word_frame_start);
    assign frame_opening = opening && word_frame_start;

    assign offset_blocks = frame_opening ? stripe_offset[15:4] : held_offset_blocks;
    assign width_blocks = frame_opening ? stripe_width[10:4] : held_width_blocks;
    assign frame_blocks = frame_opening ? frame_width[15:4] : held_frame_blocks;

    always_ff @(posedge clk) begin
        if (rst) begin
            started <= 1'b0;
            held_offset_blocks <= 12'd0;
            held_width_blocks <= 7'd0;
            held_frame_blocks <= 12'd0;
        end else if (frame_opening) begin
            started <= 1'b1;
            held_offset_blocks <= offset_blocks;
            held_width_blocks <= width_blocks;
            held_frame_blocks <= frame_blocks;
        end
    end

    // own in-frame columns
    logic signed [12:0] local_column;
    logic               own_column;
    logic signed [12:0] first_column;
    logic signed [12:0] last_column;
    logic [7:0]         expected_count;

    assign local_column = $signed({4'd0, word_column}) - 13'(offset_blocks);
    assign own_column = (local_column >= 13'sd0) && (local_column < $signed({6'd0, width_blocks}))
                        && ({3'd0, word_column} < frame_blocks);

    assign first_column = (offset_blocks < 12'sd0) ? -13'(offset_blocks) : 13'sd0;
    assign last_column = ($signed({1'b0, frame_blocks}) - 13'(offset_blocks) < $signed({6'd0, width_blocks}))
                         ? $signed({1'b0, frame_blocks}) - 13'(offset_blocks) - 13'sd1
                         : $signed({6'd0, width_blocks}) - 13'sd1;
    assign expected_count = 8'(last_column - first_column + 13'sd1);

    // bank state
    logic       capture_bank;
    logic       open_bank;
    logic [1:0] in_use;
    logic [1:0] pending;
    logic [1:0] filled;
    logic [1:0] frame_mark;
    logic [7:0] count [2];
    logic       counted;
    logic       busy;
    logic       write;
    logic [7:0] new_count;

    assign open_bank = opening ? !capture_bank : capture_bank;
    assign counted = mv_out_valid && (started || opening) && own_column;
    assign busy = in_use[open_bank] || (block_row_enter && (entry_bank == open_bank));
    assign write = counted && !busy;
    assign new_count = (opening ? 8'd0 : count[open_bank]) + 8'(counted);

    assign overrun_event = counted && busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_bank <= 1'b1;
            pending <= 2'b00;
            filled <= 2'b00;
            frame_mark <= 2'b00;
            count[0] <= 8'd0;
            count[1] <= 8'd0;
        end else begin
            if (opening)
                capture_bank <= open_bank;
            if (block_row_enter)
                pending[entry_bank] <= 1'b0;
            if (opening) begin
                pending[open_bank] <= 1'b1;
                frame_mark[open_bank] <= word_frame_start;
            end
            if (opening || counted) begin
                count[open_bank] <= new_count;
                filled[open_bank] <= (new_count == expected_count);
            end
        end
    end

    // vertical clamp
    logic signed [8:0] clamped_vertical;

    assign clamped_vertical = (word_vertical < -9'sd10) ? -9'sd10 : (word_vertical > 9'sd9) ? 9'sd9 : word_vertical;
    assign clamped_event = write && (clamped_vertical != word_vertical);

    // capture register
    logic        capture_write;
    logic        capture_to_bank;
    logic [6:0]  capture_column;
    logic [20:0] capture_vector;

    always_ff @(posedge clk) begin
        if (rst)
            capture_write <= 1'b0;
        else
            capture_write <= write;
    end

    always_ff @(posedge clk) begin
        capture_to_bank <= open_bank;
        capture_column <= local_column[6:0];
        capture_vector <= {word_horizontal, clamped_vertical};
    end

    // vector store, one clock gate a column
    logic [20:0] store [2][COLUMNS];

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        for (genvar column = 0; column < COLUMNS; column++) begin : g_column
            logic        column_clk;
            logic [20:0] vector;

            tdf_clock_gate u_gate (
                .clk         (clk),
                .enable      (capture_write && (capture_to_bank == 1'(bank)) && (capture_column == 7'(column))),
                .test_enable (scan_en),
                .gated_clk   (column_clk)
            );

            always_ff @(posedge column_clk)
                vector <= capture_vector;

            assign store[bank][column] = vector;
        end
    end

    assign lookup_vector = store[lookup_bank][lookup_column];

    // reader side
    logic       read_bank;
    logic [1:0] frame_ready;

    assign frame_ready = pending & frame_mark;
    assign entry_bank = (upcoming_frame_first && !frame_ready[read_bank] && frame_ready[!read_bank]) ? !read_bank : read_bank;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_bank <= 1'b0;
            in_use <= 2'b00;
            vector_ready <= 1'b0;
        end else begin
            vector_ready <= pending[entry_bank] && filled[entry_bank] && (!upcoming_frame_first || frame_mark[entry_bank]);
            if (block_row_enter)
                read_bank <= !entry_bank;
            if (bank_release)
                in_use[release_bank] <= 1'b0;
            if (block_row_enter)
                in_use[entry_bank] <= 1'b1;
        end
    end

endmodule
