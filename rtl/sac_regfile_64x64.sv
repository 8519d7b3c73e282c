// Wrapper of the 64 by 64 register file

module sac_regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_request,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_request,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_request_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        read_request_q;
  logic [5:0]  read_address_q;
  logic        read_pending_q;
  logic [63:0] read_data_q;
  logic        write_clk;
  logic        read_clk;
  logic [63:0] macro_read_data;

  // Write pin registers
  always_ff @(posedge clk) begin
    write_request_q <= write_request;
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      write_address_q <= write_address;
      write_data_q <= write_data;
    end
  end

  // Read pin registers
  always_ff @(posedge clk) begin
    read_request_q <= read_request;
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_address_q <= read_address;
    end
  end

  // Clock each side only when it is accessed
  sac_clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    (write_request_q),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  sac_clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (read_request_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Write whole words
  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_request_q),
    .ren_in    (read_request_q),
    .waddr_in  (write_address_q),
    .raddr_in  (read_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_read_data)
  );

  // Read register
  always_ff @(posedge clk) begin
    read_pending_q <= read_request_q;
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_data_q <= macro_read_data;
    end
  end

  assign read_data = read_data_q;

endmodule
