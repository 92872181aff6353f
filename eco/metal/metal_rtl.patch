diff -ruN a/rtl/hf_regs.sv b/rtl/hf_regs.sv
--- a/rtl/hf_regs.sv
+++ b/rtl/hf_regs.sv
@@ -62,7 +62,8 @@
     localparam logic [9:0] PALETTE_COUNT_INDEX = 10'h00A;
     localparam logic [9:0] PIXEL_COUNT_INDEX   = 10'h00B;
 
-    localparam logic [31:0] DESIGN_ID = 32'h4846_0100;
+    // Design field 0x484601 in bits 31 to 8, metal revision in bits 7 to 0
+    localparam logic [31:0] DESIGN_ID = 32'h4846_0101;
 
     logic [9:0] register_index;
     logic       transfer_done;
@@ -82,7 +83,7 @@
     logic [7:0] nice_length;
     logic [7:0] good_length;
     logic [7:0] lazy_limit;
-    logic [1:0] irq_enable;
+    logic [2:0] irq_enable;
 
     always_ff @(posedge pclk) begin
         if (apb_hold) begin
@@ -110,9 +111,9 @@
 
     always_ff @(posedge pclk) begin
         if (apb_hold) begin
-            irq_enable <= 2'b00;
+            irq_enable <= 3'b000;
         end else if (write_strobe && register_index == IRQ_ENABLE_INDEX) begin
-            irq_enable <= apb_pwdata[1:0];
+            irq_enable <= apb_pwdata[2:0];
         end
     end
 
@@ -204,6 +205,7 @@
 
     logic ctu_done_status;
     logic error_status;
+    logic parity_status;
 
     // Cleared by the reset itself, to avoid losing a completion in the hold
     always_ff @(posedge pclk) begin
@@ -218,12 +220,16 @@
 
     assign error_status = error_flags != 3'b000;
 
+    // Not stored: reads the parity flag of ERROR_STATUS, like error_status
+    assign parity_status = error_flags[2];
+
     // Cleared from the reset itself, because the enables follow a cycle later
     always_ff @(posedge pclk) begin
         if (apb_reset || apb_hold) begin
             irq <= 1'b0;
         end else begin
-            irq <= (ctu_done_status && irq_enable[0]) || (error_status && irq_enable[1]);
+            irq <= (ctu_done_status && irq_enable[0]) || (error_status && irq_enable[1])
+                || (parity_status && irq_enable[2]);
         end
     end
 
@@ -243,8 +249,8 @@
             SEARCH_INDEX:        read_value = {lazy_limit, good_length, nice_length, 3'h0, chain_depth};
             STATUS_INDEX:        read_value = copy_usable ? {26'h0, status_flags} : 32'h0;
             ERROR_STATUS_INDEX:  read_value = {29'h0, error_flags};
-            IRQ_STATUS_INDEX:    read_value = {30'h0, error_status, ctu_done_status};
-            IRQ_ENABLE_INDEX:    read_value = {30'h0, irq_enable};
+            IRQ_STATUS_INDEX:    read_value = {29'h0, parity_status, error_status, ctu_done_status};
+            IRQ_ENABLE_INDEX:    read_value = {29'h0, irq_enable};
             CTU_COUNT_INDEX:     read_value = copy_usable ? status_ctu_count : 32'h0;
             CTU_CYCLES_INDEX:    read_value = copy_usable ? status_ctu_cycles : 32'h0;
             STRING_COUNT_INDEX:  read_value = copy_usable ? {19'h0, status_string_count} : 32'h0;
