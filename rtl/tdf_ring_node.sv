module tdf_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,
    output logic [95:0] config_values,
    output logic        config_written,
    input  logic [63:0] status_values
);

    localparam logic [1:0] OP_BROADCAST = 2'b00;
    localparam logic [1:0] OP_WRITE = 2'b01;
    localparam logic [1:0] OP_READ = 2'b10;
    localparam logic [1:0] OP_RESPONSE = 2'b11;

    localparam logic [95:0] DEFAULTS = {
        16'h0010,
        16'h0400,
        16'd4320,
        16'd7680,
        16'd1984,
        16'hFFE0
    };

    // byte position within the packet
    logic [1:0] byte_index;
    logic       header_byte;
    logic       low_byte;
    logic       high_byte;

    assign header_byte = byte_index == 2'd0;
    assign low_byte = byte_index == 2'd1;
    assign high_byte = byte_index == 2'd2;

    always_ff @(posedge ring_clk) begin
        if (ring_rst)
            byte_index <= 2'd0;
        else if (ring_in_valid)
            byte_index <= high_byte ? 2'd0 : byte_index + 2'd1;
    end

    // header fields
    logic [1:0] op;
    logic [1:0] hop;
    logic [3:0] address;
    logic       at_target;
    logic       writable;

    assign op = ring_in_data[7:6];
    assign hop = ring_in_data[5:4];
    assign address = ring_in_data[3:0];
    assign at_target = hop == 2'd0;
    assign writable = address <= 4'd5;

    // register read
    logic [15:0] read_value;

    always_comb begin
        case (address)
            4'd0: read_value = config_values[15:0];
            4'd1: read_value = config_values[31:16];
            4'd2: read_value = config_values[47:32];
            4'd3: read_value = config_values[63:48];
            4'd4: read_value = config_values[79:64];
            4'd5: read_value = config_values[95:80];
            4'd8: read_value = status_values[15:0];
            4'd9: read_value = status_values[31:16];
            4'd10: read_value = status_values[47:32];
            4'd11: read_value = status_values[63:48];
            default: read_value = 16'h0000;
        endcase
    end

    // header decode
    logic [7:0] header_out;
    logic       header_writes;
    logic       header_replaces;

    always_comb begin
        header_out = ring_in_data;
        header_writes = 1'b0;
        header_replaces = 1'b0;
        case (op)
            OP_BROADCAST: begin
                header_writes = writable;
            end
            OP_WRITE: begin
                if (at_target) begin
                    header_out = {OP_RESPONSE, 2'b00, address};
                    header_writes = writable;
                    header_replaces = !writable;
                end else begin
                    header_out = {op, hop - 2'd1, address};
                end
            end
            OP_READ: begin
                if (at_target) begin
                    header_out = {OP_RESPONSE, 2'b00, address};
                    header_replaces = 1'b1;
                end else begin
                    header_out = {op, hop - 2'd1, address};
                end
            end
            default: begin
                // responses pass unchanged
            end
        endcase
    end

    // packet state
    logic [3:0]  packet_address;
    logic        packet_writes;
    logic        packet_replaces;
    logic [15:0] packet_value;
    logic [7:0]  packet_low_data;

    // the value is taken at the header so that the two data bytes of a response belong together
    always_ff @(posedge ring_clk) begin
        if (ring_in_valid && header_byte) begin
            packet_address <= address;
            packet_writes <= header_writes;
            packet_replaces <= header_replaces;
            packet_value <= read_value;
        end
        if (ring_in_valid && low_byte)
            packet_low_data <= ring_in_data;
    end

    // outgoing byte
    logic [7:0] data_out;
    logic [7:0] next_out;

    assign data_out = packet_replaces ? (low_byte ? packet_value[7:0] : packet_value[15:8]) : ring_in_data;
    assign next_out = header_byte ? header_out : data_out;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'h00;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data <= ring_in_valid ? next_out : 8'h00;
        end
    end

    // register write, both data bytes at once
    logic commit;

    assign commit = ring_in_valid && high_byte && packet_writes;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            config_values <= DEFAULTS;
            config_written <= 1'b0;
        end else begin
            for (int register_index = 0; register_index < 6; register_index++) begin
                if (commit && (packet_address == 4'(register_index)))
                    config_values[16*register_index +: 16] <= {ring_in_data, packet_low_data};
            end
            config_written <= commit;
        end
    end

endmodule
