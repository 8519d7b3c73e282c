// Event sequencer

module sac_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        event_start,
  input  logic [11:0] event_tag,
  input  logic [1:0]  event_slot,
  input  logic        capture_done,
  input  logic [15:0] capture_mask,
  input  logic        capture_error,
  input  logic        pooled_valid,
  output logic        weight_memory_free,
  output logic        dense_memory_free,
  output logic        buffer_read,
  output logic [5:0]  buffer_read_address,
  output logic        weight_request,
  output logic [5:0]  weight_address,
  output logic [1:0]  bank_request,
  output logic [1:0]  bank_write,
  output logic [5:0]  bank_address [2],
  output logic        dense_request,
  output logic [7:0]  dense_address,
  output logic [3:0]  group_enable,
  output logic        staging_shift,
  output logic        holding_load,
  output logic        bank_select,
  output logic        query_load,
  output logic        weight_from_memory,
  output logic        weight_from_query,
  output logic        weight_from_attention,
  output logic        weight_from_dense,
  output logic [7:0]  weight_load,
  output logic        feature_from_object,
  output logic        feature_from_bank,
  output logic        feature_from_pooled,
  output logic        feature_from_hidden,
  output logic        feature_load,
  output logic [2:0]  feature_index,
  output logic [1:0]  row_index,
  output logic [1:0]  key_index,
  output logic        accumulate_first,
  output logic        projection_load,
  output logic [1:0]  projection_matrix,
  output logic        cross_sum_load,
  output logic        row_load,
  output logic        quad_valid,
  output logic [1:0]  quad_index,
  output logic [15:0] key_valid,
  output logic        row_valid,
  output logic        row_first,
  output logic        row_last,
  output logic        row_pooled,
  output logic        hidden_load,
  output logic        dense_sum_load,
  output logic        score_load,
  output logic        result_load,
  output logic [11:0] result_tag,
  output logic        result_error
);

  // Edges from the start word t at which a step takes effect. A memory step
  // is the edge at which the wrapper's pin registers take the request, one
  // edge before the macro; a flag step is one edge after the flag's own
  // register loads, so that the flag is high in the cycle of its table edge.
  localparam int PROJECTION_READ = 16;
  localparam int PROJECTION_OPERAND = 19;
  localparam int PROJECTION_FIRST = 21;
  localparam int PROJECTION_LOAD = 29;
  localparam int PROJECTION_WRITE = 30;
  localparam int PROJECTION_CYCLES = 96;
  localparam int QUERY_READ = 111;
  localparam int QUERY_LOAD = 114;
  localparam int VALUE3_WRITE = 128;
  localparam int BURST = 113;
  localparam int BURST_CYCLES = 34;
  localparam int DENSE_READ = 255;
  localparam int DENSE_OPERAND = 258;
  localparam int HIDDEN_LOAD = 268;
  localparam int HIDDEN_OPERAND = 293;
  localparam int DENSE_SUM_LOAD = 296;
  localparam int SCORE_LOAD = 297;
  localparam int RESULT_LOAD = 298;
  localparam int LANES_LAST = 252;
  localparam int LOW_GROUPS_LAST = 295;
  localparam int HIGH_GROUPS_LAST = 291;
  localparam logic [8:0] LAST_TIME = 9'd297;

  typedef struct packed {
    logic       buffer_read;
    logic [3:0] buffer_word;
    logic       staging_shift;
    logic       holding_load;
    logic       weight_read;
    logic [4:0] weight_word;
    logic       projection_operand;
    logic [2:0] feature_index;
    logic       projection_first;
    logic       projection_load;
    logic [1:0] projection_matrix;
    logic       query_load;
    logic       key_operand;
    logic [1:0] row_index;
    logic       quad_valid;
    logic [1:0] quad_index;
    logic       value_operand;
    logic [1:0] key_index;
    logic       value_first;
    logic       cross_sum_load;
    logic       row_load;
    logic       row_valid;
    logic       row_first;
    logic       row_last;
    logic       row_pooled;
    logic       dense_read;
    logic [5:0] dense_word;
    logic       dense_operand;
    logic [2:0] dense_quad;
    logic       hidden_operand;
    logic       hidden_load;
    logic       dense_sum_load;
    logic       score_load;
    logic       result_load;
    logic       low_groups;
    logic       high_groups;
  } step_t;

  typedef struct packed {
    logic       request;
    logic       write;
    logic [3:0] word;
  } bank_step_t;

  // Matrix of a projection block: query and key alternate, values come last
  function automatic logic [1:0] block_matrix(input int block);
    if (block < 8) begin
      return 2'(block % 2);
    end
    return 2'd2;
  endfunction

  // Round of a projection block
  function automatic logic [1:0] block_round(input int block);
    if (block < 8) begin
      return 2'(block / 2);
    end
    return 2'(block - 8);
  endfunction

  // Decode the time table at one edge
  function automatic step_t decode(input int edge_index, input logic [15:0] mask);
    step_t s;
    int base;
    int offset;
    int burst_start;
    s = '0;

    // Object words, four per round from the input buffer
    for (int round = 0; round < 8; round++) begin
      if (round < 4) begin
        base = 11 + 16 * round;
      end else begin
        base = 75 + 8 * (round - 4);
      end
      offset = edge_index - base;
      if (offset >= 0 && offset <= 3) begin
        s.buffer_read = 1'b1;
        s.buffer_word = {2'(offset), 2'(round % 4)};
      end
      if (offset >= 3 && offset <= 6) begin
        s.staging_shift = 1'b1;
      end
      if (offset == 7) begin
        s.holding_load = 1'b1;
      end
    end

    // Projection blocks
    offset = edge_index - PROJECTION_READ;
    if (offset >= 0 && offset < PROJECTION_CYCLES) begin
      s.weight_read = 1'b1;
      s.weight_word = {block_matrix(offset / 8), 3'(offset % 8)};
    end
    offset = edge_index - PROJECTION_OPERAND;
    if (offset >= 0 && offset < PROJECTION_CYCLES) begin
      s.projection_operand = 1'b1;
      s.feature_index = 3'(offset % 8);
    end
    offset = edge_index - PROJECTION_FIRST;
    if (offset >= 0 && offset < PROJECTION_CYCLES && offset % 8 == 0) begin
      s.projection_first = 1'b1;
    end
    offset = edge_index - PROJECTION_LOAD;
    if (offset >= 0 && offset < PROJECTION_CYCLES && offset % 8 == 0) begin
      s.projection_load = 1'b1;
      s.projection_matrix = block_matrix(offset / 8);
    end

    // Query word 0
    if (edge_index == QUERY_LOAD) begin
      s.query_load = 1'b1;
    end

    // Query-key and value-weighting bursts
    for (int burst = 0; burst < 4; burst++) begin
      burst_start = BURST + BURST_CYCLES * burst;
      offset = edge_index - burst_start;
      if (offset >= 2 && offset <= 17) begin
        s.key_operand = 1'b1;
        s.row_index = 2'((offset - 2) / 4);
      end
      if (offset >= 5 && offset <= 20) begin
        s.quad_valid = 1'b1;
        s.quad_index = 2'((offset - 5) % 4);
      end
      if (burst < 3 && offset == 19) begin
        s.query_load = 1'b1;
      end
      if (offset >= 20 && offset <= 35) begin
        s.value_operand = 1'b1;
        s.key_index = 2'((offset - 20) % 4);
      end
      for (int row = 0; row < 4; row++) begin
        if (offset == 22 + 4 * row) begin
          s.value_first = 1'b1;
        end
        if (offset == 26 + 4 * row) begin
          s.cross_sum_load = 1'b1;
        end
        if (offset == 27 + 4 * row) begin
          s.row_load = 1'b1;
        end
        if (offset == 28 + 4 * row) begin
          s.row_valid = 1'b1;
          s.row_first = (burst == 0 && row == 0);
          s.row_last = (burst == 3 && row == 3);
          s.row_pooled = mask[4 * row + burst];
        end
      end
    end

    // Dense layers
    offset = edge_index - DENSE_READ;
    if (offset >= 0 && offset <= 35) begin
      s.dense_read = 1'b1;
      s.dense_word = 6'(offset);
    end
    offset = edge_index - DENSE_OPERAND;
    if (offset >= 0 && offset <= 35) begin
      s.dense_operand = 1'b1;
      s.dense_quad = 3'(offset % 8);
    end
    if (edge_index == HIDDEN_OPERAND) begin
      s.hidden_operand = 1'b1;
    end
    for (int round = 0; round < 4; round++) begin
      if (edge_index == HIDDEN_LOAD + 8 * round) begin
        s.hidden_load = 1'b1;
      end
    end
    if (edge_index == DENSE_SUM_LOAD) begin
      s.dense_sum_load = 1'b1;
    end
    if (edge_index == SCORE_LOAD) begin
      s.score_load = 1'b1;
    end
    if (edge_index == RESULT_LOAD) begin
      s.result_load = 1'b1;
    end

    // Lane group clocks
    if (edge_index >= PROJECTION_OPERAND && edge_index <= LANES_LAST) begin
      s.low_groups = 1'b1;
      s.high_groups = 1'b1;
    end
    if (edge_index >= DENSE_OPERAND && edge_index <= LOW_GROUPS_LAST) begin
      s.low_groups = 1'b1;
    end
    if (edge_index >= DENSE_OPERAND && edge_index <= HIGH_GROUPS_LAST) begin
      s.high_groups = 1'b1;
    end
    return s;
  endfunction

  // Decode the bank accesses at one edge
  function automatic bank_step_t decode_bank(input int edge_index);
    bank_step_t s;
    int offset;
    s = '0;

    // Projection writes
    offset = edge_index - PROJECTION_WRITE;
    if (offset >= 0 && offset < PROJECTION_CYCLES - 8 && offset % 8 == 0) begin
      s.request = 1'b1;
      s.write = 1'b1;
      s.word = {block_matrix(offset / 8), block_round(offset / 8)};
    end

    // Value 3 leaves the requantization register in the free bank cycle
    if (edge_index == VALUE3_WRITE) begin
      s.request = 1'b1;
      s.write = 1'b1;
      s.word = 4'd11;
    end

    // Query word 0 between the projection writes
    if (edge_index == QUERY_READ) begin
      s.request = 1'b1;
      s.word = 4'd0;
    end

    // Key, query and value reads of the bursts
    for (int burst = 0; burst < 4; burst++) begin
      offset = edge_index - (BURST + BURST_CYCLES * burst);
      if (offset >= -1 && offset <= 14) begin
        s.request = 1'b1;
        s.word = 4'(4 + (offset + 1) % 4);
      end
      if (burst < 3 && offset == 16) begin
        s.request = 1'b1;
        s.word = 4'(burst + 1);
      end
      if (offset >= 17 && offset <= 32) begin
        s.request = 1'b1;
        s.word = 4'(8 + (offset - 17) % 4);
      end
    end
    return s;
  endfunction

  logic [1:0] busy_q;
  logic [8:0] time_q [2];
  logic [11:0] tag_q [2];
  logic [15:0] mask_q [2];
  logic error_q [2];
  logic [1:0] buffer_q [2];
  logic newest_q;
  logic burst_context_q;

  step_t [1:0] context_step;
  bank_step_t [1:0] bank_step;
  step_t next_step;
  step_t step_q;
  logic [1:0] next_buffer;
  logic [11:0] next_tag;
  logic next_error;
  logic next_bank_select;
  logic weight_free;
  logic dense_free;

  logic weight_free_q;
  logic dense_free_q;
  logic [1:0] buffer_slot_q;
  logic [1:0] bank_request_q;
  logic [1:0] bank_write_q;
  logic [5:0] bank_address_q [2];
  logic bank_select_q;
  logic [11:0] result_tag_q;
  logic result_error_q;

  // Start and run the event contexts
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (event_start && event_slot[0] == 1'(c)) begin
          busy_q[c] <= 1'b1;
        end else if (time_q[c] == LAST_TIME) begin
          busy_q[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (event_start && event_slot[0] == 1'(c)) begin
        time_q[c] <= 9'd1;
        tag_q[c] <= event_tag;
        buffer_q[c] <= event_slot;
      end else if (busy_q[c]) begin
        time_q[c] <= time_q[c] + 9'd1;
      end
      if (capture_done && newest_q == 1'(c)) begin
        mask_q[c] <= capture_mask;
        error_q[c] <= capture_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_start) begin
      newest_q <= event_slot[0];
    end
  end

  // Decode each context two edges ahead
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (busy_q[c]) begin
        context_step[c] = decode(int'(time_q[c]) + 2, mask_q[c]);
        bank_step[c] = decode_bank(int'(time_q[c]) + 2);
      end else begin
        context_step[c] = '0;
        bank_step[c] = '0;
      end
    end
  end

  // Merge the contexts
  // The two events never use one resource in the same cycle, so the steps are
  // merged by OR and each context's data is selected by its own step bit.
  always_comb begin
    next_step = context_step[0] | context_step[1];
    next_buffer = '0;
    next_tag = '0;
    next_error = 1'b0;
    for (int c = 0; c < 2; c++) begin
      if (context_step[c].buffer_read) begin
        next_buffer = buffer_q[c];
      end
      if (context_step[c].result_load) begin
        next_tag = tag_q[c];
        next_error = error_q[c];
      end
    end
    next_bank_select = context_step[1].key_operand | context_step[1].value_operand | context_step[1].query_load;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_q <= '0;
      bank_request_q <= '0;
    end else begin
      step_q <= next_step;
      for (int c = 0; c < 2; c++) begin
        bank_request_q[c] <= bank_step[c].request;
      end
    end
  end

  always_ff @(posedge clk) begin
    buffer_slot_q <= next_buffer;
    for (int c = 0; c < 2; c++) begin
      bank_write_q[c] <= bank_step[c].write;
      bank_address_q[c] <= {2'd0, bank_step[c].word};
    end
    bank_select_q <= next_bank_select;
    result_tag_q <= next_tag;
    result_error_q <= next_error;
  end

  // Follow the context that runs the bursts
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (context_step[c].key_operand) begin
        burst_context_q <= 1'(c);
      end
    end
  end

  // Open the memory windows of the register port
  // A window tells that no request follows in this cycle or the next four
  // (weight) or two (dense). The flag is registered, so it is decoded from the
  // time one cycle earlier; an event that starts meanwhile makes its first
  // weight request 15 cycles after its start.
  always_comb begin
    weight_free = 1'b1;
    dense_free = 1'b1;
    for (int c = 0; c < 2; c++) begin
      if (busy_q[c] && time_q[c] >= 9'd10 && time_q[c] <= 9'd109) begin
        weight_free = 1'b0;
      end
      if (busy_q[c] && time_q[c] >= 9'd251 && time_q[c] <= 9'd288) begin
        dense_free = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_free_q <= 1'b1;
      dense_free_q <= 1'b1;
    end else begin
      weight_free_q <= weight_free;
      dense_free_q <= dense_free;
    end
  end

  assign weight_memory_free = weight_free_q;
  assign dense_memory_free = dense_free_q;

  // Memory requests
  assign buffer_read = step_q.buffer_read;
  assign buffer_read_address = {buffer_slot_q, step_q.buffer_word};
  assign weight_request = step_q.weight_read;
  assign weight_address = {1'b0, step_q.weight_word};
  assign bank_request = bank_request_q;
  assign bank_write = bank_write_q;
  assign bank_address = bank_address_q;
  assign dense_request = step_q.dense_read;
  assign dense_address = {2'd0, step_q.dense_word};

  // Lane array controls
  assign group_enable = {step_q.high_groups, step_q.high_groups, step_q.low_groups, step_q.low_groups};
  assign staging_shift = step_q.staging_shift;
  assign holding_load = step_q.holding_load;
  assign bank_select = bank_select_q;
  assign query_load = step_q.query_load;
  assign weight_from_memory = step_q.projection_operand;
  assign weight_from_query = step_q.key_operand;
  assign weight_from_attention = step_q.value_operand;
  assign weight_from_dense = step_q.dense_operand;
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      weight_load[q] = step_q.projection_operand | step_q.key_operand | step_q.value_operand | (step_q.dense_operand && step_q.dense_quad == 3'(q));
    end
  end
  assign feature_from_object = step_q.projection_operand;
  assign feature_from_bank = step_q.key_operand | step_q.value_operand;
  assign feature_from_pooled = pooled_valid;
  assign feature_from_hidden = step_q.hidden_operand;
  assign feature_load = step_q.projection_operand | step_q.key_operand | step_q.value_operand | pooled_valid | step_q.hidden_operand;
  assign feature_index = step_q.feature_index;
  assign row_index = step_q.row_index;
  assign key_index = step_q.key_index;
  assign accumulate_first = step_q.projection_first | step_q.value_first;
  assign projection_load = step_q.projection_load;
  assign projection_matrix = step_q.projection_matrix;
  assign cross_sum_load = step_q.cross_sum_load;
  assign row_load = step_q.row_load;

  // Softmax and normalization
  assign quad_valid = step_q.quad_valid;
  assign quad_index = step_q.quad_index;
  assign key_valid = mask_q[burst_context_q];
  assign row_valid = step_q.row_valid;
  assign row_first = step_q.row_first;
  assign row_last = step_q.row_last;
  assign row_pooled = step_q.row_pooled;

  // Scoring
  assign hidden_load = step_q.hidden_load;
  assign dense_sum_load = step_q.dense_sum_load;
  assign score_load = step_q.score_load;
  assign result_load = step_q.result_load;
  assign result_tag = result_tag_q;
  assign result_error = result_error_q;

endmodule
