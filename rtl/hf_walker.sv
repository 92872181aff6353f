// ============================================================================
// hf_walker.sv : chain walks of the three searches
// ============================================================================

module hf_walker
    import hf_pkg::*;
(
    input  logic             clk,
    input  logic             core_reset,
    input  logic             ctu_slot,

    // Job start
    input  logic             start,
    input  logic [1:0]       start_id,
    input  logic [11:0]      start_position,
    input  logic [12:0]      start_head,
    input  logic             start_usable,
    input  logic [1:0]       start_tag,
    input  logic [4:0]       start_depth,
    input  logic             start_count_valid,
    input  logic [2:0]       start_count,
    input  logic [2:0]       kill,
    input  logic [2:0][2:0]  older,
    input  logic [10:0]      committed_words,

    // Chain read port
    output logic             chain_read_valid,
    output logic [12:0]      chain_read_position,
    input  chain_entry_t     chain_read_data,
    input  logic             chain_read_data_valid,

    // Candidates to compare
    input  logic [2:0][1:0]  queue_count,
    output logic [2:0]       push_valid,
    output logic [2:0][3:0]  push_index,
    output logic [2:0][12:0] push_distance,
    output logic [2:0][12:0] push_window_position,
    output logic [2:0][12:0] push_source_position,
    output logic [2:0]       push_offset,
    output logic [2:0]       push_committed,

    // Lengths known without a compare
    output logic [2:0]       known_valid,
    output logic [2:0][3:0]  known_index,
    output logic [2:0][12:0] known_length,
    output logic [2:0][12:0] known_distance,

    // Walk end
    output logic [2:0]       walk_end,
    output logic [2:0][4:0]  walk_last,

    output logic             walker_busy
);

    // =========================================================================
    // Job and walk state
    // =========================================================================

    localparam int JOBS = 3;

    logic [2:0][11:0] job_position;
    logic [2:0][1:0]  job_tag;
    logic [2:0][4:0]  job_depth;
    logic [2:0][9:0]  job_last_word;
    logic [2:0]       want;
    logic [2:0][12:0] walk_position;
    logic [2:0][3:0]  walk_index;
    logic [2:0]       depth_left;
    logic             read_valid;
    logic [1:0]       read_job;

    // =========================================================================
    // Candidates, skips and next links
    // =========================================================================

    logic             head_known;
    logic             head_walk;
    logic [2:0]       head_offset;
    logic [2:0]       arrive;
    logic [2:0]       response;
    logic [2:0]       has_next;
    logic [2:0]       tag_match;
    logic [2:0][12:0] candidate;
    logic [2:0][11:0] base_position;
    logic [2:0][12:0] virtual_position;
    logic [2:0][2:0]  offset;
    logic [2:0]       request;
    logic [2:0][12:0] request_position;
    logic [2:0][3:0]  request_index;
    logic [2:0]       room;
    logic [2:0]       grant;
    logic [2:0]       quiet_request;
    logic [2:0]       quiet_wish;
    logic [2:0]       quiet_ready;
    logic [2:0]       quiet_grant;
    logic [12:0]      quiet_position;
    logic [2:0]       link_ready;
    logic [2:0]       first;
    logic             take_link;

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
    logic [2:0] walk_committed;

    assign head_committed = {1'b0, last_word({1'b0, start_position} + {10'd0, head_offset})} < committed_words;

    always_comb begin
        for (int j = 0; j < JOBS; j++) begin
            walk_committed[j] = {1'b0, job_last_word[j]} < committed_words;
        end
    end

    always_comb begin
        for (int j = 0; j < JOBS; j++) begin
            arrive[j]    = start & (start_id == 2'(j));
            response[j]  = chain_read_data_valid & read_valid & (read_job == 2'(j)) & ~kill[j];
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

            // The same apart from the link just read, which only one job has.
            // The order is taken before the kill, which can cost a killed
            // request's younger rival one cycle.
            quiet_request[j] = (arrive[j] & head_walk) | (want[j] & ~kill[j] & ~arrive[j]);
            quiet_wish[j]    = ((arrive[j] & head_walk) | (want[j] & ~arrive[j]))
                             & (arrive[j] | (queue_count[j] <= 2'd1));
            quiet_ready[j]   = quiet_request[j] & (arrive[j] | (queue_count[j] <= 2'd1));
            link_ready[j]    = response[j] & has_next[j] & room[j];
        end
    end

    // =========================================================================
    // Chain port
    // =========================================================================

    // The chain entry comes straight from the banks late in the cycle, and its
    // link goes back to them as the next address in the same cycle, so the
    // walker follows one link per cycle. Keep logic off this path. The older
    // search goes first, because it sets the decision time, so the order is
    // settled early among the other requests and the link only picks the
    // last mux.
    always_comb begin
        quiet_position = 13'd0;
        for (int j = 0; j < JOBS; j++) begin
            first[j] = 1'b1;
            for (int k = 0; k < JOBS; k++) begin
                if (k != j) begin
                    first[j] = first[j] & (~quiet_wish[k] | older[j][k]);
                end
            end
            quiet_grant[j] = quiet_ready[j] & first[j];
            quiet_position = quiet_position | ({13{quiet_grant[j]}} & (arrive[j] ? start_head : walk_position[j]));
        end
    end

    assign take_link           = (link_ready & first) != '0;
    assign grant               = take_link ? (link_ready & first) : quiet_grant;
    assign chain_read_valid    = take_link | (quiet_grant != '0);
    assign chain_read_position = take_link ? chain_read_data.link : quiet_position;

    always_ff @(posedge clk) begin
        for (int j = 0; j < JOBS; j++) begin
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
            want       <= '0;
            read_valid <= 1'b0;
            read_job   <= 2'd0;
        end else begin
            for (int j = 0; j < JOBS; j++) begin
                want[j] <= request[j] & ~grant[j];
            end
            read_valid <= grant != '0;
            read_job   <= {grant[2], grant[1]};
        end
    end

    assign walker_busy = (want != '0) | read_valid;

    always_ff @(posedge clk) begin
        if (!core_reset) begin
            for (int j = 0; j < JOBS; j++) begin
                assert (!(response[j] && quiet_request[j]));
                assert (!response[j] || depth_left[j] == (({1'b0, walk_index[j]} + 5'd1) < job_depth[j]));
            end
        end
    end

endmodule
