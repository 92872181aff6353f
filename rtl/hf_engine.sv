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
    input  logic [1:0]   job_id,
    input  logic [11:0]  job_position,
    input  logic [12:0]  job_head,
    input  logic         job_usable,
    input  logic [1:0]   job_tag,
    input  logic [4:0]   job_depth,
    input  logic [4:0]   job_quarter_depth,
    input  logic         job_head_count_valid,
    input  logic [2:0]   job_head_count,
    input  logic [2:0]   job_cancel,
    input  logic [2:0]   job_lead,

    // Results
    output logic         result_valid,
    output logic [1:0]   result_id,
    output logic [12:0]  result_length,
    output logic [12:0]  result_distance,
    output logic [12:0]  result_end,
    output logic [12:0]  result_quarter_length,
    output logic [12:0]  result_quarter_distance,
    output logic [12:0]  result_quarter_end,
    output logic [2:0]   quarter_valid,
    output logic [2:0][12:0] quarter_length,
    output logic [2:0][12:0] quarter_distance,
    output logic [2:0][12:0] quarter_end,
    output logic [2:0][12:0] job_lower_bound,

    output logic         engine_idle
);

    // =========================================================================
    // Job slots
    // =========================================================================

    localparam int JOBS = 3;

    logic            start;
    logic [2:0]      start_slot;
    logic [2:0]      cancel;
    logic [2:0]      kill;
    logic [2:0][2:0] older;
    logic [2:0]      slot_free;

    logic [2:0]        fold_active;
    logic [2:0]        fold_busy;
    logic [2:0]        fold_busy_next;
    logic [2:0]        fold_ready;
    logic [2:0]        fold_quarter_ready;
    logic [2:0][12:0]  fold_length;
    logic [2:0][12:0]  fold_distance;
    logic [2:0][12:0]  fold_end;
    logic [2:0][12:0]  fold_quarter_length;
    logic [2:0][12:0]  fold_quarter_distance;
    logic [2:0][12:0]  fold_quarter_end;

    assign start = job_valid & job_ready;

    // Anything left of a job that is not folding is dropped
    always_comb begin
        for (int j = 0; j < JOBS; j++) begin
            start_slot[j] = start & (job_id == 2'(j));
            cancel[j]     = job_cancel[j];
            kill[j]       = ~fold_active[j] | cancel[j];
        end
    end

    // Age order of the jobs, older[j][k] set when job j started before job k.
    // A new job is younger than every busy one and older than every free one.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            for (int j = 0; j < JOBS; j++) begin
                for (int k = 0; k < JOBS; k++) begin
                    older[j][k] <= j < k;
                end
            end
            slot_free <= '0;
        end else begin
            for (int j = 0; j < JOBS; j++) begin
                for (int k = 0; k < JOBS; k++) begin
                    if (start_slot[k] && j != k) begin
                        older[j][k] <= fold_busy[j];
                        older[k][j] <= ~fold_busy[j];
                    end
                end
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

    logic [2:0][1:0]  queue_count;
    logic [2:0]       push_valid;
    logic [2:0][3:0]  push_index;
    logic [2:0][12:0] push_distance;
    logic [2:0][12:0] push_window_position;
    logic [2:0][12:0] push_source_position;
    logic [2:0]       push_offset;
    logic [2:0]       push_committed;
    logic [2:0]       known_valid;
    logic [2:0][3:0]  known_index;
    logic [2:0][12:0] known_length;
    logic [2:0][12:0] known_distance;
    logic [2:0]       walk_end;
    logic [2:0][4:0]  walk_last;
    logic             walker_busy;
    logic             step_valid;
    logic             step_final;
    logic [1:0]       step_job;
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
        .older                 (older),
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
        .older                (older),
        .kill                 (kill),
        .job_lead             (job_lead),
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

    logic [2:0] emit;

    for (genvar j = 0; j < JOBS; j++) begin : gen_fold
        hf_fold u_fold (
            .clk                     (clk),
            .core_reset              (core_reset),
            .nice_length             (nice_length),
            .start                   (start_slot[j]),
            .start_position          (job_position),
            .start_depth             (job_depth),
            .start_quarter_depth     (job_quarter_depth),
            .cancel                  (cancel[j]),
            .known_valid             (known_valid[j]),
            .known_index             (known_index[j]),
            .known_length            (known_length[j]),
            .known_distance          (known_distance[j]),
            .step_valid              (step_valid & (step_job == 2'(j))),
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
            .result_ready            (fold_ready[j]),
            .quarter_ready           (fold_quarter_ready[j]),
            .result_length           (fold_length[j]),
            .result_distance         (fold_distance[j]),
            .result_end              (fold_end[j]),
            .result_quarter_length   (fold_quarter_length[j]),
            .result_quarter_distance (fold_quarter_distance[j]),
            .result_quarter_end      (fold_quarter_end[j]),
            .lower_bound             (job_lower_bound[j])
        );
    end

    // =========================================================================
    // Result port
    // =========================================================================

    // The oldest result goes first
    logic [2:0] emit_select;

    always_comb begin
        for (int j = 0; j < JOBS; j++) begin
            emit_select[j] = fold_ready[j];
            for (int k = 0; k < JOBS; k++) begin
                if (k != j) begin
                    emit_select[j] = emit_select[j] & (~fold_ready[k] | older[j][k]);
                end
            end
            emit[j] = emit_select[j] & ~cancel[j];
        end
    end

    always_ff @(posedge clk) begin
        result_id               <= {emit_select[2], emit_select[1]};
        result_length           <= '0;
        result_distance         <= '0;
        result_end              <= '0;
        result_quarter_length   <= '0;
        result_quarter_distance <= '0;
        result_quarter_end      <= '0;
        for (int j = 0; j < JOBS; j++) begin
            if (emit_select[j]) begin
                result_length           <= fold_length[j];
                result_distance         <= fold_distance[j];
                result_end              <= fold_end[j];
                result_quarter_length   <= fold_quarter_length[j];
                result_quarter_distance <= fold_quarter_distance[j];
                result_quarter_end      <= fold_quarter_end[j];
            end
        end
        if (core_reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= emit != '0;
        end
    end

    // Quarter-depth results ahead of the full result, one port per job slot
    always_ff @(posedge clk) begin
        for (int j = 0; j < JOBS; j++) begin
            quarter_length[j]   <= fold_quarter_length[j];
            quarter_distance[j] <= fold_quarter_distance[j];
            quarter_end[j]      <= fold_quarter_end[j];
            if (core_reset) begin
                quarter_valid[j] <= 1'b0;
            end else begin
                quarter_valid[j] <= fold_quarter_ready[j] & ~cancel[j] & ~start_slot[j];
            end
        end
    end

    // =========================================================================
    // Idle
    // =========================================================================

    // Reconstructed writes do not hold the end of a CTU. Each carries its
    // slot, and the ingress keeps a slot from reuse until it is written.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            engine_idle <= 1'b0;
        end else begin
            engine_idle <= (fold_busy == '0) & ~job_valid & ~first_valid & ~walker_busy & ~match_busy
                         & ~held_valid;
        end
    end

    // Three searches at most, each on a free id, and one result at a time
    always_ff @(posedge clk) begin
        if (!core_reset && start) begin
            assert (!fold_busy[job_id] || cancel[job_id]);
        end
        if (!core_reset) begin
            assert ($onehot0(emit_select));
        end
    end

endmodule
