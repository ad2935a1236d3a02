// Transmit length delay line and its phase term, shared by the channels
module bf_transmit_path (
  input  logic        clk,
  input  logic [15:0] tx,
  input  logic [15:0] fdemod,
  output logic [15:0] tx_delayed,
  output logic [19:0] tx_phase
);

  // Only the low 20 bits of (tx + rx) * FDEMOD reach the phase, so each
  // channel adds its own rx * FDEMOD to this term modulo 2^20.

  // tx, registers 1 to 9
  logic [15:0] tx_q [1:9];

  always_ff @(posedge clk) begin
    tx_q[1] <= tx;
    for (int stage = 2; stage <= 9; stage++) begin
      tx_q[stage] <= tx_q[stage-1];
    end
  end

  assign tx_delayed = tx_q[9];

  // tx * FDEMOD, registers 9 and 10
  logic [19:0] product_low_q;
  logic [11:0] product_high_q;
  logic [19:0] product_low;
  logic [11:0] product_high;

  assign product_low = 20'(tx_q[8]) * 20'(fdemod[7:0]);
  assign product_high = tx_q[8][11:0] * 12'(fdemod[15:8]);

  always_ff @(posedge clk) begin
    product_low_q <= product_low;
    product_high_q <= product_high;
    tx_phase <= product_low_q + {product_high_q, 8'h00};
  end

endmodule
