// ============================================================================
// twiddle_rom.sv  Twiddle constants of the 64-point transform
// ============================================================================

module twiddle_rom (
  input  logic [5:0]  exponent,
  output logic [14:0] cosine,
  output logic        cosine_negative,
  output logic [14:0] sine,
  output logic        sine_negative
);

  // Entry e holds the magnitudes and signs of 16384 cos(2 pi e/64) and
  // -16384 sin(2 pi e/64), each rounded half up
  assign cosine_negative = (exponent > 6'd16) && (exponent < 6'd48);
  assign sine_negative = (exponent > 6'd0) && (exponent < 6'd32);

  always_comb begin
    case (exponent)
      6'd0 : cosine = 15'd16384;
      6'd1 : cosine = 15'd16305;
      6'd2 : cosine = 15'd16069;
      6'd3 : cosine = 15'd15679;
      6'd4 : cosine = 15'd15137;
      6'd5 : cosine = 15'd14449;
      6'd6 : cosine = 15'd13623;
      6'd7 : cosine = 15'd12665;
      6'd8 : cosine = 15'd11585;
      6'd9 : cosine = 15'd10394;
      6'd10: cosine = 15'd9102;
      6'd11: cosine = 15'd7723;
      6'd12: cosine = 15'd6270;
      6'd13: cosine = 15'd4756;
      6'd14: cosine = 15'd3196;
      6'd15: cosine = 15'd1606;
      6'd16: cosine = 15'd0;
      6'd17: cosine = 15'd1606;
      6'd18: cosine = 15'd3196;
      6'd19: cosine = 15'd4756;
      6'd20: cosine = 15'd6270;
      6'd21: cosine = 15'd7723;
      6'd22: cosine = 15'd9102;
      6'd23: cosine = 15'd10394;
      6'd24: cosine = 15'd11585;
      6'd25: cosine = 15'd12665;
      6'd26: cosine = 15'd13623;
      6'd27: cosine = 15'd14449;
      6'd28: cosine = 15'd15137;
      6'd29: cosine = 15'd15679;
      6'd30: cosine = 15'd16069;
      6'd31: cosine = 15'd16305;
      6'd32: cosine = 15'd16384;
      6'd33: cosine = 15'd16305;
      6'd34: cosine = 15'd16069;
      6'd35: cosine = 15'd15679;
      6'd36: cosine = 15'd15137;
      6'd37: cosine = 15'd14449;
      6'd38: cosine = 15'd13623;
      6'd39: cosine = 15'd12665;
      6'd40: cosine = 15'd11585;
      6'd41: cosine = 15'd10394;
      6'd42: cosine = 15'd9102;
      6'd43: cosine = 15'd7723;
      6'd44: cosine = 15'd6270;
      6'd45: cosine = 15'd4756;
      6'd46: cosine = 15'd3196;
      6'd47: cosine = 15'd1606;
      6'd48: cosine = 15'd0;
      6'd49: cosine = 15'd1606;
      6'd50: cosine = 15'd3196;
      6'd51: cosine = 15'd4756;
      6'd52: cosine = 15'd6270;
      6'd53: cosine = 15'd7723;
      6'd54: cosine = 15'd9102;
      6'd55: cosine = 15'd10394;
      6'd56: cosine = 15'd11585;
      6'd57: cosine = 15'd12665;
      6'd58: cosine = 15'd13623;
      6'd59: cosine = 15'd14449;
      6'd60: cosine = 15'd15137;
      6'd61: cosine = 15'd15679;
      6'd62: cosine = 15'd16069;
      6'd63: cosine = 15'd16305;
    endcase
  end

  always_comb begin
    case (exponent)
      6'd0 : sine = 15'd0;
      6'd1 : sine = 15'd1606;
      6'd2 : sine = 15'd3196;
      6'd3 : sine = 15'd4756;
      6'd4 : sine = 15'd6270;
      6'd5 : sine = 15'd7723;
      6'd6 : sine = 15'd9102;
      6'd7 : sine = 15'd10394;
      6'd8 : sine = 15'd11585;
      6'd9 : sine = 15'd12665;
      6'd10: sine = 15'd13623;
      6'd11: sine = 15'd14449;
      6'd12: sine = 15'd15137;
      6'd13: sine = 15'd15679;
      6'd14: sine = 15'd16069;
      6'd15: sine = 15'd16305;
      6'd16: sine = 15'd16384;
      6'd17: sine = 15'd16305;
      6'd18: sine = 15'd16069;
      6'd19: sine = 15'd15679;
      6'd20: sine = 15'd15137;
      6'd21: sine = 15'd14449;
      6'd22: sine = 15'd13623;
      6'd23: sine = 15'd12665;
      6'd24: sine = 15'd11585;
      6'd25: sine = 15'd10394;
      6'd26: sine = 15'd9102;
      6'd27: sine = 15'd7723;
      6'd28: sine = 15'd6270;
      6'd29: sine = 15'd4756;
      6'd30: sine = 15'd3196;
      6'd31: sine = 15'd1606;
      6'd32: sine = 15'd0;
      6'd33: sine = 15'd1606;
      6'd34: sine = 15'd3196;
      6'd35: sine = 15'd4756;
      6'd36: sine = 15'd6270;
      6'd37: sine = 15'd7723;
      6'd38: sine = 15'd9102;
      6'd39: sine = 15'd10394;
      6'd40: sine = 15'd11585;
      6'd41: sine = 15'd12665;
      6'd42: sine = 15'd13623;
      6'd43: sine = 15'd14449;
      6'd44: sine = 15'd15137;
      6'd45: sine = 15'd15679;
      6'd46: sine = 15'd16069;
      6'd47: sine = 15'd16305;
      6'd48: sine = 15'd16384;
      6'd49: sine = 15'd16305;
      6'd50: sine = 15'd16069;
      6'd51: sine = 15'd15679;
      6'd52: sine = 15'd15137;
      6'd53: sine = 15'd14449;
      6'd54: sine = 15'd13623;
      6'd55: sine = 15'd12665;
      6'd56: sine = 15'd11585;
      6'd57: sine = 15'd10394;
      6'd58: sine = 15'd9102;
      6'd59: sine = 15'd7723;
      6'd60: sine = 15'd6270;
      6'd61: sine = 15'd4756;
      6'd62: sine = 15'd3196;
      6'd63: sine = 15'd1606;
    endcase
  end

endmodule
