// Twiddle factor ROM of the 128-point FFT, first half of the circle.
module darter_twiddle_rom (
  input      [5:0]  index,
  output reg [31:0] weight  // {imaginary, real}
);

  // Entries follow the formula in the Darter-RSP specification, section Twiddle ROM.
  always @* begin
    case (index)
      6'd0: weight = {16'h0000, 16'h7FFF};
      6'd1: weight = {16'hF9B8, 16'h7FD8};
      6'd2: weight = {16'hF374, 16'h7F61};
      6'd3: weight = {16'hED38, 16'h7E9C};
      6'd4: weight = {16'hE707, 16'h7D89};
      6'd5: weight = {16'hE0E6, 16'h7C29};
      6'd6: weight = {16'hDAD8, 16'h7A7C};
      6'd7: weight = {16'hD4E1, 16'h7884};
      6'd8: weight = {16'hCF05, 16'h7641};
      6'd9: weight = {16'hC946, 16'h73B5};
      6'd10: weight = {16'hC3AA, 16'h70E2};
      6'd11: weight = {16'hBE32, 16'h6DC9};
      6'd12: weight = {16'hB8E4, 16'h6A6D};
      6'd13: weight = {16'hB3C1, 16'h66CF};
      6'd14: weight = {16'hAECD, 16'h62F1};
      6'd15: weight = {16'hAA0B, 16'h5ED7};
      6'd16: weight = {16'hA57E, 16'h5A82};
      6'd17: weight = {16'hA129, 16'h55F5};
      6'd18: weight = {16'h9D0F, 16'h5133};
      6'd19: weight = {16'h9931, 16'h4C3F};
      6'd20: weight = {16'h9593, 16'h471C};
      6'd21: weight = {16'h9237, 16'h41CE};
      6'd22: weight = {16'h8F1E, 16'h3C56};
      6'd23: weight = {16'h8C4B, 16'h36BA};
      6'd24: weight = {16'h89BF, 16'h30FB};
      6'd25: weight = {16'h877C, 16'h2B1F};
      6'd26: weight = {16'h8584, 16'h2528};
      6'd27: weight = {16'h83D7, 16'h1F1A};
      6'd28: weight = {16'h8277, 16'h18F9};
      6'd29: weight = {16'h8164, 16'h12C8};
      6'd30: weight = {16'h809F, 16'h0C8C};
      6'd31: weight = {16'h8028, 16'h0648};
      6'd32: weight = {16'h8001, 16'h0000};
      6'd33: weight = {16'h8028, 16'hF9B8};
      6'd34: weight = {16'h809F, 16'hF374};
      6'd35: weight = {16'h8164, 16'hED38};
      6'd36: weight = {16'h8277, 16'hE707};
      6'd37: weight = {16'h83D7, 16'hE0E6};
      6'd38: weight = {16'h8584, 16'hDAD8};
      6'd39: weight = {16'h877C, 16'hD4E1};
      6'd40: weight = {16'h89BF, 16'hCF05};
      6'd41: weight = {16'h8C4B, 16'hC946};
      6'd42: weight = {16'h8F1E, 16'hC3AA};
      6'd43: weight = {16'h9237, 16'hBE32};
      6'd44: weight = {16'h9593, 16'hB8E4};
      6'd45: weight = {16'h9931, 16'hB3C1};
      6'd46: weight = {16'h9D0F, 16'hAECD};
      6'd47: weight = {16'hA129, 16'hAA0B};
      6'd48: weight = {16'hA57E, 16'hA57E};
      6'd49: weight = {16'hAA0B, 16'hA129};
      6'd50: weight = {16'hAECD, 16'h9D0F};
      6'd51: weight = {16'hB3C1, 16'h9931};
      6'd52: weight = {16'hB8E4, 16'h9593};
      6'd53: weight = {16'hBE32, 16'h9237};
      6'd54: weight = {16'hC3AA, 16'h8F1E};
      6'd55: weight = {16'hC946, 16'h8C4B};
      6'd56: weight = {16'hCF05, 16'h89BF};
      6'd57: weight = {16'hD4E1, 16'h877C};
      6'd58: weight = {16'hDAD8, 16'h8584};
      6'd59: weight = {16'hE0E6, 16'h83D7};
      6'd60: weight = {16'hE707, 16'h8277};
      6'd61: weight = {16'hED38, 16'h8164};
      6'd62: weight = {16'hF374, 16'h809F};
      6'd63: weight = {16'hF9B8, 16'h8028};
    endcase
  end

endmodule
