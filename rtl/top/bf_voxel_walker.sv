// Steps through the 1,024 voxels of a zone, X fastest, keeping the
// tile-relative coordinates by addition
module bf_voxel_walker (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic        advance,
    input  logic [13:0] x_start,
    input  logic [13:0] y_start,
    input  logic [13:0] z_start,
    input  logic [7:0]  step_x,
    input  logic [7:0]  step_y,
    input  logic [7:0]  step_z,
    output logic [9:0]  index,
    output logic [13:0] x,
    output logic [13:0] y,
    output logic [13:0] z
);

    always_ff @(posedge clk) begin
        if (rst) begin
            index <= '0;
        end else if (start) begin
            index <= '0;
        end else if (advance) begin
            index <= index + 10'd1;
        end
    end

    // steps in prefix adders, since synthesis gave them ripple carries
    logic [13:0] x_next;
    logic [13:0] y_next;
    logic [13:0] z_next;

    bf_prefix_adder #(.WIDTH(14)) u_x_step (
        .a        (x),
        .b        ({6'd0, step_x}),
        .carry_in (1'b0),
        .sum      (x_next)
    );

    bf_prefix_adder #(.WIDTH(14)) u_y_step (
        .a        (y),
        .b        ({6'd0, step_y}),
        .carry_in (1'b0),
        .sum      (y_next)
    );

    bf_prefix_adder #(.WIDTH(14)) u_z_step (
        .a        (z),
        .b        ({6'd0, step_z}),
        .carry_in (1'b0),
        .sum      (z_next)
    );

    always_ff @(posedge clk) begin
        if (start) begin
            x <= x_start;
            y <= y_start;
            z <= z_start;
        end else if (advance) begin
            if (index[2:0] != 3'd7) begin
                x <= x_next;
            end else begin
                x <= x_start;
                if (index[5:3] != 3'd7) begin
                    y <= y_next;
                end else begin
                    y <= y_start;
                    z <= z_next;
                end
            end
        end
    end

endmodule
