// Scan flush bench

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int REPORTED = 4;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        res_valid;
  logic        res_error;
  logic [11:0] res_tag;
  logic [15:0] res_score;
  logic [3:0]  res_trig;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] expected [MAX_CYCLES];
  logic [CHAINS-1:0] compare [MAX_CYCLES];
  int cycles;
  int progress;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  sac dut (
    .obj_valid(1'b0),
    .obj_start(1'b0),
    .obj_end(1'b0),
    .obj_tag(12'h000),
    .obj_data(64'h0),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .res_valid(res_valid),
    .res_error(res_error),
    .res_tag(res_tag),
    .res_score(res_score),
    .res_trig(res_trig),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'h0000),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks at 100 MHz
  always #5 clk_core = ~clk_core;
  always #5 clk_reg = ~clk_reg;

  // Compare the chain outputs
  // The compare mask leaves out the bits that still show the flops' power-up state.
  task automatic judge(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compare[cycle][chain]) begin
        compared[chain]++;
        if (scan_out[chain] !== expected[cycle][chain]) begin
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
          end
          if (mismatches[chain] < REPORTED) begin
            $display("MISMATCH chain %0d cycle %0d expected %b got %b", chain, cycle, expected[cycle][chain],
                     scan_out[chain]);
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  // Compare one flop after the last shift
  // A wanted value of -1 asks only for a known state.
  int flops_checked = 0;
  int flops_wrong = 0;
  int flops_unknown = 0;

  task automatic check_flop(input string name, input int chain, input int position, input logic value,
                            input int want);
    logic known;
    logic wrong;
    known = (value === 1'b0) || (value === 1'b1);
    wrong = !known || (want >= 0 && value !== want[0]);
    flops_checked++;
    if (!known) begin
      flops_unknown++;
    end
    if (wrong) begin
      if (flops_wrong < REPORTED * CHAINS) begin
        $display("FLOP MISMATCH chain %0d position %0d expected %0d got %b %s", chain, position, want, value, name);
      end
      flops_wrong++;
    end
  endtask

  task automatic check_flops;
    `include "scan_flush_flops.svh"
  endtask

  initial begin
    string stimulus_file;
    string expected_file;
    string compare_file;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file) ||
        !$value$plusargs("compare=%s", compare_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("HARNESS FAIL missing +stimulus, +expected, +compare or +cycles");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("HARNESS FAIL %0d cycles out of range", cycles);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    $readmemb(expected_file, expected, 0, cycles - 1);
    $readmemb(compare_file, compare, 0, cycles - 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    progress = cycles >= 10 ? cycles / 10 : 1;
    $display("START cycles %0d", cycles);

    // Shift one bit per clock
    // Inputs change and outputs are read at the falling edge, half a period
    // away from the capture edge.
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      judge(cycle);
      if (cycle + 1 < cycles) begin
        scan_in = stimulus[cycle + 1];
      end
      if ((cycle + 1) % progress == 0) begin
        $display("SHIFT %0d of %0d at %0d ns", cycle + 1, cycles, $time);
        $fflush();
      end
    end

    // Check every scan flop's content
    check_flops();
    $display("FLOPS checked %0d mismatches %0d unknown %0d", flops_checked, flops_wrong, flops_unknown);

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d compared %0d mismatches %0d unknown %0d", chain, compared[chain], mismatches[chain],
               unknown[chain]);
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
