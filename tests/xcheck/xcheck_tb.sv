// ============================================================================
// xcheck_tb.sv : four-state check of the control outputs
// ============================================================================

module xcheck_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CLK_PERIOD_NS  = 1.0;
    localparam real PCLK_PERIOD_NS = 10.0;
    localparam int  CTU_BEATS      = 1024;
    localparam int  MAX_CYCLES     = 60000;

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
    // Reporting
    // ========================================================================

    typedef enum int {
        SRC_READY, RECON_READY, EC_VALID, EC_LAST, EC_DATA, APB_PREADY, APB_PSLVERR, IRQ, APB_PRDATA, SIGNALS
    } signal_t;

    int cycle;
    int ctus_done;
    bit core_checking;
    bit apb_checking;
    int unknown_count [SIGNALS];
    int first_unknown [SIGNALS];
    int last_unknown  [SIGNALS];

    // The first sample of each signal is printed, the rest only counted
    task automatic check_known(signal_t signal, logic [63:0] value, string name);
        if (!$isunknown(value)) begin
            return;
        end
        if (unknown_count[signal] == 0) begin
            first_unknown[signal] = cycle;
            $display("XCHECK %s unknown at cycle %0d (%0.1f ns): %0h", name, cycle, $realtime, value);
        end
        unknown_count[signal]++;
        last_unknown[signal] = cycle;
    endtask

    task automatic finish(string reason);
        int total;
        signal_t signal;

        total = 0;
        for (int index = 0; index < SIGNALS; index++) begin
            signal = signal_t'(index);
            if (unknown_count[index] > 0) begin
                $display("XCHECK %s unknown in %0d samples, cycles %0d to %0d", signal.name().tolower(), unknown_count[index],
                         first_unknown[index], last_unknown[index]);
            end
            total += unknown_count[index];
        end
        $display("xcheck: %s at cycle %0d, %0d CTUs coded, %0d unknown samples", reason, cycle, ctus_done, total);
        if (total == 0 && ctus_done == 2) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    endtask

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        clk   = 1'b0;
        cycle = 0;
        forever begin
            #(CLK_PERIOD_NS / 2.0);
            clk = ~clk;
            cycle += clk;
        end
    end

    // Offset so that no pclk edge meets a clk edge
    initial begin
        pclk = 1'b0;
        #3.37;
        forever begin
            pclk = ~pclk;
            #(PCLK_PERIOD_NS / 2.0);
        end
    end

    // ========================================================================
    // Monitors
    // ========================================================================

    always @(posedge clk) begin
        if (core_checking) begin
            check_known(SRC_READY, src_ready, "src_ready");
            check_known(RECON_READY, recon_ready, "recon_ready");
            check_known(EC_VALID, ec_valid, "ec_valid");
            check_known(EC_LAST, ec_last, "ec_last");
            if (ec_valid === 1'b1) begin
                check_known(EC_DATA, ec_data, "ec_data");
            end
        end
        if (cycle > MAX_CYCLES) begin
            finish("watchdog");
        end
    end

    always @(posedge pclk) begin
        if (apb_checking) begin
            check_known(APB_PREADY, apb_pready, "apb_pready");
            check_known(APB_PSLVERR, apb_pslverr, "apb_pslverr");
            check_known(IRQ, irq, "irq");
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Flat areas, a repeated tile and a gradient, so that strings, palette
    // indices and unmatched pixels all occur
    function automatic logic [23:0] pixel(int ctu, int position);
        int x;
        int y;

        x = position % 64;
        y = position / 64;
        if (y < 16) begin
            return 24'h20_40_60;
        end
        if (x < 32) begin
            return {8'(x % 8), 8'(y % 4), 8'(ctu)};
        end
        return {8'(x + y), 8'(3 * y), 8'(x ^ y)};
    endfunction

    function automatic logic [95:0] beat(int ctu, int index);
        return {pixel(ctu, 4 * index + 3), pixel(ctu, 4 * index + 2), pixel(ctu, 4 * index + 1),
                pixel(ctu, 4 * index)};
    endfunction

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
        int waited;

        @(negedge pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = data;
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited < 64);
        if (!write) begin
            check_known(APB_PRDATA, apb_prdata, $sformatf("apb_prdata of offset %03h", address));
        end
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic read_registers();
        for (int offset = 0; offset <= 12'h030; offset += 4) begin
            apb_access(1'b0, 12'(offset), 32'h0);
        end
    endtask

    task automatic send_source(int ctu);
        for (int index = 0; index < CTU_BEATS; index++) begin
            @(negedge clk);
            src_valid     = 1'b1;
            src_data      = beat(ctu, index);
            src_last      = index == CTU_BEATS - 1;
            src_row_start = ctu == 0;
            do begin
                @(posedge clk);
            end while (src_ready !== 1'b1);
        end
        @(negedge clk);
        src_valid = 1'b0;
    endtask

    task automatic send_recon(int ctu);
        for (int index = 0; index < CTU_BEATS; index++) begin
            @(negedge clk);
            recon_valid = 1'b1;
            recon_data  = beat(ctu, index);
            recon_last  = index == CTU_BEATS - 1;
            do begin
                @(posedge clk);
            end while (recon_ready !== 1'b1);
        end
        @(negedge clk);
        recon_valid = 1'b0;
    endtask

    // The entropy coder stalls one cycle in three
    always @(negedge clk) begin
        ec_ready = cycle % 3 != 0;
    end

    always @(posedge clk) begin
        if (ec_valid === 1'b1 && ec_ready === 1'b1 && ec_last === 1'b1) begin
            ctus_done++;
        end
    end

    initial begin
        rst_n         = 1'b0;
        presetn       = 1'b0;
        src_valid     = 1'b0;
        src_data      = '0;
        src_last      = 1'b0;
        src_row_start = 1'b0;
        recon_valid   = 1'b0;
        recon_data    = '0;
        recon_last    = 1'b0;
        apb_psel      = 1'b0;
        apb_penable   = 1'b0;
        apb_pwrite    = 1'b0;
        apb_paddr     = '0;
        apb_pwdata    = '0;
        scan_en       = 1'b0;
        scan_in       = '0;
        ctus_done     = 0;
        core_checking = 1'b0;
        apb_checking  = 1'b0;

        // Both resets, the register file released first
        #60.2;
        presetn = 1'b1;
        #40.4;
        rst_n = 1'b1;

        // Checks start once the head clear is over
        fork
            begin
                repeat (16) @(posedge pclk);
                apb_checking = 1'b1;
            end
            begin
                repeat (1000) begin
                    @(posedge clk);
                    if (src_ready === 1'b1) begin
                        break;
                    end
                end
                if (src_ready !== 1'b1) begin
                    check_known(SRC_READY, src_ready, "src_ready after 1000 cycles");
                    finish("no head clear");
                end
                core_checking = 1'b1;
            end
        join
        $display("xcheck: head clear over at cycle %0d", cycle);

        apb_access(1'b1, 12'h018, 32'h3);
        read_registers();
        fork
            begin
                send_source(0);
                send_source(1);
            end
            begin
                send_recon(0);
                send_recon(1);
            end
            read_registers();
        join
        wait (ctus_done == 2);
        repeat (200) @(posedge clk);
        read_registers();
        finish("done");
    end

endmodule
