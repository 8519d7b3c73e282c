// Fixed table bench

module sac_tables_tb;

  logic [5:0] index;
  logic [7:0] exponent;
  logic [8:0] reciprocal;
  logic [7:0] rsqrt;

  logic [24:0] expected [64];
  string expected_file;
  int errors;

  sac_exp_table u_exp_table (.index(index), .value(exponent));
  sac_recip_table u_recip_table (.index(index), .value(reciprocal));
  sac_rsqrt_table u_rsqrt_table (.index(index), .value(rsqrt));

  initial begin
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "usage: +expected=FILE");
    end
    $readmemh(expected_file, expected);
    errors = 0;

    for (int t = 0; t < 64; t++) begin
      index = 6'(t);
      #1;
      if ({rsqrt, reciprocal, exponent} !== expected[t]) begin
        errors++;
        $display("index %0d: EXP %0d RECIP %0d RSQRT %0d, expected %0d %0d %0d", t, exponent, reciprocal, rsqrt, expected[t][7:0], expected[t][16:8], expected[t][24:17]);
      end
    end

    if (errors != 0) begin
      $display("sac_tables_tb: FAIL, %0d mismatches", errors);
      $fatal(1, "mismatches found");
    end
    $display("sac_tables_tb: PASS, 64 indices");
    $finish;
  end

endmodule
