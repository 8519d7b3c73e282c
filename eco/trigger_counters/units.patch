diff --git a/tests/units/run_regport.py b/tests/units/run_regport.py
index 516a344..90bd999 100755
--- a/tests/units/run_regport.py
+++ b/tests/units/run_regport.py
@@ -10,6 +10,12 @@ import sys
 from pathlib import Path
 
 ROOT = Path(__file__).resolve().parents[2]
+HERE = Path(__file__).resolve().parent
+
+BENCHES = {
+    "sac_regport_tb": "[regport]",
+    "sac_trigger_counters_tb": "[counters]",
+}
 
 MODULES = {
     "sac_sync": ["sac_sync.sv"],
@@ -103,20 +109,22 @@ def synthesize(rtl, build):
 
 
 def simulate(rtl, models, build, seeds, bench):
-    sources = [str(bench)] + [str(rtl / name) for name in SOURCES] + [str(models / m) for m in MODELS]
-    objects = build / "obj"
-    step("building the testbench with Verilator")
+    tag = BENCHES[bench]
+    sources = [str(HERE / f"{bench}.sv")] + [str(rtl / name) for name in SOURCES] + [str(models / m) for m in MODELS]
+    objects = build / f"obj_{bench}"
+    step(f"building {bench} with Verilator")
     command = [
         "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
-        "--top-module", "sac_regport_tb", "-Mdir", str(objects), "-o", "sim", "-j", "4",
+        "--top-module", bench, "-Mdir", str(objects), "-o", "sim", "-j", "4",
     ] + sources
-    if run(command, build / "build.log", 1200) != 0:
-        step(f"build: FAIL (see {build / 'build.log'})")
+    log = build / f"build_{bench}.log"
+    if run(command, log, 1200) != 0:
+        step(f"build {bench}: FAIL (see {log})")
         return 1
     failures = 0
     for seed in seeds:
-        step(f"simulating seed {seed}")
-        log = build / f"sim_{seed}.log"
+        step(f"simulating {bench}, seed {seed}")
+        log = build / f"sim_{bench}_{seed}.log"
         with open(log, "w") as handle:
             process = subprocess.Popen([str(objects / "sim"), f"+seed={seed}"], stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True)
@@ -124,7 +132,7 @@ def simulate(rtl, models, build, seeds, bench):
             errors = 0
             for line in process.stdout:
                 handle.write(line)
-                if line.startswith("[regport]") or line.startswith("ERROR") or line.startswith("FIGURE"):
+                if line.startswith((tag, "ERROR", "FIGURE")):
                     print(f"  {line.rstrip()}", flush=True)
                 if line.startswith("ERROR"):
                     errors += 1
@@ -132,10 +140,10 @@ def simulate(rtl, models, build, seeds, bench):
                     verdict = line.strip()
             code = process.wait(timeout=1800)
         if code != 0 or verdict != "PASS" or errors:
-            step(f"seed {seed}: FAIL ({verdict or 'no verdict'}, exit {code})")
+            step(f"{bench} seed {seed}: FAIL ({verdict or 'no verdict'}, exit {code})")
             failures += 1
         else:
-            step(f"seed {seed}: pass")
+            step(f"{bench} seed {seed}: pass")
     return failures
 
 
@@ -145,11 +153,12 @@ def main():
     parser.add_argument("--build", type=Path, default=ROOT / "build" / "regport", help="scratch folder")
     parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
     parser.add_argument("--skip-synth", action="store_true", help="leave out the synthesis step")
+    parser.add_argument("--benches", nargs="+", choices=list(BENCHES), default=list(BENCHES),
+                        help="testbenches to simulate")
     arguments = parser.parse_args()
 
     rtl = arguments.rtl.resolve()
     models = rtl / "models"
-    bench = Path(__file__).resolve().parent / "sac_regport_tb.sv"
     build = arguments.build.resolve()
     build.mkdir(parents=True, exist_ok=True)
 
@@ -157,13 +166,15 @@ def main():
     try:
         for tool in ("verilator", "yosys"):
             step(f"using {need_tool(tool)}")
-        for path in [rtl / name for name in SOURCES] + [models / name for name in MODELS]:
+        benches = [HERE / f"{bench}.sv" for bench in arguments.benches]
+        for path in [rtl / name for name in SOURCES] + [models / name for name in MODELS] + benches:
             if not path.exists():
                 raise RuntimeError(f"missing {path}")
         failures += lint(rtl, models, build)
         if not arguments.skip_synth:
             failures += synthesize(rtl, build)
-        failures += simulate(rtl, models, build, arguments.seeds, bench)
+        for bench in arguments.benches:
+            failures += simulate(rtl, models, build, arguments.seeds, bench)
     except (RuntimeError, OSError, subprocess.SubprocessError) as error:
         step(f"cannot run: {error}")
         failures += 1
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
diff --git a/tests/units/sac_trigger_counters_tb.sv b/tests/units/sac_trigger_counters_tb.sv
new file mode 100644
index 0000000..c1538c1
--- /dev/null
+++ b/tests/units/sac_trigger_counters_tb.sv
@@ -0,0 +1,606 @@
+// Trigger counter unit testbench
+
+`timescale 1ps / 1ps
+
+module sac_trigger_counters_tb;
+
+  localparam logic [15:0] TRIG_COUNT = 16'h0008;
+  localparam logic [31:0] IDENTIFICATION = 32'h5AC0_0220;
+  localparam int OPERATIONS = 20000;
+
+  // Clock
+  logic clk = 1'b0;
+
+  always begin
+    #445;
+    clk = 1'b1;
+    #446;
+    clk = 1'b0;
+  end
+
+  // Stimulus
+  logic        reset = 1'b1;
+  logic        core_reset = 1'b1;
+  logic        request = 1'b0;
+  logic        request_write = 1'b0;
+  logic [15:0] request_address = '0;
+  logic [31:0] request_data = '0;
+  logic        drive_valid = 1'b0;
+  logic [3:0]  drive_trig = '0;
+  logic        word_on_perform = 1'b0;
+  logic        perform_valid = 1'b0;
+  logic [3:0]  perform_trig = '0;
+  logic        traffic = 1'b0;
+  logic        res_valid;
+  logic [3:0]  res_trig;
+
+  // Add a result word in the cycle in which the unit performs an access
+  // Only the unit knows that cycle, so the word follows its perform strobe.
+  assign res_valid = drive_valid | (word_on_perform & u_config.perform_register & perform_valid);
+  assign res_trig = drive_trig | ((word_on_perform & u_config.perform_register) ? perform_trig : 4'b0000);
+
+  // Unit under test
+  logic               acknowledge;
+  logic [31:0]        read_data;
+  logic               weight_request;
+  logic               weight_write;
+  logic [5:0]         weight_address;
+  logic [255:0]       weight_write_data;
+  logic               dense_request;
+  logic               dense_write;
+  logic [7:0]         dense_address;
+  logic [31:0]        dense_write_data;
+  logic               enable;
+  logic [15:0]        threshold [4];
+  logic [3:0]         shift_q;
+  logic [3:0]         shift_k;
+  logic [3:0]         shift_v;
+  logic [3:0]         shift_qk;
+  logic [3:0]         shift_av;
+  logic [3:0]         shift_ln;
+  logic [3:0]         shift_pool;
+  logic [3:0]         shift_d1;
+  logic [3:0]         shift_d2;
+  logic signed [7:0]  gamma [8];
+  logic signed [7:0]  beta [8];
+  logic signed [15:0] bias1 [16];
+  logic signed [15:0] bias2;
+
+  sac_config u_config (
+    .clk                (clk),
+    .reset              (reset),
+    .core_reset         (core_reset),
+    .request            (request),
+    .request_write      (request_write),
+    .request_address    (request_address),
+    .request_data       (request_data),
+    .acknowledge        (acknowledge),
+    .read_data          (read_data),
+    .count_event        (1'b0),
+    .count_refused      (1'b0),
+    .count_malformed    (1'b0),
+    .count_stray        (1'b0),
+    .res_valid          (res_valid),
+    .res_trig           (res_trig),
+    .weight_memory_free (1'b1),
+    .dense_memory_free  (1'b1),
+    .weight_request     (weight_request),
+    .weight_write       (weight_write),
+    .weight_address     (weight_address),
+    .weight_write_data  (weight_write_data),
+    .weight_read_data   ('0),
+    .dense_request      (dense_request),
+    .dense_write        (dense_write),
+    .dense_address      (dense_address),
+    .dense_write_data   (dense_write_data),
+    .dense_read_data    ('0),
+    .enable             (enable),
+    .threshold          (threshold),
+    .shift_q            (shift_q),
+    .shift_k            (shift_k),
+    .shift_v            (shift_v),
+    .shift_qk           (shift_qk),
+    .shift_av           (shift_av),
+    .shift_ln           (shift_ln),
+    .shift_pool         (shift_pool),
+    .shift_d1           (shift_d1),
+    .shift_d2           (shift_d2),
+    .gamma              (gamma),
+    .beta               (beta),
+    .bias1              (bias1),
+    .bias2              (bias2)
+  );
+
+  // Error reporting
+  int errors = 0;
+
+  function automatic void fail(input string message);
+    errors++;
+    $display("ERROR at %0t ps: %s", $time, message);
+    if (errors >= 20) begin
+      $display("FAIL: too many errors");
+      $fatal(1, "too many errors");
+    end
+  endfunction
+
+  // Reference counters
+  // The inputs are sampled at the falling edge and applied at the rising
+  // edge, so the reference never races the unit's own update.
+  logic [31:0] expected [4] = '{default: '0};
+  logic        sampled_reset = 1'b1;
+  logic        sampled_valid = 1'b0;
+  logic [3:0]  sampled_trig = '0;
+  logic        sampled_perform = 1'b0;
+  logic        sampled_write = 1'b0;
+  logic [15:0] sampled_address = '0;
+  logic [31:0] read_before = '0;
+  logic [31:0] read_after = '0;
+  int          cycle_checks = 0;
+  int          counts = 0;
+  int          clears_against_counts = 0;
+  int          counts_in_reset = 0;
+  int          wraps = 0;
+  int          reads_across_low_carry = 0;
+  int          reads_across_wrap = 0;
+
+  // Hold the unit's counters to the reference after every edge
+  // The reference takes the unit's value after a miss, and a miss in the
+  // cycles right after it is not reported again, so that each fault is
+  // reported once and the next report shows a new one.
+  logic [3:0] diverged = '0;
+
+  function automatic void check_counters();
+    for (int k = 0; k < 4; k++) begin
+      if (u_config.trigger_count_q[k] !== expected[k]) begin
+        if (!diverged[k]) begin
+          fail($sformatf("TRIG_COUNT[%0d] holds %08h, expected %08h", k, u_config.trigger_count_q[k], expected[k]));
+        end
+        expected[k] = u_config.trigger_count_q[k];
+        diverged[k] = 1'b1;
+      end else begin
+        diverged[k] = 1'b0;
+      end
+    end
+    cycle_checks++;
+  endfunction
+
+  always @(negedge clk) begin
+    check_counters();
+    sampled_reset = reset;
+    sampled_valid = res_valid;
+    sampled_trig = res_trig;
+    sampled_perform = u_config.perform_register;
+    sampled_write = request_write;
+    sampled_address = request_address;
+  end
+
+  always @(posedge clk) begin
+    for (int k = 0; k < 4; k++) begin
+      logic counted;
+      logic addressed;
+      counted = sampled_valid && sampled_trig[k];
+      addressed = sampled_perform && sampled_address == TRIG_COUNT + 16'(k);
+
+      // Note the value a read sees before the edge
+      if (addressed && !sampled_write) begin
+        read_before = expected[k];
+      end
+
+      // Apply reset, clear and count in that order
+      if (sampled_reset) begin
+        expected[k] = '0;
+        counts_in_reset += counted ? 1 : 0;
+      end else if (addressed && sampled_write) begin
+        expected[k] = '0;
+        clears_against_counts += counted ? 1 : 0;
+      end else if (counted) begin
+        expected[k] = expected[k] + 32'd1;
+        counts++;
+        wraps += (expected[k] == '0) ? 1 : 0;
+      end
+
+      // Note the value after the edge and whether a carry fell on the read
+      if (addressed && !sampled_write) begin
+        read_after = expected[k];
+        reads_across_low_carry += (read_before == 32'h0000FFFF && read_after == 32'h00010000) ? 1 : 0;
+        reads_across_wrap += (read_before == 32'hFFFFFFFF && read_after == 32'h00000000) ? 1 : 0;
+      end
+    end
+  end
+
+  // Preset a counter in the unit and in the reference
+  task automatic preset(input int k, input logic [31:0] value);
+    u_config.trigger_count_q[k] = value;
+    expected[k] = value;
+  endtask
+
+  // Cycle and result word helpers
+  // Every task starts and ends 100 ps after a rising edge.
+  task automatic next_cycle(input int count = 1);
+    repeat (count) begin
+      @(posedge clk);
+      #100;
+    end
+  endtask
+
+  task automatic drive_word(input logic valid, input logic [3:0] trig);
+    drive_valid = valid;
+    drive_trig = trig;
+  endtask
+
+  task automatic drive_idle();
+    drive_valid = 1'b0;
+    drive_trig = '0;
+  endtask
+
+  // Random result words while traffic is on, none during a core reset
+  always @(posedge clk) begin
+    #150;
+    if (traffic) begin
+      drive_valid = !core_reset && ($urandom % 2 == 0);
+      drive_trig = 4'($urandom);
+    end
+  end
+
+  // Register accesses
+  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
+                        output logic [31:0] value);
+    int cycles;
+    request_write = write;
+    request_address = address;
+    request_data = data;
+    request = 1'b1;
+    cycles = 0;
+    do begin
+      next_cycle();
+      cycles++;
+    end while (!acknowledge && cycles < 100);
+    if (!acknowledge) begin
+      fail($sformatf("no acknowledge for %04h", address));
+    end
+    value = read_data;
+    request = 1'b0;
+    cycles = 0;
+    do begin
+      next_cycle();
+      cycles++;
+    end while (acknowledge && cycles < 100);
+    if (acknowledge) begin
+      fail($sformatf("acknowledge of %04h stuck high", address));
+    end
+  endtask
+
+  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
+    logic [31:0] value;
+    access(1'b1, address, data, value);
+  endtask
+
+  // Read a counter and hold it to the value before or after its read cycle
+  task automatic read_counter(input int k, output logic [31:0] value);
+    access(1'b0, TRIG_COUNT + 16'(k), '0, value);
+    if (value !== read_before && value !== read_after) begin
+      fail($sformatf("read of TRIG_COUNT[%0d] returned %08h, neither %08h before nor %08h after the read cycle",
+                     k, value, read_before, read_after));
+    end
+  endtask
+
+  task automatic read_expect(input int k, input logic [31:0] value, input string what);
+    logic [31:0] seen;
+    read_counter(k, seen);
+    if (seen !== value) begin
+      fail($sformatf("%s: TRIG_COUNT[%0d] read %08h, expected %08h", what, k, seen, value));
+    end
+  endtask
+
+  // Power-up
+  task automatic power_up();
+    logic [31:0] value;
+    $display("[counters] power-up reset, ID and reset values");
+    reset = 1'b1;
+    core_reset = 1'b1;
+    next_cycle(4);
+    reset = 1'b0;
+    core_reset = 1'b0;
+    next_cycle(2);
+    access(1'b0, 16'h0000, '0, value);
+    if (value !== IDENTIFICATION) begin
+      fail($sformatf("ID read %08h, expected %08h", value, IDENTIFICATION));
+    end
+    for (int k = 0; k < 4; k++) begin
+      read_expect(k, '0, "reset value");
+    end
+  endtask
+
+  // Count condition
+  task automatic test_count_condition();
+    logic [31:0] sums [4] = '{default: '0};
+    $display("[counters] count condition, every combination of res_valid and res_trig");
+    for (int combination = 0; combination < 32; combination++) begin
+      logic       valid;
+      logic [3:0] trig;
+      int         cycles;
+      valid = combination[4];
+      trig = combination[3:0];
+      cycles = 1 + combination % 3;
+
+      // Drive the word, then an idle cycle
+      drive_word(valid, trig);
+      next_cycle(cycles);
+      drive_idle();
+      next_cycle();
+      for (int k = 0; k < 4; k++) begin
+        sums[k] += (valid && trig[k]) ? 32'(cycles) : 32'd0;
+      end
+    end
+    for (int k = 0; k < 4; k++) begin
+      read_expect(k, sums[k], "count condition");
+    end
+  endtask
+
+  // Clear by a write
+  task automatic test_clear();
+    logic [31:0] data [6];
+    logic [15:0] others [10] = '{16'h0003, 16'h0007, 16'h000C, 16'h0018, 16'h0048, 16'h0088, 16'h0408,
+                                 16'h8008, 16'h1008, 16'h2008};
+    data = '{32'h00000000, 32'hFFFFFFFF, 32'h00000001, 32'h80000000, 32'hA5A5A5A5, $urandom};
+    $display("[counters] clear by a write of any data, and no clear from other addresses");
+    for (int k = 0; k < 4; k++) begin
+      foreach (data[d]) begin
+        for (int j = 0; j < 4; j++) begin
+          preset(j, 32'h1234_5670 + 32'h1000_0000 * j + 32'(d));
+        end
+        write_register(TRIG_COUNT + 16'(k), data[d]);
+        for (int j = 0; j < 4; j++) begin
+          read_expect(j, (j == k) ? 32'h0 : 32'h1234_5670 + 32'h1000_0000 * j + 32'(d),
+                      $sformatf("write of %08h to TRIG_COUNT[%0d]", data[d], k));
+        end
+      end
+    end
+
+    // Write the neighbours and aliases of the counters
+    for (int j = 0; j < 4; j++) begin
+      preset(j, 32'hC0DE_0000 + 32'(j));
+    end
+    foreach (others[a]) begin
+      write_register(others[a], 32'hFFFFFFFF);
+    end
+    for (int j = 0; j < 4; j++) begin
+      read_expect(j, 32'hC0DE_0000 + 32'(j), "writes to other addresses");
+    end
+  endtask
+
+  // Clear against count
+  task automatic test_clear_against_count();
+    logic [31:0] value;
+    $display("[counters] clear and count in the same cycle");
+    for (int k = 0; k < 4; k++) begin
+      // Meet the clear with a word that counts on every counter
+      for (int j = 0; j < 4; j++) begin
+        preset(j, 32'd100);
+      end
+      word_on_perform = 1'b1;
+      perform_valid = 1'b1;
+      perform_trig = 4'b1111;
+      write_register(TRIG_COUNT + 16'(k), $urandom);
+      word_on_perform = 1'b0;
+      for (int j = 0; j < 4; j++) begin
+        read_expect(j, (j == k) ? 32'd0 : 32'd101, $sformatf("word in the cycle of the clear of TRIG_COUNT[%0d]", k));
+      end
+
+      // Meet the clear with trigger bits but no valid
+      for (int j = 0; j < 4; j++) begin
+        preset(j, 32'd100);
+      end
+      perform_valid = 1'b0;
+      word_on_perform = 1'b1;
+      write_register(TRIG_COUNT + 16'(k), $urandom);
+      word_on_perform = 1'b0;
+      for (int j = 0; j < 4; j++) begin
+        read_expect(j, (j == k) ? 32'd0 : 32'd100, $sformatf("trigger bits without res_valid in the cycle of the clear of TRIG_COUNT[%0d]", k));
+      end
+
+      // Clear while the counter counts in every cycle
+      preset(k, 32'h0000_1000);
+      drive_word(1'b1, 4'b0001 << k);
+      write_register(TRIG_COUNT + 16'(k), $urandom);
+      read_counter(k, value);
+      drive_idle();
+      next_cycle();
+      if (value > 32'd16) begin
+        fail($sformatf("clear under counting: TRIG_COUNT[%0d] read %08h, more words than cycles since the clear", k, value));
+      end
+    end
+  endtask
+
+  // Resets
+  task automatic test_resets();
+    logic [31:0] value;
+    $display("[counters] register port reset with result words at the outputs");
+    for (int k = 0; k < 4; k++) begin
+      preset(k, 32'hDEAD_0000 + 32'(k));
+    end
+    drive_word(1'b1, 4'b1111);
+    next_cycle();
+    reset = 1'b1;
+    next_cycle(3);
+    reset = 1'b0;
+    drive_idle();
+    next_cycle();
+    for (int k = 0; k < 4; k++) begin
+      read_expect(k, '0, "register port reset");
+    end
+
+    // Count the first word after the reset
+    drive_word(1'b1, 4'b1111);
+    next_cycle();
+    drive_idle();
+    next_cycle();
+    for (int k = 0; k < 4; k++) begin
+      read_expect(k, 32'd1, "first word after the register port reset");
+    end
+
+    $display("[counters] core reset alone, with a read waiting across it");
+    for (int k = 0; k < 4; k++) begin
+      preset(k, 32'hBEEF_0000 + 32'(k));
+    end
+    core_reset = 1'b1;
+    next_cycle(6);
+
+    // Raise a read during the core reset, which waits for its end
+    fork
+      begin
+        next_cycle(8);
+        core_reset = 1'b0;
+      end
+      read_counter(2, value);
+    join
+    if (value !== 32'hBEEF_0002) begin
+      fail($sformatf("read across a core reset returned %08h, expected BEEF0002", value));
+    end
+    for (int k = 0; k < 4; k++) begin
+      read_expect(k, 32'hBEEF_0000 + 32'(k), "after the core reset");
+    end
+  endtask
+
+  // Wrap
+  task automatic test_wrap();
+    $display("[counters] wrap from FFFFFFFF to 0");
+    for (int k = 0; k < 4; k++) begin
+      preset(k, 32'hFFFFFFFF);
+      drive_word(1'b1, 4'b0001 << k);
+      next_cycle();
+      drive_idle();
+      next_cycle();
+      read_expect(k, 32'h00000000, "one count from FFFFFFFF");
+
+      preset(k, 32'hFFFFFFFE);
+      drive_word(1'b1, 4'b0001 << k);
+      next_cycle(3);
+      drive_idle();
+      next_cycle();
+      read_expect(k, 32'h00000001, "three counts from FFFFFFFE");
+    end
+  endtask
+
+  // Whole reads across a carry
+  // Each boundary is met at eight offsets from the read, so that one of
+  // them puts the carry in the read cycle, whatever the unit's latency.
+  task automatic test_read_carry();
+    logic [31:0] boundaries [4] = '{32'h0000FFFF, 32'hFFFFFFFF, 32'h00FFFFFF, 32'h000000FF};
+    logic [31:0] value;
+    $display("[counters] reads across the carry out of the low 16 bits and across the wrap");
+    foreach (boundaries[b]) begin
+      for (int offset = 0; offset < 8; offset++) begin
+        for (int k = 0; k < 4; k++) begin
+          preset(k, boundaries[b] - 32'(offset));
+        end
+        drive_word(1'b1, 4'b1111);
+        read_counter(offset % 4, value);
+        drive_idle();
+        next_cycle();
+      end
+    end
+    if (reads_across_low_carry == 0 || reads_across_wrap == 0) begin
+      fail($sformatf("carry in the read cycle %0d times at bit 16 and %0d times at the wrap",
+                     reads_across_low_carry, reads_across_wrap));
+    end
+  endtask
+
+  // Random traffic
+  task automatic test_random();
+    logic [31:0] value;
+    logic [15:0] others [6] = '{16'h0000, 16'h0003, 16'h0007, 16'h000C, 16'h0010, 16'h2008};
+    $display("[counters] %0d random accesses, presets and resets under random result words", OPERATIONS);
+    traffic = 1'b1;
+    for (int i = 0; i < OPERATIONS; i++) begin
+      int choice;
+      int k;
+      choice = $urandom % 100;
+      k = $urandom % 4;
+      if (choice < 40) begin
+        read_counter(k, value);
+      end else if (choice < 60) begin
+        write_register(TRIG_COUNT + 16'(k), $urandom);
+      end else if (choice < 70) begin
+        write_register(others[$urandom % 6], $urandom);
+      end else if (choice < 80) begin
+        preset(k, (($urandom % 2) ? 32'h0000FFFF : 32'hFFFFFFFF) - 32'($urandom % 6));
+      end else if (choice < 85) begin
+        reset = 1'b1;
+        next_cycle(1 + $urandom % 4);
+        reset = 1'b0;
+      end else if (choice < 90) begin
+        int length;
+        length = 1 + $urandom % 6;
+        core_reset = 1'b1;
+        if ($urandom % 2) begin
+          fork
+            begin
+              next_cycle(length);
+              core_reset = 1'b0;
+            end
+            read_counter(k, value);
+          join
+        end else begin
+          next_cycle(length);
+          core_reset = 1'b0;
+        end
+      end else begin
+        next_cycle(1 + $urandom % 10);
+      end
+    end
+    traffic = 1'b0;
+    drive_idle();
+    next_cycle();
+    for (int k = 0; k < 4; k++) begin
+      read_expect(k, expected[k], "after the random traffic");
+    end
+  endtask
+
+  // Main sequence
+  initial begin
+    int seed;
+    if ($value$plusargs("seed=%d", seed)) begin
+      void'($urandom(seed));
+      $display("[counters] seed %0d", seed);
+    end
+    #100;
+    power_up();
+    test_count_condition();
+    test_clear();
+    test_clear_against_count();
+    test_resets();
+    test_wrap();
+    test_read_carry();
+    test_random();
+    next_cycle(2);
+
+    // Require every rule to have been met
+    if (clears_against_counts == 0 || counts_in_reset == 0 || wraps == 0) begin
+      fail($sformatf("clear against count %0d, count in reset %0d, wraps %0d", clears_against_counts, counts_in_reset, wraps));
+    end
+    $display("FIGURE counter_cycles_checked %0d", cycle_checks);
+    $display("FIGURE counts %0d", counts);
+    $display("FIGURE clears_in_the_cycle_of_a_count %0d", clears_against_counts);
+    $display("FIGURE counts_during_register_port_reset %0d", counts_in_reset);
+    $display("FIGURE wraps %0d", wraps);
+    $display("FIGURE reads_across_bit_16_carry %0d", reads_across_low_carry);
+    $display("FIGURE reads_across_wrap %0d", reads_across_wrap);
+    if (errors == 0) begin
+      $display("PASS");
+      $finish;
+    end else begin
+      $display("FAIL: %0d errors", errors);
+      $fatal(1, "%0d errors", errors);
+    end
+  end
+
+  // Time-out
+  initial begin
+    #200_000_000;
+    fail("time-out");
+    $display("FAIL: time-out");
+    $fatal(1, "time-out");
+  end
+
+endmodule
