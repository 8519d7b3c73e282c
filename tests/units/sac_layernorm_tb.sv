// Layer normalization unit bench

module sac_layernorm_tb;

  localparam int DEPTH = 1 << 18;
  localparam int STIMULUS_BITS = 205;
  localparam int EXPECTED_BITS = 67;

  logic clk;
  logic reset;
  logic row_valid;
  logic row_first;
  logic row_last;
  logic row_pooled;
  logic signed [7:0] row [8];
  logic signed [7:0] gamma [8];
  logic signed [7:0] beta [8];
  logic [3:0] shift_ln;
  logic [3:0] shift_pool;
  logic pooled_valid;
  logic signed [7:0] pooled [8];

  logic [STIMULUS_BITS-1:0] stimulus [DEPTH];
  logic [EXPECTED_BITS-1:0] expected [DEPTH];
  string stimulus_file;
  string expected_file;
  int cycles;
  int checks;
  int pulses;
  int errors;

  sac_layernorm u_layernorm (
    .clk(clk),
    .reset(reset),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .row_pooled(row_pooled),
    .row(row),
    .gamma(gamma),
    .beta(beta),
    .shift_ln(shift_ln),
    .shift_pool(shift_pool),
    .pooled_valid(pooled_valid),
    .pooled(pooled)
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
    pulses = 0;
    errors = 0;

    for (int n = 0; n < cycles; n++) begin
      // Present the inputs taken at edge n
      {reset, row_valid, row_first, row_last, row_pooled, shift_ln, shift_pool,
       beta[7], beta[6], beta[5], beta[4], beta[3], beta[2], beta[1], beta[0],
       gamma[7], gamma[6], gamma[5], gamma[4], gamma[3], gamma[2], gamma[1], gamma[0],
       row[7], row[6], row[5], row[4], row[3], row[2], row[1], row[0]} = stimulus[n];
      @(posedge clk);
      #1;

      // Compare the valid pulse and the pooled register after edge n
      if (expected[n][66]) begin
        if (pooled_valid !== expected[n][64]) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: pooled_valid is %b, expected %b", n, pooled_valid, expected[n][64]);
          end
        end
        if (expected[n][64]) begin
          pulses++;
        end
      end
      if (expected[n][65]) begin
        checks++;
        for (int e = 0; e < 8; e++) begin
          if (pooled[e] !== expected[n][8 * e +: 8]) begin
            errors++;
            if (errors <= 10) begin
              $display("cycle %0d: pooled[%0d] is %0d, expected %0d", n, e, pooled[e], $signed(expected[n][8 * e +: 8]));
            end
          end
        end
      end
    end

    if (checks == 0 || pulses == 0) begin
      $display("sac_layernorm_tb: nothing was checked");
      $fatal(1, "nothing checked");
    end
    if (errors != 0) begin
      $display("sac_layernorm_tb: FAIL, %0d mismatches", errors);
      $fatal(1, "mismatches found");
    end
    $display("sac_layernorm_tb: PASS, %0d cycles, %0d pooled vectors, %0d checked cycles", cycles, pulses, checks);
    $finish;
  end

endmodule
