// ============================================================================
// hf_hash.sv : hash unit, links each position into the tables
// ============================================================================

module hf_hash
    import hf_pkg::*;
(
    input  logic         clk,
    input  logic         core_reset,

    // Beat stream and CTU state
    input  logic         beat_valid,
    input  logic [95:0]  beat_pixels,
    input  logic         beat_last,
    input  logic [1:0]   ctu_generation,
    input  logic         ctu_slot,
    input  logic         ctu_has_left,

    output logic         hash_wants_beat,
    output logic         heads_ready,

    // Link records
    output logic         link_valid,
    output logic [11:0]  link_position,
    output logic [12:0]  link_head,
    output logic         link_usable,
    output logic [1:0]   link_tag,

    // Chain read port
    input  logic         chain_read_valid,
    input  logic [12:0]  chain_read_position,
    output chain_entry_t chain_read_data,
    output logic         chain_read_data_valid
);

    // ------------------------------------------------------------------------
    // Pixel buffer
    // ------------------------------------------------------------------------

    logic [23:0] pixel_buffer [5];
    logic [2:0]  pixel_count;
    logic [11:0] hash_position;
    logic        tail;
    logic [3:0]  buffer_open;

    // Buffered pixels followed by the arriving beat
    logic [23:0] pixel_run [6];

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            pixel_run[i] = beat_pixels[23:0];
            for (int j = 0; j < 4; j++) begin
                if (i == int'(pixel_count) + j) begin
                    pixel_run[i] = beat_pixels[24*j +: 24];
                end
            end
            if (i < 5 && i < int'(pixel_count)) begin
                pixel_run[i] = pixel_buffer[i];
            end
        end
    end

    logic [3:0] available;
    logic       tail_now;
    logic       end_position;
    logic       hash_step;

    assign available     = {1'b0, pixel_count} + (beat_valid ? 4'd4 : 4'd0);
    assign tail_now      = tail || (beat_valid && beat_last);
    assign end_position  = &hash_position[11:1];
    assign hash_step     = available >= 4'd3 || (tail_now && available != 4'd0);

    always_ff @(posedge clk) begin
        for (int i = 0; i < 5; i++) begin
            pixel_buffer[i] <= hash_step ? pixel_run[i + 1] : pixel_run[i];
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            pixel_count   <= '0;
            hash_position <= '0;
            tail          <= 1'b0;
        end else begin
            pixel_count   <= 3'(available - {3'b000, hash_step});
            hash_position <= hash_position + {11'd0, hash_step};
            tail          <= tail_now && !(hash_step && hash_position == 12'd4095);
        end
    end

    // ------------------------------------------------------------------------
    // Beat pacing
    // ------------------------------------------------------------------------

    // A beat is asked for only when it will find at most two pixels waiting,
    // which keeps record 4g within four cycles of beat g. A request is answered
    // by a beat two cycles later or not at all, so it waits until the earlier
    // requests have resolved. It also waits while the chain buffer of the next
    // word start is open, because linking cannot hold once the pixels are in.
    logic       wants_last;
    logic [1:0] start_bank;
    logic       wants_next;

    assign start_bank = hash_position[4:3] + {1'b0, hash_position[2:0] != 3'd0};
    assign wants_next = !tail_now && !hash_wants_beat && !wants_last
                     && available <= 4'd5 && !buffer_open[start_bank];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            hash_wants_beat <= 1'b0;
            wants_last      <= 1'b0;
        end else begin
            hash_wants_beat <= wants_next;
            wants_last      <= hash_wants_beat;
        end
    end

    // Beat contract
    always_ff @(posedge clk) begin
        if (!core_reset && beat_valid) begin
            assert (pixel_count <= 3'd2);
            assert (heads_ready);
        end
    end

    // ------------------------------------------------------------------------
    // Hash
    // ------------------------------------------------------------------------

    logic [23:0] hash_mix;
    logic [10:0] hash_index;
    logic [1:0]  hash_tag;

    assign hash_mix   = pixel_run[0]
                      ^ {pixel_run[1][16:0], pixel_run[1][23:17]}
                      ^ {pixel_run[2][9:0], pixel_run[2][23:10]};
    assign hash_index = hash_mix[10:0] ^ hash_mix[21:11];
    assign hash_tag   = hash_mix[23:22] ^ hash_mix[12:11];

    // ------------------------------------------------------------------------
    // Head table
    // ------------------------------------------------------------------------

    logic        head_access;
    head_entry_t head_write;
    head_entry_t head_read;

    assign head_access = hash_step && !end_position;

    assign head_write.generation = ctu_generation;
    assign head_write.valid      = 1'b1;
    assign head_write.position   = {ctu_slot, hash_position};

    hf_head_table u_head_table (
        .clk         (clk),
        .core_reset  (core_reset),
        .heads_ready (heads_ready),
        .read_valid  (head_access),
        .read_index  (hash_index),
        .read_entry  (head_read),
        .write_valid (head_access),
        .write_index (hash_index),
        .write_entry (head_write)
    );

    // ------------------------------------------------------------------------
    // Link stage
    // ------------------------------------------------------------------------

    logic        stage_valid;
    logic [11:0] stage_position;
    logic        stage_end;
    logic [1:0]  stage_tag;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= hash_step;
        end
    end

    always_ff @(posedge clk) begin
        stage_position <= hash_position;
        stage_end      <= end_position;
        stage_tag      <= end_position ? 2'd0 : hash_tag;
    end

    logic         current_candidate;
    logic         left_candidate;
    chain_entry_t chain_entry;

    assign current_candidate = head_read.generation == ctu_generation
                            && head_read.position[11:0] < stage_position;
    assign left_candidate    = head_read.generation == ctu_generation - 2'd1
                            && ctu_has_left;

    assign chain_entry.tag   = stage_tag;
    assign chain_entry.valid = !stage_end && head_read.valid && (current_candidate || left_candidate);
    assign chain_entry.link  = stage_end ? 13'd0 : head_read.position;

    hf_chain_table u_chain_table (
        .clk             (clk),
        .core_reset      (core_reset),
        .write_valid     (stage_valid),
        .write_position  ({ctu_slot, stage_position}),
        .write_entry     (chain_entry),
        .buffer_open     (buffer_open),
        .read_valid      (chain_read_valid),
        .read_position   (chain_read_position),
        .read_data       (chain_read_data),
        .read_data_valid (chain_read_data_valid)
    );

    // ------------------------------------------------------------------------
    // Link records
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_reset) begin
            link_valid <= 1'b0;
        end else begin
            link_valid <= stage_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid) begin
            link_position <= stage_position;
            link_head     <= chain_entry.link;
            link_usable   <= chain_entry.valid;
            link_tag      <= stage_tag;
        end
    end

endmodule
