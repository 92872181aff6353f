diff --git a/design.json b/design.json
index 7352070..1096c4a 100644
--- a/design.json
+++ b/design.json
@@ -73,17 +73,17 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=stalls +seed=1",
-      "+test=stalls +seed=2",
-      "+test=framing",
-      "+test=errors",
-      "+test=recon",
-      "+test=core_reset",
-      "+test=apb_reset",
-      "+test=config",
-      "+test=frontier +seed=3",
-      "+test=ends +seed=4",
-      "+test=stalls +seed=5 +ec_drain=1"
+      "+test=stalls +seed=1 +window_fill=1",
+      "+test=stalls +seed=2 +window_fill=1",
+      "+test=framing +window_fill=1 +cases=tests/cases/parity +window_faults=a5d69e:0000400,6bb0ac:0000400",
+      "+test=errors +cases=tests/cases/parity +window_fill=1 +window_faults=8cd0a4:0000001",
+      "+test=recon +window_fill=1",
+      "+test=core_reset +window_fill=1 +window_faults=a427b9:0800000",
+      "+test=apb_reset +window_fill=1 +window_faults=e692a8:1000000",
+      "+test=config +cases=tests/cases/parity +window_fill=1 +window_faults=e15725:0080004,82d81e:0000080,c5e182:0002000,c06d52:1000000,bc5835:1000000,ec550a:1000000,cbdecc:1000000,b68055:1000000,e0325a:1000000,11b24b:1000000,c82844:1000000,4e4b07:1000000",
+      "+test=frontier +seed=3 +window_fill=1",
+      "+test=ends +seed=4 +window_fill=1",
+      "+test=stalls +seed=5 +ec_drain=1 +window_fill=1"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/sim/fakeram_256x128.sv b/sim/fakeram_256x128.sv
index 4590c81..467d737 100644
--- a/sim/fakeram_256x128.sv
+++ b/sim/fakeram_256x128.sv
@@ -11,16 +11,84 @@ module fakeram_256x128 (
     input  logic         ce_in
 );
 
+    localparam int MAX_FAULTS = 16;
+
     logic [127:0] mem [0:255];
 
+    // Planted faults
+    int           fault_count;
+    logic [23:0]  fault_pixel [MAX_FAULTS];
+    logic [24:0]  fault_flips [MAX_FAULTS];
+
+    // A stored pixel equal to a marker has the marker's flips applied, bit 24
+    // of a flip mask standing for the pixel's parity bit 96 + j
+    function automatic logic [127:0] planted(logic [127:0] word);
+        bit hit;
+
+        for (int j = 0; j < 4; j++) begin
+            hit = 1'b0;
+            for (int k = 0; k < fault_count; k++) begin
+                if (!hit && word[24 * j +: 24] == fault_pixel[k]) begin
+                    word[24 * j +: 24] = word[24 * j +: 24] ^ fault_flips[k][23:0];
+                    word[96 + j]       = word[96 + j] ^ fault_flips[k][24];
+                    hit = 1'b1;
+                end
+            end
+        end
+        return word;
+    endfunction
+
     // One access a cycle; a read returns the word, a write replaces it
     always_ff @(posedge clk) begin
         if (ce_in && we_in) begin
-            mem[addr_in] <= wd_in;
+            mem[addr_in] <= fault_count > 0 ? planted(wd_in) : wd_in;
         end
         if (ce_in && !we_in) begin
             rd_out <= mem[addr_in];
         end
     end
 
+    // Window banks only: +window_fill starts them from random words, and
+    // +window_faults=PIXEL:FLIPS,... plants faults as markers are written
+    function automatic bit window_bank(string path);
+        string name;
+
+        name = "window_bank";
+        for (int i = 0; i + name.len() <= path.len(); i++) begin
+            if (path.substr(i, i + name.len() - 1) == name) begin
+                return 1'b1;
+            end
+        end
+        return 1'b0;
+    endfunction
+
+    initial begin
+        string list;
+        int    start;
+        int    colon;
+
+        fault_count = 0;
+        if (window_bank($sformatf("%m"))) begin
+            if ($test$plusargs("window_fill")) begin
+                for (int i = 0; i < 256; i++) begin
+                    mem[i] = {$urandom, $urandom, $urandom, $urandom};
+                end
+            end
+            if ($value$plusargs("window_faults=%s", list)) begin
+                start = 0;
+                colon = -1;
+                for (int i = 0; i <= list.len(); i++) begin
+                    if (i < list.len() && list[i] == ":") begin
+                        colon = i;
+                    end else if ((i == list.len() || list[i] == ",") && colon > start && fault_count < MAX_FAULTS) begin
+                        fault_pixel[fault_count] = 24'(list.substr(start, colon - 1).atohex());
+                        fault_flips[fault_count] = 25'(list.substr(colon + 1, i - 1).atohex());
+                        fault_count++;
+                        start = i + 1;
+                    end
+                end
+            end
+        end
+    end
+
 endmodule
diff --git a/tb/hawfinch_tb.sv b/tb/hawfinch_tb.sv
index 4136926..bdf13e1 100644
--- a/tb/hawfinch_tb.sv
+++ b/tb/hawfinch_tb.sv
@@ -97,6 +97,7 @@ module hawfinch_tb;
     bit          poll_registers;
     bit          service_errors;
     bit          service_done;
+    bit          service_parity;
 
     int unsigned source_random;
     int unsigned recon_random;
@@ -211,12 +212,22 @@ module hawfinch_tb;
     // Status flags and their events
     real         event_early [FLAGS][MAX_EVENTS];
     real         event_late  [FLAGS][MAX_EVENTS];
+    real         event_tail  [FLAGS][MAX_EVENTS];
     int          event_count [FLAGS];
     real         clear_low   [FLAGS];
     real         clear_high  [FLAGS];
     int          definite_reads [FLAGS][2];
     real         error_pair_spacing;
 
+    // Window faults that the macro model plants
+    int          fault_count;
+    logic [23:0] fault_pixel [MAX_FAULTS];
+    logic [24:0] fault_flips [MAX_FAULTS];
+    int          fault_sent  [MAX_FAULTS];
+    int          parity_ctu  [MAX_EVENTS];
+    bit          parity_seen [MAX_EVENTS];
+    int          parity_false;
+
     // Completed CTUs as the register file reports them
     real         completion_time     [MAX_COMPLETIONS];
     int          completion_number   [MAX_COMPLETIONS];
@@ -278,6 +289,10 @@ module hawfinch_tb;
 
     task automatic finish_run();
         run_finished = 1;
+        $display("FIGURE parity_false %0d", parity_false);
+        if (fault_count > 0) begin
+            $display("FIGURE parity_missed %0d", parity_missed());
+        end
         $display("run %s: %0d CTUs completed, %0d errors", test_name, ctus_completed, error_count);
         if (error_count == 0) begin
             $display("BENCH PASS");
@@ -326,6 +341,7 @@ module hawfinch_tb;
         poll_registers     = 1;
         service_errors     = 1;
         service_done       = 1;
+        service_parity     = 0;
 
         case (test_name)
             "workload": begin
@@ -367,6 +383,7 @@ module hawfinch_tb;
                 service_errors     = 0;
             end
             "framing", "config": begin
+                service_parity     = 1;
             end
             default: begin
                 $display("BENCH FAIL unknown test %s", test_name);
@@ -539,6 +556,9 @@ module hawfinch_tb;
             ctu_first_time[ctu]  = $realtime;
             ctu_recon_cycle[ctu] = -1;
             first_after_reset    = 1'b0;
+            if (!ctu_has_left[ctu]) begin
+                parity_reads_done(ctu - 1, 1'b0);
+            end
             ctus_since_reset++;
             record_state({ctu_has_left[ctu], 2'(ctu_generation[ctu])});
             idle_since = -1.0;
@@ -548,6 +568,9 @@ module hawfinch_tb;
             source_pixels[ctu][4 * beat + i] = line[24 * i +: 24];
         end
         source_beats = beat + 1;
+        if (fault_count > 0 || line[BEAT_FAULT]) begin
+            fault_accept(line, ctu, beat);
+        end
 
         // Framing rule
         ends = line[BEAT_LAST] || source_beats == CTU_BEATS;
@@ -855,6 +878,7 @@ module hawfinch_tb;
             completion_total++;
         end
         record_event(FLAG_CTU_DONE);
+        parity_compared(ctu);
         if (source_beats == 0 && source_done == ctu + 1) begin
             idle_since = $realtime;
         end
@@ -1123,10 +1147,13 @@ module hawfinch_tb;
         completions_since_reset = 0;
         record_state(3'b000);
         idle_since = $realtime;
-        for (int flag = FLAG_SRC_FRAME; flag <= FLAG_RECON_FRAME; flag++) begin
-            clear_low[flag]  = core_fall_time - 2.0 * clk_period_ns;
-            clear_high[flag] = 1.0e18;
+        for (int flag = FLAG_SRC_FRAME; flag <= FLAG_PARITY; flag++) begin
+            if (flag != FLAG_CTU_DONE) begin
+                clear_low[flag]  = core_fall_time - 2.0 * clk_period_ns;
+                clear_high[flag] = 1.0e18;
+            end
         end
+        parity_aborted();
         while (word_lines[word_index][LINE_VALID] === 1'b1 && line_epoch(word_lines[word_index]) < core_epoch) begin
             word_index++;
         end
@@ -1137,8 +1164,10 @@ module hawfinch_tb;
         rst_n = 1'b1;
         core_rise_time  = $realtime;
         core_rise_cycle = int'(cycle);
-        for (int flag = FLAG_SRC_FRAME; flag <= FLAG_RECON_FRAME; flag++) begin
-            clear_high[flag] = core_rise_time + copy_margin_ns;
+        for (int flag = FLAG_SRC_FRAME; flag <= FLAG_PARITY; flag++) begin
+            if (flag != FLAG_CTU_DONE) begin
+                clear_high[flag] = core_rise_time + copy_margin_ns;
+            end
         end
     endtask
 
@@ -1158,6 +1187,7 @@ module hawfinch_tb;
     task automatic record_event(int flag, int padding_pixels = 0);
         event_early[flag][event_count[flag] % MAX_EVENTS] = $realtime;
         event_late[flag][event_count[flag] % MAX_EVENTS]  = $realtime + padding_pixels * clk_period_ns;
+        event_tail[flag][event_count[flag] % MAX_EVENTS]  = $realtime + padding_pixels * clk_period_ns;
         event_count[flag]++;
     endtask
 
@@ -1182,7 +1212,7 @@ module hawfinch_tb;
             if (event_early[flag][i] > clear_high[flag] && event_late[flag][i] <= read_time - copy_margin_ns) begin
                 settled = 1'b1;
             end
-            if (event_late[flag][i] >= clear_low[flag] && event_early[flag][i] <= read_time) begin
+            if (event_tail[flag][i] >= clear_low[flag] && event_early[flag][i] <= read_time) begin
                 recent = 1'b1;
             end
         end
@@ -1206,7 +1236,8 @@ module hawfinch_tb;
     endfunction
 
     function automatic int error_expectation(real read_time);
-        return any_expectation(flag_expectation(FLAG_SRC_FRAME, read_time), flag_expectation(FLAG_RECON_FRAME, read_time));
+        return any_expectation(any_expectation(flag_expectation(FLAG_SRC_FRAME, read_time), flag_expectation(FLAG_RECON_FRAME, read_time)),
+                               flag_expectation(FLAG_PARITY, read_time));
     endfunction
 
     task automatic check_flag(string name, int expectation, logic value, int flag);
@@ -1361,11 +1392,12 @@ module hawfinch_tb;
                 check_status(value, read_time);
             end
             REG_ERROR_STATUS: begin
-                if (value[31:2] != 0) begin
+                if (value[31:3] != 0) begin
                     fail($sformatf("ERROR_STATUS reads %08h with undefined bits set", value));
                 end
                 check_flag("ERROR_STATUS.SRC_FRAME", flag_expectation(FLAG_SRC_FRAME, read_time), value[0], FLAG_SRC_FRAME);
                 check_flag("ERROR_STATUS.RECON_FRAME", flag_expectation(FLAG_RECON_FRAME, read_time), value[1], FLAG_RECON_FRAME);
+                check_parity(value[2], read_time);
             end
             REG_IRQ_STATUS: begin
                 if (value[31:2] != 0) begin
@@ -1397,6 +1429,166 @@ module hawfinch_tb;
         endcase
     endtask
 
+
+    // ========================================================================
+    // Window faults and the parity flag
+    // ========================================================================
+
+    // Same list as the macro model reads, PIXEL:FLIPS separated by commas
+    task automatic read_faults();
+        string list;
+        int    start;
+        int    colon;
+
+        fault_count = 0;
+        if (!$value$plusargs("window_faults=%s", list)) begin
+            return;
+        end
+        start = 0;
+        colon = -1;
+        for (int i = 0; i <= list.len(); i++) begin
+            if (i < list.len() && list[i] == ":") begin
+                colon = i;
+            end else if (i == list.len() || list[i] == ",") begin
+                if (colon <= start || fault_count >= MAX_FAULTS) begin
+                    $display("BENCH FAIL window_faults=%s is not a list of at most %0d PIXEL:FLIPS", list, MAX_FAULTS);
+                    $finish;
+                end
+                fault_pixel[fault_count] = 24'(list.substr(start, colon - 1).atohex());
+                fault_flips[fault_count] = 25'(list.substr(colon + 1, i - 1).atohex());
+                fault_sent[fault_count]  = 0;
+                fault_count++;
+                start = i + 1;
+            end
+        end
+    endtask
+
+    // Vectors mark the beat of each marker that a later read of its own CTU
+    // compares, where an odd number of flips must set the flag
+    task automatic fault_accept(logic [127:0] line, int ctu, int beat);
+        bit detected;
+        int index;
+
+        detected = 1'b0;
+        for (int i = 0; i < 4; i++) begin
+            for (int k = 0; k < fault_count; k++) begin
+                if (line[24 * i +: 24] == fault_pixel[k]) begin
+                    fault_sent[k]++;
+                    $display("window fault %06h:%07h planted at CTU %0d pixel %0d, compared %b", fault_pixel[k], fault_flips[k], ctu, 4 * beat + i,
+                             line[BEAT_FAULT]);
+                    detected |= line[BEAT_FAULT] && ($countones(fault_flips[k]) % 2 == 1);
+                end
+            end
+        end
+        if (line[BEAT_FAULT] && !detected) begin
+            fail($sformatf("src beat %0d of CTU %0d: vectors expect a parity error that +window_faults does not plant", beat, ctu));
+            return;
+        end
+        if (detected) begin
+            index = event_count[FLAG_PARITY] % MAX_EVENTS;
+            record_event(FLAG_PARITY);
+            event_late[FLAG_PARITY][index] = 1.0e18;
+            event_tail[FLAG_PARITY][index] = 1.0e18;
+            parity_ctu[index]  = ctu;
+            parity_seen[index] = 1'b0;
+        end
+    endtask
+
+    // The flag must be set once the CTU completes, and the next CTU may read
+    // the marker again from its left slot
+    task automatic parity_compared(int ctu);
+        bit next_alone;
+
+        next_alone = ctu + 1 >= ctus_sent || (ctu_started[ctu + 1] && !ctu_has_left[ctu + 1]);
+        for (int i = 0; i < event_count[FLAG_PARITY] && i < MAX_EVENTS; i++) begin
+            if (parity_ctu[i] == ctu && event_late[FLAG_PARITY][i] > 1.0e17) begin
+                event_late[FLAG_PARITY][i] = $realtime;
+                if (next_alone) begin
+                    event_tail[FLAG_PARITY][i] = $realtime;
+                end
+            end
+        end
+        parity_reads_done(ctu - 1, 1'b1);
+    endtask
+
+    task automatic parity_reads_done(int ctu, bit completed);
+        for (int i = 0; i < event_count[FLAG_PARITY] && i < MAX_EVENTS; i++) begin
+            if (parity_ctu[i] == ctu && event_tail[FLAG_PARITY][i] > 1.0e17
+                && (completed || event_late[FLAG_PARITY][i] < 1.0e17)) begin
+                event_tail[FLAG_PARITY][i] = completed ? $realtime : event_late[FLAG_PARITY][i];
+            end
+        end
+    endtask
+
+    task automatic parity_aborted();
+        for (int i = 0; i < event_count[FLAG_PARITY] && i < MAX_EVENTS; i++) begin
+            if (event_late[FLAG_PARITY][i] > 1.0e17) begin
+                event_late[FLAG_PARITY][i] = core_fall_time;
+            end
+            if (event_tail[FLAG_PARITY][i] > 1.0e17) begin
+                event_tail[FLAG_PARITY][i] = core_fall_time;
+            end
+        end
+    endtask
+
+    task automatic check_parity(logic value, real read_time);
+        int expectation;
+
+        expectation = fault_count == 0 ? 0 : flag_expectation(FLAG_PARITY, read_time);
+        if (value === 1'b1 && expectation == 0) begin
+            parity_false++;
+        end
+        check_flag("ERROR_STATUS.PARITY", expectation, value, FLAG_PARITY);
+
+        // Planted errors that this read must show
+        for (int i = 0; i < event_count[FLAG_PARITY] && i < MAX_EVENTS; i++) begin
+            if (value === 1'b1 && event_early[FLAG_PARITY][i] > clear_high[FLAG_PARITY]
+                && event_late[FLAG_PARITY][i] <= read_time - copy_margin_ns) begin
+                parity_seen[i] = 1'b1;
+            end
+        end
+    endtask
+
+    function automatic int parity_missed();
+        int missed;
+
+        missed = 0;
+        for (int i = 0; i < event_count[FLAG_PARITY] && i < MAX_EVENTS; i++) begin
+            missed += parity_seen[i] ? 0 : 1;
+        end
+        return missed;
+    endfunction
+
+    // Reads the flag once each planted error has settled, and in runs that
+    // service it clears the flag and reads it clear again
+    task automatic parity_watch();
+        logic [31:0] flags;
+        logic [31:0] value;
+        int          next;
+
+        next = 0;
+        while (!run_finished) begin
+            wait (next < event_count[FLAG_PARITY] && event_late[FLAG_PARITY][next % MAX_EVENTS] < 1.0e17);
+            wait_flag_settled_at(next);
+            apb_read(REG_ERROR_STATUS, flags);
+            apb_read(REG_IRQ_STATUS, value);
+            if (service_parity && flags[2]) begin
+                apb_write(REG_ERROR_STATUS, 32'h4);
+                wait_copy();
+                apb_read(REG_ERROR_STATUS, value);
+                apb_read(REG_IRQ_STATUS, value);
+            end
+            next++;
+        end
+    endtask
+
+    task automatic wait_flag_settled_at(int index);
+        while ($realtime < event_late[FLAG_PARITY][index % MAX_EVENTS] + copy_margin_ns) begin
+            @(posedge pclk);
+        end
+        wait_pclk(2);
+    endtask
+
     // ========================================================================
     // APB master
     // ========================================================================
@@ -1479,8 +1671,8 @@ module hawfinch_tb;
                 irq_enable_time     = apb_access_time;
             end
             REG_ERROR_STATUS: begin
-                for (int flag = FLAG_SRC_FRAME; flag <= FLAG_RECON_FRAME; flag++) begin
-                    if (value[flag]) begin
+                for (int flag = FLAG_SRC_FRAME; flag <= FLAG_PARITY; flag++) begin
+                    if (flag != FLAG_CTU_DONE && value[flag == FLAG_PARITY ? 2 : flag]) begin
                         clear_low[flag]  = apb_access_time - 2.0 * clk_period_ns;
                         clear_high[flag] = apb_access_time + copy_margin_ns;
                     end
@@ -1664,7 +1856,7 @@ module hawfinch_tb;
             poll_active = 1'b1;
             apb_read(poll_order[slot], value);
             if (poll_order[slot] == REG_ERROR_STATUS && service_errors && value[1:0] != 0) begin
-                apb_write(REG_ERROR_STATUS, value);
+                apb_write(REG_ERROR_STATUS, value & 32'h3);
             end
             if (poll_order[slot] == REG_IRQ_STATUS && service_done && value[0]) begin
                 apb_write(REG_IRQ_STATUS, 32'h1);
@@ -1683,11 +1875,9 @@ module hawfinch_tb;
         wait_pclk(int'(copy_margin_ns / pclk_period_ns) + 2);
     endtask
 
+    // A parity event has no end until its CTU completes, so the end is read again each cycle
     task automatic wait_flag_settled(int flag);
-        real settled;
-
-        settled = event_late[flag][(event_count[flag] - 1) % MAX_EVENTS] + copy_margin_ns;
-        while ($realtime < settled) begin
+        while ($realtime < event_late[flag][(event_count[flag] - 1) % MAX_EVENTS] + copy_margin_ns) begin
             @(posedge pclk);
         end
         wait_pclk(2);
@@ -1720,6 +1910,21 @@ module hawfinch_tb;
         end
     endtask
 
+    // ERROR_STATUS must read these flags, with IRQ_STATUS.ERROR and irq set
+    // while any is set and IRQ_ENABLE holds ERROR alone
+    task automatic expect_errors(logic [2:0] flags);
+        logic [31:0] value;
+
+        apb_read(REG_ERROR_STATUS, value);
+        if (value[2:0] !== flags) begin
+            fail($sformatf("ERROR_STATUS reads %03b, expected %03b", value[2:0], flags));
+        end
+        apb_read(REG_IRQ_STATUS, value);
+        if (value[1] !== (flags != 3'b000) || irq !== (flags != 3'b000)) begin
+            fail($sformatf("IRQ_STATUS.ERROR reads %b and irq is %b with ERROR_STATUS %03b", value[1], irq, flags));
+        end
+    endtask
+
     task automatic errors_sequence();
         logic [31:0] value;
         real         source_time;
@@ -1737,7 +1942,7 @@ module hawfinch_tb;
         apb_read(REG_IRQ_STATUS, value);
         apb_write(REG_IRQ_ENABLE, 32'h2);
 
-        // Two framing errors close together
+        // Two framing errors, the reconstructed one in the cycle of a parity error
         wait (event_count[FLAG_SRC_FRAME] >= 1 && event_count[FLAG_RECON_FRAME] >= 1);
         source_time = event_early[FLAG_SRC_FRAME][0];
         recon_time  = event_early[FLAG_RECON_FRAME][0];
@@ -1745,21 +1950,27 @@ module hawfinch_tb;
         $display("framing errors %0.1f ns apart", error_pair_spacing);
         wait_flag_settled(FLAG_SRC_FRAME);
         wait_flag_settled(FLAG_RECON_FRAME);
-        apb_read(REG_ERROR_STATUS, value);
-        apb_read(REG_IRQ_STATUS, value);
+        if (fault_count > 0) begin
+            wait_flag_settled(FLAG_PARITY);
+            $display("parity error compared between %0.1f and %0.1f ns from the source framing error",
+                     event_early[FLAG_PARITY][0] - source_time, event_late[FLAG_PARITY][0] - source_time);
+        end
+        expect_errors({fault_count > 0, 2'b11});
         apb_write(REG_IRQ_STATUS, 32'h2);
         apb_read(REG_IRQ_STATUS, value);
 
-        // Clear one flag, then the other
+        // Clear one flag at a time, which leaves the others and irq set
         apb_write(REG_ERROR_STATUS, 32'h1);
         wait_copy();
-        apb_read(REG_ERROR_STATUS, value);
-        apb_read(REG_IRQ_STATUS, value);
+        expect_errors({fault_count > 0, 2'b10});
         wait_pclk(20);
         apb_write(REG_ERROR_STATUS, 32'h2);
         wait_copy();
-        apb_read(REG_ERROR_STATUS, value);
-        apb_read(REG_IRQ_STATUS, value);
+        expect_errors({fault_count > 0, 2'b00});
+        wait_pclk(20);
+        apb_write(REG_ERROR_STATUS, 32'h4);
+        wait_copy();
+        expect_errors(3'b000);
         wait_pclk(20);
 
         apb_write(REG_IRQ_ENABLE, 32'h3);
@@ -1770,7 +1981,7 @@ module hawfinch_tb;
     task automatic core_reset_sequence();
         logic [31:0] value;
 
-        apb_write(REG_IRQ_ENABLE, 32'h1);
+        apb_write(REG_IRQ_ENABLE, 32'h3);
         wait (core_epoch >= 1);
         wait (rst_n === 1'b1);
         wait_pclk(1);
@@ -1820,6 +2031,24 @@ module hawfinch_tb;
             end
         end
 
+        // The parity flag at the end, cleared where a fault left it set
+        wait_copy();
+        apb_read(REG_ERROR_STATUS, value);
+        if (fault_count > 0 && value[2]) begin
+            apb_write(REG_ERROR_STATUS, 32'h4);
+            wait_copy();
+            apb_read(REG_ERROR_STATUS, value);
+            apb_read(REG_IRQ_STATUS, value);
+        end
+        for (int k = 0; k < fault_count; k++) begin
+            if (fault_sent[k] == 0) begin
+                fail($sformatf("window fault %06h:%07h: marker never sent", fault_pixel[k], fault_flips[k]));
+            end
+        end
+        if (parity_missed() > 0) begin
+            fail($sformatf("%0d planted parity errors never read back from ERROR_STATUS.PARITY", parity_missed()));
+        end
+
         case (test_name)
             "errors": begin
                 if (definite_reads[FLAG_SRC_FRAME][1] == 0 || definite_reads[FLAG_RECON_FRAME][1] == 0) begin
@@ -2110,6 +2339,7 @@ module hawfinch_tb;
 
         set_profile();
         load_vectors();
+        read_faults();
         $display("run %s: vectors in %s, seed %0d, clk %0.3f ns", test_name, case_directory, seed, clk_period_ns);
 
         // Bench state
@@ -2159,6 +2389,7 @@ module hawfinch_tb;
         state_total      = 0;
         idle_since       = 0.0;
         error_pair_spacing = 0.0;
+        parity_false       = 0;
         for (int flag = 0; flag < FLAGS; flag++) begin
             event_count[flag]       = 0;
             clear_low[flag]         = 0.0;
@@ -2244,11 +2475,18 @@ module hawfinch_tb;
                 register_poller();
             join_none
         end
+        if (fault_count > 0) begin
+            fork
+                parity_watch();
+            join_none
+        end
         case (test_name)
             "errors":     errors_sequence();
             "core_reset": core_reset_sequence();
             "apb_reset":  apb_reset_sequence();
             default: begin
+                // The error interrupt follows every flag through the run
+                apb_write(REG_IRQ_ENABLE, 32'h2);
             end
         endcase
 
diff --git a/tb/hawfinch_tb_pkg.sv b/tb/hawfinch_tb_pkg.sv
index c88c8b9..c208d0f 100644
--- a/tb/hawfinch_tb_pkg.sv
+++ b/tb/hawfinch_tb_pkg.sv
@@ -33,7 +33,8 @@ package hawfinch_tb_pkg;
     localparam int FLAG_SRC_FRAME   = 0;
     localparam int FLAG_RECON_FRAME = 1;
     localparam int FLAG_CTU_DONE    = 2;
-    localparam int FLAGS            = 3;
+    localparam int FLAG_PARITY      = 3;
+    localparam int FLAGS            = 4;
 
     // ------------------------------------------------------------------------
     // Vector layouts
@@ -45,6 +46,7 @@ package hawfinch_tb_pkg;
     localparam int BEAT_WAIT_RECON = 98;
     localparam int BEAT_CORE_RESET = 99;
     localparam int BEAT_APB_RESET  = 100;
+    localparam int BEAT_FAULT      = 101;
     localparam int LINE_CTU        = 104;
     localparam int LINE_EPOCH      = 112;
     localparam int LINE_HOLD       = 116;
@@ -87,6 +89,7 @@ package hawfinch_tb_pkg;
     localparam int MAX_CTU_WORDS   = 2048;
     localparam int MAX_COMPLETIONS = 128;
     localparam int MAX_EVENTS      = 64;
+    localparam int MAX_FAULTS      = 16;
 
     // ------------------------------------------------------------------------
     // Helpers
