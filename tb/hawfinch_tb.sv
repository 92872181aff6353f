// ============================================================================
// hawfinch_tb.sv : self-checking top-level testbench
// ============================================================================

module hawfinch_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import hawfinch_tb_pkg::*;

    // ========================================================================
    // Ports
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic        src_valid;
    logic        src_ready;
    logic [95:0] src_data;
    logic        src_last;
    logic        src_row_start;
    logic        recon_valid;
    logic        recon_ready;
    logic [95:0] recon_data;
    logic        recon_last;
    logic        ec_valid;
    logic        ec_ready;
    logic [63:0] ec_data;
    logic        ec_last;
    logic        pclk;
    logic        presetn;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        irq;
    logic        scan_en;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    hawfinch dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .src_valid     (src_valid),
        .src_ready     (src_ready),
        .src_data      (src_data),
        .src_last      (src_last),
        .src_row_start (src_row_start),
        .recon_valid   (recon_valid),
        .recon_ready   (recon_ready),
        .recon_data    (recon_data),
        .recon_last    (recon_last),
        .ec_valid      (ec_valid),
        .ec_ready      (ec_ready),
        .ec_data       (ec_data),
        .ec_last       (ec_last),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .irq           (irq),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Run settings
    // ========================================================================

    string       test_name;
    string       case_directory;
    int unsigned seed;
    real         clk_period_ns;
    real         pclk_period_ns;
    real         copy_margin_ns;

    int          max_cycles;
    int          source_gap_percent;
    int          source_gap_max;
    int          recon_gap_percent;
    int          recon_gap_max;
    int          ec_stall_percent;
    int          ec_stall_max;
    bit          ec_drain;
    bit          poll_registers;
    bit          service_errors;
    bit          service_done;

    int unsigned source_random;
    int unsigned recon_random;
    int unsigned ec_random;
    int unsigned apb_random;

    // ========================================================================
    // Vectors
    // ========================================================================

    logic [127:0] source_lines [MAX_BEAT_LINES];
    logic [127:0] recon_lines  [MAX_BEAT_LINES];
    logic [127:0] word_lines   [MAX_WORD_LINES];
    logic [127:0] config_lines [MAX_CTUS];

    function automatic int line_ctu(logic [127:0] line);
        return int'(line[LINE_CTU +: 8]);
    endfunction

    function automatic int line_epoch(logic [127:0] line);
        return int'(line[LINE_EPOCH +: 4]);
    endfunction

    function automatic logic [1:0] ctu_ctrl(int ctu);
        return config_lines[ctu][CONFIG_CTRL +: 2];
    endfunction

    function automatic logic [31:0] ctu_search(int ctu);
        return config_lines[ctu][31:0];
    endfunction

    function automatic bit ctu_step(int ctu, int step);
        return ctu >= 0 && ctu < MAX_CTUS && config_lines[ctu][step];
    endfunction

    // ========================================================================
    // Bench state
    // ========================================================================

    int unsigned cycle;
    int          error_count;
    int          last_activity;
    bit          judging;
    bit          run_finished;

    // Coded CTUs as the bench frames them
    logic [23:0] source_pixels  [MAX_CTUS][CTU_PIXELS];
    logic [23:0] recon_pixels   [MAX_CTUS][CTU_PIXELS];
    logic [23:0] decoded_pixels [CTU_PIXELS];
    bit          ctu_started         [MAX_CTUS];
    bit          ctu_source_complete [MAX_CTUS];
    bit          ctu_has_left        [MAX_CTUS];
    int          ctu_generation      [MAX_CTUS];
    int          ctu_first_cycle     [MAX_CTUS];
    real         ctu_first_time      [MAX_CTUS];
    int          ctu_last_beat_cycle [MAX_CTUS];
    int          ctu_recon_cycle     [MAX_CTUS];
    int          ctu_done_cycle      [MAX_CTUS];

    // Source stream
    int          source_line;
    int          source_ctu;
    int          source_beats;
    int          source_done;
    bit          source_ready_must_fall;
    bit          first_after_reset;
    int          ctus_since_reset;

    // Reconstructed stream
    int          recon_line;
    int          recon_ctu;
    int          recon_beats;
    int          recon_done;

    // Entropy-coder stream
    logic [63:0] ctu_words [MAX_CTU_WORDS];
    int          ctu_word_count;
    int          word_index;
    int          ec_ctu;
    bit          ec_hold;
    logic [63:0] ec_held_data;
    logic        ec_held_last;
    bit          ec_done;
    bit          word_mismatch_seen;
    int          ec_run;
    int          ec_pause_cycles;
    int          ec_paused_word;
    int          ctus_completed;
    int          ctus_sent;

    // Slow entropy coder across a CTU end
    typedef enum int {DRAIN_IDLE, DRAIN_TRICKLE, DRAIN_HOLD, DRAIN_FREE} drain_phase_t;
    drain_phase_t drain_phase;
    int          drain_ctu;
    int          drain_cycles;

    // Resets
    int          core_epoch;
    int          core_reset_edges;
    int          core_rise_cycle;
    real         core_fall_time;
    real         core_rise_time;
    bit          core_reset_request;
    int          apb_reset_count;
    int          apb_reset_edges;
    int          apb_release_edges;
    int          apb_ready_lag;
    real         apb_fall_time;
    real         apb_rise_time;
    bit          apb_reset_request;

    // Status flags and their events
    real         event_early [FLAGS][MAX_EVENTS];
    real         event_late  [FLAGS][MAX_EVENTS];
    int          event_count [FLAGS];
    real         clear_low   [FLAGS];
    real         clear_high  [FLAGS];
    int          definite_reads [FLAGS][2];
    real         error_pair_spacing;

    // Completed CTUs as the register file reports them
    real         completion_time     [MAX_COMPLETIONS];
    int          completion_number   [MAX_COMPLETIONS];
    int          completion_cycles   [MAX_COMPLETIONS];
    int          completion_strings  [MAX_COMPLETIONS];
    int          completion_palette  [MAX_COMPLETIONS];
    int          completion_pixels   [MAX_COMPLETIONS];
    int          completion_total;
    int          completions_since_reset;
    int          decoded_strings;
    int          decoded_palette;
    int          decoded_pixels_coded;

    // Core state as STATUS reports it
    real         state_time [MAX_COMPLETIONS];
    logic [2:0]  state_value [MAX_COMPLETIONS];
    int          state_total;
    real         idle_since;

    // Completion checks
    int          ctu_done_number [MAX_CTUS];
    real         ctu_done_time   [MAX_CTUS];
    int          ctu_recon_beats [MAX_CTUS];
    int          checked_through;
    int          reset_epoch_asked;
    bit          poll_hold;
    bit          poll_active;
    bit          ec_gate;

    // Monitors
    bit          irq_mismatch_seen;
    int          longest_pause;
    int          padding_end;

    // Register contents
    logic [31:0] expected_ctrl;
    logic [31:0] expected_search;
    logic [1:0]  expected_irq_enable;
    logic [1:0]  previous_irq_enable;
    real         irq_enable_time;
    int          config_next;
    int          config_ready;
    real         config_settle_time;
    bit          apb_busy;
    real         apb_access_time;

    // ========================================================================
    // Reporting
    // ========================================================================

    // A run stops at its 40th failure, so a broken design costs little time
    task automatic fail(string message);
        error_count++;
        $display("BENCH FAIL cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
        if (error_count >= 40 && !run_finished) begin
            finish_run();
        end
    endtask

    task automatic finish_run();
        run_finished = 1;
        $display("run %s: %0d CTUs completed, %0d errors", test_name, ctus_completed, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", error_count);
        end
        $finish;
    endtask

    // ========================================================================
    // Clocks
    // ========================================================================

    task automatic run_clk();
        forever begin
            #(clk_period_ns / 2.0);
            clk = 1'b0;
            #(clk_period_ns / 2.0);
            cycle = cycle + 1;
            clk = 1'b1;
        end
    endtask

    // The odd offset keeps every pclk edge away from clk edges
    task automatic run_pclk();
        #3.37;
        forever begin
            pclk = 1'b1;
            #(pclk_period_ns / 2.0);
            pclk = 1'b0;
            #(pclk_period_ns / 2.0);
        end
    endtask

    // ========================================================================
    // Run profiles
    // ========================================================================

    task automatic set_profile();
        source_gap_percent = 0;
        source_gap_max     = 1;
        recon_gap_percent  = 0;
        recon_gap_max      = 1;
        ec_stall_percent   = 0;
        ec_stall_max       = 1;
        poll_registers     = 1;
        service_errors     = 1;
        service_done       = 1;

        case (test_name)
            "workload": begin
                poll_registers = 0;
            end
            "stalls": begin
                source_gap_percent = 35;
                source_gap_max     = 12;
                recon_gap_percent  = 40;
                recon_gap_max      = 24;
                ec_stall_percent   = 45;
                ec_stall_max       = 16;
                poll_registers     = 0;
            end
            "frontier": begin
                source_gap_percent = 40;
                source_gap_max     = 9;
                poll_registers     = 0;
            end
            "ends": begin
                source_gap_percent = 25;
                source_gap_max     = 40;
                ec_stall_percent   = 20;
                ec_stall_max       = 6;
                poll_registers     = 0;
            end
            "recon": begin
                recon_gap_percent  = 30;
                recon_gap_max      = 6;
            end
            "errors": begin
                service_errors     = 0;
                service_done       = 0;
            end
            "core_reset": begin
                service_errors     = 0;
            end
            "apb_reset": begin
                service_errors     = 0;
            end
            "framing", "config": begin
            end
            default: begin
                $display("BENCH FAIL unknown test %s", test_name);
                $finish;
            end
        endcase
    endtask

    task automatic load_vectors();
        string prefix;

        for (int i = 0; i < MAX_BEAT_LINES; i++) begin
            source_lines[i] = '0;
            recon_lines[i]  = '0;
        end
        for (int i = 0; i < MAX_WORD_LINES; i++) begin
            word_lines[i] = '0;
        end
        for (int i = 0; i < MAX_CTUS; i++) begin
            config_lines[i] = '0;
        end

        prefix = {case_directory, "/", test_name};
        $readmemh({prefix, "_src.hex"}, source_lines);
        $readmemh({prefix, "_recon.hex"}, recon_lines);
        $readmemh({prefix, "_ec.hex"}, word_lines);
        $readmemh({prefix, "_config.hex"}, config_lines);

        if (source_lines[0][LINE_VALID] !== 1'b1 || word_lines[0][LINE_VALID] !== 1'b1) begin
            $display("BENCH FAIL no vectors in %s", prefix);
            $finish;
        end
    endtask

    // ========================================================================
    // Source stream
    // ========================================================================

    // Every input changes on the falling edge, away from the sampling edge.
    // Stream inputs take <= so that no process on that edge reads them mid-step.
    task automatic source_player();
        int          index;
        int          epoch;
        int          previous_ctu;
        int          gap;
        logic [127:0] line;

        index        = 0;
        epoch        = core_epoch;
        previous_ctu = -1;
        wait (rst_n === 1'b1);

        while (!run_finished) begin
            // After a core reset, restart at the next epoch
            if (epoch != core_epoch) begin
                while (source_lines[index][LINE_VALID] === 1'b1 && line_epoch(source_lines[index]) < core_epoch) begin
                    index++;
                end
                wait (rst_n === 1'b1);
                epoch        = core_epoch;
                previous_ctu = -1;
                continue;
            end

            line = source_lines[index];
            if (line[LINE_VALID] !== 1'b1) begin
                src_valid <= 1'b0;
                break;
            end
            if (line_epoch(line) > epoch) begin
                src_valid <= 1'b0;
                // Late enough that the last completion has reached the register file
                if (ctu_step(line_ctu(line), CONFIG_RESET_FIRST) && reset_epoch_asked < line_epoch(line)
                    && ec_ctu >= line_ctu(line) && $realtime > ctu_done_time[line_ctu(line) - 1] + copy_margin_ns
                    && !(ctu_step(line_ctu(line), CONFIG_AFTER_CHECK) && checked_through < line_ctu(line) - 1)) begin
                    reset_epoch_asked  = line_epoch(line);
                    core_reset_request = 1'b1;
                end
                @(negedge clk);
                continue;
            end

            // Preconditions of a new CTU
            if (line_ctu(line) != previous_ctu) begin
                while (epoch == core_epoch && (config_ready < line_ctu(line) || $realtime < config_settle_time
                                               || (ctu_step(line_ctu(line), CONFIG_AFTER_CHECK)
                                                   && checked_through < line_ctu(line) - 1))) begin
                    src_valid <= 1'b0;
                    @(negedge clk);
                end
            end
            if (line[BEAT_WAIT_RECON]) begin
                while (epoch == core_epoch && recon_done < line_ctu(line)) begin
                    src_valid <= 1'b0;
                    @(negedge clk);
                end
            end

            gap = 0;
            if (source_gap_percent > 0 && !ctu_step(line_ctu(line), CONFIG_STEADY)) begin
                source_random = random_step(source_random);
                if (source_random % 100 < source_gap_percent) begin
                    source_random = random_step(source_random);
                    gap = 1 + int'(source_random % source_gap_max);
                end
            end
            if (gap > 0) begin
                src_valid <= 1'b0;
                repeat (gap) @(negedge clk);
            end
            if (epoch != core_epoch) begin
                continue;
            end

            // Offer the beat and hold it until it is taken
            src_valid     <= 1'b1;
            src_data      <= line[95:0];
            src_last      <= line[BEAT_LAST];
            src_row_start <= line[BEAT_ROW_START];
            source_line   = index;
            do begin
                @(posedge clk);
            end while (epoch == core_epoch && !(src_ready === 1'b1 && rst_n === 1'b1));
            @(negedge clk);
            if (epoch != core_epoch) begin
                continue;
            end

            src_valid    <= 1'b0;
            previous_ctu = line_ctu(line);
            index++;
        end
    endtask

    task automatic source_accept(int index);
        logic [127:0] line;
        int           ctu;
        int           beat;
        bit           ends;

        line = source_lines[index];
        ctu  = source_ctu;
        beat = source_beats;
        last_activity = cycle;

        if (ctu >= MAX_CTUS) begin
            fail("too many CTUs for the bench");
            return;
        end
        if (line_ctu(line) != ctu) begin
            fail($sformatf("src beat %0d: vectors frame it into CTU %0d, the bench into CTU %0d", index, line_ctu(line), ctu));
        end

        // First beat
        if (beat == 0) begin
            if (first_after_reset) begin
                $display("first beat after the core reset accepted %0d cycles after rst_n rose", int'(cycle) - core_rise_cycle);
            end
            // Counted in rising edges after the release, which allows half a cycle
            if (int'(cycle) - core_rise_cycle < 132) begin
                fail($sformatf("src_data: first beat of CTU %0d accepted %0d cycles after rst_n rose", ctu, int'(cycle) - core_rise_cycle));
            end
            if (ctu >= 2 && !first_after_reset && ctus_since_reset >= 2 && ctu_ctrl(ctu - 2)[0] && ctu_recon_cycle[ctu - 2] < 0) begin
                fail($sformatf("src_data: CTU %0d started before the reconstruction of CTU %0d arrived", ctu, ctu - 2));
            end
            ctu_started[ctu]     = 1'b1;
            ctu_has_left[ctu]    = !line[BEAT_ROW_START] && !first_after_reset;
            ctu_generation[ctu]  = ctus_since_reset % 4;
            ctu_first_cycle[ctu] = int'(cycle);
            ctu_first_time[ctu]  = $realtime;
            ctu_recon_cycle[ctu] = -1;
            first_after_reset    = 1'b0;
            ctus_since_reset++;
            record_state({ctu_has_left[ctu], 2'(ctu_generation[ctu])});
            idle_since = -1.0;
        end

        for (int i = 0; i < 4; i++) begin
            source_pixels[ctu][4 * beat + i] = line[24 * i +: 24];
        end
        source_beats = beat + 1;

        // Framing rule
        ends = line[BEAT_LAST] || source_beats == CTU_BEATS;
        if (ends) begin
            if (source_beats < CTU_BEATS || !line[BEAT_LAST]) begin
                record_event(FLAG_SRC_FRAME, CTU_PIXELS - 4 * source_beats);
            end
            for (int p = 4 * source_beats; p < CTU_PIXELS; p++) begin
                source_pixels[ctu][p] = line[95:72];
            end
            ctu_source_complete[ctu] = 1'b1;
            ctu_last_beat_cycle[ctu] = int'(cycle);
            padding_end              = int'(cycle) + CTU_PIXELS - 4 * source_beats;
            source_ready_must_fall   = 1'b1;
            source_beats = 0;
            source_ctu   = ctu + 1;
            source_done  = ctu + 1;
        end

        if (line[BEAT_CORE_RESET]) begin
            core_reset_request = 1'b1;
        end
        if (line[BEAT_APB_RESET]) begin
            apb_reset_request = 1'b1;
        end
    endtask

    // ========================================================================
    // Reconstructed stream
    // ========================================================================

    task automatic recon_player();
        int          index;
        int          epoch;
        int          gap;
        logic [127:0] line;

        index = 0;
        epoch = core_epoch;
        wait (rst_n === 1'b1);

        while (!run_finished) begin
            if (epoch != core_epoch) begin
                while (recon_lines[index][LINE_VALID] === 1'b1 && line_epoch(recon_lines[index]) < core_epoch) begin
                    index++;
                end
                wait (rst_n === 1'b1);
                epoch = core_epoch;
                continue;
            end

            line = recon_lines[index];
            if (line[LINE_VALID] !== 1'b1) begin
                recon_valid <= 1'b0;
                break;
            end
            if (line_epoch(line) > epoch) begin
                recon_valid <= 1'b0;
                @(negedge clk);
                continue;
            end

            gap = 0;
            if (recon_gap_percent > 0 && !ctu_step(line_ctu(line), CONFIG_STEADY)) begin
                recon_random = random_step(recon_random);
                if (recon_random % 100 < recon_gap_percent) begin
                    recon_random = random_step(recon_random);
                    gap = 1 + int'(recon_random % recon_gap_max);
                end
            end
            if (gap > 0) begin
                recon_valid <= 1'b0;
                repeat (gap) @(negedge clk);
            end

            // A late reconstruction waits until the next CTU is being searched
            if (line[LINE_HOLD +: HOLD_BITS] != 0) begin
                while (epoch == core_epoch && !source_reached(line_ctu(line) + 1, int'(line[LINE_HOLD +: HOLD_BITS]))) begin
                    recon_valid <= 1'b0;
                    @(negedge clk);
                end
            end
            if (epoch != core_epoch) begin
                continue;
            end

            recon_valid <= 1'b1;
            recon_data  <= line[95:0];
            recon_last  <= line[BEAT_LAST];
            recon_line  = index;
            do begin
                @(posedge clk);
            end while (epoch == core_epoch && !(recon_ready === 1'b1 && rst_n === 1'b1));
            @(negedge clk);
            if (epoch != core_epoch) begin
                continue;
            end

            recon_valid <= 1'b0;
            index++;
        end
    endtask

    function automatic bit source_reached(int ctu, int beats);
        return source_done > ctu || (source_ctu == ctu && source_beats >= beats);
    endfunction

    task automatic recon_accept(int index);
        logic [127:0] line;
        int           ctu;
        int           beat;

        line = recon_lines[index];
        ctu  = recon_ctu;
        beat = recon_beats;
        last_activity = cycle;

        if (ctu >= MAX_CTUS) begin
            fail("too many reconstructions for the bench");
            return;
        end
        if (line_ctu(line) != ctu) begin
            fail($sformatf("recon beat %0d: vectors frame it into CTU %0d, the bench into CTU %0d", index, line_ctu(line), ctu));
        end
        if (!ctu_source_complete[ctu] || ctu_last_beat_cycle[ctu] >= int'(cycle)) begin
            fail($sformatf("recon_data: beat %0d of the reconstruction of CTU %0d accepted before its last source beat", beat, ctu));
        end

        for (int i = 0; i < 4; i++) begin
            recon_pixels[ctu][4 * beat + i] = line[24 * i +: 24];
        end
        recon_beats = beat + 1;

        if (line[BEAT_LAST] || recon_beats == CTU_BEATS) begin
            if (recon_beats < CTU_BEATS || !line[BEAT_LAST]) begin
                record_event(FLAG_RECON_FRAME, CTU_PIXELS - 4 * recon_beats);
            end
            for (int p = 4 * recon_beats; p < CTU_PIXELS; p++) begin
                recon_pixels[ctu][p] = line[95:72];
            end
            ctu_recon_cycle[ctu] = int'(cycle);
            ctu_recon_beats[ctu] = recon_beats;
            if (ctu + 1 < MAX_CTUS && ctu_started[ctu + 1]) begin
                $display("reconstruction of CTU %0d complete %0d cycles after the first beat of CTU %0d",
                         ctu, int'(cycle) - ctu_first_cycle[ctu + 1], ctu + 1);
            end
            recon_beats = 0;
            recon_ctu   = ctu + 1;
            recon_done  = ctu + 1;
        end
    endtask

    // ========================================================================
    // Entropy-coder stream
    // ========================================================================

    // With +ec_drain=1 the coder takes one word in 64 cycles over the end of
    // every CTU and stops until the next CTU has run 200 cycles. The last
    // element of a CTU then waits in the block while the next CTU's first
    // elements are decided, and both reach the packer back to back.
    task automatic drain_step();
        case (drain_phase)
            DRAIN_IDLE: begin
                if (drain_ctu + 1 < ctus_sent
                    && (source_done > drain_ctu || (source_ctu == drain_ctu && source_beats >= CTU_BEATS - 64))) begin
                    drain_phase  = DRAIN_TRICKLE;
                    drain_cycles = 0;
                end
            end
            DRAIN_TRICKLE: begin
                if (ctu_started[drain_ctu + 1]) begin
                    drain_phase  = DRAIN_HOLD;
                    drain_cycles = 0;
                end
            end
            DRAIN_HOLD: begin
                if (drain_cycles >= 200) begin
                    drain_phase  = DRAIN_FREE;
                    drain_cycles = 0;
                end
            end
            default: begin
                if (drain_cycles >= 64) begin
                    drain_phase = DRAIN_IDLE;
                    drain_ctu++;
                end
            end
        endcase
        drain_cycles++;
    endtask

    always @(negedge clk) begin
        if (ec_drain) begin
            drain_step();
        end
        if (ec_gate) begin
            // ec_ready is driven by the completion check
        end else if (ec_pause_cycles > 0) begin
            ec_ready <= 1'b0;
            ec_pause_cycles--;
        end else if (ec_valid === 1'b1 && word_index != ec_paused_word
                     && word_lines[word_index][LINE_HOLD +: HOLD_BITS] != 0) begin
            ec_ready        <= 1'b0;
            ec_paused_word  = word_index;
            ec_pause_cycles = int'(word_lines[word_index][LINE_HOLD +: HOLD_BITS]) - 1;
        end else if (ec_drain && drain_phase == DRAIN_TRICKLE) begin
            ec_ready <= (drain_cycles % 64 == 0);
        end else if (ec_drain && drain_phase == DRAIN_HOLD) begin
            ec_ready <= 1'b0;
        end else if (ec_drain && drain_phase == DRAIN_FREE) begin
            ec_ready <= 1'b1;
        end else if (ec_stall_percent == 0) begin
            ec_ready <= 1'b1;
        end else if (ec_run > 0) begin
            ec_run = ec_run - 1;
        end else begin
            ec_random = random_step(ec_random);
            ec_ready  <= (ec_random % 100 >= ec_stall_percent);
            ec_random = random_step(ec_random);
            ec_run    = int'(ec_random % ec_stall_max);
        end
    end

    task automatic word_accept();
        logic [127:0] line;

        line = word_lines[word_index];
        last_activity = cycle;

        if (ec_ctu >= MAX_CTUS) begin
            fail("too many CTUs for the bench");
            return;
        end
        if (!ctu_started[ec_ctu]) begin
            fail($sformatf("ec_data: word for CTU %0d before its first source beat", ec_ctu));
        end

        if (line[LINE_VALID] !== 1'b1 || line_epoch(line) != core_epoch || line_ctu(line) != ec_ctu) begin
            if (!word_mismatch_seen) begin
                fail($sformatf("ec_data: CTU %0d word %0d (%016h last %0b) not expected", ec_ctu, ctu_word_count, ec_data, ec_last));
            end
            word_mismatch_seen = 1'b1;
        end else begin
            if (ec_data !== line[63:0] || ec_last !== line[WORD_LAST]) begin
                if (!word_mismatch_seen) begin
                    fail($sformatf("ec_data: CTU %0d word %0d is %016h last %0b, expected %016h last %0b%s", ec_ctu, ctu_word_count, ec_data, ec_last, line[63:0], line[WORD_LAST],
                                   short_left_note(ec_ctu)));
                end
                word_mismatch_seen = 1'b1;
            end
            word_index++;
        end

        if (ctu_word_count < MAX_CTU_WORDS) begin
            ctu_words[ctu_word_count] = ec_data;
        end
        ctu_word_count++;

        if (ec_last === 1'b1) begin
            complete_ctu();
        end
    endtask

    // A short reconstruction is padded with its last pixel before the next CTU reads it
    function automatic string short_left_note(int ctu);
        if (ctu < 1 || ctu >= MAX_CTUS || !ctu_has_left[ctu] || !ctu_ctrl(ctu - 1)[0] || ctu_recon_cycle[ctu - 1] < 0
            || ctu_recon_cycle[ctu - 1] >= ctu_first_cycle[ctu] || ctu_recon_beats[ctu - 1] >= CTU_BEATS) begin
            return "";
        end
        return $sformatf(" (the model's syntax, with the left slot holding the reconstruction of CTU %0d padded from its beat %0d)",
                         ctu - 1, ctu_recon_beats[ctu - 1]);
    endfunction

    task automatic complete_ctu();
        int ctu;

        ctu = ec_ctu;

        // Words that the model has and the block did not send
        while (word_lines[word_index][LINE_VALID] === 1'b1 && line_epoch(word_lines[word_index]) == core_epoch && line_ctu(word_lines[word_index]) == ctu) begin
            if (!word_mismatch_seen) begin
                fail($sformatf("ec_last: CTU %0d ended after %0d words, the model has more", ctu, ctu_word_count));
            end
            word_mismatch_seen = 1'b1;
            word_index++;
        end

        if (!ctu_source_complete[ctu]) begin
            fail($sformatf("ec_last: CTU %0d completed before its last source beat", ctu));
        end
        decode_ctu(ctu);

        ctu_done_cycle[ctu] = int'(cycle);
        ctu_done_time[ctu]  = $realtime;
        completions_since_reset++;
        ctu_done_number[ctu] = completions_since_reset;
        ctus_completed++;
        if (completion_total < MAX_COMPLETIONS) begin
            completion_time[completion_total]    = $realtime;
            completion_number[completion_total]  = completions_since_reset;
            completion_cycles[completion_total]  = int'(cycle) - ctu_first_cycle[ctu];
            completion_strings[completion_total] = decoded_strings;
            completion_palette[completion_total] = decoded_palette;
            completion_pixels[completion_total]  = decoded_pixels_coded;
            completion_total++;
        end
        record_event(FLAG_CTU_DONE);
        if (source_beats == 0 && source_done == ctu + 1) begin
            idle_since = $realtime;
        end

        ec_ctu             = ctu + 1;
        ctu_word_count     = 0;
        word_mismatch_seen = 1'b0;
        update_ec_done();
    endtask

    task automatic update_ec_done();
        logic [127:0] line;

        line = word_lines[word_index];
        ec_done = line[LINE_VALID] !== 1'b1;
    endtask

    // ========================================================================
    // Syntax decoder
    // ========================================================================

    int decode_position;
    int decode_size;

    function automatic logic [31:0] take_bits(int width);
        logic [31:0] value;
        int          word;

        value = '0;
        for (int i = 0; i < width; i++) begin
            word  = decode_position / 64;
            value = value << 1;
            if (decode_position < decode_size) begin
                value[0] = ctu_words[word][63 - decode_position % 64];
            end
            decode_position++;
        end
        return value;
    endfunction

    function automatic int take_exp_golomb();
        int zeros;

        zeros = 0;
        while (take_bits(1) == 0 && decode_position <= decode_size && zeros < 16) begin
            zeros++;
        end
        return int'((32'd1 << zeros) | take_bits(zeros)) - 1;
    endfunction

    task automatic decode_ctu(int ctu);
        logic [23:0] palette [8];
        bit          palette_valid [8];
        int          pointer;
        int          p;
        int          length;
        int          distance;
        int          index;
        int          bits;
        int          cost;
        int          source;
        logic [23:0] pixel;
        bit          in_palette;
        bit          use_recon;
        string       problem;

        decode_position      = 0;
        decode_size          = 64 * (ctu_word_count < MAX_CTU_WORDS ? ctu_word_count : MAX_CTU_WORDS);
        decoded_strings      = 0;
        decoded_palette      = 0;
        decoded_pixels_coded = 0;
        pointer              = 0;
        problem              = "";
        for (int i = 0; i < 8; i++) begin
            palette_valid[i] = 1'b0;
            palette[i]       = '0;
        end

        // Left slot contents
        use_recon = ctu > 0 && ctu_has_left[ctu] && ctu_ctrl(ctu - 1)[0]
                    && ctu_recon_cycle[ctu - 1] >= 0 && ctu_recon_cycle[ctu - 1] < ctu_first_cycle[ctu];

        p = 0;
        while (p < CTU_PIXELS && problem == "") begin
            in_palette = 1'b0;
            for (int i = 0; i < 8; i++) begin
                if (palette_valid[i] && palette[i] == source_pixels[ctu][p]) begin
                    in_palette = 1'b1;
                end
            end
            cost = in_palette ? 5 : 26;

            if (take_bits(1) == 1) begin
                // String
                length   = take_exp_golomb() + 3;
                distance = take_exp_golomb() + 1;
                bits     = 1 + exp_golomb_bits(length - 3) + exp_golomb_bits(distance - 1);
                if (decode_position > decode_size) begin
                    problem = "syntax runs past the last word";
                end else if (p + length > CTU_PIXELS) begin
                    problem = $sformatf("string of %0d pixels runs past the CTU end", length);
                end else if (distance > CTU_PIXELS + p) begin
                    problem = $sformatf("string distance %0d reaches outside the window", distance);
                end else if (distance > p && !ctu_has_left[ctu]) begin
                    problem = $sformatf("string distance %0d reaches a left CTU that the CTU does not have", distance);
                end else if (bits >= length * cost) begin
                    problem = $sformatf("string (%0d, %0d) of %0d bits is not taken by rate", length, distance, bits);
                end else begin
                    for (int i = 0; i < length; i++) begin
                        source = CTU_PIXELS + p - distance + i;
                        if (source >= CTU_PIXELS) begin
                            decoded_pixels[p + i] = decoded_pixels[source - CTU_PIXELS];
                        end else if (use_recon) begin
                            decoded_pixels[p + i] = recon_pixels[ctu - 1][source];
                        end else begin
                            decoded_pixels[p + i] = source_pixels[ctu - 1][source];
                        end
                    end
                    decoded_strings++;
                    p += length;
                end
            end else if (take_bits(1) == 1) begin
                // Palette index
                index = int'(take_bits(3));
                if (decode_position > decode_size) begin
                    problem = "syntax runs past the last word";
                end else if (!palette_valid[index]) begin
                    problem = $sformatf("palette index %0d names an empty entry", index);
                end else begin
                    for (int i = 0; i < index; i++) begin
                        if (palette_valid[i] && palette[i] == palette[index]) begin
                            problem = $sformatf("palette index %0d used where entry %0d holds the same pixel", index, i);
                        end
                    end
                    decoded_pixels[p] = palette[index];
                    decoded_palette++;
                    p++;
                end
            end else begin
                // Unmatched pixel
                pixel = 24'(take_bits(24));
                if (decode_position > decode_size) begin
                    problem = "syntax runs past the last word";
                end else begin
                    for (int i = 0; i < 8; i++) begin
                        if (palette_valid[i] && palette[i] == pixel) begin
                            problem = $sformatf("pixel %06h coded unmatched while palette entry %0d holds it", pixel, i);
                        end
                    end
                    palette[pointer]       = pixel;
                    palette_valid[pointer] = 1'b1;
                    pointer                = (pointer + 1) % 8;
                    decoded_pixels[p]      = pixel;
                    decoded_pixels_coded++;
                    p++;
                end
            end
        end

        // Padding and word count
        if (problem == "") begin
            if ((decode_position + 63) / 64 != ctu_word_count) begin
                problem = $sformatf("syntax of %0d bits sent in %0d words", decode_position, ctu_word_count);
            end else begin
                while (decode_position < decode_size && problem == "") begin
                    if (take_bits(1) != 0) begin
                        problem = "padding of the last word is not zero";
                    end
                end
            end
        end

        if (problem != "") begin
            fail($sformatf("decoder: CTU %0d at position %0d: %s", ctu, p, problem));
            return;
        end

        for (int q = 0; q < CTU_PIXELS; q++) begin
            if (decoded_pixels[q] !== source_pixels[ctu][q]) begin
                fail($sformatf("decoder: CTU %0d pixel %0d decodes to %06h, source %06h", ctu, q, decoded_pixels[q], source_pixels[ctu][q]));
                return;
            end
        end
    endtask

    // ========================================================================
    // Core clock monitor
    // ========================================================================

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            core_reset_edges <= core_reset_edges + 1;
            ec_hold          = 1'b0;
            if (judging && core_reset_edges >= 3) begin
                if (src_ready !== 1'b0 || recon_ready !== 1'b0 || ec_valid !== 1'b0) begin
                    fail($sformatf("src_ready %b recon_ready %b ec_valid %b while the core is in reset", src_ready, recon_ready, ec_valid));
                end
            end
        end else if (judging) begin
            core_reset_edges <= 0;

            if ($isunknown({src_ready, recon_ready, ec_valid})) begin
                fail($sformatf("unknown stream control: src_ready %b recon_ready %b ec_valid %b", src_ready, recon_ready, ec_valid));
            end

            // Source stream
            if (source_ready_must_fall && src_ready === 1'b1) begin
                fail($sformatf("src_ready: high in the cycle after the last beat of CTU %0d", source_ctu - 1));
            end
            source_ready_must_fall = 1'b0;
            if (src_valid === 1'b1 && src_ready === 1'b1) begin
                source_accept(source_line);
            end

            // Reconstructed stream
            if (recon_valid === 1'b1 && recon_ready === 1'b1) begin
                recon_accept(recon_line);
            end

            // Entropy-coder stream
            if (ec_hold) begin
                if (ec_valid !== 1'b1) begin
                    fail("ec_valid: dropped before the word was taken");
                end else if (ec_data !== ec_held_data || ec_last !== ec_held_last) begin
                    fail($sformatf("ec_data: changed from %016h to %016h while waiting for ec_ready", ec_held_data, ec_data));
                end
            end
            if (ec_valid === 1'b1 && $isunknown({ec_data, ec_last})) begin
                fail($sformatf("ec_data: unknown bits in %016h", ec_data));
            end
            if (ec_valid === 1'b1 && ec_ready === 1'b1) begin
                word_accept();
            end
            ec_hold      = ec_valid === 1'b1 && ec_ready !== 1'b1;
            ec_held_data = ec_data;
            ec_held_last = ec_last;
        end
    end

    // ========================================================================
    // Core reset
    // ========================================================================

    task automatic core_reset_pulse();
        @(posedge clk);
        #(0.3 * clk_period_ns);
        rst_n       = 1'b0;
        src_valid   <= 1'b0;
        recon_valid <= 1'b0;
        core_fall_time = $realtime;
        core_epoch++;

        // Abandon the CTUs in flight
        if (source_beats > 0) begin
            source_ctu++;
        end
        source_beats      = 0;
        recon_ctu         = source_ctu;
        recon_beats       = 0;
        recon_done        = source_ctu;
        ec_ctu            = source_ctu;
        ctu_word_count    = 0;
        word_mismatch_seen = 1'b0;
        first_after_reset = 1'b1;
        ctus_since_reset  = 0;
        completions_since_reset = 0;
        record_state(3'b000);
        idle_since = $realtime;
        for (int flag = FLAG_SRC_FRAME; flag <= FLAG_RECON_FRAME; flag++) begin
            clear_low[flag]  = core_fall_time - 2.0 * clk_period_ns;
            clear_high[flag] = 1.0e18;
        end
        while (word_lines[word_index][LINE_VALID] === 1'b1 && line_epoch(word_lines[word_index]) < core_epoch) begin
            word_index++;
        end
        update_ec_done();

        repeat (8) @(posedge clk);
        #(0.4 * clk_period_ns);
        rst_n = 1'b1;
        core_rise_time  = $realtime;
        core_rise_cycle = int'(cycle);
        for (int flag = FLAG_SRC_FRAME; flag <= FLAG_RECON_FRAME; flag++) begin
            clear_high[flag] = core_rise_time + copy_margin_ns;
        end
    endtask

    task automatic core_reset_control();
        forever begin
            wait (core_reset_request);
            core_reset_request = 1'b0;
            core_reset_pulse();
        end
    endtask

    // ========================================================================
    // Status events and expectations
    // ========================================================================

    // A flag may be set anywhere from the event to the end of the padding it causes
    task automatic record_event(int flag, int padding_pixels = 0);
        event_early[flag][event_count[flag] % MAX_EVENTS] = $realtime;
        event_late[flag][event_count[flag] % MAX_EVENTS]  = $realtime + padding_pixels * clk_period_ns;
        event_count[flag]++;
    endtask

    task automatic record_state(logic [2:0] value);
        if (state_total < MAX_COMPLETIONS) begin
            state_time[state_total]  = $realtime;
            state_value[state_total] = value;
            state_total++;
        end
    endtask

    // 1 when the flag must read set, 0 when it must read clear, 2 when either is right
    function automatic int flag_expectation(int flag, real read_time);
        bit settled;
        bit recent;
        int stored;

        settled = 1'b0;
        recent  = 1'b0;
        stored  = event_count[flag] < MAX_EVENTS ? event_count[flag] : MAX_EVENTS;
        for (int i = 0; i < stored; i++) begin
            if (event_early[flag][i] > clear_high[flag] && event_late[flag][i] <= read_time - copy_margin_ns) begin
                settled = 1'b1;
            end
            if (event_late[flag][i] >= clear_low[flag] && event_early[flag][i] <= read_time) begin
                recent = 1'b1;
            end
        end
        if (settled) begin
            return 1;
        end
        if (!recent && read_time >= clear_high[flag]) begin
            return 0;
        end
        return 2;
    endfunction

    function automatic int any_expectation(int first, int second);
        if (first == 1 || second == 1) begin
            return 1;
        end
        if (first == 0 && second == 0) begin
            return 0;
        end
        return 2;
    endfunction

    function automatic int error_expectation(real read_time);
        return any_expectation(flag_expectation(FLAG_SRC_FRAME, read_time), flag_expectation(FLAG_RECON_FRAME, read_time));
    endfunction

    task automatic check_flag(string name, int expectation, logic value, int flag);
        if (expectation == 2) begin
            return;
        end
        if (value !== expectation[0]) begin
            fail($sformatf("%s reads %b, expected %0d", name, value, expectation));
        end else if (flag >= 0) begin
            definite_reads[flag][expectation]++;
        end
    endtask

    // Core reset and generation state of STATUS
    function automatic bit state_allowed(logic [2:0] value, real read_time);
        logic [2:0] settled;

        settled = 3'b000;
        for (int i = 0; i < state_total; i++) begin
            if (state_time[i] <= read_time - copy_margin_ns) begin
                settled = state_value[i];
            end else if (state_time[i] <= read_time && state_value[i] == value) begin
                return 1'b1;
            end
        end
        return settled == value;
    endfunction

    function automatic bit core_reset_near(real read_time);
        return rst_n !== 1'b1 || (core_fall_time > 0.0 && core_fall_time >= read_time - 2.0 * copy_margin_ns)
               || (core_rise_time > 0.0 && core_rise_time >= read_time - 2.0 * copy_margin_ns);
    endfunction

    task automatic check_counter(string name, logic [11:0] address, logic [31:0] value, real read_time);
        int  latest;
        bit  allowed;
        int  expected;

        // A copy taken after a core reset began holds the reset values until a CTU completes
        if (core_fall_time > 0.0 && read_time - copy_margin_ns >= core_fall_time && value != 0) begin
            allowed = 1'b0;
            for (int i = 0; i < completion_total; i++) begin
                if (completion_time[i] > core_fall_time && completion_time[i] <= read_time) begin
                    allowed = 1'b1;
                end
            end
            if (!allowed) begin
                fail($sformatf("%s reads %0d after the core reset, before any CTU completed", name, value));
                return;
            end
        end
        if (core_reset_near(read_time)) begin
            return;
        end

        // The last completion before the copy window, then any inside it
        latest  = -1;
        allowed = 1'b0;
        for (int i = 0; i < completion_total; i++) begin
            if (completion_time[i] <= read_time - copy_margin_ns && completion_time[i] > core_rise_time) begin
                latest = i;
            end
        end
        for (int i = latest; i < completion_total; i++) begin
            if (i < 0 || (i > latest && (completion_time[i] > read_time || completion_time[i] <= core_rise_time))) begin
                if (i < 0 && value == 0) begin
                    allowed = 1'b1;
                end
                continue;
            end
            case (address)
                REG_CTU_COUNT:     expected = completion_number[i];
                REG_CTU_CYCLES:    expected = completion_cycles[i];
                REG_STRING_COUNT:  expected = completion_strings[i];
                REG_PALETTE_COUNT: expected = completion_palette[i];
                default:           expected = completion_pixels[i];
            endcase
            if (value == expected || (address == REG_CTU_CYCLES && value == expected + 1)) begin
                allowed = 1'b1;
            end
        end
        if (!allowed) begin
            fail($sformatf("%s reads %0d, which no recent completed CTU gives", name, value));
        end
    endtask

    task automatic check_status(logic [31:0] value, real read_time);
        if (value[31:6] != 0) begin
            fail($sformatf("STATUS reads %08h with undefined bits set", value));
        end

        // Head clear after a core reset
        if (read_time - copy_margin_ns >= core_fall_time
            && (rst_n !== 1'b1 || read_time <= core_rise_time + 120.0 * clk_period_ns) && value[5]) begin
            fail("STATUS.READY reads 1 while the head table is still being cleared");
        end
        if (core_reset_near(read_time)) begin
            return;
        end

        if (!state_allowed(value[4:2], read_time)) begin
            fail($sformatf("STATUS reads generation %0d left %0d, not the current or last CTU", value[3:2], value[4]));
        end
        if (value[1] != value[2]) begin
            fail($sformatf("STATUS reads slot %0d for generation %0d", value[1], value[3:2]));
        end
        if (ctus_since_reset > 0 && !value[5] && state_time[state_total - 1] <= read_time - copy_margin_ns) begin
            fail("STATUS.READY reads 0 after a CTU was accepted");
        end
        if (source_beats > 0 && ctu_first_time[source_ctu] <= read_time - copy_margin_ns && !value[0]) begin
            fail($sformatf("STATUS.BUSY reads 0 while CTU %0d is being received", source_ctu));
        end
        if (idle_since >= 0.0 && idle_since <= read_time - copy_margin_ns && value[0]) begin
            fail("STATUS.BUSY reads 1 while no CTU is in the block");
        end
    endtask

    task automatic check_read(logic [11:0] address, logic [31:0] value, logic error, real read_time);
        int expectation;

        if (!listed_register(address)) begin
            if (error !== 1'b1 || value !== 32'h0) begin
                fail($sformatf("apb read of unlisted offset %03h gives pslverr %b data %08h", address, error, value));
            end
            return;
        end
        if (error !== 1'b0) begin
            fail($sformatf("apb_pslverr on a read of offset %03h", address));
        end
        if ($isunknown(value)) begin
            fail($sformatf("apb_prdata %08h has unknown bits at offset %03h", value, address));
            return;
        end

        case ({address[11:2], 2'b00})
            REG_ID: begin
                if (value != ID_VALUE) begin
                    fail($sformatf("ID reads %08h", value));
                end
            end
            REG_CTRL: begin
                if (value != expected_ctrl) begin
                    fail($sformatf("CTRL reads %08h, expected %08h", value, expected_ctrl));
                end
            end
            REG_SEARCH: begin
                if (value != expected_search) begin
                    fail($sformatf("SEARCH reads %08h, expected %08h", value, expected_search));
                end
            end
            REG_STATUS: begin
                check_status(value, read_time);
            end
            REG_ERROR_STATUS: begin
                if (value[31:2] != 0) begin
                    fail($sformatf("ERROR_STATUS reads %08h with undefined bits set", value));
                end
                check_flag("ERROR_STATUS.SRC_FRAME", flag_expectation(FLAG_SRC_FRAME, read_time), value[0], FLAG_SRC_FRAME);
                check_flag("ERROR_STATUS.RECON_FRAME", flag_expectation(FLAG_RECON_FRAME, read_time), value[1], FLAG_RECON_FRAME);
            end
            REG_IRQ_STATUS: begin
                if (value[31:2] != 0) begin
                    fail($sformatf("IRQ_STATUS reads %08h with undefined bits set", value));
                end
                check_flag("IRQ_STATUS.CTU_DONE", flag_expectation(FLAG_CTU_DONE, read_time), value[0], FLAG_CTU_DONE);
                check_flag("IRQ_STATUS.ERROR", error_expectation(read_time), value[1], -1);
            end
            REG_IRQ_ENABLE: begin
                if (value != {30'b0, expected_irq_enable}) begin
                    fail($sformatf("IRQ_ENABLE reads %08h, expected %0d", value, expected_irq_enable));
                end
            end
            REG_CTU_COUNT: begin
                check_counter("CTU_COUNT", address, value, read_time);
            end
            REG_CTU_CYCLES: begin
                check_counter("CTU_CYCLES", address, value, read_time);
            end
            REG_STRING_COUNT: begin
                check_counter("STRING_COUNT", address, value, read_time);
            end
            REG_PALETTE_COUNT: begin
                check_counter("PALETTE_COUNT", address, value, read_time);
            end
            default: begin
                check_counter("PIXEL_COUNT", address, value, read_time);
            end
        endcase
    endtask

    // ========================================================================
    // APB master
    // ========================================================================

    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data, output logic error);
        int waited;

        while (apb_busy || presetn !== 1'b1) begin
            @(posedge pclk);
        end
        apb_busy = 1'b1;

        // Setup phase, then access phase until apb_pready
        @(negedge pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = write_data;
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited < 64);
        if (waited >= 64) begin
            fail($sformatf("apb_pready: transfer to %03h not completed in 64 pclk cycles", address));
        end
        read_data       = apb_prdata;
        error           = apb_pslverr;
        apb_access_time = $realtime;

        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        idle_bus();
        apb_busy    = 1'b0;
    endtask

    // APB leaves the other lines undefined while apb_psel is low. The idle
    // bus therefore shows a write of random data to a random register, which
    // the block must ignore.
    task automatic idle_bus();
        apb_random = random_step(apb_random);
        apb_pwrite = 1'b1;
        apb_paddr  = 12'(4 * (apb_random % 12));
        apb_random = random_step(apb_random);
        apb_pwdata = apb_random;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
        logic error;

        apb_transfer(1'b0, address, 32'h0, value, error);
        check_read(address, value, error, apb_access_time);
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        logic        error;

        apb_transfer(1'b1, address, value, unused, error);
        if (error !== !listed_register(address)) begin
            fail($sformatf("apb_pslverr %b on a write of offset %03h", error, address));
        end

        // What the write leaves in the registers
        case ({address[11:2], 2'b00})
            REG_CTRL: begin
                expected_ctrl = value & 32'h3;
            end
            REG_SEARCH: begin
                expected_search = value & 32'hFFFF_FF1F;
            end
            REG_IRQ_ENABLE: begin
                previous_irq_enable = expected_irq_enable;
                expected_irq_enable = value[1:0];
                irq_enable_time     = apb_access_time;
            end
            REG_ERROR_STATUS: begin
                for (int flag = FLAG_SRC_FRAME; flag <= FLAG_RECON_FRAME; flag++) begin
                    if (value[flag]) begin
                        clear_low[flag]  = apb_access_time - 2.0 * clk_period_ns;
                        clear_high[flag] = apb_access_time + copy_margin_ns;
                    end
                end
            end
            REG_IRQ_STATUS: begin
                if (value[0]) begin
                    clear_low[FLAG_CTU_DONE]  = apb_access_time - copy_margin_ns;
                    clear_high[FLAG_CTU_DONE] = apb_access_time + 2.0 * pclk_period_ns;
                end
            end
            default: begin
            end
        endcase
    endtask

    // ========================================================================
    // APB reset
    // ========================================================================

    task automatic apb_reset_pulse();
        logic [31:0] value;

        while (apb_busy) begin
            @(posedge pclk);
        end
        apb_busy = 1'b1;
        @(posedge pclk);
        #3.1;
        presetn = 1'b0;
        apb_fall_time = $realtime;
        apb_reset_count++;
        clear_low[FLAG_CTU_DONE]  = apb_fall_time - copy_margin_ns;
        clear_high[FLAG_CTU_DONE] = 1.0e18;
        previous_irq_enable = expected_irq_enable;
        expected_irq_enable = 2'b00;
        irq_enable_time     = apb_fall_time;
        expected_ctrl       = CTRL_RESET;
        expected_search     = SEARCH_RESET;

        // The next CTU to start takes the reset values
        config_next        = source_beats > 0 ? source_ctu + 1 : source_ctu;
        config_ready       = config_next - 1;
        config_settle_time = 1.0e18;

        repeat (10) @(posedge pclk);
        #2.3;
        presetn = 1'b1;
        apb_rise_time = $realtime;
        apb_ready_lag = -1;
        clear_high[FLAG_CTU_DONE] = apb_rise_time + 3.0 * pclk_period_ns;
        config_settle_time        = apb_rise_time + copy_margin_ns;

        // An access in the first cycle after the release
        apb_busy = 1'b0;
        apb_read(REG_ID, value);
        if (apb_access_time > apb_rise_time + 16.0 * pclk_period_ns) begin
            fail("apb_pready: first access after the APB reset held for more than 16 pclk cycles");
        end
    endtask

    task automatic apb_reset_control();
        forever begin
            wait (apb_reset_request);
            apb_reset_request = 1'b0;
            apb_reset_pulse();
        end
    endtask

    // ========================================================================
    // Register clock monitor
    // ========================================================================

    function automatic int irq_expectation(real now);
        int done_term;
        int error_term;

        if (now < irq_enable_time + 2.0 * pclk_period_ns && previous_irq_enable != expected_irq_enable) begin
            return 2;
        end
        done_term  = expected_irq_enable[0] ? flag_expectation(FLAG_CTU_DONE, now - pclk_period_ns) : 0;
        error_term = expected_irq_enable[1] ? error_expectation(now - pclk_period_ns) : 0;
        return any_expectation(done_term, error_term);
    endfunction

    // The depth of the reset synchronizers is not specified, so pready and irq may lag either edge of presetn
    always @(posedge pclk) begin : register_monitor
        int expectation;

        if (presetn !== 1'b1) begin
            apb_reset_edges   <= apb_reset_edges + 1;
            apb_release_edges <= 0;
            if (judging && apb_reset_edges >= 5 && (apb_pready !== 1'b0 || irq !== 1'b0)) begin
                fail($sformatf("apb_pready %b irq %b while the register file is in reset", apb_pready, irq));
            end
        end else begin
            apb_reset_edges   <= 0;
            apb_release_edges <= apb_release_edges + 1;
            if (judging && apb_pready === 1'b1 && apb_ready_lag < 0) begin
                apb_ready_lag = apb_release_edges;
                $display("apb_pready rose %0d pclk cycles after presetn", apb_ready_lag);
            end
            if (judging && apb_release_edges >= 16 && apb_pready !== 1'b1) begin
                fail($sformatf("apb_pready reads %b 16 pclk cycles after the APB reset", apb_pready));
            end
            if (judging && apb_release_edges >= 4) begin
                expectation = irq_expectation($realtime);
                if ($isunknown(irq)) begin
                    fail("irq is unknown");
                end else if (expectation != 2 && irq !== expectation[0]) begin
                    if (!irq_mismatch_seen) begin
                        fail($sformatf("irq is %b, expected %0d (IRQ_ENABLE %b)", irq, expectation, expected_irq_enable));
                    end
                    irq_mismatch_seen = 1'b1;
                end else begin
                    irq_mismatch_seen = 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // Configuration writes
    // ========================================================================

    // The configuration of CTU n is written while CTU n - 1 runs
    task automatic config_writer();
        int attempt;
        int ctu;
        bit written;

        forever begin
            ctu     = config_next;
            attempt = apb_reset_count;
            while (ctu > 0 && !ctu_started[ctu - 1] && apb_reset_count == attempt) begin
                @(posedge pclk);
            end
            if (apb_reset_count != attempt) begin
                continue;
            end
            if (ctu >= MAX_CTUS || config_lines[ctu][LINE_VALID] !== 1'b1) begin
                break;
            end

            // Lines marked held leave the registers as they are
            written = 1'b0;
            if (!config_lines[ctu][CONFIG_HOLD] && {30'b0, ctu_ctrl(ctu)} != expected_ctrl) begin
                apb_write(REG_CTRL, {30'b0, ctu_ctrl(ctu)});
                written = 1'b1;
            end
            if (!config_lines[ctu][CONFIG_HOLD] && ctu_search(ctu) != expected_search) begin
                apb_write(REG_SEARCH, ctu_search(ctu));
                written = 1'b1;
            end
            if (apb_reset_count != attempt) begin
                continue;
            end
            if (written) begin
                config_settle_time = apb_access_time + copy_margin_ns;
            end
            config_ready = ctu;
            config_next  = ctu + 1;
        end
    endtask

    // ========================================================================
    // Register polling and interrupt service
    // ========================================================================

    logic [11:0] poll_order [12] = '{REG_STATUS, REG_ERROR_STATUS, REG_IRQ_STATUS, REG_CTU_COUNT,
                                     REG_CTU_CYCLES, REG_STRING_COUNT, REG_PALETTE_COUNT, REG_PIXEL_COUNT,
                                     REG_IRQ_ENABLE, REG_CTRL, REG_SEARCH, REG_ID};

    task automatic register_poller();
        logic [31:0] value;
        int          slot;

        slot = 0;
        while (!run_finished) begin
            wait (!poll_hold);
            poll_active = 1'b1;
            apb_read(poll_order[slot], value);
            if (poll_order[slot] == REG_ERROR_STATUS && service_errors && value[1:0] != 0) begin
                apb_write(REG_ERROR_STATUS, value);
            end
            if (poll_order[slot] == REG_IRQ_STATUS && service_done && value[0]) begin
                apb_write(REG_IRQ_STATUS, 32'h1);
            end
            poll_active = 1'b0;
            slot = (slot + 1) % 12;
            repeat (3) @(posedge pclk);
        end
    endtask

    task automatic wait_pclk(int count);
        repeat (count) @(posedge pclk);
    endtask

    task automatic wait_copy();
        wait_pclk(int'(copy_margin_ns / pclk_period_ns) + 2);
    endtask

    task automatic wait_flag_settled(int flag);
        real settled;

        settled = event_late[flag][(event_count[flag] - 1) % MAX_EVENTS] + copy_margin_ns;
        while ($realtime < settled) begin
            @(posedge pclk);
        end
        wait_pclk(2);
    endtask

    // ========================================================================
    // Test sequences
    // ========================================================================

    task automatic register_map_sequence();
        logic [31:0] value;

        for (int offset = 0; offset <= 12'h02C; offset += 4) begin
            apb_read(12'(offset), value);
        end
        apb_read(12'h030, value);
        apb_read(12'h100, value);
        apb_read(12'hFFC, value);
        apb_write(12'h034, 32'hFFFF_FFFF);

        // Read-only and reserved bits
        apb_write(REG_ID, 32'h0);
        apb_write(REG_STATUS, 32'hFFFF_FFFF);
        apb_write(REG_CTU_COUNT, 32'hFFFF_FFFF);
        apb_write(REG_CTU_CYCLES, 32'h1234_5678);
        apb_write(REG_CTRL, 32'hFFFF_FFFF);
        apb_write(REG_SEARCH, SEARCH_RESET | 32'h0000_00E0);
        for (int offset = 0; offset <= 12'h02C; offset += 4) begin
            apb_read(12'(offset), value);
        end
    endtask

    task automatic errors_sequence();
        logic [31:0] value;
        real         source_time;
        real         recon_time;

        register_map_sequence();

        // CTU_DONE raises irq and clears by writing 1
        apb_write(REG_IRQ_ENABLE, 32'h1);
        wait (event_count[FLAG_CTU_DONE] >= 1);
        wait_copy();
        apb_read(REG_IRQ_STATUS, value);
        apb_write(REG_IRQ_STATUS, 32'h1);
        wait_copy();
        apb_read(REG_IRQ_STATUS, value);
        apb_write(REG_IRQ_ENABLE, 32'h2);

        // Two framing errors close together
        wait (event_count[FLAG_SRC_FRAME] >= 1 && event_count[FLAG_RECON_FRAME] >= 1);
        source_time = event_early[FLAG_SRC_FRAME][0];
        recon_time  = event_early[FLAG_RECON_FRAME][0];
        error_pair_spacing = source_time > recon_time ? source_time - recon_time : recon_time - source_time;
        $display("framing errors %0.1f ns apart", error_pair_spacing);
        wait_flag_settled(FLAG_SRC_FRAME);
        wait_flag_settled(FLAG_RECON_FRAME);
        apb_read(REG_ERROR_STATUS, value);
        apb_read(REG_IRQ_STATUS, value);
        apb_write(REG_IRQ_STATUS, 32'h2);
        apb_read(REG_IRQ_STATUS, value);

        // Clear one flag, then the other
        apb_write(REG_ERROR_STATUS, 32'h1);
        wait_copy();
        apb_read(REG_ERROR_STATUS, value);
        apb_read(REG_IRQ_STATUS, value);
        wait_pclk(20);
        apb_write(REG_ERROR_STATUS, 32'h2);
        wait_copy();
        apb_read(REG_ERROR_STATUS, value);
        apb_read(REG_IRQ_STATUS, value);
        wait_pclk(20);

        apb_write(REG_IRQ_ENABLE, 32'h3);
        service_errors = 1'b1;
        service_done   = 1'b1;
    endtask

    task automatic core_reset_sequence();
        logic [31:0] value;

        apb_write(REG_IRQ_ENABLE, 32'h1);
        wait (core_epoch >= 1);
        wait (rst_n === 1'b1);
        wait_pclk(1);

        // Core state while the copy is still held back, then once it arrives
        apb_read(REG_STATUS, value);
        for (logic [11:0] address = REG_CTU_COUNT; address <= REG_PIXEL_COUNT; address += 4) begin
            apb_read(address, value);
        end
        apb_read(REG_CTRL, value);
        apb_read(REG_SEARCH, value);
        apb_read(REG_IRQ_ENABLE, value);
        wait_copy();
        apb_read(REG_STATUS, value);
        apb_read(REG_ERROR_STATUS, value);
        apb_read(REG_IRQ_STATUS, value);
        for (logic [11:0] address = REG_CTU_COUNT; address <= REG_PIXEL_COUNT; address += 4) begin
            apb_read(address, value);
        end
        service_errors = 1'b1;
    endtask

    task automatic apb_reset_sequence();
        logic [31:0] value;

        apb_write(REG_IRQ_ENABLE, 32'h3);
        wait (apb_reset_count >= 1);
        wait (presetn === 1'b1 && !apb_busy);
        apb_read(REG_CTRL, value);
        apb_read(REG_SEARCH, value);
        apb_read(REG_IRQ_ENABLE, value);
        apb_read(REG_IRQ_STATUS, value);
        apb_read(REG_ERROR_STATUS, value);
        wait_pclk(10);
        apb_write(REG_IRQ_ENABLE, 32'h2);
        wait_pclk(10);
        service_errors = 1'b1;
    endtask

    task automatic final_checks();
        logic [31:0] value;

        if (poll_registers) begin
            wait_copy();
            for (int offset = 0; offset <= 12'h02C; offset += 4) begin
                apb_read(12'(offset), value);
            end
        end

        case (test_name)
            "errors": begin
                if (definite_reads[FLAG_SRC_FRAME][1] == 0 || definite_reads[FLAG_RECON_FRAME][1] == 0) begin
                    fail("no read saw both framing errors set");
                end
                if (definite_reads[FLAG_CTU_DONE][1] == 0 || definite_reads[FLAG_CTU_DONE][0] == 0) begin
                    fail("no read saw IRQ_STATUS.CTU_DONE both set and cleared");
                end
            end
            "framing": begin
                if (definite_reads[FLAG_SRC_FRAME][1] == 0 || definite_reads[FLAG_RECON_FRAME][1] == 0) begin
                    fail("no read saw the framing error flags set");
                end
            end
            default: begin
            end
        endcase
    endtask

    // ========================================================================
    // Completion checks
    // ========================================================================

    // The poller would clear CTU_DONE before a check reads it
    task automatic hold_poller();
        poll_hold = 1'b1;
        wait (!poll_active);
    endtask

    task automatic release_poller(int ctu);
        checked_through = ctu;
        poll_hold       = 1'b0;
    endtask

    // CTU_DONE enabled and clear before the checked CTUs complete
    task automatic arm_done(output logic [31:0] enables);
        enables = 32'(expected_irq_enable);
        if (!enables[0]) begin
            apb_write(REG_IRQ_ENABLE, enables | 32'h1);
        end
        apb_write(REG_IRQ_STATUS, 32'h1);
    endtask

    task automatic disarm_done(logic [31:0] enables);
        apb_write(REG_IRQ_STATUS, 32'h1);
        if (!enables[0]) begin
            apb_write(REG_IRQ_ENABLE, enables);
        end
    endtask

    // Every copy read 12 pclk periods after the CTU's last word is newer than that word
    task automatic expect_completion(int ctu, string label);
        logic [31:0] value;
        logic        error;
        logic        level;
        int          cycles;

        while ($realtime < ctu_done_time[ctu] + 12.0 * pclk_period_ns) begin
            @(posedge pclk);
        end

        apb_transfer(1'b0, REG_IRQ_STATUS, 32'h0, value, error);
        level = irq;
        if (value[0] !== 1'b1 || level !== 1'b1) begin
            fail($sformatf("IRQ_STATUS.CTU_DONE reads %b and irq is %b 12 pclk periods after CTU %0d completed%s: every completed CTU sets CTU_DONE, which raises irq while enabled",
                           value[0], level, ctu, label));
        end

        apb_transfer(1'b0, REG_CTU_COUNT, 32'h0, value, error);
        if (value != 32'(ctu_done_number[ctu])) begin
            fail($sformatf("CTU_COUNT reads %0d 12 pclk periods after CTU %0d completed%s, expected %0d: CTU_COUNT counts every completed CTU",
                           value, ctu, label, ctu_done_number[ctu]));
        end

        cycles = ctu_done_cycle[ctu] - ctu_first_cycle[ctu];
        apb_transfer(1'b0, REG_CTU_CYCLES, 32'h0, value, error);
        if (value != 32'(cycles) && value != 32'(cycles + 1)) begin
            fail($sformatf("CTU_CYCLES reads %0d after CTU %0d completed%s, expected its %0d: the last-CTU registers follow every completed CTU",
                           value, ctu, label, cycles));
        end

        apb_transfer(1'b0, REG_STATUS, 32'h0, value, error);
        if (value[0] !== 1'b0 && !ctu_started[ctu + 1]) begin
            fail($sformatf("STATUS.BUSY reads 1 after CTU %0d completed%s, with no CTU in the block", ctu, label));
        end
    endtask

    // Two one-word CTUs. The coder holds the first word until both are
    // decided, then takes the two words the given cycles apart, starting the
    // given clk cycles after a pclk edge. The next CTU waits for the check.
    task automatic completion_pair(int first);
        logic [31:0] enables;
        int          second;
        int          spacing;
        int          phase;
        int          waited;
        real         edge_offset;
        string       label;
        string       plural;

        second  = first + 1;
        spacing = int'(config_lines[first][CONFIG_SPACING +: 4]);
        phase   = int'(config_lines[first][CONFIG_PHASE +: 4]);

        wait (ec_ctu >= first);
        ec_gate = 1'b1;
        @(negedge clk);
        ec_ready <= 1'b0;
        hold_poller();
        arm_done(enables);

        // The second CTU may start while the first holds its word
        wait (ctu_source_complete[first]);
        waited = 0;
        while (!ctu_started[second] && waited < 3000) begin
            @(posedge clk);
            waited++;
        end
        if (!ctu_started[second]) begin
            fail($sformatf("src_ready: first beat of CTU %0d held %0d cycles after the last beat of CTU %0d while only that CTU had a word to send: a first beat waits for the CTU two before it, not one",
                           second, waited, first));
            ec_gate = 1'b0;
            wait (ec_ctu > second);
            expect_completion(second, ", its first beat held for the CTU before");
            disarm_done(enables);
            release_poller(second);
            return;
        end
        wait (ctu_source_complete[second]);
        repeat (1000) @(posedge clk);

        @(posedge pclk);
        repeat (phase + 1) @(negedge clk);
        ec_ready <= 1'b1;
        for (int i = 1; i < spacing; i++) begin
            @(negedge clk);
            ec_ready <= 1'b0;
        end
        @(negedge clk);
        ec_ready <= 1'b1;
        wait (ec_ctu > second);
        ec_gate = 1'b0;

        if (ctu_done_cycle[second] - ctu_done_cycle[first] != spacing) begin
            fail($sformatf("CTUs %0d and %0d completed %0d cycles apart, not %0d, so their completions were not checked",
                           first, second, ctu_done_cycle[second] - ctu_done_cycle[first], spacing));
        end else begin
            edge_offset = ctu_done_time[second] - 3.37;
            edge_offset = edge_offset - pclk_period_ns * $floor(edge_offset / pclk_period_ns);
            plural = spacing > 1 ? "s" : "";
            label  = $sformatf(", %0d cycle%s after CTU %0d and %0.2f ns after a pclk edge", spacing, plural, first, edge_offset);
            expect_completion(second, label);
        end
        disarm_done(enables);
        release_poller(second);
    endtask

    // A single CTU, read after it completes
    task automatic completion_check(int ctu);
        logic [31:0] enables;

        wait (ec_ctu >= ctu && ctu_started[ctu]);
        hold_poller();
        arm_done(enables);
        wait (ec_ctu > ctu);
        expect_completion(ctu, "");
        disarm_done(enables);
        release_poller(ctu);
    endtask

    task automatic completion_checks();
        for (int ctu = 0; ctu < ctus_sent; ctu++) begin
            if (ctu_step(ctu, CONFIG_PAIR)) begin
                completion_pair(ctu);
            end else if (ctu_step(ctu, CONFIG_CHECK)) begin
                completion_check(ctu);
            end
        end
    endtask

    // ========================================================================
    // Throughput
    // ========================================================================

    task automatic report_cycles();
        int first;
        int last;
        int slowest;
        int slowest_ctu;
        int cycles;
        int counted;

        first   = -1;
        last    = 0;
        slowest = 0;
        slowest_ctu = 0;
        counted = 0;
        for (int ctu = 0; ctu < MAX_CTUS; ctu++) begin
            if (!ctu_started[ctu] || ctu_done_cycle[ctu] == 0) begin
                continue;
            end
            if (first < 0) begin
                first = ctu_first_cycle[ctu];
            end
            last   = ctu_done_cycle[ctu];
            cycles = ctu_done_cycle[ctu] - ctu_first_cycle[ctu];
            counted++;
            if (cycles > slowest) begin
                slowest     = cycles;
                slowest_ctu = ctu;
            end
        end
        if (counted == 0) begin
            return;
        end
        if (test_name == "workload") begin
            $display("FIGURE ctu_cycles %0d", (last - first + counted / 2) / counted);
        end
        $display("slowest CTU %0d: %0d cycles", slowest_ctu, slowest);
        $display("longest pause without a transfer: %0d cycles", longest_pause);
    endtask

    // ========================================================================
    // Watchdog
    // ========================================================================

    // Passing runs pause for at most about 800 cycles, and for the padding
    // of a short CTU, which the block codes without a transfer
    localparam int WATCHDOG_CYCLES = 3000;

    task automatic watchdog();
        int pause;

        forever begin
            @(posedge clk);
            if (int'(cycle) > max_cycles) begin
                fail($sformatf("watchdog: run not finished after %0d cycles (%0d CTUs completed)", max_cycles, ctus_completed));
                finish_run();
            end
            pause = int'(cycle) - (last_activity > padding_end ? last_activity : padding_end);
            if (rst_n === 1'b1 && pause > longest_pause) begin
                longest_pause = pause;
            end
            if (pause > WATCHDOG_CYCLES) begin
                fail($sformatf("watchdog: no transfer since cycle %0d (src CTU %0d beat %0d valid %b ready %b, recon CTU %0d valid %b ready %b, ec CTU %0d word %0d valid %b)%s",
                               last_activity, source_ctu, source_beats, src_valid, src_ready, recon_ctu, recon_valid, recon_ready,
                               ec_ctu, ctu_word_count, ec_valid, stopped_note()));
                finish_run();
            end
        end
    endtask

    function automatic string stopped_note();
        if (src_valid === 1'b1 && src_ready !== 1'b1 && source_beats > 0 && ec_valid !== 1'b1) begin
            return $sformatf(": CTU %0d stopped at beat %0d with src_valid high and the coder idle, but a legal CTU completes",
                             source_ctu, source_beats);
        end
        return "";
    endfunction

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 1.0;
        end
        if (!$value$plusargs("ec_drain=%d", ec_drain)) begin
            ec_drain = 1'b0;
        end
        if (!$value$plusargs("cases=%s", case_directory)) begin
            case_directory = "tests/cases";
        end
        // Copies may be 8 pclk periods old, and two more cover the synchronizers and the read itself
        pclk_period_ns = 10.0;
        copy_margin_ns = 10.0 * pclk_period_ns;
        source_random  = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
        recon_random   = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
        ec_random      = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
        apb_random     = 32'h5A5A_0F0F ^ (seed * 32'h27D4_EB2F);

        set_profile();
        load_vectors();
        $display("run %s: vectors in %s, seed %0d, clk %0.3f ns", test_name, case_directory, seed, clk_period_ns);

        // Bench state
        cycle          = 0;
        error_count    = 0;
        last_activity  = 0;
        judging        = 1'b0;
        run_finished   = 1'b0;
        source_ctu     = 0;
        source_beats   = 0;
        source_done    = 0;
        source_line    = 0;
        recon_line     = 0;
        recon_ctu      = 0;
        recon_beats    = 0;
        recon_done     = 0;
        word_index     = 0;
        ec_ctu         = 0;
        ec_hold        = 1'b0;
        ec_done        = 1'b0;
        ec_run         = 0;
        ec_pause_cycles = 0;
        ec_paused_word  = -1;
        drain_phase    = DRAIN_IDLE;
        drain_ctu      = 0;
        drain_cycles   = 0;
        ctu_word_count = 0;
        ctus_completed = 0;
        first_after_reset = 1'b1;
        ctus_since_reset  = 0;
        source_ready_must_fall = 1'b0;
        word_mismatch_seen = 1'b0;
        core_epoch       = 0;
        core_reset_edges = 0;
        core_rise_cycle  = 0;
        core_fall_time   = 0.0;
        core_rise_time   = 0.0;
        core_reset_request = 1'b0;
        apb_reset_count  = 0;
        apb_reset_edges  = 0;
        apb_release_edges = 0;
        apb_ready_lag    = -1;
        apb_reset_request = 1'b0;
        apb_busy         = 1'b0;
        completion_total = 0;
        completions_since_reset = 0;
        state_total      = 0;
        idle_since       = 0.0;
        error_pair_spacing = 0.0;
        for (int flag = 0; flag < FLAGS; flag++) begin
            event_count[flag]       = 0;
            clear_low[flag]         = 0.0;
            clear_high[flag]        = 0.0;
            definite_reads[flag][0] = 0;
            definite_reads[flag][1] = 0;
        end
        for (int ctu = 0; ctu < MAX_CTUS; ctu++) begin
            ctu_started[ctu]         = 1'b0;
            ctu_source_complete[ctu] = 1'b0;
            ctu_recon_cycle[ctu]     = -1;
            ctu_recon_beats[ctu]     = 0;
            ctu_done_cycle[ctu]      = 0;
            ctu_done_number[ctu]     = 0;
            ctu_done_time[ctu]       = 0.0;
        end
        expected_ctrl       = CTRL_RESET;
        expected_search     = SEARCH_RESET;
        expected_irq_enable = 2'b00;
        previous_irq_enable = 2'b00;
        irq_enable_time     = 0.0;
        config_next         = 0;
        config_ready        = -1;
        config_settle_time  = 0.0;
        ctus_sent           = count_ctus();
        max_cycles          = 30000 + 26000 * ctus_sent;
        checked_through     = -1;
        reset_epoch_asked   = 0;
        poll_hold           = 1'b0;
        poll_active         = 1'b0;
        ec_gate             = 1'b0;
        irq_mismatch_seen   = 1'b0;
        longest_pause       = 0;
        padding_end         = 0;

        // Ports at rest, both resets asserted
        clk           = 1'b0;
        pclk          = 1'b0;
        rst_n         = 1'b0;
        presetn       = 1'b0;
        src_valid     = 1'b0;
        src_data      = '0;
        src_last      = 1'b0;
        src_row_start = 1'b0;
        recon_valid   = 1'b0;
        recon_data    = '0;
        recon_last    = 1'b0;
        ec_ready      = 1'b0;
        apb_psel      = 1'b0;
        apb_penable   = 1'b0;
        idle_bus();
        scan_en       = 1'b0;
        scan_in       = '0;

        fork
            run_clk();
            run_pclk();
            watchdog();
            core_reset_control();
            apb_reset_control();
        join_none

        // Release the register file first, the core after its configuration
        #60.2;
        judging = 1'b1;
        presetn = 1'b1;
        fork
            config_writer();
            source_player();
            recon_player();
            completion_checks();
        join_none
        while (config_ready < 0 || $realtime < config_settle_time) begin
            @(posedge clk);
        end
        #(0.4 * clk_period_ns);
        rst_n = 1'b1;
        core_rise_time  = $realtime;
        core_rise_cycle = int'(cycle);

        if (poll_registers) begin
            fork
                register_poller();
            join_none
        end
        case (test_name)
            "errors":     errors_sequence();
            "core_reset": core_reset_sequence();
            "apb_reset":  apb_reset_sequence();
            default: begin
            end
        endcase

        wait (ec_done);
        repeat (300) @(posedge clk);
        final_checks();
        report_cycles();
        finish_run();
    end

    function automatic int count_ctus();
        int count;

        count = 0;
        for (int i = 0; i < MAX_BEAT_LINES; i++) begin
            if (source_lines[i][LINE_VALID] === 1'b1 && line_ctu(source_lines[i]) + 1 > count) begin
                count = line_ctu(source_lines[i]) + 1;
            end
        end
        return count;
    endfunction

endmodule
