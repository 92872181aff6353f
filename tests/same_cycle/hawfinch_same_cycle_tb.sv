// ============================================================================
// hawfinch_same_cycle_tb.sv : cycles in which the error flags are set
// ============================================================================

module hawfinch_same_cycle_tb;

    hawfinch_tb bench ();

    // The core's own names, read by hierarchical reference
    `define STATUS bench.dut.u_core_status

    localparam int FLAGS     = 3;
    localparam int MAX_RISES = 16;

    string       flag_name [FLAGS] = '{"source framing", "reconstructed framing", "parity"};
    int          rises [FLAGS];
    int unsigned rise_cycle [FLAGS][MAX_RISES];
    logic [2:0]  previous;

    initial begin
        previous = 3'b000;
        for (int flag = 0; flag < FLAGS; flag++) begin
            rises[flag] = 0;
        end
    end

    // Sampled between the edges, where every register of error_set is settled
    always @(negedge bench.clk) begin
        for (int flag = 0; flag < FLAGS; flag++) begin
            if (`STATUS.error_set[flag] === 1'b1 && previous[flag] !== 1'b1) begin
                if (rises[flag] < MAX_RISES) begin
                    rise_cycle[flag][rises[flag]] = bench.cycle;
                end
                rises[flag]++;
            end
            previous[flag] = `STATUS.error_set[flag];
        end
    end

    // Every parity rise must meet a framing rise in its cycle
    final begin
        int met;

        for (int flag = 0; flag < FLAGS; flag++) begin
            for (int i = 0; i < rises[flag] && i < MAX_RISES; i++) begin
                $display("set %s rises in clk cycle %0d", flag_name[flag], rise_cycle[flag][i]);
            end
        end

        met = 0;
        for (int i = 0; i < rises[2] && i < MAX_RISES; i++) begin
            bit found;

            found = 1'b0;
            for (int flag = 0; flag < 2; flag++) begin
                for (int k = 0; k < rises[flag] && k < MAX_RISES; k++) begin
                    found |= rise_cycle[flag][k] == rise_cycle[2][i];
                end
            end
            met += found;
        end
        if (rises[2] == 0 || rises[2] > MAX_RISES || met != rises[2]) begin
            $display("SAME CYCLE FAIL: %0d parity rises, %0d of them in the cycle of a framing rise", rises[2], met);
        end else begin
            $display("SAME CYCLE PASS: %0d parity rises, each in the cycle of a framing rise", rises[2]);
        end
    end

endmodule
