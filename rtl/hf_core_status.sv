// ============================================================================
// hf_core_status.sv : CTU completion, counters and error flags
// ============================================================================

module hf_core_status (
    input  logic        clk,
    input  logic        core_reset,

    // CTU progress
    input  logic        beat_valid,
    input  logic        beat_first,
    input  logic [1:0]  ctu_generation,
    input  logic        ctu_slot,
    input  logic        ctu_has_left,
    input  logic        heads_ready,
    input  logic        config_loaded,
    input  logic        ctu_done,
    input  logic [12:0] ctu_string_count,
    input  logic [12:0] ctu_palette_count,
    input  logic [12:0] ctu_pixel_count,
    input  logic        last_word_sent,
    output logic [1:0]  slot_in_flight,
    output logic        ctu_completed,

    // Errors
    input  logic        src_frame_error,
    input  logic        recon_frame_error,
    input  logic        clear_valid,
    input  logic [1:0]  clear_flags,
    output logic [1:0]  error_flags,

    // Copy for the registers
    output logic [5:0]  status_flags,
    output logic [31:0] ctu_count,
    output logic [31:0] ctu_cycles,
    output logic [12:0] string_count,
    output logic [12:0] palette_count,
    output logic [12:0] pixel_count
);

    // ------------------------------------------------------------------------
    // CTUs in flight
    // ------------------------------------------------------------------------

    // A CTU is tracked by its slot from its first beat until its last word
    // has been sent. At most two are in flight, because a CTU starts only
    // after the one two before has completed.
    logic [31:0] slot_cycles [2];
    logic [12:0] slot_string [2];
    logic [12:0] slot_palette [2];
    logic [12:0] slot_pixel [2];
    logic [1:0]  slot_done;
    logic        oldest;
    logic        words_sent;
    logic        done_delayed;
    logic        ctu_start;

    assign ctu_start     = beat_valid && beat_first;
    assign ctu_completed = words_sent && slot_done[oldest];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            oldest       <= 1'b0;
            words_sent   <= 1'b0;
            done_delayed <= 1'b0;
        end else begin
            done_delayed <= ctu_done;
            if (ctu_completed) begin
                oldest     <= !oldest;
                words_sent <= last_word_sent;
            end else if (last_word_sent) begin
                words_sent <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (core_reset) begin
                slot_in_flight[slot] <= 1'b0;
                slot_done[slot]      <= 1'b0;
            end else begin
                if (ctu_start && ctu_slot == slot[0]) begin
                    slot_in_flight[slot] <= 1'b1;
                end else if (ctu_completed && oldest == slot[0]) begin
                    slot_in_flight[slot] <= 1'b0;
                end
                if (done_delayed && ctu_slot == slot[0]) begin
                    slot_done[slot] <= 1'b1;
                end else if (ctu_completed && oldest == slot[0]) begin
                    slot_done[slot] <= 1'b0;
                end
            end
        end
    end

    // Counts from the cycle after the first beat is accepted and stops in
    // the cycle after the last word is sent, which gives their difference.
    // The 32-bit counts step in two halves, the upper one on a flag set a
    // cycle ahead when the lower half is about to wrap, to keep a full-width
    // carry out of one cycle.
    logic [1:0] slot_low_full;
    logic [1:0] slot_sent;

    // A last word belongs to the oldest CTU, or to the next one once the
    // oldest's own has been sent
    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            slot_sent[slot] = (oldest == slot[0] && words_sent)
                            || (last_word_sent && (oldest ^ words_sent) == slot[0]);
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (ctu_start && ctu_slot == slot[0]) begin
                slot_cycles[slot]   <= 32'd1;
                slot_low_full[slot] <= 1'b0;
            end else if (slot_in_flight[slot] && !slot_sent[slot]) begin
                slot_cycles[slot][15:0]  <= slot_cycles[slot][15:0] + 16'd1;
                slot_cycles[slot][31:16] <= slot_cycles[slot][31:16] + {15'd0, slot_low_full[slot]};
                slot_low_full[slot]      <= (slot_cycles[slot][15:0] == 16'hFFFE);
            end
        end
    end

    // The element counts are taken a cycle after ctu_done, when they are
    // certain to have been updated
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (done_delayed && ctu_slot == slot[0]) begin
                slot_string[slot]  <= ctu_string_count;
                slot_palette[slot] <= ctu_palette_count;
                slot_pixel[slot]   <= ctu_pixel_count;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Completed CTUs
    // ------------------------------------------------------------------------

    logic count_low_full;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            ctu_count        <= 32'd0;
            count_low_full   <= 1'b0;
            ctu_cycles       <= 32'd0;
            string_count     <= 13'd0;
            palette_count    <= 13'd0;
            pixel_count      <= 13'd0;
        end else if (ctu_completed) begin
            ctu_count[15:0]  <= ctu_count[15:0] + 16'd1;
            ctu_count[31:16] <= ctu_count[31:16] + {15'd0, count_low_full};
            count_low_full   <= (ctu_count[15:0] == 16'hFFFE);
            ctu_cycles       <= slot_cycles[oldest];
            string_count     <= slot_string[oldest];
            palette_count    <= slot_palette[oldest];
            pixel_count      <= slot_pixel[oldest];
        end
    end

    assign status_flags = {heads_ready && config_loaded, ctu_has_left, ctu_generation, ctu_slot, slot_in_flight != 2'b00};

    // ------------------------------------------------------------------------
    // Error flags
    // ------------------------------------------------------------------------

    logic [1:0] error_set;

    assign error_set = {recon_frame_error, src_frame_error};

    // A flag set in the cycle of its clear stays set
    always_ff @(posedge clk) begin
        if (core_reset) begin
            error_flags <= 2'b00;
        end else begin
            error_flags <= error_set | (error_flags & ~(clear_valid ? clear_flags : 2'b00));
        end
    end

endmodule
