// ============================================================================
// hawfinch_cycles_tb.sv : cycles of every CTU, around the bench
// ============================================================================

// A measurement, not a test: the bench checks the syntax as it always does,
// and this top prints each CTU's cycles from its first accepted source beat
// to its last syntax word, the count of the cycle budget.
module hawfinch_cycles_tb;

    hawfinch_tb bench ();

    final begin
        for (int ctu = 0; ctu < hawfinch_tb_pkg::MAX_CTUS; ctu++) begin
            if (bench.ctu_started[ctu] && bench.ctu_done_cycle[ctu] != 0) begin
                $display("CTU %0d cycles %0d left %0d", ctu,
                         bench.ctu_done_cycle[ctu] - bench.ctu_first_cycle[ctu], bench.ctu_has_left[ctu]);
            end
        end
    end

endmodule
