// ============================================================================
// hawfinch.sv : Hawfinch-SME string-match encoder top level
// ============================================================================

module hawfinch
    import hf_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // Source stream
    input  logic        src_valid,
    output logic        src_ready,
    input  logic [95:0] src_data,
    input  logic        src_last,
    input  logic        src_row_start,

    // Reconstructed stream
    input  logic        recon_valid,
    output logic        recon_ready,
    input  logic [95:0] recon_data,
    input  logic        recon_last,

    // Entropy-coder stream
    output logic        ec_valid,
    input  logic        ec_ready,
    output logic [63:0] ec_data,
    output logic        ec_last,

    // Registers
    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,

    // Scan, stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

    assign scan_out = 16'h0000;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset;
    logic core_hold;
    logic core_crossing_reset;
    logic core_hold_in_pclk;
    logic apb_reset;
    logic apb_hold;
    logic apb_crossing_reset;
    logic apb_hold_in_clk;

    hf_reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .reset      (core_reset)
    );

    hf_reset_sync u_apb_reset_sync (
        .clk        (pclk),
        .reset_n_in (presetn),
        .reset      (apb_reset)
    );

    // The core's hold outlasts a minimum core reset by 128 cycles, long
    // enough for pclk to sample it several times
    hf_reset_hold #(
        .COUNT_WIDTH (7)
    ) u_core_hold (
        .clk            (clk),
        .reset          (core_reset),
        .hold           (core_hold),
        .crossing_reset (core_crossing_reset)
    );

    hf_reset_hold #(
        .COUNT_WIDTH (2)
    ) u_apb_hold (
        .clk            (pclk),
        .reset          (apb_reset),
        .hold           (apb_hold),
        .crossing_reset (apb_crossing_reset)
    );

    // Each domain takes the other to be held while its own reset runs
    hf_sync #(
        .RESET_VALUE (1'b1)
    ) u_core_hold_sync (
        .clk      (pclk),
        .reset    (apb_reset),
        .data_in  (core_hold),
        .data_out (core_hold_in_pclk)
    );

    hf_sync #(
        .RESET_VALUE (1'b1)
    ) u_apb_hold_sync (
        .clk      (clk),
        .reset    (core_reset),
        .data_in  (apb_hold),
        .data_out (apb_hold_in_clk)
    );

    // ------------------------------------------------------------------------
    // Source ingress
    // ------------------------------------------------------------------------

    logic        beat_valid;
    logic [9:0]  beat_group;
    logic [95:0] beat_pixels;
    logic        beat_first;
    logic        beat_last;
    logic [1:0]  ctu_generation;
    logic        ctu_slot;
    logic        ctu_has_left;
    ctu_config_t ctu_config;
    logic        config_valid;
    ctu_config_t config_data;
    logic        config_loaded;
    logic        hash_wants_beat;
    logic        lookahead_room;
    logic        heads_ready;
    logic        ctu_done;
    logic [1:0]  slot_in_flight;
    logic [1:0]  recon_slot_dirty;
    logic        recon_backlog_full;
    logic        recon_padding;
    logic        src_frame_error;

    hf_src_ingress u_src_ingress (
        .clk                (clk),
        .core_reset         (core_reset),
        .src_valid          (src_valid),
        .src_ready          (src_ready),
        .src_data           (src_data),
        .src_last           (src_last),
        .src_row_start      (src_row_start),
        .beat_valid         (beat_valid),
        .beat_group         (beat_group),
        .beat_pixels        (beat_pixels),
        .beat_first         (beat_first),
        .beat_last          (beat_last),
        .ctu_generation     (ctu_generation),
        .ctu_slot           (ctu_slot),
        .ctu_has_left       (ctu_has_left),
        .ctu_config         (ctu_config),
        .config_valid       (config_valid),
        .config_data        (config_data),
        .config_loaded      (config_loaded),
        .hash_wants_beat    (hash_wants_beat),
        .lookahead_room     (lookahead_room),
        .heads_ready        (heads_ready),
        .ctu_done           (ctu_done),
        .slot_in_flight     (slot_in_flight),
        .recon_slot_dirty   (recon_slot_dirty),
        .recon_backlog_full (recon_backlog_full),
        .recon_padding      (recon_padding),
        .src_frame_error    (src_frame_error)
    );

    // ------------------------------------------------------------------------
    // Reconstructed ingress
    // ------------------------------------------------------------------------

    logic        recon_write_valid;
    logic        recon_write_ready;
    logic        recon_write_slot;
    logic [9:0]  recon_write_word;
    logic [95:0] recon_write_data;
    logic        recon_write_idle;
    logic        recon_frame_error;

    hf_recon_ingress u_recon_ingress (
        .clk                (clk),
        .core_reset         (core_reset),
        .recon_valid        (recon_valid),
        .recon_ready        (recon_ready),
        .recon_data         (recon_data),
        .recon_last         (recon_last),
        .ctu_done           (ctu_done),
        .ctu_slot           (ctu_slot),
        .ctu_recon_enable   (ctu_config.recon_enable),
        .recon_write_valid  (recon_write_valid),
        .recon_write_ready  (recon_write_ready),
        .recon_write_slot   (recon_write_slot),
        .recon_write_word   (recon_write_word),
        .recon_write_data   (recon_write_data),
        .recon_write_idle   (recon_write_idle),
        .recon_slot_dirty   (recon_slot_dirty),
        .recon_backlog_full (recon_backlog_full),
        .recon_padding      (recon_padding),
        .recon_frame_error  (recon_frame_error)
    );

    // ------------------------------------------------------------------------
    // Hash unit
    // ------------------------------------------------------------------------

    logic         link_valid;
    logic [11:0]  link_position;
    logic [12:0]  link_head;
    logic         link_usable;
    logic [1:0]   link_tag;
    logic         chain_read_valid;
    logic [12:0]  chain_read_position;
    chain_entry_t chain_read_data;
    logic         chain_read_data_valid;

    hf_hash u_hash (
        .clk                   (clk),
        .core_reset            (core_reset),
        .beat_valid            (beat_valid),
        .beat_pixels           (beat_pixels),
        .beat_last             (beat_last),
        .ctu_generation        (ctu_generation),
        .ctu_slot              (ctu_slot),
        .ctu_has_left          (ctu_has_left),
        .hash_wants_beat       (hash_wants_beat),
        .heads_ready           (heads_ready),
        .link_valid            (link_valid),
        .link_position         (link_position),
        .link_head             (link_head),
        .link_usable           (link_usable),
        .link_tag              (link_tag),
        .chain_read_valid      (chain_read_valid),
        .chain_read_position   (chain_read_position),
        .chain_read_data       (chain_read_data),
        .chain_read_data_valid (chain_read_data_valid)
    );

    // ------------------------------------------------------------------------
    // Search engine
    // ------------------------------------------------------------------------

    logic        first_coming;
    logic        first_valid;
    logic [9:0]  first_group;
    logic [12:0] first_head;
    logic        first_result_valid;
    logic [9:0]  first_result_group;
    logic [2:0]  first_result_count;
    logic        job_valid;
    logic        job_ready;
    logic [1:0]  job_id;
    logic [11:0] job_position;
    logic [12:0] job_head;
    logic        job_usable;
    logic [1:0]  job_tag;
    logic [4:0]  job_depth;
    logic [4:0]  job_quarter_depth;
    logic        job_head_count_valid;
    logic [2:0]  job_head_count;
    logic [2:0]  job_cancel;
    logic [2:0]  job_lead;
    logic        result_valid;
    logic [1:0]  result_id;
    logic [12:0] result_length;
    logic [12:0] result_distance;
    logic [12:0] result_end;
    logic [12:0] result_quarter_length;
    logic [12:0] result_quarter_distance;
    logic [12:0] result_quarter_end;
    logic [2:0]  quarter_valid;
    logic [2:0][12:0] quarter_length;
    logic [2:0][12:0] quarter_distance;
    logic [2:0][12:0] quarter_end;
    logic [2:0][12:0] job_lower_bound;
    logic        engine_idle;

    hf_engine u_engine (
        .clk                     (clk),
        .core_reset              (core_reset),
        .beat_valid              (beat_valid),
        .beat_group              (beat_group),
        .beat_pixels             (beat_pixels),
        .beat_first              (beat_first),
        .ctu_slot                (ctu_slot),
        .nice_length             (ctu_config.nice_length),
        .recon_write_valid       (recon_write_valid),
        .recon_write_ready       (recon_write_ready),
        .recon_write_slot        (recon_write_slot),
        .recon_write_word        (recon_write_word),
        .recon_write_data        (recon_write_data),
        .recon_write_idle        (recon_write_idle),
        .chain_read_valid        (chain_read_valid),
        .chain_read_position     (chain_read_position),
        .chain_read_data         (chain_read_data),
        .chain_read_data_valid   (chain_read_data_valid),
        .first_coming            (first_coming),
        .first_valid             (first_valid),
        .first_group             (first_group),
        .first_head              (first_head),
        .first_result_valid      (first_result_valid),
        .first_result_group      (first_result_group),
        .first_result_count      (first_result_count),
        .job_valid               (job_valid),
        .job_ready               (job_ready),
        .job_id                  (job_id),
        .job_position            (job_position),
        .job_head                (job_head),
        .job_usable              (job_usable),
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
        .engine_idle             (engine_idle)
    );

    // ------------------------------------------------------------------------
    // Search control and decision
    // ------------------------------------------------------------------------

    logic        element_valid;
    logic        element_ready;
    logic [1:0]  element_kind;
    logic [12:0] element_length;
    logic [12:0] element_distance;
    logic [2:0]  element_index;
    logic [23:0] element_pixel;
    logic        element_last;
    logic [12:0] ctu_string_count;
    logic [12:0] ctu_palette_count;
    logic [12:0] ctu_pixel_count;

    hf_control u_control (
        .clk                     (clk),
        .core_reset              (core_reset),
        .beat_valid              (beat_valid),
        .beat_group              (beat_group),
        .beat_pixels             (beat_pixels),
        .ctu_config              (ctu_config),
        .hash_wants_beat         (hash_wants_beat),
        .lookahead_room          (lookahead_room),
        .link_valid              (link_valid),
        .link_position           (link_position),
        .link_head               (link_head),
        .link_usable             (link_usable),
        .link_tag                (link_tag),
        .first_coming            (first_coming),
        .first_valid             (first_valid),
        .first_group             (first_group),
        .first_head              (first_head),
        .first_result_valid      (first_result_valid),
        .first_result_group      (first_result_group),
        .first_result_count      (first_result_count),
        .job_valid               (job_valid),
        .job_ready               (job_ready),
        .job_id                  (job_id),
        .job_position            (job_position),
        .job_head                (job_head),
        .job_usable              (job_usable),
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
        .engine_idle             (engine_idle),
        .element_valid           (element_valid),
        .element_ready           (element_ready),
        .element_kind            (element_kind),
        .element_length          (element_length),
        .element_distance        (element_distance),
        .element_index           (element_index),
        .element_pixel           (element_pixel),
        .element_last            (element_last),
        .ctu_done                (ctu_done),
        .ctu_string_count        (ctu_string_count),
        .ctu_palette_count       (ctu_palette_count),
        .ctu_pixel_count         (ctu_pixel_count)
    );

    // ------------------------------------------------------------------------
    // Packer
    // ------------------------------------------------------------------------

    logic last_word_sent;

    hf_packer u_packer (
        .clk              (clk),
        .core_reset       (core_reset),
        .element_valid    (element_valid),
        .element_ready    (element_ready),
        .element_kind     (element_kind),
        .element_length   (element_length),
        .element_distance (element_distance),
        .element_index    (element_index),
        .element_pixel    (element_pixel),
        .element_last     (element_last),
        .ec_valid         (ec_valid),
        .ec_ready         (ec_ready),
        .ec_data          (ec_data),
        .ec_last          (ec_last),
        .last_word_sent   (last_word_sent)
    );

    // ------------------------------------------------------------------------
    // Core status
    // ------------------------------------------------------------------------

    logic        ctu_completed;
    logic        clear_valid;
    logic [1:0]  clear_flags;
    logic [1:0]  error_flags;
    logic [5:0]  status_flags;
    logic [31:0] ctu_count;
    logic [31:0] ctu_cycles;
    logic [12:0] string_count;
    logic [12:0] palette_count;
    logic [12:0] pixel_count;

    hf_core_status u_core_status (
        .clk               (clk),
        .core_reset        (core_reset),
        .beat_valid        (beat_valid),
        .beat_first        (beat_first),
        .ctu_generation    (ctu_generation),
        .ctu_slot          (ctu_slot),
        .ctu_has_left      (ctu_has_left),
        .heads_ready       (heads_ready),
        .config_loaded     (config_loaded),
        .ctu_done          (ctu_done),
        .ctu_string_count  (ctu_string_count),
        .ctu_palette_count (ctu_palette_count),
        .ctu_pixel_count   (ctu_pixel_count),
        .last_word_sent    (last_word_sent),
        .slot_in_flight    (slot_in_flight),
        .ctu_completed     (ctu_completed),
        .src_frame_error   (src_frame_error),
        .recon_frame_error (recon_frame_error),
        .clear_valid       (clear_valid),
        .clear_flags       (clear_flags),
        .error_flags       (error_flags),
        .status_flags      (status_flags),
        .ctu_count         (ctu_count),
        .ctu_cycles        (ctu_cycles),
        .string_count      (string_count),
        .palette_count     (palette_count),
        .pixel_count       (pixel_count)
    );

    // ------------------------------------------------------------------------
    // Clock domain crossings
    // ------------------------------------------------------------------------

    logic        config_send_valid;
    ctu_config_t config_send_data;
    logic        config_send_ready;
    logic        clear_send_valid;
    logic [1:0]  clear_send_data;
    logic        clear_send_ready;
    logic        status_valid;
    logic [5:0]  copied_status_flags;
    logic [31:0] copied_ctu_count;
    logic [31:0] copied_ctu_cycles;
    logic [12:0] copied_string_count;
    logic [12:0] copied_palette_count;
    logic [12:0] copied_pixel_count;
    logic [1:0]  copied_error_flags;
    logic        ctu_done_event;

    hf_handshake #(
        .WIDTH (31)
    ) u_config_cdc (
        .send_clk            (pclk),
        .send_crossing_reset (apb_crossing_reset),
        .send_own_hold       (apb_hold),
        .send_peer_hold      (core_hold_in_pclk),
        .send_valid          (config_send_valid),
        .send_data           (config_send_data),
        .send_ready          (config_send_ready),
        .receive_clk         (clk),
        .receive_own_reset   (core_reset),
        .receive_peer_hold   (apb_hold_in_clk),
        .receive_valid       (config_valid),
        .receive_data        (config_data)
    );

    hf_handshake #(
        .WIDTH (2)
    ) u_clear_cdc (
        .send_clk            (pclk),
        .send_crossing_reset (apb_crossing_reset),
        .send_own_hold       (apb_hold),
        .send_peer_hold      (core_hold_in_pclk),
        .send_valid          (clear_send_valid),
        .send_data           (clear_send_data),
        .send_ready          (clear_send_ready),
        .receive_clk         (clk),
        .receive_own_reset   (core_reset),
        .receive_peer_hold   (apb_hold_in_clk),
        .receive_valid       (clear_valid),
        .receive_data        (clear_flags)
    );

    // The core state is copied again as soon as the last copy is taken
    hf_handshake #(
        .WIDTH (109)
    ) u_status_cdc (
        .send_clk            (clk),
        .send_crossing_reset (core_crossing_reset),
        .send_own_hold       (core_hold),
        .send_peer_hold      (apb_hold_in_clk),
        .send_valid          (1'b1),
        .send_data           ({status_flags, ctu_count, ctu_cycles, string_count, palette_count, pixel_count}),
        /* verilator lint_off PINCONNECTEMPTY */
        .send_ready          (),
        /* verilator lint_on PINCONNECTEMPTY */
        .receive_clk         (pclk),
        .receive_own_reset   (apb_reset),
        .receive_peer_hold   (core_hold_in_pclk),
        .receive_valid       (status_valid),
        .receive_data        ({copied_status_flags, copied_ctu_count, copied_ctu_cycles, copied_string_count, copied_palette_count, copied_pixel_count})
    );

    hf_event_cdc u_ctu_done_cdc (
        .send_clk            (clk),
        .send_crossing_reset (core_crossing_reset),
        .send_event          (ctu_completed),
        .receive_clk         (pclk),
        .receive_own_reset   (apb_reset),
        .receive_peer_hold   (core_hold_in_pclk),
        .receive_event       (ctu_done_event)
    );

    hf_sync u_src_frame_sync (
        .clk      (pclk),
        .reset    (apb_reset),
        .data_in  (error_flags[0]),
        .data_out (copied_error_flags[0])
    );

    hf_sync u_recon_frame_sync (
        .clk      (pclk),
        .reset    (apb_reset),
        .data_in  (error_flags[1]),
        .data_out (copied_error_flags[1])
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    hf_regs u_regs (
        .pclk                 (pclk),
        .apb_reset            (apb_reset),
        .apb_hold             (apb_hold),
        .core_hold            (core_hold_in_pclk),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (apb_pwrite),
        .apb_paddr            (apb_paddr[11:2]),
        .apb_pwdata           (apb_pwdata),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr),
        .irq                  (irq),
        .config_send_valid    (config_send_valid),
        .config_send_data     (config_send_data),
        .config_send_ready    (config_send_ready),
        .clear_send_valid     (clear_send_valid),
        .clear_send_data      (clear_send_data),
        .clear_send_ready     (clear_send_ready),
        .status_valid         (status_valid),
        .status_flags         (copied_status_flags),
        .status_ctu_count     (copied_ctu_count),
        .status_ctu_cycles    (copied_ctu_cycles),
        .status_string_count  (copied_string_count),
        .status_palette_count (copied_palette_count),
        .status_pixel_count   (copied_pixel_count),
        .error_flags          (copied_error_flags),
        .ctu_done_event       (ctu_done_event)
    );

endmodule
