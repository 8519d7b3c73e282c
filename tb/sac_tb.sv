// Top-level bench of sac
module sac_tb;
  timeunit 1ns;
  timeprecision 100fs;
  import sac_tb_pkg::*;

  typedef logic [79:0] word_t;
  typedef logic [35:0] result_t;

  typedef enum int {PLAN_NONE, PLAN_TABLE, PLAN_TABLE_MALFORMED, PLAN_EXACT, PLAN_ANY} plan_t;

  // Setting an event reads
  typedef struct packed {
    int table_id;
    logic [3:0][15:0] thresholds;
  } setting_t;

  typedef struct {
    longint from_edge;
    setting_t setting;
  } segment_t;

  typedef struct {
    longint begin_edge;
    longint end_edge;
    setting_t earlier;
    setting_t later;
    bit mixed;
  } change_t;

  typedef struct {
    longint start;
    longint due;
    logic [11:0] tag;
    plan_t plan;
    int index;
    result_t value;
    bit malformed;
    bit optional;
  } expect_t;

  typedef struct {
    expect_t item;
    result_t got;
  } deferred_t;

  localparam int MAX_EVENTS = 256;
  localparam int TABLES = 6;
  localparam int TABLE_NONE = -1;
  localparam int TABLE_CASE = 0;
  localparam int TABLE_DEFAULT = 1;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Ports
  logic obj_valid = 1'b0;
  logic obj_start = 1'b0;
  logic obj_end = 1'b0;
  logic [11:0] obj_tag = '0;
  logic [63:0] obj_data = '0;
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic res_valid;
  logic res_error;
  logic [11:0] res_tag;
  logic [15:0] res_score;
  logic [3:0] res_trig;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  sac dut (
    .obj_valid(obj_valid),
    .obj_start(obj_start),
    .obj_end(obj_end),
    .obj_tag(obj_tag),
    .obj_data(obj_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .res_valid(res_valid),
    .res_error(res_error),
    .res_tag(res_tag),
    .res_score(res_score),
    .res_trig(res_trig),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 0.891;
  string test_name = "workload";
  real watchdog_us = 400.0;

  function automatic real period_from_plusargs();
    string text;
    if ($value$plusargs("period_ns=%s", text)) return text.atoreal();
    return 0.891;
  endfunction

  initial begin
    period_ns = period_from_plusargs();
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Start clk_reg off the core grid: its edges never meet a clk_core edge, and the phase drifts by 0.199 ns a cycle.
  initial begin
    #3.3331;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // Run bookkeeping
  longint cycle = 0;
  int failures = 0;
  int results_checked = 0;
  int results_planned = 0;
  bit latency_seen = 1'b0;
  longint latency_min = 0;
  longint latency_max = 0;
  int ack_rise_max = 0;
  int ack_fall_max = 0;
  int accesses = 0;

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL %s [%0.3f ns, core edge %0d]", text, $realtime, cycle);
    if (failures >= 25) begin
      $display("BENCH FAIL stopping after %0d failed checks", failures);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("[%10.1f ns] %s", $realtime, text);
  endfunction

  // Case vectors
  logic [47:0] case_registers [0:1023];
  word_t case_words [0:MAX_EVENTS * 16];
  result_t case_results [0:MAX_EVENTS];
  result_t case_defaults [0:MAX_EVENTS];
  int case_register_count = 0;
  int case_event_count = 0;
  bit case_has_defaults = 1'b0;
  string case_name = "";

  result_t table_value [0:TABLES-1][0:MAX_EVENTS-1];
  bit table_known [0:TABLES-1][0:MAX_EVENTS-1];

  task automatic load_case(input string name);
    string folder;
    int handle;
    int words;
    int results;
    folder = {"tests/cases/", name, "/"};
    foreach (case_registers[i]) case_registers[i] = '1;
    foreach (case_words[i]) case_words[i] = '1;
    foreach (case_results[i]) case_results[i] = '1;
    foreach (case_defaults[i]) case_defaults[i] = '1;
    $readmemh({folder, "registers.hex"}, case_registers);
    $readmemh({folder, "events.hex"}, case_words);
    $readmemh({folder, "results.hex"}, case_results);
    handle = $fopen({folder, "results_default.hex"}, "r");
    case_has_defaults = handle != 0;
    if (handle != 0) begin
      $fclose(handle);
      $readmemh({folder, "results_default.hex"}, case_defaults);
    end

    // Count entries up to the terminators
    case_register_count = 0;
    while (case_register_count < 1024 && case_registers[case_register_count] !== '1) case_register_count++;
    words = 0;
    while (words < MAX_EVENTS * 16 && case_words[words] !== '1) words++;
    results = 0;
    while (results < MAX_EVENTS && case_results[results] !== '1) results++;
    case_event_count = words / 16;
    case_name = name;
    if (case_register_count == 0 || words == 0 || words % 16 != 0 || results != case_event_count)
      fail($sformatf("case %s: %0d register writes, %0d event lines and %0d results do not fit together", name, case_register_count, words, results));

    // Fill the reference tables
    foreach (table_known[t, i]) table_known[t][i] = 1'b0;
    for (int i = 0; i < case_event_count; i++) begin
      table_value[TABLE_CASE][i] = case_results[i];
      table_known[TABLE_CASE][i] = 1'b1;
      if (case_has_defaults) begin
        table_value[TABLE_DEFAULT][i] = case_defaults[i];
        table_known[TABLE_DEFAULT][i] = case_defaults[i] !== '1;
      end
      if (case_words[16 * i][78:76] != 3'b110 && case_words[16 * i][78:76] != 3'b111)
        fail($sformatf("case %s event %0d: its first line is no start word", name, i));
    end
    if (case_has_defaults) note($sformatf("case %s loaded: %0d register writes, %0d events, results at reset values too", name, case_register_count, case_event_count));
    else note($sformatf("case %s loaded: %0d register writes, %0d events", name, case_register_count, case_event_count));
  endtask

  function automatic int objects_of(input int index);
    int count = 0;
    for (int line = 0; line < 16; line++) if (case_words[16 * index + line][78]) count++;
    return count;
  endfunction

  // Configuration timeline
  segment_t segments [$];
  change_t changes [$];
  setting_t setting_now;
  setting_t setting_default;

  function automatic void set_setting(input setting_t setting);
    segments.push_back('{cycle + 1, setting});
    setting_now = setting;
  endfunction

  function automatic int begin_change(input bit mixed);
    changes.push_back('{cycle, NEVER, setting_now, setting_now, mixed});
    return changes.size() - 1;
  endfunction

  // An event that starts after end_edge reads the new setting
  function automatic void end_change(input int index, input setting_t later, input int lag = 0);
    changes[index].end_edge = cycle + lag;
    changes[index].later = later;
    segments.push_back('{cycle + lag + 1, later});
    setting_now = later;
  endfunction

  function automatic setting_t setting_at(input longint target);
    setting_t found;
    found = segments[0].setting;
    foreach (segments[i]) if (segments[i].from_edge <= target) found = segments[i].setting;
    return found;
  endfunction

  function automatic bit overlaps(input change_t change, input longint start);
    return !(change.end_edge < start || change.begin_edge >= start + LATENCY);
  endfunction

  function automatic logic [3:0] trigger_bits(input logic [15:0] score, input logic [3:0][15:0] thresholds, input bit error);
    logic [3:0] bits;
    for (int k = 0; k < 4; k++) bits[k] = !error && score > thresholds[k];
    return bits;
  endfunction

  function automatic result_t expected_value(input expect_t item, input setting_t setting);
    result_t word;
    bit error;
    word = table_value[setting.table_id][item.index];
    error = item.plan == PLAN_TABLE_MALFORMED ? 1'b1 : word[32];
    return {error, word[31:20], word[19:4], trigger_bits(word[19:4], setting.thresholds, error)};
  endfunction

  function automatic string fields(input result_t value);
    return $sformatf("error %0d tag 0x%03h score %0d trig 0x%01h", value[32], value[31:20], value[19:4], value[3:0]);
  endfunction

  function automatic string label_of(input expect_t item);
    string what;
    case (item.plan)
      PLAN_TABLE: what = $sformatf("event %s #%0d", case_name, item.index);
      PLAN_TABLE_MALFORMED: what = $sformatf("malformed copy of event %s #%0d", case_name, item.index);
      default: what = "bench-made event";
    endcase
    return $sformatf("%s (tag 0x%03h, start edge %0d)", what, item.tag, item.start);
  endfunction

  // Register mirrors
  logic [31:0] config_mirror [0:127];
  logic [31:0] status_mirror = STATUS_REG_RESET;
  logic [31:0] weight_mirror [0:511];
  bit weight_known [0:511];
  logic [31:0] dense_mirror [0:255];
  bit dense_known [0:255];
  int count_events = 0;
  int count_refused = 0;
  int count_malformed = 0;
  int count_stray = 0;
  bit enable_mirror = 1'b1;

  function automatic void mirror_reset();
    for (int a = 0; a < 128; a++) config_mirror[a] = reset_value(16'(a));
    status_mirror = STATUS_REG_RESET;
    count_events = 0;
    count_refused = 0;
    count_malformed = 0;
    count_stray = 0;
    enable_mirror = 1'b1;
  endfunction

  function automatic int saturate(input int value);
    return value > 16'hFFFF ? 16'hFFFF : value;
  endfunction

  function automatic logic [31:0] expected_register(input logic [15:0] address, output bit known);
    known = 1'b1;
    if (address == ADDR_ID) return ID_VALUE;
    if (address == ADDR_STATUS) return status_mirror;
    if (address == ADDR_EVENTS) return 32'(count_events);
    if (address == ADDR_REFUSED) return 32'(count_refused);
    if (address == ADDR_MALFORMED) return 32'(count_malformed);
    if (address == ADDR_STRAY) return 32'(count_stray);
    if (is_config(address)) return config_mirror[address[6:0]];
    if (is_weight(address)) begin
      known = weight_known[address[8:0]];
      return weight_mirror[address[8:0]];
    end
    if (is_dense(address)) begin
      known = dense_known[address[7:0]];
      return dense_mirror[address[7:0]];
    end
    return 32'h0;
  endfunction

  // Framing model
  plan_t word_plan = PLAN_NONE;
  int word_index = 0;
  result_t word_value = '0;
  expect_t pending [$];
  expect_t missed [$];
  deferred_t deferred [$];
  bit core_pin_1 = 1'b0;
  bit core_pin_2 = 1'b0;
  bit core_running = 1'b0;
  bit open_event = 1'b0;
  longint open_start = 0;
  bit open_malformed = 1'b0;
  bit has_last = 1'b0;
  longint last_start = 0;
  int accepted = 0;
  int dropped = 0;

  function automatic void close_event();
    foreach (pending[i]) begin
      if (pending[i].start == open_start) begin
        pending[i].malformed = open_malformed;
        if (pending[i].plan == PLAN_TABLE && table_value[TABLE_CASE][pending[i].index][32] != open_malformed)
          fail($sformatf("%s: the framing rules give res_error %0d, its vector %0d", label_of(pending[i]),
                         open_malformed, table_value[TABLE_CASE][pending[i].index][32]));
      end
    end
    if (open_malformed) count_malformed = saturate(count_malformed + 1);
    open_event = 1'b0;
  endfunction

  function automatic void accept_start();
    expect_t item;
    item.start = cycle;
    item.due = cycle + LATENCY;
    item.tag = obj_tag;
    item.plan = word_plan == PLAN_NONE ? PLAN_ANY : word_plan;
    item.index = word_index;
    item.value = word_value;
    item.malformed = 1'b0;
    item.optional = 1'b0;
    pending.push_back(item);
    accepted++;
    count_events = (count_events + 1) % 65536;
    has_last = 1'b1;
    last_start = cycle;
    open_event = 1'b1;
    open_start = cycle;
    open_malformed = 1'b0;
    if (obj_end) close_event();
  endfunction

  function automatic void observe_word();
    bit valid;
    bit start;
    bit last;
    longint slot;
    valid = obj_valid;
    start = obj_valid && obj_start;
    last = obj_valid && obj_end;
    if (open_event) begin
      slot = cycle - open_start;
      if (start) begin
        count_refused = saturate(count_refused + 1);
        open_malformed = 1'b1;
        if (last) note("a start word with obj_end inside an open event: the interface leaves its end open, the bench reads it as no end");
      end else if (valid) begin
        if (last) close_event();
      end else begin
        open_malformed = 1'b1;
      end
      if (open_event && slot >= 15) begin
        open_malformed = 1'b1;
        close_event();
      end
    end else if (start) begin
      if (enable_mirror && (!has_last || cycle - last_start >= INTERVAL)) accept_start();
      else count_refused = saturate(count_refused + 1);
    end else if (valid) begin
      count_stray = saturate(count_stray + 1);
    end
  endfunction

  function automatic void core_reset_seen();
    open_event = 1'b0;
    has_last = 1'b0;
    for (int i = pending.size() - 1; i >= 0; i--) begin
      if (pending[i].due > cycle + 4) begin
        note($sformatf("%s is in flight at the core reset and must give no result", label_of(pending[i])));
        pending.delete(i);
        dropped++;
      end else begin
        pending[i].optional = 1'b1;
      end
    end
    if (rst_reg_n === 1'b1) status_mirror |= STATUS_CORE_RESET;
  endfunction

  // Take the capture into and out of reset two edges after the pin, as its synchronizer does
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (!core_pin_2) begin
      if (core_running) core_reset_seen();
      core_running = 1'b0;
    end else begin
      core_running = 1'b1;
      observe_word();
    end
    core_pin_2 = core_pin_1;
    core_pin_1 = rst_core_n === 1'b1;
  end

  // Result checks
  bit result_watch = 1'b0;

  function automatic void compare(input string label, input result_t got, input result_t want);
    if (got !== want) fail($sformatf("%s: got %s, expected %s", label, fields(got), fields(want)));
  endfunction

  function automatic string table_name(input int table_id);
    if (table_id == TABLE_CASE) return "results.hex";
    if (table_id == TABLE_DEFAULT) return "results_default.hex";
    return $sformatf("the result learned after the write (table %0d)", table_id);
  endfunction

  // Check one result
  function automatic string judge(input expect_t item, input result_t got);
    string label;
    string reference;
    setting_t setting;
    bit between;
    label = label_of(item);
    reference = "";
    if (got[31:20] !== item.tag) fail($sformatf("%s: res_tag 0x%03h, expected the start word's 0x%03h", label, got[31:20], item.tag));
    if (got[32] !== item.malformed) fail($sformatf("%s: res_error %0d, expected %0d", label, got[32], item.malformed));
    if (got[32] && got[3:0] != 4'h0) fail($sformatf("%s: res_trig 0x%01h with res_error set", label, got[3:0]));
    case (item.plan)
      PLAN_EXACT: begin
        compare(label, got, item.value);
        reference = "the bench's value";
      end
      PLAN_ANY: reference = "tag and framing only";
      default: begin
        between = 1'b0;
        foreach (changes[i]) if (overlaps(changes[i], item.start)) between = 1'b1;
        setting = setting_at(item.start);
        if (between) begin
          deferred.push_back('{item, got});
          reference = "judged at the end, it met a configuration change";
        end else if (setting.table_id == TABLE_NONE || (setting.table_id <= TABLE_DEFAULT && !table_known[setting.table_id][item.index])) begin
          fail($sformatf("%s: the bench has no reference result for it", label));
        end else if (!table_known[setting.table_id][item.index]) begin
          table_known[setting.table_id][item.index] = 1'b1;
          table_value[setting.table_id][item.index] = {got[35:4], 4'h0};
          if (got[3:0] !== trigger_bits(got[19:4], setting.thresholds, got[32]))
            fail($sformatf("%s: res_trig 0x%01h does not follow score %0d and the thresholds", label, got[3:0], got[19:4]));
          reference = "taken as the new reference after the write";
        end else begin
          if (table_value[setting.table_id][item.index][31:20] != item.tag)
            fail($sformatf("%s: the vector's tag is 0x%03h", label, table_value[setting.table_id][item.index][31:20]));
          compare(label, got, expected_value(item, setting));
          reference = table_name(setting.table_id);
        end
      end
    endcase
    return reference;
  endfunction

  function automatic void resolve(input deferred_t entry);
    setting_t candidates [$];
    setting_t old_setting;
    setting_t new_setting;
    bit mixed;
    bit score_ok;
    bit trig_ok;
    bit bit_ok;
    bit any_known;
    string which;
    expect_t item;
    result_t got;
    item = entry.item;
    got = entry.got;
    mixed = 1'b0;
    old_setting = setting_at(item.start);
    new_setting = old_setting;
    candidates.push_back(old_setting);
    foreach (changes[i]) begin
      if (overlaps(changes[i], item.start)) begin
        candidates.push_back(changes[i].earlier);
        candidates.push_back(changes[i].later);
        new_setting = changes[i].later;
        mixed |= changes[i].mixed;
      end
    end
    old_setting = candidates[1];

    // Score from any candidate table, or free across a register-port reset
    score_ok = mixed;
    any_known = 1'b0;
    foreach (candidates[c]) begin
      if (candidates[c].table_id >= 0 && table_known[candidates[c].table_id][item.index]) begin
        any_known = 1'b1;
        if (table_value[candidates[c].table_id][item.index][19:4] == got[19:4]) score_ok = 1'b1;
      end
    end

    // Each trigger bit from one of the candidate thresholds
    trig_ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      bit_ok = 1'b0;
      foreach (candidates[c]) if (got[k] == (!got[32] && got[19:4] > candidates[c].thresholds[k])) bit_ok = 1'b1;
      trig_ok &= bit_ok;
    end

    if (old_setting.table_id >= 0 && table_known[old_setting.table_id][item.index] && got === expected_value(item, old_setting)) which = "the old one";
    else if (new_setting.table_id >= 0 && table_known[new_setting.table_id][item.index] && got === expected_value(item, new_setting)) which = "the new one";
    else if (mixed) which = "a mix of old and reset values";
    else which = "a mix of old and new values";
    if (!any_known && !mixed) which = {which, ", with no reference to compare the score"};
    note($sformatf("%s ran across a configuration change: its result (%s) is %s", label_of(item), fields(got), which));
    if (!score_ok) fail($sformatf("%s: score %0d is neither the old nor the new one", label_of(item), got[19:4]));
    if (!trig_ok) fail($sformatf("%s: res_trig 0x%01h follows neither the old nor the new thresholds", label_of(item), got[3:0]));
  endfunction

  function automatic void record_latency(input longint latency);
    if (!latency_seen || latency < latency_min) latency_min = latency;
    if (!latency_seen || latency > latency_max) latency_max = latency;
    latency_seen = 1'b1;
  endfunction

  function automatic void check_result_port();
    longint taken;
    result_t got;
    int found;
    string reference;
    taken = cycle + 1;
    got = {res_error, res_tag, res_score, res_trig};
    while (pending.size() > 0 && pending[0].due < taken) begin
      if (!pending[0].optional) begin
        fail($sformatf("%s: no result at edge %0d", label_of(pending[0]), pending[0].due));
        missed.push_back(pending[0]);
        if (missed.size() > 8) void'(missed.pop_front());
      end
      void'(pending.pop_front());
    end
    if (res_valid === 1'b1) begin
      found = -1;
      foreach (pending[i]) if (pending[i].due == taken) found = i;
      if (found >= 0) begin
        record_latency(taken - pending[found].start);
        results_checked++;
        reference = judge(pending[found], got);
        note($sformatf("result of %s: %s, latency %0d, against %s", label_of(pending[found]), fields(got), taken - pending[found].start, reference));
        pending.delete(found);
      end else begin
        foreach (pending[i]) if (found < 0 && pending[i].tag == res_tag) found = i;
        if (found >= 0) begin
          record_latency(taken - pending[found].start);
          fail($sformatf("%s: result at latency %0d, expected %0d", label_of(pending[found]), taken - pending[found].start, LATENCY));
          pending.delete(found);
        end else begin
          foreach (missed[i]) if (found < 0 && missed[i].tag == res_tag) found = i;
          if (found >= 0) begin
            record_latency(taken - missed[found].start);
            fail($sformatf("%s: result at latency %0d, expected %0d", label_of(missed[found]), taken - missed[found].start, LATENCY));
            missed.delete(found);
          end else begin
            fail($sformatf("unexpected result at edge %0d: %s", taken, fields(got)));
          end
        end
      end
    end else if (res_valid !== 1'b0) begin
      fail("res_valid is unknown");
    end else if (got !== '0) begin
      fail($sformatf("result outputs not low while res_valid is low: %s", fields(got)));
    end
  endfunction

  always @(negedge clk_core) if (result_watch) check_result_port();

  // Object words
  longint driven_edge = 0;
  longint last_sent = 0;
  int started = 0;
  word_t lines [0:15];

  function automatic word_t make_word(input bit valid, input bit start, input bit last, input logic [11:0] tag, input logic [63:0] data);
    return {1'b0, valid, start, last, tag, data};
  endfunction

  function automatic void put(input word_t word, input plan_t plan, input int index, input result_t value);
    obj_valid = word[78];
    obj_start = word[77];
    obj_end = word[76];
    obj_tag = word[75:64];
    obj_data = word[63:0];
    word_plan = plan;
    word_index = index;
    word_value = value;
    driven_edge = cycle + 1;
  endfunction

  task automatic drive(input word_t word, input plan_t plan = PLAN_NONE, input int index = 0, input result_t value = '0);
    @(negedge clk_core);
    put(word, plan, index, value);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive('0);
  endtask

  // Drive zeros until the word can be taken at the given edge
  task automatic drive_at(input longint target, input word_t word, input plan_t plan = PLAN_NONE, input int index = 0, input result_t value = '0);
    @(negedge clk_core);
    while (cycle + 1 < target) begin
      put('0, PLAN_NONE, 0, '0);
      @(negedge clk_core);
    end
    if (cycle + 1 > target) fail($sformatf("bench: the word for edge %0d comes late", target));
    put(word, plan, index, value);
  endtask

  task automatic load_lines(input int index);
    for (int line = 0; line < 16; line++) lines[line] = case_words[16 * index + line];
  endtask

  // Send the buffered event
  task automatic send_lines(input plan_t plan, input int index, input result_t value = '0);
    drive(lines[0], plan, index, value);
    last_sent = driven_edge;
    started++;
    for (int line = 1; line < 16; line++) drive(lines[line]);
    drive('0);
  endtask

  task automatic send_lines_at(input longint target, input plan_t plan, input int index, input result_t value = '0);
    drive_at(target, lines[0], plan, index, value);
    last_sent = driven_edge;
    started++;
    for (int line = 1; line < 16; line++) drive(lines[line]);
    drive('0);
  endtask

  // Send one case event
  task automatic send_event(input int index, input int spacing = INTERVAL, input bit counted = 1'b1);
    load_lines(index);
    send_lines(PLAN_TABLE, index);
    if (counted) results_planned++;
    note($sformatf("sent event %s #%0d (tag 0x%03h, %0d objects) at edge %0d", case_name, index, lines[0][75:64], objects_of(index), last_sent));
    while (driven_edge < last_sent + spacing - 1) drive('0);
  endtask

  task automatic send_case(input int spacing);
    for (int i = 0; i < case_event_count; i++) send_event(i, spacing);
    note($sformatf("case %s: %0d events sent at a spacing of %0d", case_name, case_event_count, spacing));
  endtask

  task automatic send_strays(input int count, input int gap = 1);
    for (int i = 0; i < count; i++) begin
      drive(make_word(1'b1, 1'b0, 1'b0, 12'hB00 + 12'(i), {4{16'(i)}}));
      if (gap > 1) idle(gap - 1);
    end
    drive('0);
  endtask

  // Background stream state
  bit stream_run = 1'b0;
  bit stray_on = 1'b0;
  int stream_sent = 0;

  // Wait at a clk_reg falling edge for a point in the gap after a start
  task automatic wait_gap(input int offset);
    do @(negedge clk_reg); while (!(cycle >= last_sent + offset && cycle < last_sent + offset + 30));
  endtask

  // Register port
  bit host_busy = 1'b0;
  bit ack_watch = 1'b0;

  always @(negedge clk_reg) begin
    if (ack_watch && !host_busy && rst_reg_n === 1'b1 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b without a request", reg_ack));
  end

  // Set up the bus, then raise the request at a clk_reg falling edge
  task automatic request_begin(input bit write, input logic [15:0] address, input logic [31:0] data);
    host_busy = 1'b1;
    @(posedge clk_reg);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    @(negedge clk_reg);
    reg_req = 1'b1;
  endtask

  // Count clk_reg edges up to the first that sees the acknowledge high
  task automatic request_wait_ack(output int waited, output logic [31:0] read_data);
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for %s within %0d clk_reg cycles", register_name(reg_addr), ACK_TIMEOUT));
  endtask

  task automatic request_drop();
    reg_req = 1'b0;
  endtask

  task automatic request_wait_low(output int waited);
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after the request for %s fell", register_name(reg_addr)));
    host_busy = 1'b0;
  endtask

  function automatic void bound_rise(input int waited, input string what);
    if (waited > ack_rise_max) ack_rise_max = waited;
    if (waited > ACK_RISE_LIMIT) fail($sformatf("reg_ack for %s rose after %0d clk_reg cycles, bound %0d", what, waited, ACK_RISE_LIMIT));
  endfunction

  function automatic void bound_fall(input int waited, input string what);
    if (waited > ack_fall_max) ack_fall_max = waited;
    if (waited > ACK_FALL_LIMIT) fail($sformatf("reg_ack for %s fell after %0d clk_reg cycles, bound %0d", what, waited, ACK_FALL_LIMIT));
  endfunction

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    string what;
    if (write) what = {"write of ", register_name(address)};
    else what = {"read of ", register_name(address)};
    request_begin(write, address, data);
    request_wait_ack(waited, read_data);
    bound_rise(waited, what);
    request_drop();
    request_wait_low(waited);
    bound_fall(waited, what);
    accesses++;
  endtask

  // Mirror the effect of a write whose acknowledge the host has seen
  function automatic void written(input logic [15:0] address, input logic [31:0] data);
    if (is_config(address)) config_mirror[address[6:0]] = data & field_mask(address);
    if (address == ADDR_CONTROL) enable_mirror = data[0];
    if (address == ADDR_STATUS) status_mirror &= ~(data & 32'h3);
    if (address == ADDR_EVENTS) count_events = 0;
    if (address == ADDR_REFUSED) count_refused = 0;
    if (address == ADDR_MALFORMED) count_malformed = 0;
    if (address == ADDR_STRAY) count_stray = 0;
    if (is_weight(address)) begin
      weight_mirror[address[8:0]] = data;
      weight_known[address[8:0]] = 1'b1;
    end
    if (is_dense(address)) begin
      dense_mirror[address[7:0]] = data;
      dense_known[address[7:0]] = 1'b1;
    end
  endfunction

  function automatic setting_t with_threshold(input setting_t setting, input logic [15:0] address, input logic [31:0] data);
    setting_t result;
    result = setting;
    if (address >= ADDR_THRESHOLD && address <= ADDR_THRESHOLD + 3) result.thresholds[address[1:0]] = data[15:0];
    return result;
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int change;
    bit threshold;
    threshold = address >= ADDR_THRESHOLD && address <= ADDR_THRESHOLD + 3;
    if (threshold) change = begin_change(1'b0);
    access(1'b1, address, data, unused);
    written(address, data);
    if (threshold) end_change(change, with_threshold(setting_now, address, data));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] want, input string when = "");
    logic [31:0] got;
    read_register(address, got);
    if (got !== want) fail($sformatf("%s reads 0x%08h, expected 0x%08h%s", register_name(address), got, want, when));
  endtask

  task automatic check_mirrored(input logic [15:0] address, input string when = "");
    bit known;
    logic [31:0] want;
    if (address == ADDR_EVENTS && stream_run) wait_gap(20);
    want = expected_register(address, known);
    if (known) check_register(address, want, when);
  endtask

  task automatic check_counters(input string when = "");
    for (logic [15:0] a = ADDR_EVENTS; a <= ADDR_STRAY; a++) check_mirrored(a, when);
    note($sformatf("counters checked%s: EVENTS %0d, REFUSED %0d, MALFORMED %0d, STRAY %0d", when, count_events, count_refused, count_malformed, count_stray));
  endtask

  task automatic clear_counters();
    for (logic [15:0] a = ADDR_EVENTS; a <= ADDR_STRAY; a++) write_register(a, 32'h0);
  endtask

  function automatic void config_addresses(ref logic [15:0] list [$]);
    list.push_back(ADDR_CONTROL);
    for (int k = 0; k < 4; k++) list.push_back(ADDR_THRESHOLD + 16'(k));
    for (int k = 0; k < 9; k++) list.push_back(ADDR_SHIFT + 16'(k));
    for (int e = 0; e < 8; e++) list.push_back(ADDR_GAMMA + 16'(e));
    for (int e = 0; e < 8; e++) list.push_back(ADDR_BETA + 16'(e));
    for (int k = 0; k < 16; k++) list.push_back(ADDR_BIAS1 + 16'(k));
    list.push_back(ADDR_BIAS2);
  endfunction

  task automatic check_all_registers(input string when = "");
    logic [15:0] list [$];
    config_addresses(list);
    check_mirrored(ADDR_ID, when);
    check_mirrored(ADDR_STATUS, when);
    foreach (list[i]) check_mirrored(list[i], when);
    check_counters(when);
  endtask

  // Write every configuration register that differs from its reset value
  task automatic restore_defaults();
    logic [15:0] list [$];
    config_addresses(list);
    foreach (list[i]) if (config_mirror[list[i][6:0]] !== reset_value(list[i])) write_register(list[i], reset_value(list[i]));
  endtask

  task automatic apply_case(input bit changed_only = 1'b0);
    setting_t setting;
    result_t word;
    logic [3:0] bits;
    logic [15:0] address;
    logic [31:0] data;
    bit known;
    int count;
    count = 0;
    for (int i = 0; i < case_register_count; i++) begin
      address = case_registers[i][47:32];
      data = case_registers[i][31:0];
      if (!changed_only || !is_mapped(address) || expected_register(address, known) !== (data & field_mask(address)) || !known) begin
        write_register(address, data);
        count++;
      end
    end
    setting.table_id = TABLE_CASE;
    for (int k = 0; k < 4; k++) setting.thresholds[k] = config_mirror[7'h10 + k][15:0];
    set_setting(setting);

    // Confirm that the vectors' trigger bits follow the thresholds
    for (int i = 0; i < case_event_count; i++) begin
      word = table_value[TABLE_CASE][i];
      bits = trigger_bits(word[19:4], setting.thresholds, word[32]);
      if (word[3:0] !== bits) fail($sformatf("case %s event %0d: vector trig 0x%01h, the thresholds give 0x%01h", case_name, i, word[3:0], bits));
      if (case_has_defaults && table_value[TABLE_DEFAULT][i][3:0] !== 4'h0) fail($sformatf("case %s event %0d: default trig is not 0", case_name, i));
    end
    note($sformatf("case %s applied: %0d register writes", case_name, count));
  endtask

  // Wait for every expected result, then judge the events that met a change
  task automatic settle();
    int waited;
    waited = 0;
    while ((pending.size() > 0 || open_event) && waited < 4 * LATENCY) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (4) @(negedge clk_core);
    foreach (deferred[i]) resolve(deferred[i]);
    deferred.delete();
  endtask

  function automatic logic [31:0] case_register(input logic [15:0] address);
    for (int i = 0; i < case_register_count; i++) if (case_registers[i][47:32] == address) return case_registers[i][31:0];
    fail($sformatf("case %s does not write %s", case_name, register_name(address)));
    return 32'h0;
  endfunction

  function automatic int median_score(input int table_id);
    int scores [$];
    for (int i = 0; i < case_event_count; i++) if (!table_value[table_id][i][32]) scores.push_back(int'(table_value[table_id][i][19:4]));
    scores.sort();
    return scores.size() > 0 ? scores[scores.size() / 2] : 0;
  endfunction

  // Power-up with both resets together
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    mirror_reset();
    foreach (weight_known[i]) weight_known[i] = 1'b0;
    foreach (dense_known[i]) dense_known[i] = 1'b0;
    setting_default.table_id = TABLE_DEFAULT;
    setting_default.thresholds = {4{16'hFFFF}};
    setting_now.table_id = TABLE_NONE;
    setting_now.thresholds = {4{16'hFFFF}};
    segments.push_back('{0, setting_now});
    repeat (6) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (3) @(negedge clk_reg);
    result_watch = 1'b1;
    ack_watch = 1'b1;
    note("both resets released");
  endtask

  // Core reset pulse
  task automatic core_reset_pulse(input int cycles, output longint rise);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    rise = cycle;
  endtask

  // Register-port reset
  int reset_change = -1;

  function automatic void reg_reset_falls();
    rst_reg_n = 1'b0;
    reset_change = begin_change(1'b1);
    mirror_reset();
  endfunction

  function automatic void reg_reset_rises();
    rst_reg_n = 1'b1;
    mirror_reset();
    end_change(reset_change, setting_default, 2);
  endfunction

  task automatic reg_reset_hold(input int cycles, input bit ack_low = 1'b1);
    for (int i = 1; i <= cycles; i++) begin
      @(negedge clk_reg);
      if (i >= 3 && ack_low && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
        fail($sformatf("reg_ack %b, reg_rdata 0x%08h during a register-port reset", reg_ack, reg_rdata));
    end
  endtask

  task automatic reg_reset_pulse(input int cycles);
    @(negedge clk_reg);
    reg_reset_falls();
    reg_reset_hold(cycles);
    reg_reset_rises();
  endtask

  // Test: workload
  task automatic test_workload();
    logic [31:0] refused;
    int earlier;
    bit clean;
    int planned_279;
    load_case("workload");
    apply_case();
    check_counters(" before the stream");

    // Stream at 280
    drive('0);
    $display("FIGURE stream_start_ns %0.1f", $realtime);
    earlier = failures;
    send_case(INTERVAL);
    settle();
    $display("FIGURE stream_end_ns %0.1f", $realtime);
    check_counters(" after the stream at 280");
    read_register(ADDR_REFUSED, refused);
    clean = failures == earlier && refused == 0 && results_checked == case_event_count;
    if (clean) note($sformatf("spacing 280: %0d results checked, %0d refused, all correct", results_checked, refused));
    else note($sformatf("spacing 280: %0d results checked, %0d refused, with failures", results_checked, refused));

    // Stream at 279
    clear_counters();
    earlier = results_checked;
    for (int i = 0; i < case_event_count; i++) begin
      send_event(i, INTERVAL - 1, i % 2 == 0);
    end
    settle();
    check_counters(" after the stream at 279");
    read_register(ADDR_REFUSED, refused);
    planned_279 = (case_event_count + 1) / 2;
    note($sformatf("spacing 279: %0d results, %0d starts refused", results_checked - earlier, refused));
    if (refused == 0) fail("no start refused at a spacing of 279");
    if (clean && refused != 0) $display("FIGURE event_interval_cycles %0d", INTERVAL);
    if (results_checked - earlier != planned_279) fail($sformatf("spacing 279: %0d results, expected %0d", results_checked - earlier, planned_279));
  endtask

  // Test: sizes
  task automatic test_sizes();
    int order [$];
    load_case("sizes");
    apply_case();
    drive('0);
    send_case(INTERVAL);
    settle();
    check_counters(" after the sizes stream");

    // Replay in a shuffled order at spacings of 280 to 302
    for (int i = 0; i < case_event_count; i++) order.push_back((i * 13 + 5) % case_event_count);
    foreach (order[i]) send_event(order[i], INTERVAL + (i * 7) % 23);
    settle();
    check_counters(" after the shuffled replay");
  endtask

  function automatic int find_event(input int objects, input bit single);
    for (int i = 0; i < case_event_count; i++) begin
      if (table_value[TABLE_CASE][i][32]) continue;
      if (single && case_words[16 * i][78:76] == 3'b111) return i;
      if (!single && objects_of(i) == objects && case_words[16 * i + 15][76]) return i;
    end
    fail($sformatf("case %s has no well-formed event of %0d objects", case_name, objects));
    return 0;
  endfunction

  // Test: framing
  task automatic test_framing();
    int single;
    int full;
    int good;
    word_t word;
    load_case("framing");
    apply_case();
    drive('0);
    send_case(INTERVAL);
    settle();
    check_counters(" after the framing case");
    clear_counters();

    single = find_event(1, 1'b1);
    full = find_event(16, 1'b0);
    good = 0;
    while (good == single || good == full || table_value[TABLE_CASE][good][32]) good++;
    note($sformatf("bench-made framing around event #%0d (one word) and #%0d (16 words)", single, full));

    // Start 279 cycles after an accepted start, then a good start at 280
    load_lines(full);
    send_lines(PLAN_TABLE, full);
    results_planned++;
    word = case_words[16 * single];
    drive_at(last_sent + INTERVAL - 1, make_word(1'b1, 1'b1, 1'b1, 12'hE01, word[63:0]), PLAN_ANY);
    load_lines(good);
    send_lines_at(last_sent + INTERVAL, PLAN_TABLE, good);
    results_planned++;
    note("early start at 279 sent between two good events");

    // Start one cycle after an accepted single-word event, then a stray word
    drive_at(last_sent + INTERVAL, word, PLAN_TABLE, single);
    last_sent = driven_edge;
    results_planned++;
    drive(make_word(1'b1, 1'b1, 1'b1, 12'hE02, word[63:0]), PLAN_ANY);
    drive(make_word(1'b1, 1'b0, 1'b0, 12'hE03, ~word[63:0]));
    drive('0);
    note("start one cycle after an accepted start, and a stray word, sent");

    // Start stuck high with obj_end for 300 cycles: accepted at 0 and 280, refused otherwise
    drive_at(last_sent + INTERVAL, word, PLAN_TABLE, single);
    last_sent = driven_edge;
    for (int i = 1; i < 300; i++) drive(word, PLAN_TABLE, single);
    drive('0);
    results_planned += 2;
    note("start word held high for 300 cycles");

    // Start stuck high without an end for 20 cycles: one malformed event
    drive_at(last_sent + 2 * INTERVAL, {word[79:77], 1'b0, word[75:0]}, PLAN_TABLE_MALFORMED, single);
    last_sent = driven_edge;
    for (int i = 1; i < 20; i++) drive({word[79:77], 1'b0, word[75:0]}, PLAN_TABLE_MALFORMED, single);
    drive('0);
    results_planned++;
    note("start word without an end held high for 20 cycles");

    // Missing start: the other words are stray
    load_lines(full);
    lines[0] = '0;
    send_lines_at(last_sent + INTERVAL, PLAN_NONE, full);
    drive('0);
    note("event without its start word sent");

    // End without start, and flags without obj_valid
    drive(make_word(1'b1, 1'b0, 1'b1, 12'hE04, 64'h1));
    drive(make_word(1'b0, 1'b1, 1'b0, 12'hE05, 64'h2));
    drive(make_word(1'b0, 1'b1, 1'b1, 12'hE06, 64'h3));
    drive(make_word(1'b0, 1'b0, 1'b1, 12'hE07, 64'h4));
    drive('0);

    // Missing end: slot 15 passes, same objects, so the same score with res_error
    load_lines(full);
    lines[15][76] = 1'b0;
    send_lines_at(last_sent + INTERVAL, PLAN_TABLE_MALFORMED, full);
    drive('0);
    results_planned++;
    note("event without its end word sent");

    // Repeated start inside an event: slot 8 empty, result free but malformed
    load_lines(full);
    lines[8] = make_word(1'b1, 1'b1, 1'b0, 12'hE08, lines[8][63:0]);
    send_lines_at(last_sent + INTERVAL, PLAN_ANY, full);
    drive('0);
    results_planned++;
    note("event with a second start at slot 8 sent");

    // Good event to close
    drive_at(last_sent + INTERVAL - 1, '0);
    send_event(good);
    settle();
    check_counters(" after the bench-made framing");
  endtask

  // Test: registers
  task automatic test_registers();
    logic [15:0] list [$];
    logic [15:0] unmapped [$];
    logic [31:0] patterns [3];
    logic [15:0] address;
    int rotation [4];
    int count;
    longint rise;

    // Reset values
    check_register(ADDR_ID, ID_VALUE, " after power-up");
    check_register(ADDR_CONTROL, 32'h1, " after power-up");
    check_register(ADDR_STATUS, STATUS_REG_RESET, " after power-up");
    config_addresses(list);
    foreach (list[i]) check_register(list[i], reset_value(list[i]), " after power-up");
    check_counters(" after power-up");
    note("reset values checked");

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{16'h0007, 16'h0008, 16'h0009, 16'h000A, 16'h000F, 16'h0014, 16'h0017, 16'h0018, 16'h001F, 16'h0029,
                 16'h002A, 16'h002F, 16'h0051, 16'h0052, 16'h0058, 16'h0060, 16'h0070, 16'h0080, 16'h0090, 16'h0100,
                 16'h0200, 16'h0400, 16'h0800, 16'h0FFF, 16'h1200, 16'h1201, 16'h13FF, 16'h1400, 16'h1800, 16'h1FFF,
                 16'h2100, 16'h2101, 16'h2200, 16'h2400, 16'h2800, 16'h3000, 16'h3010, 16'h4000, 16'h4001, 16'h5000,
                 16'h6000, 16'h8000, 16'h8001, 16'h8010, 16'h8050, 16'h9000, 16'hA000, 16'hC000, 16'hE000, 16'hFFFF};
    foreach (unmapped[i]) check_register(unmapped[i], 32'h0);
    foreach (unmapped[i]) write_register(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) check_register(unmapped[i], 32'h0, " after a write");
    check_all_registers(" after writes to unmapped addresses");
    note($sformatf("%0d unmapped addresses checked", unmapped.size()));

    // Read/write of every configuration register
    patterns = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA};
    foreach (list[i]) begin
      foreach (patterns[p]) begin
        write_register(list[i], patterns[p]);
        check_register(list[i], patterns[p] & field_mask(list[i]));
      end
    end
    check_all_registers(" after the patterns");
    foreach (list[i]) write_register(list[i], reset_value(list[i]));
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_ID, 32'h0);
    check_all_registers(" after restoring the reset values");
    note("configuration registers read and written");

    // STATUS: write 1 to clear
    write_register(ADDR_STATUS, 32'h0);
    write_register(ADDR_STATUS, STATUS_CORE_RESET);
    check_register(ADDR_STATUS, STATUS_REG_RESET, " after writing 0 and CORE_RESET");
    write_register(ADDR_STATUS, 32'hFFFF_FFFE);
    check_register(ADDR_STATUS, 32'h0, " after clearing REG_RESET");
    core_reset_pulse(8, rise);
    idle(4);
    check_register(ADDR_STATUS, STATUS_CORE_RESET, " after a core reset");
    write_register(ADDR_STATUS, STATUS_REG_RESET);
    check_register(ADDR_STATUS, STATUS_CORE_RESET, " after writing REG_RESET");
    write_register(ADDR_STATUS, STATUS_CORE_RESET);
    check_register(ADDR_STATUS, 32'h0, " after clearing CORE_RESET");

    // Both resets, the core released five core cycles after the registers
    @(negedge clk_reg);
    rst_core_n = 1'b0;
    reg_reset_falls();
    reg_reset_hold(4);
    reg_reset_rises();
    repeat (5) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_reg);
    check_register(ADDR_STATUS, STATUS_REG_RESET | STATUS_CORE_RESET, " after the core left reset 5 cycles after the registers");
    write_register(ADDR_STATUS, 32'h3);

    // Both resets released together
    @(negedge clk_reg);
    rst_core_n = 1'b0;
    reg_reset_falls();
    reg_reset_hold(4);
    rst_core_n = 1'b1;
    reg_reset_rises();
    repeat (3) @(negedge clk_reg);
    check_register(ADDR_STATUS, STATUS_REG_RESET, " after both resets released together");
    note("STATUS checked");

    // Memories: every part of every weight word, every dense word
    for (int a = 0; a < 512; a++) write_register(ADDR_WEIGHT + 16'(a), sweep_data(ADDR_WEIGHT + 16'(a), 32'h0));
    for (int a = 0; a < 256; a++) write_register(ADDR_DENSE + 16'(a), sweep_data(ADDR_DENSE + 16'(a), 32'h0F0F_0000));
    for (int a = 0; a < 512; a++) check_mirrored(ADDR_WEIGHT + 16'(a));
    for (int a = 0; a < 256; a++) check_mirrored(ADDR_DENSE + 16'(a));
    check_all_registers(" after the memory sweep");
    note("weight memory (512 parts) and dense memory (256 words) written and read");

    // Counters from bench-made words
    drive('0);
    drive(make_word(1'b1, 1'b1, 1'b1, 12'hC01, 64'h0102_0304_0506_0708), PLAN_ANY);
    results_planned++;
    last_sent = driven_edge;
    drive_at(last_sent + 5, make_word(1'b1, 1'b1, 1'b1, 12'hC02, 64'h0));
    send_strays(3);
    drive_at(last_sent + INTERVAL, make_word(1'b1, 1'b1, 1'b0, 12'hC03, 64'h1111_2222_3333_4444), PLAN_ANY);
    results_planned++;
    drive(make_word(1'b1, 1'b0, 1'b0, 12'hC03, 64'h5555_6666_7777_0000));
    drive('0);
    drive(make_word(1'b1, 1'b0, 1'b1, 12'hC03, 64'h0123_4567_89AB_CDEF));
    drive('0);
    settle();
    if (count_events != 2 || count_refused != 1 || count_malformed != 1 || count_stray != 3) fail("bench: counter plan broken");
    check_counters(" after bench-made words");
    write_register(ADDR_EVENTS, 32'h1234_5678);
    check_counters(" after clearing EVENTS");
    write_register(ADDR_REFUSED, 32'hFFFF_FFFF);
    check_counters(" after clearing REFUSED");
    write_register(ADDR_MALFORMED, 32'h0);
    check_counters(" after clearing MALFORMED");
    write_register(ADDR_STRAY, 32'hA5A5_A5A5);
    check_counters(" after clearing STRAY");

    // ENABLE low refuses starts
    load_case("workload");
    apply_case();
    check_all_registers(" after applying the workload");
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    check_register(ADDR_CONTROL, 32'h0);
    drive('0);
    send_event(0, INTERVAL, 1'b0);
    settle();
    check_counters(" with ENABLE low");
    write_register(ADDR_CONTROL, 32'h1);
    drive('0);
    send_event(1);
    settle();
    check_counters(" with ENABLE high again");
    note("ENABLE checked");

    // Same-value memory writes during the stream
    stream_run = 1'b1;
    count = 0;
    fork
      begin
        send_case(INTERVAL);
        stream_run = 1'b0;
      end
      while (stream_run) begin
        for (int i = 0; i < case_register_count && stream_run; i++) begin
          address = case_registers[i][47:32];
          if (is_weight(address) || is_dense(address)) begin
            write_register(address, case_registers[i][31:0]);
            count++;
          end
        end
      end
    join
    note($sformatf("%0d memory words rewritten with their own values during the stream", count));
    settle();

    // Changes during the stream
    count = 0;
    for (int i = 0; i < case_event_count && count < 4; i++) if (objects_of(i) == 16) rotation[count++] = i;
    if (count < 4) fail("workload has fewer than four full events");
    memory_change_during_stream(rotation, ADDR_WEIGHT + 16'h80, 1, 2, 30, "weight word 16 part 0");
    memory_change_during_stream(rotation, ADDR_DENSE + 16'h20, 4, 3, 245, "dense words 32 to 35");
    threshold_change_during_stream(rotation);
    check_counters(" after the writes during the stream");

    // Saturating counters
    write_register(ADDR_CONTROL, 32'h0);
    clear_counters();
    drive('0);
    for (int i = 0; i < 65540; i++) begin
      drive(make_word(1'b1, 1'b1, 1'b1, 12'hD00, 64'(i)));
      drive(make_word(1'b1, 1'b0, 1'b0, 12'hD01, 64'(i)));
    end
    drive('0);
    idle(8);
    if (count_refused != 16'hFFFF || count_stray != 16'hFFFF) fail("bench: saturation plan broken");
    check_counters(" after 65540 refused starts and 65540 stray words");
    clear_counters();
    check_counters(" after clearing the saturated counters");
    write_register(ADDR_CONTROL, 32'h1);
    note("REFUSED and STRAY saturate at 65535");
  endtask

  // Replace a memory word while a rotation of events runs, then put it back
  task automatic memory_change_during_stream(input int rotation [4], input logic [15:0] address, input int words, input int table_id,
                                             input int offset, input string what);
    logic [31:0] old_value [$];
    setting_t changed;
    setting_t restored;
    int change;
    int first;
    int differ;
    for (int w = 0; w < words; w++) old_value.push_back(case_register(address + 16'(w)));
    changed = setting_now;
    changed.table_id = table_id;
    restored = setting_now;
    drive('0);
    first = started;
    fork
      begin
        for (int round = 0; round < 6; round++) begin
          for (int r = 0; r < 4; r++) send_event(rotation[r]);
        end
      end
      begin
        wait (started == first + 4);
        while (cycle < last_sent + offset) @(negedge clk_reg);
        note($sformatf("%s: inverting from edge %0d of event %0d of the rotation", what, cycle - last_sent, started - first));
        change = begin_change(1'b0);
        for (int w = 0; w < words; w++) write_register(address + 16'(w), ~old_value[w]);
        end_change(change, changed);
        note($sformatf("%s inverted by edge %0d of event %0d", what, cycle - last_sent, started - first));
        wait (started == first + 14);
        while (cycle < last_sent + offset) @(negedge clk_reg);
        note($sformatf("%s: restoring from edge %0d of event %0d of the rotation", what, cycle - last_sent, started - first));
        change = begin_change(1'b0);
        for (int w = 0; w < words; w++) write_register(address + 16'(w), old_value[w]);
        end_change(change, restored);
        note($sformatf("%s restored by edge %0d of event %0d", what, cycle - last_sent, started - first));
      end
    join
    settle();
    for (int w = 0; w < words; w++) check_mirrored(address + 16'(w), " after the change during the stream");

    // The write must have reached some result
    differ = 0;
    foreach (rotation[r]) begin
      if (!table_known[table_id][rotation[r]]) fail($sformatf("no result of event #%0d after the change of %s", rotation[r], what));
      else if (table_value[table_id][rotation[r]][19:4] != table_value[TABLE_CASE][rotation[r]][19:4]) differ++;
    end
    note($sformatf("%s: %0d of 4 events changed their score while it was changed", what, differ));
    if (differ == 0) fail($sformatf("the change of %s reached no result", what));
  endtask

  task automatic threshold_change_during_stream(input int rotation [4]);
    logic [31:0] old_value;
    int first;
    old_value = config_mirror[7'h11];
    drive('0);
    first = started;
    fork
      begin
        for (int round = 0; round < 3; round++) begin
          for (int r = 0; r < 4; r++) send_event(rotation[r]);
        end
      end
      begin
        wait (started == first + 4);
        while (cycle < last_sent + 150) @(negedge clk_reg);
        write_register(ADDR_THRESHOLD + 1, 32'h0);
        note($sformatf("THRESHOLD[1] changed from %0d to 0 during event %0d of the rotation", old_value, started - first));
        wait (started == first + 8);
        while (cycle < last_sent + 270) @(negedge clk_reg);
        write_register(ADDR_THRESHOLD + 1, old_value);
        note($sformatf("THRESHOLD[1] restored during event %0d of the rotation", started - first));
      end
    join
    settle();
  endtask

  function automatic string direction(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // Give the memory words of the cut accesses known values
  task automatic prepare_cut_words();
    for (int part = 0; part < 8; part++) write_register(ADDR_WEIGHT + 16'h1E0 + 16'(part), sweep_data(ADDR_WEIGHT + 16'h1E0 + 16'(part), 32'h7700_0000));
    for (int w = 200; w < 216; w++) write_register(ADDR_DENSE + 16'(w), sweep_data(ADDR_DENSE + 16'(w), 32'h0077_0000));
  endtask

  // Raise a request, cut it with a core or register-port reset after a delay, and check what was performed
  task automatic access_cut_by_reset(input bit core, input int kind, input real delay, input int step);
    logic [15:0] address;
    logic [15:0] neighbour;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] got;
    bit write;
    bit known;
    bit acknowledged;
    real fall;
    real risen;
    int waited;
    string what;
    write = kind % 2 == 0;
    case (kind)
      0: address = ADDR_WEIGHT + 16'h1E0 + 16'(step % 8);
      1: address = ADDR_WEIGHT + 16'((step * 11) % 192);
      2: address = ADDR_DENSE + 16'(200 + step % 16);
      3: address = ADDR_DENSE + 16'(step % 36);
      4: address = ADDR_BIAS1 + 16'(step % 16);
      default: address = ADDR_GAMMA + 16'(step % 8);
    endcase
    neighbour = kind == 0 ? ADDR_WEIGHT + 16'h1E0 + 16'((step + 1) % 8) : address;
    old_value = expected_register(address, known);
    data = kind == 4 ? 32'(step * 37) : ~old_value;
    what = $sformatf("%s of %s cut by a %s reset %0.1f ns after the request", direction(write), register_name(address),
                     core ? string'("core") : string'("register-port"), delay);
    drive('0);
    request_begin(write, address, data);
    #(delay);
    fall = $realtime;
    acknowledged = 1'b0;
    if (core) begin
      rst_core_n = 1'b0;

      // Only an access performed before the reset took effect may be acknowledged inside it
      repeat (150) begin
        @(negedge clk_core);
        if (reg_ack === 1'b1 && !acknowledged) begin
          acknowledged = 1'b1;
          risen = $realtime;
        end
      end
      rst_core_n = 1'b1;
      if (acknowledged && risen > fall + 2.0 * period_ns + 60.0)
        fail($sformatf("%s: reg_ack rose %0.1f ns into the core reset", what, risen - fall));
      request_wait_ack(waited, got);
      request_drop();
      request_wait_low(waited);
      if (write) written(address, data);
      else if (known && got !== old_value) fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, old_value));
    end else begin
      reg_reset_falls();
      @(negedge clk_reg);
      request_drop();
      #(fall + 30.0 - $realtime);
      reg_reset_rises();
      repeat (3) @(negedge clk_reg);
      host_busy = 1'b0;

      // A withdrawn memory write is performed whole or not at all
      if (kind == 0 || kind == 2) begin
        read_register(address, got);
        if (got === data) written(address, data);
        else if (got !== old_value) fail($sformatf("%s: reads 0x%08h, neither the old 0x%08h nor the new 0x%08h", what, got, old_value, data));
      end
    end
    check_mirrored(address, {" after a ", what});
    check_mirrored(neighbour, {" after a ", what});
  endtask

  // Test: core_reset
  task automatic preset_stray(input int count);
    drive('0);
    send_strays(count);
    idle(20);
    check_mirrored(ADDR_STRAY, " before the core reset");
  endtask

  task automatic core_reset_hold(input int cycles, input int ack_level);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk_core);
      if (ack_level == 0 && reg_ack !== 1'b0) fail("reg_ack rose during a core reset: an access was performed in it");
      if (ack_level == 1 && reg_ack !== 1'b1) fail("reg_ack fell during a core reset while the request was high");
    end
  endtask

  task automatic strays_after(input longint target, input int count);
    drive_at(target, '0);
    send_strays(count, 25);
  endtask

  task automatic finish_core_phase(input string phase, input int strays);
    settle();
    if (strays > 0) check_mirrored(ADDR_STRAY, $sformatf(" after the core reset %s", phase));
    check_register(ADDR_STATUS, STATUS_CORE_RESET, $sformatf(" after the core reset %s", phase));
    write_register(ADDR_STATUS, STATUS_CORE_RESET);
    drive('0);
    send_event(3);
    settle();
    note($sformatf("core reset %s checked", phase));
  endtask

  // Put the capture in a given state, then pulse the core reset
  task automatic reset_capture_at(input int point, input int index, input int hold, output longint rise);
    int cut;
    longint target;
    load_lines(index);
    if (point == 1) lines[3] = '0;
    cut = point == 0 ? 6 : (point == 1 ? 9 : 16);
    target = last_sent + INTERVAL + (point == 3 ? 40 : 0);
    if (target < cycle + 2) target = cycle + 2;
    if (point <= 2) begin
      drive_at(target, lines[0], PLAN_TABLE, index);
      last_sent = driven_edge;
      started++;
      for (int line = 1; line < cut; line++) drive(lines[line]);
      if (point == 2) drive_at(last_sent + 150, '0);
    end else begin
      drive_at(target, '0);
    end

    // Drop the pin: this edge and the next still take their words
    rst_core_n = 1'b0;
    for (int line = cut; line < 16; line++) drive(lines[line]);
    idle(hold);
    rst_core_n = 1'b1;
    rise = cycle;
  endtask

  // Words in the first edges after the core leaves reset, edge 0 being the first that sees the pin high
  task automatic words_after_reset(input int follow, input longint rise, input int full, input int single);
    longint edge0;
    edge0 = rise + 1;
    load_lines(full);
    case (follow)
      0: send_lines_at(edge0 + 2, PLAN_TABLE, full);
      1: begin
        put(lines[0], PLAN_TABLE, full, '0);
        drive(lines[0], PLAN_TABLE, full);
        send_lines(PLAN_TABLE, full);
      end
      2: begin
        drive_at(edge0 + 2, make_word(1'b1, 1'b0, 1'b0, 12'hE31, 64'h31));
        send_lines(PLAN_TABLE, full);
      end
      3: begin
        lines[15][76] = 1'b0;
        send_lines_at(edge0 + 2, PLAN_TABLE_MALFORMED, full);
      end
      4: begin
        drive_at(edge0 + 2, case_words[16 * single], PLAN_TABLE, single);
        last_sent = driven_edge;
        started++;
        drive(make_word(1'b1, 1'b0, 1'b0, 12'hE32, 64'h32));
        drive(make_word(1'b1, 1'b1, 1'b1, 12'hE33, 64'h33), PLAN_ANY);
        drive(make_word(1'b1, 1'b0, 1'b1, 12'hE34, 64'h34));
        drive('0);
      end
      default: begin
        drive_at(edge0 + 1, make_word(1'b1, 1'b1, 1'b0, 12'hE35, 64'h35), PLAN_ANY);
        drive(make_word(1'b1, 1'b0, 1'b1, 12'hE36, 64'h36));
        drive(make_word(1'b1, 1'b0, 1'b0, 12'hE37, 64'h37));
        drive('0);
        send_lines_at(edge0 + 6, PLAN_TABLE, full);
      end
    endcase
    results_planned++;
  endtask

  task automatic capture_after_reset(input int full [2], input int single);
    string points [4];
    string follows [6];
    longint rise;
    points = '{"an open event at slot 7", "an open malformed event at slot 10", "an event at edge 150", "idle"};
    follows = '{"start at edge 2", "start held from edge 0 to 2", "stray at edge 2, start at 3",
                "start at edge 2 without an end", "single word at 2, stray, refused start, stray end",
                "start at edge 1, stray end at 2, stray at 3, start at 6"};
    for (int point = 0; point < 4; point++) begin
      for (int follow = 0; follow < 6; follow++) begin
        reset_capture_at(point, full[0], 4 + follow, rise);
        words_after_reset(follow, rise, full[1], single);
        settle();
        check_counters($sformatf(" after a core reset in %s, then %s", points[point], follows[follow]));
      end
    end
    check_register(ADDR_STATUS, STATUS_CORE_RESET, " after the core resets around the capture");
    write_register(ADDR_STATUS, STATUS_CORE_RESET);
    note("capture after core resets in open events, in computation and in idle checked");
  endtask

  task automatic test_core_reset();
    int full [2];
    longint rise;
    longint start;
    int waited;
    int hold;
    logic [31:0] data;
    logic [31:0] held;
    logic [31:0] pattern;
    load_case("workload");
    apply_case();
    write_register(ADDR_STATUS, STATUS_REG_RESET);
    check_register(ADDR_STATUS, 32'h0);
    hold = 60;

    // Core reset alone in mid-traffic, words inside it ignored
    drive('0);
    send_event(0);
    load_lines(1);
    send_lines(PLAN_TABLE, 1);
    start = last_sent;
    drive_at(start + 150, '0);
    rst_core_n = 1'b0;
    idle(4);
    drive(make_word(1'b1, 1'b1, 1'b1, 12'hE21, 64'h1));
    drive(make_word(1'b1, 1'b0, 1'b0, 12'hE21, 64'h2));
    drive(make_word(1'b1, 1'b1, 1'b0, 12'hE21, 64'h3));
    drive(make_word(1'b1, 1'b0, 1'b1, 12'hE21, 64'h4));
    idle(6);
    rst_core_n = 1'b1;
    rise = cycle;

    // Edge 1 after the release is ignored, edge 2 takes the start
    drive(make_word(1'b1, 1'b1, 1'b1, 12'hE22, 64'h5));
    if (driven_edge != rise + 2) fail("bench: edge 1 after the core reset missed");
    load_lines(2);
    send_lines(PLAN_TABLE, 2);
    results_planned++;
    if (last_sent != rise + 3) fail("bench: edge 2 after the core reset missed");
    note($sformatf("core reset in mid-traffic released at edge %0d, start taken at edge %0d, %0d cycles after the last", rise, last_sent, last_sent - start));
    while (driven_edge < last_sent + INTERVAL - 1) drive('0);
    send_event(3);
    send_event(4);
    settle();
    check_register(ADDR_STATUS, STATUS_CORE_RESET, " after a core reset");
    write_register(ADDR_STATUS, STATUS_CORE_RESET);
    check_register(ADDR_STATUS, 32'h0, " after clearing CORE_RESET");
    check_all_registers(" after a core reset: configuration and counters kept");

    // Reset as the request rises: the access waits for the core
    preset_stray(5);
    load_lines(5);
    send_lines(PLAN_TABLE, 5);
    drive_at(last_sent + 100, '0);
    request_begin(1'b1, ADDR_STRAY, 32'h0);
    #0.1;
    rst_core_n = 1'b0;
    core_reset_hold(hold, 0);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rise = cycle;
    request_wait_ack(waited, data);
    bound_rise(waited, "a write of STRAY held over a core reset, counted from the release");
    written(ADDR_STRAY, 32'h0);
    fork
      strays_after(cycle + 2, 8);
      begin
        request_drop();
        request_wait_low(waited);
        bound_fall(waited, "a write of STRAY after a core reset");
      end
    join
    finish_core_phase("as the request rises", 8);

    // Reset while a weight write waits for the sequencer
    pattern = 32'h3C5A_96E1;
    load_lines(6);
    drive('0);
    send_lines(PLAN_TABLE, 6);
    start = last_sent;
    while (cycle < start + 17) @(negedge clk_reg);
    request_begin(1'b1, ADDR_WEIGHT + 16'h140, pattern);
    drive_at(start + 75, '0);
    if (reg_ack !== 1'b0) fail("a weight write was acknowledged inside the sequencer's weight reads");
    rst_core_n = 1'b0;
    core_reset_hold(hold, 0);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    request_wait_ack(waited, data);
    bound_rise(waited, "a weight write held over a core reset, counted from the release");
    written(ADDR_WEIGHT + 16'h140, pattern);
    request_drop();
    request_wait_low(waited);
    bound_fall(waited, "a weight write after a core reset");
    check_mirrored(ADDR_WEIGHT + 16'h140, " after a core reset while it waited");
    finish_core_phase("while a weight write waits", 0);

    // Reset with the acknowledge high: the access is not repeated
    preset_stray(6);
    load_lines(7);
    drive('0);
    send_lines(PLAN_TABLE, 7);
    drive_at(last_sent + 100, '0);
    request_begin(1'b1, ADDR_STRAY, 32'h0);
    request_wait_ack(waited, data);
    bound_rise(waited, "a write of STRAY");
    written(ADDR_STRAY, 32'h0);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_reset_hold(hold, 1);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rise = cycle;
    fork
      strays_after(rise + 3, 8);
      begin
        @(negedge clk_reg);
        @(negedge clk_reg);
        request_drop();
        request_wait_low(waited);
        bound_fall(waited, "a write of STRAY acknowledged before a core reset");
      end
    join
    finish_core_phase("with the acknowledge high", 8);

    // Same with a read: the read data is held
    load_lines(8);
    drive('0);
    send_lines(PLAN_TABLE, 8);
    drive_at(last_sent + 100, '0);
    request_begin(1'b0, ADDR_THRESHOLD + 1, 32'h0);
    request_wait_ack(waited, held);
    bound_rise(waited, "a read of THRESHOLD[1]");
    if (held !== config_mirror[7'h11]) fail($sformatf("THRESHOLD[1] reads 0x%08h, expected 0x%08h", held, config_mirror[7'h11]));
    @(negedge clk_core);
    rst_core_n = 1'b0;
    for (int i = 0; i < hold; i++) begin
      @(negedge clk_core);
      if (reg_ack !== 1'b1 || reg_rdata !== held) fail($sformatf("read data 0x%08h (ack %b) during a core reset, expected 0x%08h held", reg_rdata, reg_ack, held));
    end
    rst_core_n = 1'b1;
    @(negedge clk_reg);
    if (reg_rdata !== held) fail("read data changed after a core reset with the acknowledge high");
    request_drop();
    request_wait_low(waited);
    bound_fall(waited, "a read acknowledged before a core reset");
    finish_core_phase("with a read acknowledged", 0);

    // Reset as the request falls
    preset_stray(7);
    load_lines(9);
    drive('0);
    send_lines(PLAN_TABLE, 9);
    drive_at(last_sent + 100, '0);
    request_begin(1'b1, ADDR_STRAY, 32'h0);
    request_wait_ack(waited, data);
    bound_rise(waited, "a write of STRAY");
    written(ADDR_STRAY, 32'h0);
    request_drop();
    #0.1;
    rst_core_n = 1'b0;
    start = cycle;
    request_wait_low(waited);
    bound_fall(waited, "a write of STRAY whose request fell at a core reset");
    while (cycle < start + hold) @(negedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rise = cycle;
    strays_after(rise + 3, 8);
    finish_core_phase("as the request falls", 8);

    // Access and start word in the first cycles after the release, at four phases of the core clock
    for (int k = 0; k < 4; k++) begin
      preset_stray(3 + k);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      core_reset_hold(30, 0);
      request_begin(1'b1, ADDR_STRAY, 32'h0);
      #(5.0 + k * period_ns - 0.3);
      rst_core_n = 1'b1;
      rise = cycle;
      load_lines(10 + k);
      fork
        begin
          send_lines_at(rise + 3, PLAN_TABLE, 10 + k);
          results_planned++;
          wait (!reg_req);
          strays_after(cycle + 2, 8);
        end
        begin
          request_wait_ack(waited, data);
          bound_rise(waited, "a write of STRAY requested just before the core leaves reset");
          written(ADDR_STRAY, 32'h0);
          request_drop();
          request_wait_low(waited);
          bound_fall(waited, "a write of STRAY after a core reset");
        end
      join
      settle();
      check_mirrored(ADDR_STRAY, $sformatf(" after an access at the release, phase %0d", k));
      check_register(ADDR_STATUS, STATUS_CORE_RESET);
      write_register(ADDR_STATUS, STATUS_CORE_RESET);
      note($sformatf("access and start at the core reset release, phase %0d, checked", k));
    end

    // Capture state after core resets at four points
    full[0] = find_event(16, 1'b0);
    full[1] = full[0] + 1;
    while (objects_of(full[1]) != 16 || table_value[TABLE_CASE][full[1]][32]) full[1]++;
    capture_after_reset(full, find_event(1, 1'b1));

    // Every framing event right after a core reset, at edges 2 to 4
    restore_defaults();
    load_case("framing");
    apply_case();
    full[0] = find_event(16, 1'b0);
    for (int i = 0; i < case_event_count; i++) begin
      reset_capture_at(i % 4, full[0], 5, rise);
      load_lines(i);
      send_lines_at(rise + 3 + i / 4, PLAN_TABLE, i);
      results_planned++;
      settle();
      check_counters($sformatf(" after framing event %0d at edge %0d after a core reset", i, 2 + i / 4));
    end
    check_register(ADDR_STATUS, STATUS_CORE_RESET, " after the framing events");
    write_register(ADDR_STATUS, STATUS_CORE_RESET);
    load_case("workload");
    apply_case();

    // Accesses cut by a core reset at every point of their progress
    // The register side takes each request one clk_reg cycle late, while the
    // previous acknowledge is still in its synchronizer, so the memory access
    // runs from about 19 to 23 ns after the request. The sweep goes to 26 ns to
    // cut the access in each of its cycles.
    prepare_cut_words();
    for (int step = 0; step < 49; step++) begin
      for (int kind = 0; kind < 6; kind++) access_cut_by_reset(1'b1, kind, 2.05 + 0.5 * step, step);
    end
    check_register(ADDR_STATUS, STATUS_CORE_RESET, " after the accesses cut by core resets");
    write_register(ADDR_STATUS, STATUS_CORE_RESET);
    apply_case(1'b1);
    note("accesses cut by core resets checked");

    check_all_registers(" at the end: configuration kept over every core reset");
    drive('0);
    send_event(14);
    send_event(15);
    settle();
  endtask

  // Test: reg_reset

  task automatic background_stream();
    int index;
    index = 0;
    drive('0);
    while (stream_run) begin
      load_lines(index);
      send_lines(PLAN_TABLE, index);
      results_planned++;
      stream_sent++;
      while (driven_edge < last_sent + INTERVAL - 1) begin
        if (stray_on && driven_edge >= last_sent + 30 && driven_edge <= last_sent + 250 && driven_edge % 10 == 0)
          drive(make_word(1'b1, 1'b0, 1'b0, 12'hBBB, 64'(driven_edge)));
        else
          drive('0);
      end
      index = (index + 1) % case_event_count;
    end
    note($sformatf("background stream stopped after %0d events", stream_sent));
  endtask

  task automatic stray_window(input string phase);
    stray_on = 1'b1;
    repeat (2) wait_gap(260);
    stray_on = 1'b0;
    wait_gap(262);
    check_mirrored(ADDR_STRAY, phase);
  endtask

  // Withdraw a weight write held back by the projection with a register-port reset of a given length
  task automatic withdrawn_write(input real phase, input real pulse, input logic [15:0] address, input logic [31:0] data,
                                 input logic [15:0] neighbour);
    real fall;
    longint start;
    longint fell;
    wait_gap(17);
    start = last_sent;
    request_begin(1'b1, address, data);
    @(negedge clk_reg);
    while (cycle < start + 45) @(negedge clk_reg);
    @(posedge clk_reg);
    #(phase);
    if (reg_ack !== 1'b0) fail($sformatf("a write of %s was acknowledged inside the projection", register_name(address)));
    fall = $realtime;
    fell = cycle - start;
    reg_reset_falls();

    // Drop the request inside the reset, so the write is withdrawn
    @(negedge clk_reg);
    request_drop();
    #(fall + pulse - $realtime);
    reg_reset_rises();
    note($sformatf("register-port reset of %0.2f ns from edge %0d of an event withdrew a write of %s", pulse, fell, register_name(address)));
    repeat (3) @(negedge clk_reg);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack high after a reset withdrew the write of %s", register_name(address)));
    host_busy = 1'b0;

    // Let the window open, then read the word and its neighbour
    while (cycle < start + 140) @(negedge clk_reg);
    repeat (4) @(negedge clk_reg);
    check_mirrored(address, $sformatf(" after a reset of %0.2f ns withdrew its write from edge %0d", pulse, fell));
    check_mirrored(neighbour, " after a reset withdrew a write to its word");
    check_mirrored(ADDR_STATUS, " after a reset withdrew a weight write");
  endtask

  task automatic test_reg_reset();
    int waited;
    int change;
    logic [31:0] data;
    logic [31:0] pattern;
    int value;
    real pulses [4];
    logic [15:0] address;
    load_case("workload");
    if (!case_has_defaults) fail("workload has no results at reset values");
    apply_case();
    stream_run = 1'b1;
    fork
      background_stream();
      begin
        repeat (3) wait_gap(100);
        write_register(ADDR_STATUS, STATUS_REG_RESET);
        check_register(ADDR_STATUS, 32'h0, " before the register-port reset");

        // Register-port reset alone in mid-traffic
        wait_gap(60);
        reg_reset_pulse(4);
        repeat (2) @(negedge clk_reg);
        wait_gap(20);
        check_mirrored(ADDR_EVENTS, " after a register-port reset");
        check_all_registers(" after a register-port reset");
        check_mirrored(ADDR_WEIGHT, " after a register-port reset");
        check_mirrored(ADDR_DENSE + 16'h21, " after a register-port reset");
        repeat (3) wait_gap(100);
        note("register-port reset alone checked");
        value = median_score(TABLE_DEFAULT);

        // Reset as the request rises, request held over it
        wait_gap(30);
        change = begin_change(1'b0);
        request_begin(1'b1, ADDR_THRESHOLD, 32'(value));
        reg_reset_falls();
        reg_reset_hold(4);
        reg_reset_rises();
        request_wait_ack(waited, data);
        bound_rise(waited, "a write of THRESHOLD[0] held over a register-port reset, from the release");
        written(ADDR_THRESHOLD, 32'(value));
        end_change(change, with_threshold(setting_now, ADDR_THRESHOLD, 32'(value)));
        request_drop();
        request_wait_low(waited);
        bound_fall(waited, "a write of THRESHOLD[0]");
        check_mirrored(ADDR_THRESHOLD, " after a write held over a register-port reset");

        wait_gap(30);
        request_begin(1'b1, ADDR_STRAY, 32'h0);
        reg_reset_falls();
        reg_reset_hold(4);
        reg_reset_rises();
        request_wait_ack(waited, data);
        bound_rise(waited, "a write of STRAY held over a register-port reset, from the release");
        written(ADDR_STRAY, 32'h0);
        request_drop();
        request_wait_low(waited);
        bound_fall(waited, "a write of STRAY");
        stray_window(" after a clear held over a register-port reset");
        note("register-port reset as the request rises checked");

        // Reset while a weight write waits for the sequencer
        pattern = 32'h6D2B_19F4;
        wait_gap(17);
        request_begin(1'b1, ADDR_WEIGHT + 16'h190, pattern);
        while (cycle < last_sent + 75) @(negedge clk_reg);
        if (reg_ack !== 1'b0) fail("a weight write was acknowledged inside the sequencer's weight reads");
        reg_reset_falls();
        reg_reset_hold(4);
        reg_reset_rises();
        request_wait_ack(waited, data);
        bound_rise(waited, "a weight write held over a register-port reset, from the release");
        written(ADDR_WEIGHT + 16'h190, pattern);
        request_drop();
        request_wait_low(waited);
        bound_fall(waited, "a weight write");
        check_mirrored(ADDR_WEIGHT + 16'h190, " after a write held over a register-port reset");

        // Reset while a clear waits for its acknowledge
        wait_gap(30);
        request_begin(1'b1, ADDR_STRAY, 32'h0);
        @(negedge clk_reg);
        if (reg_ack !== 1'b0) note("the clear was acknowledged within a cycle, so the reset meets the acknowledge instead");
        reg_reset_falls();
        reg_reset_hold(4);
        reg_reset_rises();
        request_wait_ack(waited, data);
        bound_rise(waited, "a write of STRAY held over a register-port reset, from the release");
        written(ADDR_STRAY, 32'h0);
        request_drop();
        request_wait_low(waited);
        bound_fall(waited, "a write of STRAY");
        stray_window(" after a clear that waited over a register-port reset");
        note("register-port reset while the access waits checked");

        // Reset with the acknowledge high: a new acknowledge after it
        wait_gap(30);
        change = begin_change(1'b0);
        request_begin(1'b1, ADDR_THRESHOLD + 1, 32'(value));
        request_wait_ack(waited, data);
        bound_rise(waited, "a write of THRESHOLD[1]");
        reg_reset_falls();
        reg_reset_hold(4);
        reg_reset_rises();
        request_wait_ack(waited, data);
        bound_rise(waited, "a write of THRESHOLD[1] held over a register-port reset, from the release");
        written(ADDR_THRESHOLD + 1, 32'(value));
        end_change(change, with_threshold(setting_now, ADDR_THRESHOLD + 1, 32'(value)));
        request_drop();
        request_wait_low(waited);
        bound_fall(waited, "a write of THRESHOLD[1]");
        check_mirrored(ADDR_THRESHOLD + 1, " after a write acknowledged before a register-port reset");

        wait_gap(30);
        request_begin(1'b0, ADDR_ID, 32'h0);
        request_wait_ack(waited, data);
        if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h", data));
        reg_reset_falls();
        reg_reset_hold(4);
        reg_reset_rises();
        request_wait_ack(waited, data);
        bound_rise(waited, "a read of ID held over a register-port reset, from the release");
        if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h after a register-port reset", data));
        request_drop();
        request_wait_low(waited);
        bound_fall(waited, "a read of ID");

        wait_gap(30);
        request_begin(1'b1, ADDR_STRAY, 32'h0);
        request_wait_ack(waited, data);
        bound_rise(waited, "a write of STRAY");
        reg_reset_falls();
        reg_reset_hold(4);
        reg_reset_rises();
        request_wait_ack(waited, data);
        bound_rise(waited, "a write of STRAY held over a register-port reset, from the release");
        written(ADDR_STRAY, 32'h0);
        request_drop();
        request_wait_low(waited);
        bound_fall(waited, "a write of STRAY");
        stray_window(" after a clear acknowledged before a register-port reset");
        note("register-port reset with the acknowledge high checked");

        // Reset as the request falls: nothing is performed after it
        wait_gap(30);
        change = begin_change(1'b0);
        request_begin(1'b1, ADDR_THRESHOLD + 2, 32'(value));
        request_wait_ack(waited, data);
        bound_rise(waited, "a write of THRESHOLD[2]");
        written(ADDR_THRESHOLD + 2, 32'(value));
        end_change(change, with_threshold(setting_now, ADDR_THRESHOLD + 2, 32'(value)));
        request_drop();
        reg_reset_falls();
        reg_reset_hold(4);
        reg_reset_rises();
        request_wait_low(waited);
        host_busy = 1'b0;
        repeat (30) begin
          @(negedge clk_reg);
          if (reg_ack !== 1'b0) fail("reg_ack rose after a register-port reset with no request");
        end
        check_mirrored(ADDR_THRESHOLD + 2, " after a register-port reset as its request fell");
        note("register-port reset as the request falls checked");

        // Requests in the first cycles after the release
        wait_gap(30);
        reg_reset_pulse(4);
        @(negedge clk_reg);
        change = begin_change(1'b0);
        request_begin(1'b1, ADDR_THRESHOLD + 3, 32'(value));
        request_wait_ack(waited, data);
        bound_rise(waited, "a write of THRESHOLD[3] taken at edge 2 after a register-port reset");
        written(ADDR_THRESHOLD + 3, 32'(value));
        end_change(change, with_threshold(setting_now, ADDR_THRESHOLD + 3, 32'(value)));
        request_drop();
        request_wait_low(waited);
        bound_fall(waited, "a write of THRESHOLD[3]");
        check_mirrored(ADDR_THRESHOLD + 3, " after a write at edge 2 after a register-port reset");

        wait_gap(30);
        reg_reset_pulse(4);
        request_begin(1'b1, ADDR_STRAY, 32'h0);
        request_wait_ack(waited, data);
        bound_rise(waited, "a write of STRAY raised before edge 1 after a register-port reset");
        written(ADDR_STRAY, 32'h0);
        request_drop();
        request_wait_low(waited);
        bound_fall(waited, "a write of STRAY");
        stray_window(" after a clear raised at edge 1 after a register-port reset");
        note("requests in the first cycles after a register-port reset checked");

        // Withdrawn weight writes, resets of three cycles and a little more at every phase of clk_reg
        for (int part = 0; part < 8; part++) write_register(ADDR_WEIGHT + 16'h1C0 + 16'(part), sweep_data(ADDR_WEIGHT + 16'h1C0 + 16'(part), 32'h5A00_0000));
        pulses = '{30.0, 31.0, 33.5, 36.0};
        for (int step = 0; step < 40; step++) begin
          address = ADDR_WEIGHT + 16'h1C0 + 16'(step % 8);
          withdrawn_write(0.25 + (step % 10), pulses[step / 10], address, ~weight_mirror[address[8:0]], ADDR_WEIGHT + 16'h1C0 + 16'((step + 3) % 8));
        end
        note("register-port resets that withdraw a waiting weight write checked");

        repeat (2) wait_gap(100);
        stream_run = 1'b0;
      end
    join
    settle();

    // Accesses cut by a register-port reset at every point of their progress
    prepare_cut_words();
    for (int step = 0; step < 29; step++) begin
      for (int kind = 0; kind < 6; kind++) access_cut_by_reset(1'b0, kind, 2.05 + 0.5 * step, step);
    end
    note("accesses cut by register-port resets checked");
    check_all_registers(" at the end of the register-port resets");
  endtask

  // Test: plain cases
  task automatic test_case(input string name);
    load_case(name);
    apply_case();
    drive('0);
    send_case(INTERVAL);
    settle();
    check_counters($sformatf(" after case %s", name));
    if (name == "defaults") begin
      for (int i = 0; i < case_event_count; i++) if (table_value[TABLE_CASE][i][3:0] != 4'h0) fail($sformatf("defaults event %0d expects a trigger", i));
    end
  endtask

  // Shift settings, run after the defaults case
  task automatic test_shifts();
    for (int n = 0; n < 4; n++) begin
      load_case($sformatf("shifts_%0d", n));
      apply_case(n > 0);
      check_all_registers($sformatf(" after applying shifts_%0d", n));
      drive('0);
      send_case(INTERVAL);
      settle();
      check_counters($sformatf(" after case shifts_%0d", n));
    end
  endtask

  // Memory windows, run after the register tests

  // Count of clk_core rising edges up to a time between edges
  function automatic longint cycle_at(input real when);
    return longint'($floor(when / period_ns + 0.5));
  endfunction

  // Plan an event so that a clk_reg falling edge comes a given number of edges after its start word
  task automatic plan_offset(input int offset, output real when, output longint start);
    longint earliest;
    @(negedge clk_reg);
    earliest = last_sent + INTERVAL;
    if (earliest < cycle + 4) earliest = cycle + 4;
    when = $realtime + 10.0;
    while (cycle_at(when) - offset < earliest) when += 10.0;
    start = cycle_at(when) - offset;
  endtask

  // Raise a request at a given clk_reg falling edge and complete the handshake
  task automatic access_at(input real when, input bit write, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] read_data);
    int waited;
    string what;
    what = {direction(write), " of ", register_name(address)};
    host_busy = 1'b1;
    while ($realtime < when - 5.5) @(posedge clk_reg);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    @(negedge clk_reg);
    if ($realtime > when + 0.01 || $realtime < when - 0.01) fail($sformatf("bench: the %s comes at %0.3f ns, planned %0.3f ns", what, $realtime, when));
    reg_req = 1'b1;
    request_wait_ack(waited, read_data);
    bound_rise(waited, what);
    request_drop();
    request_wait_low(waited);
    bound_fall(waited, what);
    accesses++;
  endtask

  // Send an event and access a memory a given number of edges after its start
  task automatic access_in_event(input int index, input int offset, input bit write, input logic [15:0] address,
                                 input logic [31:0] data, input int table_id = TABLE_NONE);
    real when;
    longint start;
    logic [31:0] got;
    bit known;
    logic [31:0] want;
    setting_t later;
    int change;
    plan_offset(offset, when, start);
    note($sformatf("%s of %s requested at edge %0d of event #%0d", direction(write), register_name(address), offset, index));
    if (table_id != TABLE_NONE) change = begin_change(1'b0);
    fork
      begin
        load_lines(index);
        send_lines_at(start, PLAN_TABLE, index);
        results_planned++;
      end
      begin
        access_at(when, write, address, data, got);
        if (write) begin
          written(address, data);
          if (table_id != TABLE_NONE) begin
            later = setting_now;
            later.table_id = table_id;
            end_change(change, later);
          end
        end else begin
          want = expected_register(address, known);
          if (known && got !== want) fail($sformatf("%s reads 0x%08h, expected 0x%08h, read from edge %0d of an event", register_name(address), got, want, offset));
        end
      end
    join
  endtask

  // Accesses to the weight memory from the start word to past the projection
  task automatic weight_window_sweep(input int rotation [4]);
    logic [15:0] address;
    logic [15:0] second;
    for (int step = 0; step < 28; step++) begin
      case (step % 4)
        0: begin
          address = ADDR_WEIGHT + 16'((step * 13) % 192);
          access_in_event(rotation[step % 4], 5 * step, 1'b0, address, 32'h0);
        end
        1: begin
          address = ADDR_WEIGHT + 16'(192 + (step * 7) % 320);
          access_in_event(rotation[step % 4], 5 * step, 1'b1, address, sweep_data(address, 32'(step) << 24));
          check_mirrored(address, $sformatf(" after a write from edge %0d of an event", 5 * step));
        end
        2: begin
          address = ADDR_WEIGHT + 16'((step * 29) % 192);
          access_in_event(rotation[step % 4], 5 * step, 1'b1, address, weight_mirror[address[8:0]]);
        end
        default: begin
          address = ADDR_WEIGHT + 16'(256 + 8 * step);
          second = address + 16'(1 + step % 7);
          access_in_event(rotation[step % 4], 5 * step, 1'b1, address, sweep_data(address, 32'h00C3_0000 ^ 32'(step)));
          write_register(second, sweep_data(second, 32'h003C_0000 ^ 32'(step)));
          check_mirrored(address, " after two writes to its word back to back");
          check_mirrored(second, " after two writes to its word back to back");
        end
      endcase
    end
    settle();
    note("weight memory accessed from edge 0 to 135 of events");
  endtask

  // Accesses to the dense memory around the edges at which events read it
  task automatic dense_window_sweep(input int rotation [4], input int table_id);
    logic [15:0] address;
    logic [15:0] toggled;
    logic [31:0] original;
    setting_t setting;
    toggled = ADDR_DENSE + 16'd33;
    original = dense_mirror[33];

    // Learn the results of the rotation with the toggled word inverted
    write_register(toggled, ~original);
    setting = setting_now;
    setting.table_id = table_id;
    set_setting(setting);
    drive('0);
    for (int r = 0; r < 4; r++) send_event(rotation[r]);
    settle();
    write_register(toggled, original);
    setting.table_id = TABLE_CASE;
    set_setting(setting);

    for (int step = 0; step < 33; step++) begin
      case (step % 4)
        0: access_in_event(rotation[step % 4], 236 + 2 * step, 1'b0, ADDR_DENSE + 16'(step % 36), 32'h0);
        1: begin
          address = ADDR_DENSE + 16'(40 + step);
          access_in_event(rotation[step % 4], 236 + 2 * step, 1'b1, address, sweep_data(address, 32'(step) << 20));
          check_mirrored(address, $sformatf(" after a write from edge %0d of an event", 236 + 2 * step));
        end
        2: begin
          address = ADDR_DENSE + 16'((step * 5) % 36);
          access_in_event(rotation[step % 4], 236 + 2 * step, 1'b1, address, dense_mirror[address[7:0]]);
        end
        default: begin
          if (dense_mirror[33] === original)
            access_in_event(rotation[step % 4], 236 + 2 * step, 1'b1, toggled, ~original, table_id);
          else
            access_in_event(rotation[step % 4], 236 + 2 * step, 1'b1, toggled, original, TABLE_CASE);
        end
      endcase
    end
    settle();
    if (dense_mirror[33] !== original) write_register(toggled, original);
    setting.table_id = TABLE_CASE;
    set_setting(setting);
    note("dense memory accessed from edge 236 to 300 of events");
  endtask

  task automatic test_windows();
    int rotation [4];
    int count;
    logic [15:0] address;
    logic [31:0] data;
    load_case("workload");
    apply_case();

    // Write the parts of one word back to back while idle
    for (int part = 0; part < 8; part++) write_register(ADDR_WEIGHT + 16'h190 + 16'(part), sweep_data(ADDR_WEIGHT + 16'h190 + 16'(part), 32'h1111_0000));
    for (int part = 0; part < 8; part++) check_mirrored(ADDR_WEIGHT + 16'h190 + 16'(part), " after its word was written part by part");
    for (int part = 7; part >= 0; part--) begin
      write_register(ADDR_WEIGHT + 16'h190 + 16'(part), sweep_data(ADDR_WEIGHT + 16'h190 + 16'(part), 32'h2222_0000));
      check_mirrored(ADDR_WEIGHT + 16'h190 + 16'((part + 1) % 8), " after a write to another part of its word");
      check_mirrored(ADDR_WEIGHT + 16'h190 + 16'(part), " after a write between reads of its word");
    end
    note("weight word 50 written part by part while idle");

    // Write every weight part while the stream runs, then read all back
    stream_run = 1'b1;
    fork
      background_stream();
      begin
        for (int a = 0; a < 512; a++) begin
          address = ADDR_WEIGHT + 16'(a);
          data = a < 192 ? weight_mirror[a] : sweep_data(address, 32'h3333_0000);
          write_register(address, data);
        end
        for (int a = 0; a < 512; a++) check_mirrored(ADDR_WEIGHT + 16'(a), " after a write while the stream ran");
        stream_run = 1'b0;
      end
    join
    settle();
    note("every weight part written and read back while the stream ran");

    // Sweep accesses through the memory reads of events
    count = 0;
    for (int i = 0; i < case_event_count && count < 4; i++) if (objects_of(i) == 16) rotation[count++] = i;
    weight_window_sweep(rotation);
    dense_window_sweep(rotation, 4);
    for (int a = 0; a < 512; a++) check_mirrored(ADDR_WEIGHT + 16'(a), " after the sweeps");
    for (int a = 0; a < 256; a++) check_mirrored(ADDR_DENSE + 16'(a), " after the sweeps");
    check_all_registers(" after the sweeps");
  endtask

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: test %s still running after %0.0f us", test_name, watchdog_us);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    period_ns = period_from_plusargs();
    watchdog_us = test_name == "registers" ? 1000.0 : 300.0;
    if (period_ns > 0.891) watchdog_us = watchdog_us * period_ns / 0.891;
    note($sformatf("test %s, clk_core period %0.4f ns, clk_reg period 10 ns", test_name, period_ns));
    power_up();
    case (test_name)
      "workload": test_workload();
      "sizes": test_sizes();
      "framing": test_framing();
      "registers": begin
        test_registers();
        test_windows();
      end
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "thresholds": test_case("thresholds");
      "saturation": test_case("saturation");
      "defaults": begin
        test_case("defaults");
        test_shifts();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle();

    // Verdict
    if (latency_seen) $display("FIGURE latency_cycles %0d", latency_max);
    note($sformatf("%0d results checked of %0d planned, %0d starts accepted, %0d dropped by core resets, %0d register accesses",
                   results_checked, results_planned, accepted, dropped, accesses));
    note($sformatf("latency %0d to %0d cycles, reg_ack rise at most %0d and fall at most %0d clk_reg cycles",
                   latency_min, latency_max, ack_rise_max, ack_fall_max));
    if (results_checked != results_planned) fail($sformatf("%0d results arrived, %0d expected", results_checked, results_planned));
    if (latency_seen && (latency_min != LATENCY || latency_max != LATENCY)) fail($sformatf("latency %0d to %0d, expected %0d", latency_min, latency_max, LATENCY));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end
endmodule
