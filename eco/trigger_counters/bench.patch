diff --git a/design.json b/design.json
index 00bd986..849e77b 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,9 @@
       "+test=reg_reset",
       "+test=thresholds",
       "+test=saturation",
-      "+test=defaults"
+      "+test=defaults",
+      "+test=trigger_clear",
+      "+test=trigger_traffic"
     ],
     "timescale": "1ns/100fs"
   },
diff --git a/model/generate_cases.py b/model/generate_cases.py
index d77b8f1..1899369 100755
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -8,7 +8,7 @@ from dataclasses import dataclass, replace
 from pathlib import Path
 
 from sac_model import (
-    ADDRESSES, CLASSES, CONFIGURATION, ELEMENTS, FEATURES, HIDDEN, IDLE, INTERVAL, LATENCY, MATRICES, POINTS,
+    ADDRESSES, CLASSES, CONFIGURATION, COUNTERS, ELEMENTS, FEATURES, HIDDEN, IDLE, INTERVAL, LATENCY, MATRICES, POINTS,
     SHIFTS, SLOTS, Macro, SaturationLog, Word, dense_writes, evaluate, signed_byte, weight_writes,
 )
 
@@ -262,8 +262,9 @@ def framing():
     for label, result in zip(labels, outcome.results):
         print(f"  {label}: error {result.error}, score {result.score}, trig {result.trig:04b}")
     expected = {"EVENTS": len(events), "REFUSED": 2, "MALFORMED": 7, "STRAY": 0}
-    if outcome.counters != expected:
-        raise GenerationError(f"counters {outcome.counters}, expected {expected}")
+    framed = {name: outcome.counters[name] for name in expected}
+    if framed != expected:
+        raise GenerationError(f"counters {framed}, expected {expected}")
     return Case("framing", writes, events)
 
 
@@ -448,6 +449,17 @@ def stuck_bit_shows(case, name, bit, stuck):
     return False
 
 
+def check_trigger_counts(outcome):
+    """Hold each trigger-rate counter to the result words that carry its bit."""
+    for k in range(4):
+        fired = sum(1 for result in outcome.results if result.trig >> k & 1)
+        if outcome.counters[f"TRIG_COUNT[{k}]"] != fired:
+            raise GenerationError(f"TRIG_COUNT[{k}] is {outcome.counters[f'TRIG_COUNT[{k}]']}, "
+                                  f"{fired} results fire bit {k}")
+        if any(result.error and result.trig for result in outcome.results):
+            raise GenerationError("a malformed event fires a trigger bit")
+
+
 # Output files
 
 def hex_lines(values, digits):
@@ -479,6 +491,7 @@ def emit(case, outcome, default_outcome, folder, check):
         "registers.hex": hex_lines([(address << 32) | data for address, data in case.writes], 12),
         "events.hex": hex_lines([word_value(word) for words in case.events for word in words], 20),
         "results.hex": hex_lines([result_word(result) for result in outcome.results], 9),
+        "counters.hex": hex_lines([(address << 32) | outcome.counters[name] for address, name in COUNTERS.items()], 12),
     }
     if default_outcome is not None:
         files["results_default.hex"] = hex_lines([result_word(result) for result in default_outcome.results], 9)
@@ -528,6 +541,9 @@ def main():
             for case in cases:
                 outcome = simulate(case.writes, case.events, log=SaturationLog())
                 default_outcome = simulate(case.writes, case.events, defaults=True) if case.defaults else None
+                check_trigger_counts(outcome)
+                if default_outcome is not None:
+                    check_trigger_counts(default_outcome)
                 outcomes.append((outcome, default_outcome))
         except GenerationError as error:
             print(f"FAIL case {build.__name__}: {error}")
diff --git a/tb/sac_tb.sv b/tb/sac_tb.sv
index a9f1705..7c43788 100644
--- a/tb/sac_tb.sv
+++ b/tb/sac_tb.sv
@@ -105,6 +105,7 @@ module sac_tb;
   // Clocks
   real period_ns = 0.891;
   string test_name = "workload";
+  string cases_folder = "tests/cases/";
   real watchdog_us = 400.0;
 
   function automatic real period_from_plusargs();
@@ -154,6 +155,8 @@ module sac_tb;
   word_t case_words [0:MAX_EVENTS * 16];
   result_t case_results [0:MAX_EVENTS];
   result_t case_defaults [0:MAX_EVENTS];
+  logic [47:0] case_counters [0:15];
+  int case_counter_count = 0;
   int case_register_count = 0;
   int case_event_count = 0;
   bit case_has_defaults = 1'b0;
@@ -167,12 +170,14 @@ module sac_tb;
     int handle;
     int words;
     int results;
-    folder = {"tests/cases/", name, "/"};
+    folder = {cases_folder, name, "/"};
     foreach (case_registers[i]) case_registers[i] = '1;
     foreach (case_words[i]) case_words[i] = '1;
     foreach (case_results[i]) case_results[i] = '1;
     foreach (case_defaults[i]) case_defaults[i] = '1;
+    foreach (case_counters[i]) case_counters[i] = '1;
     $readmemh({folder, "registers.hex"}, case_registers);
+    $readmemh({folder, "counters.hex"}, case_counters);
     $readmemh({folder, "events.hex"}, case_words);
     $readmemh({folder, "results.hex"}, case_results);
     handle = $fopen({folder, "results_default.hex"}, "r");
@@ -190,9 +195,12 @@ module sac_tb;
     results = 0;
     while (results < MAX_EVENTS && case_results[results] !== '1) results++;
     case_event_count = words / 16;
+    case_counter_count = 0;
+    while (case_counter_count < 16 && case_counters[case_counter_count] !== '1) case_counter_count++;
     case_name = name;
     if (case_register_count == 0 || words == 0 || words % 16 != 0 || results != case_event_count)
       fail($sformatf("case %s: %0d register writes, %0d event lines and %0d results do not fit together", name, case_register_count, words, results));
+    if (case_counter_count != 8) fail($sformatf("case %s: counters.hex holds %0d counters, expected 8", name, case_counter_count));
 
     // Fill the reference tables
     foreach (table_known[t, i]) table_known[t][i] = 1'b0;
@@ -206,10 +214,24 @@ module sac_tb;
       if (case_words[16 * i][78:76] != 3'b110 && case_words[16 * i][78:76] != 3'b111)
         fail($sformatf("case %s event %0d: its first line is no start word", name, i));
     end
-    if (case_has_defaults) note($sformatf("case %s loaded: %0d register writes, %0d events, results at reset values too", name, case_register_count, case_event_count));
-    else note($sformatf("case %s loaded: %0d register writes, %0d events", name, case_register_count, case_event_count));
+    for (int k = 0; k < 4; k++) begin
+      int fired;
+      fired = 0;
+      for (int i = 0; i < case_event_count; i++) if (case_results[i][k]) fired++;
+      if (model_counter(ADDR_TRIG_COUNT + 16'(k)) != 32'(fired))
+        fail($sformatf("case %s: counters.hex gives TRIG_COUNT[%0d] %0d, results.hex fires bit %0d on %0d events", name, k,
+                       model_counter(ADDR_TRIG_COUNT + 16'(k)), k, fired));
+    end
+    if (case_has_defaults) note($sformatf("case %s loaded from %s: %0d register writes, %0d events, results at reset values too", name, folder, case_register_count, case_event_count));
+    else note($sformatf("case %s loaded from %s: %0d register writes, %0d events", name, folder, case_register_count, case_event_count));
   endtask
 
+  function automatic logic [31:0] model_counter(input logic [15:0] address);
+    for (int i = 0; i < case_counter_count; i++) if (case_counters[i][47:32] == address) return case_counters[i][31:0];
+    fail($sformatf("case %s: counters.hex has no %s", case_name, register_name(address)));
+    return 32'h0;
+  endfunction
+
   function automatic int objects_of(input int index);
     int count = 0;
     for (int line = 0; line < 16; line++) if (case_words[16 * index + line][78]) count++;
@@ -292,6 +314,14 @@ module sac_tb;
   int count_stray = 0;
   bit enable_mirror = 1'b1;
 
+  // A trigger count is known to lie from count_trig to count_trig + trig_slack.
+  // trig_seen counts every word that the counter may have taken and is never
+  // cleared; trig_mark holds it at the last request, so a clear can be placed.
+  longint count_trig [4] = '{0, 0, 0, 0};
+  longint trig_slack [4] = '{0, 0, 0, 0};
+  longint trig_seen [4] = '{0, 0, 0, 0};
+  longint trig_mark [4] = '{0, 0, 0, 0};
+
   function automatic void mirror_reset();
     for (int a = 0; a < 128; a++) config_mirror[a] = reset_value(16'(a));
     status_mirror = STATUS_REG_RESET;
@@ -299,9 +329,17 @@ module sac_tb;
     count_refused = 0;
     count_malformed = 0;
     count_stray = 0;
+    for (int k = 0; k < 4; k++) begin
+      count_trig[k] = 0;
+      trig_slack[k] = 0;
+    end
     enable_mirror = 1'b1;
   endfunction
 
+  function automatic void mark_request();
+    for (int k = 0; k < 4; k++) trig_mark[k] = trig_seen[k];
+  endfunction
+
   function automatic int saturate(input int value);
     return value > 16'hFFFF ? 16'hFFFF : value;
   endfunction
@@ -314,6 +352,10 @@ module sac_tb;
     if (address == ADDR_REFUSED) return 32'(count_refused);
     if (address == ADDR_MALFORMED) return 32'(count_malformed);
     if (address == ADDR_STRAY) return 32'(count_stray);
+    if (is_trig_count(address)) begin
+      known = trig_slack[address[1:0]] == 0;
+      return 32'(count_trig[address[1:0]]);
+    end
     if (is_config(address)) return config_mirror[address[6:0]];
     if (is_weight(address)) begin
       known = weight_known[address[8:0]];
@@ -424,9 +466,20 @@ module sac_tb;
     if (rst_reg_n === 1'b1) status_mirror |= STATUS_CORE_RESET;
   endfunction
 
+  // Register side on clk_core, two edges behind rst_reg_n like the core
+  bit reg_pin_1 = 1'b0;
+  bit reg_pin_2 = 1'b0;
+  bit reg_doubt_1 = 1'b0;
+  bit reg_doubt_2 = 1'b0;
+  realtime reg_pin_change = -1.0;
+  realtime edge_time = 0.0;
+
+  always @(rst_reg_n) reg_pin_change = $realtime;
+
   // Take the capture into and out of reset two edges after the pin, as its synchronizer does
   always @(posedge clk_core) begin
     cycle = cycle + 1;
+    edge_time = $realtime;
     if (!core_pin_2) begin
       if (core_running) core_reset_seen();
       core_running = 1'b0;
@@ -436,8 +489,15 @@ module sac_tb;
     end
     core_pin_2 = core_pin_1;
     core_pin_1 = rst_core_n === 1'b1;
+    reg_pin_2 = reg_pin_1;
+    reg_doubt_2 = reg_doubt_1;
+    reg_pin_1 = rst_reg_n === 1'b1;
+    reg_doubt_1 = reg_pin_change == $realtime;
   end
 
+  // A pin that moved in the same time step as the edge leaves its sample open
+  always @(negedge clk_core) if (reg_pin_change == edge_time) reg_doubt_1 = 1'b1;
+
   // Result checks
   bit result_watch = 1'b0;
 
@@ -556,6 +616,17 @@ module sac_tb;
     latency_seen = 1'b1;
   endfunction
 
+  // Count the trigger bits of a word at the outputs, unless the register side is in reset at its edge
+  function automatic void count_triggers(input logic [3:0] bits);
+    for (int k = 0; k < 4; k++) begin
+      if (bits[k] && (reg_pin_2 || reg_doubt_2)) begin
+        trig_seen[k]++;
+        if (reg_doubt_2) trig_slack[k]++;
+        else count_trig[k] = (count_trig[k] + 1) % 64'h1_0000_0000;
+      end
+    end
+  endfunction
+
   function automatic void check_result_port();
     longint taken;
     result_t got;
@@ -563,6 +634,7 @@ module sac_tb;
     string reference;
     taken = cycle + 1;
     got = {res_error, res_tag, res_score, res_trig};
+    if (res_valid === 1'b1) count_triggers(res_trig);
     while (pending.size() > 0 && pending[0].due < taken) begin
       if (!pending[0].optional) begin
         fail($sformatf("%s: no result at edge %0d", label_of(pending[0]), pending[0].due));
@@ -720,6 +792,7 @@ module sac_tb;
     reg_wdata = write ? data : 32'h0;
     @(negedge clk_reg);
     reg_req = 1'b1;
+    mark_request();
   endtask
 
   // Count clk_reg edges up to the first that sees the acknowledge high
@@ -757,19 +830,42 @@ module sac_tb;
     if (waited > ACK_FALL_LIMIT) fail($sformatf("reg_ack for %s fell after %0d clk_reg cycles, bound %0d", what, waited, ACK_FALL_LIMIT));
   endfunction
 
+  // Whole accesses run in one process
+  // The simulator copies a task into every place that calls it, so the
+  // handshake of the hundreds of reads and writes is kept out of them.
+  bit job_write = 1'b0;
+  logic [15:0] job_address = '0;
+  logic [31:0] job_data = '0;
+  logic [31:0] job_read = '0;
+  event job_go;
+  event job_done;
+
   task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
+    job_write = write;
+    job_address = address;
+    job_data = data;
+    -> job_go;
+    @(job_done);
+    read_data = job_read;
+  endtask
+
+  initial begin
     int waited;
     string what;
-    if (write) what = {"write of ", register_name(address)};
-    else what = {"read of ", register_name(address)};
-    request_begin(write, address, data);
-    request_wait_ack(waited, read_data);
-    bound_rise(waited, what);
-    request_drop();
-    request_wait_low(waited);
-    bound_fall(waited, what);
-    accesses++;
-  endtask
+    forever begin
+      @(job_go);
+      if (job_write) what = {"write of ", register_name(job_address)};
+      else what = {"read of ", register_name(job_address)};
+      request_begin(job_write, job_address, job_data);
+      request_wait_ack(waited, job_read);
+      bound_rise(waited, what);
+      request_drop();
+      request_wait_low(waited);
+      bound_fall(waited, what);
+      accesses++;
+      -> job_done;
+    end
+  end
 
   // Mirror the effect of a write whose acknowledge the host has seen
   function automatic void written(input logic [15:0] address, input logic [31:0] data);
@@ -780,6 +876,10 @@ module sac_tb;
     if (address == ADDR_REFUSED) count_refused = 0;
     if (address == ADDR_MALFORMED) count_malformed = 0;
     if (address == ADDR_STRAY) count_stray = 0;
+    if (is_trig_count(address)) begin
+      count_trig[address[1:0]] = 0;
+      trig_slack[address[1:0]] = trig_seen[address[1:0]] - trig_mark[address[1:0]];
+    end
     if (is_weight(address)) begin
       weight_mirror[address[8:0]] = data;
       weight_known[address[8:0]] = 1'b1;
@@ -818,21 +918,75 @@ module sac_tb;
     if (got !== want) fail($sformatf("%s reads 0x%08h, expected 0x%08h%s", register_name(address), got, want, when));
   endtask
 
-  task automatic check_mirrored(input logic [15:0] address, input string when = "");
+  // Hold a trigger count to the bounds of the mirror over its read
+  function automatic void judge_trigger(input int k, input logic [31:0] got, input longint low, input longint seen, input string when);
+    longint high;
+    high = count_trig[k] + trig_slack[k];
+    if (low == high && got !== 32'(low))
+      fail($sformatf("TRIG_COUNT[%0d] reads 0x%08h, expected 0x%08h%s", k, got, 32'(low), when));
+    else if (low != high && ($isunknown(got) || got < low || got > high))
+      fail($sformatf("TRIG_COUNT[%0d] reads %0d, expected %0d to %0d%s", k, got, low, high, when));
+
+    // Learn the value left open by a clear or a reset that met a count
+    if (trig_slack[k] != 0 && trig_seen[k] == seen && got >= count_trig[k] && got <= high) begin
+      count_trig[k] = got;
+      trig_slack[k] = 0;
+    end
+  endfunction
+
+  // Read a register and compare it with its mirror
+  // During the stream a trigger count is read between results and EVENTS
+  // between starts, so that their mirrors are exact.
+  task automatic check_mirrored(input logic [15:0] address, input string when = "", input bit at_once = 1'b0);
     bit known;
+    bit trigger;
+    int k;
+    longint low;
+    longint seen;
     logic [31:0] want;
-    if (address == ADDR_EVENTS && stream_run) wait_gap(20);
+    logic [31:0] got;
+    trigger = is_trig_count(address);
+    k = int'(address[1:0]);
+    if (stream_run && !at_once) begin
+      if (trigger) while (!(cycle >= last_sent + 20 && cycle < last_sent + 180)) @(negedge clk_reg);
+      if (address == ADDR_EVENTS) wait_gap(20);
+    end
     want = expected_register(address, known);
-    if (known) check_register(address, want, when);
+    low = count_trig[k];
+    seen = trig_seen[k];
+    if (!known && !trigger) return;
+    read_register(address, got);
+    if (trigger) judge_trigger(k, got, low, seen, when);
+    else if (got !== want) fail($sformatf("%s reads 0x%08h, expected 0x%08h%s", register_name(address), got, want, when));
+  endtask
+
+  task automatic check_trigger(input int k, input string when = "", input bit at_once = 1'b0);
+    check_mirrored(ADDR_TRIG_COUNT + 16'(k), when, at_once);
   endtask
 
   task automatic check_counters(input string when = "");
-    for (logic [15:0] a = ADDR_EVENTS; a <= ADDR_STRAY; a++) check_mirrored(a, when);
-    note($sformatf("counters checked%s: EVENTS %0d, REFUSED %0d, MALFORMED %0d, STRAY %0d", when, count_events, count_refused, count_malformed, count_stray));
+    for (logic [15:0] a = ADDR_EVENTS; a <= ADDR_TRIG_COUNT + 16'd3; a++) if (a != 16'h0007) check_mirrored(a, when);
+    note($sformatf("counters checked%s: EVENTS %0d, REFUSED %0d, MALFORMED %0d, STRAY %0d, TRIG_COUNT %0d %0d %0d %0d", when,
+                   count_events, count_refused, count_malformed, count_stray, count_trig[0], count_trig[1], count_trig[2], count_trig[3]));
   endtask
 
   task automatic clear_counters();
     for (logic [15:0] a = ADDR_EVENTS; a <= ADDR_STRAY; a++) write_register(a, 32'h0);
+    for (int k = 0; k < 4; k++) write_register(ADDR_TRIG_COUNT + 16'(k), 32'h0);
+  endtask
+
+  // Compare every counter with the model's, after a case's stream from cleared counters
+  task automatic check_model_counters(input string when);
+    logic [15:0] address;
+    logic [31:0] got;
+    for (int i = 0; i < case_counter_count; i++) begin
+      address = case_counters[i][47:32];
+      read_register(address, got);
+      if (got !== case_counters[i][31:0])
+        fail($sformatf("%s reads %0d, the model of case %s gives %0d%s", register_name(address), got, case_name, case_counters[i][31:0], when));
+    end
+    note($sformatf("case %s: counters match the model%s, TRIG_COUNT %0d %0d %0d %0d", case_name, when, model_counter(ADDR_TRIG_COUNT),
+                   model_counter(ADDR_TRIG_COUNT + 16'd1), model_counter(ADDR_TRIG_COUNT + 16'd2), model_counter(ADDR_TRIG_COUNT + 16'd3)));
   endtask
 
   function automatic void config_addresses(ref logic [15:0] list [$]);
@@ -996,6 +1150,7 @@ module sac_tb;
     settle();
     $display("FIGURE stream_end_ns %0.1f", $realtime);
     check_counters(" after the stream at 280");
+    check_model_counters(" after the stream at 280");
     read_register(ADDR_REFUSED, refused);
     clean = failures == earlier && refused == 0 && results_checked == case_event_count;
     if (clean) note($sformatf("spacing 280: %0d results checked, %0d refused, all correct", results_checked, refused));
@@ -1026,6 +1181,7 @@ module sac_tb;
     send_case(INTERVAL);
     settle();
     check_counters(" after the sizes stream");
+    check_model_counters(" after the sizes stream");
 
     // Replay in a shuffled order at spacings of 280 to 302
     for (int i = 0; i < case_event_count; i++) order.push_back((i * 13 + 5) % case_event_count);
@@ -1034,6 +1190,19 @@ module sac_tb;
     check_counters(" after the shuffled replay");
   endtask
 
+  function automatic int find_firing(input logic [3:0] bits, input int skip = 0);
+    int seen;
+    seen = 0;
+    for (int i = 0; i < case_event_count; i++) begin
+      if (!table_value[TABLE_CASE][i][32] && (table_value[TABLE_CASE][i][3:0] & bits) == bits) begin
+        if (seen == skip) return i;
+        seen++;
+      end
+    end
+    fail($sformatf("case %s has no event that fires bits 0x%01h", case_name, bits));
+    return 0;
+  endfunction
+
   function automatic int find_event(input int objects, input bit single);
     for (int i = 0; i < case_event_count; i++) begin
       if (table_value[TABLE_CASE][i][32]) continue;
@@ -1056,6 +1225,7 @@ module sac_tb;
     send_case(INTERVAL);
     settle();
     check_counters(" after the framing case");
+    check_model_counters(" after the framing case");
     clear_counters();
 
     single = find_event(1, 1'b1);
@@ -1157,7 +1327,7 @@ module sac_tb;
     note("reset values checked");
 
     // Unmapped addresses read 0 and ignore writes
-    unmapped = '{16'h0007, 16'h0008, 16'h0009, 16'h000A, 16'h000F, 16'h0014, 16'h0017, 16'h0018, 16'h001F, 16'h0029,
+    unmapped = '{16'h0007, 16'h000C, 16'h000D, 16'h000E, 16'h000F, 16'h0014, 16'h0017, 16'h0018, 16'h001F, 16'h0029,
                  16'h002A, 16'h002F, 16'h0051, 16'h0052, 16'h0058, 16'h0060, 16'h0070, 16'h0080, 16'h0090, 16'h0100,
                  16'h0200, 16'h0400, 16'h0800, 16'h0FFF, 16'h1200, 16'h1201, 16'h13FF, 16'h1400, 16'h1800, 16'h1FFF,
                  16'h2100, 16'h2101, 16'h2200, 16'h2400, 16'h2800, 16'h3000, 16'h3010, 16'h4000, 16'h4001, 16'h5000,
@@ -1600,6 +1770,7 @@ module sac_tb;
 
   task automatic test_core_reset();
     int full [2];
+    int fire;
     longint rise;
     longint start;
     int waited;
@@ -1803,6 +1974,79 @@ module sac_tb;
       note($sformatf("access and start at the core reset release, phase %0d, checked", k));
     end
 
+    // Trigger counts kept over a core reset: a read, then a clear, held over the release at four phases
+    fire = find_firing(4'hF);
+    for (int step = 0; step < 8; step++) begin
+      int counter;
+      bit write;
+      logic [31:0] kept;
+      counter = step % 4;
+      write = step >= 4;
+      drive('0);
+      send_event(fire);
+      settle();
+      if (count_trig[counter] == 0) fail($sformatf("bench: TRIG_COUNT[%0d] is 0 before the core reset", counter));
+      @(negedge clk_core);
+      rst_core_n = 1'b0;
+      core_reset_hold(30, 0);
+      request_begin(write, ADDR_TRIG_COUNT + 16'(counter), 32'hFFFF_FFFF);
+      #(5.0 + counter * period_ns - 0.3);
+      rst_core_n = 1'b1;
+      rise = cycle;
+      kept = 32'(count_trig[counter]);
+      load_lines(fire);
+      fork
+        begin
+          send_lines_at(rise + 3, PLAN_TABLE, fire);
+          results_planned++;
+        end
+        begin
+          request_wait_ack(waited, data);
+          bound_rise(waited, $sformatf("a %s of TRIG_COUNT[%0d] requested just before the core leaves reset", direction(write), counter));
+          if (write) written(ADDR_TRIG_COUNT + 16'(counter), 32'hFFFF_FFFF);
+          else if (data !== kept) fail($sformatf("TRIG_COUNT[%0d] reads 0x%08h in the first access after a core reset, expected the kept 0x%08h", counter, data, kept));
+          request_drop();
+          request_wait_low(waited);
+          bound_fall(waited, "an access to a trigger count after a core reset");
+        end
+      join
+      settle();
+      check_counters($sformatf(" after a %s of TRIG_COUNT[%0d] at the core reset release, phase %0d", direction(write), counter, counter));
+      check_register(ADDR_STATUS, STATUS_CORE_RESET);
+      write_register(ADDR_STATUS, STATUS_CORE_RESET);
+      note($sformatf("%s of TRIG_COUNT[%0d] (%0d before) held over a core reset checked", direction(write), counter, kept));
+    end
+
+    // Core resets around a result word that fires every bit
+    // Edge 0 is the first edge that sees the pin low. A word due at edge 2 or
+    // earlier was put out while the core still ran, so it leaves and counts; a
+    // later one is dropped and counts nowhere.
+    for (int step = 0; step < 6; step++) begin
+      longint due;
+      longint first_low;
+      int prior;
+      bit leaves;
+      drive('0);
+      load_lines(fire);
+      send_lines(PLAN_TABLE, fire);
+      due = last_sent + LATENCY;
+      first_low = due - step;
+      leaves = step <= 2;
+      if (leaves) results_planned++;
+      prior = results_checked;
+      drive_at(first_low, '0);
+      rst_core_n = 1'b0;
+      idle(12);
+      rst_core_n = 1'b1;
+      settle();
+      if (leaves && results_checked == prior) fail($sformatf("the result due at edge %0d of a core reset did not leave", step));
+      if (!leaves && results_checked != prior) fail($sformatf("a result due at edge %0d of a core reset left", step));
+      check_counters($sformatf(" after a core reset whose edge 0 is %0d edges before a result word", step));
+      check_register(ADDR_STATUS, STATUS_CORE_RESET);
+      write_register(ADDR_STATUS, STATUS_CORE_RESET);
+    end
+    note("core resets around a result word checked");
+
     // Capture state after core resets at four points
     full[0] = find_event(16, 1'b0);
     full[1] = full[0] + 1;
@@ -1932,6 +2176,7 @@ module sac_tb;
         repeat (3) wait_gap(100);
         write_register(ADDR_STATUS, STATUS_REG_RESET);
         check_register(ADDR_STATUS, 32'h0, " before the register-port reset");
+        check_counters(" before the register-port reset");
 
         // Register-port reset alone in mid-traffic
         wait_gap(60);
@@ -2106,6 +2351,19 @@ module sac_tb;
         stray_window(" after a clear raised at edge 1 after a register-port reset");
         note("requests in the first cycles after a register-port reset checked");
 
+        // Trigger counts cleared by a register-port reset, read from the first cycle after it
+        for (int k = 0; k < 4; k++) begin
+          for (int j = 0; j < 4; j++) write_register(ADDR_THRESHOLD + 16'(j), 32'(value));
+          repeat (4) wait_gap(100);
+          check_counters($sformatf(" before register-port reset %0d of the trigger counts", k));
+          if (count_trig[k] == 0) note($sformatf("TRIG_COUNT[%0d] is 0 before the reset, so the reset clears nothing it shows", k));
+          wait_gap(30);
+          reg_reset_pulse(4);
+          check_trigger(k, " in the first access after a register-port reset", 1'b1);
+          for (int j = 0; j < 4; j++) check_trigger(j, " after a register-port reset", 1'b1);
+        end
+        note("trigger counts read in the first cycle after a register-port reset");
+
         // Withdrawn weight writes, resets of three cycles and a little more at every phase of clk_reg
         for (int part = 0; part < 8; part++) write_register(ADDR_WEIGHT + 16'h1C0 + 16'(part), sweep_data(ADDR_WEIGHT + 16'h1C0 + 16'(part), 32'h5A00_0000));
         pulses = '{30.0, 31.0, 33.5, 36.0};
@@ -2138,6 +2396,7 @@ module sac_tb;
     send_case(INTERVAL);
     settle();
     check_counters($sformatf(" after case %s", name));
+    check_model_counters($sformatf(" after case %s", name));
     if (name == "defaults") begin
       for (int i = 0; i < case_event_count; i++) if (table_value[TABLE_CASE][i][3:0] != 4'h0) fail($sformatf("defaults event %0d expects a trigger", i));
     end
@@ -2149,10 +2408,12 @@ module sac_tb;
       load_case($sformatf("shifts_%0d", n));
       apply_case(n > 0);
       check_all_registers($sformatf(" after applying shifts_%0d", n));
+      clear_counters();
       drive('0);
       send_case(INTERVAL);
       settle();
       check_counters($sformatf(" after case shifts_%0d", n));
+      check_model_counters($sformatf(" after case shifts_%0d", n));
     end
   endtask
 
@@ -2175,6 +2436,9 @@ module sac_tb;
   endtask
 
   // Raise a request at a given clk_reg falling edge and complete the handshake
+  longint request_edge = 0;
+  real request_phase = 0.0;
+
   task automatic access_at(input real when, input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
     int waited;
@@ -2189,6 +2453,9 @@ module sac_tb;
     @(negedge clk_reg);
     if ($realtime > when + 0.01 || $realtime < when - 0.01) fail($sformatf("bench: the %s comes at %0.3f ns, planned %0.3f ns", what, $realtime, when));
     reg_req = 1'b1;
+    mark_request();
+    request_edge = cycle;
+    request_phase = $realtime - edge_time;
     request_wait_ack(waited, read_data);
     bound_rise(waited, what);
     request_drop();
@@ -2359,6 +2626,300 @@ module sac_tb;
     check_all_registers(" after the sweeps");
   endtask
 
+  // Test: trigger_traffic
+  task automatic test_trigger_traffic();
+    logic [31:0] patterns [4];
+    logic [31:0] first;
+    logic [31:0] second;
+    load_case("workload");
+    apply_case();
+    patterns = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0001, 32'hA5A5_5A5A};
+    stream_run = 1'b1;
+    fork
+      background_stream();
+      begin
+        repeat (5) wait_gap(100);
+        check_counters(" after five results");
+
+        // Reads leave the count
+        wait_gap(40);
+        read_register(ADDR_TRIG_COUNT, first);
+        read_register(ADDR_TRIG_COUNT, second);
+        if (first !== second || first !== 32'(count_trig[0]))
+          fail($sformatf("TRIG_COUNT[0] reads %0d, then %0d, expected %0d twice", first, second, count_trig[0]));
+
+        // Clear each counter in the gap between results, whatever the data
+        for (int k = 0; k < 4; k++) begin
+          wait_gap(40);
+          write_register(ADDR_TRIG_COUNT + 16'(k), patterns[k]);
+          check_counters($sformatf(" right after writing 0x%08h to TRIG_COUNT[%0d]", patterns[k], k));
+          repeat (3) wait_gap(100);
+          check_counters($sformatf(" three results after clearing TRIG_COUNT[%0d]", k));
+          note($sformatf("TRIG_COUNT[%0d] cleared with 0x%08h during the stream and counted again from 0", k, patterns[k]));
+        end
+
+        // Writes one address bit away from each counter leave the counts
+        // Mapped neighbours get their own values, STATUS gets 0 and EVENTS is
+        // cleared between starts, so that only a wrong decode changes a count.
+        for (int k = 0; k < 4; k++) begin
+          for (int b = 2; b < 16; b++) begin
+            logic [15:0] address;
+            logic [31:0] data;
+            bit known;
+            address = (ADDR_TRIG_COUNT + 16'(k)) ^ (16'h1 << b);
+            if (!is_mapped(address)) data = 32'hFFFF_FFFF;
+            else if (address == ADDR_STATUS) data = 32'h0;
+            else data = expected_register(address, known);
+            if (address == ADDR_EVENTS) wait_gap(30);
+            write_register(address, data);
+          end
+          check_counters($sformatf(" after writes to the 14 addresses one bit away from TRIG_COUNT[%0d]", k));
+        end
+
+        // Clears requested from 29 edges before a result word to just after it
+        for (int step = 0; step < 16; step++) begin
+          longint due;
+          wait_gap(200);
+          due = last_sent + LATENCY;
+          while (cycle < due - 29 + 2 * step) @(negedge clk_reg);
+          note($sformatf("TRIG_COUNT[%0d] clear requested at edge %0d of an event, its result due at edge %0d", step % 4, cycle - due + LATENCY, LATENCY));
+          write_register(ADDR_TRIG_COUNT + 16'(step % 4), 32'(step) << 20);
+          check_counters($sformatf(" after a clear of TRIG_COUNT[%0d] near a result", step % 4));
+        end
+        repeat (2) wait_gap(100);
+        stream_run = 1'b0;
+      end
+    join
+    settle();
+    check_counters(" at the end of the stream");
+  endtask
+
+  // Test: trigger_clear
+
+  // Stray words taken at every edge from first to last
+  task automatic stray_run(input longint first, input longint last);
+    drive_at(first, make_word(1'b1, 1'b0, 1'b0, 12'hA00, 64'(first)));
+    while (driven_edge < last) drive(make_word(1'b1, 1'b0, 1'b0, 12'hA00, 64'(driven_edge + 1)));
+    drive('0);
+  endtask
+
+  // Edge of a STRAY clear from the count that a run of strays left after it
+  // The clear wins over the word of its own edge, so the words after that edge
+  // remain. A count of 0 or of the whole run does not place the clear.
+  function automatic bit clear_edge(input logic [31:0] left, input longint first, input longint last, output longint edge_of);
+    edge_of = last - longint'(left);
+    return left != 0 && longint'(left) <= last - first;
+  endfunction
+
+  // Plan a request so that its register access comes aim edges after the result of an event started then
+  task automatic plan_near_result(input int lag, input int aim, input real lead, output real when, output longint start);
+    @(negedge clk_reg);
+    when = $realtime + lead;
+    start = cycle_at(when) + lag - aim - LATENCY;
+    while (start < last_sent + INTERVAL || start < cycle + 20) begin
+      when += 10.0;
+      start = cycle_at(when) + lag - aim - LATENCY;
+    end
+  endtask
+
+  task automatic test_trigger_clear();
+    int firing [$];
+    logic [31:0] unused;
+    logic [31:0] left;
+    logic [31:0] got;
+    real when;
+    real phase;
+    longint start;
+    longint due;
+    longint first;
+    longint last;
+    longint cleared;
+    int lag;
+    int index;
+    real x_zero;
+    real x_one;
+    real x_before;
+    real x_after;
+    int known;
+    int kept_last;
+    int lost_first;
+    int after;
+    load_case("workload");
+    apply_case();
+
+    // Every well-formed event with a score above 0 fires all four bits
+    for (int k = 0; k < 4; k++) write_register(ADDR_THRESHOLD + 16'(k), 32'h0);
+    for (int i = 0; i < case_event_count; i++) if (!table_value[TABLE_CASE][i][32] && table_value[TABLE_CASE][i][19:4] != 0) firing.push_back(i);
+    note($sformatf("%0d of %0d workload events fire all four bits with the thresholds at 0", firing.size(), case_event_count));
+
+    // Place a register write among 120 stray words
+    @(negedge clk_reg);
+    when = $realtime + 60.0;
+    first = cycle_at(when) + 1;
+    last = first + 119;
+    fork
+      stray_run(first, last);
+      access_at(when, 1'b1, ADDR_STRAY, 32'h0, unused);
+    join
+    while (cycle <= last + 1) @(negedge clk_reg);
+    read_register(ADDR_STRAY, left);
+    count_stray = int'(left);
+    if (!clear_edge(left, first, last, cleared)) begin
+      fail($sformatf("a STRAY clear left %0d of 120 stray words: it was not performed within them", left));
+      lag = 22;
+    end else begin
+      lag = int'(cleared - request_edge);
+      note($sformatf("a register write is performed %0d core edges after the clk_reg edge that raises its request", lag));
+    end
+
+    // Preload the counts
+    drive('0);
+    for (int i = 0; i < 3; i++) send_event(firing[i]);
+    settle();
+    check_counters(" before the clear sweep");
+
+    // Clear sweep: a clear from 8 edges before to 5 edges after a result word, on the STRAY scale
+    // Each clear is placed by two STRAY clears of the same request phase within
+    // 27 ps, 180 ns before and 270 ns after it; when both give the same lag, the
+    // clear's edge is known up to the fixed offset between the port and the
+    // STRAY count, which the ports do not show. The placed clears must then
+    // keep the count up to one edge and lose it from the next, with no mix.
+    x_zero = -1.0e9;
+    x_one = 1.0e9;
+    known = 0;
+    kept_last = -1000;
+    lost_first = 1000;
+    for (int trial = 0; trial < 56; trial++) begin
+      int k;
+      int aim;
+      longint prior;
+      longint edge_1;
+      longint edge_2;
+      longint request;
+      longint first_1;
+      longint last_1;
+      longint first_2;
+      longint last_2;
+      real phase_1;
+      real phase_2;
+      logic [31:0] left_1;
+      logic [31:0] left_2;
+      longint cleared_1;
+      longint cleared_2;
+      bit placed;
+      real x;
+      k = (trial + trial / 14) % 4;
+      aim = trial % 14 - 8;
+      index = firing[trial % firing.size()];
+      plan_near_result(lag, aim, 300.0, when, start);
+      due = start + LATENCY;
+      first_1 = cycle_at(when - 180.0) + lag - 12;
+      last_1 = first_1 + 24;
+      first_2 = cycle_at(when + 270.0) + lag - 12;
+      last_2 = first_2 + 24;
+      prior = count_trig[k];
+      if (prior == 0 || trig_slack[k] != 0) fail($sformatf("bench: TRIG_COUNT[%0d] is not known above 0 before its clear", k));
+      load_lines(index);
+      fork
+        begin
+          send_lines_at(start, PLAN_TABLE, index);
+          results_planned++;
+          stray_run(first_1, last_1);
+          stray_run(first_2, last_2);
+        end
+        begin
+          access_at(when - 180.0, 1'b1, ADDR_STRAY, 32'h0, unused);
+          edge_1 = request_edge;
+          phase_1 = request_phase;
+          access_at(when, 1'b1, ADDR_TRIG_COUNT + 16'(k), 32'hFFFF_0000 | 32'(trial), unused);
+          request = request_edge;
+          phase = request_phase;
+          written(ADDR_TRIG_COUNT + 16'(k), 32'h0);
+          read_register(ADDR_STRAY, left_1);
+          access_at(when + 270.0, 1'b1, ADDR_STRAY, 32'h0, unused);
+          edge_2 = request_edge;
+          phase_2 = request_phase;
+          while (cycle <= last_2 + 1) @(negedge clk_reg);
+          read_register(ADDR_STRAY, left_2);
+          count_stray = int'(left_2);
+          read_register(ADDR_TRIG_COUNT + 16'(k), got);
+        end
+      join
+
+      // Judge the clear
+      x = (due - request) * period_ns - phase;
+      placed = clear_edge(left_1, first_1, last_1, cleared_1) && clear_edge(left_2, first_2, last_2, cleared_2)
+               && cleared_1 - edge_1 == cleared_2 - edge_2 && phase_1 < phase && phase < phase_2;
+      cleared = request + cleared_1 - edge_1;
+      if ($isunknown(got) || got > 1) begin
+        fail($sformatf("TRIG_COUNT[%0d] reads 0x%08h after a clear %0.3f ns before its count, from %0d: the clear was lost", k, got, x, prior));
+      end else if (placed) begin
+        known++;
+        if (got == 1 && cleared - due > kept_last) kept_last = int'(cleared - due);
+        if (got == 0 && cleared - due < lost_first) lost_first = int'(cleared - due);
+      end
+      if (got == 0 && x > x_zero) x_zero = x;
+      if (got == 1 && x < x_one) x_one = x;
+      count_trig[k] = got;
+      trig_slack[k] = 0;
+      if (placed) note($sformatf("clear %0d of TRIG_COUNT[%0d]: at edge %0d of the result, %0.3f ns before its edge, reads %0d", trial, k,
+                                 cleared - due, x, got));
+      else note($sformatf("clear %0d of TRIG_COUNT[%0d]: edge not placed (phase %0.3f ns), %0.3f ns before its edge, reads %0d", trial, k,
+                          phase, x, got));
+    end
+    settle();
+    if (x_zero >= x_one) fail($sformatf("clears are not ordered by time: one %0.3f ns before a count lost it, one %0.3f ns before kept it", x_zero, x_one));
+    if (kept_last >= lost_first)
+      fail($sformatf("placed clears are not ordered by edge: one at edge %0d of the count kept it, one at edge %0d lost it", kept_last, lost_first));
+    else if (kept_last + 1 != lost_first)
+      fail($sformatf("the placed clears keep the count up to edge %0d and lose it from edge %0d: the sweep missed the edges between", kept_last, lost_first));
+    note($sformatf("clear sweep: %0d of 56 clears placed; on the STRAY scale a clear up to edge %0d of the count keeps it and one from edge %0d loses it",
+                   known, kept_last, lost_first));
+    note($sformatf("clear sweep: a request %0.3f ns or less before the result's edge loses the count, %0.3f ns or more keeps it", x_zero, x_one));
+    check_counters(" after the clear sweep");
+
+    // Read sweep: reads from 6 edges before to 3 edges after a count, at values up to 40
+    clear_counters();
+    check_counters(" before the read sweep");
+    x_before = 1.0e9;
+    x_after = -1.0e9;
+    after = 0;
+    for (int trial = 0; trial < 40; trial++) begin
+      int k;
+      longint prior;
+      real x;
+      k = trial % 4;
+      index = firing[trial % firing.size()];
+      plan_near_result(lag, trial % 10 - 6, 200.0, when, start);
+      due = start + LATENCY;
+      prior = count_trig[k];
+      load_lines(index);
+      fork
+        begin
+          send_lines_at(start, PLAN_TABLE, index);
+          results_planned++;
+        end
+        access_at(when, 1'b0, ADDR_TRIG_COUNT + 16'(k), 32'h0, got);
+      join
+      x = (due - request_edge) * period_ns - request_phase;
+      if (got === 32'(prior)) begin
+        if (x < x_before) x_before = x;
+      end else if (got === 32'(prior + 1)) begin
+        after++;
+        if (x > x_after) x_after = x;
+      end else begin
+        fail($sformatf("TRIG_COUNT[%0d] reads 0x%08h %0.3f ns before a count from 0x%08h: neither value of the count", k, got, x, 32'(prior)));
+      end
+      note($sformatf("read %0d of TRIG_COUNT[%0d] %0.3f ns before a count from %0d reads %0d", trial, k, x, prior, got));
+    end
+    settle();
+    if (x_after >= x_before) fail($sformatf("reads are not ordered by time: one %0.3f ns before a count saw it, one %0.3f ns before did not", x_after, x_before));
+    if (after == 0 || after == 40) fail($sformatf("%0d of 40 reads saw the count: the sweep did not cross it", after));
+    note($sformatf("read sweep: %0d of 40 reads saw the count, a request %0.3f ns or less before the result's edge sees it, %0.3f ns or more does not",
+                   after, x_after, x_before));
+    check_counters(" after the read sweep");
+  endtask
+
   // Watchdog
   initial begin
     #1;
@@ -2369,6 +2930,7 @@ module sac_tb;
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases_folder));
     period_ns = period_from_plusargs();
     watchdog_us = test_name == "registers" ? 1000.0 : 300.0;
     if (period_ns > 0.891) watchdog_us = watchdog_us * period_ns / 0.891;
@@ -2383,6 +2945,8 @@ module sac_tb;
         test_windows();
       end
       "core_reset": test_core_reset();
+      "trigger_clear": test_trigger_clear();
+      "trigger_traffic": test_trigger_traffic();
       "reg_reset": test_reg_reset();
       "thresholds": test_case("thresholds");
       "saturation": test_case("saturation");
diff --git a/tb/sac_tb_pkg.sv b/tb/sac_tb_pkg.sv
index 243757f..ba6ff78 100644
--- a/tb/sac_tb_pkg.sv
+++ b/tb/sac_tb_pkg.sv
@@ -16,6 +16,7 @@ package sac_tb_pkg;
   localparam logic [15:0] ADDR_REFUSED = 16'h0004;
   localparam logic [15:0] ADDR_MALFORMED = 16'h0005;
   localparam logic [15:0] ADDR_STRAY = 16'h0006;
+  localparam logic [15:0] ADDR_TRIG_COUNT = 16'h0008;
   localparam logic [15:0] ADDR_THRESHOLD = 16'h0010;
   localparam logic [15:0] ADDR_SHIFT = 16'h0020;
   localparam logic [15:0] ADDR_GAMMA = 16'h0030;
@@ -25,7 +26,7 @@ package sac_tb_pkg;
   localparam logic [15:0] ADDR_WEIGHT = 16'h1000;
   localparam logic [15:0] ADDR_DENSE = 16'h2000;
 
-  localparam logic [31:0] ID_VALUE = 32'h5AC0_0120;
+  localparam logic [31:0] ID_VALUE = 32'h5AC0_0220;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h1;
   localparam logic [31:0] STATUS_REG_RESET = 32'h2;
 
@@ -41,6 +42,10 @@ package sac_tb_pkg;
     return address >= ADDR_EVENTS && address <= ADDR_STRAY;
   endfunction
 
+  function automatic bit is_trig_count(input logic [15:0] address);
+    return address >= ADDR_TRIG_COUNT && address <= ADDR_TRIG_COUNT + 16'd3;
+  endfunction
+
   // Read/write configuration registers, CONTROL included
   function automatic bit is_config(input logic [15:0] address);
     return address == ADDR_CONTROL
@@ -50,7 +55,7 @@ package sac_tb_pkg;
   endfunction
 
   function automatic bit is_mapped(input logic [15:0] address);
-    return address <= ADDR_STRAY || is_config(address) || is_weight(address) || is_dense(address);
+    return address <= ADDR_STRAY || is_trig_count(address) || is_config(address) || is_weight(address) || is_dense(address);
   endfunction
 
   function automatic logic [31:0] field_mask(input logic [15:0] address);
@@ -58,6 +63,7 @@ package sac_tb_pkg;
     if (address == ADDR_CONTROL) return 32'h1;
     if (address == ADDR_STATUS) return 32'h3;
     if (is_counter(address)) return 32'hFFFF;
+    if (is_trig_count(address)) return 32'hFFFF_FFFF;
     if (address >= 16'h0010 && address <= 16'h0013) return 32'hFFFF;
     if (address >= 16'h0020 && address <= 16'h0028) return 32'hF;
     if (address >= 16'h0030 && address <= 16'h003F) return 32'hFF;
@@ -93,6 +99,7 @@ package sac_tb_pkg;
       ADDR_BIAS2: return "BIAS2";
       default: ;
     endcase
+    if (is_trig_count(address)) return $sformatf("TRIG_COUNT[%0d]", address - ADDR_TRIG_COUNT);
     if (address >= 16'h0010 && address <= 16'h0013) return $sformatf("THRESHOLD[%0d]", address - 16'h0010);
     if (address >= 16'h0020 && address <= 16'h0028) return names[address - 16'h0020];
     if (address >= 16'h0030 && address <= 16'h0037) return $sformatf("GAMMA[%0d]", address - 16'h0030);
diff --git a/tests/cases/defaults/counters.hex b/tests/cases/defaults/counters.hex
new file mode 100644
index 0000000..63124e4
--- /dev/null
+++ b/tests/cases/defaults/counters.hex
@@ -0,0 +1,10 @@
+// Generated by model/generate_cases.py; do not edit.
+00030000000c
+000400000000
+000500000000
+000600000000
+000800000000
+000900000000
+000a00000000
+000b00000000
+ffffffffffff
diff --git a/tests/cases/framing/counters.hex b/tests/cases/framing/counters.hex
new file mode 100644
index 0000000..4fbe695
--- /dev/null
+++ b/tests/cases/framing/counters.hex
@@ -0,0 +1,10 @@
+// Generated by model/generate_cases.py; do not edit.
+00030000000b
+000400000002
+000500000007
+000600000000
+000800000004
+000900000002
+000a00000000
+000b00000000
+ffffffffffff
diff --git a/tests/cases/saturation/counters.hex b/tests/cases/saturation/counters.hex
new file mode 100644
index 0000000..6618ece
--- /dev/null
+++ b/tests/cases/saturation/counters.hex
@@ -0,0 +1,10 @@
+// Generated by model/generate_cases.py; do not edit.
+000300000004
+000400000000
+000500000000
+000600000000
+000800000000
+000900000000
+000a00000000
+000b00000000
+ffffffffffff
diff --git a/tests/cases/shifts_0/counters.hex b/tests/cases/shifts_0/counters.hex
new file mode 100644
index 0000000..5787c9f
--- /dev/null
+++ b/tests/cases/shifts_0/counters.hex
@@ -0,0 +1,10 @@
+// Generated by model/generate_cases.py; do not edit.
+000300000008
+000400000000
+000500000000
+000600000000
+000800000006
+000900000004
+000a00000003
+000b00000001
+ffffffffffff
diff --git a/tests/cases/shifts_1/counters.hex b/tests/cases/shifts_1/counters.hex
new file mode 100644
index 0000000..5787c9f
--- /dev/null
+++ b/tests/cases/shifts_1/counters.hex
@@ -0,0 +1,10 @@
+// Generated by model/generate_cases.py; do not edit.
+000300000008
+000400000000
+000500000000
+000600000000
+000800000006
+000900000004
+000a00000003
+000b00000001
+ffffffffffff
diff --git a/tests/cases/shifts_2/counters.hex b/tests/cases/shifts_2/counters.hex
new file mode 100644
index 0000000..5881345
--- /dev/null
+++ b/tests/cases/shifts_2/counters.hex
@@ -0,0 +1,10 @@
+// Generated by model/generate_cases.py; do not edit.
+000300000008
+000400000000
+000500000000
+000600000000
+000800000006
+000900000004
+000a00000003
+000b00000000
+ffffffffffff
diff --git a/tests/cases/shifts_3/counters.hex b/tests/cases/shifts_3/counters.hex
new file mode 100644
index 0000000..5787c9f
--- /dev/null
+++ b/tests/cases/shifts_3/counters.hex
@@ -0,0 +1,10 @@
+// Generated by model/generate_cases.py; do not edit.
+000300000008
+000400000000
+000500000000
+000600000000
+000800000006
+000900000004
+000a00000003
+000b00000001
+ffffffffffff
diff --git a/tests/cases/sizes/counters.hex b/tests/cases/sizes/counters.hex
new file mode 100644
index 0000000..36f18c0
--- /dev/null
+++ b/tests/cases/sizes/counters.hex
@@ -0,0 +1,10 @@
+// Generated by model/generate_cases.py; do not edit.
+000300000020
+000400000000
+000500000000
+000600000000
+000800000019
+000900000013
+000a0000000c
+000b00000006
+ffffffffffff
diff --git a/tests/cases/thresholds/counters.hex b/tests/cases/thresholds/counters.hex
new file mode 100644
index 0000000..abedb7f
--- /dev/null
+++ b/tests/cases/thresholds/counters.hex
@@ -0,0 +1,10 @@
+// Generated by model/generate_cases.py; do not edit.
+000300000009
+000400000000
+000500000001
+000600000000
+000800000004
+000900000003
+000a00000002
+000b00000000
+ffffffffffff
diff --git a/tests/cases/workload/counters.hex b/tests/cases/workload/counters.hex
new file mode 100644
index 0000000..6942943
--- /dev/null
+++ b/tests/cases/workload/counters.hex
@@ -0,0 +1,10 @@
+// Generated by model/generate_cases.py; do not edit.
+000300000018
+000400000000
+000500000000
+000600000000
+000800000013
+00090000000e
+000a00000009
+000b00000004
+ffffffffffff
