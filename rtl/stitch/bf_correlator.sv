// Cross-correlates the overlap voxels of a tile with those of the previous
// tile. Each overlap voxel's rotated value is scaled to 16 bits and stored in
// one overlap SRAM while the previous tile's value at the same address is
// read from the other, and the two SRAMs swap roles at every tile. The
// products take two stages and the complex sum one 40-bit add a cycle.
module bf_correlator (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic [9:0]         overlap_base,

    // voxel tag at the input register
    input  logic               voxel_valid,
    input  logic [9:0]         voxel_index,
    input  logic [3:0]         voxel_tile,
    input  logic               voxel_first,

    // rotated sum, three cycles later
    input  logic signed [25:0] rotated_i,
    input  logic signed [25:0] rotated_q,

    // overlap SRAMs
    output logic [1:0]         overlap_ce,
    output logic [1:0]         overlap_we,
    output logic [1:0][7:0]    overlap_address,
    output logic [31:0]        overlap_wdata,
    input  logic [1:0][31:0]   overlap_rdata,

    // end of a tile
    output logic               tile_done,
    output logic [3:0]         tile_done_tile,
    output logic               tile_done_reference,
    output logic signed [39:0] correlation_real,
    output logic signed [39:0] correlation_imag
);

    // overlap decode
    logic [10:0] offset;
    logic        in_overlap;

    assign offset = {1'b0, voxel_index} - {1'b0, overlap_base};
    assign in_overlap = voxel_valid && offset[10:8] == 3'd0;

    // control pipeline
    logic [6:1] stage_overlap;
    logic [6:1] stage_first_voxel;
    logic [7:1] stage_end;
    logic [7:0] stage_address [3:1];
    logic [3:0] stage_tile [7:1];

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_overlap <= '0;
            stage_first_voxel <= '0;
            stage_end <= '0;
        end else begin
            stage_overlap <= {stage_overlap[5:1], in_overlap};
            stage_first_voxel <= {stage_first_voxel[5:1], voxel_valid && voxel_index == 10'd0};
            stage_end <= {stage_end[6:1], voxel_valid && voxel_index == 10'd1023};
        end
    end

    always_ff @(posedge clk) begin
        stage_address[1] <= offset[7:0];
        stage_address[2] <= stage_address[1];
        stage_address[3] <= stage_address[2];
        stage_tile[1] <= voxel_tile;
        for (int s = 2; s <= 7; s++) begin
            stage_tile[s] <= stage_tile[s-1];
        end
    end

    // Tile start. The SRAM stored last becomes the one read, and the tile is
    // a reference unless the previous tile of its zone filled that SRAM.
    logic       store_select;
    logic [1:0] stored;
    logic       reference;

    always_ff @(posedge clk) begin
        if (rst) begin
            store_select <= 1'b0;
            stored <= 2'b00;
            reference <= 1'b1;
        end else begin
            if (voxel_valid && voxel_index == 10'd0) begin
                store_select <= !store_select;
                stored[!store_select] <= 1'b0;
                reference <= voxel_first || !stored[store_select];
            end
            if (stage_end[7]) begin
                stored[store_select] <= 1'b1;
            end
        end
    end

    // SRAM requests: read two cycles ahead of the value, write with it
    logic read_request;
    logic write_request;

    assign read_request = stage_overlap[1] && !reference;
    assign write_request = stage_overlap[3];

    for (genvar n = 0; n < 2; n++) begin : g_overlap_port
        always_ff @(posedge clk) begin
            if (rst) begin
                overlap_ce[n] <= 1'b0;
                overlap_we[n] <= 1'b0;
            end else if (store_select == 1'(n)) begin
                overlap_ce[n] <= write_request;
                overlap_we[n] <= 1'b1;
            end else begin
                overlap_ce[n] <= read_request;
                overlap_we[n] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (store_select == 1'(n)) begin
                overlap_address[n] <= stage_address[3];
            end else begin
                overlap_address[n] <= stage_address[1];
            end
        end
    end

    // The datapath below is clocked only around overlap voxels.
    logic gclk;

    bf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (stage_overlap[3] | stage_overlap[4] | stage_overlap[5] | stage_overlap[6] | stage_first_voxel[6]),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // scaled current value, previous value
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [26:0] rounded_i;
    logic signed [26:0] rounded_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [21:0] scaled_i;
    logic signed [21:0] scaled_q;
    logic signed [15:0] current_i;
    logic signed [15:0] current_q;
    logic signed [15:0] previous_i;
    logic signed [15:0] previous_q;

    assign rounded_i = 27'(rotated_i) + 27'sd16;
    assign rounded_q = 27'(rotated_q) + 27'sd16;
    assign scaled_i = rounded_i[26:5];
    assign scaled_q = rounded_q[26:5];

    always_ff @(posedge gclk) begin
        if (scaled_i > 22'sd32767) begin
            current_i <= 16'sd32767;
        end else if (scaled_i < -22'sd32767) begin
            current_i <= -16'sd32767;
        end else begin
            current_i <= scaled_i[15:0];
        end
        if (scaled_q > 22'sd32767) begin
            current_q <= 16'sd32767;
        end else if (scaled_q < -22'sd32767) begin
            current_q <= -16'sd32767;
        end else begin
            current_q <= scaled_q[15:0];
        end
        previous_i <= overlap_rdata[!store_select][15:0];
        previous_q <= overlap_rdata[!store_select][31:16];
    end

    assign overlap_wdata = {current_q, current_i};

    // products on 8-bit halves of the previous value
    logic signed [7:0]  previous_i_high;
    logic signed [7:0]  previous_q_high;
    logic signed [8:0]  previous_i_low;
    logic signed [8:0]  previous_q_low;
    logic signed [24:0] ii_high;
    logic signed [24:0] qq_high;
    logic signed [24:0] qi_high;
    logic signed [24:0] iq_high;
    logic signed [24:0] ii_low;
    logic signed [24:0] qq_low;
    logic signed [24:0] qi_low;
    logic signed [24:0] iq_low;

    assign previous_i_high = previous_i[15:8];
    assign previous_q_high = previous_q[15:8];
    assign previous_i_low = {1'b0, previous_i[7:0]};
    assign previous_q_low = {1'b0, previous_q[7:0]};

    always_ff @(posedge gclk) begin
        ii_high <= 25'(current_i * previous_i_high);
        qq_high <= 25'(current_q * previous_q_high);
        qi_high <= 25'(current_q * previous_i_high);
        iq_high <= 25'(current_i * previous_q_high);
        ii_low <= 25'(current_i * previous_i_low);
        qq_low <= 25'(current_q * previous_q_low);
        qi_low <= 25'(current_q * previous_i_low);
        iq_low <= 25'(current_i * previous_q_low);
    end

    logic signed [33:0] term_real;
    logic signed [33:0] term_imag;

    always_ff @(posedge gclk) begin
        term_real <= ((34'(ii_high) + 34'(qq_high)) <<< 8) + 34'(ii_low) + 34'(qq_low);
        term_imag <= ((34'(qi_high) - 34'(iq_high)) <<< 8) + 34'(qi_low) - 34'(iq_low);
    end

    // complex sum, restarted at voxel 0 of every tile
    logic accumulate;

    assign accumulate = stage_overlap[6] && !reference;

    always_ff @(posedge gclk) begin
        if (stage_first_voxel[6]) begin
            correlation_real <= accumulate ? 40'(term_real) : '0;
            correlation_imag <= accumulate ? 40'(term_imag) : '0;
        end else if (accumulate) begin
            correlation_real <= correlation_real + 40'(term_real);
            correlation_imag <= correlation_imag + 40'(term_imag);
        end
    end

    assign tile_done = stage_end[7];
    assign tile_done_tile = stage_tile[7];
    assign tile_done_reference = reference;

endmodule
