// Sum of the four channel contributions, the psum output register
module bf_channel_adder (
  input  logic               clk,
  input  logic [3:0][16:0]   contribution_i,
  input  logic [3:0][16:0]   contribution_q,
  output logic signed [19:0] psum_i,
  output logic signed [19:0] psum_q
);

  // Elements of a packed array are unsigned, so each one is cast back to
  // signed before it is extended.
  always_ff @(posedge clk) begin
    psum_i <= 20'(signed'(contribution_i[0])) + 20'(signed'(contribution_i[1])) + 20'(signed'(contribution_i[2])) + 20'(signed'(contribution_i[3]));
    psum_q <= 20'(signed'(contribution_q[0])) + 20'(signed'(contribution_q[1])) + 20'(signed'(contribution_q[2])) + 20'(signed'(contribution_q[3]));
  end

endmodule
