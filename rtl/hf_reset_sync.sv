// ============================================================================
// hf_reset_sync.sv : reset synchronizer, asserted and released on the clock
// ============================================================================

// The cell library has no scan flop with an asynchronous reset, so the
// reset is sampled like data and applied synchronously in its domain.
module hf_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset
);

    logic first_stage;

    always_ff @(posedge clk) begin
        first_stage <= reset_n_in;
        reset       <= ~first_stage;
    end

endmodule
