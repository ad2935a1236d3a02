// Adds the four slices' partial sums and rotates the sum by the tile's
// correction. The correction moves from the pending to the current register
// as the tile's voxel 0 passes the adder, so the last voxels of the previous
// tile keep their own. The rotation takes two stages: eight products on
// 8-bit halves of the cosine and sine, then their sum shifted down by 14.
module bf_combiner (
    input  logic               clk,
    input  logic               rst,
    input  logic               voxel_valid,
    input  logic [9:0]         voxel_index,
    input  logic signed [19:0] psum0_i,
    input  logic signed [19:0] psum0_q,
    input  logic signed [19:0] psum1_i,
    input  logic signed [19:0] psum1_q,
    input  logic signed [19:0] psum2_i,
    input  logic signed [19:0] psum2_q,
    input  logic signed [19:0] psum3_i,
    input  logic signed [19:0] psum3_q,
    input  logic signed [15:0] pending_cosine,
    input  logic signed [15:0] pending_sine,
    input  logic               pending_ready,
    output logic signed [25:0] rotated_i,
    output logic signed [25:0] rotated_q
);

    // sum of the partial sums
    logic signed [21:0] sum_i;
    logic signed [21:0] sum_q;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic               first_voxel;

    assign first_voxel = voxel_valid && voxel_index == 10'd0;

    always_ff @(posedge clk) begin
        sum_i <= 22'(psum0_i) + 22'(psum1_i) + 22'(psum2_i) + 22'(psum3_i);
        sum_q <= 22'(psum0_q) + 22'(psum1_q) + 22'(psum2_q) + 22'(psum3_q);
        if (first_voxel) begin
            cosine <= pending_cosine;
            sine <= pending_sine;
        end
    end

    // rotation, products on the high and low halves of the coefficients
    logic signed [7:0]  cosine_high;
    logic signed [7:0]  sine_high;
    logic signed [8:0]  cosine_low;
    logic signed [8:0]  sine_low;
    logic signed [30:0] i_cosine_high;
    logic signed [30:0] q_sine_high;
    logic signed [30:0] i_sine_high;
    logic signed [30:0] q_cosine_high;
    logic signed [30:0] i_cosine_low;
    logic signed [30:0] q_sine_low;
    logic signed [30:0] i_sine_low;
    logic signed [30:0] q_cosine_low;

    assign cosine_high = cosine[15:8];
    assign sine_high = sine[15:8];
    assign cosine_low = {1'b0, cosine[7:0]};
    assign sine_low = {1'b0, sine[7:0]};

    always_ff @(posedge clk) begin
        i_cosine_high <= 31'(sum_i * cosine_high);
        q_sine_high <= 31'(sum_q * sine_high);
        i_sine_high <= 31'(sum_i * sine_high);
        q_cosine_high <= 31'(sum_q * cosine_high);
        i_cosine_low <= 31'(sum_i * cosine_low);
        q_sine_low <= 31'(sum_q * sine_low);
        i_sine_low <= 31'(sum_i * sine_low);
        q_cosine_low <= 31'(sum_q * cosine_low);
    end

    // recombine and scale, dropping 14 fraction bits
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [39:0] full_i;
    logic signed [39:0] full_q;
    /* verilator lint_on UNUSEDSIGNAL */

    assign full_i = ((40'(i_cosine_high) - 40'(q_sine_high)) <<< 8) + 40'(i_cosine_low) - 40'(q_sine_low);
    assign full_q = ((40'(i_sine_high) + 40'(q_cosine_high)) <<< 8) + 40'(i_sine_low) + 40'(q_cosine_low);

    always_ff @(posedge clk) begin
        rotated_i <= full_i[39:14];
        rotated_q <= full_q[39:14];
    end

    // The cosine and sine of a tile must be ready when its voxel 0 reaches
    // the adder, or the tile is rotated by the previous tile's correction.
    correction_ready_at_first_voxel : assert property (
        @(posedge clk) disable iff (rst !== 1'b0) first_voxel |-> pending_ready
    );

endmodule
