// Angle of a 40-bit complex sum by an iterative vectoring CORDIC.
// A start mirrors a vector in the left half-plane through the origin and
// notes the half turn, then one micro-rotation a cycle drives y to zero over
// 16 cycles while z collects the angle. The datapath is three bits wider than
// the inputs, which covers the mirror of -2^39 and the CORDIC gain.
module bf_cordic_vector (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic               start,
    input  logic signed [39:0] x_in,
    input  logic signed [39:0] y_in,
    output logic               busy,
    output logic               done,
    output logic               zero,
    output logic [15:0]        angle
);

    logic [3:0]         step;
    logic signed [42:0] x;
    logic signed [42:0] y;
    logic [15:0]        z;
    logic               gclk;

    // clock runs only while loading or iterating
    bf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // control
    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            step <= '0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                step <= '0;
            end else if (busy) begin
                step <= step + 4'd1;
                if (step == 4'd15) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // one micro-rotation
    logic [15:0]        atan;
    logic signed [42:0] x_shifted;
    logic signed [42:0] y_shifted;

    bf_cordic_atan u_atan (
        .step  (step),
        .angle (atan)
    );

    assign x_shifted = x >>> step;
    assign y_shifted = y >>> step;

    always_ff @(posedge gclk) begin
        if (start) begin
            if (x_in[39]) begin
                x <= -43'(x_in);
                y <= -43'(y_in);
                z <= 16'h8000;
            end else begin
                x <= 43'(x_in);
                y <= 43'(y_in);
                z <= 16'h0000;
            end
        end else if (!y[42]) begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            z <= z + atan;
        end else begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            z <= z - atan;
        end
    end

    assign angle = z;

    // After a start, x is |x_in| and every micro-rotation adds |y| >> step
    // to it, so x is still zero at done only when both inputs were zero.
    assign zero = x == '0;

endmodule
