// ============================================================================
// hf_match.sv : candidate issue, window read and compare pipeline
// ============================================================================

module hf_match
    import hf_pkg::*;
(
    input  logic             clk,
    input  logic             core_reset,
    input  logic             ctu_slot,

    // First compare
    input  logic             first_valid,
    input  logic [9:0]       first_group,
    input  logic [12:0]      first_head,
    output logic             first_result_valid,
    output logic [9:0]       first_result_group,
    output logic [2:0]       first_result_count,

    // Candidates from the walker
    input  logic [2:0]       push_valid,
    input  logic [2:0][3:0]  push_index,
    input  logic [2:0][12:0] push_distance,
    input  logic [2:0][12:0] push_window_position,
    input  logic [2:0][12:0] push_source_position,
    input  logic [2:0]       push_offset,
    input  logic [2:0]       push_committed,
    output logic [2:0][1:0]  queue_count,
    input  logic [2:0][2:0]  older,
    input  logic [2:0]       kill,
    input  logic [2:0]       job_lead,

    // Write side
    input  logic [10:0]      committed_words,
    input  logic             beat_valid,
    input  logic [2:0]       beat_bank,
    output logic             beat_defer,
    input  logic             held_valid,
    input  logic [2:0]       held_bank,
    input  logic [7:0]       window_blocked,
    input  logic [3:0]       source_blocked,

    // Bank reads
    output logic [7:0]       window_read_enable,
    output logic [7:0][7:0]  window_read_address,
    input  logic [7:0][95:0] window_read_data,
    output logic [3:0]       source_read_enable,
    output logic [3:0][7:0]  source_read_address,
    input  logic [3:0][95:0] source_read_data,

    // Compare steps
    output logic             step_valid,
    output logic             step_final,
    output logic [1:0]       step_job,
    output logic [3:0]       step_index,
    output logic [12:0]      step_length,
    output logic [12:0]      step_distance,

    output logic             match_busy
);

    localparam int JOBS          = 3;
    localparam int THREADS       = 3;
    localparam int QUEUE_ENTRIES = 2;
    localparam int PIXELS        = COMPARE_PIXELS;

    typedef struct packed {
        logic [3:0]  index;
        logic [12:0] distance;
        logic        offset;
        logic [12:0] window_position;
        logic [12:0] source_position;
        logic [7:0]  window_mask;
        logic [7:0]  window_row;
        logic [7:0]  window_row_next;
        logic [3:0]  source_mask;
        logic [7:0]  source_row;
        logic [7:0]  source_row_next;
        logic [7:0]  limit;
        logic [9:0]  last_word;
    } candidate_t;

    // =========================================================================
    // Candidate queues, one per job
    // =========================================================================

    candidate_t [JOBS-1:0]                    pushed;
    candidate_t [JOBS-1:0][QUEUE_ENTRIES-1:0] queue;
    candidate_t [JOBS-1:0][QUEUE_ENTRIES-1:0] queue_next;
    logic       [JOBS-1:0][QUEUE_ENTRIES-1:0] queue_committed;
    logic       [JOBS-1:0][QUEUE_ENTRIES-1:0] committed_next;
    logic       [JOBS-1:0][QUEUE_ENTRIES-1:0] entry_committed;
    logic       [JOBS-1:0][1:0]               count_next;
    logic       [JOBS-1:0]                    pop;

    for (genvar j = 0; j < JOBS; j++) begin : gen_push
        hf_window_span u_window_span (
            .slot      (ctu_slot),
            .narrow    (1'b0),
            .position  (push_window_position[j]),
            .bank_mask (pushed[j].window_mask),
            .row       (pushed[j].window_row),
            .row_next  (pushed[j].window_row_next)
        );

        hf_source_span u_source_span (
            .position  (push_source_position[j]),
            .bank_mask (pushed[j].source_mask),
            .row       (pushed[j].source_row),
            .row_next  (pushed[j].source_row_next),
            .limit     (pushed[j].limit),
            .last_word (pushed[j].last_word)
        );

        assign pushed[j].index           = push_index[j];
        assign pushed[j].distance        = push_distance[j];
        assign pushed[j].offset          = push_offset[j];
        assign pushed[j].window_position = push_window_position[j];
        assign pushed[j].source_position = push_source_position[j];
    end

    // Committed checks are made before the shift, to keep them off the issue
    // path. The walker checks a pushed candidate ahead of its source select.
    always_comb begin
        for (int j = 0; j < JOBS; j++) begin
            for (int e = 0; e < QUEUE_ENTRIES; e++) begin
                entry_committed[j][e] = ({1'b0, queue[j][e].last_word} < committed_words);
            end
        end
    end

    // A kill empties the queue before this cycle's push
    always_comb begin
        queue_next     = queue;
        committed_next = entry_committed;
        for (int j = 0; j < JOBS; j++) begin
            if (kill[j]) begin
                count_next[j] = 2'd0;
            end else if (pop[j]) begin
                queue_next[j][0]     = queue[j][1];
                committed_next[j][0] = entry_committed[j][1];
                count_next[j]        = queue_count[j] - 2'd1;
            end else begin
                count_next[j] = queue_count[j];
            end
            if (push_valid[j]) begin
                queue_next[j][count_next[j][0]]     = pushed[j];
                committed_next[j][count_next[j][0]] = push_committed[j];
                count_next[j]                       = count_next[j] + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        queue           <= queue_next;
        queue_committed <= committed_next;
        if (core_reset) begin
            queue_count <= '0;
        end else begin
            queue_count <= count_next;
        end
    end

    // =========================================================================
    // Threads
    // =========================================================================

    logic [THREADS-1:0]        thread_busy;
    logic [THREADS-1:0]        thread_pending;
    logic [THREADS-1:0][1:0]   thread_job;
    logic [THREADS-1:0][3:0]   thread_index;
    logic [THREADS-1:0][12:0]  thread_distance;
    logic [THREADS-1:0][12:0]  thread_length;
    logic [THREADS-1:0][12:0]  thread_window_position;
    logic [THREADS-1:0][12:0]  thread_source_position;
    logic [THREADS-1:0][7:0]   thread_window_mask;
    logic [THREADS-1:0][7:0]   thread_window_row;
    logic [THREADS-1:0][7:0]   thread_window_row_next;
    logic [THREADS-1:0][3:0]   thread_source_mask;
    logic [THREADS-1:0][7:0]   thread_source_row;
    logic [THREADS-1:0][7:0]   thread_source_row_next;
    logic [THREADS-1:0][7:0]   thread_limit;
    logic [THREADS-1:0][9:0]   thread_last_word;
    logic [THREADS-1:0]        thread_committed;

    // Spans of each thread's next operand, registered a cycle after its positions move
    for (genvar t = 0; t < THREADS; t++) begin : gen_thread_span
        logic [7:0] window_mask;
        logic [7:0] window_row;
        logic [7:0] window_row_next;
        logic [3:0] source_mask;
        logic [7:0] source_row;
        logic [7:0] source_row_next;
        logic [7:0] limit;
        logic [9:0] last_word;

        hf_window_span u_window_span (
            .slot      (ctu_slot),
            .narrow    (1'b0),
            .position  (thread_window_position[t]),
            .bank_mask (window_mask),
            .row       (window_row),
            .row_next  (window_row_next)
        );

        hf_source_span u_source_span (
            .position  (thread_source_position[t]),
            .bank_mask (source_mask),
            .row       (source_row),
            .row_next  (source_row_next),
            .limit     (limit),
            .last_word (last_word)
        );

        always_ff @(posedge clk) begin
            thread_window_mask[t]     <= window_mask;
            thread_window_row[t]      <= window_row;
            thread_window_row_next[t] <= window_row_next;
            thread_source_mask[t]     <= source_mask;
            thread_source_row[t]      <= source_row;
            thread_source_row_next[t] <= source_row_next;
            thread_limit[t]           <= limit;
            thread_last_word[t]       <= last_word;
            thread_committed[t]       <= ({1'b0, thread_last_word[t]} < committed_words);
        end
    end

    // =========================================================================
    // Issue
    // =========================================================================

    // First compare operand
    logic [12:0] first_position;
    logic [7:0]  first_window_mask;
    logic [7:0]  first_window_row;
    logic [7:0]  first_window_row_next;
    logic [3:0]  first_source_mask;

    assign first_position    = {~(first_head[12] ^ ctu_slot), first_head[11:0]};
    assign first_source_mask = 4'd1 << first_group[1:0];

    hf_window_span u_first_span (
        .slot      (ctu_slot),
        .narrow    (1'b1),
        .position  (first_position),
        .bank_mask (first_window_mask),
        .row       (first_window_row),
        .row_next  (first_window_row_next)
    );

    // Eligible candidates
    logic [THREADS-1:0] thread_eligible;
    logic [JOBS-1:0]    queue_eligible;
    logic [JOBS-1:0]    queue_oldest;
    logic               lead_holds;
    logic               threads_spare;
    logic               thread_free;
    logic [1:0]         free_index;

    always_comb begin
        thread_free = 1'b0;
        free_index  = 2'd0;
        for (int t = THREADS - 1; t >= 0; t--) begin
            if (!thread_busy[t]) begin
                thread_free = 1'b1;
                free_index  = 2'(t);
            end
        end

        // The last free thread goes to another job only while the lead job,
        // whose search the decision waits for, holds a thread. The others
        // could otherwise hold every thread with compares that wait for
        // beats, which a full lookahead takes only once the lead has ended.
        lead_holds = 1'b0;
        for (int t = 0; t < THREADS; t++) begin
            for (int j = 0; j < JOBS; j++) begin
                lead_holds = lead_holds | (thread_busy[t] & (thread_job[t] == 2'(j)) & job_lead[j]);
            end
        end
        threads_spare = ~((thread_busy[0] & thread_busy[1]) | (thread_busy[0] & thread_busy[2])
                        | (thread_busy[1] & thread_busy[2])) | lead_holds;

        for (int t = 0; t < THREADS; t++) begin
            thread_eligible[t] = thread_busy[t] & thread_pending[t] & thread_committed[t]
                               & ((thread_window_mask[t] & window_blocked) == 8'd0)
                               & ((thread_source_mask[t] & source_blocked) == 4'd0);
        end
        for (int j = 0; j < JOBS; j++) begin
            queue_eligible[j] = (queue_count[j] != 2'd0) & queue_committed[j][0] & thread_free
                              & (threads_spare | job_lead[j])
                              & ((queue[j][0].window_mask & window_blocked) == 8'd0)
                              & ((queue[j][0].source_mask & source_blocked) == 4'd0);
        end

        // Oldest eligible job
        for (int j = 0; j < JOBS; j++) begin
            queue_oldest[j] = queue_eligible[j];
            for (int k = 0; k < JOBS; k++) begin
                if (k != j) begin
                    queue_oldest[j] = queue_oldest[j] & (~queue_eligible[k] | older[j][k]);
                end
            end
        end

    end

    // First compare, then thread extensions, then the older job's queue
    logic                issue_first;
    logic [THREADS-1:0]  issue_thread;
    logic                issue_queue;
    logic [1:0]          queue_job;
    logic [1:0]          issue_job;
    logic [1:0]          issue_index;

    always_comb begin
        issue_first  = first_valid;
        issue_thread = '0;
        issue_queue  = 1'b0;
        queue_job    = {queue_oldest[2], queue_oldest[1]};
        issue_job    = 2'd0;
        issue_index  = 2'd0;

        if (!first_valid) begin
            for (int t = THREADS - 1; t >= 0; t--) begin
                if (thread_eligible[t]) begin
                    issue_thread = THREADS'(1) << t;
                    issue_index  = 2'(t);
                end
            end
            if (issue_thread == '0) begin
                issue_queue = queue_eligible != '0;
                issue_index = free_index;
            end
        end

        for (int t = 0; t < THREADS; t++) begin
            if (issue_thread[t]) begin
                issue_job = thread_job[t];
            end
        end
        if (issue_queue) begin
            issue_job = queue_job;
        end

        pop = '0;
        pop[queue_job] = issue_queue;
    end

    // Selected operand
    logic [7:0] select_window_mask;
    logic [7:0] select_window_row;
    logic [7:0] select_window_row_next;
    logic [4:0] select_window_start;
    logic [3:0] select_source_mask;
    logic [7:0] select_source_row;
    logic [7:0] select_source_row_next;
    logic [3:0] select_source_start;
    logic [7:0] select_limit;

    always_comb begin
        select_window_mask     = 8'd0;
        select_window_row      = 8'd0;
        select_window_row_next = 8'd0;
        select_window_start    = 5'd0;
        select_source_mask     = 4'd0;
        select_source_row      = 8'd0;
        select_source_row_next = 8'd0;
        select_source_start    = 4'd0;
        select_limit           = 8'd0;

        if (issue_first) begin
            select_window_mask     = first_window_mask;
            select_window_row      = first_window_row;
            select_window_row_next = first_window_row_next;
            select_window_start    = first_position[4:0];
            select_source_mask     = first_source_mask;
            select_source_row      = first_group[9:2];
            select_source_row_next = first_group[9:2];
            select_source_start    = {first_group[1:0], 2'd0};
            select_limit           = 8'h0F;
        end
        for (int t = 0; t < THREADS; t++) begin
            if (issue_thread[t]) begin
                select_window_mask     = thread_window_mask[t];
                select_window_row      = thread_window_row[t];
                select_window_row_next = thread_window_row_next[t];
                select_window_start    = thread_window_position[t][4:0];
                select_source_mask     = thread_source_mask[t];
                select_source_row      = thread_source_row[t];
                select_source_row_next = thread_source_row_next[t];
                select_source_start    = thread_source_position[t][3:0];
                select_limit           = thread_limit[t];
            end
        end
        if (issue_queue) begin
            select_window_mask     = queue[queue_job][0].window_mask;
            select_window_row      = queue[queue_job][0].window_row;
            select_window_row_next = queue[queue_job][0].window_row_next;
            select_window_start    = queue[queue_job][0].window_position[4:0];
            select_source_mask     = queue[queue_job][0].source_mask;
            select_source_row      = queue[queue_job][0].source_row;
            select_source_row_next = queue[queue_job][0].source_row_next;
            select_source_start    = queue[queue_job][0].source_position[3:0];
            select_limit           = queue[queue_job][0].limit;
        end
    end

    // Banks below the first word's bank hold the next row
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            window_read_enable[b]  = select_window_mask[b];
            window_read_address[b] = (3'(b) >= select_window_start[4:2]) ? select_window_row : select_window_row_next;
        end
        for (int b = 0; b < 4; b++) begin
            source_read_enable[b]  = select_source_mask[b];
            source_read_address[b] = (2'(b) >= select_source_start[3:2]) ? select_source_row : select_source_row_next;
        end
    end

    // A beat that meets a read on one of its banks is held for one cycle. A
    // beat that cannot wait has blocked every read but a first compare.
    assign beat_defer = beat_valid & (window_read_enable[beat_bank] | source_read_enable[beat_bank[1:0]]);

    // =========================================================================
    // Thread update
    // =========================================================================

    // Compare stage signals used below
    logic                    compare_valid;
    logic                    compare_first;
    logic [2:0]              compare_length_low;
    logic [9:0]              compare_length_high;
    logic [9:0]              compare_length_carry;
    logic [3:0]              low_sum;
    logic [1:0]              compare_thread;
    logic [1:0]              compare_job;
    logic [9:0]              compare_group;
    logic [7:0]              compare_limit;
    logic [PIXELS-1:0][23:0] compare_window;
    logic [PIXELS-1:0][23:0] compare_source;
    logic [PIXELS-1:0]       pixel_match;
    logic [3:0]              match_count;
    logic                    all_match;
    logic                    keep_going;

    always_ff @(posedge clk) begin
        for (int t = 0; t < THREADS; t++) begin
            if (issue_queue && issue_index == 2'(t)) begin
                thread_job[t]             <= queue_job;
                thread_index[t]           <= queue[queue_job][0].index;
                thread_distance[t]        <= queue[queue_job][0].distance;
                thread_length[t]          <= {10'd0, queue[queue_job][0].offset, 2'd0};
                thread_window_position[t] <= queue[queue_job][0].window_position + 13'(PIXELS);
                thread_source_position[t] <= queue[queue_job][0].source_position + 13'(PIXELS);
            end else if (issue_thread[t]) begin
                thread_window_position[t] <= thread_window_position[t] + 13'(PIXELS);
                thread_source_position[t] <= thread_source_position[t] + 13'(PIXELS);
            end else if (step_valid && compare_thread == 2'(t)) begin
                thread_length[t] <= step_length;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            thread_busy    <= '0;
            thread_pending <= '0;
        end else begin
            for (int t = 0; t < THREADS; t++) begin
                if (issue_queue && issue_index == 2'(t)) begin
                    thread_busy[t]    <= ~kill[queue_job];
                    thread_pending[t] <= 1'b0;
                end else if (kill[thread_job[t]]) begin
                    thread_busy[t]    <= 1'b0;
                    thread_pending[t] <= 1'b0;
                end else if (issue_thread[t]) begin
                    thread_pending[t] <= 1'b0;
                end else if (step_valid && compare_thread == 2'(t)) begin
                    thread_busy[t]    <= keep_going;
                    thread_pending[t] <= keep_going;
                end
            end
        end
    end

    // =========================================================================
    // Read stage
    // =========================================================================

    logic        read_valid;
    logic        read_first;
    logic [1:0]  read_thread;
    logic [1:0]  read_job;
    logic [9:0]  read_group;
    logic [4:0]  read_window_start;
    logic [3:0]  read_source_start;
    logic [7:0]  read_limit;

    always_ff @(posedge clk) begin
        read_first        <= issue_first;
        read_thread       <= issue_index;
        read_job          <= issue_job;
        read_group        <= first_group;
        read_window_start <= select_window_start;
        read_source_start <= select_source_start;
        read_limit        <= select_limit;
        if (core_reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue_first | (((issue_thread != '0) | issue_queue) & ~kill[issue_job]);
        end
    end

    // Rotator, three words from the first word's bank on, then the pixel offset
    logic [2:0][95:0]         window_words;
    logic [2:0][95:0]         source_words;
    logic [11:0][23:0]        window_span;
    logic [11:0][23:0]        source_span;
    logic [PIXELS-1:0][23:0]  window_operand;
    logic [PIXELS-1:0][23:0]  source_operand;

    always_comb begin
        for (int j = 0; j < 3; j++) begin
            window_words[j] = window_read_data[3'(read_window_start[4:2] + 3'(j))];
            source_words[j] = source_read_data[2'(read_source_start[3:2] + 2'(j))];
            for (int i = 0; i < 4; i++) begin
                window_span[4 * j + i] = window_words[j][24 * i +: 24];
                source_span[4 * j + i] = source_words[j][24 * i +: 24];
            end
        end
        for (int i = 0; i < PIXELS; i++) begin
            window_operand[i] = window_span[4'(read_window_start[1:0]) + 4'(i)];
            source_operand[i] = source_span[4'(read_source_start[1:0]) + 4'(i)];
        end
    end

    always_ff @(posedge clk) begin
        compare_first  <= read_first;
        compare_length_low   <= thread_length[read_thread][2:0];
        compare_length_high  <= thread_length[read_thread][12:3];
        compare_length_carry <= thread_length[read_thread][12:3] + 10'd1;
        compare_thread <= read_thread;
        compare_job    <= read_job;
        compare_group  <= read_group;
        compare_limit  <= read_limit;
        compare_window <= window_operand;
        compare_source <= source_operand;
        if (core_reset) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= read_valid & (read_first | ~kill[read_job]);
        end
    end

    // =========================================================================
    // Compare stage
    // =========================================================================

    always_comb begin
        for (int i = 0; i < PIXELS; i++) begin
            pixel_match[i] = (compare_window[i] == compare_source[i]) & compare_limit[i];
        end

        match_count = 4'(PIXELS);
        for (int i = PIXELS - 1; i >= 0; i--) begin
            if (!pixel_match[i]) begin
                match_count = 4'(i);
            end
        end
    end

    assign all_match  = &pixel_match;
    assign keep_going = all_match & ~thread_source_position[compare_thread][12];

    assign step_valid    = compare_valid & ~compare_first & ~kill[compare_job];
    assign step_final    = ~keep_going;
    assign step_job      = compare_job;
    assign step_index    = thread_index[compare_thread];
    // The count reaches at most one carry past the low three bits, so the
    // upper bits are chosen between two values formed a cycle earlier.
    assign low_sum       = {1'b0, compare_length_low} + match_count;
    assign step_length   = {low_sum[3] ? compare_length_carry : compare_length_high, low_sum[2:0]};
    assign step_distance = thread_distance[compare_thread];

    always_ff @(posedge clk) begin
        first_result_group <= compare_group;
        first_result_count <= match_count[2:0];
        if (core_reset) begin
            first_result_valid <= 1'b0;
        end else begin
            first_result_valid <= compare_valid & compare_first;
        end
    end

    assign match_busy = (thread_busy != '0) | (queue_count != '0) | read_valid | compare_valid;

    // A first compare never meets the held beat, which belongs to the previous one
    always_ff @(posedge clk) begin
        if (!core_reset && first_valid && held_valid) begin
            assert ((first_window_mask[held_bank] | first_source_mask[held_bank[1:0]]) == 1'b0);
        end
    end

endmodule
