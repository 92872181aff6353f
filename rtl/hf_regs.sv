// ============================================================================
// hf_regs.sv : APB register file in the pclk domain
// ============================================================================

module hf_regs
    import hf_pkg::*;
(
    input  logic        pclk,
    input  logic        apb_reset,
    input  logic        apb_hold,
    input  logic        core_hold,

    // APB target
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:2] apb_paddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,

    // Configuration to the core
    output logic        config_send_valid,
    output ctu_config_t config_send_data,
    input  logic        config_send_ready,

    // Error clear requests to the core
    output logic        clear_send_valid,
    output logic [1:0]  clear_send_data,
    input  logic        clear_send_ready,

    // Copies from the core
    input  logic        status_valid,
    input  logic [5:0]  status_flags,
    input  logic [31:0] status_ctu_count,
    input  logic [31:0] status_ctu_cycles,
    input  logic [12:0] status_string_count,
    input  logic [12:0] status_palette_count,
    input  logic [12:0] status_pixel_count,
    input  logic [1:0]  error_flags,
    input  logic        ctu_done_event
);

    // ------------------------------------------------------------------------
    // Offsets and fields
    // ------------------------------------------------------------------------

    localparam logic [9:0] ID_INDEX            = 10'h000;
    localparam logic [9:0] CTRL_INDEX          = 10'h001;
    localparam logic [9:0] SEARCH_INDEX        = 10'h002;
    localparam logic [9:0] STATUS_INDEX        = 10'h003;
    localparam logic [9:0] ERROR_STATUS_INDEX  = 10'h004;
    localparam logic [9:0] IRQ_STATUS_INDEX    = 10'h005;
    localparam logic [9:0] IRQ_ENABLE_INDEX    = 10'h006;
    localparam logic [9:0] CTU_COUNT_INDEX     = 10'h007;
    localparam logic [9:0] CTU_CYCLES_INDEX    = 10'h008;
    localparam logic [9:0] STRING_COUNT_INDEX  = 10'h009;
    localparam logic [9:0] PALETTE_COUNT_INDEX = 10'h00A;
    localparam logic [9:0] PIXEL_COUNT_INDEX   = 10'h00B;

    localparam logic [31:0] DESIGN_ID = 32'h4846_0100;

    logic [9:0] register_index;
    logic       transfer_done;
    logic       write_strobe;

    assign register_index = apb_paddr;
    assign transfer_done  = apb_psel && apb_penable && apb_pready;
    assign write_strobe   = transfer_done && apb_pwrite;

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    logic       recon_enable;
    logic       lazy_enable;
    logic [4:0] chain_depth;
    logic [7:0] nice_length;
    logic [7:0] good_length;
    logic [7:0] lazy_limit;
    logic [1:0] irq_enable;

    always_ff @(posedge pclk) begin
        if (apb_hold) begin
            recon_enable <= 1'b1;
            lazy_enable  <= 1'b1;
        end else if (write_strobe && register_index == CTRL_INDEX) begin
            recon_enable <= apb_pwdata[0];
            lazy_enable  <= apb_pwdata[1];
        end
    end

    always_ff @(posedge pclk) begin
        if (apb_hold) begin
            chain_depth <= CHAIN_DEPTH_RESET;
            nice_length <= NICE_LENGTH_RESET;
            good_length <= GOOD_LENGTH_RESET;
            lazy_limit  <= LAZY_LIMIT_RESET;
        end else if (write_strobe && register_index == SEARCH_INDEX) begin
            chain_depth <= apb_pwdata[4:0];
            nice_length <= apb_pwdata[15:8];
            good_length <= apb_pwdata[23:16];
            lazy_limit  <= apb_pwdata[31:24];
        end
    end

    always_ff @(posedge pclk) begin
        if (apb_hold) begin
            irq_enable <= 2'b00;
        end else if (write_strobe && register_index == IRQ_ENABLE_INDEX) begin
            irq_enable <= apb_pwdata[1:0];
        end
    end

    // ------------------------------------------------------------------------
    // Configuration copy
    // ------------------------------------------------------------------------

    // A core reset empties the core's copy. One is kept pending until the
    // core has come out of its reset.
    logic config_pending;

    always_ff @(posedge pclk) begin
        if (apb_hold) begin
            config_pending <= 1'b1;
        end else if (core_hold) begin
            config_pending <= 1'b1;
        end else if (write_strobe && (register_index == CTRL_INDEX || register_index == SEARCH_INDEX)) begin
            config_pending <= 1'b1;
        end else if (config_send_ready) begin
            config_pending <= 1'b0;
        end
    end

    assign config_send_valid             = config_pending;
    assign config_send_data.recon_enable = recon_enable;
    assign config_send_data.lazy_enable  = lazy_enable;
    assign config_send_data.chain_depth  = chain_depth;
    assign config_send_data.nice_length  = nice_length;
    assign config_send_data.good_length  = good_length;
    assign config_send_data.lazy_limit   = lazy_limit;

    // ------------------------------------------------------------------------
    // Error flag clears
    // ------------------------------------------------------------------------

    logic [1:0] clear_pending;
    logic [1:0] clear_written;

    assign clear_written = write_strobe && register_index == ERROR_STATUS_INDEX ? apb_pwdata[1:0] : 2'b00;

    // Clears written during a core reset are dropped, because the reset has
    // already cleared the flags.
    always_ff @(posedge pclk) begin
        if (apb_hold || core_hold) begin
            clear_pending <= 2'b00;
        end else if (clear_send_ready) begin
            clear_pending <= clear_written;
        end else begin
            clear_pending <= clear_pending | clear_written;
        end
    end

    assign clear_send_valid = clear_pending != 2'b00;
    assign clear_send_data  = clear_pending;

    // ------------------------------------------------------------------------
    // Core copy state
    // ------------------------------------------------------------------------

    // A copy older than the last core reset reads as the core's reset values
    logic copy_current;
    logic copy_usable;

    always_ff @(posedge pclk) begin
        if (apb_hold || core_hold) begin
            copy_current <= 1'b0;
        end else if (status_valid) begin
            copy_current <= 1'b1;
        end
    end

    assign copy_usable = copy_current || status_valid;

    // The registers are reset by the hold, which starts a cycle after the
    // reset. A transfer that completes as the reset arrives then takes effect
    // before it. The register file leaves its reset once the core state has
    // been copied, or is known to be the core's reset state.
    always_ff @(posedge pclk) begin
        if (apb_reset || apb_hold) begin
            apb_pready <= 1'b0;
        end else if (status_valid || core_hold) begin
            apb_pready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Interrupts
    // ------------------------------------------------------------------------

    logic ctu_done_status;
    logic error_status;

    // Cleared by the reset itself, to avoid losing a completion in the hold
    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            ctu_done_status <= 1'b0;
        end else if (ctu_done_event) begin
            ctu_done_status <= 1'b1;
        end else if (write_strobe && register_index == IRQ_STATUS_INDEX && apb_pwdata[0]) begin
            ctu_done_status <= 1'b0;
        end
    end

    assign error_status = error_flags != 2'b00;

    // Cleared from the reset itself, because the enables follow a cycle later
    always_ff @(posedge pclk) begin
        if (apb_reset || apb_hold) begin
            irq <= 1'b0;
        end else begin
            irq <= (ctu_done_status && irq_enable[0]) || (error_status && irq_enable[1]);
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [31:0] read_value;
    logic        index_listed;

    always_comb begin
        read_value   = 32'h0;
        index_listed = 1'b1;
        case (register_index)
            ID_INDEX:            read_value = DESIGN_ID;
            CTRL_INDEX:          read_value = {30'h0, lazy_enable, recon_enable};
            SEARCH_INDEX:        read_value = {lazy_limit, good_length, nice_length, 3'h0, chain_depth};
            STATUS_INDEX:        read_value = copy_usable ? {26'h0, status_flags} : 32'h0;
            ERROR_STATUS_INDEX:  read_value = {30'h0, error_flags};
            IRQ_STATUS_INDEX:    read_value = {30'h0, error_status, ctu_done_status};
            IRQ_ENABLE_INDEX:    read_value = {30'h0, irq_enable};
            CTU_COUNT_INDEX:     read_value = copy_usable ? status_ctu_count : 32'h0;
            CTU_CYCLES_INDEX:    read_value = copy_usable ? status_ctu_cycles : 32'h0;
            STRING_COUNT_INDEX:  read_value = copy_usable ? {19'h0, status_string_count} : 32'h0;
            PALETTE_COUNT_INDEX: read_value = copy_usable ? {19'h0, status_palette_count} : 32'h0;
            PIXEL_COUNT_INDEX:   read_value = copy_usable ? {19'h0, status_pixel_count} : 32'h0;
            default:             index_listed = 1'b0;
        endcase
    end

    // Loaded in the setup phase and again while the access waits
    always_ff @(posedge pclk) begin
        if (apb_hold) begin
            apb_prdata  <= 32'h0;
            apb_pslverr <= 1'b0;
        end else if (apb_psel) begin
            apb_prdata  <= read_value;
            apb_pslverr <= !index_listed;
        end
    end

endmodule
