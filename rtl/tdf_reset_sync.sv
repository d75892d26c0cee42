module tdf_reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic scan_mode,
    output logic rst
);

    logic rst_n_synced;

    tdf_sync u_sync (
        .clk     (clk),
        .async_in(rst_n_pin),
        .sync_out(rst_n_synced)
    );

    // the tester drives the reset straight from the pin in scan mode
    assign rst = scan_mode ? !rst_n_pin : !rst_n_synced;

endmodule
