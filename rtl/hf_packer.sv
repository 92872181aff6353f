// ============================================================================
// hf_packer.sv : syntax element coder and 64-bit word packer
// ============================================================================

module hf_packer
    import hf_pkg::*;
(
    input  logic        clk,
    input  logic        core_reset,

    // Element stream
    input  logic        element_valid,
    output logic        element_ready,
    input  logic [1:0]  element_kind,
    input  logic [12:0] element_length,
    input  logic [12:0] element_distance,
    input  logic [2:0]  element_index,
    input  logic [23:0] element_pixel,
    input  logic        element_last,

    // Entropy-coder stream
    output logic        ec_valid,
    input  logic        ec_ready,
    output logic [63:0] ec_data,
    output logic        ec_last,

    output logic        last_word_sent
);

    localparam int CODE_BITS     = 49;
    localparam int FIFO_DEPTH    = 5;
    localparam int FIFO_CAPACITY = FIFO_DEPTH + 1;

    function automatic logic [3:0] msb_index(input logic [12:0] value);
        msb_index = 4'd0;
        for (int bit_index = 0; bit_index < 13; bit_index++) begin
            if (value[bit_index]) begin
                msb_index = 4'(bit_index);
            end
        end
    endfunction

    logic element_take;

    assign element_take = element_valid && element_ready;

    // ------------------------------------------------------------------------
    // Code sizes
    // ------------------------------------------------------------------------

    // A string is '1', the Exp-Golomb code of L - 3 and that of D - 1. The
    // codes carry the values L - 2 and D behind as many zeros as the value
    // has bits after its leading one.
    logic [12:0] length_value;
    logic [3:0]  length_msb;
    logic [3:0]  distance_msb;

    assign length_value = element_length - 13'd2;
    assign length_msb   = msb_index(length_value);
    assign distance_msb = msb_index(element_distance);

    logic        sized_valid;
    logic [1:0]  sized_kind;
    logic [11:0] sized_length;
    logic [12:0] sized_distance;
    logic [5:0]  sized_length_shift;
    logic [5:0]  sized_distance_shift;
    logic [5:0]  sized_bits;
    logic [2:0]  sized_index;
    logic [23:0] sized_pixel;
    logic        sized_last;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            sized_valid <= 1'b0;
        end else begin
            sized_valid <= element_take;
        end
    end

    always_ff @(posedge clk) begin
        if (element_take) begin
            sized_kind           <= element_kind;
            sized_length         <= length_value[11:0];
            sized_distance       <= element_distance;
            sized_length_shift   <= 6'd47 - {1'b0, length_msb, 1'b0};
            sized_distance_shift <= 6'd46 - {1'b0, length_msb, 1'b0} - {1'b0, distance_msb, 1'b0};
            sized_index          <= element_index;
            sized_pixel          <= element_pixel;
            sized_last           <= element_last;
            case (element_kind)
                ELEMENT_STRING:  sized_bits <= 6'd3 + {1'b0, length_msb, 1'b0} + {1'b0, distance_msb, 1'b0};
                ELEMENT_PALETTE: sized_bits <= 6'd5;
                default:         sized_bits <= 6'd26;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Codes, left-aligned
    // ------------------------------------------------------------------------

    logic [CODE_BITS-1:0] string_code;
    logic [CODE_BITS-1:0] kind_code;

    assign string_code = {1'b1, 48'd0}
                       | ({37'd0, sized_length} << sized_length_shift)
                       | ({36'd0, sized_distance} << sized_distance_shift);

    always_comb begin
        case (sized_kind)
            ELEMENT_STRING:  kind_code = string_code;
            ELEMENT_PALETTE: kind_code = {2'b01, sized_index, 44'd0};
            default:         kind_code = {2'b00, sized_pixel, 23'd0};
        endcase
    end

    logic                 coded_valid;
    logic [CODE_BITS-1:0] coded_bits;
    logic [5:0]           coded_size;
    logic                 coded_last;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            coded_valid <= 1'b0;
        end else begin
            coded_valid <= sized_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (sized_valid) begin
            coded_bits <= kind_code;
            coded_size <= sized_bits;
            coded_last <= sized_last;
        end
    end

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    // The accumulator holds fill bits from bit 63 down and zeros below. After
    // a CTU's last code its remainder is sent in the next cycle, while the
    // next code merges into an empty accumulator and completes no word.
    logic [63:0]  accumulator;
    logic [5:0]   fill;
    logic         flush;
    logic [63:0]  merge_base;
    logic [5:0]   merge_fill;
    logic [112:0] merged;
    logic [6:0]   total;
    logic         word_full;
    logic         word_valid;
    logic [63:0]  word_data;
    logic         word_last;

    assign merge_base = flush ? 64'd0 : accumulator;
    assign merge_fill = flush ? 6'd0 : fill;
    assign merged     = {merge_base, 49'd0} | ({coded_bits, 64'd0} >> merge_fill);
    assign total      = {1'b0, merge_fill} + {1'b0, coded_size};
    assign word_full  = coded_valid && total[6];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            accumulator <= 64'd0;
            fill        <= 6'd0;
            flush       <= 1'b0;
        end else if (coded_valid) begin
            accumulator <= total[6] ? {merged[48:0], 15'd0} : merged[112:49];
            fill        <= total[5:0];
            flush       <= coded_last && total != 7'd64;
        end else if (flush) begin
            accumulator <= 64'd0;
            fill        <= 6'd0;
            flush       <= 1'b0;
        end
    end

    assign word_valid = flush || word_full;
    assign word_data  = flush ? accumulator : merged[112:49];
    assign word_last  = flush || (coded_last && total == 7'd64);

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    logic [3:0]  fifo_count;
    logic        fifo_valid;
    logic [64:0] fifo_data;
    logic [3:0]  words_ahead;

    hf_packer_fifo #(
        .WIDTH         (65),
        .DEPTH         (FIFO_DEPTH),
        .POINTER_WIDTH (3)
    ) u_fifo (
        .clk         (clk),
        .reset       (core_reset),
        .write_valid (word_valid),
        .write_data  ({word_last, word_data}),
        .read_valid  (fifo_valid),
        .read_data   (fifo_data),
        .read_ready  (ec_ready),
        .count       (fifo_count)
    );

    // Masked by the reset in the cycle before the FIFO clears
    assign ec_valid = fifo_valid && !core_reset;
    assign ec_data  = fifo_data[63:0];
    assign ec_last  = fifo_data[64] && fifo_valid;

    // Every element in flight and the one that may be taken next can each
    // add a word, and one remainder can follow the last of them. A remainder
    // before that is followed by a code that completes no word.
    assign words_ahead = fifo_count + {3'd0, coded_valid} + {3'd0, sized_valid} + {3'd0, element_take} + 4'd2;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            element_ready  <= 1'b0;
            last_word_sent <= 1'b0;
        end else begin
            element_ready  <= (words_ahead <= 4'(FIFO_CAPACITY));
            last_word_sent <= ec_valid && ec_ready && ec_last;
        end
    end

endmodule
