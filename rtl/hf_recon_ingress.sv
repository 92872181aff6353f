// ============================================================================
// hf_recon_ingress.sv : reconstructed stream port and window writes
// ============================================================================

module hf_recon_ingress (
    input  logic        clk,
    input  logic        core_reset,

    // Reconstructed stream
    input  logic        recon_valid,
    output logic        recon_ready,
    input  logic [95:0] recon_data,
    input  logic        recon_last,

    // Coded CTUs
    input  logic        ctu_done,
    input  logic        ctu_slot,
    input  logic        ctu_recon_enable,

    // Window write port
    output logic        recon_write_valid,
    input  logic        recon_write_ready,
    output logic        recon_write_slot,
    output logic [9:0]  recon_write_word,
    output logic [95:0] recon_write_data,
    input  logic        recon_write_idle,

    // Slot reuse
    output logic [1:0]  recon_slot_dirty,
    output logic        recon_backlog_full,
    output logic        recon_padding,

    output logic        recon_frame_error
);

    typedef enum logic [1:0] {
        WAIT_START,
        STREAM,
        PAD,
        FLUSH
    } recon_state_t;

    recon_state_t state;
    recon_state_t state_next;

    logic [7:0]  pending;
    logic [7:0]  pending_next;
    logic        recon_slot;
    logic        write_enable;
    logic [9:0]  next_group;
    logic [1:0]  flush_wait;
    logic        held_valid;
    logic [95:0] held_data;
    logic [9:0]  held_group;
    logic        held_last;
    logic        accept;
    logic        write_free;
    logic        held_leave;
    logic        held_final;
    logic        pad_load;
    logic        write_load;
    logic        flush_done;
    logic        finish;
    logic        ready_held;
    logic        short_end;
    logic        padding_pending;

    assign accept     = recon_valid && recon_ready;
    assign write_free = !recon_write_valid || recon_write_ready;
    assign held_leave = held_valid && (!write_enable || write_free);
    assign held_final = held_last || held_group == 10'd1023;
    assign pad_load   = state == PAD && write_free;
    assign write_load = (held_valid && write_enable && write_free) || pad_load;
    assign flush_done = state == FLUSH && flush_wait == 2'd2 && !recon_write_valid && recon_write_idle;
    assign finish     = (held_leave && held_final && !write_enable) || flush_done;

    // ------------------------------------------------------------------------
    // Coded CTUs awaiting their reconstruction
    // ------------------------------------------------------------------------

    // Reconstructions arrive in coding order and slots alternate, and the
    // slot of the one being received is a toggle. A slot is dirty from the
    // end of a CTU coded with RECON_EN until its reconstruction is written.
    assign pending_next = pending + {7'd0, ctu_done} - {7'd0, finish};

    always_ff @(posedge clk) begin
        if (core_reset) begin
            pending    <= 8'd0;
            recon_slot <= 1'b0;
        end else begin
            pending <= pending_next;
            if (finish) begin
                recon_slot <= !recon_slot;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (core_reset) begin
                recon_slot_dirty[slot] <= 1'b0;
            end else if (ctu_done && ctu_recon_enable && ctu_slot == slot[0]) begin
                recon_slot_dirty[slot] <= 1'b1;
            end else if (finish && write_enable && recon_slot == slot[0]) begin
                recon_slot_dirty[slot] <= 1'b0;
            end
        end
    end

    // With three or more CTUs waiting, the oldest was coded without RECON_EN,
    // because the third could not start otherwise. Its slot's flag then
    // belongs to a later CTU.
    assign write_enable       = pending < 8'd3 && recon_slot_dirty[recon_slot];
    assign recon_backlog_full = pending >= 8'd254;

    // A written reconstruction that ends early is padded one word at a time
    // after its last beat, for up to about 1,030 cycles. The next CTU can
    // read the padding as its left slot, so its first beat is held until the
    // padding is written. The hold is taken from the port itself so that it
    // also covers a first beat in the cycle after that last beat.
    assign short_end     = accept && recon_last && next_group != 10'd1023 && write_enable;
    assign recon_padding = short_end || padding_pending;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            padding_pending <= 1'b0;
        end else if (short_end) begin
            padding_pending <= 1'b1;
        end else if (finish) begin
            padding_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    always_comb begin
        state_next = state;
        case (state)
            WAIT_START,
            STREAM: begin
                if (held_leave) begin
                    if (!held_final) begin
                        state_next = STREAM;
                    end else if (!write_enable) begin
                        state_next = WAIT_START;
                    end else if (held_group == 10'd1023) begin
                        state_next = FLUSH;
                    end else begin
                        state_next = PAD;
                    end
                end
            end
            PAD: begin
                if (pad_load && next_group == 10'd1023) begin
                    state_next = FLUSH;
                end
            end
            FLUSH: begin
                if (flush_done) begin
                    state_next = WAIT_START;
                end
            end
            default: begin
                state_next = WAIT_START;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            state <= WAIT_START;
        end else begin
            state <= state_next;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            next_group <= 10'd0;
        end else if (held_leave) begin
            next_group <= held_last && !write_enable ? 10'd0 : held_group + 1'b1;
        end else if (pad_load) begin
            next_group <= next_group + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            recon_frame_error <= 1'b0;
        end else begin
            recon_frame_error <= held_leave && held_last != (held_group == 10'd1023);
        end
    end

    // The last word must have left the engine's buffer before the slot is
    // reused. The idle flag lags a write by a cycle and is sampled two
    // cycles after the port has emptied.
    always_ff @(posedge clk) begin
        if (state != FLUSH || recon_write_valid) begin
            flush_wait <= 2'd0;
        end else if (flush_wait != 2'd2) begin
            flush_wait <= flush_wait + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Port
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_reset) begin
            ready_held <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            ready_held <= !accept && !(held_valid && !held_leave)
                          && (state_next == STREAM || (state_next == WAIT_START && pending_next != 8'd0));
            held_valid <= accept || (held_valid && !held_leave);
        end
    end

    // Masked by the reset in the cycle before the flop clears
    assign recon_ready = ready_held && !core_reset;

    always_ff @(posedge clk) begin
        if (recon_ready) begin
            held_data  <= recon_data;
            held_group <= next_group;
            held_last  <= recon_last;
        end
    end

    // ------------------------------------------------------------------------
    // Window writes
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_reset) begin
            recon_write_valid <= 1'b0;
        end else if (write_load) begin
            recon_write_valid <= 1'b1;
        end else if (recon_write_ready) begin
            recon_write_valid <= 1'b0;
        end
    end

    // Padding repeats the last pixel of the last beat
    always_ff @(posedge clk) begin
        if (write_load) begin
            recon_write_slot <= recon_slot;
            recon_write_word <= pad_load ? next_group : held_group;
            recon_write_data <= pad_load ? {4{held_data[95:72]}} : held_data;
        end
    end

endmodule
