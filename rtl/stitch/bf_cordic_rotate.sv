// Cosine and sine of a correction angle by an iterative rotating CORDIC.
// A start folds the angle into the quarter turn around zero and loads the
// gain-compensated unit vector, then one micro-rotation runs per cycle for
// 16 cycles and a last cycle turns the result back by the quarter turns.
// The result holds until the next start, so it serves as the pending value.
module bf_cordic_rotate (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic               start,
    input  logic [15:0]        angle,
    output logic               done,
    output logic signed [15:0] cosine,
    output logic signed [15:0] sine
);

    localparam logic signed [17:0] GAIN_START = 18'sd9949;

    logic               busy;
    logic [4:0]         step;
    logic [1:0]         quadrant;
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [16:0] z;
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
                step <= step + 5'd1;
                if (step == 5'd16) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // folding into -1/8 .. 1/8 turn
    logic [1:0]  start_quadrant;
    logic [15:0] remainder;

    assign start_quadrant = 2'((angle + 16'h2000) >> 14);
    assign remainder = angle - {start_quadrant, 14'd0};

    // one micro-rotation
    logic [15:0]        atan;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;

    bf_cordic_atan u_atan (
        .step  (step[3:0]),
        .angle (atan)
    );

    assign x_shifted = x >>> step[3:0];
    assign y_shifted = y >>> step[3:0];

    always_ff @(posedge gclk) begin
        if (start) begin
            x <= GAIN_START;
            y <= '0;
            z <= {remainder[15], remainder};
            quadrant <= start_quadrant;
        end else if (step[4]) begin
            case (quadrant)
                2'd0: begin
                    x <= x;
                    y <= y;
                end
                2'd1: begin
                    x <= -y;
                    y <= x;
                end
                2'd2: begin
                    x <= -x;
                    y <= -y;
                end
                default: begin
                    x <= y;
                    y <= -x;
                end
            endcase
        end else if (!z[16]) begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            z <= z - 17'(atan);
        end else begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            z <= z + 17'(atan);
        end
    end

    assign cosine = x[15:0];
    assign sine = y[15:0];

endmodule
