// Wrapper of the 64 by 256 memory

module sac_ram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         request_q;
  logic         write_q;
  logic [5:0]   address_q;
  logic [255:0] write_data_q;
  logic         read_pending_q;
  logic [255:0] read_data_q;
  logic         macro_clk;
  logic [255:0] macro_read_data;

  // Pin registers
  always_ff @(posedge clk) begin
    request_q <= request;
    write_q <= write;
  end

  always_ff @(posedge clk) begin
    if (request) begin
      address_q <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (request && write) begin
      write_data_q <= write_data;
    end
  end

  // Clock the macro only when it is accessed
  sac_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (request_q),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (macro_clk),
    .ce_in   (request_q)
  );

  // Read register
  always_ff @(posedge clk) begin
    read_pending_q <= request_q & ~write_q;
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_data_q <= macro_read_data;
    end
  end

  assign read_data = read_data_q;

endmodule
