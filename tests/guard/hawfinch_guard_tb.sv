// ============================================================================
// hawfinch_guard_tb.sv : compare-thread guard count around the bench
// ============================================================================

module hawfinch_guard_tb;

    hawfinch_tb bench ();

    // The match unit's own names, read by hierarchical reference
    `define MATCH bench.dut.u_engine.u_match

    int  engaged;
    int  engaged_full;
    bit  guard_off;

    // With +guard_off every thread counts as spare, which removes the guard
    initial begin
        guard_off = $test$plusargs("guard_off");
        if (guard_off) begin
            force `MATCH.threads_spare = 1'b1;
        end
    end

    // Engaged: one thread free, none held by the lead job, and another
    // job's queue head refused that the guard term alone stops
    always @(posedge bench.clk) begin
        logic refused;

        refused = 1'b0;
        for (int j = 0; j < 3; j++) begin
            if (`MATCH.thread_free && !`MATCH.threads_spare && !`MATCH.job_lead[j]
                && `MATCH.queue_count[j] != 2'd0 && `MATCH.queue_committed[j][0]
                && (`MATCH.queue[j][0].window_mask & `MATCH.window_blocked) == 8'd0
                && (`MATCH.queue[j][0].source_mask & `MATCH.source_blocked) == 4'd0) begin
                refused = 1'b1;
            end
        end

        if (bench.rst_n === 1'b1 && refused) begin
            engaged++;
            if (bench.dut.u_control.u_lookahead.ring_full) begin
                engaged_full++;
            end
        end
    end

    final begin
        $display("guard engaged %0d cycles, %0d of them with the lookahead full", engaged, engaged_full);
        if (guard_off) begin
            $display("GUARD OFF");
        end else if (engaged == 0) begin
            $display("GUARD FAIL");
        end else begin
            $display("GUARD PASS");
        end
    end

endmodule
