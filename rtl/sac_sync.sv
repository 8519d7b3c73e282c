// Level synchronizer

module sac_sync (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_q <= '0;
    end else begin
      stage_q[0] <= data_in;
      stage_q[1] <= stage_q[0];
    end
  end

  assign data_out = stage_q[1];

endmodule
