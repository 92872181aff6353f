// ============================================================================
// hf_chain_table.sv : chain table banks, word buffers and read port
// ============================================================================

module hf_chain_table
    import hf_pkg::*;
(
    input  logic         clk,
    input  logic         core_reset,

    input  logic         write_valid,
    input  logic [12:0]  write_position,
    input  chain_entry_t write_entry,
    output logic [3:0]   buffer_open,

    input  logic         read_valid,
    input  logic [12:0]  read_position,
    output chain_entry_t read_data,
    output logic         read_data_valid
);

    // ------------------------------------------------------------------------
    // Word buffers
    // ------------------------------------------------------------------------

    // Each bank has its own buffer, so a full word can wait through about 17
    // cycles of reads on its bank before beat requests pause.
    logic [127:0] buffer_word    [4];
    logic [7:0]   buffer_address [4];
    logic [3:0]   buffer_full;

    logic [3:0] write_select;
    logic [2:0] write_slot;

    assign write_select = write_valid ? 4'b0001 << write_position[4:3] : 4'b0000;
    assign write_slot   = write_position[2:0];

    logic [3:0] read_hit;
    logic [3:0] bank_write;

    assign read_hit   = read_valid ? 4'b0001 << read_position[4:3] : 4'b0000;
    assign bank_write = buffer_full & ~read_hit;

    // Each slot is written through a constant select. A variable part-select
    // into a memory word comes out of synthesis as a negative-base select,
    // which the simulator misreads in the netlist.
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            for (int slot = 0; slot < 8; slot++) begin
                if (write_select[bank] && write_slot == 3'(slot)) begin
                    buffer_word[bank][16*slot +: 16] <= write_entry;
                end
            end
            if (write_select[bank] && write_slot == 3'd0) begin
                buffer_address[bank] <= write_position[12:5];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            buffer_open <= '0;
            buffer_full <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (bank_write[bank]) begin
                    buffer_open[bank] <= 1'b0;
                    buffer_full[bank] <= 1'b0;
                end
                if (write_select[bank] && write_slot == 3'd0) begin
                    buffer_open[bank] <= 1'b1;
                end
                if (write_select[bank] && write_slot == 3'd7) begin
                    buffer_full[bank] <= 1'b1;
                end
            end
        end
    end

    // Word start only into a free buffer, and never on a word being read
    always_ff @(posedge clk) begin
        if (!core_reset && write_valid && write_slot == 3'd0) begin
            assert (!buffer_open[write_position[4:3]]);
            assert (!(read_valid && read_position[12:3] == write_position[12:3]));
        end
    end

    // ------------------------------------------------------------------------
    // Bank inputs
    // ------------------------------------------------------------------------

    logic [3:0] bank_enable;
    logic [7:0] bank_address [4];

    assign bank_enable = read_hit | buffer_full;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_address[bank] = read_hit[bank] ? read_position[12:5] : buffer_address[bank];
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // A word still open in its buffer is stale in the bank, so the read takes
    // the buffer. The entry is not registered, so that the walker can follow
    // one link per cycle. The buffer hit is found in the data cycle, to keep
    // its compare off the address path. The buffer state it sees is the one
    // at the read, because the read holds off the write that would free the
    // buffer, and a word never starts on a position that a walk can read.
    logic [1:0] read_bank;
    logic [2:0] read_slot;
    logic [7:0] read_row;
    logic       read_from_buffer;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            read_data_valid <= 1'b0;
        end else begin
            read_data_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_bank <= read_position[4:3];
        read_slot <= read_position[2:0];
        read_row  <= read_position[12:5];
    end

    logic [127:0] bank_data [4];
    logic [127:0] source_word;

    assign read_from_buffer = buffer_open[read_bank] && (buffer_address[read_bank] == read_row);
    assign source_word      = read_from_buffer ? buffer_word[read_bank] : bank_data[read_bank];
    assign read_data        = source_word[16*read_slot +: 16];

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    hf_ram_256x128 u_chain_bank_0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (buffer_word[0]),
        .read_data  (bank_data[0])
    );

    hf_ram_256x128 u_chain_bank_1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (buffer_word[1]),
        .read_data  (bank_data[1])
    );

    hf_ram_256x128 u_chain_bank_2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (buffer_word[2]),
        .read_data  (bank_data[2])
    );

    hf_ram_256x128 u_chain_bank_3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (buffer_word[3]),
        .read_data  (bank_data[3])
    );

endmodule
