// ============================================================================
// hf_src_ingress.sv : source stream port, CTU framing and padding
// ============================================================================

module hf_src_ingress
    import hf_pkg::*;
(
    input  logic        clk,
    input  logic        core_reset,

    // Source stream
    input  logic        src_valid,
    output logic        src_ready,
    input  logic [95:0] src_data,
    input  logic        src_last,
    input  logic        src_row_start,

    // Beat stream
    output logic        beat_valid,
    output logic [9:0]  beat_group,
    output logic [95:0] beat_pixels,
    output logic        beat_first,
    output logic        beat_last,

    // CTU state
    output logic [1:0]  ctu_generation,
    output logic        ctu_slot,
    output logic        ctu_has_left,
    output ctu_config_t ctu_config,

    // Configuration copy
    input  logic        config_valid,
    input  ctu_config_t config_data,
    output logic        config_loaded,

    // Pacing and CTU start conditions
    input  logic        hash_wants_beat,
    input  logic        lookahead_room,
    input  logic        heads_ready,
    input  logic        ctu_done,
    input  logic [1:0]  slot_in_flight,
    input  logic [1:0]  recon_slot_dirty,
    input  logic        recon_backlog_full,
    input  logic        recon_padding,

    output logic        src_frame_error
);

    typedef enum logic [1:0] {
        WAIT_START,
        STREAM,
        PAD,
        WAIT_DONE
    } ingress_state_t;

    ingress_state_t state;
    ingress_state_t state_next;

    logic [9:0] next_group;
    logic       pad_ready;
    logic       started;
    logic       beat_padding;
    logic       beat_src_last;
    logic       accept;
    logic       port_beat;
    logic       start_accept;
    logic       next_slot;
    logic       pace_ok;
    logic       start_ok;
    logic       ready_held;

    assign accept       = src_valid && src_ready;
    assign port_beat    = beat_valid && !beat_padding;
    assign start_accept = accept && state == WAIT_START;
    assign next_slot    = started && !ctu_slot;

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    // A CTU ends at src_last or at its last group, whichever comes first
    always_comb begin
        state_next = state;
        case (state)
            WAIT_START,
            STREAM: begin
                if (port_beat) begin
                    if (beat_last) begin
                        state_next = WAIT_DONE;
                    end else if (beat_src_last) begin
                        state_next = PAD;
                    end else begin
                        state_next = STREAM;
                    end
                end
            end
            PAD: begin
                if (pad_ready && next_group == 10'd1023) begin
                    state_next = WAIT_DONE;
                end
            end
            WAIT_DONE: begin
                if (ctu_done) begin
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
        end else if (port_beat) begin
            next_group <= beat_group + 1'b1;
        end else if (pad_ready) begin
            next_group <= next_group + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            src_frame_error <= 1'b0;
        end else begin
            src_frame_error <= port_beat && beat_last != beat_src_last;
        end
    end

    // ------------------------------------------------------------------------
    // Port and pacing
    // ------------------------------------------------------------------------

    assign pace_ok  = hash_wants_beat && lookahead_room;
    assign start_ok = heads_ready && config_loaded && !slot_in_flight[next_slot] && !recon_slot_dirty[next_slot]
                   && !recon_backlog_full && !recon_padding;

    // Ready drops for the cycle after every accepted beat, which lets the
    // framing decision use the registered beat. The hash unit takes at most
    // one beat in four cycles, and the gap costs no throughput.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            ready_held <= 1'b0;
            pad_ready  <= 1'b0;
        end else begin
            ready_held <= !accept && pace_ok && (state_next == STREAM || (state_next == WAIT_START && start_ok));
            pad_ready  <= pace_ok && state_next == PAD;
        end
    end

    // The reset also masks the port, because the flop clears only a cycle
    // after the reset arrives and no beat may be taken in that cycle
    assign src_ready = ready_held && !core_reset;

    // ------------------------------------------------------------------------
    // Beat stream
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept || pad_ready;
        end
    end

    // Padding repeats the last pixel of the CTU's last beat, which is still
    // held in the beat register.
    always_ff @(posedge clk) begin
        beat_padding <= pad_ready;
        if (src_ready || pad_ready) begin
            beat_group    <= next_group;
            beat_first    <= next_group == 10'd0;
            beat_last     <= next_group == 10'd1023;
            beat_src_last <= src_last;
            beat_pixels   <= pad_ready ? {4{beat_pixels[95:72]}} : src_data;
        end
    end

    // ------------------------------------------------------------------------
    // CTU state
    // ------------------------------------------------------------------------

    ctu_config_t config_clamped;
    ctu_config_t config_reset;

    always_comb begin
        config_clamped = config_data;
        if (config_data.chain_depth == 5'd0) begin
            config_clamped.chain_depth = 5'd1;
        end else if (config_data.chain_depth > 5'd16) begin
            config_clamped.chain_depth = 5'd16;
        end
    end

    assign config_reset = '{
        recon_enable: 1'b1,
        lazy_enable:  1'b1,
        chain_depth:  CHAIN_DEPTH_RESET,
        nice_length:  NICE_LENGTH_RESET,
        good_length:  GOOD_LENGTH_RESET,
        lazy_limit:   LAZY_LIMIT_RESET
    };

    always_ff @(posedge clk) begin
        if (core_reset) begin
            started        <= 1'b0;
            ctu_generation <= 2'd0;
            ctu_has_left   <= 1'b0;
            ctu_config     <= config_reset;
        end else if (start_accept) begin
            started        <= 1'b1;
            ctu_generation <= started ? ctu_generation + 1'b1 : 2'd0;
            ctu_has_left   <= started && !src_row_start;
            ctu_config     <= config_clamped;
        end
    end

    assign ctu_slot = ctu_generation[0];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            config_loaded <= 1'b0;
        end else if (config_valid) begin
            config_loaded <= 1'b1;
        end
    end

endmodule
