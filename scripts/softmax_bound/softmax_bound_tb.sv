// Softmax bound harness

`timescale 1ps / 1ps

module softmax_bound_tb;

  localparam int CORE_HIGH = 445;
  localparam int CORE_LOW = 446;
  localparam int REG_HALF = 5000;
  localparam int INTERVAL = 280;
  localparam int EVENT_WORDS = 16;
  localparam int MAX_WRITES = 1024;
  localparam int MAX_WORDS = 16 * 256;
  localparam int ACCESS_LIMIT = 200;

  logic        obj_valid = 1'b0;
  logic        obj_start = 1'b0;
  logic        obj_end = 1'b0;
  logic [11:0] obj_tag = '0;
  logic [63:0] obj_data = '0;
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        res_valid;
  logic        res_error;
  logic [11:0] res_tag;
  logic [15:0] res_score;
  logic [3:0]  res_trig;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic [47:0] writes [MAX_WRITES];
  logic [79:0] words [MAX_WORDS];
  longint      edge_count = 0;
  string       case_folder;

  sac dut (.*);

  // Run the clocks
  always begin
    #CORE_LOW clk_core = 1'b1;
    #CORE_HIGH clk_core = 1'b0;
  end

  always #REG_HALF clk_reg = ~clk_reg;

  // Count core edges and report results
  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
    if (res_valid === 1'b1) begin
      $display("RESULT %0d %h %h %h %b", edge_count + 1, res_tag, res_score, res_trig, res_error);
    end
  end

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_reg);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        $display("HARNESS FAIL no acknowledge for the write to %h", address);
        $finish;
      end
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        $display("HARNESS FAIL acknowledge of the write to %h stays high", address);
        $finish;
      end
    end
  endtask

  initial begin
    int count;
    int events;
    logic [79:0] word;
    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("HARNESS FAIL no +case=FOLDER");
      $finish;
    end

    // Read the case
    for (int i = 0; i < MAX_WRITES; i++) begin
      writes[i] = 'x;
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      words[i] = 'x;
    end
    $readmemh({case_folder, "/registers.hex"}, writes);
    $readmemh({case_folder, "/events.hex"}, words);

    // Reset both sides, the core two cycles after the register port
    repeat (6) @(posedge clk_reg);
    @(negedge clk_core);
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_reg);

    // Apply the register writes
    count = 0;
    while (count < MAX_WRITES && writes[count] !== 48'hFFFF_FFFF_FFFF) begin
      if ($isunknown(writes[count])) begin
        $display("HARNESS FAIL registers.hex has no terminator after %0d writes", count);
        $finish;
      end
      write_register(writes[count][47:32], writes[count][31:0]);
      count++;
    end
    $display("WRITES %0d", count);

    // Drive the events 280 cycles apart
    events = 0;
    while (EVENT_WORDS * events < MAX_WORDS && words[EVENT_WORDS * events] !== {80{1'b1}}) begin
      for (int cycle = 0; cycle < INTERVAL; cycle++) begin
        @(negedge clk_core);
        word = cycle < EVENT_WORDS ? words[EVENT_WORDS * events + cycle] : '0;
        if ($isunknown(word)) begin
          $display("HARNESS FAIL events.hex ends inside event %0d", events);
          $finish;
        end
        obj_valid = word[78];
        obj_start = word[77];
        obj_end = word[76];
        obj_tag = word[75:64];
        obj_data = word[63:0];
        if (cycle == 0) begin
          $display("EVENT %0d %0d %h", events, edge_count + 1, word[75:64]);
        end
      end
      events++;
    end
    @(negedge clk_core);
    obj_valid = 1'b0;
    obj_start = 1'b0;
    obj_end = 1'b0;
    repeat (2 * INTERVAL) @(posedge clk_core);
    $display("DONE %0d", events);
    $finish;
  end

endmodule
