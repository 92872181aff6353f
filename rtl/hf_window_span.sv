// ============================================================================
// hf_window_span.sv : window banks and rows of one operand
// ============================================================================

module hf_window_span (
    input  logic        slot,
    input  logic        narrow,
    input  logic [12:0] position,
    output logic [7:0]  bank_mask,
    output logic [7:0]  row,
    output logic [7:0]  row_next
);

    logic [2:0]  word_mask;
    logic [15:0] mask_shifted;
    logic [7:0]  slot_flip;

    // Words touched
    always_comb begin
        if (narrow) begin
            word_mask = (position[1:0] == 2'd0) ? 3'b001 : 3'b011;
        end else begin
            word_mask = (position[1:0] == 2'd0) ? 3'b011 : 3'b111;
        end
    end

    assign mask_shifted = {13'd0, word_mask} << position[4:2];
    assign bank_mask    = mask_shifted[7:0] | mask_shifted[15:8];

    // Virtual bit 12 is 0 in the left slot, the slot that the CTU does not own
    assign slot_flip = {~slot, 7'd0};
    assign row       = position[12:5] ^ slot_flip;
    assign row_next  = (position[12:5] + 8'd1) ^ slot_flip;

endmodule
