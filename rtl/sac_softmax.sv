// Softmax

module sac_softmax (
  input  logic               clk,
  input  logic               reset,
  input  logic               quad_valid,
  input  logic [1:0]         quad_index,
  input  logic signed [19:0] group_sum [4],
  input  logic [3:0]         shift_qk,
  input  logic [15:0]        key_valid,
  output logic [6:0]         weight [16]
);

  logic signed [7:0] score [4];
  logic input_valid_q;
  logic [1:0] input_index_q;
  logic [3:0] input_key_valid_q;
  logic signed [7:0] input_score_q [4];

  logic signed [7:0] masked_score [4];
  logic not_less_01;
  logic not_less_02;
  logic not_less_03;
  logic not_less_12;
  logic not_less_13;
  logic not_less_23;
  logic [3:0] winner;
  logic signed [7:0] quad_maximum;
  logic quad_valid_q;
  logic [1:0] quad_index_q;
  logic signed [7:0] quad_score_q [4];
  logic signed [7:0] quad_maximum_q;

  logic signed [7:0] row_maximum_q;
  logic signed [7:0] row_score_q [16];
  logic [10:2] stage_valid_q;

  logic signed [8:0] difference [16];
  logic [5:0] index_q [16];
  logic [7:0] exponent [16];
  logic [7:0] exponent_q [16];
  logic [7:0] exponent_hold_q [16];
  logic [3:0][9:0] partial_term [4];
  logic [9:0] partial_sum [4];
  logic [9:0] partial_carry [4];
  logic [9:0] partial_sum_q [4];
  logic [3:0][11:0] total_term;
  logic [11:0] total_sum;
  logic [11:0] total_carry;
  logic [11:1] sum_q;
  logic [2:0] round_shift;
  logic [5:0] fraction;
  logic [2:0] round_shift_q;
  logic [5:0] fraction_q;
  logic [8:0] reciprocal;
  logic [8:0] reciprocal_q;
  logic [10:0] reciprocal_triple_q;
  logic [10:0] multiple [16][4];
  logic [3:0][15:0] product_term [16];
  logic [15:0] product_sum [16];
  logic [15:0] product_carry [16];
  logic [15:0] product [16];
  logic [9:0] product_q [16];
  logic signed [7:0] rounded [16];
  logic [6:0] rounded_q [16];
  logic [6:0] weight_q [16];

  // Requantize the group sums (c + 5)
  for (genvar g = 0; g < 4; g++) begin : g_score
    sac_requant #(
      .IN_WIDTH(20),
      .OUT_WIDTH(8)
    ) u_requant (
      .value(group_sum[g]),
      .shift({1'b0, shift_qk}),
      .result(score[g])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_index_q <= quad_index;
    for (int g = 0; g < 4; g++) begin
      input_score_q[g] <= score[g];
      input_key_valid_q[g] <= key_valid[{2'(g), quad_index}];
    end
  end

  // Take the maximum of the valid keys of a quad (c + 6)
  // An invalid key enters as -128, which never raises the row maximum above a
  // valid score, and slot 0 is always valid. The six comparisons run side by
  // side, and the first of the largest scores wins.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      if (input_key_valid_q[g]) begin
        masked_score[g] = input_score_q[g];
      end else begin
        masked_score[g] = -8'sd128;
      end
    end
    not_less_01 = masked_score[0] >= masked_score[1];
    not_less_02 = masked_score[0] >= masked_score[2];
    not_less_03 = masked_score[0] >= masked_score[3];
    not_less_12 = masked_score[1] >= masked_score[2];
    not_less_13 = masked_score[1] >= masked_score[3];
    not_less_23 = masked_score[2] >= masked_score[3];
    winner[0] = not_less_01 & not_less_02 & not_less_03;
    winner[1] = ~not_less_01 & not_less_12 & not_less_13;
    winner[2] = ~not_less_02 & ~not_less_12 & not_less_23;
    winner[3] = ~not_less_03 & ~not_less_13 & ~not_less_23;
    quad_maximum = '0;
    for (int g = 0; g < 4; g++) begin
      if (winner[g]) begin
        quad_maximum = quad_maximum | masked_score[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_valid_q <= 1'b0;
    end else begin
      quad_valid_q <= input_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    quad_index_q <= input_index_q;
    for (int g = 0; g < 4; g++) begin
      quad_score_q[g] <= input_score_q[g];
    end
    quad_maximum_q <= quad_maximum;
  end

  // Collect the row's scores and running maximum (c + 7)
  always_ff @(posedge clk) begin
    if (quad_valid_q) begin
      if (quad_index_q == 2'd0 || quad_maximum_q > row_maximum_q) begin
        row_maximum_q <= quad_maximum_q;
      end
      for (int j = 0; j < 16; j++) begin
        if (quad_index_q == 2'(j)) begin
          row_score_q[j] <= quad_score_q[j / 4];
        end
      end
    end
  end

  // Track the row through the stages (e + 2 to e + 10)
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q[2] <= quad_valid_q && quad_index_q == 2'd3;
      stage_valid_q[10:3] <= stage_valid_q[9:2];
    end
  end

  // Subtract and clamp to a table index (e + 3)
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      difference[j] = 9'(row_maximum_q) - 9'(row_score_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (difference[j][8:6] == 3'd0) begin
        index_q[j] <= difference[j][5:0];
      end else begin
        index_q[j] <= 6'd63;
      end
    end
  end

  // Look up the exponents, invalid keys forced to zero (e + 4)
  for (genvar j = 0; j < 16; j++) begin : g_exponent
    sac_exp_table u_exp_table (
      .index(index_q[j]),
      .value(exponent[j])
    );
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (key_valid[j]) begin
        exponent_q[j] <= exponent[j];
      end else begin
        exponent_q[j] <= 8'd0;
      end
    end
  end

  // Sum 16 to 4 and hold the exponents for the multiply (e + 5)
  for (genvar g = 0; g < 4; g++) begin : g_partial
    for (genvar i = 0; i < 4; i++) begin : g_term
      assign partial_term[g][i] = 10'(exponent_q[4 * g + i]);
    end

    sac_carry_save_tree #(
      .WIDTH(10),
      .INPUTS(4)
    ) u_tree (
      .term(partial_term[g]),
      .sum(partial_sum[g]),
      .carry(partial_carry[g])
    );
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      partial_sum_q[g] <= partial_sum[g] + partial_carry[g];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[4]) begin
      for (int j = 0; j < 16; j++) begin
        exponent_hold_q[j] <= exponent_q[j];
      end
    end
  end

  // Sum 4 to 1 (e + 6)
  // Bit 0 of the sum never reaches the table index, so it is not kept.
  for (genvar g = 0; g < 4; g++) begin : g_total
    assign total_term[g] = 12'(partial_sum_q[g]);
  end

  sac_carry_save_tree #(
    .WIDTH(12),
    .INPUTS(4)
  ) u_total_tree (
    .term(total_term),
    .sum(total_sum),
    .carry(total_carry)
  );

  always_ff @(posedge clk) begin
    sum_q <= 11'((total_sum + total_carry) >> 1);
  end

  // Find the leading one p and the six bits below it (e + 7)
  // The sum is at least 255, so p is 7 to 11. The weight is rounded by p + 1
  // bits from a product that has dropped 6 bits already, so p - 5 is kept.
  always_comb begin
    if (sum_q[11]) begin
      round_shift = 3'd6;
      fraction = sum_q[10:5];
    end else if (sum_q[10]) begin
      round_shift = 3'd5;
      fraction = sum_q[9:4];
    end else if (sum_q[9]) begin
      round_shift = 3'd4;
      fraction = sum_q[8:3];
    end else if (sum_q[8]) begin
      round_shift = 3'd3;
      fraction = sum_q[7:2];
    end else begin
      round_shift = 3'd2;
      fraction = sum_q[6:1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[6]) begin
      round_shift_q <= round_shift;
      fraction_q <= fraction;
    end
  end

  // Look up the reciprocal (e + 8)
  sac_recip_table u_recip_table (
    .index(fraction_q),
    .value(reciprocal)
  );

  always_ff @(posedge clk) begin
    reciprocal_q <= reciprocal;
    reciprocal_triple_q <= 11'(reciprocal) + (11'(reciprocal) << 1);
  end

  // Multiply (e + 9)
  // Each pair of exponent bits selects 0, 1, 2 or 3 times the reciprocal, so
  // four terms enter the adder tree. The rounding shift is at least 8, so bits
  // 6 to 0 of the product only matter as a sticky bit, folded into bit 0.
  for (genvar j = 0; j < 16; j++) begin : g_multiply
    for (genvar i = 0; i < 4; i++) begin : g_term
      always_comb begin
        case (exponent_hold_q[j][2 * i +: 2])
          2'd0: multiple[j][i] = 11'd0;
          2'd1: multiple[j][i] = 11'(reciprocal_q);
          2'd2: multiple[j][i] = 11'(reciprocal_q) << 1;
          2'd3: multiple[j][i] = reciprocal_triple_q;
        endcase
      end

      assign product_term[j][i] = 16'(multiple[j][i]) << (2 * i);
    end

    sac_carry_save_tree #(
      .WIDTH(16),
      .INPUTS(4)
    ) u_tree (
      .term(product_term[j]),
      .sum(product_sum[j]),
      .carry(product_carry[j])
    );

    assign product[j] = product_sum[j] + product_carry[j];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      product_q[j] <= {product[j][15:7], |product[j][6:0]};
    end
  end

  // Round and saturate to a weight (e + 10)
  for (genvar j = 0; j < 16; j++) begin : g_round
    sac_requant #(
      .IN_WIDTH(11),
      .OUT_WIDTH(8),
      .RELU(1)
    ) u_requant (
      .value({1'b0, product_q[j]}),
      .shift({2'd0, round_shift_q}),
      .result(rounded[j])
    );
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      rounded_q[j] <= rounded[j][6:0];
    end
  end

  // Load the weight register (e + 11)
  // The register holds until the next row's load, because the lanes read
  // weight 4g + r at e + 12 + r.
  always_ff @(posedge clk) begin
    if (stage_valid_q[10]) begin
      for (int j = 0; j < 16; j++) begin
        weight_q[j] <= rounded_q[j];
      end
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_weight
    assign weight[j] = weight_q[j];
  end

endmodule
