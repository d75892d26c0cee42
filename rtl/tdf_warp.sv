module tdf_warp (
    input  logic        clk,
    input  logic        advance,
    input  logic        scan_en,
    input  logic [6:0]  column_low,
    input  logic [6:0]  column_high,
    input  logic [15:0] frame_height,

    input  logic [8:0]  tile_column,
    input  logic [10:0] tile_row,
    input  logic [2:0]  beat,
    input  logic [1:0]  top_slot,
    input  logic [20:0] vector,

    output logic [7:0]  read_address_even,
    output logic [7:0]  read_address_odd,
    output logic [2:0]  read_slots,
    output logic [31:0] record_select,

    output logic [3:0]  interp_rx,
    output logic [7:0]  interp_ry,
    output logic [5:0]  interp_offset_x0,
    output logic [5:0]  interp_offset_x1,
    output logic [11:0] interp_offset_y0,
    output logic [11:0] interp_offset_y1
);

    localparam int LANES = 2;

    function automatic logic [1:0] next_slot(input logic [1:0] slot);
        return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    endfunction

    logic gated_clk;

    tdf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // s1 warped positions
    logic signed [11:0] horizontal;
    logic signed [8:0]  vertical;
    logic signed [14:0] position_x;
    logic signed [15:0] position_y [LANES];

    assign horizontal = vector[20:9];
    assign vertical = vector[8:0];
    assign position_x = $signed({2'b00, tile_column, beat[1:0], 2'b00}) + 15'(horizontal);

    always_comb begin
        for (int lane = 0; lane < LANES; lane++)
            position_y[lane] = $signed({1'b0, tile_row, beat[2], 1'(lane), 2'b00}) + 16'(vertical);
    end

    logic signed [14:0] s1_position_x;
    logic signed [15:0] s1_position_y [LANES];
    logic [10:0]        s1_tile_row;
    logic [1:0]         s1_top_slot;

    always_ff @(posedge gated_clk) begin
        s1_position_x <= position_x;
        s1_position_y <= position_y;
        s1_tile_row <= tile_row;
        s1_top_slot <= top_slot;
    end

    // s2 clamp to the frame
    logic [12:0] position_x_low;
    logic [12:0] position_x_high;
    logic [14:0] position_y_high;

    assign position_x_low = {column_low, 6'd6};
    assign position_x_high = {column_high, 6'd54};
    assign position_y_high = {frame_height[12:0], 2'b00} - 15'd10;

    logic [12:0] s2_position_x;
    logic [14:0] s2_position_y [LANES];
    logic [10:0] s2_tile_row;
    logic [1:0]  s2_top_slot;

    always_ff @(posedge gated_clk) begin
        if (s1_position_x < $signed({2'b00, position_x_low}))
            s2_position_x <= position_x_low;
        else if (s1_position_x > $signed({2'b00, position_x_high}))
            s2_position_x <= position_x_high;
        else
            s2_position_x <= s1_position_x[12:0];
        for (int lane = 0; lane < LANES; lane++) begin
            if (s1_position_y[lane] < 16'sd6)
                s2_position_y[lane] <= 15'd6;
            else if (s1_position_y[lane] > $signed({1'b0, position_y_high}))
                s2_position_y[lane] <= position_y_high;
            else
                s2_position_y[lane] <= s1_position_y[lane][14:0];
        end
        s2_tile_row <= s1_tile_row;
        s2_top_slot <= s1_top_slot;
    end

    // s3 tile selection and bank addresses
    logic [12:0] site_x;
    logic [8:0]  tile_x0;
    logic        parity_x1;
    logic        edge_x;
    logic [10:0] tile_row_last;
    logic [10:0] top_row;
    logic        top_pair_parity;

    assign site_x = s2_position_x - 13'd6;
    assign tile_x0 = site_x[12:4];
    assign edge_x = (tile_x0 == {column_high, 2'b11});
    assign parity_x1 = edge_x ? tile_x0[0] : !tile_x0[0];
    assign tile_row_last = frame_height[12:2] - 11'd1;
    assign top_row = (s2_tile_row == 11'd0) ? 11'd0 : s2_tile_row - 11'd1;
    assign top_pair_parity = top_row[1];

    logic [14:0] site_y [LANES];
    logic [10:0] tile_y0 [LANES];
    logic [10:0] tile_y1 [LANES];
    logic        edge_y [LANES];
    logic [1:0]  slot_y0 [LANES];
    logic [1:0]  slot_y1 [LANES];
    logic [15:0] lane_select [LANES];
    logic [2:0]  slots_used;

    // the rows of a beat lie in the top row's pair or the next one
    always_comb begin
        slots_used = 3'b000;
        for (int lane = 0; lane < LANES; lane++) begin
            site_y[lane] = s2_position_y[lane] - 15'd6;
            tile_y0[lane] = site_y[lane][14:4];
            edge_y[lane] = (tile_y0[lane] == tile_row_last);
            tile_y1[lane] = edge_y[lane] ? tile_y0[lane] : tile_y0[lane] + 11'd1;
            slot_y0[lane] = (tile_y0[lane][1] != top_pair_parity) ? next_slot(s2_top_slot) : s2_top_slot;
            slot_y1[lane] = (tile_y1[lane][1] != top_pair_parity) ? next_slot(s2_top_slot) : s2_top_slot;
            lane_select[lane] = {tile_y1[lane][0], slot_y1[lane], parity_x1,
                                 tile_y1[lane][0], slot_y1[lane], tile_x0[0],
                                 tile_y0[lane][0], slot_y0[lane], parity_x1,
                                 tile_y0[lane][0], slot_y0[lane], tile_x0[0]};
            slots_used[slot_y0[lane]] = 1'b1;
            slots_used[slot_y1[lane]] = 1'b1;
        end
    end

    logic [3:0] s3_rx;
    logic       s3_edge_x;
    logic [3:0] s3_ry [LANES];
    logic       s3_edge_y [LANES];

    always_ff @(posedge gated_clk) begin
        read_address_even <= 8'((tile_x0 + 9'd1) >> 1);
        read_address_odd <= tile_x0[8:1];
        read_slots <= slots_used;
        record_select <= {lane_select[1], lane_select[0]};
        s3_rx <= site_x[3:0];
        s3_edge_x <= edge_x;
        for (int lane = 0; lane < LANES; lane++) begin
            s3_ry[lane] <= site_y[lane][3:0];
            s3_edge_y[lane] <= edge_y[lane];
        end
    end

    // geometry waits for the bank read and capture
    logic [3:0] read_rx;
    logic       read_edge_x;
    logic [3:0] read_ry [LANES];
    logic       read_edge_y [LANES];
    logic [3:0] s4_rx;
    logic       s4_edge_x;
    logic [3:0] s4_ry [LANES];
    logic       s4_edge_y [LANES];

    always_ff @(posedge gated_clk) begin
        read_rx <= s3_rx;
        read_edge_x <= s3_edge_x;
        read_ry <= s3_ry;
        read_edge_y <= s3_edge_y;
        s4_rx <= read_rx;
        s4_edge_x <= read_edge_x;
        s4_ry <= read_ry;
        s4_edge_y <= read_edge_y;
    end

    // offsets from the tile centres, the far tile at minus 16 unless clamped
    assign interp_rx = s4_rx;
    assign interp_offset_x0 = {2'b00, s4_rx};
    assign interp_offset_x1 = s4_edge_x ? 6'd0 : {2'b11, s4_rx};

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            interp_ry[4*lane +: 4] = s4_ry[lane];
            interp_offset_y0[6*lane +: 6] = {2'b00, s4_ry[lane]};
            interp_offset_y1[6*lane +: 6] = s4_edge_y[lane] ? 6'd0 : {2'b11, s4_ry[lane]};
        end
    end

endmodule
