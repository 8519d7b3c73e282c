// Self-attention classifier macro

module sac #(
  parameter int GROUPS = 4
) (
  input  logic        obj_valid,
  input  logic        obj_start,
  input  logic        obj_end,
  input  logic [11:0] obj_tag,
  input  logic [63:0] obj_data,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        res_valid,
  output logic        res_error,
  output logic [11:0] res_tag,
  output logic [15:0] res_score,
  output logic [3:0]  res_trig,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int WORD = 64 * GROUPS;

  // Resets
  logic core_reset;
  logic config_reset;
  logic reg_reset;

  // Register port crossing
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] config_read_data;

  // Configuration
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

  // Capture
  logic        count_event;
  logic        count_refused;
  logic        count_malformed;
  logic        count_stray;
  logic        event_start;
  logic [11:0] event_tag;
  logic [1:0]  event_slot;
  logic        capture_done;
  logic [15:0] capture_mask;
  logic        capture_error;

  // Input buffer
  logic        buffer_write;
  logic [5:0]  buffer_write_address;
  logic [63:0] buffer_write_data;
  logic        buffer_read;
  logic [5:0]  buffer_read_address;
  logic [63:0] buffer_read_data;

  // Weight memory
  logic            config_weight_request;
  logic            config_weight_write;
  logic [5:0]      config_weight_address;
  logic [255:0]    config_weight_write_data;
  logic            sequencer_weight_request;
  logic [5:0]      sequencer_weight_address;
  logic            weight_request;
  logic            weight_write;
  logic [5:0]      weight_address;
  logic [255:0]    weight_write_data;
  logic [255:0]    weight_read_data;
  logic            weight_memory_free;

  // Banks
  logic [1:0]      bank_request;
  logic [1:0]      bank_write;
  logic [5:0]      bank_address [2];
  logic [WORD-1:0] bank_write_data;
  logic [WORD-1:0] bank0_read_data;
  logic [WORD-1:0] bank1_read_data;

  // Dense memory
  logic        config_dense_request;
  logic        config_dense_write;
  logic [7:0]  config_dense_address;
  logic [31:0] config_dense_write_data;
  logic        sequencer_dense_request;
  logic [7:0]  sequencer_dense_address;
  logic        dense_request;
  logic        dense_write;
  logic [7:0]  dense_address;
  logic [31:0] dense_write_data;
  logic [31:0] dense_read_data;
  logic        dense_memory_free;

  // Lane array controls
  logic [GROUPS-1:0]   group_enable;
  logic                staging_shift;
  logic                holding_load;
  logic                bank_select;
  logic                query_load;
  logic                weight_from_memory;
  logic                weight_from_query;
  logic                weight_from_attention;
  logic                weight_from_dense;
  logic [2*GROUPS-1:0] weight_load;
  logic                feature_from_object;
  logic                feature_from_bank;
  logic                feature_from_pooled;
  logic                feature_from_hidden;
  logic                feature_load;
  logic [2:0]          feature_index;
  logic [1:0]          row_index;
  logic [1:0]          key_index;
  logic                accumulate_first;
  logic                projection_load;
  logic [1:0]          projection_matrix;
  logic                cross_sum_load;
  logic                row_load;
  logic signed [19:0]  group_sum [GROUPS];
  logic signed [7:0]   row [8];

  // Softmax, normalization and scoring
  logic               quad_valid;
  logic [1:0]         quad_index;
  logic [15:0]        key_valid;
  logic [6:0]         attention_weight [16];
  logic               row_valid;
  logic               row_first;
  logic               row_last;
  logic               row_pooled;
  logic               pooled_valid;
  logic signed [7:0]  pooled [8];
  logic               hidden_load;
  logic               dense_sum_load;
  logic               score_load;
  logic               result_load;
  logic [11:0]        result_tag;
  logic               result_error;
  logic [6:0]         hidden [16];

  // Reset synchronizers
  sac_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .reset_n_in(rst_core_n),
    .reset(core_reset)
  );

  sac_reset_sync u_config_reset_sync (
    .clk(clk_core),
    .reset_n_in(rst_reg_n),
    .reset(config_reset)
  );

  sac_reset_sync u_reg_reset_sync (
    .clk(clk_reg),
    .reset_n_in(rst_reg_n),
    .reset(reg_reset)
  );

  // Register port
  sac_regport u_regport (
    .clk_reg(clk_reg),
    .reset(reg_reset),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(config_read_data)
  );

  sac_config u_config (
    .clk(clk_core),
    .reset(config_reset),
    .core_reset(core_reset),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(config_read_data),
    .count_event(count_event),
    .count_refused(count_refused),
    .count_malformed(count_malformed),
    .count_stray(count_stray),
    .weight_memory_free(weight_memory_free),
    .dense_memory_free(dense_memory_free),
    .weight_request(config_weight_request),
    .weight_write(config_weight_write),
    .weight_address(config_weight_address),
    .weight_write_data(config_weight_write_data),
    .weight_read_data(weight_read_data),
    .dense_request(config_dense_request),
    .dense_write(config_dense_write),
    .dense_address(config_dense_address),
    .dense_write_data(config_dense_write_data),
    .dense_read_data(dense_read_data),
    .enable(enable),
    .threshold(threshold),
    .shift_q(shift_q),
    .shift_k(shift_k),
    .shift_v(shift_v),
    .shift_qk(shift_qk),
    .shift_av(shift_av),
    .shift_ln(shift_ln),
    .shift_pool(shift_pool),
    .shift_d1(shift_d1),
    .shift_d2(shift_d2),
    .gamma(gamma),
    .beta(beta),
    .bias1(bias1),
    .bias2(bias2)
  );

  // Capture
  sac_input u_input (
    .clk(clk_core),
    .reset(core_reset),
    .obj_valid(obj_valid),
    .obj_start(obj_start),
    .obj_end(obj_end),
    .obj_tag(obj_tag),
    .obj_data(obj_data),
    .enable(enable),
    .buffer_write(buffer_write),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data(buffer_write_data),
    .event_start(event_start),
    .event_tag(event_tag),
    .event_slot(event_slot),
    .capture_done(capture_done),
    .capture_mask(capture_mask),
    .capture_error(capture_error),
    .count_event(count_event),
    .count_refused(count_refused),
    .count_malformed(count_malformed),
    .count_stray(count_stray)
  );

  // Time table
  sac_sequencer u_sequencer (
    .clk(clk_core),
    .reset(core_reset),
    .event_start(event_start),
    .event_tag(event_tag),
    .event_slot(event_slot),
    .capture_done(capture_done),
    .capture_mask(capture_mask),
    .capture_error(capture_error),
    .pooled_valid(pooled_valid),
    .weight_memory_free(weight_memory_free),
    .dense_memory_free(dense_memory_free),
    .buffer_read(buffer_read),
    .buffer_read_address(buffer_read_address),
    .weight_request(sequencer_weight_request),
    .weight_address(sequencer_weight_address),
    .bank_request(bank_request),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .dense_request(sequencer_dense_request),
    .dense_address(sequencer_dense_address),
    .group_enable(group_enable),
    .staging_shift(staging_shift),
    .holding_load(holding_load),
    .bank_select(bank_select),
    .query_load(query_load),
    .weight_from_memory(weight_from_memory),
    .weight_from_query(weight_from_query),
    .weight_from_attention(weight_from_attention),
    .weight_from_dense(weight_from_dense),
    .weight_load(weight_load),
    .feature_from_object(feature_from_object),
    .feature_from_bank(feature_from_bank),
    .feature_from_pooled(feature_from_pooled),
    .feature_from_hidden(feature_from_hidden),
    .feature_load(feature_load),
    .feature_index(feature_index),
    .row_index(row_index),
    .key_index(key_index),
    .accumulate_first(accumulate_first),
    .projection_load(projection_load),
    .projection_matrix(projection_matrix),
    .cross_sum_load(cross_sum_load),
    .row_load(row_load),
    .quad_valid(quad_valid),
    .quad_index(quad_index),
    .key_valid(key_valid),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .row_pooled(row_pooled),
    .hidden_load(hidden_load),
    .dense_sum_load(dense_sum_load),
    .score_load(score_load),
    .result_load(result_load),
    .result_tag(result_tag),
    .result_error(result_error)
  );

  // Memory requests, the configuration's taking precedence
  assign weight_request = config_weight_request ? 1'b1 : sequencer_weight_request;
  assign weight_write = config_weight_request ? config_weight_write : 1'b0;
  assign weight_address = config_weight_request ? config_weight_address : sequencer_weight_address;
  assign weight_write_data = config_weight_write_data;

  assign dense_request = config_dense_request ? 1'b1 : sequencer_dense_request;
  assign dense_write = config_dense_request ? config_dense_write : 1'b0;
  assign dense_address = config_dense_request ? config_dense_address : sequencer_dense_address;
  assign dense_write_data = config_dense_write_data;

  // Memories
  sac_regfile_64x64 u_ibuf (
    .clk(clk_core),
    .scan_en(scan_en),
    .write_request(buffer_write),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .read_request(buffer_read),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data)
  );

  sac_ram_64x256 u_wmem (
    .clk(clk_core),
    .scan_en(scan_en),
    .request(weight_request),
    .write(weight_write),
    .address(weight_address),
    .write_data(weight_write_data),
    .read_data(weight_read_data)
  );

  sac_ram_64x256 u_bank0 (
    .clk(clk_core),
    .scan_en(scan_en),
    .request(bank_request[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data),
    .read_data(bank0_read_data)
  );

  sac_ram_64x256 u_bank1 (
    .clk(clk_core),
    .scan_en(scan_en),
    .request(bank_request[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data),
    .read_data(bank1_read_data)
  );

  sac_ram_256x32 u_dmem (
    .clk(clk_core),
    .scan_en(scan_en),
    .request(dense_request),
    .write(dense_write),
    .address(dense_address),
    .write_data(dense_write_data),
    .read_data(dense_read_data)
  );

  // Lanes
  sac_lane_array #(
    .GROUPS(GROUPS)
  ) u_lanes (
    .clk(clk_core),
    .scan_en(scan_en),
    .group_enable(group_enable),
    .buffer_data(buffer_read_data),
    .staging_shift(staging_shift),
    .holding_load(holding_load),
    .weight_data(weight_read_data),
    .bank0_data(bank0_read_data),
    .bank1_data(bank1_read_data),
    .dense_data(dense_read_data),
    .attention_weight(attention_weight),
    .pooled(pooled),
    .hidden(hidden),
    .bank_select(bank_select),
    .query_load(query_load),
    .weight_from_memory(weight_from_memory),
    .weight_from_query(weight_from_query),
    .weight_from_attention(weight_from_attention),
    .weight_from_dense(weight_from_dense),
    .weight_load(weight_load),
    .feature_from_object(feature_from_object),
    .feature_from_bank(feature_from_bank),
    .feature_from_pooled(feature_from_pooled),
    .feature_from_hidden(feature_from_hidden),
    .feature_load(feature_load),
    .feature_index(feature_index),
    .row_index(row_index),
    .key_index(key_index),
    .accumulate_first(accumulate_first),
    .projection_load(projection_load),
    .projection_matrix(projection_matrix),
    .shift_q(shift_q),
    .shift_k(shift_k),
    .shift_v(shift_v),
    .cross_sum_load(cross_sum_load),
    .row_load(row_load),
    .shift_av(shift_av),
    .bank_write_data(bank_write_data),
    .group_sum(group_sum),
    .row(row)
  );

  // Softmax
  sac_softmax u_softmax (
    .clk(clk_core),
    .reset(core_reset),
    .quad_valid(quad_valid),
    .quad_index(quad_index),
    .group_sum(group_sum),
    .shift_qk(shift_qk),
    .key_valid(key_valid),
    .weight(attention_weight)
  );

  // Normalization and pooling
  sac_layernorm u_layernorm (
    .clk(clk_core),
    .reset(core_reset),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .row_pooled(row_pooled),
    .row(row),
    .gamma(gamma),
    .beta(beta),
    .shift_ln(shift_ln),
    .shift_pool(shift_pool),
    .pooled_valid(pooled_valid),
    .pooled(pooled)
  );

  // Dense layers and result
  sac_score u_score (
    .clk(clk_core),
    .reset(core_reset),
    .group_sum(group_sum),
    .hidden_load(hidden_load),
    .dense_sum_load(dense_sum_load),
    .score_load(score_load),
    .result_load(result_load),
    .result_tag(result_tag),
    .result_error(result_error),
    .bias1(bias1),
    .bias2(bias2),
    .shift_d1(shift_d1),
    .shift_d2(shift_d2),
    .threshold(threshold),
    .hidden(hidden),
    .res_valid(res_valid),
    .res_error(res_error),
    .res_tag(res_tag),
    .res_score(res_score),
    .res_trig(res_trig)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
