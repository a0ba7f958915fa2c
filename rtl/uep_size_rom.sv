module uep_size_rom (
  input  logic [5:0] index,
  output logic [8:0] size
);

  // subchannel size in CUs of each UEP row (EN 300 401, clause 11.3.1)
  always_comb begin
    case (index)
      6'd0: size = 9'd16;
      6'd1: size = 9'd21;
      6'd2: size = 9'd24;
      6'd3: size = 9'd29;
      6'd4: size = 9'd35;
      6'd5: size = 9'd24;
      6'd6: size = 9'd29;
      6'd7: size = 9'd35;
      6'd8: size = 9'd42;
      6'd9: size = 9'd52;
      6'd10: size = 9'd29;
      6'd11: size = 9'd35;
      6'd12: size = 9'd42;
      6'd13: size = 9'd52;
      6'd14: size = 9'd32;
      6'd15: size = 9'd42;
      6'd16: size = 9'd48;
      6'd17: size = 9'd58;
      6'd18: size = 9'd70;
      6'd19: size = 9'd40;
      6'd20: size = 9'd52;
      6'd21: size = 9'd58;
      6'd22: size = 9'd70;
      6'd23: size = 9'd84;
      6'd24: size = 9'd48;
      6'd25: size = 9'd58;
      6'd26: size = 9'd70;
      6'd27: size = 9'd84;
      6'd28: size = 9'd104;
      6'd29: size = 9'd58;
      6'd30: size = 9'd70;
      6'd31: size = 9'd84;
      6'd32: size = 9'd104;
      6'd33: size = 9'd64;
      6'd34: size = 9'd84;
      6'd35: size = 9'd96;
      6'd36: size = 9'd116;
      6'd37: size = 9'd140;
      6'd38: size = 9'd80;
      6'd39: size = 9'd104;
      6'd40: size = 9'd116;
      6'd41: size = 9'd140;
      6'd42: size = 9'd168;
      6'd43: size = 9'd96;
      6'd44: size = 9'd116;
      6'd45: size = 9'd140;
      6'd46: size = 9'd168;
      6'd47: size = 9'd208;
      6'd48: size = 9'd116;
      6'd49: size = 9'd140;
      6'd50: size = 9'd168;
      6'd51: size = 9'd208;
      6'd52: size = 9'd232;
      6'd53: size = 9'd128;
      6'd54: size = 9'd168;
      6'd55: size = 9'd192;
      6'd56: size = 9'd232;
      6'd57: size = 9'd280;
      6'd58: size = 9'd160;
      6'd59: size = 9'd208;
      6'd60: size = 9'd280;
      6'd61: size = 9'd192;
      6'd62: size = 9'd280;
      6'd63: size = 9'd416;
    endcase
  end

endmodule
