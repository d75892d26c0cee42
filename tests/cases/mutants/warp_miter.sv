module warp_miter (
    input  logic        clk,
    input  logic [6:0]  column_low,
    input  logic [6:0]  column_high,
    input  logic [15:0] frame_height_free,
    input  logic [8:0]  height_blocks,
    input  logic [8:0]  tile_column,
    input  logic [10:0] tile_row,
    input  logic [2:0]  beat,
    input  logic [1:0]  top_slot,
    input  logic [20:0] vector_free,
    output logic        differ,
    output logic        slots_differ,
    output logic        height_changed
);

    // mode 0 holds any frame height, mode 1 takes the configuration ranges every cycle
    parameter int MODE = 0;

    logic [15:0] frame_height_last;
    logic [15:0] frame_height;
    logic [20:0] vector;
    logic signed [8:0] vertical;

    always_ff @(posedge clk)
        frame_height_last <= frame_height_free;

    assign height_changed = frame_height_free != frame_height_last;

    always_comb begin
        vertical = vector_free[8:0];
        if (MODE == 0) begin
            frame_height = frame_height_free;
            vector = vector_free;
        end else begin
            frame_height = (height_blocks == 9'd0 || height_blocks > 9'd270) ? 16'd16 : {3'b000, height_blocks, 4'b0000};
            if (vertical > 9'sd9)
                vertical = 9'sd9;
            else if (vertical < -9'sd10)
                vertical = -9'sd10;
            vector = {vector_free[20:9], vertical};
        end
    end

    logic [7:0]  address_even [2];
    logic [7:0]  address_odd [2];
    logic [2:0]  slots [2];
    logic [31:0] select [2];
    logic [3:0]  rx [2];
    logic [7:0]  ry [2];
    logic [5:0]  x0 [2];
    logic [5:0]  x1 [2];
    logic [11:0] y0 [2];
    logic [11:0] y1 [2];

    tdf_warp u_good (
        .clk (clk), .advance (1'b1), .scan_en (1'b0),
        .column_low (column_low), .column_high (column_high), .frame_height (frame_height),
        .tile_column (tile_column), .tile_row (tile_row), .beat (beat), .top_slot (top_slot), .vector (vector),
        .read_address_even (address_even[0]), .read_address_odd (address_odd[0]), .read_slots (slots[0]),
        .record_select (select[0]), .interp_rx (rx[0]), .interp_ry (ry[0]),
        .interp_offset_x0 (x0[0]), .interp_offset_x1 (x1[0]), .interp_offset_y0 (y0[0]), .interp_offset_y1 (y1[0])
    );

    tdf_warp_mutant u_mutant (
        .clk (clk), .advance (1'b1), .scan_en (1'b0),
        .column_low (column_low), .column_high (column_high), .frame_height (frame_height),
        .tile_column (tile_column), .tile_row (tile_row), .beat (beat), .top_slot (top_slot), .vector (vector),
        .read_address_even (address_even[1]), .read_address_odd (address_odd[1]), .read_slots (slots[1]),
        .record_select (select[1]), .interp_rx (rx[1]), .interp_ry (ry[1]),
        .interp_offset_x0 (x0[1]), .interp_offset_x1 (x1[1]), .interp_offset_y0 (y0[1]), .interp_offset_y1 (y1[1])
    );

    assign slots_differ = slots[0] != slots[1];
    assign differ = slots_differ
                 || address_even[0] != address_even[1] || address_odd[0] != address_odd[1]
                 || select[0] != select[1] || rx[0] != rx[1] || ry[0] != ry[1]
                 || x0[0] != x0[1] || x1[0] != x1[1] || y0[0] != y0[1] || y1[0] != y1[1];

endmodule
