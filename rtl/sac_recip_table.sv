// Reciprocal table

module sac_recip_table (
  input  logic [5:0] index,
  output logic [8:0] value
);

  always_comb begin
    case (index)
      6'd0: value = 9'd256;
      6'd1: value = 9'd252;
      6'd2: value = 9'd248;
      6'd3: value = 9'd245;
      6'd4: value = 9'd241;
      6'd5: value = 9'd237;
      6'd6: value = 9'd234;
      6'd7: value = 9'd231;
      6'd8: value = 9'd228;
      6'd9: value = 9'd224;
      6'd10: value = 9'd221;
      6'd11: value = 9'd218;
      6'd12: value = 9'd216;
      6'd13: value = 9'd213;
      6'd14: value = 9'd210;
      6'd15: value = 9'd207;
      6'd16: value = 9'd205;
      6'd17: value = 9'd202;
      6'd18: value = 9'd200;
      6'd19: value = 9'd197;
      6'd20: value = 9'd195;
      6'd21: value = 9'd193;
      6'd22: value = 9'd191;
      6'd23: value = 9'd188;
      6'd24: value = 9'd186;
      6'd25: value = 9'd184;
      6'd26: value = 9'd182;
      6'd27: value = 9'd180;
      6'd28: value = 9'd178;
      6'd29: value = 9'd176;
      6'd30: value = 9'd174;
      6'd31: value = 9'd172;
      6'd32: value = 9'd171;
      6'd33: value = 9'd169;
      6'd34: value = 9'd167;
      6'd35: value = 9'd165;
      6'd36: value = 9'd164;
      6'd37: value = 9'd162;
      6'd38: value = 9'd161;
      6'd39: value = 9'd159;
      6'd40: value = 9'd158;
      6'd41: value = 9'd156;
      6'd42: value = 9'd155;
      6'd43: value = 9'd153;
      6'd44: value = 9'd152;
      6'd45: value = 9'd150;
      6'd46: value = 9'd149;
      6'd47: value = 9'd148;
      6'd48: value = 9'd146;
      6'd49: value = 9'd145;
      6'd50: value = 9'd144;
      6'd51: value = 9'd142;
      6'd52: value = 9'd141;
      6'd53: value = 9'd140;
      6'd54: value = 9'd139;
      6'd55: value = 9'd138;
      6'd56: value = 9'd137;
      6'd57: value = 9'd135;
      6'd58: value = 9'd134;
      6'd59: value = 9'd133;
      6'd60: value = 9'd132;
      6'd61: value = 9'd131;
      6'd62: value = 9'd130;
      6'd63: value = 9'd129;
    endcase
  end

endmodule
