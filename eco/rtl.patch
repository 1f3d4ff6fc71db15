--- a/rtl/dfr_link.sv
+++ b/rtl/dfr_link.sv
@@ -131,6 +131,7 @@
     // ------------------------------------------------------------------------
 
     logic [6:0]  am_age_limit;
+    logic        correction_limit;
 
     logic        block_valid;
     logic [63:0] block_data;
@@ -225,6 +226,7 @@
         .block_index    (block_index),
         .block_slot     (block_slot),
         .decoder_abort  (deskew_restart),
+        .correction_limit (correction_limit),
         .error_valid    (error_valid),
         .error_slot     (error_slot),
         .error_position (error_position),
@@ -327,7 +329,8 @@
         .lane1_header_error (lane1_header_error),
         .marker_error       (marker_error),
         .frame_sent         (frame_valid && frame_ready),
-        .am_age_limit       (am_age_limit)
+        .am_age_limit       (am_age_limit),
+        .correction_limit   (correction_limit)
     );
 
     // ------------------------------------------------------------------------
--- a/rtl/dfr_link_regs.sv
+++ b/rtl/dfr_link_regs.sv
@@ -34,7 +34,8 @@
     input  logic        marker_error,
     input  logic        frame_sent,
 
-    output logic [6:0]  am_age_limit
+    output logic [6:0]  am_age_limit,
+    output logic        correction_limit
 );
 
     localparam logic [3:0] LINK_STATUS   = 4'd0;
@@ -88,6 +89,14 @@
         end
     end
 
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            correction_limit <= 1'b0;
+        end else if (config_write) begin
+            correction_limit <= request_data[7];
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Event counters
     // ------------------------------------------------------------------------
@@ -157,7 +166,7 @@
             read_word = status_word;
         end
         if (request_address == LINK_CONFIG) begin
-            read_word = {25'd0, am_age_limit};
+            read_word = {24'd0, correction_limit, am_age_limit};
         end
         for (int i = 0; i < COUNTERS; i++) begin
             if (request_address == 4'(FIRST_COUNTER + i)) begin
--- a/rtl/dfr_rs_chien.sv
+++ b/rtl/dfr_rs_chien.sv
@@ -17,6 +17,7 @@
     input  logic [3:0]  result_length,
     input  logic        result_fail,
     input  logic [2:0]  result_slot,
+    input  logic        correction_limit,
 
     output logic        issue_valid,
     output logic [7:0]  issue_position,
@@ -70,6 +71,7 @@
     logic         advance;
     logic [3:0]   found_next;
     logic [3:0]   select_index;
+    logic         limit_fail;
 
     // ------------------------------------------------------------------------
     // Evaluation of P positions
@@ -269,11 +271,17 @@
     // Codeword state
     // ------------------------------------------------------------------------
 
+    // With the correction limit set, a locator of degree eight is taken as
+    // uncorrectable. The limit and the degree are read only in the
+    // result_valid cycle, since length still holds the previous codeword's
+    // degree then and result_length is not the result in other cycles.
+    assign limit_fail = correction_limit & (result_length == 4'd8);
+
     always_ff @(posedge clk) begin
         if (result_valid) begin
             found  <= 4'd0;
             length <= result_length;
-            fail   <= result_fail;
+            fail   <= result_fail | limit_fail;
             slot   <= result_slot;
         end else if (hold_valid) begin
             found <= found_next;
--- a/rtl/dfr_rs_decoder.sv
+++ b/rtl/dfr_rs_decoder.sv
@@ -14,6 +14,7 @@
     input  logic [4:0]  block_index,
     input  logic [2:0]  block_slot,
     input  logic        decoder_abort,
+    input  logic        correction_limit,
 
     output logic        error_valid,
     output logic [2:0]  error_slot,
@@ -93,6 +94,7 @@
         .result_length   (result_length),
         .result_fail     (result_fail),
         .result_slot     (result_slot),
+        .correction_limit (correction_limit),
         .issue_valid     (issue_valid),
         .issue_position  (issue_position),
         .issue_odd       (issue_odd),
