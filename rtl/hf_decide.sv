// ============================================================================
// hf_decide.sv : lazy choice, rate choice, palette and elements
// ============================================================================

module hf_decide
    import hf_pkg::ELEMENT_STRING, hf_pkg::ELEMENT_PALETTE, hf_pkg::ELEMENT_PIXEL;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        ctu_clear,

    // Settings
    input  logic        lazy_enable,

    // Search at p
    input  logic        current_done,
    input  logic        current_forced,
    input  logic [12:0] current_length,
    input  logic [12:0] current_distance,
    input  logic        current_string,
    input  logic        current_cheap,
    input  logic        current_good,
    input  logic        current_below_limit,
    input  logic [23:0] current_pixel,
    input  logic        position_last,
    input  logic        string_end,

    // Search at p + 1
    input  logic        next_done,
    input  logic        next_quarter_done,
    input  logic [12:0] next_length,
    input  logic [12:0] next_distance,
    input  logic        next_string,
    input  logic        next_cheap,
    input  logic [12:0] next_quarter_length,
    input  logic [12:0] next_quarter_distance,
    input  logic        next_quarter_string,
    input  logic        next_quarter_cheap,

    // Outcome
    output logic        decide_string,
    output logic        decide_alone,
    output logic        decide_lazy,
    output logic        decision_ready,
    output logic        alone_chosen,
    output logic        element_free,
    output logic        lazy_search,
    output logic        use_quarter,
    output logic [12:0] lazy_length,
    output logic [12:0] lazy_distance,
    output logic        lazy_string,
    output logic        lazy_cheap,

    // Elements
    input  logic        element_ready,
    output logic        element_valid,
    output logic [1:0]  element_kind,
    output logic [12:0] element_length,
    output logic [12:0] element_distance,
    output logic [2:0]  element_index,
    output logic [23:0] element_pixel,
    output logic        element_last,

    // Counts of the last CTU
    output logic [12:0] ctu_string_count,
    output logic [12:0] ctu_palette_count,
    output logic [12:0] ctu_pixel_count
);

    // ------------------------------------------------------------------------
    // Palette lookup
    // ------------------------------------------------------------------------

    logic [7:0]  palette_valid;
    logic [23:0] palette_pixel [8];
    logic [2:0]  palette_pointer;
    logic [7:0]  palette_match;
    logic        palette_hit;
    logic [2:0]  palette_index;

    always_comb begin
        for (int entry = 0; entry < 8; entry++) begin
            palette_match[entry] = palette_valid[entry] && (palette_pixel[entry] == current_pixel);
        end
    end

    always_comb begin
        palette_index = '0;
        for (int entry = 7; entry >= 0; entry--) begin
            if (palette_match[entry]) begin
                palette_index = 3'(entry);
            end
        end
    end

    assign palette_hit = |palette_match;

    // ------------------------------------------------------------------------
    // Lazy and rate choice
    // ------------------------------------------------------------------------

    logic lazy_wins;
    logic take_string;
    logic ready;

    // The comparisons with the settings were made when the result arrived
    assign use_quarter   = current_good;
    assign lazy_length   = use_quarter ? next_quarter_length   : next_length;
    assign lazy_distance = use_quarter ? next_quarter_distance : next_distance;
    assign lazy_string   = use_quarter ? next_quarter_string   : next_string;
    assign lazy_cheap    = use_quarter ? next_quarter_cheap    : next_cheap;

    assign lazy_search = !current_forced && current_string && lazy_enable && current_below_limit && !position_last;
    assign lazy_wins   = use_quarter ? (next_quarter_length > current_length) : (next_length > current_length);
    assign take_string = current_string && (current_cheap || !palette_hit);

    assign element_free = !element_valid || element_ready;
    assign ready        = element_free && current_done &&
                          (!lazy_search || next_done || (use_quarter && next_quarter_done));

    assign decide_lazy   = ready && lazy_search && lazy_wins;
    assign decide_string = ready && !decide_lazy && take_string;
    assign decide_alone  = ready && !decide_lazy && !take_string;

    // The choice apart from its timing, for registers that can take either
    assign decision_ready = ready;
    assign alone_chosen   = (lazy_search && lazy_wins) || !take_string;

    // ------------------------------------------------------------------------
    // Palette update
    // ------------------------------------------------------------------------

    logic coded_alone;
    logic palette_write;

    assign coded_alone   = decide_alone || decide_lazy;
    assign palette_write = coded_alone && !palette_hit;

    always_ff @(posedge clk) begin
        if (reset || ctu_clear) begin
            palette_valid   <= '0;
            palette_pointer <= '0;
        end else if (palette_write) begin
            palette_valid[palette_pointer] <= 1'b1;
            palette_pointer                <= palette_pointer + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (palette_write) begin
            palette_pixel[palette_pointer] <= current_pixel;
        end
    end

    // ------------------------------------------------------------------------
    // Element register
    // ------------------------------------------------------------------------

    logic fire;

    assign fire = decide_string || coded_alone;

    always_ff @(posedge clk) begin
        if (reset) begin
            element_valid <= 1'b0;
        end else if (element_free) begin
            element_valid <= fire;
        end
    end

    always_ff @(posedge clk) begin
        if (fire) begin
            element_length   <= current_length;
            element_distance <= current_distance;
            element_index    <= palette_index;
            element_pixel    <= current_pixel;
            if (decide_string) begin
                element_kind <= ELEMENT_STRING;
                element_last <= string_end;
            end else begin
                element_kind <= palette_hit ? ELEMENT_PALETTE : ELEMENT_PIXEL;
                element_last <= decide_alone && position_last;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------

    logic [12:0] string_count;
    logic [12:0] palette_count;
    logic [12:0] pixel_count;

    always_ff @(posedge clk) begin
        if (reset || ctu_clear) begin
            string_count  <= '0;
            palette_count <= '0;
            pixel_count   <= '0;
        end else begin
            if (decide_string) begin
                string_count <= string_count + 13'd1;
            end
            if (coded_alone && palette_hit) begin
                palette_count <= palette_count + 13'd1;
            end
            if (palette_write) begin
                pixel_count <= pixel_count + 13'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ctu_string_count  <= '0;
            ctu_palette_count <= '0;
            ctu_pixel_count   <= '0;
        end else if (ctu_clear) begin
            ctu_string_count  <= string_count;
            ctu_palette_count <= palette_count;
            ctu_pixel_count   <= pixel_count;
        end
    end

endmodule
