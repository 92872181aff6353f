// ============================================================================
// hf_control.sv : lookahead, search scheduling and decision
// ============================================================================

module hf_control
    import hf_pkg::ctu_config_t;
(
    input  logic          clk,
    input  logic          core_reset,

    // Beats and CTU settings
    input  logic          beat_valid,
    input  logic [9:0]    beat_group,
    input  logic [95:0]   beat_pixels,
    /* verilator lint_off UNUSEDSIGNAL */
    input  ctu_config_t   ctu_config,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic          hash_wants_beat,
    output logic          lookahead_room,

    // Link records
    input  logic          link_valid,
    input  logic [11:0]   link_position,
    input  logic [12:0]   link_head,
    input  logic          link_usable,
    input  logic [1:0]    link_tag,

    // First compares
    output logic          first_coming,
    output logic          first_valid,
    output logic [9:0]    first_group,
    output logic [12:0]   first_head,
    input  logic          first_result_valid,
    input  logic [9:0]    first_result_group,
    input  logic [2:0]    first_result_count,

    // Jobs
    output logic          job_valid,
    input  logic          job_ready,
    output logic [1:0]    job_id,
    output logic [11:0]   job_position,
    output logic [12:0]   job_head,
    output logic          job_usable,
    output logic [1:0]    job_tag,
    output logic [4:0]    job_depth,
    output logic [4:0]    job_quarter_depth,
    output logic          job_head_count_valid,
    output logic [2:0]    job_head_count,
    output logic [2:0]    job_cancel,
    output logic [2:0]    job_lead,
    input  logic          result_valid,
    input  logic [1:0]    result_id,
    input  logic [12:0]   result_length,
    input  logic [12:0]   result_distance,
    input  logic [12:0]   result_end,
    input  logic [12:0]   result_quarter_length,
    input  logic [12:0]   result_quarter_distance,
    input  logic [12:0]   result_quarter_end,
    input  logic [2:0]    quarter_valid,
    input  logic [2:0][12:0] quarter_length,
    input  logic [2:0][12:0] quarter_distance,
    input  logic [2:0][12:0] quarter_end,
    input  logic [2:0][12:0] job_lower_bound,
    input  logic          engine_idle,

    // Elements
    output logic          element_valid,
    input  logic          element_ready,
    output logic [1:0]    element_kind,
    output logic [12:0]   element_length,
    output logic [12:0]   element_distance,
    output logic [2:0]    element_index,
    output logic [23:0]   element_pixel,
    output logic          element_last,

    // CTU end
    output logic          ctu_done,
    output logic [12:0]   ctu_string_count,
    output logic [12:0]   ctu_palette_count,
    output logic [12:0]   ctu_pixel_count
);

    logic        ctu_clear;
    logic [11:0] read_position;
    logic        read_ready;
    logic [23:0] read_pixel;
    logic [12:0] read_head;
    logic        read_usable;
    logic [1:0]  read_tag;
    logic [2:0]  read_count;
    logic        ring_full;
    logic        links_complete;
    logic [10:0] keep_group;

    // Unusable heads are resolved here and never reach the engine
    assign job_usable = 1'b1;

    // ------------------------------------------------------------------------
    // Lookahead
    // ------------------------------------------------------------------------

    hf_lookahead u_lookahead (
        .clk                (clk),
        .reset              (core_reset),
        .beat_valid         (beat_valid),
        .beat_group         (beat_group),
        .beat_pixels        (beat_pixels),
        .link_valid         (link_valid),
        .link_position      (link_position),
        .link_head          (link_head),
        .link_usable        (link_usable),
        .link_tag           (link_tag),
        .first_coming       (first_coming),
        .first_valid        (first_valid),
        .first_group        (first_group),
        .first_head         (first_head),
        .first_result_valid (first_result_valid),
        .first_result_group (first_result_group),
        .first_result_count (first_result_count),
        .ctu_clear          (ctu_clear),
        .keep_group         (keep_group),
        .hash_wants_beat    (hash_wants_beat),
        .lookahead_room     (lookahead_room),
        .ring_full          (ring_full),
        .links_complete     (links_complete),
        .read_position      (read_position),
        .read_ready         (read_ready),
        .read_pixel         (read_pixel),
        .read_head          (read_head),
        .read_usable        (read_usable),
        .read_tag           (read_tag),
        .read_count         (read_count)
    );

    // ------------------------------------------------------------------------
    // Searches
    // ------------------------------------------------------------------------

    logic        current_done;
    logic        current_forced;
    logic [12:0] current_length;
    logic [12:0] current_distance;
    logic        current_string;
    logic        current_cheap;
    logic        current_good;
    logic        current_below_limit;
    logic [23:0] current_pixel;
    logic        position_last;
    logic        string_end;
    logic        decided_all;
    logic        next_done;
    logic        next_quarter_done;
    logic [12:0] next_length;
    logic [12:0] next_distance;
    logic        next_string;
    logic        next_cheap;
    logic [12:0] next_quarter_length;
    logic [12:0] next_quarter_distance;
    logic        next_quarter_string;
    logic        next_quarter_cheap;
    logic        decide_string;
    logic        decide_alone;
    logic        decide_lazy;
    logic        decision_ready;
    logic        alone_chosen;
    logic        element_free;
    logic        lazy_search;
    logic        use_quarter;
    logic [12:0] lazy_length;
    logic [12:0] lazy_distance;
    logic        lazy_string;
    logic        lazy_cheap;

    hf_schedule u_schedule (
        .clk                     (clk),
        .reset                   (core_reset),
        .ctu_clear               (ctu_clear),
        .chain_depth             (ctu_config.chain_depth),
        .lazy_enable             (ctu_config.lazy_enable),
        .good_length             (ctu_config.good_length),
        .lazy_limit              (ctu_config.lazy_limit),
        .read_position           (read_position),
        .read_ready              (read_ready),
        .read_pixel              (read_pixel),
        .read_head               (read_head),
        .read_usable             (read_usable),
        .read_tag                (read_tag),
        .read_count              (read_count),
        .ring_full               (ring_full),
        .keep_group              (keep_group),
        .job_valid               (job_valid),
        .job_ready               (job_ready),
        .job_id                  (job_id),
        .job_position            (job_position),
        .job_head                (job_head),
        .job_tag                 (job_tag),
        .job_depth               (job_depth),
        .job_quarter_depth       (job_quarter_depth),
        .job_head_count_valid    (job_head_count_valid),
        .job_head_count          (job_head_count),
        .job_cancel              (job_cancel),
        .job_lead                (job_lead),
        .result_valid            (result_valid),
        .result_id               (result_id),
        .result_length           (result_length),
        .result_distance         (result_distance),
        .result_end              (result_end),
        .result_quarter_length   (result_quarter_length),
        .result_quarter_distance (result_quarter_distance),
        .result_quarter_end      (result_quarter_end),
        .quarter_valid           (quarter_valid),
        .quarter_length          (quarter_length),
        .quarter_distance        (quarter_distance),
        .quarter_end             (quarter_end),
        .job_lower_bound         (job_lower_bound),
        .current_done            (current_done),
        .current_forced          (current_forced),
        .current_length          (current_length),
        .current_distance        (current_distance),
        .current_string          (current_string),
        .current_cheap           (current_cheap),
        .current_good            (current_good),
        .current_below_limit     (current_below_limit),
        .current_pixel           (current_pixel),
        .position_last           (position_last),
        .string_end              (string_end),
        .decided_all             (decided_all),
        .next_done               (next_done),
        .next_quarter_done       (next_quarter_done),
        .next_length             (next_length),
        .next_distance           (next_distance),
        .next_string             (next_string),
        .next_cheap              (next_cheap),
        .next_quarter_length     (next_quarter_length),
        .next_quarter_distance   (next_quarter_distance),
        .next_quarter_string     (next_quarter_string),
        .next_quarter_cheap      (next_quarter_cheap),
        .decide_string           (decide_string),
        .decide_alone            (decide_alone),
        .decide_lazy             (decide_lazy),
        .decision_ready          (decision_ready),
        .alone_chosen            (alone_chosen),
        .element_free            (element_free),
        .lazy_search             (lazy_search),
        .use_quarter             (use_quarter),
        .lazy_length             (lazy_length),
        .lazy_distance           (lazy_distance),
        .lazy_string             (lazy_string),
        .lazy_cheap              (lazy_cheap)
    );

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    hf_decide u_decide (
        .clk                   (clk),
        .reset                 (core_reset),
        .ctu_clear             (ctu_clear),
        .lazy_enable           (ctu_config.lazy_enable),
        .current_done          (current_done),
        .current_forced        (current_forced),
        .current_length        (current_length),
        .current_distance      (current_distance),
        .current_string        (current_string),
        .current_cheap         (current_cheap),
        .current_good          (current_good),
        .current_below_limit   (current_below_limit),
        .current_pixel         (current_pixel),
        .position_last         (position_last),
        .string_end            (string_end),
        .next_done             (next_done),
        .next_quarter_done     (next_quarter_done),
        .next_length           (next_length),
        .next_distance         (next_distance),
        .next_string           (next_string),
        .next_cheap            (next_cheap),
        .next_quarter_length   (next_quarter_length),
        .next_quarter_distance (next_quarter_distance),
        .next_quarter_string   (next_quarter_string),
        .next_quarter_cheap    (next_quarter_cheap),
        .decide_string         (decide_string),
        .decide_alone          (decide_alone),
        .decide_lazy           (decide_lazy),
        .decision_ready        (decision_ready),
        .alone_chosen          (alone_chosen),
        .element_free          (element_free),
        .lazy_search           (lazy_search),
        .use_quarter           (use_quarter),
        .lazy_length           (lazy_length),
        .lazy_distance         (lazy_distance),
        .lazy_string           (lazy_string),
        .lazy_cheap            (lazy_cheap),
        .element_ready         (element_ready),
        .element_valid         (element_valid),
        .element_kind          (element_kind),
        .element_length        (element_length),
        .element_distance      (element_distance),
        .element_index         (element_index),
        .element_pixel         (element_pixel),
        .element_last          (element_last),
        .ctu_string_count      (ctu_string_count),
        .ctu_palette_count     (ctu_palette_count),
        .ctu_pixel_count       (ctu_pixel_count)
    );

    // ------------------------------------------------------------------------
    // CTU end
    // ------------------------------------------------------------------------

    // engine_idle lags a new request by a cycle, so the last cycle's requests
    // are checked as well.
    logic engine_requests;
    logic engine_requested;
    logic ctu_finished;

    assign engine_requests = first_valid || job_valid || (job_cancel != 3'd0);
    assign ctu_finished    = decided_all && links_complete && engine_idle &&
                             !engine_requests && !engine_requested;
    assign ctu_clear       = ctu_finished;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            engine_requested <= 1'b0;
            ctu_done         <= 1'b0;
        end else begin
            engine_requested <= engine_requests;
            ctu_done         <= ctu_finished;
        end
    end

endmodule
