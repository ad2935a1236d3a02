// Turns a tile's correlation sum into its entry of the next correction
// table. The vectoring CORDIC gives the angle by which the tile leads the
// previous one, the running residual adds it up from the zone's reference
// tile, and NEXT[t] = CORR[t] - (residual >> SHIFT) is written one cycle
// later. A reference tile skips the CORDIC and writes with a zero residual,
// and a tile whose sums are both zero keeps the previous tile's residual.
module bf_angle_estimator (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic [2:0]         shift,

    // end of a tile
    input  logic               tile_done,
    input  logic [3:0]         tile_done_tile,
    input  logic               tile_done_reference,
    input  logic signed [39:0] correlation_real,
    input  logic signed [39:0] correlation_imag,

    // tables
    input  logic [15:0][15:0]  corr_table,
    output logic               next_write,
    output logic [3:0]         next_write_tile,
    output logic [15:0]        next_write_value,

    output logic               busy
);

    typedef enum logic [1:0] {
        IDLE   = 2'd0,
        VECTOR = 2'd1,
        WRITE  = 2'd2
    } estimator_state_t;

    estimator_state_t state;
    logic [3:0]       tile;
    logic signed [15:0] residual;
    logic             vector_start;
    logic             vector_busy;
    logic             vector_done;
    logic             vector_zero;
    logic [15:0]      theta;

    assign vector_start = tile_done && !tile_done_reference;

    bf_cordic_vector u_cordic_vector (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .start   (vector_start),
        .x_in    (correlation_real),
        .y_in    (correlation_imag),
        .busy    (vector_busy),
        .done    (vector_done),
        .zero    (vector_zero),
        .angle   (theta)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (tile_done) begin
                        state <= tile_done_reference ? WRITE : VECTOR;
                    end
                end
                VECTOR: begin
                    if (vector_done) begin
                        state <= WRITE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // residual against the zone's reference tile
    always_ff @(posedge clk) begin
        if (tile_done) begin
            tile <= tile_done_tile;
            if (tile_done_reference) begin
                residual <= '0;
            end
        end else if (state == VECTOR && vector_done && !vector_zero) begin
            residual <= residual + theta;
        end
    end

    // NEXT entry
    logic signed [15:0] step;

    assign step = residual >>> shift;
    assign next_write = state == WRITE;
    assign next_write_tile = tile;
    assign next_write_value = corr_table[tile] - step;

    assign busy = state != IDLE || vector_busy;

endmodule
