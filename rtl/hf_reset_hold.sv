// ============================================================================
// hf_reset_hold.sv : stretched reset indication for the other clock domain
// ============================================================================

module hf_reset_hold #(
    parameter int COUNT_WIDTH = 7
) (
    input  logic clk,
    input  logic reset,
    output logic hold,
    output logic crossing_reset
);

    localparam logic [COUNT_WIDTH-1:0] MIDPOINT = {1'b1, {(COUNT_WIDTH-1){1'b0}}};

    logic [COUNT_WIDTH-1:0] remaining;

    always_ff @(posedge clk) begin
        if (reset) begin
            remaining <= '1;
        end else if (remaining != '0) begin
            remaining <= remaining - 1'b1;
        end
    end

    // The crossing flops are cleared halfway through the hold. The other
    // domain then sees the hold well before they change and well after.
    always_ff @(posedge clk) begin
        hold           <= reset || remaining != '0;
        crossing_reset <= !reset && remaining == MIDPOINT;
    end

endmodule
