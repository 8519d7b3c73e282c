diff --git a/rtl/sac.sv b/rtl/sac.sv
index c4f201c..03e5cb9 100644
--- a/rtl/sac.sv
+++ b/rtl/sac.sv
@@ -213,6 +213,8 @@ module sac #(
     .count_refused(count_refused),
     .count_malformed(count_malformed),
     .count_stray(count_stray),
+    .res_valid(res_valid),
+    .res_trig(res_trig),
     .weight_memory_free(weight_memory_free),
     .dense_memory_free(dense_memory_free),
     .weight_request(config_weight_request),
diff --git a/rtl/sac_config.sv b/rtl/sac_config.sv
index 914b243..2845e71 100644
--- a/rtl/sac_config.sv
+++ b/rtl/sac_config.sv
@@ -14,6 +14,8 @@ module sac_config (
   input  logic               count_refused,
   input  logic               count_malformed,
   input  logic               count_stray,
+  input  logic               res_valid,
+  input  logic [3:0]         res_trig,
   input  logic               weight_memory_free,
   input  logic               dense_memory_free,
   output logic               weight_request,
@@ -43,7 +45,7 @@ module sac_config (
   output logic signed [15:0] bias2
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h5AC0_0120;
+  localparam logic [31:0] IDENTIFICATION = 32'h5AC0_0220;
   localparam logic [35:0] SHIFT_RESET = 36'h0_7_2_6_7_7_7_7_7;
 
   typedef enum logic [1:0] {
@@ -88,6 +90,8 @@ module sac_config (
   logic [15:0]        refused_q;
   logic [15:0]        malformed_q;
   logic [15:0]        stray_q;
+  logic [3:0]         count_trigger;
+  logic [31:0]        trigger_count_q [4];
   logic [15:0]        threshold_q [4];
   logic [3:0]         shift_value_q [9];
   logic signed [7:0]  gamma_q [8];
@@ -238,6 +242,7 @@ module sac_config (
             4'h4: register_value[15:0] = refused_q;
             4'h5: register_value[15:0] = malformed_q;
             4'h6: register_value[15:0] = stray_q;
+            4'h8, 4'h9, 4'hA, 4'hB: register_value = trigger_count_q[address_q[1:0]];
             default: register_value = '0;
           endcase
         end
@@ -341,6 +346,21 @@ module sac_config (
     end
   end
 
+  // Trigger counters
+  // The count comes from the result output registers, which a core reset
+  // holds low, so nothing is counted during one.
+  assign count_trigger = res_valid ? res_trig : 4'b0000;
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < 4; k++) begin
+      if (reset || (register_write && address_q == 16'(8 + k))) begin
+        trigger_count_q[k] <= '0;
+      end else if (count_trigger[k]) begin
+        trigger_count_q[k] <= trigger_count_q[k] + 32'd1;
+      end
+    end
+  end
+
   // Thresholds
   always_ff @(posedge clk) begin
     if (reset) begin
