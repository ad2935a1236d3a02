// Apodization, phase rotation and aperture gate of one channel.
// The aperture product runs in registers 3 and 4 beside the square root, and
// its flag waits for the in-window flag of register 10. The sample arrives
// from the window SRAM after register 11 and is weighted in register 13. The
// cosine and sine are looked up in register 12 and take their signs in
// register 13, and the rotation fills registers 14 and 15.
module bf_phase_apod (
  input  logic               clk,
  input  logic [28:0]        lateral_square,
  input  logic [27:0]        depth_square,
  input  logic [7:0]         aperture,
  input  logic               in_window,
  input  logic [7:0]         phase_index,
  input  logic [31:0]        sample,
  input  logic [7:0]         apod,
  output logic signed [16:0] contribution_i,
  output logic signed [16:0] contribution_q
);

  // aperture product, registers 3 and 4
  logic [32:0] aperture_low_q;
  logic [32:0] aperture_high_q;
  logic [27:0] depth_square_q;
  logic        aperture_off_q;
  logic [36:0] aperture_product;
  logic        aperture_open_q;

  always_ff @(posedge clk) begin
    aperture_low_q <= lateral_square * aperture[3:0];
    aperture_high_q <= lateral_square * aperture[7:4];
    depth_square_q <= depth_square;
    aperture_off_q <= aperture == 8'd0;
  end

  assign aperture_product = 37'(aperture_low_q) + (37'(aperture_high_q) << 4);

  always_ff @(posedge clk) begin
    aperture_open_q <= aperture_off_q | (aperture_product <= {7'd0, depth_square_q, 2'b00});
  end

  // gate, registers 5 to 14
  logic [10:5]  open_q;
  logic [14:11] pass_q;

  always_ff @(posedge clk) begin
    open_q <= {open_q[9:5], aperture_open_q};
    pass_q <= {pass_q[13:11], open_q[10] & in_window};
  end

  // cosine and sine, registers 12 and 13
  function automatic logic [10:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0: quarter_sine = 11'd0;
      7'd1: quarter_sine = 11'd50;
      7'd2: quarter_sine = 11'd100;
      7'd3: quarter_sine = 11'd151;
      7'd4: quarter_sine = 11'd201;
      7'd5: quarter_sine = 11'd251;
      7'd6: quarter_sine = 11'd300;
      7'd7: quarter_sine = 11'd350;
      7'd8: quarter_sine = 11'd399;
      7'd9: quarter_sine = 11'd449;
      7'd10: quarter_sine = 11'd497;
      7'd11: quarter_sine = 11'd546;
      7'd12: quarter_sine = 11'd594;
      7'd13: quarter_sine = 11'd642;
      7'd14: quarter_sine = 11'd690;
      7'd15: quarter_sine = 11'd737;
      7'd16: quarter_sine = 11'd783;
      7'd17: quarter_sine = 11'd830;
      7'd18: quarter_sine = 11'd875;
      7'd19: quarter_sine = 11'd920;
      7'd20: quarter_sine = 11'd965;
      7'd21: quarter_sine = 11'd1009;
      7'd22: quarter_sine = 11'd1052;
      7'd23: quarter_sine = 11'd1095;
      7'd24: quarter_sine = 11'd1137;
      7'd25: quarter_sine = 11'd1179;
      7'd26: quarter_sine = 11'd1219;
      7'd27: quarter_sine = 11'd1259;
      7'd28: quarter_sine = 11'd1299;
      7'd29: quarter_sine = 11'd1337;
      7'd30: quarter_sine = 11'd1375;
      7'd31: quarter_sine = 11'd1411;
      7'd32: quarter_sine = 11'd1447;
      7'd33: quarter_sine = 11'd1483;
      7'd34: quarter_sine = 11'd1517;
      7'd35: quarter_sine = 11'd1550;
      7'd36: quarter_sine = 11'd1582;
      7'd37: quarter_sine = 11'd1614;
      7'd38: quarter_sine = 11'd1644;
      7'd39: quarter_sine = 11'd1674;
      7'd40: quarter_sine = 11'd1702;
      7'd41: quarter_sine = 11'd1729;
      7'd42: quarter_sine = 11'd1756;
      7'd43: quarter_sine = 11'd1781;
      7'd44: quarter_sine = 11'd1805;
      7'd45: quarter_sine = 11'd1828;
      7'd46: quarter_sine = 11'd1850;
      7'd47: quarter_sine = 11'd1871;
      7'd48: quarter_sine = 11'd1891;
      7'd49: quarter_sine = 11'd1910;
      7'd50: quarter_sine = 11'd1927;
      7'd51: quarter_sine = 11'd1944;
      7'd52: quarter_sine = 11'd1959;
      7'd53: quarter_sine = 11'd1973;
      7'd54: quarter_sine = 11'd1986;
      7'd55: quarter_sine = 11'd1997;
      7'd56: quarter_sine = 11'd2008;
      7'd57: quarter_sine = 11'd2017;
      7'd58: quarter_sine = 11'd2025;
      7'd59: quarter_sine = 11'd2032;
      7'd60: quarter_sine = 11'd2037;
      7'd61: quarter_sine = 11'd2041;
      7'd62: quarter_sine = 11'd2045;
      7'd63: quarter_sine = 11'd2046;
      7'd64: quarter_sine = 11'd2047;
      default: quarter_sine = 11'd0;
    endcase
  endfunction

  logic [1:0]         quadrant_q;
  logic [10:0]        sine_base_q;
  logic [10:0]        cosine_base_q;
  logic signed [11:0] sine_base;
  logic signed [11:0] cosine_base;
  logic signed [11:0] cosine_q;
  logic signed [11:0] sine_q;

  always_ff @(posedge clk) begin
    quadrant_q <= phase_index[7:6];
    sine_base_q <= quarter_sine({1'b0, phase_index[5:0]});
    cosine_base_q <= quarter_sine(7'd64 - {1'b0, phase_index[5:0]});
  end

  assign sine_base = {1'b0, sine_base_q};
  assign cosine_base = {1'b0, cosine_base_q};

  always_ff @(posedge clk) begin
    case (quadrant_q)
      2'd0: begin
        cosine_q <= cosine_base;
        sine_q <= sine_base;
      end
      2'd1: begin
        cosine_q <= -sine_base;
        sine_q <= cosine_base;
      end
      2'd2: begin
        cosine_q <= -cosine_base;
        sine_q <= -sine_base;
      end
      default: begin
        cosine_q <= sine_base;
        sine_q <= -cosine_base;
      end
    endcase
  end

  // sample and weight, registers 12 and 13
  logic signed [15:0] sample_i_q;
  logic signed [15:0] sample_q_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] weighted_i_full;
  logic signed [23:0] weighted_q_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] weighted_i_q;
  logic signed [15:0] weighted_q_q;

  always_ff @(posedge clk) begin
    sample_i_q <= sample[15:0];
    sample_q_q <= sample[31:16];
  end

  assign weighted_i_full = sample_i_q * signed'({1'b0, apod});
  assign weighted_q_full = sample_q_q * signed'({1'b0, apod});

  always_ff @(posedge clk) begin
    weighted_i_q <= weighted_i_full[23:8];
    weighted_q_q <= weighted_q_full[23:8];
  end

  // rotation, registers 14 and 15
  // Cosine and sine are split into a signed high part and an unsigned low
  // six bits, and the two partial rotations are joined in register 15.
  logic signed [5:0]  cosine_high;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  cosine_low;
  logic signed [6:0]  sine_low;
  logic signed [22:0] rotated_i_high_q;
  logic signed [22:0] rotated_q_high_q;
  logic signed [22:0] rotated_i_low_q;
  logic signed [22:0] rotated_q_low_q;

  assign cosine_high = cosine_q[11:6];
  assign sine_high = sine_q[11:6];
  assign cosine_low = {1'b0, cosine_q[5:0]};
  assign sine_low = {1'b0, sine_q[5:0]};

  always_ff @(posedge clk) begin
    rotated_i_high_q <= 23'(weighted_i_q * cosine_high) - 23'(weighted_q_q * sine_high);
    rotated_q_high_q <= 23'(weighted_i_q * sine_high) + 23'(weighted_q_q * cosine_high);
    rotated_i_low_q <= 23'(weighted_i_q * cosine_low) - 23'(weighted_q_q * sine_low);
    rotated_q_low_q <= 23'(weighted_i_q * sine_low) + 23'(weighted_q_q * cosine_low);
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [28:0] rotated_i;
  logic signed [28:0] rotated_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rotated_i = (29'(rotated_i_high_q) <<< 6) + 29'(rotated_i_low_q);
  assign rotated_q = (29'(rotated_q_high_q) <<< 6) + 29'(rotated_q_low_q);

  always_ff @(posedge clk) begin
    contribution_i <= pass_q[14] ? rotated_i[27:11] : 17'sd0;
    contribution_q <= pass_q[14] ? rotated_q[27:11] : 17'sd0;
  end

endmodule
