// Softmax row timing probe

module softmax_probe (
  input logic       clk,
  input logic       reset,
  input logic       input_valid,
  input logic [1:0] input_index,
  input logic       weight_load
);

  longint edge_count = 0;

  // Report the row edges
  // The input register is sampled on its output, so its quad was taken one
  // edge earlier. The weight register is sampled on its enable, so it loads
  // at this edge.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!reset && input_valid && input_index == 2'd3) begin
      $display("SOFTMAX last_quad %0d", edge_count);
    end
    if (!reset && weight_load) begin
      $display("SOFTMAX weight_load %0d", edge_count + 1);
    end
  end

endmodule

bind sac_softmax softmax_probe u_softmax_probe (
  .clk(clk),
  .reset(reset),
  .input_valid(input_valid_q),
  .input_index(input_index_q),
  .weight_load(stage_valid_q[10])
);
