// Register port, register side

module sac_regport (
  input  logic        clk_reg,
  input  logic        reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic        acknowledge_sync;
  logic        take;
  logic        request_q;
  logic        request_write_q;
  logic [15:0] request_address_q;
  logic [31:0] request_data_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;

  sac_sync u_ack_sync (
    .clk      (clk_reg),
    .reset    (reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Take a request only once the previous acknowledge has fallen, so that a
  // new request never takes an old acknowledge.
  assign take = reg_req & ~request_q & ~reg_ack_q & ~acknowledge_sync;

  // Hold the request fields
  always_ff @(posedge clk_reg) begin
    if (take) begin
      request_write_q <= reg_we;
      request_address_q <= reg_addr;
      request_data_q <= reg_wdata;
    end
  end

  // Run the handshake
  always_ff @(posedge clk_reg) begin
    if (reset) begin
      request_q <= 1'b0;
      reg_ack_q <= 1'b0;
      reg_rdata_q <= '0;
    end else if (take) begin
      request_q <= 1'b1;
    end else if (request_q && !reg_ack_q && acknowledge_sync) begin
      reg_ack_q <= 1'b1;
      reg_rdata_q <= request_write_q ? '0 : read_data;
    end else if (reg_ack_q && !reg_req) begin
      request_q <= 1'b0;
      reg_ack_q <= 1'b0;
      reg_rdata_q <= '0;
    end
  end

  assign request = request_q;
  assign request_write = request_write_q;
  assign request_address = request_address_q;
  assign request_data = request_data_q;
  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

endmodule
