// ============================================================================
// hf_fold.sv : in-order fold of candidate lengths of one search
// ============================================================================

module hf_fold (
    input  logic        clk,
    input  logic        core_reset,
    input  logic [7:0]  nice_length,

    // Job start and cancel
    input  logic        start,
    input  logic [11:0] start_position,
    input  logic [4:0]  start_depth,
    input  logic [4:0]  start_quarter_depth,
    input  logic        cancel,

    // Lengths known without a compare
    input  logic        known_valid,
    input  logic [3:0]  known_index,
    input  logic [12:0] known_length,
    input  logic [12:0] known_distance,

    // Compare steps
    input  logic        step_valid,
    input  logic        step_final,
    input  logic [3:0]  step_index,
    input  logic [12:0] step_length,
    input  logic [12:0] step_distance,

    // Walk end
    input  logic        walk_end,
    input  logic [4:0]  walk_last,

    // Result
    input  logic        emit,
    output logic        active,
    output logic        busy,
    output logic        busy_next,
    output logic        result_ready,
    output logic        quarter_ready,
    output logic [12:0] result_length,
    output logic [12:0] result_distance,
    output logic [12:0] result_end,
    output logic [12:0] result_quarter_length,
    output logic [12:0] result_quarter_distance,
    output logic [12:0] result_quarter_end,
    output logic [12:0] lower_bound
);

    localparam int RANKS = 16;

    // =========================================================================
    // Job state
    // =========================================================================

    logic [11:0]             search_position;
    logic [12:0]             remaining;
    logic [4:0]              depth;
    logic [4:0]              quarter_depth;
    logic                    walk_ended;
    logic [4:0]              last_rank;
    logic [3:0]              pointer;
    logic [12:0]             best_length;
    logic [12:0]             best_distance;
    logic [12:0]             best_end;
    logic [12:0]             quarter_length;
    logic [12:0]             quarter_distance;
    logic [12:0]             quarter_end;
    logic                    waiting;

    // Candidate lengths, entry k - 1 for rank k
    logic [RANKS-1:0]        done;
    logic [RANKS-1:0][12:0]  length;
    logic [RANKS-1:0][12:0]  distance;

    // Each compare step, registered
    logic                    seen_valid;
    logic [3:0]              seen_index;
    logic [12:0]             seen_length;
    logic [12:0]             seen_distance;

    always_ff @(posedge clk) begin
        seen_index    <= step_index;
        seen_length   <= step_length;
        seen_distance <= step_distance;
        if (core_reset) begin
            seen_valid <= 1'b0;
        end else begin
            seen_valid <= step_valid & ~start;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            search_position <= start_position;
            remaining     <= 13'd4096 - {1'b0, start_position};
            depth         <= start_depth;
            quarter_depth <= start_quarter_depth;
        end
        // Steps are written a cycle late, to keep the compare result off the
        // table, and the entry takes a late write at the pointer directly. A
        // running length is written as well and stays unread until its final
        // step marks it done.
        if (seen_valid && !start) begin
            length[seen_index]   <= seen_length;
            distance[seen_index] <= seen_distance;
        end
        if (known_valid) begin
            length[known_index]   <= known_length;
            distance[known_index] <= known_distance;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset || start) begin
            done <= '0;
        end
        if (!core_reset) begin
            if (known_valid) begin
                done[known_index] <= 1'b1;
            end
            if (step_valid && step_final) begin
                done[step_index] <= 1'b1;
            end
        end
    end

    // =========================================================================
    // Fold step
    // =========================================================================

    logic        entry_done;
    logic [12:0] entry_length;
    logic [12:0] entry_distance;
    logic [3:0]  pointer_run;
    logic [4:0]  rank;
    logic        take;
    logic        better;
    logic        stop_after;
    logic        stop;
    logic [12:0] fold_length;
    logic [12:0] fold_distance;
    logic [12:0] entry_end;
    logic        in_quarter;

    assign rank = {1'b0, pointer} + 5'd1;
    assign take = active & entry_done;

    // The entry at the pointer is registered to keep the table mux off the
    // compare. A start can only bring the head's known length, so it is
    // chosen last, to keep it off the index compares.
    assign pointer_run = pointer + {3'd0, take};

    always_ff @(posedge clk) begin
        if (core_reset) begin
            pointer    <= 4'd0;
            entry_done <= 1'b0;
        end else if (start) begin
            pointer    <= 4'd0;
            entry_done <= known_valid;
        end else begin
            pointer    <= pointer_run;
            entry_done <= (known_valid & (known_index == pointer_run))
                        | (step_valid & step_final & (step_index == pointer_run))
                        | done[pointer_run];
        end

        if (start) begin
            entry_length   <= known_length;
            entry_distance <= known_distance;
        end else if (known_valid && known_index == pointer_run) begin
            entry_length   <= known_length;
            entry_distance <= known_distance;
        end else if (step_valid && step_index == pointer_run) begin
            entry_length   <= step_length;
            entry_distance <= step_distance;
        end else if (seen_valid && seen_index == pointer_run) begin
            entry_length   <= seen_length;
            entry_distance <= seen_distance;
        end else begin
            entry_length   <= length[pointer_run];
            entry_distance <= distance[pointer_run];
        end
    end

    assign better = entry_length > best_length;

    // End after a long enough candidate, the depth, or the last of the walk
    assign stop_after = (entry_length >= {5'd0, nice_length})
                      | (entry_length >= remaining)
                      | (rank == depth)
                      | (walk_ended & (rank == last_rank));
    assign stop = active & (entry_done ? stop_after : (walk_ended & (rank > last_rank)));

    // The end is added beside the compare, so only a select follows it
    assign entry_end     = {1'b0, search_position} + entry_length;
    assign fold_length   = (take & better) ? entry_length : best_length;
    assign fold_distance = (take & better) ? entry_distance : best_distance;
    assign in_quarter    = take & (rank <= quarter_depth);

    // =========================================================================
    // State
    // =========================================================================

    always_ff @(posedge clk) begin
        if (core_reset) begin
            active     <= 1'b0;
            waiting    <= 1'b0;
            walk_ended <= 1'b0;
        end else if (start) begin
            active           <= 1'b1;
            waiting          <= 1'b0;
            walk_ended       <= walk_end;
            last_rank        <= walk_last;
            best_length      <= 13'd0;
            best_distance    <= 13'd0;
            best_end         <= {1'b0, start_position};
            quarter_length   <= 13'd0;
            quarter_distance <= 13'd0;
            quarter_end      <= {1'b0, start_position};
        end else if (cancel) begin
            active  <= 1'b0;
            waiting <= 1'b0;
        end else begin
            if (walk_end) begin
                walk_ended <= 1'b1;
                last_rank  <= walk_last;
            end
            if (take) begin
                best_length   <= fold_length;
                best_distance <= fold_distance;
                best_end      <= result_end;
            end
            if (in_quarter) begin
                quarter_length   <= fold_length;
                quarter_distance <= fold_distance;
                quarter_end      <= result_end;
            end
            if (stop) begin
                active  <= 1'b0;
                waiting <= ~emit;
            end else if (emit) begin
                waiting <= 1'b0;
            end
        end
    end

    assign busy      = active | waiting;
    assign busy_next = start | (~cancel & ((active & ~(stop & emit)) | (waiting & ~emit)));

    // =========================================================================
    // Result
    // =========================================================================

    assign result_ready            = stop | waiting;
    assign result_length           = fold_length;
    assign result_distance         = fold_distance;
    assign result_end              = (take & better) ? entry_end : best_end;
    assign quarter_ready           = take & (rank == quarter_depth);
    assign result_quarter_length   = in_quarter ? fold_length : quarter_length;
    assign result_quarter_distance = in_quarter ? fold_distance : quarter_distance;
    assign result_quarter_end      = in_quarter ? result_end : quarter_end;

    // =========================================================================
    // Lower bound
    // =========================================================================

    // Any running length, capped at the nice length, is a bound on the result,
    // because a candidate after the stopping one exists only past a nice length.
    // The candidate at the fold pointer will be folded, so its length needs no
    // cap. Without that, a string much longer than the lookahead never frees it.
    logic [12:0] seen_bound;
    logic        seen_whole;
    logic        seen_raises;
    logic        nice_raises;

    // Both bounds are compared with the held one beside the cap choice
    assign seen_whole  = (seen_index <= pointer) || (seen_length <= {5'd0, nice_length});
    assign seen_bound  = seen_whole ? seen_length : {5'd0, nice_length};
    assign seen_raises = seen_length > lower_bound;
    assign nice_raises = {5'd0, nice_length} > lower_bound;

    always_ff @(posedge clk) begin
        if (core_reset || start) begin
            lower_bound <= 13'd0;
        end else if (seen_valid && active && (seen_whole ? seen_raises : nice_raises)) begin
            lower_bound <= seen_bound;
        end
    end

endmodule
