// Core side of the register ring. The request from the ring is taken through
// two flops, performed once on the top registers or as a cfg access to a
// partition, and answered with an acknowledge that holds the read data until
// the request falls. Partition reads wait out the partitions' two-cycle
// read latency plus a cycle of margin before the data is taken. A core reset
// leaves the handshake alone: the acknowledge stays up while the request
// does, and a write acknowledged before the reset is performed again after
// it, since the reset has cleared the register it wrote.
module bf_ring_core (
    input  logic               clk,
    input  logic               rst,
    input  logic               crossing_rst,

    // crossing from the ring
    input  logic               req,
    input  logic               req_write,
    input  logic [13:0]        req_addr,
    input  logic [31:0]        req_wdata,
    output logic               ack,
    output logic [31:0]        ack_rdata,

    // configuration bus to the partitions
    output logic [3:0]         slice_cfg_valid,
    output logic               stitch_cfg_valid,
    output logic               cfg_write,
    output logic [7:0]         cfg_addr,
    output logic [31:0]        cfg_wdata,
    input  logic [3:0][31:0]   slice_cfg_rdata,
    input  logic [31:0]        stitch_cfg_rdata,

    // status from the top's units
    input  logic               status_idle,
    input  logic               status_resync,
    input  logic               pair_error,
    input  logic               sync_drop,
    input  logic               length_error,

    // top registers
    output logic               ctrl_enable,
    output logic [13:0]        vsrc,
    output logic [13:0]        origin_x,
    output logic [13:0]        origin_y,
    output logic [13:0]        origin_z,
    output logic [7:0]         step_x,
    output logic [7:0]         step_y,
    output logic [7:0]         step_z,
    output logic [15:0][13:0]  tile_x,
    output logic [15:0][13:0]  tile_y
);

    localparam logic [31:0] ID_VALUE = 32'h4246_0002;

    logic req_seen;

    bf_sync2 #(.WIDTH(1)) u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (req_seen)
    );

    // access sequence
    logic        busy;
    logic [2:0]  step;
    logic        replay;
    logic        start;
    logic        access_write;
    logic [13:0] access_addr;
    logic [31:0] access_wdata;
    logic        issue;
    logic        capture;

    assign start = !busy && !replay && !ack && req_seen;
    assign issue = busy && (step == 3'd0);
    assign capture = busy && (step == 3'd4);

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            step <= '0;
        end else begin
            if (start || (!busy && replay)) begin
                busy <= 1'b1;
                step <= '0;
            end else if (busy) begin
                step <= step + 3'd1;
            end
            if (capture) begin
                busy <= 1'b0;
            end
        end
    end

    // The acknowledge drops only once the ring's request has, even in a core
    // reset, so the ring never completes on a word that is being rewritten.
    always_ff @(posedge clk) begin
        if (crossing_rst) begin
            ack <= 1'b0;
        end else if (rst) begin
            ack <= ack && req_seen;
        end else if (capture) begin
            ack <= ack || !replay;
        end else if (ack && !req_seen) begin
            ack <= 1'b0;
        end
    end

    // A write acknowledged before a core reset, with the request still up,
    // is performed again after it. The ring may complete meanwhile, so the
    // flag outlives the core reset, and only the ring reset clears it.
    always_ff @(posedge clk) begin
        if (crossing_rst) begin
            replay <= 1'b0;
        end else if (rst) begin
            if (ack && req_seen && access_write) begin
                replay <= 1'b1;
            end
        end else if (capture) begin
            replay <= 1'b0;
        end
    end

    // The ring holds these stable while its request is high.
    always_ff @(posedge clk) begin
        if (start) begin
            access_write <= req_write;
            access_addr <= req_addr;
            access_wdata <= req_wdata;
        end
    end

    // address decode
    logic [1:0] region;
    logic       top_hit;
    logic       slice_hit;
    logic       stitch_hit;
    logic       broadcast;
    logic [3:0] slice_select;
    logic [4:0] top_offset;

    assign region = access_addr[13:12];
    assign top_hit = (region == 2'd0) && (access_addr[11:5] == '0);
    assign slice_hit = (region == 2'd1) && !access_addr[11];
    assign stitch_hit = (region == 2'd2) && (access_addr[11:8] == '0);
    assign broadcast = access_addr[10];
    assign top_offset = access_addr[4:0];

    always_comb begin
        slice_select = '0;
        if (broadcast && access_write) begin
            slice_select = 4'b1111;
        end else if (broadcast) begin
            slice_select = 4'b0001;
        end else begin
            slice_select[access_addr[9:8]] = 1'b1;
        end
    end

    // cfg bus
    logic [3:0] slice_read_select;
    logic       stitch_read_select;

    always_ff @(posedge clk) begin
        if (rst) begin
            slice_cfg_valid <= '0;
            stitch_cfg_valid <= 1'b0;
        end else begin
            slice_cfg_valid <= (issue && slice_hit) ? slice_select : 4'b0000;
            stitch_cfg_valid <= issue && stitch_hit;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            cfg_write <= access_write;
            cfg_addr <= access_addr[7:0];
            cfg_wdata <= access_wdata;
            slice_read_select <= (slice_hit && !access_write) ? slice_select : 4'b0000;
            stitch_read_select <= stitch_hit && !access_write;
        end
    end

    // top register writes
    logic top_write;

    assign top_write = issue && top_hit && access_write;

    always_ff @(posedge clk) begin
        if (rst) begin
            ctrl_enable <= 1'b1;
            vsrc <= '0;
            origin_x <= '0;
            origin_y <= '0;
            origin_z <= '0;
            step_x <= '0;
            step_y <= '0;
            step_z <= '0;
            tile_x <= '0;
            tile_y <= '0;
        end else if (top_write) begin
            case (top_offset)
                5'h01: ctrl_enable <= access_wdata[0];
                5'h03: vsrc <= access_wdata[13:0];
                5'h04: begin
                    origin_x <= access_wdata[13:0];
                    origin_y <= access_wdata[29:16];
                end
                5'h05: origin_z <= access_wdata[13:0];
                5'h06: begin
                    step_x <= access_wdata[7:0];
                    step_y <= access_wdata[15:8];
                    step_z <= access_wdata[23:16];
                end
                default: begin
                    if (top_offset[4]) begin
                        tile_x[top_offset[3:0]] <= access_wdata[13:0];
                        tile_y[top_offset[3:0]] <= access_wdata[29:16];
                    end
                end
            endcase
        end
    end

    // Sticky status bits. An event in the cycle of a write-one-to-clear is
    // kept, so no event is lost.
    logic [2:0] status_sticky;
    logic [2:0] status_events;
    logic [2:0] status_clear;

    assign status_events = {length_error, sync_drop, pair_error};
    assign status_clear = (top_write && (top_offset == 5'h02)) ? access_wdata[10:8] : 3'b000;

    always_ff @(posedge clk) begin
        if (rst) begin
            status_sticky <= '0;
        end else begin
            status_sticky <= (status_sticky & ~status_clear) | status_events;
        end
    end

    // top register reads
    logic [31:0] top_read;
    logic [31:0] top_read_held;

    always_comb begin
        top_read = '0;
        if (top_hit) begin
            case (top_offset)
                5'h00: top_read = ID_VALUE;
                5'h01: top_read = {31'd0, ctrl_enable};
                5'h02: top_read = {21'd0, status_sticky, 6'd0, status_resync, status_idle};
                5'h03: top_read = {18'd0, vsrc};
                5'h04: top_read = {2'd0, origin_y, 2'd0, origin_x};
                5'h05: top_read = {18'd0, origin_z};
                5'h06: top_read = {8'd0, step_z, step_y, step_x};
                default: begin
                    if (top_offset[4]) begin
                        top_read = {2'd0, tile_y[top_offset[3:0]], 2'd0, tile_x[top_offset[3:0]]};
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            top_read_held <= access_write ? 32'd0 : top_read;
        end
    end

    // read data, held while the acknowledge is high
    logic [31:0] partition_read;

    always_comb begin
        partition_read = stitch_read_select ? stitch_cfg_rdata : 32'd0;
        for (int s = 0; s < 4; s++) begin
            if (slice_read_select[s]) begin
                partition_read = partition_read | slice_cfg_rdata[s];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (capture && !replay) begin
            ack_rdata <= top_read_held | partition_read;
        end
    end

endmodule
