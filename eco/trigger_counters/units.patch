diff --git a/tests/units/sac_regport_tb.sv b/tests/units/sac_regport_tb.sv
index 2a5216d..dbf2183 100644
--- a/tests/units/sac_regport_tb.sv
+++ b/tests/units/sac_regport_tb.sv
@@ -161,6 +161,8 @@ module sac_regport_tb;
     .count_refused      (count_refused),
     .count_malformed    (count_malformed),
     .count_stray        (count_stray),
+    .res_valid          (1'b0),
+    .res_trig           (4'b0000),
     .weight_memory_free (weight_memory_free),
     .dense_memory_free  (dense_memory_free),
     .weight_request     (config_weight_request),
@@ -541,7 +543,7 @@ module sac_regport_tb;
 
   function automatic logic [31:0] model_read(logic [15:0] address);
     if (address == 16'h0000) begin
-      return 32'h5AC00120;
+      return 32'h5AC00220;
     end else if (address == 16'h0001) begin
       return {31'b0, model_enable};
     end else if (address == 16'h0002) begin
@@ -924,7 +926,7 @@ module sac_regport_tb;
 
   task automatic test_reset_values();
     $display("[regport] reset values of every register");
-    read_expect(16'h0000, 32'h5AC00120);
+    read_expect(16'h0000, 32'h5AC00220);
     read_expect(16'h0001, 32'h00000001);
     read_expect(16'h0002, 32'h00000002);
     for (int a = 3; a <= 6; a++) begin
@@ -961,7 +963,7 @@ module sac_regport_tb;
       end
     end
     write_register(16'h0000, 32'h12345678);
-    read_expect(16'h0000, 32'h5AC00120);
+    read_expect(16'h0000, 32'h5AC00220);
     write_register(16'h0001, 32'h1);
     check_outputs();
   endtask
