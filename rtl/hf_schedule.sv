// ============================================================================
// hf_schedule.sv : searches from the decision position onward
// ============================================================================

module hf_schedule
    import hf_pkg::MIN_LENGTH;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        ctu_clear,
    input  logic [4:0]  chain_depth,
    input  logic        lazy_enable,
    input  logic [7:0]  good_length,
    input  logic [7:0]  lazy_limit,

    // Lookahead
    output logic [11:0] read_position,
    input  logic        read_ready,
    input  logic [23:0] read_pixel,
    input  logic [12:0] read_head,
    input  logic        read_usable,
    input  logic [1:0]  read_tag,
    input  logic [2:0]  read_count,
    input  logic        ring_full,
    output logic [10:0] keep_group,

    // Jobs
    output logic        job_valid,
    input  logic        job_ready,
    output logic [1:0]  job_id,
    output logic [11:0] job_position,
    output logic [12:0] job_head,
    output logic [1:0]  job_tag,
    output logic [4:0]  job_depth,
    output logic [4:0]  job_quarter_depth,
    output logic        job_head_count_valid,
    output logic [2:0]  job_head_count,
    output logic [2:0]  job_cancel,
    output logic [2:0]  job_lead,
    input  logic        result_valid,
    input  logic [1:0]  result_id,
    input  logic [12:0] result_length,
    input  logic [12:0] result_distance,
    input  logic [12:0] result_end,
    input  logic [12:0] result_quarter_length,
    input  logic [12:0] result_quarter_distance,
    input  logic [12:0] result_quarter_end,
    input  logic [2:0]  quarter_valid,
    input  logic [2:0][12:0] quarter_length,
    input  logic [2:0][12:0] quarter_distance,
    input  logic [2:0][12:0] quarter_end,
    input  logic [2:0][12:0] job_lower_bound,

    // Decision
    output logic        current_done,
    output logic        current_forced,
    output logic [12:0] current_length,
    output logic [12:0] current_distance,
    output logic        current_string,
    output logic        current_cheap,
    output logic        current_good,
    output logic        current_below_limit,
    output logic [23:0] current_pixel,
    output logic        position_last,
    output logic        string_end,
    output logic        decided_all,
    output logic        next_done,
    output logic        next_quarter_done,
    output logic [12:0] next_length,
    output logic [12:0] next_distance,
    output logic        next_string,
    output logic        next_cheap,
    output logic [12:0] next_quarter_length,
    output logic [12:0] next_quarter_distance,
    output logic        next_quarter_string,
    output logic        next_quarter_cheap,
    input  logic        decide_string,
    input  logic        decide_alone,
    input  logic        decide_lazy,
    input  logic        decision_ready,
    input  logic        alone_chosen,
    input  logic        element_free,
    input  logic        lazy_search,
    input  logic        use_quarter,
    input  logic [12:0] lazy_length,
    input  logic [12:0] lazy_distance,
    input  logic        lazy_string,
    input  logic        lazy_cheap
);

    typedef enum logic [2:0] {
        SEARCH_NONE,
        SEARCH_LOADED,
        SEARCH_PENDING,
        SEARCH_RUNNING,
        SEARCH_DONE,
        SEARCH_SKIPPED
    } search_state_t;

    typedef struct packed {
        logic [12:0] head;
        logic [1:0]  tag;
        logic [2:0]  count;
        logic [23:0] pixel;
    } entry_t;

    typedef struct packed {
        logic [12:0] length;
        logic [12:0] distance;
        logic        string_found;
        logic        cheap;
        logic        good;
        logic        below_limit;
        logic [12:0] quarter_length;
        logic [12:0] quarter_distance;
        logic        quarter_string;
        logic        quarter_cheap;
        logic [12:0] quarter_end;
        logic [12:0] end_position;
    } result_t;

    typedef struct packed {
        search_state_t state;
        logic [1:0]    id;
        logic          bound_ok;
        logic          quarter_only;
        logic          quarter_known;
        entry_t        entry;
        result_t       result;
    } search_t;

    localparam logic [12:0] COVER_LENGTH      = 13'd16;
    localparam logic [12:0] SURE_LENGTH       = 13'd10;
    localparam int          QUARTER_WAIT_BITS = 4;

    search_t     current;
    search_t     next;
    search_t     after;
    logic        forced;
    logic        lazy_due;
    logic [12:0] position;
    logic [12:0] position_next;
    logic [12:0] position_after;
    logic [12:0] position_beyond;
    logic [12:0] position_far;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    logic [4:0] quarter_depth;

    assign quarter_depth = (chain_depth[4:2] == 3'd0) ? 5'd1 : {2'b00, chain_depth[4:2]};

    // ------------------------------------------------------------------------
    // Decision view
    // ------------------------------------------------------------------------

    logic [12:0] string_position;
    logic [12:0] string_position_next;
    logic [12:0] string_position_after;
    logic [12:0] string_position_beyond;
    logic        current_empty;

    // A finished search keeps the position after its string, and after its
    // quarter-depth string, which the engine returns with the lengths, so
    // that no add lies on the read port or the lazy step.
    assign string_position       = current.result.end_position;
    assign string_position_next  = current.result.end_position + 13'd1;
    assign string_position_after = current.result.end_position + 13'd2;
    assign string_position_beyond = current.result.end_position + 13'd3;

    // A result too short for a string is decided in the cycle it arrives,
    // because the choice needs neither its length nor its rate.
    assign current_empty = result_valid && (current.state == SEARCH_RUNNING) && (current.id == result_id) &&
                           (result_length < 13'(MIN_LENGTH));

    assign current_done          = ((current.state == SEARCH_DONE) || current_empty) && !position[12];
    assign current_forced        = forced;
    assign current_length        = current.result.length;
    assign current_distance      = current.result.distance;
    assign current_string        = (current.state == SEARCH_DONE) && current.result.string_found;
    assign current_cheap         = current.result.cheap;
    assign current_good          = current.result.good;
    assign current_below_limit   = current.result.below_limit;
    assign current_pixel         = current.entry.pixel;
    assign position_last         = position_next[12];
    assign string_end            = string_position[12];
    assign decided_all           = position[12];
    assign next_done             = (next.state == SEARCH_DONE);
    assign next_quarter_done     = (next.state == SEARCH_RUNNING) && next.quarter_known;
    assign next_length           = next.result.length;
    assign next_distance         = next.result.distance;
    assign next_string           = next.result.string_found;
    assign next_cheap            = next.result.cheap;
    assign next_quarter_length   = next.result.quarter_length;
    assign next_quarter_distance = next.result.quarter_distance;
    assign next_quarter_string   = next.result.quarter_string;
    assign next_quarter_cheap    = next.result.quarter_cheap;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    logic result_cheap;
    logic result_quarter_cheap;

    hf_string_rate u_result_rate (
        .length      (result_length),
        .distance    (result_distance),
        .beats_index (result_cheap)
    );

    hf_string_rate u_quarter_rate (
        .length      (result_quarter_length),
        .distance    (result_quarter_distance),
        .beats_index (result_quarter_cheap)
    );

    result_t arriving;

    assign arriving = '{length:           result_length,
                        distance:         result_distance,
                        string_found:     (result_length >= 13'(MIN_LENGTH)),
                        cheap:            result_cheap,
                        good:             (result_length >= {5'd0, good_length}),
                        below_limit:      (result_length < {5'd0, lazy_limit}),
                        quarter_length:   result_quarter_length,
                        quarter_distance: result_quarter_distance,
                        quarter_string:   (result_quarter_length >= 13'(MIN_LENGTH)),
                        quarter_cheap:    result_quarter_cheap,
                        quarter_end:      result_quarter_end,
                        end_position:     result_end};

    // The lazy step can take the quarter-depth result at p + 1 before the
    // full-depth walk has ended.
    logic        quarter_event;
    logic [12:0] event_length;
    logic [12:0] event_distance;
    logic [12:0] event_end;
    logic        event_cheap;

    assign quarter_event  = quarter_valid[next.id];
    assign event_length   = quarter_length[next.id];
    assign event_distance = quarter_distance[next.id];
    assign event_end      = quarter_end[next.id];

    hf_string_rate u_event_rate (
        .length      (event_length),
        .distance    (event_distance),
        .beats_index (event_cheap)
    );

    function automatic search_t track_job(search_t search, logic accept, logic [1:0] accept_id,
                                          logic finish, logic [1:0] finish_id, result_t result);
        search_t updated;

        updated = search;
        if (search.state == SEARCH_RUNNING) begin
            updated.bound_ok = 1'b1;
        end
        if (accept && search.state == SEARCH_PENDING && search.id == accept_id) begin
            updated.state         = SEARCH_RUNNING;
            updated.bound_ok      = 1'b0;
            updated.quarter_known = 1'b0;
        end
        if (finish && search.state == SEARCH_RUNNING && search.id == finish_id) begin
            updated.state  = SEARCH_DONE;
            updated.result = result;
        end
        return updated;
    endfunction

    // A quarter-only job gives both results at once and takes no early one
    function automatic search_t track_quarter(search_t search, logic arrive, logic [12:0] length,
                                              logic [12:0] distance, logic [12:0] end_position, logic cheap);
        search_t updated;

        updated = search;
        if (arrive && search.state == SEARCH_RUNNING && !search.quarter_only) begin
            updated.quarter_known           = 1'b1;
            updated.result.quarter_length   = length;
            updated.result.quarter_distance = distance;
            updated.result.quarter_string   = (length >= 13'(MIN_LENGTH));
            updated.result.quarter_cheap    = cheap;
            updated.result.quarter_end      = end_position;
        end
        return updated;
    endfunction

    logic    job_accept;
    search_t current_tracked;
    search_t next_job_tracked;
    search_t next_tracked;
    search_t after_tracked;

    assign job_accept       = job_valid && job_ready;
    assign current_tracked  = track_job(current, job_accept, job_id, result_valid, result_id, arriving);
    assign next_job_tracked = track_job(next, job_accept, job_id, result_valid, result_id, arriving);
    assign next_tracked     = track_quarter(next_job_tracked, quarter_event, event_length, event_distance,
                                            event_end, event_cheap);
    assign after_tracked    = track_job(after, job_accept, job_id, result_valid, result_id, arriving);

    // ------------------------------------------------------------------------
    // Early ends of the search at p + 1
    // ------------------------------------------------------------------------

    logic [12:0] current_bound;
    logic [12:0] next_bound;
    logic        current_bound_ok;
    logic        next_bound_ok;
    logic        string_certain;
    logic        next_wanted;
    logic        next_needs_quarter;
    logic        skip_next;
    logic        shorten_next;
    logic        restart_due;

    assign current_bound    = job_lower_bound[current.id];
    assign next_bound       = job_lower_bound[next.id];
    assign current_bound_ok = (current.state == SEARCH_RUNNING) && current.bound_ok;
    assign next_bound_ok    = (next.state == SEARCH_RUNNING) && next.bound_ok;

    // A running match this long is coded as a string at p without a lazy step
    assign string_certain = current_bound_ok && (current_bound >= SURE_LENGTH) &&
                            (!lazy_enable || current_bound >= {5'd0, lazy_limit});
    assign next_wanted    = (next.state != SEARCH_SKIPPED) && !position[12];
    assign skip_next      = string_certain && next_wanted;

    // The lazy step only needs the quarter-depth result at p + 1, and a job of
    // that depth gives a lower bound that the ring can be released on.
    assign next_needs_quarter = current_done && lazy_search && use_quarter && !next.quarter_only &&
                                (quarter_depth != chain_depth);
    assign shorten_next       = next_needs_quarter && ring_full &&
                                (next_tracked.state == SEARCH_LOADED ||
                                 next_tracked.state == SEARCH_PENDING ||
                                 (next_tracked.state == SEARCH_RUNNING && restart_due));

    // A full-depth job at p + 1 soon gives its quarter result, so it is
    // restarted at the quarter depth only after the full ring has held it for
    // 15 cycles. Only the bound of a quarter-depth job can release the ring
    // for a long string at p + 1.
    logic [QUARTER_WAIT_BITS-1:0] quarter_wait;

    always_ff @(posedge clk) begin
        if (reset || ctu_clear || !(next_needs_quarter && ring_full && next.state == SEARCH_RUNNING)) begin
            quarter_wait <= '0;
        end else if (!restart_due) begin
            quarter_wait <= quarter_wait + 1'b1;
        end
    end

    assign restart_due = &quarter_wait;

    // ------------------------------------------------------------------------
    // Loads and issues
    // ------------------------------------------------------------------------

    logic next_blocked;
    logic quick_alone;
    logic job_free;
    logic load_current;
    logic load_next;
    logic load_after;
    logic read_outside;
    logic promoted_waits;
    logic start_load;
    logic issue_current;
    logic issue_next;
    logic [1:0] free_id;
    logic read_string;
    logic load_string;
    logic load_early;
    logic load_third;
    logic load_beyond;
    logic alone_run;
    logic retarget;

    assign job_free = !job_valid || job_ready;

    // The search at p + 1 stays as it is while a decision may take it over.
    // A result without a string is always coded alone, which is known early.
    assign next_blocked = (current_done && !(lazy_search && !next_done)) || skip_next || shorten_next;
    assign quick_alone  = current_done && !current_string && element_free;

    // The port reads p + 2 once both searches hold their position, so that
    // the search at p + 2 starts in the cycle that p is coded alone. Behind a
    // string result it reads the end of the string instead, where the next
    // search starts in the cycle that the string is coded. Whether a string
    // result takes a lazy step is registered a cycle ahead for this choice.
    assign read_string = (current.state == SEARCH_DONE) && current.result.string_found &&
                         ((next.state != SEARCH_NONE) || !lazy_due);

    always_comb begin
        if (current.state == SEARCH_NONE) begin
            read_position = position[11:0];
            read_outside  = 1'b0;
        end else if (read_string) begin
            read_position = string_position[11:0];
            read_outside  = string_position[12];
        end else if (next.state == SEARCH_NONE) begin
            read_position = position_next[11:0];
            read_outside  = position_next[12];
        end else begin
            read_position = position_far[11:0];
            read_outside  = position_far[12];
        end
    end

    assign promoted_waits = (next_tracked.state == SEARCH_LOADED) ||
                            (next_tracked.state == SEARCH_DONE && next_tracked.quarter_only);

    // The search at p takes the job register first
    assign issue_current = !position[12] && job_free && (current.state == SEARCH_LOADED);
    assign load_current  = !position[12] && (current.state == SEARCH_NONE) && read_ready;
    assign load_next     = !position[12] && !next_blocked && (current.state != SEARCH_NONE) &&
                           (next.state == SEARCH_NONE) && (read_ready || read_outside);
    assign load_after    = quick_alone && (after.state == SEARCH_NONE) &&
                           (current.state != SEARCH_NONE) && (next.state != SEARCH_NONE) &&
                           (next.state != SEARCH_SKIPPED) && (read_ready || read_outside);
    assign load_string   = decide_string && read_string && read_ready && !read_outside;
    // A search at p + 1 that ended without a string frees its job slot while
    // the search at p still runs, so p + 2 starts early in that slot.
    assign load_early    = !position[12] && (current_tracked.state == SEARCH_RUNNING) &&
                           (next.state == SEARCH_DONE) && !next.quarter_only && !next.result.string_found &&
                           (after.state == SEARCH_NONE) && !skip_next && read_ready && !read_outside &&
                           job_free && !issue_current;
    // In a run of pixels coded alone, p + 2 starts in the third job slot
    // while both searches run.
    assign load_third    = !position[12] && alone_run && (current_tracked.state == SEARCH_RUNNING) &&
                           (next_tracked.state == SEARCH_RUNNING) && (after.state == SEARCH_NONE) &&
                           !skip_next && read_ready && !read_outside && job_free;
    // A queued search moves to the slot at p + 1 when that search ends first
    assign retarget      = (after.state == SEARCH_PENDING) && job_valid && !job_ready && (next.state == SEARCH_DONE) &&
                           !decision_ready && !skip_next;
    // A pixel coded alone while all three searches run frees its slot for
    // the search at p + 3, which the port reads while the three are held.
    assign load_beyond   = quick_alone && (after.state != SEARCH_NONE) && (read_ready || read_outside);
    assign start_load    = (load_current || load_next || (load_after && !promoted_waits) || load_string ||
                            load_early || load_third || load_beyond) &&
                           read_usable && !read_outside && job_free && !issue_current;
    assign issue_next    = !position[12] && !next_blocked && job_free && (next.state == SEARCH_LOADED) &&
                           !issue_current && !start_load;

    logic current_busy;
    logic next_busy;
    logic after_busy;

    assign current_busy = (current.state == SEARCH_PENDING || current.state == SEARCH_RUNNING) && !current_empty;
    assign next_busy    = (next.state == SEARCH_PENDING || next.state == SEARCH_RUNNING);
    assign after_busy   = (after.state == SEARCH_PENDING || after.state == SEARCH_RUNNING);

    // A slot whose cancel is on its way to the engine frees a cycle later,
    // so it is taken only when no slot is free yet.
    logic [2:0] slot_held;
    logic [2:0] slot_taken;

    always_comb begin
        slot_held = '0;
        if (current_busy) begin
            slot_held[current.id] = 1'b1;
        end
        if (next_busy) begin
            slot_held[next.id] = 1'b1;
        end
        if (after_busy) begin
            slot_held[after.id] = 1'b1;
        end
        slot_taken = slot_held | job_cancel;
    end

    assign free_id = !slot_taken[0] ? 2'd0 :
                     !slot_taken[1] ? 2'd1 :
                     !slot_taken[2] ? 2'd2 :
                     !slot_held[0]  ? 2'd0 :
                     !slot_held[1]  ? 2'd1 : 2'd2;

    entry_t ring_view;

    assign ring_view = '{head: read_head, tag: read_tag, count: read_count, pixel: read_pixel};

    function automatic search_t load_search(search_t search, logic [12:0] search_position, entry_t view,
                                            logic usable, logic outside, logic start, logic [1:0] start_id);
        search_t loaded;

        loaded               = search;
        loaded.entry         = view;
        loaded.quarter_only  = 1'b0;
        loaded.quarter_known = 1'b0;
        loaded.id            = start_id;
        if (outside || !usable) begin
            loaded.state                 = SEARCH_DONE;
            loaded.result.length         = '0;
            loaded.result.string_found   = 1'b0;
            loaded.result.quarter_length = '0;
            loaded.result.quarter_string = 1'b0;
            loaded.result.quarter_end    = search_position;
            loaded.result.end_position   = search_position;
        end else begin
            loaded.state = start ? SEARCH_PENDING : SEARCH_LOADED;
        end
        return loaded;
    endfunction

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------

    search_t     current_new;
    search_t     next_new;
    search_t     after_new;
    logic        forced_new;
    logic [12:0] position_new;
    logic [12:0] position_next_new;
    logic [12:0] position_after_new;
    logic [12:0] position_beyond_new;
    logic        drop_next;
    logic        drop_after;
    logic [2:0]  cancel_new;
    logic        withdraw;

    always_comb begin
        current_new        = current_tracked;
        next_new           = next_tracked;
        after_new          = after_tracked;
        drop_after         = 1'b0;
        forced_new         = forced;
        position_new       = position;
        position_next_new  = position_next;
        position_after_new = position_after;
        position_beyond_new = position_beyond;
        drop_next          = 1'b0;

        if (decide_string) begin
            current_new.state  = SEARCH_NONE;
            next_new.state     = SEARCH_NONE;
            after_new.state    = SEARCH_NONE;
            drop_after         = 1'b1;
            if (load_string) begin
                current_new = load_search(current_tracked, string_position, ring_view, read_usable, read_outside,
                                          start_load, free_id);
            end
            forced_new         = 1'b0;
            position_new       = string_position;
            position_next_new  = string_position_next;
            position_after_new = string_position_after;
            position_beyond_new = string_position_beyond;
            drop_next          = 1'b1;
        end else if (decide_alone || decide_lazy) begin
            current_new        = next_tracked;
            next_new.state     = SEARCH_NONE;
            forced_new         = decide_lazy;
            drop_next          = decide_lazy;
            position_new       = position_next;
            position_next_new  = position_after;
            position_after_new = position_after + 13'd1;
            position_beyond_new = position_beyond + 13'd1;
            after_new.state    = SEARCH_NONE;
            if (decide_lazy) begin
                drop_after = 1'b1;
            end else if (after.state != SEARCH_NONE) begin
                next_new = after_tracked;
            end
            if (load_after) begin
                next_new = load_search(next_tracked, position_after, ring_view, read_usable, read_outside,
                                       start_load, free_id);
            end
            if (load_beyond) begin
                after_new = load_search(after_tracked, position_beyond, ring_view, read_usable, read_outside,
                                        start_load, free_id);
            end
            if (decide_lazy) begin
                current_new.state               = SEARCH_DONE;
                current_new.result.length       = lazy_length;
                current_new.result.distance     = lazy_distance;
                current_new.result.string_found = lazy_string;
                current_new.result.cheap        = lazy_cheap;
                current_new.result.end_position = use_quarter ? next.result.quarter_end : next.result.end_position;
            end else if (next_tracked.state == SEARCH_SKIPPED) begin
                current_new.state = SEARCH_NONE;
            end else if (next_tracked.state == SEARCH_DONE && next_tracked.quarter_only) begin
                current_new.state        = SEARCH_LOADED;
                current_new.quarter_only = 1'b0;
            end
        end else if (skip_next) begin
            next_new.state  = SEARCH_SKIPPED;
            after_new.state = SEARCH_NONE;
            drop_next       = 1'b1;
            drop_after      = 1'b1;
        end else if (shorten_next) begin
            next_new.state         = SEARCH_LOADED;
            next_new.quarter_only  = 1'b1;
            next_new.quarter_known = 1'b0;
            drop_next              = 1'b1;
        end else if (load_current) begin
            current_new = load_search(current_tracked, position, ring_view, read_usable, 1'b0, start_load, free_id);
        end else if (load_next) begin
            next_new = load_search(next_tracked, position_next, ring_view, read_usable, read_outside, start_load,
                                   free_id);
        end else if (load_early || load_third) begin
            after_new = load_search(after_tracked, position_after, ring_view, read_usable, 1'b0, start_load,
                                    free_id);
        end

        if (issue_current) begin
            current_new.state = SEARCH_PENDING;
            current_new.id    = free_id;
        end
        if (issue_next) begin
            next_new.state = SEARCH_PENDING;
            next_new.id    = free_id;
        end

        // Entries are loaded without the load conditions, which come late.
        // A search reads its entry only while it holds one, so an entry
        // written into a free search is never used. The choice between the
        // entry at p + 1 and the read port waits for the palette compare, so
        // it is kept apart from the decision time.
        if (decision_ready) begin
            current_new.entry = alone_chosen ? next.entry : ring_view;
        end else if (current.state == SEARCH_NONE) begin
            current_new.entry = ring_view;
        end else begin
            current_new.entry = current.entry;
        end
        if (decide_alone && after.state != SEARCH_NONE) begin
            next_new.entry = after.entry;
        end else if (quick_alone || next.state == SEARCH_NONE) begin
            next_new.entry = ring_view;
        end else begin
            next_new.entry = next.entry;
        end
        if (after.state == SEARCH_NONE || decide_alone) begin
            after_new.entry = ring_view;
        end else begin
            after_new.entry = after.entry;
        end
        if (retarget) begin
            after_new.id = next.id;
        end
    end

    // A search dropped while its job waits for the engine is withdrawn, one
    // already taken is cancelled in its slot.
    always_comb begin
        cancel_new = '0;
        if (drop_next && next_tracked.state == SEARCH_RUNNING) begin
            cancel_new[next_tracked.id] = 1'b1;
        end
        if (drop_after && after_tracked.state == SEARCH_RUNNING) begin
            cancel_new[after_tracked.id] = 1'b1;
        end
    end

    assign withdraw = (drop_next && next_tracked.state == SEARCH_PENDING) ||
                      (drop_after && after_tracked.state == SEARCH_PENDING);

    // Run of pixels coded alone
    always_ff @(posedge clk) begin
        if (reset || ctu_clear || decide_string || decide_lazy) begin
            alone_run <= 1'b0;
        end else if (decide_alone && !current_string) begin
            alone_run <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || ctu_clear) begin
            current.state         <= SEARCH_NONE;
            current.id            <= 2'd0;
            current.quarter_only  <= 1'b0;
            current.quarter_known <= 1'b0;
            next.state            <= SEARCH_NONE;
            next.id               <= 2'd0;
            next.quarter_only     <= 1'b0;
            next.quarter_known    <= 1'b0;
            after.state           <= SEARCH_NONE;
            after.id              <= 2'd0;
            after.quarter_only    <= 1'b0;
            after.quarter_known   <= 1'b0;
            forced                <= 1'b0;
            lazy_due              <= 1'b0;
            position              <= '0;
            position_next         <= 13'd1;
            position_after        <= 13'd2;
            position_beyond       <= 13'd3;
            position_far          <= 13'd2;
        end else begin
            current        <= current_new;
            next           <= next_new;
            after          <= after_new;
            forced         <= forced_new;
            lazy_due       <= !forced_new && lazy_enable && current_new.result.below_limit && !position_next_new[12];
            position       <= position_new;
            position_next  <= position_next_new;
            position_after <= position_after_new;
            position_beyond <= position_beyond_new;
            position_far    <= (after_new.state == SEARCH_NONE) ? position_after_new : position_beyond_new;
        end
    end

    // ------------------------------------------------------------------------
    // Job register
    // ------------------------------------------------------------------------

    logic        start_copy;
    logic [11:0] copy_position;
    logic [12:0] copy_head;
    logic [1:0]  copy_tag;
    logic [2:0]  copy_count;
    logic        copy_quarter_only;

    assign start_copy        = issue_current || issue_next;
    assign copy_position     = issue_current ? position[11:0] : position_next[11:0];
    assign copy_head         = issue_current ? current.entry.head : next.entry.head;
    assign copy_tag          = issue_current ? current.entry.tag : next.entry.tag;
    assign copy_count        = issue_current ? current.entry.count : next.entry.count;
    assign copy_quarter_only = issue_current ? current.quarter_only : next.quarter_only;

    always_ff @(posedge clk) begin
        if (reset || ctu_clear) begin
            job_valid  <= 1'b0;
            job_cancel <= '0;
        end else begin
            if (start_load || start_copy) begin
                job_valid <= 1'b1;
            end else if (job_accept || withdraw) begin
                job_valid <= 1'b0;
            end
            job_cancel <= cancel_new;
        end
    end

    // The job fields are written whenever the register is free, from the
    // source that a start in this cycle would take, so that the late start
    // decision drives job_valid alone. A search at p + 1 is never issued in a
    // cycle that may load from the read port instead.
    logic take_read;

    assign take_read = !issue_current &&
                       ((next.state != SEARCH_LOADED) || quick_alone || (read_string && !lazy_search));

    always_ff @(posedge clk) begin
        if (retarget) begin
            job_id <= next.id;
        end
        if (job_free) begin
            job_id            <= free_id;
            job_quarter_depth <= quarter_depth;
            if (take_read) begin
                job_position         <= read_position;
                job_head             <= read_head;
                job_tag              <= read_tag;
                job_depth            <= chain_depth;
                job_head_count_valid <= (read_position[1:0] == 2'd0);
                job_head_count       <= read_count;
            end else begin
                job_position         <= copy_position;
                job_head             <= copy_head;
                job_tag              <= copy_tag;
                job_depth            <= copy_quarter_only ? quarter_depth : chain_depth;
                job_head_count_valid <= (copy_position[1:0] == 2'd0);
                job_head_count       <= copy_count;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lead search
    // ------------------------------------------------------------------------

    // The match unit keeps its last free thread for the search that the
    // decision waits for, at p, or at p + 1 once the result at p is known.
    // Age cannot tell that search, since one restarted at quarter depth is the
    // youngest. The slot lags the state by a cycle, by which time the search
    // that it leaves has ended or been cancelled.
    logic lead_current;
    logic lead_next;

    assign lead_current = (current.state == SEARCH_PENDING) || (current.state == SEARCH_RUNNING);
    assign lead_next    = (current.state == SEARCH_DONE) && next_busy;

    always_ff @(posedge clk) begin
        if (reset || ctu_clear) begin
            job_lead <= '0;
        end else begin
            job_lead <= ({2'b00, lead_current} << current.id) | ({2'b00, lead_next} << next.id);
        end
    end

    // ------------------------------------------------------------------------
    // Ring release
    // ------------------------------------------------------------------------

    // Positions inside a string that is certain to be coded are not needed,
    // apart from the pixels at p and p + 1, which the searches hold.
    logic        cover_allowed;
    logic        cover_running;
    logic        cover_current;
    logic        cover_next;
    logic        cover_running_held;
    logic        cover_current_held;
    logic        cover_next_held;
    logic [10:0] running_end_group;
    logic [10:0] current_end_group;
    logic [10:0] next_end_group;
    logic [10:0] position_group;
    logic [10:0] keep_group_next;

    assign cover_allowed = (current.state != SEARCH_NONE) && (next.state != SEARCH_NONE) && !position[12];
    assign cover_running = cover_allowed && current_bound_ok && (current_bound >= COVER_LENGTH);
    assign cover_current = cover_allowed && (current.state == SEARCH_DONE) && (current.result.length >= COVER_LENGTH);
    assign cover_next    = cover_allowed && current_done && lazy_search && next_bound_ok &&
                           (!use_quarter || next.quarter_only || quarter_depth == chain_depth) &&
                           (next_bound > current.result.length) && (next_bound >= COVER_LENGTH);

    always_ff @(posedge clk) begin
        if (reset || ctu_clear) begin
            cover_running_held <= 1'b0;
            cover_current_held <= 1'b0;
            cover_next_held    <= 1'b0;
            position_group     <= '0;
        end else begin
            cover_running_held <= cover_running;
            cover_current_held <= cover_current;
            cover_next_held    <= cover_next;
            position_group     <= position[12:2];
        end
    end

    always_ff @(posedge clk) begin
        running_end_group <= 11'((position + current_bound) >> 2);
        current_end_group <= string_position[12:2];
        next_end_group    <= 11'((position_next + next_bound) >> 2);
    end

    always_comb begin
        if (cover_next_held) begin
            keep_group_next = next_end_group;
        end else if (cover_current_held) begin
            keep_group_next = current_end_group;
        end else if (cover_running_held) begin
            keep_group_next = running_end_group;
        end else begin
            keep_group_next = position_group;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || ctu_clear) begin
            keep_group <= '0;
        end else begin
            keep_group <= keep_group_next;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(decide_alone && next_tracked.state != SEARCH_NONE && next_tracked.quarter_only &&
                      next_tracked.state != SEARCH_DONE));
            assert (!(job_accept && withdraw));
            assert (!(quick_alone && !decide_alone));
            assert (!(current.state == SEARCH_NONE && next.state != SEARCH_NONE));
            assert (!((start_load || start_copy) && slot_held == 3'b111));
            assert (!(start_load && !take_read));
            assert (!((current.state == SEARCH_DONE) && current.result.string_found && (lazy_due != lazy_search)));
            assert (position_far == ((after.state == SEARCH_NONE) ? position_after : position_beyond));
            assert (!(start_copy && take_read));
            assert (decision_ready == (decide_string || decide_alone || decide_lazy));
            assert (!decision_ready || alone_chosen == (decide_alone || decide_lazy));
            assert (!(current.state == SEARCH_DONE && string_position != position + current.result.length));
            assert (!(next.state == SEARCH_DONE && next.result.end_position != position_next + next.result.length));
            assert (!((next.state == SEARCH_DONE || next_quarter_done) &&
                      next.result.quarter_end != position_next + next.result.quarter_length));
        end
    end

endmodule
