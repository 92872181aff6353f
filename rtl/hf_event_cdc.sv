// ============================================================================
// hf_event_cdc.sv : events carried between clocks by a toggle handshake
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

    logic request;
    logic pending;
    logic idle;
    logic request_sync;
    logic acknowledge;
    logic acknowledge_sync;

    // ------------------------------------------------------------------------
    // Sending side
    // ------------------------------------------------------------------------

    // The request changes again only after the receiver has acknowledged
    // it, so no two changes fall between its samples. Events that arrive
    // meanwhile are merged and sent as one once the acknowledge returns.
    assign idle = request == acknowledge_sync;

    // Cleared halfway through the core's hold, which drops an event still
    // pending at a core reset
    always_ff @(posedge send_clk) begin
        if (send_crossing_reset) begin
            request <= 1'b0;
            pending <= 1'b0;
        end else if (idle && (pending || send_event)) begin
            request <= !request;
            pending <= 1'b0;
        end else if (send_event) begin
            pending <= 1'b1;
        end
    end

    hf_sync u_acknowledge_sync (
        .clk      (send_clk),
        .reset    (1'b0),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // ------------------------------------------------------------------------
    // Receiving side
    // ------------------------------------------------------------------------

    hf_sync u_request_sync (
        .clk      (receive_clk),
        .reset    (1'b0),
        .data_in  (request),
        .data_out (request_sync)
    );

    always_ff @(posedge receive_clk) begin
        acknowledge   <= request_sync;
        receive_event <= request_sync != acknowledge && !receive_own_reset && !receive_peer_hold;
    end

endmodule
