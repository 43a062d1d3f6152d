diff --git a/rtl/kgen_apb_regs.sv b/rtl/kgen_apb_regs.sv
index c485427..75b71a3 100644
--- a/rtl/kgen_apb_regs.sv
+++ b/rtl/kgen_apb_regs.sv
@@ -34,7 +34,9 @@ module kgen_apb_regs (
     input  logic                reg_error
 );
 
-    localparam logic [31:0] KGEN_ID = 32'h4B47_0100;
+    // The low byte is the layout revision: 0x01 has the refused bit in
+    // TWR_STATUS.
+    localparam logic [31:0] KGEN_ID = 32'h4B47_0101;
 
     localparam logic [5:0] WORD_ID      = 6'h00;
     localparam logic [5:0] WORD_STATUS  = 6'h01;
@@ -54,6 +56,7 @@ module kgen_apb_regs (
     logic             pslverr;
     logic [3:0][31:0] data_words;
     logic             busy;
+    logic             refused;
     logic             released;
     logic [15:0]      completed_count;
 
@@ -75,6 +78,7 @@ module kgen_apb_regs (
     logic [31:0]      answer_data;
     logic             commit;
     logic             command_write;
+    logic             refused_write;
     logic             launch_waiting;
 
     // ------------------------------------------------------------------------
@@ -96,7 +100,7 @@ module kgen_apb_regs (
         if (select_id)
             listed_value = KGEN_ID;
         if (select_status)
-            listed_value = {completed_count, 15'h0, busy};
+            listed_value = {completed_count, 14'h0, refused, busy};
         if (select_command)
             listed_value = {16'h0, staged_index, 5'h0, staged_table};
         if (select_data)
@@ -181,6 +185,10 @@ module kgen_apb_regs (
     assign commit        = apb_psel & apb_penable & pready & apb_pwrite & ~pslverr;
     assign command_write = commit & select_command;
 
+    // A staged or command write refused with PSLVERR. On these addresses
+    // the error can only come from busy.
+    assign refused_write = apb_psel & apb_penable & pready & apb_pwrite & pslverr & writable;
+
     always_ff @(posedge pclk) begin
         if (!reset_n) begin
             staged_table <= 3'h0;
@@ -198,6 +206,21 @@ module kgen_apb_regs (
 
     assign staged_data = data_words;
 
+    // ------------------------------------------------------------------------
+    // Refused write
+    // ------------------------------------------------------------------------
+
+    // Set by a write refused while busy and cleared by the next accepted
+    // command; one transfer never does both.
+    always_ff @(posedge pclk) begin
+        if (!reset_n)
+            refused <= 1'b0;
+        else if (refused_write)
+            refused <= 1'b1;
+        else if (command_write)
+            refused <= 1'b0;
+    end
+
     // ------------------------------------------------------------------------
     // Handshake and status
     // ------------------------------------------------------------------------
