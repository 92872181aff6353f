// ============================================================================
// hf_lookahead.sv : ring of source groups with links and first counts
// ============================================================================

module hf_lookahead
    import hf_pkg::GROUP_PIXELS;
#(
    parameter int ENTRY_BITS = 4
) (
    input  logic        clk,
    input  logic        reset,

    // Beats and link records
    input  logic        beat_valid,
    input  logic [9:0]  beat_group,
    input  logic [95:0] beat_pixels,
    input  logic        link_valid,
    input  logic [11:0] link_position,
    input  logic [12:0] link_head,
    input  logic        link_usable,
    input  logic [1:0]  link_tag,

    // First compares
    output logic        first_coming,
    output logic        first_valid,
    output logic [9:0]  first_group,
    output logic [12:0] first_head,
    input  logic        first_result_valid,
    input  logic [9:0]  first_result_group,
    input  logic [2:0]  first_result_count,

    // Release and CTU end
    input  logic        ctu_clear,
    input  logic [10:0] keep_group,
    input  logic        hash_wants_beat,
    output logic        lookahead_room,
    output logic        ring_full,
    output logic        links_complete,

    // Read port
    input  logic [11:0] read_position,
    output logic        read_ready,
    output logic [23:0] read_pixel,
    output logic [12:0] read_head,
    output logic        read_usable,
    output logic [1:0]  read_tag,
    output logic [2:0]  read_count
);

    localparam int GROUPS              = 1 << ENTRY_BITS;
    localparam int SLOT_BITS           = ENTRY_BITS + 2;
    localparam int SLOTS               = GROUPS * GROUP_PIXELS;
    localparam int COUNT_BITS          = ENTRY_BITS + 2;
    localparam int FIRST_RESULT_CYCLES = 9;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    logic [95:0] group_pixels  [GROUPS];
    logic [2:0]  group_count   [GROUPS];
    logic [12:0] position_head [SLOTS];
    logic        position_usable [SLOTS];
    logic [1:0]  position_tag  [SLOTS];
    logic [GROUPS-1:0] count_known;

    logic [ENTRY_BITS-1:0] beat_entry;
    logic [ENTRY_BITS-1:0] result_entry;
    logic [ENTRY_BITS-1:0] link_entry;
    logic [SLOT_BITS-1:0]  link_slot;
    logic                  link_first;

    assign beat_entry   = beat_group[ENTRY_BITS-1:0];
    assign result_entry = first_result_group[ENTRY_BITS-1:0];
    assign link_slot    = link_position[SLOT_BITS-1:0];
    assign link_entry   = link_slot[SLOT_BITS-1:2];
    assign link_first   = (link_position[1:0] == 2'd0);

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            group_pixels[beat_entry] <= beat_pixels;
        end
        if (link_valid) begin
            position_head[link_slot]   <= link_head;
            position_usable[link_slot] <= link_usable;
            position_tag[link_slot]    <= link_tag;
        end
        if (first_result_valid) begin
            group_count[result_entry] <= first_result_count;
        end
    end

    // A group count is known once its first compare returns, or at once when
    // the head of the group's first position names no candidate.
    always_ff @(posedge clk) begin
        if (reset) begin
            count_known <= '0;
        end else begin
            if (first_result_valid) begin
                count_known[result_entry] <= 1'b1;
            end
            if (link_valid && link_first && !link_usable) begin
                count_known[link_entry] <= 1'b1;
            end
            if (beat_valid) begin
                count_known[beat_entry] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // First compares
    // ------------------------------------------------------------------------

    assign first_coming = link_valid && link_first && link_usable;

    always_ff @(posedge clk) begin
        if (reset) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= first_coming;
        end
    end

    always_ff @(posedge clk) begin
        if (link_valid && link_first) begin
            first_group <= link_position[11:2];
            first_head  <= link_head;
        end
    end

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    logic [10:0] arrived_groups;
    logic [10:0] base_group;
    logic [12:0] link_count;
    logic [10:0] release_group;
    logic [10:0] base_next;
    logic [COUNT_BITS-1:0] used_now;
    logic        pace_now;
    logic        pace_delayed;

    assign release_group = (keep_group < arrived_groups) ? keep_group : arrived_groups;
    assign base_next     = (release_group > base_group) ? release_group : base_group;
    assign used_now      = arrived_groups[COUNT_BITS-1:0] - base_group[COUNT_BITS-1:0];

    always_ff @(posedge clk) begin
        if (reset || ctu_clear) begin
            arrived_groups <= '0;
            base_group     <= '0;
            link_count     <= '0;
        end else begin
            arrived_groups <= arrived_groups + 11'(beat_valid);
            base_group     <= base_next;
            if (link_valid) begin
                link_count <= link_count + 13'd1;
            end
        end
    end

    // Beats can still arrive from the grants of the last two cycles, and one
    // more from the room given now. A grant is room that the hash unit also
    // asked for. Room alone is not counted, because both sides pulse every
    // third cycle when nearly full and could stay out of step for good.
    // Groups released in this cycle are counted a cycle later.
    assign pace_now = lookahead_room && hash_wants_beat;

    always_ff @(posedge clk) begin
        if (reset) begin
            lookahead_room <= 1'b0;
            pace_delayed   <= 1'b0;
        end else begin
            lookahead_room <= (used_now + COUNT_BITS'(beat_valid) + COUNT_BITS'(pace_now) +
                               COUNT_BITS'(pace_delayed)) < COUNT_BITS'(GROUPS);
            pace_delayed   <= pace_now;
        end
    end

    assign ring_full      = (used_now == COUNT_BITS'(GROUPS));
    assign links_complete = link_count[12];

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    logic [SLOT_BITS-1:0]  read_slot;
    logic [ENTRY_BITS-1:0] read_entry;
    logic [95:0]           read_group;

    assign read_slot   = read_position[SLOT_BITS-1:0];
    assign read_entry  = read_slot[SLOT_BITS-1:2];
    assign read_group  = group_pixels[read_entry];
    assign read_pixel  = read_group[24 * read_position[1:0] +: 24];
    assign read_head   = position_head[read_slot];
    assign read_usable = position_usable[read_slot];
    assign read_tag    = position_tag[read_slot];
    assign read_count  = group_count[read_entry];
    assign read_ready  = ({1'b0, read_position} < link_count) &&
                         (read_position[1:0] != 2'd0 || count_known[read_entry]);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // A group's first count must be known 9 cycles after its beat is
    // presented, which is 10 after the beat was accepted at the port.
    logic [GROUPS-1:0] first_waiting;
    logic [3:0]        first_age [GROUPS];

    always_ff @(posedge clk) begin
        if (reset) begin
            first_waiting <= '0;
        end else begin
            for (int entry = 0; entry < GROUPS; entry++) begin
                if (beat_valid && beat_entry == ENTRY_BITS'(entry)) begin
                    first_waiting[entry] <= 1'b1;
                    first_age[entry]     <= '0;
                end else begin
                    if (first_age[entry] != 4'd15) begin
                        first_age[entry] <= first_age[entry] + 4'd1;
                    end
                    if ((first_result_valid && result_entry == ENTRY_BITS'(entry)) ||
                        (link_valid && link_first && !link_usable && link_entry == ENTRY_BITS'(entry))) begin
                        first_waiting[entry] <= 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset) begin
            for (int entry = 0; entry < GROUPS; entry++) begin
                assert (!(first_waiting[entry] && first_age[entry] == 4'(FIRST_RESULT_CYCLES)));
            end
            assert (!(beat_valid && used_now == COUNT_BITS'(GROUPS)));
            assert (!(beat_valid && beat_group != arrived_groups[9:0]));
            assert (!(link_valid && {1'b0, link_position} != link_count));
            assert (!(first_result_valid && {1'b0, first_result_group} >= arrived_groups));
        end
    end

endmodule
