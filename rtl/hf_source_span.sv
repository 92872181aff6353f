// ============================================================================
// hf_source_span.sv : source banks, rows and pixel limit of one operand
// ============================================================================

module hf_source_span (
    input  logic [12:0] position,
    output logic [3:0]  bank_mask,
    output logic [7:0]  row,
    output logic [7:0]  row_next,
    output logic [7:0]  limit,
    output logic [9:0]  last_word
);

    logic [2:0]  word_mask;
    logic [7:0]  mask_shifted;
    logic        near_end;
    logic [13:0] reach;

    // Words touched
    assign word_mask    = (position[1:0] == 2'd0) ? 3'b011 : 3'b111;
    assign mask_shifted = {5'd0, word_mask} << position[3:2];
    assign bank_mask    = mask_shifted[3:0] | mask_shifted[7:4];

    assign row      = position[11:4];
    assign row_next = position[11:4] + 8'd1;

    // Pixels at or past the CTU end
    assign near_end = (position[11:3] == 9'h1FF);

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            limit[i] = ~position[12] & (~near_end | (({1'b0, position[2:0]} + 4'(i)) < 4'd8));
        end
    end

    // Last word that holds a compared pixel
    assign reach     = {1'b0, position} + 14'd7;
    assign last_word = (reach >= 14'd4096) ? 10'h3FF : reach[11:2];

endmodule
