// ============================================================================
// hf_source_buffer.sv : four source banks of the current CTU
// ============================================================================

module hf_source_buffer (
    input  logic             clk,
    input  logic             core_reset,

    // Beat writes
    input  logic             beat_valid,
    input  logic             beat_fixed,
    input  logic             beat_defer,
    input  logic [9:0]       beat_group,
    input  logic [95:0]      beat_pixels,
    input  logic             held_valid,
    input  logic [9:0]       held_group,
    input  logic [95:0]      held_pixels,

    // Reads
    output logic [3:0]       read_blocked,
    input  logic [3:0]       read_enable,
    input  logic [3:0][7:0]  read_address,
    output logic [3:0][95:0] read_data
);

    // =========================================================================
    // Bank arbitration
    // =========================================================================

    logic [3:0]        held_here;
    logic [3:0]        beat_here;
    logic [3:0]        bank_enable;
    logic [3:0]        bank_write;
    logic [3:0][7:0]   bank_address;
    logic [3:0][127:0] bank_write_data;
    logic [3:0][31:0]  unused_spare;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            held_here[b]    = held_valid & (held_group[1:0] == 2'(b));
            beat_here[b]    = beat_valid & ~beat_defer & (beat_group[1:0] == 2'(b));
            read_blocked[b] = held_here[b] | (beat_valid & beat_fixed & (beat_group[1:0] == 2'(b)));

            bank_write[b]  = ~read_enable[b] & (held_here[b] | beat_here[b]);
            bank_enable[b] = read_enable[b] | bank_write[b];

            if (read_enable[b]) begin
                bank_address[b] = read_address[b];
            end else if (held_here[b]) begin
                bank_address[b] = held_group[9:2];
            end else begin
                bank_address[b] = beat_group[9:2];
            end

            bank_write_data[b] = held_here[b] ? {32'd0, held_pixels} : {32'd0, beat_pixels};
        end
    end

    // =========================================================================
    // Banks
    // =========================================================================

    hf_ram_256x128 u_source_bank_0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_write_data[0]),
        .read_data  ({unused_spare[0], read_data[0]})
    );

    hf_ram_256x128 u_source_bank_1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_write_data[1]),
        .read_data  ({unused_spare[1], read_data[1]})
    );

    hf_ram_256x128 u_source_bank_2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (bank_write_data[2]),
        .read_data  ({unused_spare[2], read_data[2]})
    );

    hf_ram_256x128 u_source_bank_3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (bank_write_data[3]),
        .read_data  ({unused_spare[3], read_data[3]})
    );

    // Beat writes never meet a read on their bank
    always_ff @(posedge clk) begin
        if (!core_reset) begin
            assert ((read_enable & (held_here | beat_here)) == 4'd0);
        end
    end

endmodule
