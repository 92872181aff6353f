// ============================================================================
// hf_event_cdc.sv : single events carried between clocks as toggles
// ============================================================================

module hf_event_cdc (
    // Sending side
    input  logic send_clk,
    input  logic send_crossing_reset,
    input  logic send_event,

    // Receiving side
    input  logic receive_clk,
    input  logic receive_own_reset,
    input  logic receive_peer_hold,
    output logic receive_event
);

    logic toggle;
    logic toggle_sync;
    logic toggle_seen;

    always_ff @(posedge send_clk) begin
        if (send_crossing_reset) begin
            toggle <= 1'b0;
        end else if (send_event) begin
            toggle <= !toggle;
        end
    end

    hf_sync u_toggle_sync (
        .clk      (receive_clk),
        .reset    (1'b0),
        .data_in  (toggle),
        .data_out (toggle_sync)
    );

    always_ff @(posedge receive_clk) begin
        toggle_seen   <= toggle_sync;
        receive_event <= toggle_sync != toggle_seen && !receive_own_reset && !receive_peer_hold;
    end

endmodule
