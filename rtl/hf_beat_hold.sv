// ============================================================================
// hf_beat_hold.sv : held beat write and committed word count
// ============================================================================

module hf_beat_hold (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        ctu_slot,
    input  logic        beat_valid,
    input  logic        beat_first,
    input  logic [9:0]  beat_group,
    input  logic [95:0] beat_pixels,
    input  logic        beat_defer,
    output logic        held_valid,
    output logic        held_slot,
    output logic [9:0]  held_group,
    output logic [95:0] held_pixels,
    output logic [10:0] committed_words
);

    logic        beat_written;
    logic [10:0] committed_base;

    assign beat_written = beat_valid & ~beat_defer;

    // Beat held for one cycle behind a read
    always_ff @(posedge clk) begin
        if (core_reset) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= beat_valid & beat_defer;
        end
    end

    // Every beat is captured, so that the late defer drives held_valid alone
    always_ff @(posedge clk) begin
        if (beat_valid) begin
            held_slot   <= ctu_slot;
            held_group  <= beat_group;
            held_pixels <= beat_pixels;
        end
    end

    // Words of the CTU written so far
    assign committed_base = (beat_valid & beat_first) ? 11'd0 : committed_words;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            committed_words <= 11'd0;
        end else begin
            committed_words <= committed_base + {10'd0, beat_written} + {10'd0, held_valid};
        end
    end

    // A second first compare never comes while a beat is held
    always_ff @(posedge clk) begin
        if (!core_reset) begin
            assert (!(held_valid && beat_defer));
        end
    end

endmodule
