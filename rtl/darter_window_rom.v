// Window weight of one range sample, indexed by its distance from the chirp edge.
module darter_window_rom (
  input      [5:0]  index,
  output reg [15:0] weight
);

  // Entries follow the formula in the Darter-RSP specification, section Window ROM.
  always @* begin
    case (index)
      6'd0: weight = 16'd10;
      6'd1: weight = 16'd89;
      6'd2: weight = 16'd246;
      6'd3: weight = 16'd482;
      6'd4: weight = 16'd796;
      6'd5: weight = 16'd1187;
      6'd6: weight = 16'd1654;
      6'd7: weight = 16'd2196;
      6'd8: weight = 16'd2811;
      6'd9: weight = 16'd3499;
      6'd10: weight = 16'd4257;
      6'd11: weight = 16'd5084;
      6'd12: weight = 16'd5977;
      6'd13: weight = 16'd6935;
      6'd14: weight = 16'd7956;
      6'd15: weight = 16'd9036;
      6'd16: weight = 16'd10173;
      6'd17: weight = 16'd11365;
      6'd18: weight = 16'd12608;
      6'd19: weight = 16'd13900;
      6'd20: weight = 16'd15237;
      6'd21: weight = 16'd16616;
      6'd22: weight = 16'd18035;
      6'd23: weight = 16'd19489;
      6'd24: weight = 16'd20975;
      6'd25: weight = 16'd22489;
      6'd26: weight = 16'd24028;
      6'd27: weight = 16'd25588;
      6'd28: weight = 16'd27166;
      6'd29: weight = 16'd28756;
      6'd30: weight = 16'd30357;
      6'd31: weight = 16'd31963;
      6'd32: weight = 16'd33572;
      6'd33: weight = 16'd35178;
      6'd34: weight = 16'd36779;
      6'd35: weight = 16'd38369;
      6'd36: weight = 16'd39947;
      6'd37: weight = 16'd41507;
      6'd38: weight = 16'd43046;
      6'd39: weight = 16'd44560;
      6'd40: weight = 16'd46046;
      6'd41: weight = 16'd47500;
      6'd42: weight = 16'd48919;
      6'd43: weight = 16'd50298;
      6'd44: weight = 16'd51635;
      6'd45: weight = 16'd52927;
      6'd46: weight = 16'd54170;
      6'd47: weight = 16'd55362;
      6'd48: weight = 16'd56499;
      6'd49: weight = 16'd57579;
      6'd50: weight = 16'd58600;
      6'd51: weight = 16'd59558;
      6'd52: weight = 16'd60451;
      6'd53: weight = 16'd61278;
      6'd54: weight = 16'd62036;
      6'd55: weight = 16'd62724;
      6'd56: weight = 16'd63339;
      6'd57: weight = 16'd63881;
      6'd58: weight = 16'd64348;
      6'd59: weight = 16'd64739;
      6'd60: weight = 16'd65053;
      6'd61: weight = 16'd65289;
      6'd62: weight = 16'd65446;
      6'd63: weight = 16'd65525;
    endcase
  end

endmodule
