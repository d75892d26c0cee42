module tdf_config (
    input  logic        clk,
    input  logic        rst,
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic        ring_reset_in_core,
    input  logic [95:0] ring_config_values,
    input  logic        ring_config_written,
    output logic [63:0] ring_status_values,
    output logic [95:0] core_config_values,
    output logic        core_config_loaded,
    output logic        core_config_update,
    input  logic [63:0] core_status_values
);

    localparam logic [95:0] DEFAULTS = {
        16'h0010,
        16'h0400,
        16'd4320,
        16'd7680,
        16'd1984,
        16'hFFE0
    };

    // only the ring reset clears the two handshakes. a core reset leaves them running and
    // asks for a reload, because a core-side clear could let the ring take a stale
    // acknowledge for a new transfer.
    // the reload is asked for when the core reset ends, and the ring returns the reload phase
    // it saw with each transfer. a transfer that started before the ring saw the new phase
    // can miss a write made during the reset, so it does not count as the reload.

    // configuration, ring side
    logic        config_request;
    logic        config_pending;
    logic [95:0] config_held;
    logic        config_acknowledge;
    logic        config_acknowledge_synced;
    logic        reload_request;
    logic        reload_request_synced;
    logic        reload_phase;
    logic        reload_phase_synced;
    logic        held_phase;
    logic        config_start;

    tdf_sync u_config_acknowledge_sync (
        .clk     (ring_clk),
        .async_in(config_acknowledge),
        .sync_out(config_acknowledge_synced)
    );

    tdf_sync u_reload_request_sync (
        .clk     (ring_clk),
        .async_in(reload_request),
        .sync_out(reload_request_synced)
    );

    tdf_sync u_reload_phase_sync (
        .clk     (ring_clk),
        .async_in(reload_phase),
        .sync_out(reload_phase_synced)
    );

    assign config_start = !ring_rst
                       && !config_request
                       && !config_acknowledge_synced
                       && (config_pending || ring_config_written || reload_request_synced);

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            config_request <= 1'b0;
            config_pending <= 1'b0;
        end else begin
            if (config_start)
                config_request <= 1'b1;
            else if (config_acknowledge_synced)
                config_request <= 1'b0;
            config_pending <= (config_pending || ring_config_written) && !config_start;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (config_start) begin
            config_held <= ring_config_values;
            held_phase <= reload_phase_synced;
        end
    end

    // configuration, core side
    logic config_request_synced;
    logic config_capture;

    tdf_sync u_config_request_sync (
        .clk     (clk),
        .async_in(config_request),
        .sync_out(config_request_synced)
    );

    assign config_capture = config_request_synced
                         && !config_acknowledge
                         && !ring_reset_in_core
                         && !rst;

    always_ff @(posedge clk) begin
        if (ring_reset_in_core)
            config_acknowledge <= 1'b0;
        else if (config_capture)
            config_acknowledge <= 1'b1;
        else if (!config_request_synced)
            config_acknowledge <= 1'b0;
    end

    // reload phase, which changes as the core reset ends
    logic reset_delayed;
    logic reset_ending;

    always_ff @(posedge clk)
        reset_delayed <= rst;

    assign reset_ending = reset_delayed && !rst;

    always_ff @(posedge clk) begin
        if (ring_reset_in_core)
            reload_phase <= 1'b0;
        else if (reset_ending)
            reload_phase <= !reload_phase;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            core_config_values <= DEFAULTS;
            core_config_loaded <= 1'b0;
            core_config_update <= 1'b0;
            reload_request <= 1'b0;
        end else begin
            if (reset_ending)
                reload_request <= 1'b1;
            if (config_capture)
                core_config_values <= config_held;
            if (config_capture && reload_request && (held_phase == reload_phase)) begin
                core_config_loaded <= 1'b1;
                reload_request <= 1'b0;
            end
            core_config_update <= config_capture;
        end
    end

    // status, core side
    logic        status_request;
    logic [63:0] status_held;
    logic        status_acknowledge;
    logic        status_acknowledge_synced;
    logic        status_start;

    tdf_sync u_status_acknowledge_sync (
        .clk     (clk),
        .async_in(status_acknowledge),
        .sync_out(status_acknowledge_synced)
    );

    assign status_start = !ring_reset_in_core
                       && !status_request
                       && !status_acknowledge_synced;

    always_ff @(posedge clk) begin
        if (ring_reset_in_core)
            status_request <= 1'b0;
        else if (status_start)
            status_request <= 1'b1;
        else if (status_acknowledge_synced)
            status_request <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (status_start)
            status_held <= core_status_values;
    end

    // status, ring side
    logic status_request_synced;
    logic status_capture;

    tdf_sync u_status_request_sync (
        .clk     (ring_clk),
        .async_in(status_request),
        .sync_out(status_request_synced)
    );

    assign status_capture = status_request_synced
                         && !status_acknowledge
                         && !ring_rst;

    always_ff @(posedge ring_clk) begin
        if (ring_rst)
            status_acknowledge <= 1'b0;
        else if (status_capture)
            status_acknowledge <= 1'b1;
        else if (!status_request_synced)
            status_acknowledge <= 1'b0;
    end

    always_ff @(posedge ring_clk) begin
        if (ring_rst)
            ring_status_values <= 64'h0;
        else if (status_capture)
            ring_status_values <= status_held;
    end

endmodule
