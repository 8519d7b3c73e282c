// Multiply-accumulate lane

module sac_lane (
  input  logic               clk,
  input  logic               weight_load,
  input  logic signed [7:0]  weight_in,
  input  logic               feature_load,
  input  logic signed [7:0]  feature_in,
  input  logic               accumulate_first,
  output logic signed [15:0] product,
  output logic signed [23:0] accumulator
);

  logic signed [7:0] weight_q;
  logic signed [7:0] feature_q;
  logic signed [15:0] product_q;
  logic signed [23:0] accumulator_q;

  // Operands
  always_ff @(posedge clk) begin
    if (weight_load) begin
      weight_q <= weight_in;
    end
  end

  always_ff @(posedge clk) begin
    if (feature_load) begin
      feature_q <= feature_in;
    end
  end

  // Product
  always_ff @(posedge clk) begin
    product_q <= weight_q * feature_q;
  end

  // Accumulator
  always_ff @(posedge clk) begin
    if (accumulate_first) begin
      accumulator_q <= 24'(product_q);
    end else begin
      accumulator_q <= accumulator_q + 24'(product_q);
    end
  end

  assign product = product_q;
  assign accumulator = accumulator_q;

endmodule
