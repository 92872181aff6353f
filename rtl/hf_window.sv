// ============================================================================
// hf_window.sv : eight window banks with beat and recon writes
// ============================================================================

module hf_window (
    input  logic             clk,
    input  logic             core_reset,
    input  logic             ctu_slot,

    // Beat writes
    input  logic             beat_valid,
    input  logic             beat_fixed,
    input  logic             beat_defer,
    input  logic [9:0]       beat_group,
    input  logic [95:0]      beat_pixels,
    input  logic             held_valid,
    input  logic             held_slot,
    input  logic [9:0]       held_group,
    input  logic [95:0]      held_pixels,

    // Reconstructed writes
    input  logic             recon_write_valid,
    output logic             recon_write_ready,
    input  logic             recon_write_slot,
    input  logic [9:0]       recon_write_word,
    input  logic [95:0]      recon_write_data,
    output logic             recon_write_idle,

    // Reads
    output logic [7:0]       read_blocked,
    input  logic [7:0]       read_enable,
    input  logic [7:0][7:0]  read_address,
    output logic [7:0][95:0] read_data
);

    localparam int RECON_ENTRIES = 4;

    // =========================================================================
    // Reconstructed write buffer
    // =========================================================================

    logic [RECON_ENTRIES-1:0]       entry_slot;
    logic [RECON_ENTRIES-1:0][9:0]  entry_word;
    logic [RECON_ENTRIES-1:0][95:0] entry_data;
    logic [1:0]                     head;
    logic [1:0]                     tail;
    logic [2:0]                     count;
    logic [2:0]                     count_next;
    logic [2:0]                     age;
    logic                           recon_push;
    logic                           recon_pop;
    logic                           head_valid;
    logic [7:0]                     forced_mask;
    logic [2:0]                     head_bank;
    logic [7:0]                     head_address;

    assign recon_push   = recon_write_valid & recon_write_ready;
    assign head_valid   = (count != 3'd0);
    assign head_bank    = entry_word[head][2:0];
    assign head_address = {entry_slot[head], entry_word[head][9:3]};
    assign count_next   = count + {2'd0, recon_push} - {2'd0, recon_pop};

    always_ff @(posedge clk) begin
        if (recon_push) begin
            entry_slot[tail] <= recon_write_slot;
            entry_word[tail] <= recon_write_word;
            entry_data[tail] <= recon_write_data;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            head              <= 2'd0;
            tail              <= 2'd0;
            count             <= 3'd0;
            age               <= 3'd0;
            forced_mask       <= 8'd0;
            recon_write_ready <= 1'b0;
            recon_write_idle  <= 1'b1;
        end else begin
            head              <= head + {1'b0, recon_pop};
            tail              <= tail + {1'b0, recon_push};
            count             <= count_next;
            recon_write_ready <= (count_next < 3'(RECON_ENTRIES));
            recon_write_idle  <= (count_next == 3'd0);

            if (recon_pop || !head_valid) begin
                age <= 3'd0;
            end else if (age != 3'd4) begin
                age <= age + 3'd1;
            end

            if (!recon_pop && head_valid && age >= 3'd3) begin
                forced_mask <= 8'd1 << head_bank;
            end else begin
                forced_mask <= 8'd0;
            end
        end
    end

    // =========================================================================
    // Bank arbitration
    // =========================================================================

    // A held beat, and a beat that cannot wait, take their bank ahead of
    // candidate reads. Any other beat yields to a read and is held a cycle. A
    // recon word that has waited four cycles blocks reads too, but still
    // yields to a first compare.
    logic [7:0]        held_here;
    logic [7:0]        beat_here;
    logic [7:0]        recon_here;
    logic [7:0]        bank_enable;
    logic [7:0]        bank_write;
    logic [7:0][7:0]   bank_address;
    logic [7:0][127:0] bank_write_data;
    logic [7:0][31:0]  unused_spare;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            held_here[b]  = held_valid & (held_group[2:0] == 3'(b));
            beat_here[b]  = beat_valid & ~beat_defer & (beat_group[2:0] == 3'(b));
            recon_here[b] = head_valid & (head_bank == 3'(b)) & ~held_here[b] & ~beat_here[b] & ~read_enable[b];

            read_blocked[b] = held_here[b] | (beat_valid & beat_fixed & (beat_group[2:0] == 3'(b))) | forced_mask[b];

            bank_write[b]  = ~read_enable[b] & (held_here[b] | beat_here[b] | recon_here[b]);
            bank_enable[b] = read_enable[b] | bank_write[b];

            if (read_enable[b]) begin
                bank_address[b] = read_address[b];
            end else if (held_here[b]) begin
                bank_address[b] = {held_slot, held_group[9:3]};
            end else if (beat_here[b]) begin
                bank_address[b] = {ctu_slot, beat_group[9:3]};
            end else begin
                bank_address[b] = head_address;
            end

            if (held_here[b]) begin
                bank_write_data[b] = {32'd0, held_pixels};
            end else if (beat_here[b]) begin
                bank_write_data[b] = {32'd0, beat_pixels};
            end else begin
                bank_write_data[b] = {32'd0, entry_data[head]};
            end
        end
    end

    assign recon_pop = |recon_here;

    // =========================================================================
    // Banks
    // =========================================================================

    hf_ram_256x128 u_window_bank_0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_write_data[0]),
        .read_data  ({unused_spare[0], read_data[0]})
    );

    hf_ram_256x128 u_window_bank_1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_write_data[1]),
        .read_data  ({unused_spare[1], read_data[1]})
    );

    hf_ram_256x128 u_window_bank_2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (bank_write_data[2]),
        .read_data  ({unused_spare[2], read_data[2]})
    );

    hf_ram_256x128 u_window_bank_3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (bank_write_data[3]),
        .read_data  ({unused_spare[3], read_data[3]})
    );

    hf_ram_256x128 u_window_bank_4 (
        .clk        (clk),
        .enable     (bank_enable[4]),
        .write      (bank_write[4]),
        .address    (bank_address[4]),
        .write_data (bank_write_data[4]),
        .read_data  ({unused_spare[4], read_data[4]})
    );

    hf_ram_256x128 u_window_bank_5 (
        .clk        (clk),
        .enable     (bank_enable[5]),
        .write      (bank_write[5]),
        .address    (bank_address[5]),
        .write_data (bank_write_data[5]),
        .read_data  ({unused_spare[5], read_data[5]})
    );

    hf_ram_256x128 u_window_bank_6 (
        .clk        (clk),
        .enable     (bank_enable[6]),
        .write      (bank_write[6]),
        .address    (bank_address[6]),
        .write_data (bank_write_data[6]),
        .read_data  ({unused_spare[6], read_data[6]})
    );

    hf_ram_256x128 u_window_bank_7 (
        .clk        (clk),
        .enable     (bank_enable[7]),
        .write      (bank_write[7]),
        .address    (bank_address[7]),
        .write_data (bank_write_data[7]),
        .read_data  ({unused_spare[7], read_data[7]})
    );

    // Beat writes never meet a read on their bank
    always_ff @(posedge clk) begin
        if (!core_reset) begin
            assert ((read_enable & (held_here | beat_here)) == 8'd0);
        end
    end

endmodule
