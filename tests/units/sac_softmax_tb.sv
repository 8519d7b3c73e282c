// Softmax unit bench

module sac_softmax_tb;

  localparam int DEPTH = 1 << 18;
  localparam int STIMULUS_BITS = 104;
  localparam int EXPECTED_BITS = 113;

  logic clk;
  logic reset;
  logic quad_valid;
  logic [1:0] quad_index;
  logic signed [19:0] group_sum [4];
  logic [3:0] shift_qk;
  logic [15:0] key_valid;
  logic [6:0] weight [16];

  logic [STIMULUS_BITS-1:0] stimulus [DEPTH];
  logic [EXPECTED_BITS-1:0] expected [DEPTH];
  string stimulus_file;
  string expected_file;
  int cycles;
  int checks;
  int errors;

  sac_softmax u_softmax (
    .clk(clk),
    .reset(reset),
    .quad_valid(quad_valid),
    .quad_index(quad_index),
    .group_sum(group_sum),
    .shift_qk(shift_qk),
    .key_valid(key_valid),
    .weight(weight)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +stimulus=FILE +expected=FILE +cycles=N");
    end
    if (cycles <= 0 || cycles > DEPTH) begin
      $fatal(1, "cycle count %0d out of range", cycles);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, cycles - 1);
    checks = 0;
    errors = 0;

    for (int n = 0; n < cycles; n++) begin
      // Present the inputs taken at edge n
      {reset, quad_valid, quad_index, shift_qk, key_valid, group_sum[3], group_sum[2], group_sum[1], group_sum[0]} = stimulus[n];
      @(posedge clk);
      #1;

      // Compare the weight register after edge n
      if (expected[n][EXPECTED_BITS-1]) begin
        checks++;
        for (int j = 0; j < 16; j++) begin
          if (weight[j] !== expected[n][7 * j +: 7]) begin
            errors++;
            if (errors <= 10) begin
              $display("cycle %0d: weight[%0d] is %0d, expected %0d", n, j, weight[j], expected[n][7 * j +: 7]);
            end
          end
        end
      end
    end

    if (checks == 0) begin
      $display("sac_softmax_tb: nothing was checked");
      $fatal(1, "nothing checked");
    end
    if (errors != 0) begin
      $display("sac_softmax_tb: FAIL, %0d mismatches in %0d checked cycles", errors, checks);
      $fatal(1, "mismatches found");
    end
    $display("sac_softmax_tb: PASS, %0d cycles, %0d checked", cycles, checks);
    $finish;
  end

endmodule
