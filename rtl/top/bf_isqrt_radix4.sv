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
    logic [ROOT_BITS+1:0]      triple_at    [STAGES];
    logic [ROOT_BITS+1:0]      less_at      [STAGES];
    logic [ROOT_BITS+1:0]      more_at      [STAGES];

    assign root_at[0] = '0;
    assign triple_at[0] = (ROOT_BITS + 2)'(1);
    assign less_at[0] = '0;
    assign more_at[0] = (ROOT_BITS + 2)'(2);
    assign remainder_at[0] = '0;
    assign pending_at[0] = radicand;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        localparam int ROOT_OUT = 2 * s + 2;
        localparam int REMAINDER_OUT = 2 * s + 3;
        localparam int PENDING_OUT = RADICAND_BITS - 4 * (s + 1);
        // the partial remainder and a sign bit
        localparam int TRIAL_BITS = 2 * s + 6;

        // With root r and partial remainder w, digit d fits when
        // w >= 8 d r + d^2, that is 8r + 1, 16r + 4 or 24r + 9. The last is
        // 8t + 1 with t = 3r + 1, so all three trials are plain subtractions.
        // Each stage keeps t - 1, t and t + 1 beside the root, because each
        // of the next stage's three is one of them shifted left by two with
        // two bits appended, and an increment after the select would be slow.
        logic [TRIAL_BITS-1:0] work;
        logic [TRIAL_BITS-1:0] one_trial;
        logic [TRIAL_BITS-1:0] two_trial;
        logic [TRIAL_BITS-1:0] three_trial;

        assign work = TRIAL_BITS'({remainder_at[s], pending_at[s][RADICAND_BITS-1 -: 4]});
        assign one_trial = TRIAL_BITS'({root_at[s], 3'b001});
        assign two_trial = TRIAL_BITS'({root_at[s], 4'b0100});
        assign three_trial = TRIAL_BITS'({triple_at[s], 3'b001});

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

        bf_prefix_adder #(.WIDTH(TRIAL_BITS)) u_three (
            .a        (work),
            .b        (~three_trial),
            .carry_in (1'b1),
            .sum      (three_difference)
        );

        // digit select
        /* verilator lint_off UNUSEDSIGNAL */
        logic [1:0]            digit;
        logic [TRIAL_BITS-1:0] next_remainder;
        logic [ROOT_BITS+3:0]  next_triple;
        logic [ROOT_BITS+3:0]  next_less;
        logic [ROOT_BITS+3:0]  next_more;
        /* verilator lint_on UNUSEDSIGNAL */

        always_comb begin
            if (!three_difference[TRIAL_BITS-1]) begin
                digit = 2'd3;
                next_remainder = three_difference;
                next_less = {more_at[s], 2'b01};
                next_triple = {more_at[s], 2'b10};
                next_more = {more_at[s], 2'b11};
            end else if (!two_difference[TRIAL_BITS-1]) begin
                digit = 2'd2;
                next_remainder = two_difference;
                next_less = {triple_at[s], 2'b10};
                next_triple = {triple_at[s], 2'b11};
                next_more = {more_at[s], 2'b00};
            end else if (!one_difference[TRIAL_BITS-1]) begin
                digit = 2'd1;
                next_remainder = one_difference;
                next_less = {less_at[s], 2'b11};
                next_triple = {triple_at[s], 2'b00};
                next_more = {triple_at[s], 2'b01};
            end else begin
                digit = 2'd0;
                next_remainder = work;
                next_less = {less_at[s], 2'b00};
                next_triple = {less_at[s], 2'b01};
                next_more = {less_at[s], 2'b10};
            end
        end

        logic [ROOT_OUT-1:0] root_q;

        always_ff @(posedge clk) begin
            root_q <= ROOT_OUT'({root_at[s], digit});
        end

        assign root_at[s+1] = ROOT_BITS'(root_q);

        // The last stage keeps no remainder, no pending bits and no t.
        if (s < STAGES - 1) begin : g_carry
            localparam int TRIPLE_OUT = 2 * s + 4;

            logic [REMAINDER_OUT-1:0] remainder_q;
            logic [PENDING_OUT-1:0]   pending_q;
            logic [TRIPLE_OUT-1:0]    less_q;
            logic [TRIPLE_OUT-1:0]    triple_q;
            logic [TRIPLE_OUT-1:0]    more_q;

            always_ff @(posedge clk) begin
                remainder_q <= next_remainder[REMAINDER_OUT-1:0];
                pending_q <= pending_at[s][RADICAND_BITS-5 -: PENDING_OUT];
                less_q <= next_less[TRIPLE_OUT-1:0];
                triple_q <= next_triple[TRIPLE_OUT-1:0];
                more_q <= next_more[TRIPLE_OUT-1:0];
            end

            assign remainder_at[s+1] = REMAINDER_BITS'(remainder_q);
            assign pending_at[s+1] = {pending_q, {(4 * (s + 1)){1'b0}}};
            assign less_at[s+1] = (ROOT_BITS + 2)'(less_q);
            assign triple_at[s+1] = (ROOT_BITS + 2)'(triple_q);
            assign more_at[s+1] = (ROOT_BITS + 2)'(more_q);
        end else begin : g_last
            assign remainder_at[s+1] = '0;
            assign pending_at[s+1] = '0;
        end
    end

    assign root = root_at[STAGES];

endmodule
