// Layer normalization and pooling

module sac_layernorm (
  input  logic              clk,
  input  logic              reset,
  input  logic              row_valid,
  input  logic              row_first,
  input  logic              row_last,
  input  logic              row_pooled,
  input  logic signed [7:0] row [8],
  input  logic signed [7:0] gamma [8],
  input  logic signed [7:0] beta [8],
  input  logic [3:0]        shift_ln,
  input  logic [3:0]        shift_pool,
  output logic              pooled_valid,
  output logic signed [7:0] pooled [8]
);

  logic [18:10] stage_valid_q;
  logic [17:10] first_q;
  logic [17:10] member_q;
  logic [18:10] last_q;

  logic [11:0] row_term [8];
  logic [11:0] row_sum;
  logic [11:0] row_carry;
  logic [11:0] deviation_term [8][3];
  logic [11:0] deviation_sum [8];
  logic [11:0] deviation_carry [8];
  logic signed [11:0] deviation_q [8];

  logic square_select;
  logic scale_select;
  logic gain_select;
  logic signed [11:0] multiplicand [8];
  logic signed [11:0] multiplier [8];
  logic signed [23:0] addend [8];
  logic [23:0] product_term [8][13];
  logic [23:0] product_sum [8];
  logic [23:0] product_carry [8];
  logic signed [23:0] product_q [8];

  logic [24:0] variance_term [8];
  logic [24:0] variance_sum;
  logic [24:0] variance_carry;
  logic [24:0] variance_q;
  logic [24:0] above;
  logic [24:0] leading_one;
  logic [4:0] leading;
  logic [4:0] fraction;
  logic [7:0] rsqrt;
  logic [7:0] rsqrt_q;
  logic [3:0] normalize_shift_q;

  logic signed [7:0] normalized [8];
  logic signed [7:0] normalized_q [8];
  logic signed [7:0] scaled [8];
  logic signed [7:0] scaled_q [8];
  logic signed [11:0] pool_q [8];
  logic signed [7:0] requantized_pool [8];
  logic signed [7:0] pooled_q [8];
  logic pooled_valid_q;

  // Track the row through the stages (a + 10 to a + 18)
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q[10] <= row_valid;
      stage_valid_q[18:11] <= stage_valid_q[17:10];
    end
  end

  always_ff @(posedge clk) begin
    first_q[10] <= row_first;
    first_q[17:11] <= first_q[16:10];
    member_q[10] <= row_pooled;
    member_q[17:11] <= member_q[16:10];
    last_q[10] <= row_last;
    last_q[18:11] <= last_q[17:10];
  end

  // Sum the row and form the deviations (a + 10)
  // The row sum stays in carry-save form, and each deviation 8 o - sum is
  // taken as 8 o + ~sum + ~carry + 2, with the 2 set in a zero bit of 8 o.
  for (genvar e = 0; e < 8; e++) begin : g_row
    assign row_term[e] = 12'(row[e]);
  end

  sac_carry_save_tree #(
    .WIDTH(12),
    .INPUTS(8)
  ) u_row_tree (
    .term(row_term),
    .sum(row_sum),
    .carry(row_carry)
  );

  for (genvar e = 0; e < 8; e++) begin : g_deviation
    assign deviation_term[e][0] = (12'(row[e]) << 3) | 12'd2;
    assign deviation_term[e][1] = ~row_sum;
    assign deviation_term[e][2] = ~row_carry;

    sac_carry_save_tree #(
      .WIDTH(12),
      .INPUTS(3)
    ) u_tree (
      .term(deviation_term[e]),
      .sum(deviation_sum[e]),
      .carry(deviation_carry[e])
    );
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      for (int e = 0; e < 8; e++) begin
        deviation_q[e] <= deviation_sum[e] + deviation_carry[e];
      end
    end
  end

  // Share the eight multipliers (a + 11, a + 14, a + 16)
  // Rows four cycles apart use them at different edges modulo 4, and rows of
  // different bursts are at least 22 cycles apart, so one select at most is high.
  assign square_select = stage_valid_q[10];
  assign scale_select = stage_valid_q[13];
  assign gain_select = stage_valid_q[15];

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      if (gain_select) begin
        multiplicand[e] = 12'(normalized_q[e]);
      end else begin
        multiplicand[e] = deviation_q[e];
      end
      if (square_select) begin
        multiplier[e] = deviation_q[e];
      end else if (scale_select) begin
        multiplier[e] = signed'({4'd0, rsqrt_q});
      end else begin
        multiplier[e] = 12'(gamma[e]);
      end
      if (gain_select) begin
        addend[e] = 24'(beta[e]) <<< shift_ln;
      end else begin
        addend[e] = '0;
      end
    end
  end

  // Multiply in Baugh-Wooley form, with the offset as a thirteenth term
  // Row 11 carries the weight of the sign bit, and the constants 2^12 and 2^23
  // of the form sit in the free bit above rows 0 and 11.
  for (genvar e = 0; e < 8; e++) begin : g_multiply
    for (genvar i = 0; i < 11; i++) begin : g_row
      if (i == 0) begin : g_first
        assign product_term[e][i] = 24'({1'b1, ~(multiplicand[e][11] & multiplier[e][i]), multiplicand[e][10:0] & {11{multiplier[e][i]}}});
      end else begin : g_middle
        assign product_term[e][i] = 24'({~(multiplicand[e][11] & multiplier[e][i]), multiplicand[e][10:0] & {11{multiplier[e][i]}}}) << i;
      end
    end
    assign product_term[e][11] = 24'({1'b1, multiplicand[e][11] & multiplier[e][11], ~(multiplicand[e][10:0] & {11{multiplier[e][11]}})}) << 11;
    assign product_term[e][12] = addend[e];

    sac_carry_save_tree #(
      .WIDTH(24),
      .INPUTS(13)
    ) u_tree (
      .term(product_term[e]),
      .sum(product_sum[e]),
      .carry(product_carry[e])
    );
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      product_q[e] <= product_sum[e] + product_carry[e];
    end
  end

  // Sum the squares into the variance (a + 12)
  // A square is below 2^22, as a deviation is within 1785 in magnitude.
  for (genvar e = 0; e < 8; e++) begin : g_square
    assign variance_term[e] = 25'(product_q[e][21:0]);
  end

  sac_carry_save_tree #(
    .WIDTH(25),
    .INPUTS(8)
  ) u_variance_tree (
    .term(variance_term),
    .sum(variance_sum),
    .carry(variance_carry)
  );

  always_ff @(posedge clk) begin
    variance_q <= variance_sum + variance_carry;
  end

  // Find the leading one and look up the reciprocal square root (a + 13)
  // The leading one is marked first, and its position and the five bits below
  // it are then read out in parallel. A zero variance gives index 0.
  always_comb begin
    for (int i = 0; i < 25; i++) begin
      above[i] = |(variance_q >> (i + 1));
      leading_one[i] = variance_q[i] & ~above[i];
    end
    leading = '0;
    fraction = '0;
    for (int i = 1; i < 25; i++) begin
      if (leading_one[i]) begin
        leading = leading | 5'(i);
        fraction = fraction | 5'({variance_q, 5'd0} >> i);
      end
    end
  end

  sac_rsqrt_table u_rsqrt_table (
    .index({leading[0], fraction}),
    .value(rsqrt)
  );

  always_ff @(posedge clk) begin
    if (stage_valid_q[12]) begin
      rsqrt_q <= rsqrt;
      normalize_shift_q <= leading[4:1];
    end
  end

  // Requantize to the normalized value (a + 15)
  // The scaled deviation is within 1785 * 128, so its low 19 bits carry it.
  for (genvar e = 0; e < 8; e++) begin : g_normalize
    sac_requant #(
      .IN_WIDTH(19),
      .OUT_WIDTH(8)
    ) u_requant (
      .value(product_q[e][18:0]),
      .shift({1'b0, normalize_shift_q}),
      .result(normalized[e])
    );
  end

  always_ff @(posedge clk) begin
    normalized_q <= normalized;
  end

  // Requantize to the scaled value (a + 17)
  for (genvar e = 0; e < 8; e++) begin : g_scale
    sac_requant #(
      .IN_WIDTH(24),
      .OUT_WIDTH(8)
    ) u_requant (
      .value(product_q[e]),
      .shift({1'b0, shift_ln}),
      .result(scaled[e])
    );
  end

  always_ff @(posedge clk) begin
    scaled_q <= scaled;
  end

  // Accumulate the rows of objects (a + 18)
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (stage_valid_q[17] && first_q[17]) begin
        if (member_q[17]) begin
          pool_q[e] <= 12'(scaled_q[e]);
        end else begin
          pool_q[e] <= '0;
        end
      end else if (stage_valid_q[17] && member_q[17]) begin
        pool_q[e] <= pool_q[e] + 12'(scaled_q[e]);
      end
    end
  end

  // Requantize the pooled vector after the last row (a + 19)
  for (genvar e = 0; e < 8; e++) begin : g_pool
    sac_requant #(
      .IN_WIDTH(12),
      .OUT_WIDTH(8)
    ) u_requant (
      .value(pool_q[e]),
      .shift({1'b0, shift_pool}),
      .result(requantized_pool[e])
    );
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[18] && last_q[18]) begin
      pooled_q <= requantized_pool;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pooled_valid_q <= 1'b0;
    end else begin
      pooled_valid_q <= stage_valid_q[18] && last_q[18];
    end
  end

  assign pooled_valid = pooled_valid_q;
  assign pooled = pooled_q;

endmodule
