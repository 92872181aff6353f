// ============================================================================
// hf_string_rate.sv : string code size against palette index cost
// ============================================================================

module hf_string_rate (
    input  logic [12:0] length,
    input  logic [12:0] distance,
    output logic        beats_index
);

    // The longest string code is 49 bits, so every string of 3 or more beats
    // 26 bits a pixel and every string of 10 or more beats 5 bits a pixel.
    // Only strings of 3 to 9 pixels need the bit count, on 4-bit lengths.
    logic       long_string;
    logic [3:0] short_length;
    logic [3:0] length_offset;

    assign long_string   = (length > 13'd9);
    assign short_length  = length[3:0];
    assign length_offset = short_length - 4'd2;

    // Leading ones
    logic [1:0] length_msb;
    logic [3:0] distance_msb;

    always_comb begin
        length_msb = '0;
        for (int bit_index = 1; bit_index < 3; bit_index++) begin
            if (length_offset[bit_index]) begin
                length_msb = 2'(bit_index);
            end
        end
    end

    always_comb begin
        distance_msb = '0;
        for (int bit_index = 1; bit_index < 13; bit_index++) begin
            if (distance[bit_index]) begin
                distance_msb = 4'(bit_index);
            end
        end
    end

    // 1 + EG(L-3) + EG(D-1) against 5L
    logic [4:0] msb_sum;
    logic [5:0] code_bits;
    logic [5:0] index_bits;

    assign msb_sum     = {3'b000, length_msb} + {1'b0, distance_msb};
    assign code_bits   = {msb_sum, 1'b0} + 6'd3;
    assign index_bits  = {short_length, 2'b00} + {2'b00, short_length};
    assign beats_index = long_string || (code_bits < index_bits);

endmodule
