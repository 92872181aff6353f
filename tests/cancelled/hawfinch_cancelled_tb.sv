// ============================================================================
// hawfinch_cancelled_tb.sv : marker reads that a cancel drops
// ============================================================================

module hawfinch_cancelled_tb;

    hawfinch_tb bench ();

    // The engine's own names, read by hierarchical reference
    `define ENGINE bench.dut.u_engine
    `define MATCH  bench.dut.u_engine.u_match

    localparam int MARKERS = 16;

    // Markers as the window stores them, with their flips
    int          markers;
    logic [23:0] stored [MARKERS];

    // Every issued read through the read and compare stages, with the kills
    // that it met at its issue and in the read stage
    typedef struct packed {
        bit          issued;
        logic [12:0] position;
        bit          issue_killed;
        bit          issue_cancelled;
        bit          read_killed;
        bit          read_cancelled;
    } read_t;

    read_t       read_stage;
    read_t       compare_stage;

    // Reads that compare a marker inside their limit
    int          reads     [MARKERS];
    int          cancelled [MARKERS];
    int          checked   [MARKERS];
    int          flagged   [MARKERS];
    int          at_issue;
    int          in_read;
    int          pulse_due;
    int          first_cycle;
    int          flag_cycle;
    real         first_time;
    real         irq_time;
    bit          irq_before;
    bit          flag_before;

    initial begin
        string list;
        int    start;
        int    colon;

        markers = 0;
        if ($value$plusargs("window_faults=%s", list)) begin
            start = 0;
            colon = -1;
            for (int i = 0; i <= list.len(); i++) begin
                if (i < list.len() && list[i] == ":") begin
                    colon = i;
                end else if ((i == list.len() || list[i] == ",") && colon > start && markers < MARKERS) begin
                    stored[markers] = 24'(list.substr(start, colon - 1).atohex()) ^ 24'(list.substr(colon + 1, i - 1).atohex());
                    markers++;
                    start = i + 1;
                end
            end
        end
        for (int k = 0; k < MARKERS; k++) begin
            reads[k]     = 0;
            cancelled[k] = 0;
            checked[k]   = 0;
            flagged[k]   = 0;
        end
        at_issue    = 0;
        in_read     = 0;
        pulse_due   = -1;
        first_cycle = -1;
        flag_cycle  = -1;
        irq_time    = -1.0;
    end

    function automatic string fate(read_t read);
        if (read.issue_killed) begin
            return read.issue_cancelled ? "cancelled at its issue" : "killed at its issue";
        end
        if (read.read_killed) begin
            return read.read_cancelled ? "cancelled in the read stage" : "killed in the read stage";
        end
        return "live";
    endfunction

    function automatic int search_position(logic [1:0] job);
        case (job)
            2'd0:    return int'(`ENGINE.gen_fold[0].u_fold.search_position);
            2'd1:    return int'(`ENGINE.gen_fold[1].u_fold.search_position);
            default: return int'(`ENGINE.gen_fold[2].u_fold.search_position);
        endcase
    endfunction

    always @(posedge bench.clk) begin
        bit issued;
        int marker;
        int lane;

        // The registered check of the read compared in the last cycle
        if (pulse_due >= 0) begin
            flagged[pulse_due] += `MATCH.parity_error ? 1 : 0;
            pulse_due = -1;
        end

        // Compare stage of the read issued two cycles ago
        marker = -1;
        lane   = -1;
        if (bench.rst_n === 1'b1 && compare_stage.issued) begin
            for (int k = 0; k < markers; k++) begin
                for (int i = 0; i < 8; i++) begin
                    if (`MATCH.compare_limit[i] && `MATCH.compare_window[i] == stored[k]) begin
                        marker = k;
                        lane   = i;
                    end
                end
            end
        end
        if (marker >= 0) begin
            reads[marker]++;
            cancelled[marker] += (compare_stage.issue_killed ? compare_stage.issue_cancelled
                                  : compare_stage.read_killed && compare_stage.read_cancelled) ? 1 : 0;
            checked[marker]   += `MATCH.compare_checked ? 1 : 0;
            at_issue          += compare_stage.issue_killed && compare_stage.issue_cancelled ? 1 : 0;
            in_read           += !compare_stage.issue_killed && compare_stage.read_killed && compare_stage.read_cancelled ? 1 : 0;
            pulse_due = marker;
            $display("marker %06h at window position %0d, lane %0d of a read of the search at %0d (job %0d): issued in cycle %0d, %s, checked %0b",
                     stored[marker], compare_stage.position + 13'(lane), lane, search_position(`MATCH.compare_job),
                     `MATCH.compare_job, int'(bench.cycle) - 2, fate(compare_stage), `MATCH.compare_checked);
            if (first_cycle < 0) begin
                first_cycle = int'(bench.cycle);
                first_time  = $realtime;
                irq_before  = bench.irq;
                flag_before = bench.dut.u_core_status.error_flags[2];
            end
        end

        // Core flag after the first read of a marker
        if (first_cycle >= 0 && flag_cycle < 0 && bench.dut.u_core_status.error_flags[2]) begin
            flag_cycle = int'(bench.cycle);
        end

        issued = `MATCH.issue_first || `MATCH.issue_thread != '0 || `MATCH.issue_queue;
        compare_stage                <= read_stage;
        compare_stage.read_killed    <= !`MATCH.read_first && `MATCH.kill[`MATCH.read_job];
        compare_stage.read_cancelled <= `ENGINE.cancel[`MATCH.read_job];
        read_stage.issued            <= issued;
        read_stage.position          <= `MATCH.issue_window_position;
        read_stage.issue_killed      <= issued && !`MATCH.issue_first && `MATCH.kill[`MATCH.issue_job];
        read_stage.issue_cancelled   <= `ENGINE.cancel[`MATCH.issue_job];
    end

    always @(posedge bench.irq) begin
        if (first_cycle >= 0 && irq_time < 0.0) begin
            irq_time = $realtime;
        end
    end

    final begin
        string problem;

        problem = markers == 0 ? "no marker in +window_faults" : "";
        for (int k = 0; k < markers; k++) begin
            $display("marker %06h: %0d reads, %0d dropped by a cancel, %0d checked, %0d raised the check",
                     stored[k], reads[k], cancelled[k], checked[k], flagged[k]);
            if (problem == "" && (reads[k] != 1 || cancelled[k] != 1)) begin
                problem = $sformatf("marker %06h is not read once, by a read whose search is cancelled", stored[k]);
            end else if (problem == "" && (checked[k] != 1 || flagged[k] != 1)) begin
                problem = $sformatf("the cancelled read of marker %06h is not checked", stored[k]);
            end
        end
        $display("cancelled reads: %0d dropped at their issue, %0d in the read stage", at_issue, in_read);
        if (flag_cycle >= 0 && irq_time >= 0.0) begin
            $display("core flag %0d cycles and irq %0.1f ns after the first read", flag_cycle - first_cycle, irq_time - first_time);
        end
        if (problem == "" && (at_issue == 0 || in_read == 0)) begin
            problem = "the reads are not dropped in both stages";
        end else if (problem == "" && (flag_before || irq_before || flag_cycle != first_cycle + 2 || irq_time < 0.0)) begin
            problem = "the parity flag and irq do not rise after the first cancelled read";
        end
        $display(problem == "" ? "CANCELLED PASS" : {"CANCELLED FAIL: ", problem});
    end

endmodule
