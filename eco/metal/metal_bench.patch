diff --git a/tb/hawfinch_tb.sv b/tb/hawfinch_tb.sv
index bdf13e1..04495d9 100644
--- a/tb/hawfinch_tb.sv
+++ b/tb/hawfinch_tb.sv
@@ -265,8 +265,8 @@
     // Register contents
     logic [31:0] expected_ctrl;
     logic [31:0] expected_search;
-    logic [1:0]  expected_irq_enable;
-    logic [1:0]  previous_irq_enable;
+    logic [2:0]  expected_irq_enable;
+    logic [2:0]  previous_irq_enable;
     real         irq_enable_time;
     int          config_next;
     int          config_ready;
@@ -274,6 +274,10 @@
     bit          apb_busy;
     real         apb_access_time;
 
+    // Parity interrupts checked as each parity error is read
+    bit          parity_interrupt_case;
+    int          parity_interrupts;
+
     // ========================================================================
     // Reporting
     // ========================================================================
@@ -1400,15 +1404,16 @@
                 check_parity(value[2], read_time);
             end
             REG_IRQ_STATUS: begin
-                if (value[31:2] != 0) begin
+                if (value[31:3] != 0) begin
                     fail($sformatf("IRQ_STATUS reads %08h with undefined bits set", value));
                 end
                 check_flag("IRQ_STATUS.CTU_DONE", flag_expectation(FLAG_CTU_DONE, read_time), value[0], FLAG_CTU_DONE);
                 check_flag("IRQ_STATUS.ERROR", error_expectation(read_time), value[1], -1);
+                check_flag("IRQ_STATUS.PARITY", parity_expectation(read_time), value[2], -1);
             end
             REG_IRQ_ENABLE: begin
-                if (value != {30'b0, expected_irq_enable}) begin
-                    fail($sformatf("IRQ_ENABLE reads %08h, expected %0d", value, expected_irq_enable));
+                if (value != {29'b0, expected_irq_enable}) begin
+                    fail($sformatf("IRQ_ENABLE reads %08h, expected %08h", value, {29'b0, expected_irq_enable}));
                 end
             end
             REG_CTU_COUNT: begin
@@ -1531,10 +1536,15 @@
         end
     endtask
 
+    // Runs without planted faults must never see the flag
+    function automatic int parity_expectation(real read_time);
+        return fault_count == 0 ? 0 : flag_expectation(FLAG_PARITY, read_time);
+    endfunction
+
     task automatic check_parity(logic value, real read_time);
         int expectation;
 
-        expectation = fault_count == 0 ? 0 : flag_expectation(FLAG_PARITY, read_time);
+        expectation = parity_expectation(read_time);
         if (value === 1'b1 && expectation == 0) begin
             parity_false++;
         end
@@ -1571,7 +1581,13 @@
             wait (next < event_count[FLAG_PARITY] && event_late[FLAG_PARITY][next % MAX_EVENTS] < 1.0e17);
             wait_flag_settled_at(next);
             apb_read(REG_ERROR_STATUS, flags);
-            apb_read(REG_IRQ_STATUS, value);
+            if (parity_interrupt_case && flags[2] === 1'b1) begin
+                expect_interrupts($sformatf("parity error %0d, IRQ_ENABLE %03b", next, expected_irq_enable),
+                                  1, 1, enabled_level(flags[2:0]));
+                parity_interrupts++;
+            end else begin
+                apb_read(REG_IRQ_STATUS, value);
+            end
             if (service_parity && flags[2]) begin
                 apb_write(REG_ERROR_STATUS, 32'h4);
                 wait_copy();
@@ -1667,7 +1683,7 @@
             end
             REG_IRQ_ENABLE: begin
                 previous_irq_enable = expected_irq_enable;
-                expected_irq_enable = value[1:0];
+                expected_irq_enable = value[2:0];
                 irq_enable_time     = apb_access_time;
             end
             REG_ERROR_STATUS: begin
@@ -1708,7 +1724,7 @@
         clear_low[FLAG_CTU_DONE]  = apb_fall_time - copy_margin_ns;
         clear_high[FLAG_CTU_DONE] = 1.0e18;
         previous_irq_enable = expected_irq_enable;
-        expected_irq_enable = 2'b00;
+        expected_irq_enable = 3'b000;
         irq_enable_time     = apb_fall_time;
         expected_ctrl       = CTRL_RESET;
         expected_search     = SEARCH_RESET;
@@ -1749,13 +1765,15 @@
     function automatic int irq_expectation(real now);
         int done_term;
         int error_term;
+        int parity_term;
 
         if (now < irq_enable_time + 2.0 * pclk_period_ns && previous_irq_enable != expected_irq_enable) begin
             return 2;
         end
-        done_term  = expected_irq_enable[0] ? flag_expectation(FLAG_CTU_DONE, now - pclk_period_ns) : 0;
-        error_term = expected_irq_enable[1] ? error_expectation(now - pclk_period_ns) : 0;
-        return any_expectation(done_term, error_term);
+        done_term   = expected_irq_enable[IRQ_CTU_DONE] ? flag_expectation(FLAG_CTU_DONE, now - pclk_period_ns) : 0;
+        error_term  = expected_irq_enable[IRQ_ERROR] ? error_expectation(now - pclk_period_ns) : 0;
+        parity_term = expected_irq_enable[IRQ_PARITY] ? parity_expectation(now - pclk_period_ns) : 0;
+        return any_expectation(any_expectation(done_term, error_term), parity_term);
     endfunction
 
     // The depth of the reset synchronizers is not specified, so pready and irq may lag either edge of presetn
@@ -1883,6 +1901,84 @@
         wait_pclk(2);
     endtask
 
+    // ========================================================================
+    // Interrupt registers
+    // ========================================================================
+
+    // Expectation argument that takes the model's value at the read
+    localparam int FROM_MODEL = -1;
+
+    // Words are compared whole, less the bits that the model leaves open
+    task automatic compare_word(string name, logic [31:0] value, logic [31:0] expected, logic [31:0] compared);
+        if (((value ^ expected) & compared) != 32'h0) begin
+            fail($sformatf("%s reads %08h, expected %08h in bits %08h", name, value, expected, compared));
+        end
+    endtask
+
+    task automatic expect_word(logic [11:0] address, string name, logic [31:0] expected);
+        logic [31:0] value;
+
+        apb_read(address, value);
+        compare_word(name, value, expected, 32'hFFFF_FFFF);
+    endtask
+
+    // irq for error flags that stay as they are, 2 where CTU_DONE may decide it
+    function automatic int enabled_level(logic [2:0] flags);
+        if ((expected_irq_enable[IRQ_ERROR] && flags != 3'b000) || (expected_irq_enable[IRQ_PARITY] && flags[2])) begin
+            return 1;
+        end
+        return expected_irq_enable[IRQ_CTU_DONE] ? 2 : 0;
+    endfunction
+
+    // IRQ_STATUS with PARITY and ERROR as given (1, 0, 2 for either, or
+    // FROM_MODEL) and CTU_DONE as the model has it, then irq at the given
+    // level unless that is 2
+    task automatic expect_interrupts(string label, int parity, int error, int level);
+        logic [31:0] value;
+        logic [31:0] expected;
+        logic [31:0] compared;
+        int          causes [IRQ_CAUSES];
+
+        apb_read(REG_IRQ_STATUS, value);
+        causes[IRQ_CTU_DONE] = flag_expectation(FLAG_CTU_DONE, apb_access_time);
+        causes[IRQ_ERROR]    = error == FROM_MODEL ? error_expectation(apb_access_time) : error;
+        causes[IRQ_PARITY]   = parity == FROM_MODEL ? parity_expectation(apb_access_time) : parity;
+        expected = 32'h0;
+        compared = 32'hFFFF_FFFF;
+        for (int cause = 0; cause < IRQ_CAUSES; cause++) begin
+            expected[cause] = causes[cause] == 1;
+            compared[cause] = causes[cause] != 2;
+        end
+        compare_word($sformatf("IRQ_STATUS (%s)", label), value, expected, compared);
+        if (level != 2 && irq !== level[0]) begin
+            fail($sformatf("irq is %b with IRQ_STATUS %08h and IRQ_ENABLE %03b (%s)", irq, value, expected_irq_enable, label));
+        end
+        $display("%s: IRQ_STATUS %08h, IRQ_ENABLE %03b, irq %b", label, value, expected_irq_enable, irq);
+    endtask
+
+    // irq is registered, so it keeps its level through the edge that stores
+    // the enables and takes the new level one pclk edge later
+    task automatic write_enables_registered(logic [31:0] value, logic level);
+        logic held;
+
+        held = irq;
+        apb_write(REG_IRQ_ENABLE, value);
+        if (irq !== held) begin
+            fail($sformatf("irq went from %b to %b on the edge that stored IRQ_ENABLE %03b", held, irq, value[2:0]));
+        end
+        @(negedge pclk);
+        if (irq !== level) begin
+            fail($sformatf("irq is %b a pclk after IRQ_ENABLE %03b was stored, expected %b", irq, value[2:0], level));
+        end
+    endtask
+
+    // ID, IRQ_ENABLE and IRQ_STATUS at the end of a case
+    task automatic registers_after(string label);
+        expect_word(REG_ID, $sformatf("ID (%s)", label), ID_VALUE);
+        expect_word(REG_IRQ_ENABLE, $sformatf("IRQ_ENABLE (%s)", label), {29'b0, expected_irq_enable});
+        expect_interrupts(label, FROM_MODEL, FROM_MODEL, 2);
+    endtask
+
     // ========================================================================
     // Test sequences
     // ========================================================================
@@ -1910,27 +2006,33 @@
         end
     endtask
 
-    // ERROR_STATUS must read these flags, with IRQ_STATUS.ERROR and irq set
-    // while any is set and IRQ_ENABLE holds ERROR alone
+    // ERROR_STATUS must read these flags, IRQ_STATUS the causes that follow
+    // from them, and irq the enabled ones
     task automatic expect_errors(logic [2:0] flags);
-        logic [31:0] value;
+        expect_word(REG_ERROR_STATUS, "ERROR_STATUS", {29'b0, flags});
+        expect_interrupts($sformatf("ERROR_STATUS %03b", flags), int'(flags[2]), int'(flags != 3'b000), enabled_level(flags));
+    endtask
 
-        apb_read(REG_ERROR_STATUS, value);
-        if (value[2:0] !== flags) begin
-            fail($sformatf("ERROR_STATUS reads %03b, expected %03b", value[2:0], flags));
-        end
-        apb_read(REG_IRQ_STATUS, value);
-        if (value[1] !== (flags != 3'b000) || irq !== (flags != 3'b000)) begin
-            fail($sformatf("IRQ_STATUS.ERROR reads %b and irq is %b with ERROR_STATUS %03b", value[1], irq, flags));
+    // PARITY enabled alone, beside ERROR and among undefined bits
+    task automatic enable_bits_case();
+        logic [31:0] written [5];
+
+        written = '{32'h0000_0004, 32'h0000_0006, 32'hFFFF_FFFF, 32'hFFFF_FFFB, 32'h0000_0000};
+        foreach (written[i]) begin
+            apb_write(REG_IRQ_ENABLE, written[i]);
+            expect_word(REG_IRQ_ENABLE, $sformatf("IRQ_ENABLE after %08h", written[i]), written[i] & 32'h7);
         end
+        registers_after("IRQ_ENABLE bits");
     endtask
 
     task automatic errors_sequence();
         logic [31:0] value;
         real         source_time;
         real         recon_time;
+        logic        parity;
 
         register_map_sequence();
+        enable_bits_case();
 
         // CTU_DONE raises irq and clears by writing 1
         apb_write(REG_IRQ_ENABLE, 32'h1);
@@ -1955,33 +2057,99 @@
             $display("parity error compared between %0.1f and %0.1f ns from the source framing error",
                      event_early[FLAG_PARITY][0] - source_time, event_late[FLAG_PARITY][0] - source_time);
         end
-        expect_errors({fault_count > 0, 2'b11});
-        apb_write(REG_IRQ_STATUS, 32'h2);
-        apb_read(REG_IRQ_STATUS, value);
+        parity = fault_count > 0;
+        expect_errors({parity, 2'b11});
 
-        // Clear one flag at a time, which leaves the others and irq set
+        // ERROR and PARITY are not stored, so writing them changes nothing
+        apb_write(REG_IRQ_STATUS, 32'h6);
+        expect_interrupts("ERROR and PARITY written", parity, 1, 1);
+
+        // Every flag set, under each enable of the error causes
+        apb_write(REG_IRQ_ENABLE, 32'h4);
+        expect_interrupts("framing and parity errors, PARITY enabled", parity, 1, parity);
+        apb_write(REG_IRQ_ENABLE, 32'h6);
+        expect_interrupts("framing and parity errors, ERROR and PARITY enabled", parity, 1, 1);
+        registers_after("framing and parity errors");
+
+        // Clear one flag at a time, which leaves the others set
         apb_write(REG_ERROR_STATUS, 32'h1);
         wait_copy();
-        expect_errors({fault_count > 0, 2'b10});
+        expect_errors({parity, 2'b10});
         wait_pclk(20);
-        apb_write(REG_ERROR_STATUS, 32'h2);
+        apb_write(REG_ERROR_STATUS, 32'h4);
         wait_copy();
-        expect_errors({fault_count > 0, 2'b00});
+        expect_errors(3'b010);
+
+        // A framing error raises irq through ERROR, never through PARITY
+        apb_write(REG_IRQ_ENABLE, 32'h4);
+        expect_interrupts("framing error, PARITY enabled", 0, 1, 0);
+        apb_write(REG_IRQ_ENABLE, 32'h2);
+        expect_interrupts("framing error, ERROR enabled", 0, 1, 1);
+        registers_after("framing error");
         wait_pclk(20);
-        apb_write(REG_ERROR_STATUS, 32'h4);
+        apb_write(REG_ERROR_STATUS, 32'h2);
         wait_copy();
         expect_errors(3'b000);
         wait_pclk(20);
 
-        apb_write(REG_IRQ_ENABLE, 32'h3);
+        apb_write(REG_IRQ_ENABLE, 32'h7);
+        registers_after("errors");
         service_errors = 1'b1;
         service_done   = 1'b1;
     endtask
 
+    // Framing errors with PARITY enabled alone leave irq low. The parity
+    // watch then checks that each parity error of the last two CTUs raises it.
+    task automatic framing_sequence();
+        apb_write(REG_IRQ_ENABLE, 32'h4);
+        parity_interrupt_case = fault_count > 0;
+
+        // The poller would clear the flags before they are read
+        service_errors = 1'b0;
+        wait (event_count[FLAG_SRC_FRAME] >= 1 && event_count[FLAG_RECON_FRAME] >= 1);
+        wait_flag_settled(FLAG_SRC_FRAME);
+        wait_flag_settled(FLAG_RECON_FRAME);
+        if (event_count[FLAG_PARITY] > 0) begin
+            fail("a parity error before the framing errors were read");
+        end
+        expect_errors(3'b011);
+        registers_after("framing errors, PARITY enabled");
+        apb_write(REG_ERROR_STATUS, 32'h3);
+        wait_copy();
+        service_errors = 1'b1;
+    endtask
+
+    // Parity errors with PARITY enabled alone, then ERROR alone, then both
+    task automatic config_sequence();
+        apb_write(REG_IRQ_ENABLE, 32'h4);
+        parity_interrupt_case = 1'b1;
+        wait (parity_interrupts >= 1 || ec_done);
+        registers_after("parity error, PARITY enabled");
+        apb_write(REG_IRQ_ENABLE, 32'h2);
+        wait (parity_interrupts >= 2 || ec_done);
+        registers_after("parity error, ERROR enabled");
+        apb_write(REG_IRQ_ENABLE, 32'h6);
+    endtask
+
     task automatic core_reset_sequence();
         logic [31:0] value;
 
-        apb_write(REG_IRQ_ENABLE, 32'h3);
+        // The parity error of CTU 0 with PARITY enabled alone, before the reset
+        apb_write(REG_IRQ_ENABLE, 32'h4);
+        if (fault_count > 0) begin
+            wait (event_count[FLAG_PARITY] >= 1 && event_late[FLAG_PARITY][0] < 1.0e17);
+            wait_flag_settled_at(0);
+            if (core_epoch == 0) begin
+                apb_read(REG_ERROR_STATUS, value);
+                if (value[2] !== 1'b1) begin
+                    fail($sformatf("ERROR_STATUS reads %08h before the core reset, PARITY expected", value));
+                end
+                expect_interrupts("parity error before the core reset, PARITY enabled", 1, 1, 1);
+                registers_after("parity error before the core reset");
+            end else begin
+                fail("core reset before the parity error of CTU 0 was read");
+            end
+        end
         wait (core_epoch >= 1);
         wait (rst_n === 1'b1);
         wait_pclk(1);
@@ -1993,30 +2161,61 @@
         end
         apb_read(REG_CTRL, value);
         apb_read(REG_SEARCH, value);
-        apb_read(REG_IRQ_ENABLE, value);
+        expect_word(REG_IRQ_ENABLE, "IRQ_ENABLE after the core reset", 32'h4);
         wait_copy();
         apb_read(REG_STATUS, value);
-        apb_read(REG_ERROR_STATUS, value);
-        apb_read(REG_IRQ_STATUS, value);
+        expect_word(REG_ERROR_STATUS, "ERROR_STATUS after the core reset", 32'h0);
+        expect_interrupts("after the core reset, PARITY enabled", 0, 0, 0);
         for (logic [11:0] address = REG_CTU_COUNT; address <= REG_PIXEL_COUNT; address += 4) begin
             apb_read(address, value);
         end
+        registers_after("core reset");
+
+        // Every cause enabled across the second reset
+        apb_write(REG_IRQ_ENABLE, 32'h7);
         service_errors = 1'b1;
+        wait (core_epoch >= 2 || ec_done);
+        wait (rst_n === 1'b1);
+        wait_copy();
+        registers_after("second core reset");
     endtask
 
     task automatic apb_reset_sequence();
         logic [31:0] value;
+        int          kept;
 
-        apb_write(REG_IRQ_ENABLE, 32'h3);
+        // The parity error of CTU 0 with PARITY enabled alone, before the reset
+        apb_write(REG_IRQ_ENABLE, 32'h4);
+        expect_word(REG_IRQ_ENABLE, "IRQ_ENABLE before the APB reset", 32'h4);
+        if (fault_count > 0) begin
+            wait (event_count[FLAG_PARITY] >= 1 && event_late[FLAG_PARITY][0] < 1.0e17);
+            wait_flag_settled_at(0);
+            if (apb_reset_count == 0) begin
+                expect_interrupts("parity error before the APB reset, PARITY enabled", 1, 1, 1);
+                registers_after("parity error before the APB reset");
+            end else begin
+                fail("APB reset before the parity error of CTU 0 was read");
+            end
+        end
         wait (apb_reset_count >= 1);
         wait (presetn === 1'b1 && !apb_busy);
+
+        // The enables are cleared, and the flags kept in the core read again
+        kept = fault_count > 0 ? 1 : FROM_MODEL;
         apb_read(REG_CTRL, value);
         apb_read(REG_SEARCH, value);
-        apb_read(REG_IRQ_ENABLE, value);
-        apb_read(REG_IRQ_STATUS, value);
+        expect_word(REG_IRQ_ENABLE, "IRQ_ENABLE after the APB reset", 32'h0);
+        expect_interrupts("after the APB reset", kept, kept, 0);
         apb_read(REG_ERROR_STATUS, value);
         wait_pclk(10);
-        apb_write(REG_IRQ_ENABLE, 32'h2);
+        if (fault_count > 0) begin
+            write_enables_registered(32'h4, 1'b1);
+        end else begin
+            apb_write(REG_IRQ_ENABLE, 32'h4);
+        end
+        expect_interrupts("after the APB reset, PARITY enabled", kept, kept, fault_count > 0 ? 1 : 2);
+        registers_after("APB reset");
+        apb_write(REG_IRQ_ENABLE, 32'h6);
         wait_pclk(10);
         service_errors = 1'b1;
     endtask
@@ -2048,6 +2247,10 @@
         if (parity_missed() > 0) begin
             fail($sformatf("%0d planted parity errors never read back from ERROR_STATUS.PARITY", parity_missed()));
         end
+        registers_after("end of run");
+        if (parity_interrupt_case && parity_interrupts < (test_name == "config" ? 3 : 2)) begin
+            fail($sformatf("only %0d parity errors read with their interrupt", parity_interrupts));
+        end
 
         case (test_name)
             "errors": begin
@@ -2408,8 +2611,10 @@
         end
         expected_ctrl       = CTRL_RESET;
         expected_search     = SEARCH_RESET;
-        expected_irq_enable = 2'b00;
-        previous_irq_enable = 2'b00;
+        expected_irq_enable = 3'b000;
+        previous_irq_enable = 3'b000;
+        parity_interrupt_case = 1'b0;
+        parity_interrupts   = 0;
         irq_enable_time     = 0.0;
         config_next         = 0;
         config_ready        = -1;
@@ -2484,9 +2689,11 @@
             "errors":     errors_sequence();
             "core_reset": core_reset_sequence();
             "apb_reset":  apb_reset_sequence();
+            "framing":    framing_sequence();
+            "config":     config_sequence();
             default: begin
-                // The error interrupt follows every flag through the run
-                apb_write(REG_IRQ_ENABLE, 32'h2);
+                // The error and parity interrupts follow every flag through the run
+                apb_write(REG_IRQ_ENABLE, 32'h6);
             end
         endcase
 
diff --git a/tb/hawfinch_tb_pkg.sv b/tb/hawfinch_tb_pkg.sv
index c208d0f..fe7ba9d 100644
--- a/tb/hawfinch_tb_pkg.sv
+++ b/tb/hawfinch_tb_pkg.sv
@@ -21,7 +21,8 @@
     localparam logic [11:0] REG_PALETTE_COUNT = 12'h028;
     localparam logic [11:0] REG_PIXEL_COUNT   = 12'h02C;
 
-    localparam logic [31:0] ID_VALUE          = 32'h4846_0100;
+    // Design field in bits 31 to 8, metal revision in bits 7 to 0
+    localparam logic [31:0] ID_VALUE          = {24'h48_4601, 8'h01};
     localparam logic [31:0] CTRL_RESET        = 32'h0000_0003;
     localparam logic [31:0] SEARCH_RESET      = {hf_pkg::LAZY_LIMIT_RESET,
                                                  hf_pkg::GOOD_LENGTH_RESET,
@@ -36,6 +37,12 @@
     localparam int FLAG_PARITY      = 3;
     localparam int FLAGS            = 4;
 
+    // Interrupt causes, bits of IRQ_STATUS and IRQ_ENABLE
+    localparam int IRQ_CTU_DONE     = 0;
+    localparam int IRQ_ERROR        = 1;
+    localparam int IRQ_PARITY       = 2;
+    localparam int IRQ_CAUSES       = 3;
+
     // ------------------------------------------------------------------------
     // Vector layouts
     // ------------------------------------------------------------------------
