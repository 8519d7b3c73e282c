// Four-state reset and first-event harness

`timescale 1ps / 1ps

module four_state_tb;

  localparam int CORE_HIGH = 445;
  localparam int CORE_LOW = 446;
  localparam int REG_HALF = 5000;
  localparam int INTERVAL = 280;
  localparam int EVENT_WORDS = 16;
  localparam int MAX_WRITES = 1024;
  localparam int MAX_WORDS = 16 * 16;
  localparam int ACCESS_LIMIT = 200;
  localparam int SETTLE_EDGES = 3;
  localparam int RESET_REG_CYCLES = 8;
  localparam int REPORT_LIMIT = 20;

  // Leave every input but the clocks and resets unknown
  logic        obj_valid;
  logic        obj_start;
  logic        obj_end;
  logic [11:0] obj_tag;
  logic [63:0] obj_data;
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        res_valid;
  logic        res_error;
  logic [11:0] res_tag;
  logic [15:0] res_score;
  logic [3:0]  res_trig;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  logic [47:0] writes [MAX_WRITES];
  logic [79:0] words [MAX_WORDS];
  integer      core_edges = 0;
  integer      reg_edges = 0;
  integer      unknown_count = 0;
  reg [1023:0] registers_file;
  reg [1023:0] events_file;

  sac dut (
    .obj_valid(obj_valid),
    .obj_start(obj_start),
    .obj_end(obj_end),
    .obj_tag(obj_tag),
    .obj_data(obj_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .res_valid(res_valid),
    .res_error(res_error),
    .res_tag(res_tag),
    .res_score(res_score),
    .res_trig(res_trig),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run the clocks
  always begin
    #CORE_LOW clk_core = 1'b1;
    #CORE_HIGH clk_core = 1'b0;
  end

  always #REG_HALF clk_reg = ~clk_reg;

  task automatic report_unknown(input string clock, input integer edge_number, input string name,
                                input logic [31:0] value);
    unknown_count = unknown_count + 1;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("UNKNOWN %s %0d %s %b", clock, edge_number, name, value);
    end
  endtask

  // Check the core-side outputs
  always @(posedge clk_core) begin
    if (core_edges >= SETTLE_EDGES) begin
      if ((^res_valid) === 1'bx) report_unknown("clk_core", core_edges, "res_valid", 32'(res_valid));
      if ((^res_error) === 1'bx) report_unknown("clk_core", core_edges, "res_error", 32'(res_error));
      if ((^res_tag) === 1'bx) report_unknown("clk_core", core_edges, "res_tag", 32'(res_tag));
      if ((^res_score) === 1'bx) report_unknown("clk_core", core_edges, "res_score", 32'(res_score));
      if ((^res_trig) === 1'bx) report_unknown("clk_core", core_edges, "res_trig", 32'(res_trig));
      if ((^scan_out) === 1'bx) report_unknown("clk_core", core_edges, "scan_out", 32'(scan_out));
    end
    if (core_edges >= SETTLE_EDGES && res_valid === 1'b1) begin
      $display("RESULT %0d %h %h %h %b", core_edges, res_tag, res_score, res_trig, res_error);
    end
    core_edges <= core_edges + 1;
  end

  // Check the register-side outputs
  always @(posedge clk_reg) begin
    if (reg_edges >= SETTLE_EDGES) begin
      if ((^reg_ack) === 1'bx) report_unknown("clk_reg", reg_edges, "reg_ack", 32'(reg_ack));
      if ((^reg_rdata) === 1'bx) report_unknown("clk_reg", reg_edges, "reg_rdata", reg_rdata);
      if ((^scan_out) === 1'bx) report_unknown("clk_reg", reg_edges, "scan_out", 32'(scan_out));
    end
    reg_edges <= reg_edges + 1;
  end

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    integer waited;
    @(negedge clk_reg);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_reg);
      waited = waited + 1;
      if (waited > ACCESS_LIMIT) begin
        $display("HARNESS FAIL no acknowledge for the write to %h", address);
        $finish;
      end
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      waited = waited + 1;
      if (waited > ACCESS_LIMIT) begin
        $display("HARNESS FAIL acknowledge of the write to %h stays high", address);
        $finish;
      end
    end
  endtask

  initial begin : main
    integer count;
    integer events;
    integer cycle;
    logic [79:0] word;
    if (!$value$plusargs("registers=%s", registers_file) || !$value$plusargs("events=%s", events_file)) begin
      $display("HARNESS FAIL needs +registers=FILE and +events=FILE");
      $finish;
    end

    // Read the writes and events
    for (count = 0; count < MAX_WRITES; count = count + 1) begin
      writes[count] = 'x;
    end
    for (count = 0; count < MAX_WORDS; count = count + 1) begin
      words[count] = 'x;
    end
    $readmemh(registers_file, writes);
    $readmemh(events_file, words);

    // Hold both resets with unknown inputs, then drive the controls idle
    // Inputs that the interface ignores stay unknown throughout, so that
    // nothing taken from an empty slot or an idle port can reach an output.
    repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    $display("RESET held for %0d clk_reg and %0d clk_core edges", reg_edges, core_edges);
    @(negedge clk_core);
    obj_valid = 1'b0;
    reg_req = 1'b0;
    scan_en = 1'b0;

    // Release the register port, then the core two cycles later
    repeat (2) @(negedge clk_core);
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);

    // Apply the register writes
    count = 0;
    while (count < MAX_WRITES && writes[count] !== 48'hFFFF_FFFF_FFFF) begin
      if ((^writes[count]) === 1'bx) begin
        $display("HARNESS FAIL the registers file has no terminator after %0d writes", count);
        $finish;
      end
      write_register(writes[count][47:32], writes[count][31:0]);
      count = count + 1;
    end
    $display("WRITES %0d", count);

    // Drive the events 280 cycles apart
    events = 0;
    while (EVENT_WORDS * events < MAX_WORDS && words[EVENT_WORDS * events] !== {80{1'b1}}) begin
      for (cycle = 0; cycle < INTERVAL; cycle = cycle + 1) begin
        @(negedge clk_core);
        word = cycle < EVENT_WORDS ? words[EVENT_WORDS * events + cycle] : '0;
        if ((^word) === 1'bx) begin
          $display("HARNESS FAIL the events file ends inside event %0d", events);
          $finish;
        end
        obj_valid = word[78];
        if (word[78]) begin
          obj_start = word[77];
          obj_end = word[76];
          obj_tag = word[77] ? word[75:64] : 'x;
          obj_data = word[63:0];
        end else begin
          obj_start = 1'bx;
          obj_end = 1'bx;
          obj_tag = 'x;
          obj_data = 'x;
        end
        if (cycle == 0) begin
          $display("EVENT %0d %0d %h", events, core_edges, word[75:64]);
        end
      end
      events = events + 1;
    end
    repeat (2 * INTERVAL) @(posedge clk_core);
    $display("CHECKED clk_core %0d clk_reg %0d from edge %0d, unknown %0d", core_edges, reg_edges, SETTLE_EDGES,
             unknown_count);
    $display("DONE %0d", events);
    $finish;
  end

endmodule
