// ============================================================================
// hf_handshake.sv : toggle handshake carrying one word between clocks
// ============================================================================

module hf_handshake #(
    parameter int WIDTH = 1
) (
    // Sending side
    input  logic             send_clk,
    input  logic             send_crossing_reset,
    input  logic             send_own_hold,
    input  logic             send_peer_hold,
    input  logic             send_valid,
    input  logic [WIDTH-1:0] send_data,
    output logic             send_ready,

    // Receiving side
    input  logic             receive_clk,
    input  logic             receive_own_reset,
    input  logic             receive_peer_hold,
    output logic             receive_valid,
    output logic [WIDTH-1:0] receive_data
);

    logic             request;
    logic [WIDTH-1:0] held_data;
    logic             request_sync;
    logic             acknowledge;
    logic             acknowledge_sync;
    logic             arrival;

    // ------------------------------------------------------------------------
    // Sending side
    // ------------------------------------------------------------------------

    assign send_ready = request == acknowledge_sync && !send_own_hold && !send_peer_hold;

    always_ff @(posedge send_clk) begin
        if (send_crossing_reset) begin
            request <= 1'b0;
        end else if (send_valid && send_ready) begin
            request <= !request;
        end
    end

    always_ff @(posedge send_clk) begin
        if (send_valid && send_ready) begin
            held_data <= send_data;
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

    // The synchronizers have no reset and follow the request through either
    // reset, and a reset never looks like a new request. The sender clears
    // its request only in the middle of its hold, which the receiver sees
    // well before and well after the change.
    hf_sync u_request_sync (
        .clk      (receive_clk),
        .reset    (1'b0),
        .data_in  (request),
        .data_out (request_sync)
    );

    assign arrival = request_sync != acknowledge && !receive_own_reset && !receive_peer_hold;

    always_ff @(posedge receive_clk) begin
        acknowledge   <= request_sync;
        receive_valid <= arrival;
    end

    always_ff @(posedge receive_clk) begin
        if (arrival) begin
            receive_data <= held_data;
        end
    end

endmodule
