// Receive path of one channel, from the voxel position to the window address.
// The squares are split into byte products in register 1 and summed in
// register 2, where the first square-root stage also starts. The root lands in
// register 9, the window address and the in-window flag in register 10, and
// the phase index p = phase >> 4 in register 11.
module bf_delay_unit (
  input  logic        clk,
  input  logic [13:0] x,
  input  logic [13:0] y,
  input  logic [13:0] z,
  input  logic [13:0] elem_x,
  input  logic [13:0] elem_y,
  input  logic [15:0] tx_delayed,
  input  logic [19:0] tx_phase,
  input  logic [11:0] win_start,
  input  logic [15:0] fdemod,
  output logic [28:0] lateral_square,
  output logic [27:0] depth_square,
  output logic [7:0]  window_address,
  output logic        in_window,
  output logic [7:0]  phase_index
);

  // differences and square parts, register 1
  // Each difference is taken as 256 h + l from a high part h = x[13:8] -
  // ex[13:8] and a low part l = x[7:0] - ex[7:0], both signed. This keeps
  // the carry chain of the subtraction out of the products, and the square
  // is h*h * 2^16 + h*l * 2^9 + l*l.
  logic signed [6:0] dx_high;
  logic signed [8:0] dx_low;
  logic signed [6:0] dy_high;
  logic signed [8:0] dy_low;

  assign dx_high = 7'(signed'(x[13:8])) - 7'(signed'(elem_x[13:8]));
  assign dx_low = signed'({1'b0, x[7:0]}) - signed'({1'b0, elem_x[7:0]});
  assign dy_high = 7'(signed'(y[13:8])) - 7'(signed'(elem_y[13:8]));
  assign dy_low = signed'({1'b0, y[7:0]}) - signed'({1'b0, elem_y[7:0]});

  logic [11:0]        dx_hh_q;
  logic signed [14:0] dx_hl_q;
  logic [15:0]        dx_ll_q;
  logic [11:0]        dy_hh_q;
  logic signed [14:0] dy_hl_q;
  logic [15:0]        dy_ll_q;
  logic [11:0]        dz_hh_q;
  logic [13:0]        dz_hl_q;
  logic [15:0]        dz_ll_q;

  always_ff @(posedge clk) begin
    dx_hh_q <= 12'(dx_high * dx_high);
    dx_hl_q <= 15'(dx_high * dx_low);
    dx_ll_q <= 16'(dx_low * dx_low);
    dy_hh_q <= 12'(dy_high * dy_high);
    dy_hl_q <= 15'(dy_high * dy_low);
    dy_ll_q <= 16'(dy_low * dy_low);
  end

  always_ff @(posedge clk) begin
    dz_hh_q <= z[13:8] * z[13:8];
    dz_hl_q <= z[13:8] * z[7:0];
    dz_ll_q <= z[7:0] * z[7:0];
  end

  // sums of squares, register 2
  logic [28:0] dx_square;
  logic [28:0] dy_square;
  logic [27:0] dz_square;
  logic [29:0] radius_square;

  assign dx_square = (29'(dx_hh_q) << 16) + (29'(dx_hl_q) << 9) + 29'(dx_ll_q);
  assign dy_square = (29'(dy_hh_q) << 16) + (29'(dy_hl_q) << 9) + 29'(dy_ll_q);
  assign dz_square = (28'(dz_hh_q) << 16) + (28'(dz_hl_q) << 9) + 28'(dz_ll_q);

  // Written as one nine-term sum rather than from the three squares, so that
  // synthesis builds a single tree.
  assign radius_square = (30'(dx_hh_q) << 16) + (30'(dx_hl_q) << 9) + 30'(dx_ll_q)
                       + (30'(dy_hh_q) << 16) + (30'(dy_hl_q) << 9) + 30'(dy_ll_q)
                       + (30'(dz_hh_q) << 16) + (30'(dz_hl_q) << 9) + 30'(dz_ll_q);

  always_ff @(posedge clk) begin
    lateral_square <= dx_square + dy_square;
    depth_square <= dz_square;
  end

  // receive length, registers 2 to 9
  logic [15:0] rx;

  // The sum is below 3 * 2^28, so the two top radicand bits are tied low.
  bf_isqrt #(
    .RADICAND_BITS (32)
  ) u_isqrt (
    .clk      (clk),
    .radicand ({2'b00, radius_square}),
    .root     (rx)
  );

  // window address, register 10
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] relative;
  /* verilator lint_on UNUSEDSIGNAL */

  assign relative = 18'(rx) + 18'(tx_delayed) - {2'b00, win_start, 4'h0};

  always_ff @(posedge clk) begin
    window_address <= relative[11:4];
    in_window <= relative[17:12] == 6'd0;
  end

  // rx * FDEMOD modulo 2^20, registers 10 and 11
  logic [19:0] product_low;
  logic [11:0] product_high;
  logic [19:0] product_low_q;
  logic [11:0] product_high_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] phase_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product_low = 20'(rx) * 20'(fdemod[7:0]);
  assign product_high = rx[11:0] * 12'(fdemod[15:8]);

  always_ff @(posedge clk) begin
    product_low_q <= product_low;
    product_high_q <= product_high;
  end

  assign phase_sum = product_low_q + {product_high_q, 8'h00} + tx_phase;

  always_ff @(posedge clk) begin
    phase_index <= phase_sum[19:12];
  end

endmodule
