// Group reduction tree

module sac_group_sum (
  input  logic               clk,
  input  logic signed [15:0] product [8],
  output logic signed [19:0] sum
);

  logic [19:0] term [8];
  logic [19:0] level1_sum [2];
  logic [19:0] level1_carry [2];
  logic [19:0] level2_sum [2];
  logic [19:0] level2_carry [2];
  logic [19:0] level3_sum;
  logic [19:0] level3_carry;
  logic [19:0] level4_sum;
  logic [19:0] level4_carry;
  logic signed [19:0] sum_q;

  // Sign-extend the products
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      term[e] = 20'(product[e]);
    end
  end

  // Compress eight terms to two
  // The tree is written out as carry-save stages so that the stage keeps a
  // single carry-propagate adder; the sum of eight products fits in 19 bits,
  // so the modulo-2^20 arithmetic of the compressors is exact.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level1_sum[i] = term[3 * i] ^ term[3 * i + 1] ^ term[3 * i + 2];
      level1_carry[i] = ((term[3 * i] & term[3 * i + 1]) | (term[3 * i] & term[3 * i + 2]) | (term[3 * i + 1] & term[3 * i + 2])) << 1;
    end
    level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1]) | (level1_carry[0] & level1_sum[1])) << 1;
    level2_sum[1] = level1_carry[1] ^ term[6] ^ term[7];
    level2_carry[1] = ((level1_carry[1] & term[6]) | (level1_carry[1] & term[7]) | (term[6] & term[7])) << 1;
    level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1]) | (level2_carry[0] & level2_sum[1])) << 1;
    level4_sum = level3_sum ^ level3_carry ^ level2_carry[1];
    level4_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry[1]) | (level3_carry & level2_carry[1])) << 1;
  end

  // Add the last two terms
  always_ff @(posedge clk) begin
    sum_q <= signed'(level4_sum + level4_carry);
  end

  assign sum = sum_q;

endmodule
