// Configuration registers and register access

module sac_config (
  input  logic               clk,
  input  logic               reset,
  input  logic               core_reset,
  input  logic               request,
  input  logic               request_write,
  input  logic [15:0]        request_address,
  input  logic [31:0]        request_data,
  output logic               acknowledge,
  output logic [31:0]        read_data,
  input  logic               count_event,
  input  logic               count_refused,
  input  logic               count_malformed,
  input  logic               count_stray,
  input  logic               weight_memory_free,
  input  logic               dense_memory_free,
  output logic               weight_request,
  output logic               weight_write,
  output logic [5:0]         weight_address,
  output logic [255:0]       weight_write_data,
  input  logic [255:0]       weight_read_data,
  output logic               dense_request,
  output logic               dense_write,
  output logic [7:0]         dense_address,
  output logic [31:0]        dense_write_data,
  input  logic [31:0]        dense_read_data,
  output logic               enable,
  output logic [15:0]        threshold [4],
  output logic [3:0]         shift_q,
  output logic [3:0]         shift_k,
  output logic [3:0]         shift_v,
  output logic [3:0]         shift_qk,
  output logic [3:0]         shift_av,
  output logic [3:0]         shift_ln,
  output logic [3:0]         shift_pool,
  output logic [3:0]         shift_d1,
  output logic [3:0]         shift_d2,
  output logic signed [7:0]  gamma [8],
  output logic signed [7:0]  beta [8],
  output logic signed [15:0] bias1 [16],
  output logic signed [15:0] bias2
);

  localparam logic [31:0] IDENTIFICATION = 32'h5AC0_0120;
  localparam logic [35:0] SHIFT_RESET = 36'h0_7_2_6_7_7_7_7_7;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    ACCESS,
    DONE
  } state_t;

  logic               request_sync;
  logic               request_last_q;
  logic               capture;
  state_t             state_q;
  logic               write_q;
  logic [15:0]        address_q;
  logic [31:0]        data_q;
  logic [2:0]         step_q;
  logic               acknowledge_q;
  logic [31:0]        read_data_q;
  logic               select_register;
  logic               select_weight;
  logic               select_dense;
  logic               select_memory;
  logic               window_open;
  logic               start;
  logic               perform_register;
  logic               register_write;
  logic               committed;
  logic               abort;
  logic               finish;
  logic               write_phase;
  logic               weight_request_q;
  logic               weight_write_q;
  logic               dense_request_q;
  logic               dense_write_q;
  logic [31:0]        register_value;
  logic [31:0]        memory_value;
  logic               enable_q;
  logic               status_core_reset_q;
  logic               status_register_reset_q;
  logic [15:0]        events_q;
  logic [15:0]        refused_q;
  logic [15:0]        malformed_q;
  logic [15:0]        stray_q;
  logic [15:0]        threshold_q [4];
  logic [3:0]         shift_value_q [9];
  logic signed [7:0]  gamma_q [8];
  logic signed [7:0]  beta_q [8];
  logic signed [15:0] bias1_q [16];
  logic signed [15:0] bias2_q;

  // Request crossing
  sac_sync u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Copy the fields on the rising edge of the request
  assign capture = (state_q == IDLE) & request_sync & ~request_last_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      write_q <= request_write;
      address_q <= request_address;
      data_q <= request_data;
    end
  end

  // Decode the address
  assign select_register = address_q[15:7] == 9'h000;
  assign select_weight = address_q[15:9] == 7'h08;
  assign select_dense = address_q[15:8] == 8'h20;
  assign select_memory = select_weight | select_dense;

  // Start an access when the core is out of reset and the memory is free
  assign window_open = select_weight ? weight_memory_free : (select_dense ? dense_memory_free : 1'b1);
  assign start = (state_q == PENDING) & request_sync & ~core_reset & window_open;
  assign perform_register = start & ~select_memory;
  assign register_write = perform_register & write_q;

  // A write is committed once it has been presented to the memory. Until
  // then, and for the whole of a read, a core reset sends the access back to
  // wait and a fallen request drops it, so nothing is done twice or during a
  // core reset.
  assign committed = write_q & (select_dense | (step_q == 3'd4));
  assign abort = (state_q == ACCESS) & ~committed & (core_reset | ~request_sync);
  assign finish = (state_q == ACCESS) & (step_q == 3'd4) & ~abort;
  assign write_phase = (state_q == ACCESS) & (step_q == 3'd3) & ~abort & select_weight & write_q;

  // Handshake and access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      request_last_q <= 1'b0;
      state_q <= IDLE;
      step_q <= '0;
      acknowledge_q <= 1'b0;
    end else begin
      request_last_q <= request_sync;
      case (state_q)
        IDLE: begin
          if (capture) begin
            state_q <= PENDING;
          end
        end
        PENDING: begin
          if (!request_sync) begin
            state_q <= IDLE;
          end else if (perform_register) begin
            state_q <= DONE;
            acknowledge_q <= 1'b1;
          end else if (start) begin
            state_q <= ACCESS;
            step_q <= 3'd1;
          end
        end
        ACCESS: begin
          if (abort && request_sync) begin
            state_q <= PENDING;
          end else if (abort) begin
            state_q <= IDLE;
          end else if (finish && request_sync) begin
            state_q <= DONE;
            acknowledge_q <= 1'b1;
          end else if (finish) begin
            state_q <= IDLE;
          end else begin
            step_q <= step_q + 3'd1;
          end
        end
        DONE: begin
          if (!request_sync) begin
            state_q <= IDLE;
            acknowledge_q <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign acknowledge = acknowledge_q;

  // Memory requests
  // A weight write presents its read at step 1 and the merged word at step
  // 4, the last cycle that weight_memory_free leaves to the configuration.
  always_ff @(posedge clk) begin
    if (reset) begin
      weight_request_q <= 1'b0;
      weight_write_q <= 1'b0;
      dense_request_q <= 1'b0;
      dense_write_q <= 1'b0;
    end else begin
      weight_request_q <= (start & select_weight) | write_phase;
      weight_write_q <= write_phase;
      dense_request_q <= start & select_dense;
      dense_write_q <= start & select_dense & write_q;
    end
  end

  // Drop a request in the cycle the reset takes effect, so that a write not
  // yet taken by the memory is never performed.
  assign weight_request = weight_request_q & ~reset;
  assign weight_write = weight_write_q;
  assign weight_address = address_q[8:3];
  assign dense_request = dense_request_q & ~reset;
  assign dense_write = dense_write_q;
  assign dense_address = address_q[7:0];
  assign dense_write_data = data_q;

  // Merge the new part into the word read
  // This path runs from the memory's read register back to its write pin
  // registers in one cycle, so the merge is a single multiplexer.
  for (genvar part = 0; part < 8; part++) begin : g_merge
    assign weight_write_data[32 * part +: 32] = (address_q[2:0] == part) ? data_q : weight_read_data[32 * part +: 32];
  end

  // Read multiplexer
  always_comb begin
    register_value = '0;
    if (select_register) begin
      case (address_q[6:4])
        3'h0: begin
          case (address_q[3:0])
            4'h0: register_value = IDENTIFICATION;
            4'h1: register_value[0] = enable_q;
            4'h2: register_value[1:0] = {status_register_reset_q, status_core_reset_q};
            4'h3: register_value[15:0] = events_q;
            4'h4: register_value[15:0] = refused_q;
            4'h5: register_value[15:0] = malformed_q;
            4'h6: register_value[15:0] = stray_q;
            default: register_value = '0;
          endcase
        end
        3'h1: begin
          if (address_q[3:2] == 2'b00) begin
            register_value[15:0] = threshold_q[address_q[1:0]];
          end
        end
        3'h2: begin
          if (address_q[3:0] < 4'd9) begin
            register_value[3:0] = shift_value_q[address_q[3:0]];
          end
        end
        3'h3: begin
          register_value[7:0] = address_q[3] ? beta_q[address_q[2:0]] : gamma_q[address_q[2:0]];
        end
        3'h4: begin
          register_value[15:0] = bias1_q[address_q[3:0]];
        end
        3'h5: begin
          if (address_q[3:0] == 4'h0) begin
            register_value[15:0] = bias2_q;
          end
        end
        default: register_value = '0;
      endcase
    end
  end

  assign memory_value = select_weight ? weight_read_data[32 * address_q[2:0] +: 32] : dense_read_data;

  // Read-data holding register, kept through both resets
  always_ff @(posedge clk) begin
    if (perform_register && !write_q) begin
      read_data_q <= register_value;
    end else if (finish && !write_q) begin
      read_data_q <= memory_value;
    end
  end

  assign read_data = read_data_q;

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b1;
    end else if (register_write && address_q == 16'h0001) begin
      enable_q <= data_q[0];
    end
  end

  // Status flags
  // A flag that is set in the cycle of its clear stays set.
  always_ff @(posedge clk) begin
    if (reset) begin
      status_core_reset_q <= 1'b0;
      status_register_reset_q <= 1'b1;
    end else begin
      if (core_reset) begin
        status_core_reset_q <= 1'b1;
      end else if (register_write && address_q == 16'h0002 && data_q[0]) begin
        status_core_reset_q <= 1'b0;
      end
      if (register_write && address_q == 16'h0002 && data_q[1]) begin
        status_register_reset_q <= 1'b0;
      end
    end
  end

  // Counters
  // A clear in the cycle of a count wins, and the count is lost.
  always_ff @(posedge clk) begin
    if (reset || (register_write && address_q == 16'h0003)) begin
      events_q <= '0;
    end else if (count_event) begin
      events_q <= events_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (register_write && address_q == 16'h0004)) begin
      refused_q <= '0;
    end else if (count_refused && refused_q != 16'hFFFF) begin
      refused_q <= refused_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (register_write && address_q == 16'h0005)) begin
      malformed_q <= '0;
    end else if (count_malformed && malformed_q != 16'hFFFF) begin
      malformed_q <= malformed_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (register_write && address_q == 16'h0006)) begin
      stray_q <= '0;
    end else if (count_stray && stray_q != 16'hFFFF) begin
      stray_q <= stray_q + 16'd1;
    end
  end

  // Thresholds
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 4; k++) begin
        threshold_q[k] <= 16'hFFFF;
      end
    end else if (register_write && address_q[15:2] == 14'h0004) begin
      threshold_q[address_q[1:0]] <= data_q[15:0];
    end
  end

  // Shifts
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 9; k++) begin
        shift_value_q[k] <= SHIFT_RESET[4 * k +: 4];
      end
    end else if (register_write && address_q[15:4] == 12'h002 && address_q[3:0] < 4'd9) begin
      shift_value_q[address_q[3:0]] <= data_q[3:0];
    end
  end

  // Normalization gain and offset
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int e = 0; e < 8; e++) begin
        gamma_q[e] <= 8'sh40;
      end
    end else if (register_write && address_q[15:3] == 13'h0006) begin
      gamma_q[address_q[2:0]] <= data_q[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int e = 0; e < 8; e++) begin
        beta_q[e] <= '0;
      end
    end else if (register_write && address_q[15:3] == 13'h0007) begin
      beta_q[address_q[2:0]] <= data_q[7:0];
    end
  end

  // Dense biases
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 16; k++) begin
        bias1_q[k] <= '0;
      end
    end else if (register_write && address_q[15:4] == 12'h004) begin
      bias1_q[address_q[3:0]] <= data_q[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bias2_q <= '0;
    end else if (register_write && address_q == 16'h0050) begin
      bias2_q <= data_q[15:0];
    end
  end

  // Configuration values
  assign enable = enable_q;
  assign threshold = threshold_q;
  assign shift_q = shift_value_q[0];
  assign shift_k = shift_value_q[1];
  assign shift_v = shift_value_q[2];
  assign shift_qk = shift_value_q[3];
  assign shift_av = shift_value_q[4];
  assign shift_ln = shift_value_q[5];
  assign shift_pool = shift_value_q[6];
  assign shift_d1 = shift_value_q[7];
  assign shift_d2 = shift_value_q[8];
  assign gamma = gamma_q;
  assign beta = beta_q;
  assign bias1 = bias1_q;
  assign bias2 = bias2_q;

endmodule
