--- a/rtl/jd_registers.sv
+++ b/rtl/jd_registers.sv
@@ -51,7 +51,7 @@
   localparam logic [3:0]  PAGE_CHIPS   = 4'h1;
   localparam logic [3:0]  PAGE_USER    = 4'h2;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4A44_0100;
+  localparam logic [31:0] ID_VALUE     = 32'h4A44_0101;
 
   localparam int FLAG_TAG_ERR      = 0;
   localparam int FLAG_CHE_BUSY     = 1;
@@ -213,6 +213,21 @@
   end
 
   // ==========================================================================
+  // Completed slots
+  // ==========================================================================
+
+  // Counts with the load of CYCLES, modulo four. Only rst_n clears it.
+  logic [1:0] slots_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slots_q <= '0;
+    end else if (slot_done) begin
+      slots_q <= slots_q + 2'd1;
+    end
+  end
+
+  // ==========================================================================
   // Read
   // ==========================================================================
 
@@ -227,7 +242,7 @@
       ADDR_SIGMA2:  read_value[14:0] = sigma2_q;
       ADDR_CODE_EN: read_value[15:0] = code_en_q;
       ADDR_SCALE:   read_value = {11'b0, s_z_q, 3'b0, s_y_q, 3'b0, s_t_q};
-      ADDR_STATUS:  read_value[3:0] = {status_stage, status_field, status_busy};
+      ADDR_STATUS:  read_value[5:0] = {slots_q, status_stage, status_field, status_busy};
       ADDR_FLAGS:   read_value[5:0] = flags_q;
       ADDR_CYCLES:  read_value = cycles_q;
       default: begin
