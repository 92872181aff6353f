// ============================================================================
// hawfinch_tb_pkg.sv : testbench constants, vector layouts and helpers
// ============================================================================

package hawfinch_tb_pkg;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [11:0] REG_ID            = 12'h000;
    localparam logic [11:0] REG_CTRL          = 12'h004;
    localparam logic [11:0] REG_SEARCH        = 12'h008;
    localparam logic [11:0] REG_STATUS        = 12'h00C;
    localparam logic [11:0] REG_ERROR_STATUS  = 12'h010;
    localparam logic [11:0] REG_IRQ_STATUS    = 12'h014;
    localparam logic [11:0] REG_IRQ_ENABLE    = 12'h018;
    localparam logic [11:0] REG_CTU_COUNT     = 12'h01C;
    localparam logic [11:0] REG_CTU_CYCLES    = 12'h020;
    localparam logic [11:0] REG_STRING_COUNT  = 12'h024;
    localparam logic [11:0] REG_PALETTE_COUNT = 12'h028;
    localparam logic [11:0] REG_PIXEL_COUNT   = 12'h02C;

    localparam logic [31:0] ID_VALUE          = 32'h4846_0100;
    localparam logic [31:0] CTRL_RESET        = 32'h0000_0003;
    localparam logic [31:0] SEARCH_RESET      = {hf_pkg::LAZY_LIMIT_RESET,
                                                 hf_pkg::GOOD_LENGTH_RESET,
                                                 hf_pkg::NICE_LENGTH_RESET,
                                                 3'b000,
                                                 hf_pkg::CHAIN_DEPTH_RESET};

    // Status bits that the bench follows
    localparam int FLAG_SRC_FRAME   = 0;
    localparam int FLAG_RECON_FRAME = 1;
    localparam int FLAG_CTU_DONE    = 2;
    localparam int FLAGS            = 3;

    // ------------------------------------------------------------------------
    // Vector layouts
    // ------------------------------------------------------------------------

    // Beat lines of the source and reconstructed streams
    localparam int BEAT_LAST       = 96;
    localparam int BEAT_ROW_START  = 97;
    localparam int BEAT_WAIT_RECON = 98;
    localparam int BEAT_CORE_RESET = 99;
    localparam int BEAT_APB_RESET  = 100;
    localparam int LINE_CTU        = 104;
    localparam int LINE_EPOCH      = 112;
    localparam int LINE_HOLD       = 116;
    localparam int LINE_VALID      = 127;

    // Expected word lines, numbered like the beats
    localparam int WORD_LAST       = 64;

    // Held beats and words. A reconstructed beat waits until the next CTU
    // has this many source beats accepted, and ec_ready stays low this many
    // cycles once the word is offered.
    localparam int HOLD_BITS       = 10;

    // Configuration lines, one for each coded CTU
    localparam int CONFIG_CTRL     = 32;
    localparam int CONFIG_HOLD     = 126;

    // Steps of the bench around a CTU, also on its configuration line. A CTU
    // can start from a core reset once every earlier CTU has completed, send
    // its streams without pauses, wait until the CTU before has been
    // checked, have its registers checked once it completes, or start a pair
    // of completions SPACING cycles apart, PHASE clk cycles after a pclk edge.
    localparam int CONFIG_RESET_FIRST = 40;
    localparam int CONFIG_STEADY      = 41;
    localparam int CONFIG_AFTER_CHECK = 42;
    localparam int CONFIG_CHECK       = 43;
    localparam int CONFIG_PAIR        = 44;
    localparam int CONFIG_SPACING     = 48;
    localparam int CONFIG_PHASE       = 52;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int CTU_PIXELS      = 4096;
    localparam int CTU_BEATS       = 1024;
    localparam int MAX_CTUS        = 96;
    localparam int MAX_BEAT_LINES  = 98304;
    localparam int MAX_WORD_LINES  = 40960;
    localparam int MAX_CTU_WORDS   = 2048;
    localparam int MAX_COMPLETIONS = 128;
    localparam int MAX_EVENTS      = 64;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    // The state is passed and returned by value. With an inout argument,
    // ec_ready stayed low for good in some Verilator builds of the bench.
    function automatic int unsigned random_step(int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic int exp_golomb_bits(int unsigned value);
        int prefix;
        prefix = 0;
        while ((value + 1) >> (prefix + 1) != 0) begin
            prefix++;
        end
        return 2 * prefix + 1;
    endfunction

    function automatic logic listed_register(logic [11:0] address);
        return address[11:2] <= REG_PIXEL_COUNT[11:2];
    endfunction

endpackage
