// Pipelined integer square root, rounded down.
// Each stage retires two root bits with two restoring steps, and the
// registers of stage s are sized to what that stage can hold, so the early
// stages are narrow. Datapath only: there is no reset and no valid bit.
module bf_isqrt #(
  parameter int RADICAND_BITS = 32
) (
  input  logic                       clk,
  input  logic [RADICAND_BITS-1:0]   radicand,
  output logic [RADICAND_BITS/2-1:0] root
);

  localparam int ROOT_BITS = RADICAND_BITS / 2;
  localparam int STAGES = RADICAND_BITS / 4;
  localparam int REMAINDER_BITS = ROOT_BITS + 1;
  localparam int WORK_BITS = ROOT_BITS + 3;

  // zero-extended view of each stage's registers
  logic [ROOT_BITS-1:0]      root_at      [STAGES+1];
  logic [REMAINDER_BITS-1:0] remainder_at [STAGES+1];
  logic [RADICAND_BITS-1:0]  pending_at   [STAGES+1];

  assign root_at[0] = '0;
  assign remainder_at[0] = '0;
  assign pending_at[0] = radicand;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int ROOT_OUT = 2 * s + 2;
    localparam int REMAINDER_OUT = 2 * s + 3;
    localparam int PENDING_OUT = RADICAND_BITS - 4 * (s + 1);

    // Scratch is full width in every stage, and only the bits the stage
    // can reach are registered.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WORK_BITS-1:0] first_work;
    logic [WORK_BITS:0]   first_diff;
    logic [ROOT_BITS-1:0] first_root;
    logic [WORK_BITS-1:0] first_remainder;
    logic [WORK_BITS-1:0] second_work;
    logic [WORK_BITS:0]   second_diff;
    logic [ROOT_BITS-1:0] second_root;
    logic [WORK_BITS-1:0] second_remainder;
    /* verilator lint_on UNUSEDSIGNAL */

    // first root bit
    always_comb begin
      first_work = {remainder_at[s], pending_at[s][RADICAND_BITS-1 -: 2]};
      first_diff = {1'b0, first_work} - {2'b00, root_at[s], 2'b01};
      if (first_diff[WORK_BITS]) begin
        first_root = {root_at[s][ROOT_BITS-2:0], 1'b0};
        first_remainder = first_work;
      end else begin
        first_root = {root_at[s][ROOT_BITS-2:0], 1'b1};
        first_remainder = first_diff[WORK_BITS-1:0];
      end
    end

    // second root bit
    always_comb begin
      second_work = {first_remainder[REMAINDER_BITS-1:0], pending_at[s][RADICAND_BITS-3 -: 2]};
      second_diff = {1'b0, second_work} - {2'b00, first_root, 2'b01};
      if (second_diff[WORK_BITS]) begin
        second_root = {first_root[ROOT_BITS-2:0], 1'b0};
        second_remainder = second_work;
      end else begin
        second_root = {first_root[ROOT_BITS-2:0], 1'b1};
        second_remainder = second_diff[WORK_BITS-1:0];
      end
    end

    logic [ROOT_OUT-1:0] root_q;

    always_ff @(posedge clk) begin
      root_q <= second_root[ROOT_OUT-1:0];
    end

    assign root_at[s+1] = ROOT_BITS'(root_q);

    // The last stage keeps no remainder and no pending bits.
    if (s < STAGES - 1) begin : g_carry
      logic [REMAINDER_OUT-1:0] remainder_q;
      logic [PENDING_OUT-1:0]   pending_q;

      always_ff @(posedge clk) begin
        remainder_q <= second_remainder[REMAINDER_OUT-1:0];
        pending_q <= pending_at[s][RADICAND_BITS-5 -: PENDING_OUT];
      end

      assign remainder_at[s+1] = REMAINDER_BITS'(remainder_q);
      assign pending_at[s+1] = {pending_q, {(4 * (s + 1)){1'b0}}};
    end else begin : g_last
      assign remainder_at[s+1] = '0;
      assign pending_at[s+1] = '0;
    end
  end

  assign root = root_at[STAGES];

endmodule
