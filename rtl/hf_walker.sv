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
    logic [1:0]       want;
    logic [1:0][12:0] walk_position;
    logic [1:0][3:0]  walk_index;
    logic             turn;
    logic             read_valid_1;
    logic             read_job_1;
    logic             read_valid_2;
    logic             read_job_2;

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
    logic [1:0]       grant;

    // A head whose first four pixels were already compared either has its
    // final length or goes on at offset 4 (ending at once at the CTU end).
    assign head_known  = start_usable & start_count_valid
                       & ((start_count != 3'd4) | (start_position[11:2] == 10'h3FF));
    assign head_walk   = start_usable & (start_depth > 5'd1);
    assign head_offset = start_count_valid ? 3'd4 : 3'd0;

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            arrive[j]    = start & (start_id == 1'(j));
            response[j]  = chain_read_data_valid & read_valid_2 & (read_job_2 == 1'(j)) & ~kill[j];
            tag_match[j] = (chain_read_data.tag == job_tag[j]);

            // Stop at an invalid link, a left candidate linking into the current slot, or the depth
            has_next[j] = chain_read_data.valid
                        & ~((walk_position[j][12] != ctu_slot) & (chain_read_data.link[12] == ctu_slot))
                        & (({1'b0, walk_index[j]} + 5'd1) < job_depth[j]);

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

    assign grant[0] = ready[0] & (~ready[1] | ~turn);
    assign grant[1] = ready[1] & ~grant[0];

    assign chain_read_valid    = |grant;
    assign chain_read_position = grant[1] ? request_position[1] : request_position[0];

    always_ff @(posedge clk) begin
        for (int j = 0; j < 2; j++) begin
            if (arrive[j]) begin
                job_position[j] <= start_position;
                job_tag[j]      <= start_tag;
                job_depth[j]    <= start_depth;
            end
            if (request[j]) begin
                walk_position[j] <= request_position[j];
                walk_index[j]    <= request_index[j];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            want         <= 2'b00;
            turn         <= 1'b0;
            read_valid_1 <= 1'b0;
            read_job_1   <= 1'b0;
            read_valid_2 <= 1'b0;
            read_job_2   <= 1'b0;
        end else begin
            for (int j = 0; j < 2; j++) begin
                want[j] <= request[j] & ~grant[j];
            end

            if (grant != 2'b00) begin
                turn <= grant[0];
            end

            read_valid_1 <= grant != 2'b00;
            read_job_1   <= grant[1];
            read_valid_2 <= read_valid_1 & ~kill[read_job_1];
            read_job_2   <= read_job_1;
        end
    end

    assign walker_busy = (want != 2'b00) | read_valid_1 | read_valid_2;

endmodule
