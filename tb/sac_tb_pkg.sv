// Register map of the sac bench
package sac_tb_pkg;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int LATENCY = 299;
  localparam int INTERVAL = 280;
  localparam int ACK_RISE_LIMIT = 24;
  localparam int ACK_FALL_LIMIT = 4;
  localparam int ACK_TIMEOUT = 400;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_EVENTS = 16'h0003;
  localparam logic [15:0] ADDR_REFUSED = 16'h0004;
  localparam logic [15:0] ADDR_MALFORMED = 16'h0005;
  localparam logic [15:0] ADDR_STRAY = 16'h0006;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0010;
  localparam logic [15:0] ADDR_SHIFT = 16'h0020;
  localparam logic [15:0] ADDR_GAMMA = 16'h0030;
  localparam logic [15:0] ADDR_BETA = 16'h0038;
  localparam logic [15:0] ADDR_BIAS1 = 16'h0040;
  localparam logic [15:0] ADDR_BIAS2 = 16'h0050;
  localparam logic [15:0] ADDR_WEIGHT = 16'h1000;
  localparam logic [15:0] ADDR_DENSE = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h5AC0_0120;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h1;
  localparam logic [31:0] STATUS_REG_RESET = 32'h2;

  function automatic bit is_weight(input logic [15:0] address);
    return address >= 16'h1000 && address <= 16'h11FF;
  endfunction

  function automatic bit is_dense(input logic [15:0] address);
    return address >= 16'h2000 && address <= 16'h20FF;
  endfunction

  function automatic bit is_counter(input logic [15:0] address);
    return address >= ADDR_EVENTS && address <= ADDR_STRAY;
  endfunction

  // Read/write configuration registers, CONTROL included
  function automatic bit is_config(input logic [15:0] address);
    return address == ADDR_CONTROL
        || (address >= 16'h0010 && address <= 16'h0013)
        || (address >= 16'h0020 && address <= 16'h0028)
        || (address >= 16'h0030 && address <= 16'h0050);
  endfunction

  function automatic bit is_mapped(input logic [15:0] address);
    return address <= ADDR_STRAY || is_config(address) || is_weight(address) || is_dense(address);
  endfunction

  function automatic logic [31:0] field_mask(input logic [15:0] address);
    if (address == ADDR_ID) return 32'hFFFF_FFFF;
    if (address == ADDR_CONTROL) return 32'h1;
    if (address == ADDR_STATUS) return 32'h3;
    if (is_counter(address)) return 32'hFFFF;
    if (address >= 16'h0010 && address <= 16'h0013) return 32'hFFFF;
    if (address >= 16'h0020 && address <= 16'h0028) return 32'hF;
    if (address >= 16'h0030 && address <= 16'h003F) return 32'hFF;
    if (address >= 16'h0040 && address <= 16'h0050) return 32'hFFFF;
    if (is_weight(address) || is_dense(address)) return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(input logic [15:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CONTROL: return 32'h1;
      ADDR_STATUS: return STATUS_REG_RESET;
      16'h0010, 16'h0011, 16'h0012, 16'h0013: return 32'hFFFF;
      16'h0020, 16'h0021, 16'h0022, 16'h0023, 16'h0024, 16'h0027: return 32'h7;
      16'h0025: return 32'h6;
      16'h0026: return 32'h2;
      default: return (address >= 16'h0030 && address <= 16'h0037) ? 32'h40 : 32'h0;
    endcase
  endfunction

  function automatic string register_name(input logic [15:0] address);
    string names [0:8];
    names = '{"SHIFT_Q", "SHIFT_K", "SHIFT_V", "SHIFT_QK", "SHIFT_AV", "SHIFT_LN", "SHIFT_POOL", "SHIFT_D1", "SHIFT_D2"};
    case (address)
      ADDR_ID: return "ID";
      ADDR_CONTROL: return "CONTROL";
      ADDR_STATUS: return "STATUS";
      ADDR_EVENTS: return "EVENTS";
      ADDR_REFUSED: return "REFUSED";
      ADDR_MALFORMED: return "MALFORMED";
      ADDR_STRAY: return "STRAY";
      ADDR_BIAS2: return "BIAS2";
      default: ;
    endcase
    if (address >= 16'h0010 && address <= 16'h0013) return $sformatf("THRESHOLD[%0d]", address - 16'h0010);
    if (address >= 16'h0020 && address <= 16'h0028) return names[address - 16'h0020];
    if (address >= 16'h0030 && address <= 16'h0037) return $sformatf("GAMMA[%0d]", address - 16'h0030);
    if (address >= 16'h0038 && address <= 16'h003F) return $sformatf("BETA[%0d]", address - 16'h0038);
    if (address >= 16'h0040 && address <= 16'h004F) return $sformatf("BIAS1[%0d]", address - 16'h0040);
    if (is_weight(address)) return $sformatf("weight word %0d part %0d", address[8:3], address[2:0]);
    if (is_dense(address)) return $sformatf("dense word %0d", address[7:0]);
    return $sformatf("unmapped 0x%04h", address);
  endfunction

  // Address-unique pattern for memory sweeps
  function automatic logic [31:0] sweep_data(input logic [15:0] address, input logic [31:0] salt);
    return {address ^ 16'hC35A, ~address} ^ salt;
  endfunction
endpackage
