// ============================================================================
// hf_head_table.sv : hash head table in four register file banks
// ============================================================================

module hf_head_table
    import hf_pkg::*;
(
    input  logic        clk,
    input  logic        core_reset,

    output logic        heads_ready,

    input  logic        read_valid,
    input  logic [10:0] read_index,
    output head_entry_t read_entry,

    input  logic        write_valid,
    input  logic [10:0] write_index,
    input  head_entry_t write_entry
);

    // ------------------------------------------------------------------------
    // Clear after reset
    // ------------------------------------------------------------------------

    logic       clearing;
    logic [6:0] clear_address;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            clearing      <= 1'b1;
            clear_address <= '0;
            heads_ready   <= 1'b0;
        end else begin
            if (clearing) begin
                clear_address <= clear_address + 7'd1;
            end
            if (clearing && clear_address == 7'd127) begin
                clearing <= 1'b0;
            end
            heads_ready <= !clearing;
        end
    end

    // ------------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------------

    // A write is issued to the banks one cycle after its request, so a read
    // requested in the same cycle as a write still returns the old entry.
    logic [3:0]  bank_write;
    logic        write_pending;
    logic [10:0] pending_index;
    logic [6:0]  pending_address;
    logic [3:0]  pending_lanes;
    head_entry_t pending_entry;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            bank_write    <= '0;
            write_pending <= 1'b0;
        end else if (clearing) begin
            bank_write    <= 4'b1111;
            write_pending <= 1'b0;
        end else begin
            bank_write    <= write_valid ? 4'b0001 << write_index[3:2] : 4'b0000;
            write_pending <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        pending_index <= write_index;
        if (clearing) begin
            pending_address <= clear_address;
            pending_lanes   <= 4'b1111;
            pending_entry   <= '0;
        end else begin
            pending_address <= write_index[10:4];
            pending_lanes   <= 4'b0001 << write_index[1:0];
            pending_entry   <= write_entry;
        end
    end

    logic [63:0] write_word;
    logic [63:0] write_mask;

    assign write_word = {4{pending_entry}};
    assign write_mask = {{16{pending_lanes[3]}}, {16{pending_lanes[2]}},
                         {16{pending_lanes[1]}}, {16{pending_lanes[0]}}};

    // ------------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------------

    logic [3:0] bank_read;

    assign bank_read = read_valid ? 4'b0001 << read_index[3:2] : 4'b0000;

    // The pending write lands on the same clock edge as this read, so its
    // entry is taken from the register instead of the bank.
    logic [1:0]  read_bank;
    logic [1:0]  read_lane;
    logic        bypass;
    head_entry_t bypass_entry;

    always_ff @(posedge clk) begin
        read_bank    <= read_index[3:2];
        read_lane    <= read_index[1:0];
        bypass       <= write_pending && pending_index == read_index;
        bypass_entry <= pending_entry;
    end

    logic [63:0] bank_data [4];
    logic [63:0] read_word;

    assign read_word  = bank_data[read_bank];
    assign read_entry = bypass ? bypass_entry : read_word[16*read_lane +: 16];

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    hf_regfile_128x64 u_head_bank_0 (
        .clk           (clk),
        .read_enable   (bank_read[0]),
        .read_address  (read_index[10:4]),
        .read_data     (bank_data[0]),
        .write_enable  (bank_write[0]),
        .write_address (pending_address),
        .write_data    (write_word),
        .write_mask    (write_mask)
    );

    hf_regfile_128x64 u_head_bank_1 (
        .clk           (clk),
        .read_enable   (bank_read[1]),
        .read_address  (read_index[10:4]),
        .read_data     (bank_data[1]),
        .write_enable  (bank_write[1]),
        .write_address (pending_address),
        .write_data    (write_word),
        .write_mask    (write_mask)
    );

    hf_regfile_128x64 u_head_bank_2 (
        .clk           (clk),
        .read_enable   (bank_read[2]),
        .read_address  (read_index[10:4]),
        .read_data     (bank_data[2]),
        .write_enable  (bank_write[2]),
        .write_address (pending_address),
        .write_data    (write_word),
        .write_mask    (write_mask)
    );

    hf_regfile_128x64 u_head_bank_3 (
        .clk           (clk),
        .read_enable   (bank_read[3]),
        .read_address  (read_index[10:4]),
        .read_data     (bank_data[3]),
        .write_enable  (bank_write[3]),
        .write_address (pending_address),
        .write_data    (write_word),
        .write_mask    (write_mask)
    );

endmodule
