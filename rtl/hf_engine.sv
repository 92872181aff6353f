// ============================================================================
// hf_engine.sv : window, source buffer, walker, match unit and fold
// ============================================================================

module hf_engine
    import hf_pkg::*;
(
    input  logic         clk,
    input  logic         core_reset,

    // Beat stream and CTU state
    input  logic         beat_valid,
    input  logic [9:0]   beat_group,
    input  logic [95:0]  beat_pixels,
    input  logic         beat_first,
    input  logic         ctu_slot,
    input  logic [7:0]   nice_length,

    // Reconstructed writes
    input  logic         recon_write_valid,
    output logic         recon_write_ready,
    input  logic         recon_write_slot,
    input  logic [9:0]   recon_write_word,
    input  logic [95:0]  recon_write_data,
    output logic         recon_write_idle,

    // Chain read port
    output logic         chain_read_valid,
    output logic [12:0]  chain_read_position,
    input  chain_entry_t chain_read_data,
    input  logic         chain_read_data_valid,

    // First compares
    input  logic         first_coming,
    input  logic         first_valid,
    input  logic [9:0]   first_group,
    input  logic [12:0]  first_head,
    output logic         first_result_valid,
    output logic [9:0]   first_result_group,
    output logic [2:0]   first_result_count,

    // Jobs
    input  logic         job_valid,
    output logic         job_ready,
    input  logic         job_id,
    input  logic [11:0]  job_position,
    input  logic [12:0]  job_head,
    input  logic         job_usable,
    input  logic [1:0]   job_tag,
    input  logic [4:0]   job_depth,
    input  logic [4:0]   job_quarter_depth,
    input  logic         job_head_count_valid,
    input  logic [2:0]   job_head_count,
    input  logic         job_cancel,
    input  logic         job_cancel_id,

    // Results
    output logic         result_valid,
    output logic         result_id,
    output logic [12:0]  result_length,
    output logic [12:0]  result_distance,
    output logic [12:0]  result_end,
    output logic [12:0]  result_quarter_length,
    output logic [12:0]  result_quarter_distance,
    output logic [1:0]   quarter_valid,
    output logic [1:0][12:0] quarter_length,
    output logic [1:0][12:0] quarter_distance,
    output logic [12:0]  job_lower_bound_0,
    output logic [12:0]  job_lower_bound_1,

    output logic         engine_idle
);

    // =========================================================================
    // Job slots
    // =========================================================================

    logic       start;
    logic [1:0] cancel;
    logic [1:0] kill;
    logic       older_job;
    logic [1:0] slot_free;

    logic [1:0]        fold_active;
    logic [1:0]        fold_busy;
    logic [1:0]        fold_busy_next;
    logic [1:0]        fold_waiting;
    logic [1:0]        fold_ready;
    logic [1:0]        fold_quarter_ready;
    logic [1:0][12:0]  fold_length;
    logic [1:0][12:0]  fold_distance;
    logic [1:0][12:0]  fold_end;
    logic [1:0][12:0]  fold_quarter_length;
    logic [1:0][12:0]  fold_quarter_distance;
    logic [1:0][12:0]  lower_bound;

    assign start = job_valid & job_ready;

    // Anything left of a job that is not folding is dropped
    always_comb begin
        for (int j = 0; j < 2; j++) begin
            cancel[j] = job_cancel & (job_cancel_id == 1'(j));
            kill[j]   = ~fold_active[j] | cancel[j];
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            older_job <= 1'b0;
            slot_free <= 2'b00;
        end else begin
            if (start && fold_busy[~job_id]) begin
                older_job <= ~job_id;
            end else if (start) begin
                older_job <= job_id;
            end
            slot_free <= ~fold_busy_next;
        end
    end

    // A job waits for its own slot, so a search can be queued behind a
    // running one and start in the cycle that its result leaves.
    assign job_ready = slot_free[job_id];

    // =========================================================================
    // Writes and banks
    // =========================================================================

    logic             beat_defer;
    logic             beat_fixed;
    logic             held_valid;
    logic             held_slot;
    logic [9:0]       held_group;
    logic [95:0]      held_pixels;
    logic [10:0]      committed_words;
    logic [7:0]       window_blocked;
    logic [3:0]       source_blocked;
    logic [7:0]       window_read_enable;
    logic [7:0][7:0]  window_read_address;
    logic [7:0][95:0] window_read_data;
    logic [3:0]       source_read_enable;
    logic [3:0][7:0]  source_read_address;
    logic [3:0][95:0] source_read_data;

    // A beat can wait a cycle for its bank unless a held beat or a first
    // compare needs the next cycle, because neither of those ever waits.
    assign beat_fixed = held_valid | first_coming;

    hf_beat_hold u_beat_hold (
        .clk             (clk),
        .core_reset      (core_reset),
        .ctu_slot        (ctu_slot),
        .beat_valid      (beat_valid),
        .beat_first      (beat_first),
        .beat_group      (beat_group),
        .beat_pixels     (beat_pixels),
        .beat_defer      (beat_defer),
        .held_valid      (held_valid),
        .held_slot       (held_slot),
        .held_group      (held_group),
        .held_pixels     (held_pixels),
        .committed_words (committed_words)
    );

    hf_window u_window (
        .clk               (clk),
        .core_reset        (core_reset),
        .ctu_slot          (ctu_slot),
        .beat_valid        (beat_valid),
        .beat_fixed        (beat_fixed),
        .beat_defer        (beat_defer),
        .beat_group        (beat_group),
        .beat_pixels       (beat_pixels),
        .held_valid        (held_valid),
        .held_slot         (held_slot),
        .held_group        (held_group),
        .held_pixels       (held_pixels),
        .recon_write_valid (recon_write_valid),
        .recon_write_ready (recon_write_ready),
        .recon_write_slot  (recon_write_slot),
        .recon_write_word  (recon_write_word),
        .recon_write_data  (recon_write_data),
        .recon_write_idle  (recon_write_idle),
        .read_blocked      (window_blocked),
        .read_enable       (window_read_enable),
        .read_address      (window_read_address),
        .read_data         (window_read_data)
    );

    hf_source_buffer u_source_buffer (
        .clk          (clk),
        .core_reset   (core_reset),
        .beat_valid   (beat_valid),
        .beat_fixed   (beat_fixed),
        .beat_defer   (beat_defer),
        .beat_group   (beat_group),
        .beat_pixels  (beat_pixels),
        .held_valid   (held_valid),
        .held_group   (held_group),
        .held_pixels  (held_pixels),
        .read_blocked (source_blocked),
        .read_enable  (source_read_enable),
        .read_address (source_read_address),
        .read_data    (source_read_data)
    );

    // =========================================================================
    // Walker and match unit
    // =========================================================================

    logic [1:0][1:0]  queue_count;
    logic [1:0]       push_valid;
    logic [1:0][3:0]  push_index;
    logic [1:0][12:0] push_distance;
    logic [1:0][12:0] push_window_position;
    logic [1:0][12:0] push_source_position;
    logic [1:0]       push_offset;
    logic [1:0]       push_committed;
    logic [1:0]       known_valid;
    logic [1:0][3:0]  known_index;
    logic [1:0][12:0] known_length;
    logic [1:0][12:0] known_distance;
    logic [1:0]       walk_end;
    logic [1:0][4:0]  walk_last;
    logic             walker_busy;
    logic             step_valid;
    logic             step_final;
    logic             step_job;
    logic [3:0]       step_index;
    logic [12:0]      step_length;
    logic [12:0]      step_distance;
    logic             match_busy;

    hf_walker u_walker (
        .clk                   (clk),
        .core_reset            (core_reset),
        .ctu_slot              (ctu_slot),
        .start                 (start),
        .start_id              (job_id),
        .start_position        (job_position),
        .start_head            (job_head),
        .start_usable          (job_usable),
        .start_tag             (job_tag),
        .start_depth           (job_depth),
        .start_count_valid     (job_head_count_valid),
        .start_count           (job_head_count),
        .kill                  (kill),
        .older_job             (older_job),
        .committed_words       (committed_words),
        .chain_read_valid      (chain_read_valid),
        .chain_read_position   (chain_read_position),
        .chain_read_data       (chain_read_data),
        .chain_read_data_valid (chain_read_data_valid),
        .queue_count           (queue_count),
        .push_valid            (push_valid),
        .push_index            (push_index),
        .push_distance         (push_distance),
        .push_window_position  (push_window_position),
        .push_source_position  (push_source_position),
        .push_offset           (push_offset),
        .push_committed        (push_committed),
        .known_valid           (known_valid),
        .known_index           (known_index),
        .known_length          (known_length),
        .known_distance        (known_distance),
        .walk_end              (walk_end),
        .walk_last             (walk_last),
        .walker_busy           (walker_busy)
    );

    hf_match u_match (
        .clk                  (clk),
        .core_reset           (core_reset),
        .ctu_slot             (ctu_slot),
        .first_valid          (first_valid),
        .first_group          (first_group),
        .first_head           (first_head),
        .first_result_valid   (first_result_valid),
        .first_result_group   (first_result_group),
        .first_result_count   (first_result_count),
        .push_valid           (push_valid),
        .push_index           (push_index),
        .push_distance        (push_distance),
        .push_window_position (push_window_position),
        .push_source_position (push_source_position),
        .push_offset          (push_offset),
        .push_committed       (push_committed),
        .queue_count          (queue_count),
        .older_job            (older_job),
        .kill                 (kill),
        .committed_words      (committed_words),
        .beat_valid           (beat_valid),
        .beat_bank            (beat_group[2:0]),
        .beat_defer           (beat_defer),
        .held_valid           (held_valid),
        .held_bank            (held_group[2:0]),
        .window_blocked       (window_blocked),
        .source_blocked       (source_blocked),
        .window_read_enable   (window_read_enable),
        .window_read_address  (window_read_address),
        .window_read_data     (window_read_data),
        .source_read_enable   (source_read_enable),
        .source_read_address  (source_read_address),
        .source_read_data     (source_read_data),
        .step_valid           (step_valid),
        .step_final           (step_final),
        .step_job             (step_job),
        .step_index           (step_index),
        .step_length          (step_length),
        .step_distance        (step_distance),
        .match_busy           (match_busy)
    );

    // =========================================================================
    // Folds
    // =========================================================================

    logic [1:0] emit;

    for (genvar j = 0; j < 2; j++) begin : gen_fold
        hf_fold u_fold (
            .clk                     (clk),
            .core_reset              (core_reset),
            .nice_length             (nice_length),
            .start                   (start & (job_id == 1'(j))),
            .start_position          (job_position),
            .start_depth             (job_depth),
            .start_quarter_depth     (job_quarter_depth),
            .cancel                  (cancel[j]),
            .known_valid             (known_valid[j]),
            .known_index             (known_index[j]),
            .known_length            (known_length[j]),
            .known_distance          (known_distance[j]),
            .step_valid              (step_valid & (step_job == 1'(j))),
            .step_final              (step_final),
            .step_index              (step_index),
            .step_length             (step_length),
            .step_distance           (step_distance),
            .walk_end                (walk_end[j]),
            .walk_last               (walk_last[j]),
            .emit                    (emit[j]),
            .active                  (fold_active[j]),
            .busy                    (fold_busy[j]),
            .busy_next               (fold_busy_next[j]),
            .waiting                 (fold_waiting[j]),
            .result_ready            (fold_ready[j]),
            .quarter_ready           (fold_quarter_ready[j]),
            .result_length           (fold_length[j]),
            .result_distance         (fold_distance[j]),
            .result_end              (fold_end[j]),
            .result_quarter_length   (fold_quarter_length[j]),
            .result_quarter_distance (fold_quarter_distance[j]),
            .lower_bound             (lower_bound[j])
        );
    end

    assign job_lower_bound_0 = lower_bound[0];
    assign job_lower_bound_1 = lower_bound[1];

    // =========================================================================
    // Result port
    // =========================================================================

    // A waiting result goes first, so at most one job waits
    logic emit_id;

    assign emit_id = fold_ready[1] & (~fold_ready[0] | (fold_waiting[1] & ~fold_waiting[0]));
    assign emit[0] = fold_ready[0] & ~emit_id & ~cancel[0];
    assign emit[1] = fold_ready[1] & emit_id & ~cancel[1];

    always_ff @(posedge clk) begin
        result_id               <= emit_id;
        result_length           <= fold_length[emit_id];
        result_distance         <= fold_distance[emit_id];
        result_end              <= fold_end[emit_id];
        result_quarter_length   <= fold_quarter_length[emit_id];
        result_quarter_distance <= fold_quarter_distance[emit_id];
        if (core_reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= emit != 2'b00;
        end
    end

    // Quarter-depth results ahead of the full result, one port per job slot
    always_ff @(posedge clk) begin
        for (int j = 0; j < 2; j++) begin
            quarter_length[j]   <= fold_quarter_length[j];
            quarter_distance[j] <= fold_quarter_distance[j];
            if (core_reset) begin
                quarter_valid[j] <= 1'b0;
            end else begin
                quarter_valid[j] <= fold_quarter_ready[j] & ~cancel[j] & ~(start & (job_id == 1'(j)));
            end
        end
    end

    // =========================================================================
    // Idle
    // =========================================================================

    always_ff @(posedge clk) begin
        if (core_reset) begin
            engine_idle <= 1'b0;
        end else begin
            engine_idle <= (fold_busy == 2'b00) & ~job_valid & ~first_valid & ~walker_busy & ~match_busy
                         & ~held_valid & recon_write_idle & ~recon_write_valid;
        end
    end

    // Two searches at most, each on a free id
    always_ff @(posedge clk) begin
        if (!core_reset && start) begin
            assert (!fold_busy[job_id] || cancel[job_id]);
        end
    end

endmodule
