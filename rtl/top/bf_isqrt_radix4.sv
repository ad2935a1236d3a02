// Pipelined integer square root, rounded down, one radix-4 root digit a stage.
// Where the shared square root tries two root bits one after the other, each
// stage here tries the digits 1, 2 and 3 at once against the same partial
// remainder and keeps the largest that fits, so a stage is one prefix
// subtraction and a select. Stages, registers and results equal bf_isqrt's.
module bf_isqrt_radix4 #(
    parameter int RADICAND_BITS = 32
) (
    input  logic                       clk,
    input  logic [RADICAND_BITS-1:0]   radicand,
    output logic [RADICAND_BITS/2-1:0] root
);

    localparam int ROOT_BITS = RADICAND_BITS / 2;
    localparam int STAGES = RADICAND_BITS / 4;
    localparam int REMAINDER_BITS = ROOT_BITS + 1;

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
        // the partial remainder and a sign bit
        localparam int TRIAL_BITS = 2 * s + 6;

        // With root r and partial remainder w, digit d fits when
        // w >= 8 d r + d^2, that is 8r + 1, 16r + 4 or 24r + 9.
        logic [TRIAL_BITS-1:0] work;
        logic [TRIAL_BITS-1:0] one_trial;
        logic [TRIAL_BITS-1:0] two_trial;
        logic [TRIAL_BITS-1:0] three_high;
        logic [TRIAL_BITS-1:0] three_low;

        assign work = TRIAL_BITS'({remainder_at[s], pending_at[s][RADICAND_BITS-1 -: 4]});
        assign one_trial = TRIAL_BITS'({root_at[s], 3'b001});
        assign two_trial = TRIAL_BITS'({root_at[s], 4'b0100});
        assign three_high = TRIAL_BITS'({root_at[s], 4'b1001});
        assign three_low = TRIAL_BITS'({root_at[s], 3'b000});

        // trial differences
        logic [TRIAL_BITS-1:0] one_difference;
        logic [TRIAL_BITS-1:0] two_difference;
        logic [TRIAL_BITS-1:0] three_difference;

        bf_prefix_adder #(.WIDTH(TRIAL_BITS)) u_one (
            .a        (work),
            .b        (~one_trial),
            .carry_in (1'b1),
            .sum      (one_difference)
        );

        bf_prefix_adder #(.WIDTH(TRIAL_BITS)) u_two (
            .a        (work),
            .b        (~two_trial),
            .carry_in (1'b1),
            .sum      (two_difference)
        );

        // Three operands: one carry-save row first, and the two extra ones
        // of the inverted operands go into the free carry bit and the carry in.
        logic [TRIAL_BITS-1:0] three_sum;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [TRIAL_BITS-1:0] three_carry;
        /* verilator lint_on UNUSEDSIGNAL */

        assign three_sum = work ^ ~three_high ^ ~three_low;
        assign three_carry = (work & ~three_high) | (work & ~three_low) | (~three_high & ~three_low);

        bf_prefix_adder #(.WIDTH(TRIAL_BITS)) u_three (
            .a        (three_sum),
            .b        ({three_carry[TRIAL_BITS-2:0], 1'b1}),
            .carry_in (1'b1),
            .sum      (three_difference)
        );

        // digit select
        /* verilator lint_off UNUSEDSIGNAL */
        logic [1:0]            digit;
        logic [TRIAL_BITS-1:0] next_remainder;
        /* verilator lint_on UNUSEDSIGNAL */

        always_comb begin
            if (!three_difference[TRIAL_BITS-1]) begin
                digit = 2'd3;
                next_remainder = three_difference;
            end else if (!two_difference[TRIAL_BITS-1]) begin
                digit = 2'd2;
                next_remainder = two_difference;
            end else if (!one_difference[TRIAL_BITS-1]) begin
                digit = 2'd1;
                next_remainder = one_difference;
            end else begin
                digit = 2'd0;
                next_remainder = work;
            end
        end

        logic [ROOT_OUT-1:0] root_q;

        always_ff @(posedge clk) begin
            root_q <= ROOT_OUT'({root_at[s], digit});
        end

        assign root_at[s+1] = ROOT_BITS'(root_q);

        // The last stage keeps no remainder and no pending bits.
        if (s < STAGES - 1) begin : g_carry
            logic [REMAINDER_OUT-1:0] remainder_q;
            logic [PENDING_OUT-1:0]   pending_q;

            always_ff @(posedge clk) begin
                remainder_q <= next_remainder[REMAINDER_OUT-1:0];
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
