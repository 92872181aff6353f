// ============================================================================
// hf_walker.sv : chain walks of the two searches
// ============================================================================

module hf_walker
    import hf_pkg::*;
(
    input  logic             clk,
    input  logic             core_reset,
    input  logic             ctu_slot,

    // Job start
    input  logic             start,
    input  logic             start_id,
    input  logic [11:0]      start_position,
    input  logic [12:0]      start_head,
    input  logic             start_usable,
    input  logic [1:0]       start_tag,
    input  logic [4:0]       start_depth,
    input  logic             start_count_valid,
    input  logic [2:0]       start_count,
    input  logic [1:0]       kill,
    input  logic             older_job,
    input  logic [10:0]      committed_words,

    // Chain read port
    output logic             chain_read_valid,
    output logic [12:0]      chain_read_position,
    input  chain_entry_t     chain_read_data,
    input  logic             chain_read_data_valid,

    // Candidates to compare
    input  logic [1:0][1:0]  queue_count,
    output logic [1:0]       push_valid,
    output logic [1:0][3:0]  push_index,
    output logic [1:0][12:0] push_distance,
    output logic [1:0][12:0] push_window_position,
    output logic [1:0][12:0] push_source_position,
    output logic [1:0]       push_offset,
    output logic [1:0]       push_committed,

    // Lengths known without a compare
    output logic [1:0]       known_valid,
    output logic [1:0][3:0]  known_index,
    output logic [1:0][12:0] known_length,
    output logic [1:0][12:0] known_distance,

    // Walk end
    output logic [1:0]       walk_end,
    output logic [1:0][4:0]  walk_last,

    output logic             walker_busy
);

    // =========================================================================
    // Job and walk state
    // =========================================================================

    logic [1:0][11:0] job_position;
    logic [1:0][1:0]  job_tag;
    logic [1:0][4:0]  job_depth;
    logic [1:0][9:0]  job_last_word;
    logic [1:0]       want;
    logic [1:0][12:0] walk_position;
    logic [1:0][3:0]  walk_index;
    logic [1:0]       depth_left;
    logic             read_valid;
    logic             read_job;

    // =========================================================================
    // Candidates, skips and next links
    // =========================================================================

    logic             head_known;
    logic             head_walk;
    logic [2:0]       head_offset;
    logic [1:0]       arrive;
    logic [1:0]       response;
    logic [1:0]       has_next;
    logic [1:0]       tag_match;
    logic [1:0][12:0] candidate;
    logic [1:0][11:0] base_position;
    logic [1:0][12:0] virtual_position;
    logic [1:0][2:0]  offset;
    logic [1:0]       request;
    logic [1:0][12:0] request_position;
    logic [1:0][3:0]  request_index;
    logic [1:0]       room;
    logic [1:0]       ready;
    logic             owner;
    logic [1:0]       grant;

    // A head whose first four pixels were already compared either has its
    // final length or goes on at offset 4 (ending at once at the CTU end).
    assign head_known  = start_usable & start_count_valid
                       & ((start_count != 3'd4) | (start_position[11:2] == 10'h3FF));
    assign head_walk   = start_usable & (start_depth > 5'd1);
    assign head_offset = start_count_valid ? 3'd4 : 3'd0;

    // The committed check is made for both sources of a pushed candidate and
    // selected late, because the job start arrives late in the cycle. A walk
    // candidate is compared from its job position, so its last word is kept.
    function automatic logic [9:0] last_word(logic [12:0] position);
        logic [13:0] reach;

        reach = {1'b0, position} + 14'd7;
        return (reach >= 14'd4096) ? 10'h3FF : reach[11:2];
    endfunction

    logic       head_committed;
    logic [1:0] walk_committed;

    assign head_committed = {1'b0, last_word({1'b0, start_position} + {10'd0, head_offset})} < committed_words;

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            walk_committed[j] = {1'b0, job_last_word[j]} < committed_words;
        end
    end

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            arrive[j]    = start & (start_id == 1'(j));
            response[j]  = chain_read_data_valid & read_valid & (read_job == 1'(j)) & ~kill[j];
            tag_match[j] = (chain_read_data.tag == job_tag[j]);

            // Stop at an invalid link, a left candidate linking into the current slot, or the depth
            has_next[j] = chain_read_data.valid
                        & ~((walk_position[j][12] != ctu_slot) & (chain_read_data.link[12] == ctu_slot))
                        & depth_left[j];

            // Candidate entering the compare queue
            candidate[j]        = arrive[j] ? start_head : walk_position[j];
            base_position[j]    = arrive[j] ? start_position : job_position[j];
            offset[j]           = arrive[j] ? head_offset : 3'd0;
            virtual_position[j] = {~(candidate[j][12] ^ ctu_slot), candidate[j][11:0]};

            push_valid[j]           = (arrive[j] & start_usable & ~head_known)
                                    | (response[j] & (walk_index[j] != 4'd0) & tag_match[j]);
            push_index[j]           = arrive[j] ? 4'd0 : walk_index[j];
            push_distance[j]        = {1'b1, base_position[j]} - virtual_position[j];
            push_window_position[j] = virtual_position[j] + {10'd0, offset[j]};
            push_source_position[j] = {1'b0, base_position[j]} + {10'd0, offset[j]};
            push_offset[j]          = arrive[j] & start_count_valid;
            push_committed[j]       = arrive[j] ? head_committed : walk_committed[j];

            known_valid[j]    = (arrive[j] & head_known)
                              | (response[j] & (walk_index[j] != 4'd0) & ~tag_match[j]);
            known_index[j]    = push_index[j];
            known_length[j]   = arrive[j] ? {10'd0, start_count} : 13'd0;
            known_distance[j] = push_distance[j];

            walk_end[j]  = (arrive[j] & ~head_walk) | (response[j] & ~has_next[j]);
            walk_last[j] = arrive[j] ? {4'd0, start_usable} : ({1'b0, walk_index[j]} + 5'd1);

            // Chain read wanted
            request[j] = (arrive[j] & head_walk)
                       | (response[j] & has_next[j])
                       | (want[j] & ~kill[j] & ~arrive[j]);

            if (arrive[j]) begin
                request_position[j] = start_head;
                request_index[j]    = 4'd0;
            end else if (response[j]) begin
                request_position[j] = chain_read_data.link;
                request_index[j]    = walk_index[j] + 4'd1;
            end else begin
                request_position[j] = walk_position[j];
                request_index[j]    = walk_index[j];
            end

            // The response of a read pushes at most one entry, so leave room for it
            room[j]  = ({1'b0, arrive[j] ? 2'd0 : queue_count[j]} + {2'd0, push_valid[j]}) <= 3'd1;
            ready[j] = request[j] & room[j];
        end
    end

    // =========================================================================
    // Chain port
    // =========================================================================

    // The chain entry comes straight from the banks late in the cycle, and its
    // link goes back to them as the next address in the same cycle, so the
    // walker follows one link per cycle. Keep logic off this path. The older
    // search goes first, because it sets the decision time.
    assign owner    = ready[older_job] ? older_job : ~older_job;
    assign grant[0] = ready[0] & ~owner;
    assign grant[1] = ready[1] & owner;

    assign chain_read_valid    = |grant;
    assign chain_read_position = grant[1] ? request_position[1] : request_position[0];

    always_ff @(posedge clk) begin
        for (int j = 0; j < 2; j++) begin
            if (arrive[j]) begin
                job_position[j]  <= start_position;
                job_tag[j]       <= start_tag;
                job_depth[j]     <= start_depth;
                job_last_word[j] <= last_word({1'b0, start_position});
            end
            if (request[j]) begin
                walk_position[j] <= request_position[j];
                walk_index[j]    <= request_index[j];
            end

            // Depth left after the walk index, kept a cycle ahead of the chain entry
            if (arrive[j]) begin
                depth_left[j] <= request[j] ? (start_depth > 5'd1) : (({1'b0, walk_index[j]} + 5'd1) < start_depth);
            end else if (request[j] && response[j]) begin
                depth_left[j] <= ({1'b0, walk_index[j]} + 5'd2) < job_depth[j];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            want       <= 2'b00;
            read_valid <= 1'b0;
            read_job   <= 1'b0;
        end else begin
            for (int j = 0; j < 2; j++) begin
                want[j] <= request[j] & ~grant[j];
            end
            read_valid <= grant != 2'b00;
            read_job   <= grant[1];
        end
    end

    assign walker_busy = (want != 2'b00) | read_valid;

    always_ff @(posedge clk) begin
        if (!core_reset) begin
            for (int j = 0; j < 2; j++) begin
                assert (!response[j] || depth_left[j] == (({1'b0, walk_index[j]} + 5'd1) < job_depth[j]));
            end
        end
    end

endmodule
