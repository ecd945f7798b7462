module twiddle_rom (
  input  logic               clk,
  input  logic [7:0]         n,
  input  logic               inverse,
  output logic signed [15:0] w_re,
  output logic signed [15:0] w_im
);

  logic [7:0]  index_re;
  logic [7:0]  index_im;
  logic        negate_re;
  logic        negate_im;
  logic [14:0] magnitude_re;
  logic [14:0] magnitude_im;

  // only n below 256 occurs, so re is C[n] or -C[256-n] and im is
  // -C[|128-n|], with the sign of im flipped for the inverse transform
  function automatic logic [14:0] quarter_cos(input logic [7:0] index);
    case (index)
      8'd0: quarter_cos = 15'd32767;
      8'd1: quarter_cos = 15'd32765;
      8'd2: quarter_cos = 15'd32757;
      8'd3: quarter_cos = 15'd32745;
      8'd4: quarter_cos = 15'd32728;
      8'd5: quarter_cos = 15'd32705;
      8'd6: quarter_cos = 15'd32678;
      8'd7: quarter_cos = 15'd32646;
      8'd8: quarter_cos = 15'd32609;
      8'd9: quarter_cos = 15'd32567;
      8'd10: quarter_cos = 15'd32521;
      8'd11: quarter_cos = 15'd32469;
      8'd12: quarter_cos = 15'd32412;
      8'd13: quarter_cos = 15'd32351;
      8'd14: quarter_cos = 15'd32285;
      8'd15: quarter_cos = 15'd32213;
      8'd16: quarter_cos = 15'd32137;
      8'd17: quarter_cos = 15'd32057;
      8'd18: quarter_cos = 15'd31971;
      8'd19: quarter_cos = 15'd31880;
      8'd20: quarter_cos = 15'd31785;
      8'd21: quarter_cos = 15'd31685;
      8'd22: quarter_cos = 15'd31580;
      8'd23: quarter_cos = 15'd31470;
      8'd24: quarter_cos = 15'd31356;
      8'd25: quarter_cos = 15'd31237;
      8'd26: quarter_cos = 15'd31113;
      8'd27: quarter_cos = 15'd30985;
      8'd28: quarter_cos = 15'd30852;
      8'd29: quarter_cos = 15'd30714;
      8'd30: quarter_cos = 15'd30571;
      8'd31: quarter_cos = 15'd30424;
      8'd32: quarter_cos = 15'd30273;
      8'd33: quarter_cos = 15'd30117;
      8'd34: quarter_cos = 15'd29956;
      8'd35: quarter_cos = 15'd29791;
      8'd36: quarter_cos = 15'd29621;
      8'd37: quarter_cos = 15'd29447;
      8'd38: quarter_cos = 15'd29268;
      8'd39: quarter_cos = 15'd29085;
      8'd40: quarter_cos = 15'd28898;
      8'd41: quarter_cos = 15'd28706;
      8'd42: quarter_cos = 15'd28510;
      8'd43: quarter_cos = 15'd28310;
      8'd44: quarter_cos = 15'd28105;
      8'd45: quarter_cos = 15'd27896;
      8'd46: quarter_cos = 15'd27683;
      8'd47: quarter_cos = 15'd27466;
      8'd48: quarter_cos = 15'd27245;
      8'd49: quarter_cos = 15'd27019;
      8'd50: quarter_cos = 15'd26790;
      8'd51: quarter_cos = 15'd26556;
      8'd52: quarter_cos = 15'd26319;
      8'd53: quarter_cos = 15'd26077;
      8'd54: quarter_cos = 15'd25832;
      8'd55: quarter_cos = 15'd25582;
      8'd56: quarter_cos = 15'd25329;
      8'd57: quarter_cos = 15'd25072;
      8'd58: quarter_cos = 15'd24811;
      8'd59: quarter_cos = 15'd24547;
      8'd60: quarter_cos = 15'd24279;
      8'd61: quarter_cos = 15'd24007;
      8'd62: quarter_cos = 15'd23731;
      8'd63: quarter_cos = 15'd23452;
      8'd64: quarter_cos = 15'd23170;
      8'd65: quarter_cos = 15'd22884;
      8'd66: quarter_cos = 15'd22594;
      8'd67: quarter_cos = 15'd22301;
      8'd68: quarter_cos = 15'd22005;
      8'd69: quarter_cos = 15'd21705;
      8'd70: quarter_cos = 15'd21403;
      8'd71: quarter_cos = 15'd21096;
      8'd72: quarter_cos = 15'd20787;
      8'd73: quarter_cos = 15'd20475;
      8'd74: quarter_cos = 15'd20159;
      8'd75: quarter_cos = 15'd19841;
      8'd76: quarter_cos = 15'd19519;
      8'd77: quarter_cos = 15'd19195;
      8'd78: quarter_cos = 15'd18868;
      8'd79: quarter_cos = 15'd18537;
      8'd80: quarter_cos = 15'd18204;
      8'd81: quarter_cos = 15'd17869;
      8'd82: quarter_cos = 15'd17530;
      8'd83: quarter_cos = 15'd17189;
      8'd84: quarter_cos = 15'd16846;
      8'd85: quarter_cos = 15'd16499;
      8'd86: quarter_cos = 15'd16151;
      8'd87: quarter_cos = 15'd15800;
      8'd88: quarter_cos = 15'd15446;
      8'd89: quarter_cos = 15'd15090;
      8'd90: quarter_cos = 15'd14732;
      8'd91: quarter_cos = 15'd14372;
      8'd92: quarter_cos = 15'd14010;
      8'd93: quarter_cos = 15'd13645;
      8'd94: quarter_cos = 15'd13279;
      8'd95: quarter_cos = 15'd12910;
      8'd96: quarter_cos = 15'd12539;
      8'd97: quarter_cos = 15'd12167;
      8'd98: quarter_cos = 15'd11793;
      8'd99: quarter_cos = 15'd11417;
      8'd100: quarter_cos = 15'd11039;
      8'd101: quarter_cos = 15'd10659;
      8'd102: quarter_cos = 15'd10278;
      8'd103: quarter_cos = 15'd9896;
      8'd104: quarter_cos = 15'd9512;
      8'd105: quarter_cos = 15'd9126;
      8'd106: quarter_cos = 15'd8739;
      8'd107: quarter_cos = 15'd8351;
      8'd108: quarter_cos = 15'd7962;
      8'd109: quarter_cos = 15'd7571;
      8'd110: quarter_cos = 15'd7179;
      8'd111: quarter_cos = 15'd6786;
      8'd112: quarter_cos = 15'd6393;
      8'd113: quarter_cos = 15'd5998;
      8'd114: quarter_cos = 15'd5602;
      8'd115: quarter_cos = 15'd5205;
      8'd116: quarter_cos = 15'd4808;
      8'd117: quarter_cos = 15'd4410;
      8'd118: quarter_cos = 15'd4011;
      8'd119: quarter_cos = 15'd3612;
      8'd120: quarter_cos = 15'd3212;
      8'd121: quarter_cos = 15'd2811;
      8'd122: quarter_cos = 15'd2410;
      8'd123: quarter_cos = 15'd2009;
      8'd124: quarter_cos = 15'd1608;
      8'd125: quarter_cos = 15'd1206;
      8'd126: quarter_cos = 15'd804;
      8'd127: quarter_cos = 15'd402;
      8'd128: quarter_cos = 15'd0;
      default: quarter_cos = 15'd0;
    endcase
  endfunction

  // fold onto the first quarter
  always_ff @(posedge clk) begin
    index_re <= n[7] ? 8'd0 - n : n;
    index_im <= n[7] ? {1'b0, n[6:0]} : 8'd128 - n;
    negate_re <= n[7] && n[6:0] != 7'd0;
    negate_im <= !inverse;
  end

  // table and sign
  assign magnitude_re = quarter_cos(index_re);
  assign magnitude_im = quarter_cos(index_im);

  always_ff @(posedge clk) begin
    w_re <= negate_re ? -$signed({1'b0, magnitude_re}) : $signed({1'b0, magnitude_re});
    w_im <= negate_im ? -$signed({1'b0, magnitude_im}) : $signed({1'b0, magnitude_im});
  end

endmodule
