// Register port unit testbench

`timescale 1ps / 1ps

module sac_regport_tb;

  localparam int KIND_REGISTER_WRITE = 0;
  localparam int KIND_REGISTER_READ = 1;
  localparam int KIND_WEIGHT_WRITE = 2;
  localparam int KIND_WEIGHT_READ = 3;
  localparam int KIND_DENSE_WRITE = 4;
  localparam int KIND_DENSE_READ = 5;

  localparam int PHASE_RISING = 0;
  localparam int PHASE_WAITING = 1;
  localparam int PHASE_ACCESSING = 2;
  localparam int PHASE_ACKNOWLEDGED = 3;
  localparam int PHASE_FALLING = 4;

  localparam int RESET_CORE_SHORT = 0;
  localparam int RESET_CORE_LONG = 1;
  localparam int RESET_REGISTER = 2;

  localparam int MODE_IDLE = 0;
  localparam int MODE_BUSY = 1;
  localparam int MODE_PATTERN = 2;
  localparam int MODE_RANDOM = 3;

  localparam int STATE_PENDING = 1;
  localparam int STATE_ACCESS = 2;

  // Clocks and reset pins
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_en = 1'b0;

  always begin
    #445;
    clk_core = 1'b1;
    #446;
    clk_core = 1'b0;
  end

  initial begin
    #2300;
    forever begin
      clk_reg = 1'b1;
      #5000;
      clk_reg = 1'b0;
      #5000;
    end
  end

  // Reset synchronizers
  logic core_reset;
  logic config_reset;
  logic reg_reset;

  sac_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .reset      (core_reset)
  );

  sac_reset_sync u_config_reset_sync (
    .clk        (clk_core),
    .reset_n_in (rst_reg_n),
    .reset      (config_reset)
  );

  sac_reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .reset_n_in (rst_reg_n),
    .reset      (reg_reset)
  );

  // Register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;

  // Reset the register side alone, which a slow core clock could do, to
  // drop a request before the core has done it
  logic register_side_reset = 1'b0;
  logic regport_reset;

  assign regport_reset = reg_reset | register_side_reset;

  sac_regport u_regport (
    .clk_reg         (clk_reg),
    .reset           (regport_reset),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  // Configuration
  logic               count_event = 1'b0;
  logic               count_refused = 1'b0;
  logic               count_malformed = 1'b0;
  logic               count_stray = 1'b0;
  logic               weight_memory_free;
  logic               dense_memory_free;
  logic               config_weight_request;
  logic               config_weight_write;
  logic [5:0]         config_weight_address;
  logic [255:0]       config_weight_write_data;
  logic [255:0]       weight_read_data;
  logic               config_dense_request;
  logic               config_dense_write;
  logic [7:0]         config_dense_address;
  logic [31:0]        config_dense_write_data;
  logic [31:0]        dense_read_data;
  logic               enable;
  logic [15:0]        threshold [4];
  logic [3:0]         shift_q;
  logic [3:0]         shift_k;
  logic [3:0]         shift_v;
  logic [3:0]         shift_qk;
  logic [3:0]         shift_av;
  logic [3:0]         shift_ln;
  logic [3:0]         shift_pool;
  logic [3:0]         shift_d1;
  logic [3:0]         shift_d2;
  logic signed [7:0]  gamma [8];
  logic signed [7:0]  beta [8];
  logic signed [15:0] bias1 [16];
  logic signed [15:0] bias2;

  sac_config u_config (
    .clk                (clk_core),
    .reset              (config_reset),
    .core_reset         (core_reset),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .count_event        (count_event),
    .count_refused      (count_refused),
    .count_malformed    (count_malformed),
    .count_stray        (count_stray),
    .weight_memory_free (weight_memory_free),
    .dense_memory_free  (dense_memory_free),
    .weight_request     (config_weight_request),
    .weight_write       (config_weight_write),
    .weight_address     (config_weight_address),
    .weight_write_data  (config_weight_write_data),
    .weight_read_data   (weight_read_data),
    .dense_request      (config_dense_request),
    .dense_write        (config_dense_write),
    .dense_address      (config_dense_address),
    .dense_write_data   (config_dense_write_data),
    .dense_read_data    (dense_read_data),
    .enable             (enable),
    .threshold          (threshold),
    .shift_q            (shift_q),
    .shift_k            (shift_k),
    .shift_v            (shift_v),
    .shift_qk           (shift_qk),
    .shift_av           (shift_av),
    .shift_ln           (shift_ln),
    .shift_pool         (shift_pool),
    .shift_d1           (shift_d1),
    .shift_d2           (shift_d2),
    .gamma              (gamma),
    .beta               (beta),
    .bias1              (bias1),
    .bias2              (bias2)
  );

  // Sequencer stand-in
  // A plan bit is a request that the sequencer has committed to, so the
  // free outputs hold exactly the promise of the interface.
  int         weight_mode = MODE_IDLE;
  int         dense_mode = MODE_IDLE;
  int         pattern_phase = 0;
  logic [4:0] weight_plan = '0;
  logic [2:0] dense_plan = '0;
  logic [5:0] sequencer_weight_address = '0;
  logic [7:0] sequencer_dense_address = '0;
  logic       sequencer_weight_request;
  logic       sequencer_dense_request;

  assign sequencer_weight_request = weight_plan[0];
  assign sequencer_dense_request = dense_plan[0];
  assign weight_memory_free = ~|weight_plan;
  assign dense_memory_free = ~|dense_plan;

  function automatic logic plan_bit(int mode, int phase, int first, int length, int chance);
    case (mode)
      MODE_BUSY: return 1'b1;
      MODE_PATTERN: return (phase >= first) && (phase < first + length);
      MODE_RANDOM: return ($urandom % chance) == 0;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge clk_core) begin
    pattern_phase <= (pattern_phase + 1) % 280;
    weight_plan <= {plan_bit(weight_mode, pattern_phase, 0, 96, 6), weight_plan[4:1]};
    dense_plan <= {plan_bit(dense_mode, pattern_phase, 239, 36, 3), dense_plan[2:1]};
    if (weight_plan[1]) begin
      sequencer_weight_address <= 6'($urandom);
    end
    if (dense_plan[1]) begin
      sequencer_dense_address <= 8'($urandom);
    end
  end

  // Memory request multiplexers
  logic         weight_request;
  logic         weight_write;
  logic [5:0]   weight_address;
  logic         dense_request;
  logic         dense_write;
  logic [7:0]   dense_address;

  assign weight_request = config_weight_request | sequencer_weight_request;
  assign weight_write = config_weight_request & config_weight_write;
  assign weight_address = config_weight_request ? config_weight_address : sequencer_weight_address;
  assign dense_request = config_dense_request | sequencer_dense_request;
  assign dense_write = config_dense_request & config_dense_write;
  assign dense_address = config_dense_request ? config_dense_address : sequencer_dense_address;

  sac_ram_64x256 u_wmem (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .request    (weight_request),
    .write      (weight_write),
    .address    (weight_address),
    .write_data (config_weight_write_data),
    .read_data  (weight_read_data)
  );

  sac_ram_256x32 u_dmem (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .request    (dense_request),
    .write      (dense_write),
    .address    (dense_address),
    .write_data (config_dense_write_data),
    .read_data  (dense_read_data)
  );

  // Input buffer wrapper, exercised on its own
  logic        ibuf_write_request = 1'b0;
  logic [5:0]  ibuf_write_address = '0;
  logic [63:0] ibuf_write_data = '0;
  logic        ibuf_read_request = 1'b0;
  logic [5:0]  ibuf_read_address = '0;
  logic [63:0] ibuf_read_data;

  sac_regfile_64x64 u_ibuf (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_request (ibuf_write_request),
    .write_address (ibuf_write_address),
    .write_data    (ibuf_write_data),
    .read_request  (ibuf_read_request),
    .read_address  (ibuf_read_address),
    .read_data     (ibuf_read_data)
  );

  // Error reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
    if (errors >= 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endfunction

  // Expected memory contents
  logic [255:0] weight_shadow [64];
  logic [7:0]   weight_known [64];
  logic [31:0]  dense_shadow [256];
  logic         dense_known [256];
  logic         weight_pending = 1'b0;
  logic [5:0]   weight_pending_word = '0;
  logic [2:0]   weight_pending_part = '0;
  logic [31:0]  weight_pending_value = '0;
  logic         dense_pending = 1'b0;
  logic [7:0]   dense_pending_word = '0;
  logic [31:0]  dense_pending_value = '0;

  initial begin
    for (int w = 0; w < 64; w++) begin
      weight_shadow[w] = '0;
      weight_known[w] = '0;
    end
    for (int w = 0; w < 256; w++) begin
      dense_shadow[w] = '0;
      dense_known[w] = 1'b0;
    end
  end

  function automatic void check_weight_word(logic [5:0] word, logic [255:0] data, string who);
    for (int part = 0; part < 8; part++) begin
      logic [31:0] seen;
      logic [31:0] old_value;
      seen = data[32 * part +: 32];
      old_value = weight_shadow[word][32 * part +: 32];
      if (weight_pending && weight_pending_word == word && weight_pending_part == 3'(part)) begin
        if (seen != old_value && seen != weight_pending_value && weight_known[word][part]) begin
          fail($sformatf("%s read weight word %0d part %0d as %08h, expected %08h or %08h", who, word, part, seen, old_value, weight_pending_value));
        end
      end else if (weight_known[word][part] && seen != old_value) begin
        fail($sformatf("%s read weight word %0d part %0d as %08h, expected %08h", who, word, part, seen, old_value));
      end
    end
  endfunction

  function automatic void check_dense_word(logic [7:0] word, logic [31:0] data, string who);
    if (dense_pending && dense_pending_word == word) begin
      if (data != dense_shadow[word] && data != dense_pending_value && dense_known[word]) begin
        fail($sformatf("%s read dense word %0d as %08h, expected %08h or %08h", who, word, data, dense_shadow[word], dense_pending_value));
      end
    end else if (dense_known[word] && data != dense_shadow[word]) begin
      fail($sformatf("%s read dense word %0d as %08h, expected %08h", who, word, data, dense_shadow[word]));
    end
  endfunction

  // Memory monitors
  // A sequencer read presented before edge n must be in the read register
  // from edge n + 2, and not before: back-to-back reads check both.
  logic [2:0] weight_check_valid = '0;
  logic [5:0] weight_check_word [3];
  logic [2:0] dense_check_valid = '0;
  logic [7:0] dense_check_word [3];
  logic       core_reset_last = 1'b1;
  int         weight_writes = 0;
  int         dense_writes = 0;
  int         sequencer_weight_checks = 0;
  int         sequencer_dense_checks = 0;

  always @(posedge clk_core) begin
    if (weight_check_valid[2]) begin
      check_weight_word(weight_check_word[2], weight_read_data, "sequencer");
      sequencer_weight_checks++;
    end
    if (dense_check_valid[2]) begin
      check_dense_word(dense_check_word[2], dense_read_data, "sequencer");
      sequencer_dense_checks++;
    end
    weight_check_valid <= {weight_check_valid[1:0], sequencer_weight_request};
    weight_check_word[2] <= weight_check_word[1];
    weight_check_word[1] <= weight_check_word[0];
    weight_check_word[0] <= sequencer_weight_address;
    dense_check_valid <= {dense_check_valid[1:0], sequencer_dense_request};
    dense_check_word[2] <= dense_check_word[1];
    dense_check_word[1] <= dense_check_word[0];
    dense_check_word[0] <= sequencer_dense_address;
    if (config_weight_request && sequencer_weight_request) begin
      fail("configuration and sequencer requests meet at the weight memory");
    end
    if (config_dense_request && sequencer_dense_request) begin
      fail("configuration and sequencer requests meet at the dense memory");
    end
    if ((config_weight_request || config_dense_request) && core_reset_last) begin
      fail("memory access started while the core was in reset");
    end
    if (u_config.perform_register && core_reset) begin
      fail("register access performed while the core was in reset");
    end
    if (config_weight_request && config_weight_write) begin
      weight_writes++;
    end
    if (config_dense_request && config_dense_write) begin
      dense_writes++;
    end
    core_reset_last <= core_reset;
  end

  // Core side handshake monitor
  logic acknowledge_last = 1'b0;
  logic request_sync_last = 1'b0;
  int   falls_in_access = 0;
  int   falls_in_pending = 0;

  always @(posedge clk_core) begin
    if (acknowledge && !acknowledge_last && !request_sync_last) begin
      fail("acknowledge raised for a request that had fallen");
    end
    if (u_config.state_q == STATE_ACCESS && !u_config.request_sync) begin
      falls_in_access++;
    end
    if (u_config.state_q == STATE_PENDING && !u_config.request_sync) begin
      falls_in_pending++;
    end
    acknowledge_last = acknowledge;
    request_sync_last = u_config.request_sync;
  end

  // Register port monitors
  int acknowledges = 0;
  logic reg_ack_last = 1'b0;

  always @(posedge clk_reg) begin
    logic in_reset;
    in_reset = regport_reset;
    #1;
    if (!reg_ack && reg_rdata != '0) begin
      fail($sformatf("reg_rdata is %08h while reg_ack is low", reg_rdata));
    end
    if (in_reset && (reg_ack || reg_rdata != '0)) begin
      fail("reg_ack or reg_rdata high during the register port reset");
    end
    if (reg_ack && !reg_ack_last) begin
      acknowledges++;
    end
    reg_ack_last = reg_ack;
  end

  // Reset synchronizer timing
  // Count edges from the first one that sees a pin change. The logic must
  // leave reset at edge 2 after a rise and enter it at edge 2 after a fall.
  int  pending_starts_at_release = 0;
  int  core_pin_edge = 100;
  int  config_pin_edge = 100;
  int  reg_pin_edge = 100;
  logic core_pin_last = 1'b0;
  logic config_pin_last = 1'b0;
  logic reg_pin_last = 1'b0;

  always @(posedge clk_core) begin
    core_pin_edge = (rst_core_n != core_pin_last) ? 0 : core_pin_edge + 1;
    config_pin_edge = (rst_reg_n != config_pin_last) ? 0 : config_pin_edge + 1;
    core_pin_last = rst_core_n;
    config_pin_last = rst_reg_n;
    if (core_pin_edge <= 1 && core_reset != rst_core_n) begin
      fail($sformatf("core reset changed before edge 2 of a pin change (edge %0d)", core_pin_edge));
    end
    if (core_pin_edge == 2 && core_reset != !rst_core_n) begin
      fail("core reset did not follow the pin at edge 2");
    end
    if (config_pin_edge <= 1 && config_reset != rst_reg_n) begin
      fail($sformatf("configuration reset changed before edge 2 of a pin change (edge %0d)", config_pin_edge));
    end
    if (config_pin_edge == 2 && config_reset != !rst_reg_n) begin
      fail("configuration reset did not follow the pin at edge 2");
    end

    // A request pending when the core leaves reset starts at edge 2
    if (rst_core_n && core_pin_edge == 2 && u_config.state_q == STATE_PENDING && u_config.request_sync && u_config.window_open) begin
      if (!u_config.start) begin
        fail("pending access did not start at edge 2 after the core reset");
      end
      pending_starts_at_release++;
    end
  end

  always @(posedge clk_reg) begin
    reg_pin_edge = (rst_reg_n != reg_pin_last) ? 0 : reg_pin_edge + 1;
    reg_pin_last = rst_reg_n;
    if (reg_pin_edge <= 1 && reg_reset != rst_reg_n) begin
      fail($sformatf("register side reset changed before edge 2 of a pin change (edge %0d)", reg_pin_edge));
    end
    if (reg_pin_edge == 2 && reg_reset != !rst_reg_n) begin
      fail("register side reset did not follow the pin at edge 2");
    end
  end

  // Host-side model of the configuration registers
  logic        model_enable;
  logic [15:0] model_threshold [4];
  logic [3:0]  model_shift [9];
  logic [7:0]  model_gamma [8];
  logic [7:0]  model_beta [8];
  logic [15:0] model_bias1 [16];
  logic [15:0] model_bias2;

  function automatic void reset_register_model();
    logic [3:0] shift_reset [9] = '{4'd7, 4'd7, 4'd7, 4'd7, 4'd7, 4'd6, 4'd2, 4'd7, 4'd0};
    model_enable = 1'b1;
    for (int k = 0; k < 4; k++) begin
      model_threshold[k] = 16'hFFFF;
    end
    for (int k = 0; k < 9; k++) begin
      model_shift[k] = shift_reset[k];
    end
    for (int e = 0; e < 8; e++) begin
      model_gamma[e] = 8'h40;
      model_beta[e] = 8'h00;
    end
    for (int k = 0; k < 16; k++) begin
      model_bias1[k] = '0;
    end
    model_bias2 = '0;
  endfunction

  function automatic void write_register_model(logic [15:0] address, logic [31:0] data);
    if (address == 16'h0001) begin
      model_enable = data[0];
    end else if (address >= 16'h0010 && address <= 16'h0013) begin
      model_threshold[address[1:0]] = data[15:0];
    end else if (address >= 16'h0020 && address <= 16'h0028) begin
      model_shift[address[3:0]] = data[3:0];
    end else if (address >= 16'h0030 && address <= 16'h0037) begin
      model_gamma[address[2:0]] = data[7:0];
    end else if (address >= 16'h0038 && address <= 16'h003F) begin
      model_beta[address[2:0]] = data[7:0];
    end else if (address >= 16'h0040 && address <= 16'h004F) begin
      model_bias1[address[3:0]] = data[15:0];
    end else if (address == 16'h0050) begin
      model_bias2 = data[15:0];
    end
  endfunction

  // Cycle model of the counters and status flags
  logic [15:0] model_events = '0;
  logic [15:0] model_refused = '0;
  logic [15:0] model_malformed = '0;
  logic [15:0] model_stray = '0;
  logic        model_core_reset_flag = 1'b0;
  logic        model_register_reset_flag = 1'b1;

  function automatic logic [31:0] model_read(logic [15:0] address);
    if (address == 16'h0000) begin
      return 32'h5AC00120;
    end else if (address == 16'h0001) begin
      return {31'b0, model_enable};
    end else if (address == 16'h0002) begin
      return {30'b0, model_register_reset_flag, model_core_reset_flag};
    end else if (address == 16'h0003) begin
      return {16'b0, model_events};
    end else if (address == 16'h0004) begin
      return {16'b0, model_refused};
    end else if (address == 16'h0005) begin
      return {16'b0, model_malformed};
    end else if (address == 16'h0006) begin
      return {16'b0, model_stray};
    end else if (address >= 16'h0010 && address <= 16'h0013) begin
      return {16'b0, model_threshold[address[1:0]]};
    end else if (address >= 16'h0020 && address <= 16'h0028) begin
      return {28'b0, model_shift[address[3:0]]};
    end else if (address >= 16'h0030 && address <= 16'h0037) begin
      return {24'b0, model_gamma[address[2:0]]};
    end else if (address >= 16'h0038 && address <= 16'h003F) begin
      return {24'b0, model_beta[address[2:0]]};
    end else if (address >= 16'h0040 && address <= 16'h004F) begin
      return {16'b0, model_bias1[address[3:0]]};
    end else if (address == 16'h0050) begin
      return {16'b0, model_bias2};
    end
    return '0;
  endfunction

  function automatic logic [15:0] saturate(logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  // Host access in flight, for the capture and perform checks
  logic        host_write = 1'b0;
  logic [15:0] host_address = '0;
  logic [31:0] host_data = '0;
  int          performs = 0;
  logic [31:0] probe_value = '0;

  // Counter pulses
  // Mode 0 is quiet, 1 random, 2 every cycle on every counter.
  int pulse_mode = 0;

  always @(posedge clk_core) begin
    logic clear;
    logic [15:0] address;
    address = u_config.address_q;
    clear = u_config.register_write;
    if (u_config.perform_register || (u_config.state_q == STATE_PENDING && u_config.start)) begin
      if (address != host_address || u_config.write_q != host_write || (host_write && u_config.data_q != host_data)) begin
        fail($sformatf("access performed with address %04h, expected %04h", address, host_address));
      end
    end
    if (u_config.perform_register || u_config.finish) begin
      performs++;
    end
    if (u_config.perform_register && !u_config.write_q) begin
      probe_value <= model_read(address);
    end
    if (config_reset) begin
      model_events = '0;
      model_refused = '0;
      model_malformed = '0;
      model_stray = '0;
      model_core_reset_flag = 1'b0;
      model_register_reset_flag = 1'b1;
    end else begin
      if (clear && address == 16'h0003) begin
        model_events = '0;
      end else if (count_event) begin
        model_events = model_events + 16'd1;
      end
      if (clear && address == 16'h0004) begin
        model_refused = '0;
      end else if (count_refused) begin
        model_refused = saturate(model_refused);
      end
      if (clear && address == 16'h0005) begin
        model_malformed = '0;
      end else if (count_malformed) begin
        model_malformed = saturate(model_malformed);
      end
      if (clear && address == 16'h0006) begin
        model_stray = '0;
      end else if (count_stray) begin
        model_stray = saturate(model_stray);
      end
      if (core_reset) begin
        model_core_reset_flag = 1'b1;
      end else if (clear && address == 16'h0002 && u_config.data_q[0]) begin
        model_core_reset_flag = 1'b0;
      end
      if (clear && address == 16'h0002 && u_config.data_q[1]) begin
        model_register_reset_flag = 1'b0;
      end
    end
    case (pulse_mode)
      1: begin
        count_event <= ($urandom % 5) == 0;
        count_refused <= ($urandom % 7) == 0;
        count_malformed <= ($urandom % 11) == 0;
        count_stray <= ($urandom % 3) == 0;
      end
      2: begin
        count_event <= 1'b1;
        count_refused <= 1'b1;
        count_malformed <= 1'b1;
        count_stray <= 1'b1;
      end
      default: begin
        count_event <= 1'b0;
        count_refused <= 1'b0;
        count_malformed <= 1'b0;
        count_stray <= 1'b0;
      end
    endcase
  end

  // Configuration outputs against the model
  function automatic void check_outputs();
    if (enable != model_enable) begin
      fail("enable output differs from CONTROL");
    end
    for (int k = 0; k < 4; k++) begin
      if (threshold[k] != model_threshold[k]) begin
        fail($sformatf("threshold[%0d] output is %04h, expected %04h", k, threshold[k], model_threshold[k]));
      end
    end
    if ({shift_q, shift_k, shift_v, shift_qk, shift_av, shift_ln, shift_pool, shift_d1, shift_d2}
        != {model_shift[0], model_shift[1], model_shift[2], model_shift[3], model_shift[4], model_shift[5], model_shift[6], model_shift[7], model_shift[8]}) begin
      fail("shift outputs differ from the shift registers");
    end
    for (int e = 0; e < 8; e++) begin
      if (gamma[e] != model_gamma[e] || beta[e] != model_beta[e]) begin
        fail($sformatf("gamma or beta output %0d differs", e));
      end
    end
    for (int k = 0; k < 16; k++) begin
      if (bias1[k] != model_bias1[k]) begin
        fail($sformatf("bias1[%0d] output differs", k));
      end
    end
    if (bias2 != model_bias2) begin
      fail("bias2 output differs");
    end
  endfunction

  // Address classes
  function automatic logic is_weight(logic [15:0] address);
    return address[15:9] == 7'h08;
  endfunction

  function automatic logic is_dense(logic [15:0] address);
    return address[15:8] == 8'h20;
  endfunction

  function automatic int kind_of(logic write, logic [15:0] address);
    if (is_weight(address)) begin
      return write ? KIND_WEIGHT_WRITE : KIND_WEIGHT_READ;
    end else if (is_dense(address)) begin
      return write ? KIND_DENSE_WRITE : KIND_DENSE_READ;
    end
    return write ? KIND_REGISTER_WRITE : KIND_REGISTER_READ;
  endfunction

  // Pending write bookkeeping
  function automatic void begin_pending(logic write, logic [15:0] address, logic [31:0] data);
    host_write = write;
    host_address = address;
    host_data = data;
    performs = 0;
    if (write && is_weight(address)) begin
      weight_pending = 1'b1;
      weight_pending_word = address[8:3];
      weight_pending_part = address[2:0];
      weight_pending_value = data;
    end
    if (write && is_dense(address)) begin
      dense_pending = 1'b1;
      dense_pending_word = address[7:0];
      dense_pending_value = data;
    end
  endfunction

  function automatic void end_pending(logic performed);
    if (weight_pending && performed) begin
      weight_shadow[weight_pending_word][32 * weight_pending_part +: 32] = weight_pending_value;
      weight_known[weight_pending_word][weight_pending_part] = 1'b1;
    end
    if (dense_pending && performed) begin
      dense_shadow[dense_pending_word] = dense_pending_value;
      dense_known[dense_pending_word] = 1'b1;
    end
    weight_pending = 1'b0;
    dense_pending = 1'b0;
  endfunction

  function automatic logic [31:0] expected_memory(logic [15:0] address, output logic known);
    if (is_weight(address)) begin
      known = weight_known[address[8:3]][address[2:0]];
      return weight_shadow[address[8:3]][32 * address[2:0] +: 32];
    end
    known = dense_known[address[7:0]];
    return dense_shadow[address[7:0]];
  endfunction

  // Latency figures
  int latency_minimum [6];
  int latency_maximum [6];
  int latency_count [6];
  int fall_maximum = 0;

  initial begin
    for (int k = 0; k < 6; k++) begin
      latency_minimum[k] = 1000;
      latency_maximum[k] = 0;
      latency_count[k] = 0;
    end
  end

  // Host handshake
  // Every host task starts and ends 1 ps after a clk_reg edge, and drives
  // the port 1 ns after an edge.
  task automatic wait_reg_edges(input int count);
    repeat (count) begin
      @(posedge clk_reg);
      #1;
    end
  endtask

  task automatic wait_core_edges(input int count);
    repeat (count) begin
      @(posedge clk_core);
      #1;
    end
  endtask

  task automatic raise_request(input logic write, input logic [15:0] address, input logic [31:0] data);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic wait_acknowledge(output int cycles);
    cycles = 0;
    do begin
      @(posedge clk_reg);
      #1;
      cycles++;
    end while (!reg_ack && cycles < 2000);
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for %04h", host_address));
    end
  endtask

  task automatic drop_request(output int cycles);
    #999;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      #1;
      cycles++;
    end while (reg_ack && cycles < 2000);
  endtask

  task automatic check_read(input logic write, input logic [15:0] address, input logic [31:0] seen);
    logic [31:0] expected;
    logic known;
    if (write) begin
      expected = '0;
      known = 1'b1;
    end else if (is_weight(address) || is_dense(address)) begin
      expected = expected_memory(address, known);
    end else begin
      expected = probe_value;
      known = 1'b1;
    end
    if (known && seen != expected) begin
      fail($sformatf("%s %04h returned %08h, expected %08h", write ? "write" : "read", address, seen, expected));
    end
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] seen);
    int rise;
    int fall;
    int kind;
    begin_pending(write, address, data);
    #999;
    raise_request(write, address, data);
    wait_acknowledge(rise);
    seen = reg_rdata;
    drop_request(fall);
    if (performs != 1) begin
      fail($sformatf("access %04h performed %0d times", address, performs));
    end
    end_pending(1'b1);
    if (write) begin
      write_register_model(address, data);
    end
    check_read(write, address, seen);
    check_outputs();
    kind = kind_of(write, address);
    latency_count[kind]++;
    latency_minimum[kind] = (rise < latency_minimum[kind]) ? rise : latency_minimum[kind];
    latency_maximum[kind] = (rise > latency_maximum[kind]) ? rise : latency_maximum[kind];
    fall_maximum = (fall > fall_maximum) ? fall : fall_maximum;
    if (rise > 24) begin
      fail($sformatf("reg_ack rose %0d cycles after reg_req for %04h", rise, address));
    end
    if (fall > 4) begin
      fail($sformatf("reg_ack fell %0d cycles after reg_req for %04h", fall, address));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] seen;
    access(1'b1, address, data, seen);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] seen);
    access(1'b0, address, '0, seen);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] seen;
    read_register(address, seen);
    if (seen != expected) begin
      fail($sformatf("read %04h returned %08h, expected %08h", address, seen, expected));
    end
  endtask

  // Register lists
  logic [15:0] mapped [$];
  logic [15:0] writable [$];

  initial begin
    for (int a = 0; a <= 6; a++) begin
      mapped.push_back(16'(a));
    end
    for (int a = 16'h10; a <= 16'h13; a++) begin
      mapped.push_back(16'(a));
      writable.push_back(16'(a));
    end
    for (int a = 16'h20; a <= 16'h28; a++) begin
      mapped.push_back(16'(a));
      writable.push_back(16'(a));
    end
    for (int a = 16'h30; a <= 16'h50; a++) begin
      mapped.push_back(16'(a));
      writable.push_back(16'(a));
    end
    writable.push_back(16'h0001);
  end

  task automatic check_all_registers();
    foreach (mapped[i]) begin
      logic [31:0] seen;
      read_register(mapped[i], seen);
    end
  endtask

  // Power-up
  task automatic power_up();
    $display("[regport] power-up reset");
    reset_register_model();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_reg_edges(5);
    #3000;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_reg_edges(3);
    check_outputs();
  endtask

  task automatic test_reset_values();
    $display("[regport] reset values of every register");
    read_expect(16'h0000, 32'h5AC00120);
    read_expect(16'h0001, 32'h00000001);
    read_expect(16'h0002, 32'h00000002);
    for (int a = 3; a <= 6; a++) begin
      read_expect(16'(a), 32'h0);
    end
    for (int a = 16'h10; a <= 16'h13; a++) begin
      read_expect(16'(a), 32'h0000FFFF);
    end
    read_expect(16'h0020, 7);
    read_expect(16'h0021, 7);
    read_expect(16'h0022, 7);
    read_expect(16'h0023, 7);
    read_expect(16'h0024, 7);
    read_expect(16'h0025, 6);
    read_expect(16'h0026, 2);
    read_expect(16'h0027, 7);
    read_expect(16'h0028, 0);
    for (int a = 16'h30; a <= 16'h37; a++) begin
      read_expect(16'(a), 32'h40);
    end
    for (int a = 16'h38; a <= 16'h50; a++) begin
      read_expect(16'(a), 32'h0);
    end
  endtask

  task automatic test_read_write();
    $display("[regport] read and write of every configuration register");
    for (int round = 0; round < 4; round++) begin
      foreach (writable[i]) begin
        logic [31:0] data;
        data = (round == 0) ? 32'hFFFFFFFF : ((round == 1) ? 32'h0 : $urandom);
        write_register(writable[i], data);
        read_expect(writable[i], model_read(writable[i]));
      end
    end
    write_register(16'h0000, 32'h12345678);
    read_expect(16'h0000, 32'h5AC00120);
    write_register(16'h0001, 32'h1);
    check_outputs();
  endtask

  task automatic core_reset_pulse(input int core_cycles);
    @(posedge clk_core);
    #200;
    rst_core_n = 1'b0;
    repeat (core_cycles) @(posedge clk_core);
    #200;
    rst_core_n = 1'b1;
  endtask

  task automatic test_status();
    $display("[regport] status flags and write-one-to-clear");
    read_expect(16'h0002, 32'h2);
    write_register(16'h0002, 32'h0);
    read_expect(16'h0002, 32'h2);
    write_register(16'h0002, 32'hFFFFFFFC);
    read_expect(16'h0002, 32'h2);
    core_reset_pulse(4);
    wait_reg_edges(1);
    read_expect(16'h0002, 32'h3);
    write_register(16'h0002, 32'h1);
    read_expect(16'h0002, 32'h2);
    core_reset_pulse(3);
    wait_reg_edges(1);
    write_register(16'h0002, 32'h2);
    read_expect(16'h0002, 32'h1);
    write_register(16'h0002, 32'h3);
    read_expect(16'h0002, 32'h0);

    // Clear while the core is held in reset
    fork
      core_reset_pulse(40);
    join_none
    wait_reg_edges(1);
    write_register(16'h0002, 32'h1);
    wait (rst_core_n);
    wait_reg_edges(1);
    read_expect(16'h0002, 32'h0);
  endtask

  task automatic test_counters();
    logic [31:0] seen;
    $display("[regport] counters, clear against count");
    pulse_mode = 1;
    for (int i = 0; i < 40; i++) begin
      read_register(16'(3 + (i % 4)), seen);
      if (i % 5 == 0) begin
        write_register(16'(3 + ($urandom % 4)), $urandom);
      end
    end

    // Clear while every counter counts in every cycle
    pulse_mode = 2;
    for (int a = 3; a <= 6; a++) begin
      wait_reg_edges(3);
      write_register(16'(a), $urandom);
    end
    pulse_mode = 0;
    wait_reg_edges(2);
    for (int a = 3; a <= 6; a++) begin
      read_register(16'(a), seen);
    end

    // Saturate and wrap
    $display("[regport] counter saturation and wrap");
    for (int a = 3; a <= 6; a++) begin
      write_register(16'(a), 0);
    end
    pulse_mode = 2;
    wait_core_edges(65536 + 40);
    pulse_mode = 0;
    wait_reg_edges(2);
    for (int a = 3; a <= 6; a++) begin
      read_register(16'(a), seen);
      if (a == 3 && seen >= 32'h100) begin
        fail($sformatf("EVENTS did not wrap, read %08h", seen));
      end
      if (a != 3 && seen != 32'hFFFF) begin
        fail($sformatf("counter %0d did not saturate, read %08h", a, seen));
      end
    end
    for (int a = 3; a <= 6; a++) begin
      write_register(16'(a), 0);
      read_expect(16'(a), 0);
    end
  endtask

  task automatic test_unmapped();
    logic [15:0] holes [$];
    $display("[regport] unmapped addresses");
    for (int a = 7; a <= 16'h0F; a++) begin
      holes.push_back(16'(a));
    end
    for (int a = 16'h14; a <= 16'h1F; a++) begin
      holes.push_back(16'(a));
    end
    for (int a = 16'h29; a <= 16'h2F; a++) begin
      holes.push_back(16'(a));
    end
    for (int a = 16'h51; a <= 16'hFF; a++) begin
      holes.push_back(16'(a));
    end
    holes.push_back(16'h0100);
    holes.push_back(16'h0FFF);
    holes.push_back(16'h1200);
    holes.push_back(16'h1FFF);
    holes.push_back(16'h2100);
    holes.push_back(16'h3000);
    holes.push_back(16'h8001);
    holes.push_back(16'h9000);
    holes.push_back(16'hA000);
    holes.push_back(16'hFFFF);
    for (int i = 0; i < 40; i++) begin
      logic [15:0] address;
      address = 16'($urandom);
      if (!is_weight(address) && !is_dense(address) && address > 16'h00FF) begin
        holes.push_back(address);
      end
    end
    foreach (holes[i]) begin
      write_register(holes[i], $urandom | 32'h1);
      read_expect(holes[i], 0);
    end
    check_all_registers();
    check_outputs();
  endtask

  task automatic test_weight_memory();
    logic [31:0] seen;
    int order [$];
    $display("[regport] weight memory read-modify-write of every part");
    weight_mode = MODE_IDLE;
    for (int word = 0; word < 64; word++) begin
      order = {0, 1, 2, 3, 4, 5, 6, 7};
      order.shuffle();
      weight_mode = (word % 4 == 0) ? MODE_IDLE : ((word % 4 == 1) ? MODE_RANDOM : MODE_PATTERN);
      foreach (order[p]) begin
        write_register(16'h1000 + 16'(8 * word + order[p]), $urandom);
      end
      for (int p = 0; p < 8; p++) begin
        read_register(16'h1000 + 16'(8 * word + p), seen);
      end
    end

    // Rewrite single parts and let the sequencer read them back
    weight_mode = MODE_RANDOM;
    for (int i = 0; i < 300; i++) begin
      logic [15:0] address;
      address = 16'h1000 + 16'($urandom % 512);
      if ($urandom % 2) begin
        write_register(address, $urandom);
      end else begin
        read_register(address, seen);
      end
    end
    weight_mode = MODE_IDLE;
  endtask

  task automatic test_dense_memory();
    logic [31:0] seen;
    $display("[regport] dense memory read and write");
    for (int word = 0; word < 256; word++) begin
      dense_mode = (word % 3 == 0) ? MODE_IDLE : ((word % 3 == 1) ? MODE_RANDOM : MODE_PATTERN);
      write_register(16'h2000 + 16'(word), $urandom);
    end
    for (int i = 0; i < 300; i++) begin
      logic [15:0] address;
      dense_mode = (i % 3 == 0) ? MODE_IDLE : ((i % 3 == 1) ? MODE_RANDOM : MODE_PATTERN);
      address = 16'h2000 + 16'($urandom % 256);
      if ($urandom % 2) begin
        write_register(address, $urandom);
      end else begin
        read_register(address, seen);
      end
    end
    dense_mode = MODE_IDLE;
  endtask

  task automatic test_acknowledge_bound();
    logic [31:0] seen;
    $display("[regport] acknowledge bound against the projection window");
    weight_mode = MODE_PATTERN;
    dense_mode = MODE_PATTERN;
    pulse_mode = 1;
    for (int i = 0; i < 600; i++) begin
      int choice;
      logic [15:0] address;
      choice = $urandom % 6;
      case (choice)
        0: address = 16'h1000 + 16'($urandom % 512);
        1: address = 16'h1000 + 16'($urandom % 512);
        2: address = 16'h2000 + 16'($urandom % 256);
        3: address = 16'h2000 + 16'($urandom % 256);
        4: address = writable[$urandom % writable.size()];
        default: address = mapped[$urandom % mapped.size()];
      endcase
      if (choice % 2 == 0) begin
        write_register(address, $urandom);
      end else begin
        read_register(address, seen);
      end
      if ($urandom % 4 == 0) begin
        #($urandom % 30000);
        @(posedge clk_reg);
        #1;
      end
    end
    pulse_mode = 0;

    // Sweep the request start over the event interval
    for (int offset = 0; offset < 280; offset += 2) begin
      do begin
        @(posedge clk_core);
        #1;
      end while (pattern_phase != offset);
      @(posedge clk_reg);
      #1;
      if (offset % 4 == 0) begin
        write_register(16'h1000 + 16'($urandom % 512), $urandom);
      end else begin
        write_register(16'h2000 + 16'($urandom % 256), $urandom);
      end
    end
    weight_mode = MODE_IDLE;
    dense_mode = MODE_IDLE;
    wait_reg_edges(2);
    for (int a = 3; a <= 6; a++) begin
      write_register(16'(a), 0);
    end
  endtask

  task automatic test_isolated_latency();
    logic [31:0] seen;
    $display("[regport] isolated access latency");
    for (int i = 0; i < 20; i++) begin
      wait_reg_edges(4);
      #($urandom % 9000);
      @(posedge clk_reg);
      #1;
      read_register(16'h0000, seen);
    end
  endtask

  // Reset scenarios
  function automatic string reset_name(int reset_kind);
    case (reset_kind)
      RESET_CORE_SHORT: return "short core reset";
      RESET_CORE_LONG: return "long core reset";
      default: return "register port reset";
    endcase
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      PHASE_RISING: return "request rising";
      PHASE_WAITING: return "waiting for a window";
      PHASE_ACCESSING: return "memory access under way";
      PHASE_ACKNOWLEDGED: return "acknowledge high";
      default: return "request falling";
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_REGISTER_WRITE: return "register write";
      KIND_REGISTER_READ: return "register read";
      KIND_WEIGHT_WRITE: return "weight write";
      KIND_WEIGHT_READ: return "weight read";
      KIND_DENSE_WRITE: return "dense write";
      default: return "dense read";
    endcase
  endfunction

  function automatic logic [15:0] target_of(int kind);
    case (kind)
      KIND_REGISTER_WRITE: return 16'h0010 + 16'($urandom % 4);
      KIND_REGISTER_READ: return 16'h0020 + 16'($urandom % 9);
      KIND_WEIGHT_WRITE: return 16'h1000 + 16'($urandom % 512);
      KIND_WEIGHT_READ: return 16'h1000 + 16'($urandom % 512);
      KIND_DENSE_WRITE: return 16'h2000 + 16'($urandom % 256);
      default: return 16'h2000 + 16'($urandom % 256);
    endcase
  endfunction

  // A write taken by the memory before a register port reset stays written.
  // The reset pin falls accessing_delay cycles into the access, so a weight
  // write is dropped up to the cycle in which it is presented.
  int accessing_delay = 0;

  function automatic logic written_before_register_reset(int phase, int kind);
    case (phase)
      PHASE_ACCESSING: return (kind == KIND_DENSE_WRITE) || (kind == KIND_WEIGHT_WRITE && accessing_delay >= 2);
      PHASE_ACKNOWLEDGED: return 1'b1;
      PHASE_FALLING: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic wait_phase(input int phase);
    int cycles;
    case (phase)
      PHASE_RISING: begin
        do begin
          @(posedge clk_reg);
          #1;
        end while (!u_regport.request_q);
        #999;
      end
      PHASE_WAITING: begin
        wait (u_config.state_q == STATE_PENDING);
        wait_core_edges(10);
        if (u_config.state_q != STATE_PENDING) begin
          fail("access did not wait for its window");
        end
      end
      PHASE_ACCESSING: begin
        do begin
          @(posedge clk_core);
          #1;
        end while (u_config.state_q != STATE_ACCESS);
        repeat (accessing_delay) @(posedge clk_core);
        #100;
      end
      PHASE_ACKNOWLEDGED: begin
        wait_acknowledge(cycles);
        #999;
      end
      default: begin
        wait_acknowledge(cycles);
        #999;
        reg_req = 1'b0;
        @(posedge clk_reg);
        #1;
        if (u_regport.request_q || !u_config.acknowledge_q) begin
          fail("request falling phase not reached");
        end
        #999;
      end
    endcase
  endtask

  logic core_release_done = 1'b1;

  task automatic reset_scenario(input int reset_kind, input int phase, input int kind, input logic hold);
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] seen;
    logic        memory;
    int          writes_start;
    int          writes_at_reset;
    int          cycles;
    int          acknowledges_start;
    int          expected_writes;

    write = (kind == KIND_REGISTER_WRITE) || (kind == KIND_WEIGHT_WRITE) || (kind == KIND_DENSE_WRITE);
    address = target_of(kind);
    data = $urandom;
    memory = is_weight(address) || is_dense(address);
    $display("[regport] %s, %s%s, %s%s", reset_name(reset_kind), phase_name(phase),
             (accessing_delay > 0) ? $sformatf(" plus %0d cycles", accessing_delay) : string'(""),
             kind_name(kind), hold ? string'(", request held") : string'(""));

    // Start the access
    if (phase == PHASE_WAITING) begin
      weight_mode = MODE_BUSY;
      dense_mode = MODE_BUSY;
      wait_core_edges(8);
      @(posedge clk_reg);
      #1;
    end
    writes_start = weight_writes + dense_writes;
    acknowledges_start = acknowledges;
    begin_pending(write, address, data);
    #999;
    raise_request(write, address, data);
    wait_phase(phase);
    writes_at_reset = weight_writes + dense_writes;

    if (reset_kind != RESET_REGISTER) begin
      // Core reset: the access completes once, after the reset if not before
      core_release_done = 1'b0;
      fork
        begin
          rst_core_n = 1'b0;
          if (reset_kind == RESET_CORE_SHORT) begin
            repeat (5) @(posedge clk_core);
            #300;
          end else begin
            #(40000 + $urandom % 10000);
          end
          rst_core_n = 1'b1;
          core_release_done = 1'b1;
        end
      join_none
      if (phase == PHASE_WAITING) begin
        weight_mode = MODE_IDLE;
        dense_mode = MODE_IDLE;
      end
      @(posedge clk_reg);
      #1;
      if (phase != PHASE_FALLING) begin
        if (!reg_ack) begin
          wait_acknowledge(cycles);
        end
        seen = reg_rdata;
        drop_request(cycles);
        if (!write) begin
          if (memory) begin
            check_read(1'b0, address, seen);
          end else if (seen != model_read(address)) begin
            fail($sformatf("read %04h across a core reset returned %08h", address, seen));
          end
        end
      end
      if (performs != 1) begin
        fail($sformatf("access performed %0d times across a core reset", performs));
      end
      expected_writes = (write && memory) ? 1 : 0;
      if (weight_writes + dense_writes - writes_start != expected_writes) begin
        fail($sformatf("%0d memory writes across a core reset, expected %0d", weight_writes + dense_writes - writes_start, expected_writes));
      end
      if (acknowledges - acknowledges_start != 1) begin
        fail("access across a core reset not acknowledged exactly once");
      end
      end_pending(1'b1);
      if (write) begin
        write_register_model(address, data);
      end

      // Next access: during a long reset, or in the first cycle after it
      if (reset_kind == RESET_CORE_LONG && !core_release_done) begin
        wait_reg_edges(1);
      end else begin
        wait (core_release_done);
        @(posedge clk_reg);
        #1;
      end
      read_register(address, seen);
      wait (core_release_done);
      wait_reg_edges(1);
      read_expect(16'h0002, {30'b0, model_register_reset_flag, 1'b1});
      write_register(16'h0002, 32'h1);
    end else begin
      // Register port reset: the handshake is abandoned
      rst_reg_n = 1'b0;
      reset_register_model();
      weight_mode = MODE_IDLE;
      dense_mode = MODE_IDLE;
      if (!hold) begin
        reg_req = 1'b0;
      end
      wait_reg_edges(4);
      #($urandom % 9000);
      rst_reg_n = 1'b1;
      if (!written_before_register_reset(phase, kind) && weight_writes + dense_writes != writes_start) begin
        fail("write performed although the reset came before it reached the memory");
      end
      if (written_before_register_reset(phase, kind) && write && memory && weight_writes + dense_writes != writes_start + 1) begin
        fail("write that reached the memory before the reset is missing");
      end
      end_pending(written_before_register_reset(phase, kind));
      writes_at_reset = weight_writes + dense_writes;
      acknowledges_start = acknowledges;

      // The request held, or a new one, must be taken at edge 2
      if (!hold) begin
        write = 1'b0;
        data = '0;
        raise_request(write, address, data);
      end
      begin_pending(write, address, data);
      for (int edge_index = 0; edge_index <= 2; edge_index++) begin
        @(posedge clk_reg);
        #1;
        if (u_regport.request_q != (edge_index == 2)) begin
          fail($sformatf("request after the register port reset taken at edge %0d", edge_index));
        end
      end
      wait_acknowledge(cycles);
      seen = reg_rdata;
      drop_request(cycles);
      if (cycles > 4 || performs != 1) begin
        fail("access after the register port reset not performed once");
      end
      expected_writes = (write && memory) ? 1 : 0;
      if (weight_writes + dense_writes - writes_at_reset != expected_writes) begin
        fail("write after the register port reset not performed once");
      end
      if (acknowledges - acknowledges_start != 1) begin
        fail("access after the register port reset not acknowledged once");
      end
      end_pending(1'b1);
      if (write) begin
        write_register_model(address, data);
      end
      check_read(write, address, seen);
      read_register(address, seen);
      read_expect(16'h0002, 32'h2);
      write_register(16'h0002, 32'h2);
      check_all_registers();
      check_outputs();
    end
    weight_mode = MODE_IDLE;
    dense_mode = MODE_IDLE;
    wait_reg_edges(3);
  endtask

  task automatic test_resets();
    for (int reset_kind = RESET_CORE_SHORT; reset_kind <= RESET_REGISTER; reset_kind++) begin
      for (int phase = PHASE_RISING; phase <= PHASE_FALLING; phase++) begin
        for (int kind = KIND_REGISTER_WRITE; kind <= KIND_DENSE_READ; kind++) begin
          logic memory;
          memory = kind >= KIND_WEIGHT_WRITE;
          if (!memory && (phase == PHASE_WAITING || phase == PHASE_ACCESSING)) begin
            continue;
          end
          for (int delay = 0; delay <= 2; delay++) begin
            if (delay > 0 && !(reset_kind == RESET_REGISTER && phase == PHASE_ACCESSING && kind == KIND_WEIGHT_WRITE)) begin
              continue;
            end
            accessing_delay = delay;
            reset_scenario(reset_kind, phase, kind, 1'b0);
            if (reset_kind == RESET_REGISTER && phase != PHASE_FALLING) begin
              reset_scenario(reset_kind, phase, kind, 1'b1);
            end
          end
          accessing_delay = 0;
        end
      end
    end
    if (pending_starts_at_release == 0) begin
      fail("no access was pending when a core reset ended");
    end
  endtask

  // Register side reset alone
  // Open the window at a swept time against the fall of the request, so
  // that the fall reaches the core before, during and after the access.
  task automatic test_register_side_reset();
    logic [31:0] seen;
    $display("[regport] register side reset alone, request falling before the access is done");
    for (int i = 0; i < 64; i++) begin
      logic        write;
      logic [15:0] address;
      logic [31:0] data;
      int          writes_start;
      int          acknowledges_start;
      int          open_time;
      address = (i % 2) ? 16'h2000 + 16'($urandom % 256) : 16'h1000 + 16'($urandom % 512);
      write = (i % 4) < 2;
      data = $urandom;
      open_time = 3000 + 300 * (i / 2);
      weight_mode = MODE_BUSY;
      dense_mode = MODE_BUSY;
      wait_core_edges(8);
      @(posedge clk_reg);
      #1;
      writes_start = weight_writes + dense_writes;
      acknowledges_start = acknowledges;
      begin_pending(write, address, data);
      #999;
      raise_request(write, address, data);
      wait (u_config.state_q == STATE_PENDING);
      @(posedge clk_reg);
      #1;
      if (open_time < 9500) begin
        #(open_time);
        weight_mode = MODE_IDLE;
        dense_mode = MODE_IDLE;
        #(9500 - open_time);
        register_side_reset = 1'b1;
        reg_req = 1'b0;
      end else begin
        #9500;
        register_side_reset = 1'b1;
        reg_req = 1'b0;
        #(open_time - 9500);
        weight_mode = MODE_IDLE;
        dense_mode = MODE_IDLE;
      end
      wait_reg_edges(4);
      #999;
      register_side_reset = 1'b0;
      if (weight_writes + dense_writes - writes_start > 1) begin
        fail("dropped request written more than once");
      end
      if (acknowledges != acknowledges_start) begin
        fail("dropped request acknowledged");
      end
      end_pending(weight_writes + dense_writes != writes_start);
      read_register(address, seen);
    end
    if (falls_in_access == 0 || falls_in_pending == 0) begin
      fail($sformatf("request fell %0d times during an access and %0d times while waiting", falls_in_access, falls_in_pending));
    end
    $display("FIGURE request_falls_during_access %0d", falls_in_access);
  endtask

  // Input buffer wrapper check
  // Random writes and reads on eight addresses, so that a read often meets
  // a write to the same word at the same edge and must return the old word.
  logic        ibuf_active = 1'b0;
  logic [63:0] ibuf_model [64];
  logic [63:0] ibuf_known = '0;
  logic        ibuf_pin_write = 1'b0;
  logic [5:0]  ibuf_pin_write_address = '0;
  logic [63:0] ibuf_pin_write_data = '0;
  logic        ibuf_pin_read = 1'b0;
  logic [5:0]  ibuf_pin_read_address = '0;
  logic [1:0]  ibuf_check_valid = '0;
  logic [63:0] ibuf_check_word [2];
  logic [1:0]  ibuf_check_known = '0;
  int          ibuf_checks = 0;
  int          ibuf_same_edge = 0;
  int          ibuf_write_clocks = 0;
  int          ibuf_read_clocks = 0;
  int          ibuf_write_requests = 0;
  int          ibuf_read_requests = 0;

  always @(posedge u_ibuf.write_clk) begin
    ibuf_write_clocks++;
  end

  always @(posedge u_ibuf.read_clk) begin
    ibuf_read_clocks++;
  end

  always @(posedge clk_core) begin
    logic [63:0] word;
    logic known;
    if (ibuf_check_valid[1] && ibuf_check_known[1]) begin
      ibuf_checks++;
      if (ibuf_read_data != ibuf_check_word[1]) begin
        fail($sformatf("input buffer read %016h, expected %016h", ibuf_read_data, ibuf_check_word[1]));
      end
    end
    word = ibuf_model[ibuf_pin_read_address];
    known = ibuf_known[ibuf_pin_read_address];
    if (ibuf_pin_read && ibuf_pin_write && ibuf_pin_read_address == ibuf_pin_write_address) begin
      ibuf_same_edge++;
    end
    if (ibuf_pin_write) begin
      ibuf_model[ibuf_pin_write_address] = ibuf_pin_write_data;
      ibuf_known[ibuf_pin_write_address] = 1'b1;
    end
    ibuf_check_valid <= {ibuf_check_valid[0], ibuf_pin_read};
    ibuf_check_known <= {ibuf_check_known[0], known};
    ibuf_check_word[1] <= ibuf_check_word[0];
    ibuf_check_word[0] <= word;
    ibuf_pin_write <= ibuf_write_request;
    ibuf_pin_write_address <= ibuf_write_address;
    ibuf_pin_write_data <= ibuf_write_data;
    ibuf_pin_read <= ibuf_read_request;
    ibuf_pin_read_address <= ibuf_read_address;
    ibuf_write_requests += ibuf_write_request ? 1 : 0;
    ibuf_read_requests += ibuf_read_request ? 1 : 0;
    ibuf_write_request <= ibuf_active && ($urandom % 2 == 0);
    ibuf_write_address <= 6'($urandom % 8);
    ibuf_write_data <= {$urandom, $urandom};
    ibuf_read_request <= ibuf_active && ($urandom % 3 != 0);
    ibuf_read_address <= 6'($urandom % 8);
  end

  task automatic test_input_buffer();
    int clocks_before;
    $display("[regport] input buffer wrapper latency and same-edge read");
    ibuf_active = 1'b1;
    wait_core_edges(3000);
    ibuf_active = 1'b0;
    wait_core_edges(10);
    if (ibuf_write_clocks != ibuf_write_requests || ibuf_read_clocks != ibuf_read_requests) begin
      fail($sformatf("input buffer clocks %0d and %0d for %0d writes and %0d reads", ibuf_write_clocks, ibuf_read_clocks, ibuf_write_requests, ibuf_read_requests));
    end
    if (ibuf_checks < 1000 || ibuf_same_edge < 50) begin
      fail($sformatf("input buffer exercised too little: %0d reads, %0d same-edge", ibuf_checks, ibuf_same_edge));
    end

    // Scan shift clocks every gate
    clocks_before = ibuf_write_clocks;
    @(posedge clk_core);
    #100;
    scan_en = 1'b1;
    wait_core_edges(20);
    #100;
    scan_en = 1'b0;
    if (ibuf_write_clocks - clocks_before != 20) begin
      fail($sformatf("scan enable gave %0d gated clocks in 20 cycles", ibuf_write_clocks - clocks_before));
    end
    ibuf_write_requests = ibuf_write_clocks;
    ibuf_read_requests = ibuf_read_clocks;
  endtask

  // Main sequence
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      $display("[regport] seed %0d", seed);
    end
    power_up();
    test_reset_values();
    test_read_write();
    test_status();
    test_counters();
    test_unmapped();
    test_input_buffer();
    test_weight_memory();
    test_dense_memory();
    test_isolated_latency();
    test_acknowledge_bound();
    test_resets();
    test_register_side_reset();
    wait_reg_edges(5);
    if (sequencer_weight_checks < 1000 || sequencer_dense_checks < 1000) begin
      fail($sformatf("sequencer reads too few: %0d weight, %0d dense", sequencer_weight_checks, sequencer_dense_checks));
    end
    $display("FIGURE sequencer_weight_reads_checked %0d", sequencer_weight_checks);
    $display("FIGURE sequencer_dense_reads_checked %0d", sequencer_dense_checks);
    $display("FIGURE input_buffer_reads_checked %0d", ibuf_checks);
    for (int k = 0; k < 6; k++) begin
      $display("FIGURE ack_rise_cycles %-14s minimum %0d maximum %0d over %0d accesses", kind_name(k), latency_minimum[k], latency_maximum[k], latency_count[k]);
    end
    $display("FIGURE ack_fall_cycles maximum %0d", fall_maximum);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Time-out
  initial begin
    #2_000_000_000;
    fail("time-out");
    $display("FAIL: time-out");
    $finish;
  end

endmodule
