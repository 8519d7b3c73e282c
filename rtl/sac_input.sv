// Object capture

module sac_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        obj_valid,
  input  logic        obj_start,
  input  logic        obj_end,
  input  logic [11:0] obj_tag,
  input  logic [63:0] obj_data,
  input  logic        enable,
  output logic        buffer_write,
  output logic [5:0]  buffer_write_address,
  output logic [63:0] buffer_write_data,
  output logic        event_start,
  output logic [11:0] event_tag,
  output logic [1:0]  event_slot,
  output logic        capture_done,
  output logic [15:0] capture_mask,
  output logic        capture_error,
  output logic        count_event,
  output logic        count_refused,
  output logic        count_malformed,
  output logic        count_stray
);

  localparam logic [8:0] INTERVAL = 9'd280;

  logic obj_valid_q;
  logic obj_start_q;
  logic obj_end_q;
  logic [11:0] obj_tag_q;
  logic [63:0] obj_data_q;

  logic capture_q;
  logic open_q;
  logic [3:0] slot_q;
  logic [15:0] mask_q;
  logic malformed_q;
  logic done_q;
  logic [8:0] spacing_q;
  logic [1:0] next_buffer_q;
  logic [1:0] buffer_q;

  logic count_event_q;
  logic count_refused_q;
  logic count_malformed_q;
  logic count_stray_q;

  logic start_word;
  logic data_word;
  logic accept;
  logic holds_object;
  logic end_word;
  logic last_slot;
  logic closing;
  logic malformed;

  // Port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      obj_valid_q <= 1'b0;
      obj_start_q <= 1'b0;
      obj_end_q <= 1'b0;
    end else begin
      obj_valid_q <= obj_valid;
      obj_start_q <= obj_start;
      obj_end_q <= obj_end;
    end
  end

  always_ff @(posedge clk) begin
    obj_tag_q <= obj_tag;
    obj_data_q <= obj_data;
  end

  // Classify the word in the port register
  // The reset gates the word as well, because the port register still holds
  // the word taken at the edge before the reset arrived.
  always_comb begin
    start_word = obj_valid_q & obj_start_q & ~reset;
    data_word = obj_valid_q & ~obj_start_q & ~reset;
    accept = start_word & enable & ~open_q & (spacing_q == INTERVAL);
    holds_object = open_q & data_word;
    end_word = holds_object & obj_end_q;
    last_slot = capture_q & (slot_q == 4'd15);
    closing = open_q & (end_word | last_slot);
    malformed = malformed_q | (open_q & ~data_word) | (last_slot & open_q & ~end_word);
  end

  // Track the event's slots
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_q <= 1'b0;
      open_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= last_slot;
      if (accept) begin
        capture_q <= 1'b1;
        open_q <= ~obj_end_q;
      end else begin
        if (last_slot) begin
          capture_q <= 1'b0;
        end
        if (closing) begin
          open_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_q <= 4'd1;
      mask_q <= 16'h0001;
      malformed_q <= 1'b0;
    end else if (capture_q) begin
      slot_q <= slot_q + 4'd1;
      mask_q[slot_q] <= holds_object;
      malformed_q <= malformed;
    end
  end

  // Space the accepted starts
  always_ff @(posedge clk) begin
    if (reset) begin
      spacing_q <= INTERVAL;
    end else if (accept) begin
      spacing_q <= 9'd1;
    end else if (spacing_q != INTERVAL) begin
      spacing_q <= spacing_q + 9'd1;
    end
  end

  // Count accepted events modulo 4 for the buffer slot
  always_ff @(posedge clk) begin
    if (reset) begin
      next_buffer_q <= 2'd0;
    end else if (accept) begin
      next_buffer_q <= next_buffer_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_q <= next_buffer_q;
    end
  end

  // Write every slot, an empty one as zeros
  always_comb begin
    buffer_write = accept | capture_q;
    if (accept) begin
      buffer_write_address = {next_buffer_q, 4'd0};
      buffer_write_data = obj_data_q;
    end else begin
      buffer_write_address = {buffer_q, slot_q};
      buffer_write_data = {64{holds_object}} & obj_data_q;
    end
  end

  // Pulse the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      count_event_q <= 1'b0;
      count_refused_q <= 1'b0;
      count_malformed_q <= 1'b0;
      count_stray_q <= 1'b0;
    end else begin
      count_event_q <= accept;
      count_refused_q <= start_word & ~accept;
      count_malformed_q <= closing & malformed;
      count_stray_q <= data_word & ~open_q;
    end
  end

  assign event_start = accept;
  assign event_tag = obj_tag_q;
  assign event_slot = next_buffer_q;
  assign capture_done = done_q;
  assign capture_mask = mask_q;
  assign capture_error = malformed_q;
  assign count_event = count_event_q;
  assign count_refused = count_refused_q;
  assign count_malformed = count_malformed_q;
  assign count_stray = count_stray_q;

endmodule
