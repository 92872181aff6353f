diff -ruN a/rtl/hawfinch.sv b/rtl/hawfinch.sv
--- a/rtl/hawfinch.sv
+++ b/rtl/hawfinch.sv
@@ -123,6 +123,7 @@
     logic        beat_valid;
     logic [9:0]  beat_group;
     logic [95:0] beat_pixels;
+    logic [3:0]  beat_parity;
     logic        beat_first;
     logic        beat_last;
     logic [1:0]  ctu_generation;
@@ -153,6 +154,7 @@
         .beat_valid         (beat_valid),
         .beat_group         (beat_group),
         .beat_pixels        (beat_pixels),
+        .beat_parity        (beat_parity),
         .beat_first         (beat_first),
         .beat_last          (beat_last),
         .ctu_generation     (ctu_generation),
@@ -279,6 +281,7 @@
     logic [2:0][12:0] quarter_distance;
     logic [2:0][12:0] quarter_end;
     logic [2:0][12:0] job_lower_bound;
+    logic        parity_error;
     logic        engine_idle;
 
     hf_engine u_engine (
@@ -287,6 +290,7 @@
         .beat_valid              (beat_valid),
         .beat_group              (beat_group),
         .beat_pixels             (beat_pixels),
+        .beat_parity             (beat_parity),
         .beat_first              (beat_first),
         .ctu_slot                (ctu_slot),
         .nice_length             (ctu_config.nice_length),
@@ -332,6 +336,7 @@
         .quarter_distance        (quarter_distance),
         .quarter_end             (quarter_end),
         .job_lower_bound         (job_lower_bound),
+        .parity_error            (parity_error),
         .engine_idle             (engine_idle)
     );
 
@@ -442,8 +447,8 @@
 
     logic        ctu_completed;
     logic        clear_valid;
-    logic [1:0]  clear_flags;
-    logic [1:0]  error_flags;
+    logic [2:0]  clear_flags;
+    logic [2:0]  error_flags;
     logic [5:0]  status_flags;
     logic [31:0] ctu_count;
     logic [31:0] ctu_cycles;
@@ -470,6 +475,7 @@
         .ctu_completed     (ctu_completed),
         .src_frame_error   (src_frame_error),
         .recon_frame_error (recon_frame_error),
+        .parity_error      (parity_error),
         .clear_valid       (clear_valid),
         .clear_flags       (clear_flags),
         .error_flags       (error_flags),
@@ -489,7 +495,7 @@
     ctu_config_t config_send_data;
     logic        config_send_ready;
     logic        clear_send_valid;
-    logic [1:0]  clear_send_data;
+    logic [2:0]  clear_send_data;
     logic        clear_send_ready;
     logic        status_valid;
     logic [5:0]  copied_status_flags;
@@ -498,7 +504,7 @@
     logic [12:0] copied_string_count;
     logic [12:0] copied_palette_count;
     logic [12:0] copied_pixel_count;
-    logic [1:0]  copied_error_flags;
+    logic [2:0]  copied_error_flags;
     logic        ctu_done_event;
 
     hf_handshake #(
@@ -519,7 +525,7 @@
     );
 
     hf_handshake #(
-        .WIDTH (2)
+        .WIDTH (3)
     ) u_clear_cdc (
         .send_clk            (pclk),
         .send_crossing_reset (apb_crossing_reset),
@@ -579,6 +585,13 @@
         .data_out (copied_error_flags[1])
     );
 
+    hf_sync u_parity_sync (
+        .clk      (pclk),
+        .reset    (apb_reset),
+        .data_in  (error_flags[2]),
+        .data_out (copied_error_flags[2])
+    );
+
     // ------------------------------------------------------------------------
     // Register file
     // ------------------------------------------------------------------------
diff -ruN a/rtl/hf_core_status.sv b/rtl/hf_core_status.sv
--- a/rtl/hf_core_status.sv
+++ b/rtl/hf_core_status.sv
@@ -25,9 +25,10 @@
     // Errors
     input  logic        src_frame_error,
     input  logic        recon_frame_error,
+    input  logic        parity_error,
     input  logic        clear_valid,
-    input  logic [1:0]  clear_flags,
-    output logic [1:0]  error_flags,
+    input  logic [2:0]  clear_flags,
+    output logic [2:0]  error_flags,
 
     // Copy for the registers
     output logic [5:0]  status_flags,
@@ -167,16 +168,16 @@
     // Error flags
     // ------------------------------------------------------------------------
 
-    logic [1:0] error_set;
+    logic [2:0] error_set;
 
-    assign error_set = {recon_frame_error, src_frame_error};
+    assign error_set = {parity_error, recon_frame_error, src_frame_error};
 
     // A flag set in the cycle of its clear stays set
     always_ff @(posedge clk) begin
         if (core_reset) begin
-            error_flags <= 2'b00;
+            error_flags <= 3'b000;
         end else begin
-            error_flags <= error_set | (error_flags & ~(clear_valid ? clear_flags : 2'b00));
+            error_flags <= error_set | (error_flags & ~(clear_valid ? clear_flags : 3'b000));
         end
     end
 
diff -ruN a/rtl/hf_engine.sv b/rtl/hf_engine.sv
--- a/rtl/hf_engine.sv
+++ b/rtl/hf_engine.sv
@@ -12,6 +12,7 @@
     input  logic         beat_valid,
     input  logic [9:0]   beat_group,
     input  logic [95:0]  beat_pixels,
+    input  logic [3:0]   beat_parity,
     input  logic         beat_first,
     input  logic         ctu_slot,
     input  logic [7:0]   nice_length,
@@ -68,6 +69,7 @@
     output logic [2:0][12:0] quarter_end,
     output logic [2:0][12:0] job_lower_bound,
 
+    output logic         parity_error,
     output logic         engine_idle
 );
 
@@ -149,7 +151,7 @@
     logic [3:0]       source_blocked;
     logic [7:0]       window_read_enable;
     logic [7:0][7:0]  window_read_address;
-    logic [7:0][95:0] window_read_data;
+    logic [7:0][99:0] window_read_data;
     logic [3:0]       source_read_enable;
     logic [3:0][7:0]  source_read_address;
     logic [3:0][95:0] source_read_data;
@@ -183,6 +185,7 @@
         .beat_defer        (beat_defer),
         .beat_group        (beat_group),
         .beat_pixels       (beat_pixels),
+        .beat_parity       (beat_parity),
         .held_valid        (held_valid),
         .held_slot         (held_slot),
         .held_group        (held_group),
@@ -320,6 +323,7 @@
         .step_index           (step_index),
         .step_length          (step_length),
         .step_distance        (step_distance),
+        .parity_error         (parity_error),
         .match_busy           (match_busy)
     );
 
diff -ruN a/rtl/hf_match.sv b/rtl/hf_match.sv
--- a/rtl/hf_match.sv
+++ b/rtl/hf_match.sv
@@ -42,7 +42,7 @@
     // Bank reads
     output logic [7:0]       window_read_enable,
     output logic [7:0][7:0]  window_read_address,
-    input  logic [7:0][95:0] window_read_data,
+    input  logic [7:0][99:0] window_read_data,
     output logic [3:0]       source_read_enable,
     output logic [3:0][7:0]  source_read_address,
     input  logic [3:0][95:0] source_read_data,
@@ -55,6 +55,7 @@
     output logic [12:0]      step_length,
     output logic [12:0]      step_distance,
 
+    output logic             parity_error,
     output logic             match_busy
 );
 
@@ -433,6 +434,7 @@
 
     // Compare stage signals used below
     logic                    compare_valid;
+    logic                    compare_checked;
     logic                    compare_first;
     logic [2:0]              compare_length_low;
     logic [9:0]              compare_length_high;
@@ -443,6 +445,7 @@
     logic [9:0]              compare_group;
     logic [7:0]              compare_limit;
     logic [PIXELS-1:0][23:0] compare_window;
+    logic [PIXELS-1:0]       compare_parity;
     logic [PIXELS-1:0][23:0] compare_source;
     logic [PIXELS-1:0]       pixel_match;
     logic [3:0]              match_count;
@@ -494,6 +497,7 @@
     // =========================================================================
 
     logic        read_valid;
+    logic        read_checked;
     logic        read_first;
     logic [1:0]  read_thread;
     logic [1:0]  read_job;
@@ -511,18 +515,22 @@
         read_source_start <= select_source_start;
         read_limit        <= select_limit;
         if (core_reset) begin
-            read_valid <= 1'b0;
+            read_valid   <= 1'b0;
+            read_checked <= 1'b0;
         end else begin
-            read_valid <= issue_first | (((issue_thread != '0) | issue_queue) & ~kill[issue_job]);
+            read_valid   <= issue_first | (((issue_thread != '0) | issue_queue) & ~kill[issue_job]);
+            read_checked <= issue_first | (issue_thread != '0) | issue_queue;
         end
     end
 
     // Rotator, three words from the first word's bank on, then the pixel offset
-    logic [2:0][95:0]         window_words;
+    logic [2:0][99:0]         window_words;
     logic [2:0][95:0]         source_words;
     logic [11:0][23:0]        window_span;
+    logic [11:0]              window_span_parity;
     logic [11:0][23:0]        source_span;
     logic [PIXELS-1:0][23:0]  window_operand;
+    logic [PIXELS-1:0]        window_operand_parity;
     logic [PIXELS-1:0][23:0]  source_operand;
 
     always_comb begin
@@ -530,13 +538,15 @@
             window_words[j] = window_read_data[3'(read_window_start[4:2] + 3'(j))];
             source_words[j] = source_read_data[2'(read_source_start[3:2] + 2'(j))];
             for (int i = 0; i < 4; i++) begin
-                window_span[4 * j + i] = window_words[j][24 * i +: 24];
-                source_span[4 * j + i] = source_words[j][24 * i +: 24];
+                window_span[4 * j + i]        = window_words[j][24 * i +: 24];
+                window_span_parity[4 * j + i] = window_words[j][96 + i];
+                source_span[4 * j + i]        = source_words[j][24 * i +: 24];
             end
         end
         for (int i = 0; i < PIXELS; i++) begin
-            window_operand[i] = window_span[4'(read_window_start[1:0]) + 4'(i)];
-            source_operand[i] = source_span[4'(read_source_start[1:0]) + 4'(i)];
+            window_operand[i]        = window_span[4'(read_window_start[1:0]) + 4'(i)];
+            window_operand_parity[i] = window_span_parity[4'(read_window_start[1:0]) + 4'(i)];
+            source_operand[i]        = source_span[4'(read_source_start[1:0]) + 4'(i)];
         end
     end
 
@@ -550,11 +560,14 @@
         compare_group  <= read_group;
         compare_limit  <= read_limit;
         compare_window <= window_operand;
+        compare_parity <= window_operand_parity;
         compare_source <= source_operand;
         if (core_reset) begin
-            compare_valid <= 1'b0;
+            compare_valid   <= 1'b0;
+            compare_checked <= 1'b0;
         end else begin
-            compare_valid <= read_valid & (read_first | ~kill[read_job]);
+            compare_valid   <= read_valid & (read_first | ~kill[read_job]);
+            compare_checked <= read_checked;
         end
     end
 
@@ -600,6 +613,30 @@
 
     assign match_busy = (thread_busy != '0) | (queue_count != '0) | read_valid | compare_valid;
 
+    // =========================================================================
+    // Window parity check
+    // =========================================================================
+
+    // Every read is checked, also one whose search was cancelled after its
+    // issue. Only the pixels inside the limit are checked, because the others
+    // can lie in words that were never written. The result is registered off
+    // the compare loop.
+    logic [PIXELS-1:0] pixel_parity_error;
+
+    always_comb begin
+        for (int i = 0; i < PIXELS; i++) begin
+            pixel_parity_error[i] = compare_checked & compare_limit[i] & (^{compare_parity[i], compare_window[i]});
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (core_reset) begin
+            parity_error <= 1'b0;
+        end else begin
+            parity_error <= |pixel_parity_error;
+        end
+    end
+
     // A first compare never meets the held beat, which belongs to the previous one
     always_ff @(posedge clk) begin
         if (!core_reset && first_valid && held_valid) begin
@@ -607,4 +644,32 @@
         end
     end
 
+    // Pixels inside the limit that lie in the current slot were written
+    // before the read. The left slot is read only after a CTU has filled it.
+    logic [12:0]             issue_window_position;
+    logic [PIXELS-1:0][12:0] checked_position;
+
+    always_comb begin
+        issue_window_position = first_position;
+        for (int t = 0; t < THREADS; t++) begin
+            if (issue_thread[t]) begin
+                issue_window_position = thread_window_position[t];
+            end
+        end
+        if (issue_queue) begin
+            issue_window_position = queue[queue_job][0].window_position;
+        end
+        for (int i = 0; i < PIXELS; i++) begin
+            checked_position[i] = issue_window_position + 13'(i);
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        for (int i = 0; i < PIXELS; i++) begin
+            if (!core_reset && (issue_first || issue_thread != '0 || issue_queue) && select_limit[i] && checked_position[i][12]) begin
+                assert ({1'b0, checked_position[i][11:2]} < committed_words);
+            end
+        end
+    end
+
 endmodule
diff -ruN a/rtl/hf_regs.sv b/rtl/hf_regs.sv
--- a/rtl/hf_regs.sv
+++ b/rtl/hf_regs.sv
@@ -30,7 +30,7 @@
 
     // Error clear requests to the core
     output logic        clear_send_valid,
-    output logic [1:0]  clear_send_data,
+    output logic [2:0]  clear_send_data,
     input  logic        clear_send_ready,
 
     // Copies from the core
@@ -41,7 +41,7 @@
     input  logic [12:0] status_string_count,
     input  logic [12:0] status_palette_count,
     input  logic [12:0] status_pixel_count,
-    input  logic [1:0]  error_flags,
+    input  logic [2:0]  error_flags,
     input  logic        ctu_done_event
 );
 
@@ -148,16 +148,16 @@
     // Error flag clears
     // ------------------------------------------------------------------------
 
-    logic [1:0] clear_pending;
-    logic [1:0] clear_written;
+    logic [2:0] clear_pending;
+    logic [2:0] clear_written;
 
-    assign clear_written = write_strobe && register_index == ERROR_STATUS_INDEX ? apb_pwdata[1:0] : 2'b00;
+    assign clear_written = write_strobe && register_index == ERROR_STATUS_INDEX ? apb_pwdata[2:0] : 3'b000;
 
     // Clears written during a core reset are dropped, because the reset has
     // already cleared the flags.
     always_ff @(posedge pclk) begin
         if (apb_hold || core_hold) begin
-            clear_pending <= 2'b00;
+            clear_pending <= 3'b000;
         end else if (clear_send_ready) begin
             clear_pending <= clear_written;
         end else begin
@@ -165,7 +165,7 @@
         end
     end
 
-    assign clear_send_valid = clear_pending != 2'b00;
+    assign clear_send_valid = clear_pending != 3'b000;
     assign clear_send_data  = clear_pending;
 
     // ------------------------------------------------------------------------
@@ -216,7 +216,7 @@
         end
     end
 
-    assign error_status = error_flags != 2'b00;
+    assign error_status = error_flags != 3'b000;
 
     // Cleared from the reset itself, because the enables follow a cycle later
     always_ff @(posedge pclk) begin
@@ -242,7 +242,7 @@
             CTRL_INDEX:          read_value = {30'h0, lazy_enable, recon_enable};
             SEARCH_INDEX:        read_value = {lazy_limit, good_length, nice_length, 3'h0, chain_depth};
             STATUS_INDEX:        read_value = copy_usable ? {26'h0, status_flags} : 32'h0;
-            ERROR_STATUS_INDEX:  read_value = {30'h0, error_flags};
+            ERROR_STATUS_INDEX:  read_value = {29'h0, error_flags};
             IRQ_STATUS_INDEX:    read_value = {30'h0, error_status, ctu_done_status};
             IRQ_ENABLE_INDEX:    read_value = {30'h0, irq_enable};
             CTU_COUNT_INDEX:     read_value = copy_usable ? status_ctu_count : 32'h0;
diff -ruN a/rtl/hf_src_ingress.sv b/rtl/hf_src_ingress.sv
--- a/rtl/hf_src_ingress.sv
+++ b/rtl/hf_src_ingress.sv
@@ -19,6 +19,7 @@
     output logic        beat_valid,
     output logic [9:0]  beat_group,
     output logic [95:0] beat_pixels,
+    output logic [3:0]  beat_parity,
     output logic        beat_first,
     output logic        beat_last,
 
@@ -175,6 +176,16 @@
 
     // Padding repeats the last pixel of the CTU's last beat, which is still
     // held in the beat register.
+    // Window parity of each source pixel, formed as the beat is registered so
+    // that no parity tree lies between the beat register and the banks
+    logic [3:0] source_parity;
+
+    always_comb begin
+        for (int j = 0; j < 4; j++) begin
+            source_parity[j] = ^src_data[24 * j +: 24];
+        end
+    end
+
     always_ff @(posedge clk) begin
         beat_padding <= pad_ready;
         if (src_ready || pad_ready) begin
@@ -183,6 +194,7 @@
             beat_last     <= next_group == 10'd1023;
             beat_src_last <= src_last;
             beat_pixels   <= pad_ready ? {4{beat_pixels[95:72]}} : src_data;
+            beat_parity   <= pad_ready ? {4{beat_parity[3]}} : source_parity;
         end
     end
 
diff -ruN a/rtl/hf_window.sv b/rtl/hf_window.sv
--- a/rtl/hf_window.sv
+++ b/rtl/hf_window.sv
@@ -13,6 +13,7 @@
     input  logic             beat_defer,
     input  logic [9:0]       beat_group,
     input  logic [95:0]      beat_pixels,
+    input  logic [3:0]       beat_parity,
     input  logic             held_valid,
     input  logic             held_slot,
     input  logic [9:0]       held_group,
@@ -30,7 +31,7 @@
     output logic [7:0]       read_blocked,
     input  logic [7:0]       read_enable,
     input  logic [7:0][7:0]  read_address,
-    output logic [7:0][95:0] read_data
+    output logic [7:0][99:0] read_data
 );
 
     localparam int RECON_ENTRIES = 4;
@@ -42,6 +43,8 @@
     logic [RECON_ENTRIES-1:0]       entry_slot;
     logic [RECON_ENTRIES-1:0][9:0]  entry_word;
     logic [RECON_ENTRIES-1:0][95:0] entry_data;
+    logic [RECON_ENTRIES-1:0][3:0]  entry_parity;
+    logic [3:0]                     recon_parity;
     logic [1:0]                     head;
     logic [1:0]                     tail;
     logic [2:0]                     count;
@@ -60,11 +63,20 @@
     assign head_address = {entry_slot[head], entry_word[head][9:3]};
     assign count_next   = count + {2'd0, recon_push} - {2'd0, recon_pop};
 
+    // A reconstructed word's parity is formed as it enters the buffer, which
+    // keeps the parity trees off the path from the head select to the banks.
+    always_comb begin
+        for (int j = 0; j < 4; j++) begin
+            recon_parity[j] = ^recon_write_data[24 * j +: 24];
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (recon_push) begin
-            entry_slot[tail] <= recon_write_slot;
-            entry_word[tail] <= recon_write_word;
-            entry_data[tail] <= recon_write_data;
+            entry_slot[tail]   <= recon_write_slot;
+            entry_word[tail]   <= recon_write_word;
+            entry_data[tail]   <= recon_write_data;
+            entry_parity[tail] <= recon_parity;
         end
     end
 
@@ -113,7 +125,21 @@
     logic [7:0]        bank_write;
     logic [7:0][7:0]   bank_address;
     logic [7:0][127:0] bank_write_data;
-    logic [7:0][31:0]  unused_spare;
+    logic [7:0][27:0]  unused_spare;
+    logic [3:0]        held_parity;
+    logic [3:0]        head_parity;
+
+    // Pixel parity of each write source. A beat's parity comes registered
+    // with its pixels, and the held beat's is captured with every beat as its
+    // pixels are in the holding register, so no parity tree lies in front of
+    // the bank multiplexer.
+    assign head_parity = entry_parity[head];
+
+    always_ff @(posedge clk) begin
+        if (beat_valid) begin
+            held_parity <= beat_parity;
+        end
+    end
 
     always_comb begin
         for (int b = 0; b < 8; b++) begin
@@ -137,11 +163,11 @@
             end
 
             if (held_here[b]) begin
-                bank_write_data[b] = {32'd0, held_pixels};
+                bank_write_data[b] = {28'd0, held_parity, held_pixels};
             end else if (beat_here[b]) begin
-                bank_write_data[b] = {32'd0, beat_pixels};
+                bank_write_data[b] = {28'd0, beat_parity, beat_pixels};
             end else begin
-                bank_write_data[b] = {32'd0, entry_data[head]};
+                bank_write_data[b] = {28'd0, head_parity, entry_data[head]};
             end
         end
     end
