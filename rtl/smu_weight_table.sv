module smu_weight_table (
  input  logic [23:0] exponent,
  output logic [14:0] weight
);

  logic [17:0] shift;
  logic [5:0]  fraction;
  logic [14:0] base;

  assign shift = exponent[23:6];
  assign fraction = exponent[5:0];

  // table from python3: [math.floor(16384 * 2 ** (-f / 64)) for f in range(64)]
  always_comb begin
    case (fraction)
      6'd0: base = 15'd16384;
      6'd1: base = 15'd16207;
      6'd2: base = 15'd16032;
      6'd3: base = 15'd15860;
      6'd4: base = 15'd15689;
      6'd5: base = 15'd15520;
      6'd6: base = 15'd15353;
      6'd7: base = 15'd15187;
      6'd8: base = 15'd15024;
      6'd9: base = 15'd14862;
      6'd10: base = 15'd14702;
      6'd11: base = 15'd14543;
      6'd12: base = 15'd14387;
      6'd13: base = 15'd14232;
      6'd14: base = 15'd14078;
      6'd15: base = 15'd13927;
      6'd16: base = 15'd13777;
      6'd17: base = 15'd13628;
      6'd18: base = 15'd13482;
      6'd19: base = 15'd13336;
      6'd20: base = 15'd13193;
      6'd21: base = 15'd13051;
      6'd22: base = 15'd12910;
      6'd23: base = 15'd12771;
      6'd24: base = 15'd12633;
      6'd25: base = 15'd12497;
      6'd26: base = 15'd12363;
      6'd27: base = 15'd12229;
      6'd28: base = 15'd12098;
      6'd29: base = 15'd11967;
      6'd30: base = 15'd11838;
      6'd31: base = 15'd11711;
      6'd32: base = 15'd11585;
      6'd33: base = 15'd11460;
      6'd34: base = 15'd11336;
      6'd35: base = 15'd11214;
      6'd36: base = 15'd11094;
      6'd37: base = 15'd10974;
      6'd38: base = 15'd10856;
      6'd39: base = 15'd10739;
      6'd40: base = 15'd10623;
      6'd41: base = 15'd10509;
      6'd42: base = 15'd10396;
      6'd43: base = 15'd10284;
      6'd44: base = 15'd10173;
      6'd45: base = 15'd10063;
      6'd46: base = 15'd9955;
      6'd47: base = 15'd9848;
      6'd48: base = 15'd9741;
      6'd49: base = 15'd9637;
      6'd50: base = 15'd9533;
      6'd51: base = 15'd9430;
      6'd52: base = 15'd9328;
      6'd53: base = 15'd9228;
      6'd54: base = 15'd9129;
      6'd55: base = 15'd9030;
      6'd56: base = 15'd8933;
      6'd57: base = 15'd8837;
      6'd58: base = 15'd8742;
      6'd59: base = 15'd8647;
      6'd60: base = 15'd8554;
      6'd61: base = 15'd8462;
      6'd62: base = 15'd8371;
      6'd63: base = 15'd8281;
    endcase
  end

  assign weight = (shift >= 18'd15) ? 15'd0 : base >> shift[3:0];

endmodule
