// Parallel-prefix adder (Sklansky), for sums that synthesis would build as ripple chains
module bf_prefix_adder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    // The carry in sits below bit 0 as a group that always generates.
    localparam int BITS = WIDTH + 1;
    localparam int LEVELS = $clog2(BITS);

    // The levels are kept, because synthesis otherwise folds the written-out
    // tree back into ripple chains of full adders.
    (* keep *) logic [BITS-1:0] group_generate  [LEVELS+1];
    (* keep *) logic [BITS-1:0] group_propagate [LEVELS+1];

    always_comb begin
        group_generate[0] = {a & b, carry_in};
        group_propagate[0] = {a ^ b, 1'b0};
        for (int level = 0; level < LEVELS; level++) begin
            for (int position = 0; position < BITS; position++) begin
                if (((position >> level) & 1) != 0) begin
                    group_generate[level+1][position] = group_generate[level][position]
                        | (group_propagate[level][position] & group_generate[level][((position >> level) << level) - 1]);
                    group_propagate[level+1][position] = group_propagate[level][position]
                        & group_propagate[level][((position >> level) << level) - 1];
                end else begin
                    group_generate[level+1][position] = group_generate[level][position];
                    group_propagate[level+1][position] = group_propagate[level][position];
                end
            end
        end
    end

    assign sum = group_propagate[0][BITS-1:1] ^ group_generate[LEVELS][BITS-2:0];

endmodule
