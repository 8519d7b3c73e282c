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

  logic [8:0][11:0] deviation_term [8];
  logic [11:0] deviation_sum [8];
  logic [11:0] deviation_carry [8];
  logic signed [11:0] deviation_q [8];

  logic [10:0] magnitude [8];
  logic [6:0][21:0] square_term [8];
  logic [27:0][23:0] quad_term [2];
  logic [23:0] quad_sum [2];
  logic [23:0] quad_carry [2];
  logic [23:0] quad_sum_q [2];
  logic [23:0] quad_carry_q [2];

  logic [3:0][24:0] variance_term;
  logic [24:0] variance_sum;
  logic [24:0] variance_carry;
  logic [24:0] variance_q;
  logic [24:0] above;
  logic [24:0] leading_one;
  logic [4:0] leading;
  logic [4:0] fraction;
  logic [7:0] rsqrt;
  logic [10:0] rsqrt_window;
  logic [4:0] rsqrt_negative;
  logic [4:0] rsqrt_one;
  logic [4:0] rsqrt_two;
  logic [4:0] rsqrt_negative_q;
  logic [4:0] rsqrt_one_q;
  logic [4:0] rsqrt_two_q;
  logic [3:0] normalize_shift_q;

  logic [12:0] normalize_multiple [8][5];
  logic [12:0] normalize_partial [8][5];
  logic [5:0][18:0] normalize_term [8];
  logic [18:0] normalize_sum [8];
  logic [18:0] normalize_carry [8];
  logic signed [18:0] normalize_product_q [8];
  logic signed [7:0] normalized [8];
  logic [8:0] normalized_window [8];
  logic [3:0] normalized_negative [8];
  logic [3:0] normalized_one [8];
  logic [3:0] normalized_two [8];
  logic [3:0] normalized_negative_q [8];
  logic [3:0] normalized_one_q [8];
  logic [3:0] normalized_two_q [8];

  logic [8:0] gain_multiple [8][4];
  logic [8:0] gain_partial [8][4];
  logic [4:0][23:0] gain_term [8];
  logic [23:0] gain_term_sum [8];
  logic [23:0] gain_term_carry [8];
  logic [23:0] offset [8];
  logic [23:0] gain_sum [8];
  logic [23:0] gain_carry [8];
  logic signed [23:0] gain_product_q [8];
  logic signed [7:0] scaled [8];
  logic signed [7:0] scaled_q [8];

  logic signed [11:0] pool_q [8];
  logic signed [7:0] requantized_pool [8];
  logic signed [7:0] pooled_q [8];
  logic pooled_valid_q;

  // Encode three multiplier bits as a radix-4 Booth digit
  // The digit -2 b2 + b1 + b0 comes back as its sign, a one and a two. The
  // two is taken as b2 ^ b1, which is right whenever the one is low, because
  // the multiplexers give the one priority.
  function automatic logic [2:0] booth_digit(input logic [2:0] window);
    logic negative;
    logic one;
    logic two;
    negative = window[2];
    one = window[1] ^ window[0];
    two = window[2] ^ window[1];
    return {negative, two, one};
  endfunction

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

  // Form the deviations (a + 10)
  // Each deviation 8 o - sum is taken as ~(sum + ~(8 o)), which needs no
  // constant term, so nine terms reduce in four adder levels.
  for (genvar e = 0; e < 8; e++) begin : g_deviation
    for (genvar f = 0; f < 8; f++) begin : g_term
      assign deviation_term[e][f] = 12'(row[f]);
    end
    assign deviation_term[e][8] = ~(12'(row[e]) << 3);

    sac_carry_save_tree #(
      .WIDTH(12),
      .INPUTS(9)
    ) u_tree (
      .term(deviation_term[e]),
      .sum(deviation_sum[e]),
      .carry(deviation_carry[e])
    );
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      for (int e = 0; e < 8; e++) begin
        deviation_q[e] <= ~(deviation_sum[e] + deviation_carry[e]);
      end
    end
  end

  // Square the deviations (a + 11)
  // With x the deviation inverted when negative and s its sign, |d| = x + s
  // and d^2 = x^2 + s (2 x + 1). The square x^2 is the diagonal x_i 2^(2i)
  // and the pairs x_i x_j 2^(i + j + 1) for i < j. The pair rows of x_i and
  // x_(i+5) do not overlap and share a term, so a square has seven terms.
  for (genvar e = 0; e < 8; e++) begin : g_square
    assign magnitude[e] = deviation_q[e][10:0] ^ {11{deviation_q[e][11]}};

    for (genvar i = 0; i < 11; i++) begin : g_diagonal
      assign square_term[e][0][2 * i] = magnitude[e][i];
      assign square_term[e][0][2 * i + 1] = 1'b0;
    end

    for (genvar i = 0; i < 5; i++) begin : g_pairs
      assign square_term[e][i + 1] = (22'(magnitude[e][10:i + 1] & {(10 - i){magnitude[e][i]}}) << (2 * i + 2))
                                   | (22'(magnitude[e][10:i + 6] & {(5 - i){magnitude[e][i + 5]}}) << (2 * i + 12));
    end

    assign square_term[e][6] = 22'({magnitude[e] & {11{deviation_q[e][11]}}, deviation_q[e][11]});
  end

  // Sum the squares by four, in carry-save form
  // No term is negative and four squares are below 2^24, so the sum and
  // the carry add up without a wrap and may be widened.
  for (genvar q = 0; q < 2; q++) begin : g_quad
    for (genvar k = 0; k < 4; k++) begin : g_square
      for (genvar i = 0; i < 7; i++) begin : g_term
        assign quad_term[q][7 * k + i] = 24'(square_term[4 * q + k][i]);
      end
    end

    sac_carry_save_tree #(
      .WIDTH(24),
      .INPUTS(28)
    ) u_tree (
      .term(quad_term[q]),
      .sum(quad_sum[q]),
      .carry(quad_carry[q])
    );
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      quad_sum_q[q] <= quad_sum[q];
      quad_carry_q[q] <= quad_carry[q];
    end
  end

  // Sum the quads into the variance (a + 12)
  for (genvar q = 0; q < 2; q++) begin : g_variance
    assign variance_term[2 * q] = 25'(quad_sum_q[q]);
    assign variance_term[2 * q + 1] = 25'(quad_carry_q[q]);
  end

  sac_carry_save_tree #(
    .WIDTH(25),
    .INPUTS(4)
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

  // Booth-encode the table value
  // The value is unsigned, so a fifth digit takes its top bit.
  assign rsqrt_window = {2'd0, rsqrt, 1'b0};

  for (genvar i = 0; i < 5; i++) begin : g_rsqrt_digit
    assign {rsqrt_negative[i], rsqrt_two[i], rsqrt_one[i]} = booth_digit(rsqrt_window[2 * i +: 3]);
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[12]) begin
      rsqrt_negative_q <= rsqrt_negative;
      rsqrt_one_q <= rsqrt_one;
      rsqrt_two_q <= rsqrt_two;
      normalize_shift_q <= leading[4:1];
    end
  end

  // Multiply the deviations by the table value (a + 14)
  // The deviation register still holds the row, as the next row loads it at
  // this edge. The product is within 1785 * 128, so 19 bits carry it. A
  // negative digit inverts its multiple, and each multiple has its sign bit
  // inverted instead of extended. The ones that complete the negations and
  // the constant -sum 2^(12 + 2i) left by the sign bits form a sixth term.
  for (genvar e = 0; e < 8; e++) begin : g_normalize_product
    for (genvar i = 0; i < 5; i++) begin : g_term
      always_comb begin
        if (rsqrt_one_q[i]) begin
          normalize_multiple[e][i] = 13'(deviation_q[e]);
        end else if (rsqrt_two_q[i]) begin
          normalize_multiple[e][i] = {deviation_q[e], 1'b0};
        end else begin
          normalize_multiple[e][i] = '0;
        end
      end

      assign normalize_partial[e][i] = normalize_multiple[e][i] ^ {13{rsqrt_negative_q[i]}};
      assign normalize_term[e][i] = 19'({~normalize_partial[e][i][12], normalize_partial[e][i][11:0]}) << (2 * i);
    end
    assign normalize_term[e][5] = 19'h2b000
                                | 19'({rsqrt_negative_q[3], 1'b0, rsqrt_negative_q[2], 1'b0, rsqrt_negative_q[1], 1'b0, rsqrt_negative_q[0]});

    sac_carry_save_tree #(
      .WIDTH(19),
      .INPUTS(6)
    ) u_tree (
      .term(normalize_term[e]),
      .sum(normalize_sum[e]),
      .carry(normalize_carry[e])
    );
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      normalize_product_q[e] <= normalize_sum[e] + normalize_carry[e];
    end
  end

  // Requantize to the normalized value (a + 15)
  for (genvar e = 0; e < 8; e++) begin : g_normalize
    sac_requant #(
      .IN_WIDTH(19),
      .OUT_WIDTH(8)
    ) u_requant (
      .value(normalize_product_q[e]),
      .shift({1'b0, normalize_shift_q}),
      .result(normalized[e])
    );
  end

  // Booth-encode the normalized values
  for (genvar e = 0; e < 8; e++) begin : g_normalized_digit
    assign normalized_window[e] = {normalized[e], 1'b0};

    for (genvar i = 0; i < 4; i++) begin : g_digit
      assign {normalized_negative[e][i], normalized_two[e][i], normalized_one[e][i]}
        = booth_digit(normalized_window[e][2 * i +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      normalized_negative_q[e] <= normalized_negative[e];
      normalized_one_q[e] <= normalized_one[e];
      normalized_two_q[e] <= normalized_two[e];
    end
  end

  // Multiply by the gain and add the offset (a + 16)
  // The digits of n select multiples of GAMMA as above, with the constant
  // -sum 2^(8 + 2i). The offset BETA * 2^SHIFT_LN comes late from its
  // shifter, so it joins after the five product terms are reduced to two.
  for (genvar e = 0; e < 8; e++) begin : g_gain_product
    for (genvar i = 0; i < 4; i++) begin : g_term
      always_comb begin
        if (normalized_one_q[e][i]) begin
          gain_multiple[e][i] = 9'(gamma[e]);
        end else if (normalized_two_q[e][i]) begin
          gain_multiple[e][i] = {gamma[e], 1'b0};
        end else begin
          gain_multiple[e][i] = '0;
        end
      end

      assign gain_partial[e][i] = gain_multiple[e][i] ^ {9{normalized_negative_q[e][i]}};
      assign gain_term[e][i] = 24'({~gain_partial[e][i][8], gain_partial[e][i][7:0]}) << (2 * i);
    end
    assign gain_term[e][4] = 24'hffab00
                           | 24'({normalized_negative_q[e][3], 1'b0, normalized_negative_q[e][2], 1'b0,
                                  normalized_negative_q[e][1], 1'b0, normalized_negative_q[e][0]});

    sac_carry_save_tree #(
      .WIDTH(24),
      .INPUTS(5)
    ) u_tree (
      .term(gain_term[e]),
      .sum(gain_term_sum[e]),
      .carry(gain_term_carry[e])
    );

    assign offset[e] = 24'(beta[e]) <<< shift_ln;

    sac_carry_save #(
      .WIDTH(24)
    ) u_offset_adder (
      .a(gain_term_sum[e]),
      .b(gain_term_carry[e]),
      .c(offset[e]),
      .sum(gain_sum[e]),
      .carry(gain_carry[e])
    );
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      gain_product_q[e] <= gain_sum[e] + gain_carry[e];
    end
  end

  // Requantize to the scaled value (a + 17)
  for (genvar e = 0; e < 8; e++) begin : g_scale
    sac_requant #(
      .IN_WIDTH(24),
      .OUT_WIDTH(8)
    ) u_requant (
      .value(gain_product_q[e]),
      .shift({1'b0, shift_ln}),
      .result(scaled[e])
    );
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      scaled_q[e] <= scaled[e];
    end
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
      for (int e = 0; e < 8; e++) begin
        pooled_q[e] <= requantized_pool[e];
      end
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

  for (genvar e = 0; e < 8; e++) begin : g_pooled
    assign pooled[e] = pooled_q[e];
  end

endmodule
