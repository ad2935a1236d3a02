// Reset synchronizer: two flops cleared asynchronously, then two plain flops
module bf_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic test_mode,
    output logic rst
);

    logic [1:0] capture;
    logic [1:0] settle;

    always_ff @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            capture <= 2'b00;
        end else begin
            capture <= {capture[0], 1'b1};
        end
    end

    always_ff @(posedge clk) begin
        settle <= {settle[0], capture[1]};
    end

    // In scan tests the reset pin drives the reset directly, because the
    // synchronizer flops are not on a chain. The bypass is one kit cell that
    // synthesis and repair keep, so that test_mode alone gates the pin and
    // the functional mode sees only the synchronized reset.
    bf_reset_bypass u_bypass (
        .test_mode  (test_mode),
        .pin_rst    (!rst_n_async),
        .synced_rst (!settle[1]),
        .rst        (rst)
    );

endmodule
