// Parallel-prefix adder (Sklansky), for sums that synthesis would build as ripple chains
module bf_prefix_adder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    // Position 0 holds the carry in, as a group that always generates, and
    // position p the bits below bit p, so the tree ends in each bit's carry.
    // No carry out is formed, and a group that reaches the carry in needs no
    // propagate term.
    localparam int LEVELS = $clog2(WIDTH);

    // The generate terms are kept, because synthesis otherwise folds the
    // written-out tree back into ripple chains of full adders.
    (* keep *) logic [WIDTH-1:0] group_generate [LEVELS+1];
    logic [WIDTH-1:0] group_propagate [LEVELS+1];

    always_comb begin
        group_generate[0] = {a[WIDTH-2:0] & b[WIDTH-2:0], carry_in};
        group_propagate[0] = {a[WIDTH-2:0] ^ b[WIDTH-2:0], 1'b0};
        for (int level = 0; level < LEVELS; level++) begin
            for (int position = 0; position < WIDTH; position++) begin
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

    assign sum = a ^ b ^ group_generate[LEVELS];

endmodule
