// Reciprocal square root table

module sac_rsqrt_table (
  input  logic [5:0] index,
  output logic [7:0] value
);

  always_comb begin
    case (index)
      6'd0: value = 8'd128;
      6'd1: value = 8'd126;
      6'd2: value = 8'd124;
      6'd3: value = 8'd122;
      6'd4: value = 8'd121;
      6'd5: value = 8'd119;
      6'd6: value = 8'd117;
      6'd7: value = 8'd116;
      6'd8: value = 8'd114;
      6'd9: value = 8'd113;
      6'd10: value = 8'd112;
      6'd11: value = 8'd110;
      6'd12: value = 8'd109;
      6'd13: value = 8'd108;
      6'd14: value = 8'd107;
      6'd15: value = 8'd106;
      6'd16: value = 8'd105;
      6'd17: value = 8'd103;
      6'd18: value = 8'd102;
      6'd19: value = 8'd101;
      6'd20: value = 8'd100;
      6'd21: value = 8'd99;
      6'd22: value = 8'd99;
      6'd23: value = 8'd98;
      6'd24: value = 8'd97;
      6'd25: value = 8'd96;
      6'd26: value = 8'd95;
      6'd27: value = 8'd94;
      6'd28: value = 8'd93;
      6'd29: value = 8'd93;
      6'd30: value = 8'd92;
      6'd31: value = 8'd91;
      6'd32: value = 8'd91;
      6'd33: value = 8'd89;
      6'd34: value = 8'd88;
      6'd35: value = 8'd87;
      6'd36: value = 8'd85;
      6'd37: value = 8'd84;
      6'd38: value = 8'd83;
      6'd39: value = 8'd82;
      6'd40: value = 8'd81;
      6'd41: value = 8'd80;
      6'd42: value = 8'd79;
      6'd43: value = 8'd78;
      6'd44: value = 8'd77;
      6'd45: value = 8'd76;
      6'd46: value = 8'd75;
      6'd47: value = 8'd75;
      6'd48: value = 8'd74;
      6'd49: value = 8'd73;
      6'd50: value = 8'd72;
      6'd51: value = 8'd72;
      6'd52: value = 8'd71;
      6'd53: value = 8'd70;
      6'd54: value = 8'd70;
      6'd55: value = 8'd69;
      6'd56: value = 8'd68;
      6'd57: value = 8'd68;
      6'd58: value = 8'd67;
      6'd59: value = 8'd67;
      6'd60: value = 8'd66;
      6'd61: value = 8'd66;
      6'd62: value = 8'd65;
      6'd63: value = 8'd65;
    endcase
  end

endmodule
