// Window weight of one range sample of a 64-sample chirp, indexed by its distance from the chirp edge.
module darter_window_rom_short (
  input      [4:0]  index,
  output reg [15:0] weight
);

  // Entries follow the window formula of the Darter-RSP specification with 64 points.
  always @* begin
    case (index)
      5'd0: weight = 16'd39;
      5'd1: weight = 16'd355;
      5'd2: weight = 16'd982;
      5'd3: weight = 16'd1915;
      5'd4: weight = 16'd3146;
      5'd5: weight = 16'd4662;
      5'd6: weight = 16'd6448;
      5'd7: weight = 16'd8488;
      5'd8: weight = 16'd10762;
      5'd9: weight = 16'd13248;
      5'd10: weight = 16'd15922;
      5'd11: weight = 16'd18758;
      5'd12: weight = 16'd21728;
      5'd13: weight = 16'd24806;
      5'd14: weight = 16'd27960;
      5'd15: weight = 16'd31160;
      5'd16: weight = 16'd34375;
      5'd17: weight = 16'd37575;
      5'd18: weight = 16'd40729;
      5'd19: weight = 16'd43807;
      5'd20: weight = 16'd46777;
      5'd21: weight = 16'd49613;
      5'd22: weight = 16'd52287;
      5'd23: weight = 16'd54773;
      5'd24: weight = 16'd57047;
      5'd25: weight = 16'd59087;
      5'd26: weight = 16'd60873;
      5'd27: weight = 16'd62389;
      5'd28: weight = 16'd63620;
      5'd29: weight = 16'd64553;
      5'd30: weight = 16'd65180;
      5'd31: weight = 16'd65496;
    endcase
  end

endmodule
