// ============================================================================
// scan_shift_tb.sv : shift test of the stitched scan chains
// ============================================================================

module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CHAINS     = 16;
    localparam int MAX_CYCLES = 4096;
    localparam real PERIOD_NS = 10.0;

    // ========================================================================
    // Ports
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic        src_valid;
    logic        src_ready;
    logic [95:0] src_data;
    logic        src_last;
    logic        src_row_start;
    logic        recon_valid;
    logic        recon_ready;
    logic [95:0] recon_data;
    logic        recon_last;
    logic        ec_valid;
    logic        ec_ready;
    logic [63:0] ec_data;
    logic        ec_last;
    logic        pclk;
    logic        presetn;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        irq;
    logic        scan_en;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    hawfinch dut (.*);

    // ========================================================================
    // Chain table and history
    // ========================================================================

    // Bits 15:0 hold the traced length and bit 16 the inversion, 0 for a
    // chain that the trace could not follow.
    logic [31:0] chain_table [CHAINS];
    logic        shifted_in  [CHAINS][MAX_CYCLES];
    logic        shifted_out [CHAINS][MAX_CYCLES];

    string       table_file;
    int          cycles;
    int unsigned seed;
    int unsigned pattern [CHAINS];

    function automatic logic next_bit(inout int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state[31];
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    // Both clocks run in phase at the tester's shift rate
    initial begin
        clk  = 1'b0;
        pclk = 1'b0;
        forever begin
            #(PERIOD_NS / 2.0);
            clk  = ~clk;
            pclk = ~pclk;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    function automatic int wrong_bits(int chain, int length, logic inverted);
        int count;

        count = 0;
        for (int m = length; m < cycles; m++) begin
            if (shifted_out[chain][m] !== (shifted_in[chain][m - length] ^ inverted)) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int unknown_bits(int chain, int length);
        int count;

        count = 0;
        for (int m = length; m < cycles; m++) begin
            if ($isunknown(shifted_out[chain][m])) begin
                count++;
            end
        end
        return count;
    endfunction

    // The shortest delay and polarity that explain what came out, for the report
    function automatic string observed_shift(int chain);
        for (int length = 1; length < cycles - 64; length++) begin
            for (int inverted = 0; inverted < 2; inverted++) begin
                if (wrong_bits(chain, length, inverted[0]) == 0) begin
                    return $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d cycles, %s", chain, chain, length,
                                     inverted ? "inverting" : "non-inverting");
                end
            end
        end
        return $sformatf("scan_out[%0d] follows scan_in[%0d] at no delay or polarity", chain, chain);
    endfunction

    task automatic check_chain(int chain);
        int    length;
        logic  inverted;
        int    wrong;

        length   = int'(chain_table[chain][15:0]);
        inverted = chain_table[chain][16];
        if (length == 0 || length >= cycles) begin
            $display("chain %0d FAIL no traced length; %s", chain, observed_shift(chain));
            return;
        end
        wrong = wrong_bits(chain, length, inverted);
        if (wrong == 0) begin
            $display("chain %0d PASS %0d bits shifted through", chain, cycles - length);
        end else begin
            $display("chain %0d FAIL %0d of %0d bits wrong (%0d unknown); %s", chain, wrong, cycles - length,
                     unknown_bits(chain, length), observed_shift(chain));
        end
    endtask

    // ========================================================================
    // Shift
    // ========================================================================

    initial begin
        if (!$value$plusargs("chains=%s", table_file)) begin
            $fatal(1, "no +chains table");
        end
        if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
            $fatal(1, "+cycles missing or above %0d", MAX_CYCLES);
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $readmemh(table_file, chain_table);
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = 32'h9E37_79B9 * (seed + 1) ^ (32'h85EB_CA6B * (chain + 1));
        end

        // Functional inputs at rest, both resets released
        rst_n         = 1'b1;
        presetn       = 1'b1;
        src_valid     = 1'b0;
        src_data      = '0;
        src_last      = 1'b0;
        src_row_start = 1'b0;
        recon_valid   = 1'b0;
        recon_data    = '0;
        recon_last    = 1'b0;
        ec_ready      = 1'b0;
        apb_psel      = 1'b0;
        apb_penable   = 1'b0;
        apb_pwrite    = 1'b0;
        apb_paddr     = '0;
        apb_pwdata    = '0;
        scan_en       = 1'b1;
        scan_in       = '0;

        // Sample scan_out, then drive the next bit, both while the clocks are low
        #(0.05 * PERIOD_NS);
        for (int m = 0; m < cycles; m++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                shifted_out[chain][m] = scan_out[chain];
            end
            #(0.05 * PERIOD_NS);
            for (int chain = 0; chain < CHAINS; chain++) begin
                shifted_in[chain][m] = next_bit(pattern[chain]);
                scan_in[chain]       = shifted_in[chain][m];
            end
            #(0.95 * PERIOD_NS);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            check_chain(chain);
        end
        $finish;
    end

endmodule
