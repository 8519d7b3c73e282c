// Dense layers and result

module sac_score (
  input  logic               clk,
  input  logic               reset,
  input  logic signed [19:0] group_sum [4],
  input  logic               hidden_load,
  input  logic               dense_sum_load,
  input  logic               score_load,
  input  logic               result_load,
  input  logic [11:0]        result_tag,
  input  logic               result_error,
  input  logic signed [15:0] bias1 [16],
  input  logic signed [15:0] bias2,
  input  logic [3:0]         shift_d1,
  input  logic [3:0]         shift_d2,
  input  logic [15:0]        threshold [4],
  output logic [6:0]         hidden [16],
  output logic               res_valid,
  output logic               res_error,
  output logic [11:0]        res_tag,
  output logic [15:0]        res_score,
  output logic [3:0]         res_trig
);

  logic [1:0] round_q;
  logic signed [15:0] bias_q [4];
  logic signed [20:0] biased [4];
  logic signed [7:0] activation [4];
  logic [6:0] hidden_q [16];
  logic signed [20:0] dense_sum_q;
  logic signed [15:0] score;
  logic [15:0] score_q;

  logic res_valid_q;
  logic res_error_q;
  logic [11:0] res_tag_q;
  logic [15:0] res_score_q;
  logic [3:0] res_trig_q;

  // Count the first layer's rounds
  // A round's biases are selected a cycle ahead, so that the selection stays
  // off the path from the group sums through the adder and requantization.
  always_ff @(posedge clk) begin
    if (reset) begin
      round_q <= '0;
    end else if (hidden_load) begin
      round_q <= round_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      bias_q[g] <= bias1[4 * round_q + g];
    end
  end

  // Add the first layer's biases
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      biased[g] = 21'(group_sum[g]) + 21'(bias_q[g]);
    end
  end

  // Requantize with ReLU into the hidden vector
  for (genvar g = 0; g < 4; g++) begin : g_hidden
    sac_requant #(
      .IN_WIDTH(21),
      .OUT_WIDTH(8),
      .RELU(1)
    ) u_requant (
      .value(biased[g]),
      .shift({1'b0, shift_d1}),
      .result(activation[g])
    );
  end

  always_ff @(posedge clk) begin
    if (hidden_load) begin
      for (int g = 0; g < 4; g++) begin
        hidden_q[4 * round_q + g] <= activation[g][6:0];
      end
    end
  end

  // Sum the second layer and its bias
  always_ff @(posedge clk) begin
    if (dense_sum_load) begin
      dense_sum_q <= 21'(group_sum[0]) + 21'(group_sum[1]) + 21'(bias2);
    end
  end

  // Requantize with ReLU into the score
  sac_requant #(
    .IN_WIDTH(21),
    .OUT_WIDTH(16),
    .RELU(1)
  ) u_requant (
    .value(dense_sum_q),
    .shift({1'b0, shift_d2}),
    .result(score)
  );

  always_ff @(posedge clk) begin
    if (score_load) begin
      score_q <= score;
    end
  end

  // Result output registers
  always_ff @(posedge clk) begin
    if (reset || !result_load) begin
      res_valid_q <= 1'b0;
      res_error_q <= 1'b0;
      res_tag_q <= '0;
      res_score_q <= '0;
      res_trig_q <= '0;
    end else begin
      res_valid_q <= 1'b1;
      res_error_q <= result_error;
      res_tag_q <= result_tag;
      res_score_q <= score_q;
      for (int k = 0; k < 4; k++) begin
        res_trig_q[k] <= !result_error && score_q > threshold[k];
      end
    end
  end

  assign hidden = hidden_q;
  assign res_valid = res_valid_q;
  assign res_error = res_error_q;
  assign res_tag = res_tag_q;
  assign res_score = res_score_q;
  assign res_trig = res_trig_q;

endmodule
