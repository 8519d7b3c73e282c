// Reset synchronizer

module sac_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic [1:0] stage_q;

  // Sample the pin with plain flops, because no ASAP7 scan flop has an
  // asynchronous reset. The reset therefore asserts two edges after the pin
  // falls, and the pin must stay low for at least three cycles.
  always_ff @(posedge clk) begin
    stage_q[0] <= reset_n_in;
    stage_q[1] <= stage_q[0];
  end

  assign reset = ~stage_q[1];

endmodule
