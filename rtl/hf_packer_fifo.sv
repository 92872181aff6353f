// ============================================================================
// hf_packer_fifo.sv : word FIFO with a registered output
// ============================================================================

module hf_packer_fifo #(
    parameter int WIDTH         = 65,
    parameter int DEPTH         = 5,
    parameter int POINTER_WIDTH = 3
) (
    input  logic             clk,
    input  logic             reset,

    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_data,

    output logic             read_valid,
    output logic [WIDTH-1:0] read_data,
    input  logic             read_ready,

    output logic [POINTER_WIDTH:0] count
);

    localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

    logic [WIDTH-1:0]         storage [DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0]   stored;
    logic                     output_load;
    logic                     from_storage;
    logic                     bypass;
    logic                     store;

    // The output register takes the oldest stored word, or the new word when
    // nothing is stored
    assign output_load  = !read_valid || read_ready;
    assign from_storage = output_load && stored != '0;
    assign bypass       = output_load && stored == '0 && write_valid;
    assign store        = write_valid && !bypass;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            stored        <= '0;
        end else begin
            if (store) begin
                write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
            end
            if (from_storage) begin
                read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
            end
            stored <= stored + {{POINTER_WIDTH{1'b0}}, store} - {{POINTER_WIDTH{1'b0}}, from_storage};
        end
    end

    always_ff @(posedge clk) begin
        if (store) begin
            storage[write_pointer] <= write_data;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else if (output_load) begin
            read_valid <= stored != '0 || write_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (from_storage) begin
            read_data <= storage[read_pointer];
        end else if (bypass) begin
            read_data <= write_data;
        end
    end

    assign count = stored + {{POINTER_WIDTH{1'b0}}, read_valid};

endmodule
