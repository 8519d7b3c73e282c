// Requantization unit bench

module sac_requant_tb;

  localparam int DEPTH = 1 << 20;
  localparam int STIMULUS_BITS = 29;
  localparam int EXPECTED_BITS = 112;

  logic signed [23:0] value;
  logic [4:0] shift;
  logic [EXPECTED_BITS-1:0] result;

  logic [STIMULUS_BITS-1:0] stimulus [DEPTH];
  logic [EXPECTED_BITS-1:0] expected [DEPTH];
  string stimulus_file;
  string expected_file;
  int vectors;
  int errors;

  // Instantiate the sizes of the design and a few generic ones
  sac_requant #(.IN_WIDTH(24), .OUT_WIDTH(8)) u_24_8 (.value(value), .shift(shift), .result(result[7:0]));
  sac_requant #(.IN_WIDTH(20), .OUT_WIDTH(8)) u_20_8 (.value(value[19:0]), .shift(shift), .result(result[15:8]));
  sac_requant #(.IN_WIDTH(17), .OUT_WIDTH(8), .RELU(1)) u_17_8_relu (.value(value[16:0]), .shift(shift), .result(result[23:16]));
  sac_requant #(.IN_WIDTH(12), .OUT_WIDTH(8)) u_12_8 (.value(value[11:0]), .shift(shift), .result(result[31:24]));
  sac_requant #(.IN_WIDTH(19), .OUT_WIDTH(8)) u_19_8 (.value(value[18:0]), .shift(shift), .result(result[39:32]));
  sac_requant #(.IN_WIDTH(24), .OUT_WIDTH(16), .RELU(1)) u_24_16_relu (.value(value), .shift(shift), .result(result[55:40]));
  sac_requant #(.IN_WIDTH(11), .OUT_WIDTH(8), .RELU(1)) u_11_8_relu (.value(value[10:0]), .shift(shift), .result(result[63:56]));
  sac_requant #(.IN_WIDTH(8), .OUT_WIDTH(8)) u_8_8 (.value(value[7:0]), .shift(shift), .result(result[71:64]));
  sac_requant #(.IN_WIDTH(6), .OUT_WIDTH(8)) u_6_8 (.value(value[5:0]), .shift(shift), .result(result[79:72]));
  sac_requant #(.IN_WIDTH(24), .OUT_WIDTH(16)) u_24_16 (.value(value), .shift(shift), .result(result[95:80]));
  sac_requant #(.IN_WIDTH(16), .OUT_WIDTH(8), .RELU(1)) u_16_8_relu (.value(value[15:0]), .shift(shift), .result(result[103:96]));
  sac_requant #(.IN_WIDTH(13), .OUT_WIDTH(8)) u_13_8 (.value(value[12:0]), .shift(shift), .result(result[111:104]));

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file) || !$value$plusargs("vectors=%d", vectors)) begin
      $fatal(1, "usage: +stimulus=FILE +expected=FILE +vectors=N");
    end
    if (vectors <= 0 || vectors > DEPTH) begin
      $fatal(1, "vector count %0d out of range", vectors);
    end
    $readmemh(stimulus_file, stimulus, 0, vectors - 1);
    $readmemh(expected_file, expected, 0, vectors - 1);
    errors = 0;

    for (int n = 0; n < vectors; n++) begin
      {shift, value} = stimulus[n];
      #1;
      for (int field = 0; field < EXPECTED_BITS / 8; field++) begin
        if (result[8 * field +: 8] !== expected[n][8 * field +: 8]) begin
          errors++;
          if (errors <= 10) begin
            $display("vector %0d: value %0d shift %0d, result byte %0d is %h, expected %h", n, value, shift, field, result[8 * field +: 8], expected[n][8 * field +: 8]);
          end
        end
      end
    end

    if (errors != 0) begin
      $display("sac_requant_tb: FAIL, %0d mismatches", errors);
      $fatal(1, "mismatches found");
    end
    $display("sac_requant_tb: PASS, %0d vectors", vectors);
    $finish;
  end

endmodule
