module tdf_result_tx (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    input  logic [39:0] in_data,
    input  logic        in_last,
    input  logic        in_user,
    output logic        advance,
    output logic        results_tvalid,
    input  logic        results_tready,
    output logic [39:0] results_tdata,
    output logic        results_tlast,
    output logic        results_tuser
);

    logic push;
    logic pop;
    logic head_free;

    assign push = advance && in_valid;
    assign pop = results_tvalid && results_tready;
    assign head_free = !results_tvalid || pop;

    // skid entry behind the head
    logic        skid_valid;
    logic [39:0] skid_data;
    logic        skid_last;
    logic        skid_user;
    logic        skid_valid_next;

    assign skid_valid_next = head_free ? (skid_valid && push) : (skid_valid || push);

    // The markers are registers of their own that read 0 while no result is
    // offered, so that they are known from reset and leave the block straight from
    // a flop, as the other result outputs do.
    always_ff @(posedge clk) begin
        if (rst) begin
            results_tvalid <= 1'b0;
            results_tlast <= 1'b0;
            results_tuser <= 1'b0;
            skid_valid <= 1'b0;
            advance <= 1'b0;
        end else begin
            if (head_free) begin
                results_tvalid <= skid_valid || push;
                results_tlast <= skid_valid ? skid_last : push && in_last;
                results_tuser <= skid_valid ? skid_user : push && in_user;
            end
            skid_valid <= skid_valid_next;
            advance <= !skid_valid_next;
        end
    end

    // head and skid data
    always_ff @(posedge clk) begin
        if (head_free && skid_valid)
            results_tdata <= skid_data;
        else if (head_free && push)
            results_tdata <= in_data;
        if (push && skid_valid_next) begin
            skid_data <= in_data;
            skid_last <= in_last;
            skid_user <= in_user;
        end
    end

    // advance is low whenever the skid entry is full, so a push always finds room
    // The check starts once reset has acted: before that the state is whatever the
    // registers started with (the sign-off's gate-level runs start them all at 1).
    // The initial value holds in simulation only, and synthesis, which ignores
    // assertions, drops the unread flop.
    bit reset_seen = 1'b0;
    always_ff @(posedge clk) if (rst) reset_seen <= 1'b1;

    overflow: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(push && skid_valid && !head_free));

endmodule
