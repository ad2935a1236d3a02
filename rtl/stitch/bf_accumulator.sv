// Read-add-write of the accumulating zone, and the state of both zone
// buffers. Voxel v of buffer b sits in bank 8b + v[9:7] at address v[6:0].
// The old word is read two cycles ahead of the add and registered, and the
// sum is written 5 cycles after the partial sums entered the stitch. The
// first tile of a zone writes without reading.
module bf_accumulator (
    input  logic                  clk,
    input  logic                  rst,

    // voxel tag at the input register
    input  logic                  voxel_valid,
    input  logic [9:0]            voxel_index,
    input  logic                  voxel_first,
    input  logic                  voxel_last,
    input  logic                  voxel_buffer,

    // rotated sum, three cycles later
    input  logic signed [25:0]    rotated_i,
    input  logic signed [25:0]    rotated_q,

    // firing start
    input  logic                  fire_valid,
    input  logic                  fire_first,
    input  logic                  fire_last,
    input  logic                  fire_buffer,

    // drain
    input  logic                  drain_start,
    input  logic                  drain_start_buffer,
    input  logic                  drain_release,
    input  logic                  drain_release_buffer,
    output logic [1:0]            drain_ready,

    // banks
    input  logic [15:0][63:0]     bank_rdata,
    output logic [15:0]           read_enable,
    output logic [6:0]            read_address,
    output logic [15:0]           write_enable,
    output logic [6:0]            write_address,
    output logic [63:0]           write_data,

    output logic [1:0]            zone_free,
    output logic [1:0]            zone_accumulating,
    output logic [1:0]            zone_full,
    output logic [1:0]            zone_draining
);

    typedef enum logic [1:0] {
        FREE         = 2'd0,
        ACCUMULATING = 2'd1,
        FULL         = 2'd2,
        DRAINING     = 2'd3
    } zone_state_t;

    // tag pipeline
    logic [3:1]       stage_valid;
    logic [3:1]       stage_first;
    logic [3:1]       stage_zone_end;
    logic [3:0]       stage_bank [3:1];
    logic [6:0]       stage_address [3:1];

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[2:1], voxel_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_first <= {stage_first[2:1], voxel_first};
        stage_zone_end <= {stage_zone_end[2:1], voxel_last && voxel_index == 10'd1023};
        stage_bank[1] <= {voxel_buffer, voxel_index[9:7]};
        stage_address[1] <= voxel_index[6:0];
        for (int s = 2; s <= 3; s++) begin
            stage_bank[s] <= stage_bank[s-1];
            stage_address[s] <= stage_address[s-1];
        end
    end

    // read of the old word
    logic [15:0] bank_select;

    always_comb begin
        bank_select = '0;
        bank_select[{voxel_buffer, voxel_index[9:7]}] = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_enable <= '0;
        end else if (voxel_valid && !voxel_first) begin
            read_enable <= bank_select;
        end else begin
            read_enable <= '0;
        end
    end

    always_ff @(posedge clk) begin
        read_address <= voxel_index[6:0];
    end

    // The bank answers in the cycle after its read edge, so the word is
    // taken at the end of stage 2 and the add starts from a register.
    logic signed [31:0] old_i;
    logic signed [31:0] old_q;

    always_ff @(posedge clk) begin
        old_i <= bank_rdata[stage_bank[2]][31:0];
        old_q <= bank_rdata[stage_bank[2]][63:32];
    end

    // saturating add
    logic signed [32:0] total_i;
    logic signed [32:0] total_q;
    logic signed [31:0] new_i;
    logic signed [31:0] new_q;

    assign total_i = stage_first[3] ? 33'(rotated_i) : 33'(old_i) + 33'(rotated_i);
    assign total_q = stage_first[3] ? 33'(rotated_q) : 33'(old_q) + 33'(rotated_q);

    always_comb begin
        if (total_i[32] != total_i[31]) begin
            new_i = total_i[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
        end else begin
            new_i = total_i[31:0];
        end
        if (total_q[32] != total_q[31]) begin
            new_q = total_q[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
        end else begin
            new_q = total_q[31:0];
        end
    end

    // write
    logic [15:0] write_select;
    logic        zone_end;
    logic        zone_end_buffer;

    always_comb begin
        write_select = '0;
        write_select[stage_bank[3]] = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_enable <= '0;
            zone_end <= 1'b0;
        end else begin
            write_enable <= stage_valid[3] ? write_select : '0;
            zone_end <= stage_valid[3] && stage_zone_end[3];
        end
    end

    always_ff @(posedge clk) begin
        write_address <= stage_address[3];
        write_data <= {new_q, new_i};
        zone_end_buffer <= stage_bank[3][3];
    end

    // zone buffer states
    zone_state_t state [2];
    logic [1:0]  last_tile_seen;
    logic        fire_opens;

    assign fire_opens = fire_valid && fire_first;

    for (genvar b = 0; b < 2; b++) begin : g_zone
        logic completes;
        logic abandoned;

        assign completes = zone_end && zone_end_buffer == 1'(b);

        // A new zone in the other buffer means a zone still accumulating
        // here without its last tile can never complete, so it is dropped.
        assign abandoned = fire_opens && fire_buffer != 1'(b) && state[b] == ACCUMULATING && !last_tile_seen[b];

        always_ff @(posedge clk) begin
            if (rst) begin
                state[b] <= FREE;
                last_tile_seen[b] <= 1'b0;
            end else begin
                if (drain_release && drain_release_buffer == 1'(b)) begin
                    state[b] <= FREE;
                end else if (drain_start && drain_start_buffer == 1'(b)) begin
                    state[b] <= DRAINING;
                end else if (completes) begin
                    state[b] <= FULL;
                end else if (fire_opens && fire_buffer == 1'(b)) begin
                    state[b] <= ACCUMULATING;
                end else if (abandoned) begin
                    state[b] <= FREE;
                end
                if (fire_opens && fire_buffer == 1'(b)) begin
                    last_tile_seen[b] <= fire_last;
                end else if (fire_valid && fire_last && fire_buffer == 1'(b)) begin
                    last_tile_seen[b] <= 1'b1;
                end
            end
        end

        assign drain_ready[b] = state[b] == FULL || completes;
        assign zone_accumulating[b] = state[b] == ACCUMULATING;
        assign zone_full[b] = state[b] == FULL;
        assign zone_draining[b] = state[b] == DRAINING;

        always_ff @(posedge clk) begin
            if (rst) begin
                zone_free[b] <= 1'b1;
            end else begin
                zone_free[b] <= state[b] == FREE;
            end
        end
    end

    // A zone opens only on a free buffer.
    zone_opens_on_free_buffer : assert property (
        @(posedge clk) disable iff (rst !== 1'b0) fire_opens |-> state[fire_buffer] == FREE
    );

endmodule
