// Layer mask and add
module asp_layer_mix (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        move,
  input  logic        live,
  input  logic [31:0] field_sample,
  input  logic [15:0] layer_pixel,
  output logic [31:0] in_data
);

  logic               mix_clk;
  logic [6:0]         phase;
  logic [31:0]        field_one;
  logic [7:0]         amplitude_one;
  logic signed [7:0]  cosine_one;
  logic signed [7:0]  sine_one;
  logic signed [16:0] sum_i_two;
  logic signed [16:0] sum_q_two;

  // Return floor(127 * cos(2 * pi * h / 128) + 0.5)
  // The whole wave is tabulated, which keeps the lookup shallow.
  function automatic logic signed [7:0] cosine7(input logic [6:0] h);
    case (h)
      7'd0: return 8'sd127;
      7'd1: return 8'sd127;
      7'd2: return 8'sd126;
      7'd3: return 8'sd126;
      7'd4: return 8'sd125;
      7'd5: return 8'sd123;
      7'd6: return 8'sd122;
      7'd7: return 8'sd120;
      7'd8: return 8'sd117;
      7'd9: return 8'sd115;
      7'd10: return 8'sd112;
      7'd11: return 8'sd109;
      7'd12: return 8'sd106;
      7'd13: return 8'sd102;
      7'd14: return 8'sd98;
      7'd15: return 8'sd94;
      7'd16: return 8'sd90;
      7'd17: return 8'sd85;
      7'd18: return 8'sd81;
      7'd19: return 8'sd76;
      7'd20: return 8'sd71;
      7'd21: return 8'sd65;
      7'd22: return 8'sd60;
      7'd23: return 8'sd54;
      7'd24: return 8'sd49;
      7'd25: return 8'sd43;
      7'd26: return 8'sd37;
      7'd27: return 8'sd31;
      7'd28: return 8'sd25;
      7'd29: return 8'sd19;
      7'd30: return 8'sd12;
      7'd31: return 8'sd6;
      7'd32: return 8'sd0;
      7'd33: return -8'sd6;
      7'd34: return -8'sd12;
      7'd35: return -8'sd19;
      7'd36: return -8'sd25;
      7'd37: return -8'sd31;
      7'd38: return -8'sd37;
      7'd39: return -8'sd43;
      7'd40: return -8'sd49;
      7'd41: return -8'sd54;
      7'd42: return -8'sd60;
      7'd43: return -8'sd65;
      7'd44: return -8'sd71;
      7'd45: return -8'sd76;
      7'd46: return -8'sd81;
      7'd47: return -8'sd85;
      7'd48: return -8'sd90;
      7'd49: return -8'sd94;
      7'd50: return -8'sd98;
      7'd51: return -8'sd102;
      7'd52: return -8'sd106;
      7'd53: return -8'sd109;
      7'd54: return -8'sd112;
      7'd55: return -8'sd115;
      7'd56: return -8'sd117;
      7'd57: return -8'sd120;
      7'd58: return -8'sd122;
      7'd59: return -8'sd123;
      7'd60: return -8'sd125;
      7'd61: return -8'sd126;
      7'd62: return -8'sd126;
      7'd63: return -8'sd127;
      7'd64: return -8'sd127;
      7'd65: return -8'sd127;
      7'd66: return -8'sd126;
      7'd67: return -8'sd126;
      7'd68: return -8'sd125;
      7'd69: return -8'sd123;
      7'd70: return -8'sd122;
      7'd71: return -8'sd120;
      7'd72: return -8'sd117;
      7'd73: return -8'sd115;
      7'd74: return -8'sd112;
      7'd75: return -8'sd109;
      7'd76: return -8'sd106;
      7'd77: return -8'sd102;
      7'd78: return -8'sd98;
      7'd79: return -8'sd94;
      7'd80: return -8'sd90;
      7'd81: return -8'sd85;
      7'd82: return -8'sd81;
      7'd83: return -8'sd76;
      7'd84: return -8'sd71;
      7'd85: return -8'sd65;
      7'd86: return -8'sd60;
      7'd87: return -8'sd54;
      7'd88: return -8'sd49;
      7'd89: return -8'sd43;
      7'd90: return -8'sd37;
      7'd91: return -8'sd31;
      7'd92: return -8'sd25;
      7'd93: return -8'sd19;
      7'd94: return -8'sd12;
      7'd95: return -8'sd6;
      7'd96: return 8'sd0;
      7'd97: return 8'sd6;
      7'd98: return 8'sd12;
      7'd99: return 8'sd19;
      7'd100: return 8'sd25;
      7'd101: return 8'sd31;
      7'd102: return 8'sd37;
      7'd103: return 8'sd43;
      7'd104: return 8'sd49;
      7'd105: return 8'sd54;
      7'd106: return 8'sd60;
      7'd107: return 8'sd65;
      7'd108: return 8'sd71;
      7'd109: return 8'sd76;
      7'd110: return 8'sd81;
      7'd111: return 8'sd85;
      7'd112: return 8'sd90;
      7'd113: return 8'sd94;
      7'd114: return 8'sd98;
      7'd115: return 8'sd102;
      7'd116: return 8'sd106;
      7'd117: return 8'sd109;
      7'd118: return 8'sd112;
      7'd119: return 8'sd115;
      7'd120: return 8'sd117;
      7'd121: return 8'sd120;
      7'd122: return 8'sd122;
      7'd123: return 8'sd123;
      7'd124: return 8'sd125;
      7'd125: return 8'sd126;
      7'd126: return 8'sd126;
      default: return 8'sd127;
    endcase
  endfunction

  // Clamp to 16 bits
  function automatic logic [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  asp_icg u_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (mix_clk)
  );

  // Unpack the pixel, mask the field and look up the phase
  // The sine is the cosine a quarter turn earlier.
  assign phase = layer_pixel[7:1];

  always_ff @(posedge mix_clk) begin
    field_one <= live && !layer_pixel[0] ? field_sample : 32'd0;
    amplitude_one <= live ? layer_pixel[15:8] : 8'd0;
    cosine_one <= cosine7(phase);
    sine_one <= cosine7(phase - 7'd32);
  end

  // Add the scaled phasor to the field
  always_ff @(posedge mix_clk) begin
    sum_i_two <= 17'($signed(field_one[31:16])) + $signed({9'd0, amplitude_one}) * 17'(cosine_one);
    sum_q_two <= 17'($signed(field_one[15:0])) + $signed({9'd0, amplitude_one}) * 17'(sine_one);
  end

  // Saturate into the lane input register
  always_ff @(posedge mix_clk) begin
    in_data <= {saturate16(sum_i_two), saturate16(sum_q_two)};
  end

endmodule
