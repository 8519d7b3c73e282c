// Exponent table

module sac_exp_table (
  input  logic [5:0] index,
  output logic [7:0] value
);

  always_comb begin
    case (index)
      6'd0: value = 8'd255;
      6'd1: value = 8'd234;
      6'd2: value = 8'd214;
      6'd3: value = 8'd197;
      6'd4: value = 8'd180;
      6'd5: value = 8'd165;
      6'd6: value = 8'd152;
      6'd7: value = 8'd139;
      6'd8: value = 8'd128;
      6'd9: value = 8'd117;
      6'd10: value = 8'd107;
      6'd11: value = 8'd98;
      6'd12: value = 8'd90;
      6'd13: value = 8'd83;
      6'd14: value = 8'd76;
      6'd15: value = 8'd70;
      6'd16: value = 8'd64;
      6'd17: value = 8'd58;
      6'd18: value = 8'd54;
      6'd19: value = 8'd49;
      6'd20: value = 8'd45;
      6'd21: value = 8'd41;
      6'd22: value = 8'd38;
      6'd23: value = 8'd35;
      6'd24: value = 8'd32;
      6'd25: value = 8'd29;
      6'd26: value = 8'd27;
      6'd27: value = 8'd25;
      6'd28: value = 8'd23;
      6'd29: value = 8'd21;
      6'd30: value = 8'd19;
      6'd31: value = 8'd17;
      6'd32: value = 8'd16;
      6'd33: value = 8'd15;
      6'd34: value = 8'd13;
      6'd35: value = 8'd12;
      6'd36: value = 8'd11;
      6'd37: value = 8'd10;
      6'd38: value = 8'd9;
      6'd39: value = 8'd9;
      6'd40: value = 8'd8;
      6'd41: value = 8'd7;
      6'd42: value = 8'd7;
      6'd43: value = 8'd6;
      6'd44: value = 8'd6;
      6'd45: value = 8'd5;
      6'd46: value = 8'd5;
      6'd47: value = 8'd4;
      6'd48: value = 8'd4;
      6'd49: value = 8'd4;
      6'd50: value = 8'd3;
      6'd51: value = 8'd3;
      6'd52: value = 8'd3;
      6'd53: value = 8'd3;
      6'd54: value = 8'd2;
      6'd55: value = 8'd2;
      6'd56: value = 8'd2;
      6'd57: value = 8'd2;
      6'd58: value = 8'd2;
      6'd59: value = 8'd2;
      6'd60: value = 8'd1;
      6'd61: value = 8'd1;
      6'd62: value = 8'd1;
      6'd63: value = 8'd1;
    endcase
  end

endmodule
