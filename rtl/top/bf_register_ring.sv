// Ring side of the register ring. A 48-bit shift segment receives frames
// MSB first and sends the previous response out while the next frame shifts
// in. A decoded command raises a request to the core, held with its command,
// address and data until the core's acknowledge comes back through two
// flops. A frame that arrives before the handshake has fully returned to
// idle is answered busy.
module bf_register_ring (
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic        ring_frame,
    input  logic        ring_sdi,
    output logic        ring_sdo,
    output logic        req,
    output logic        req_write,
    output logic [13:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack,
    input  logic [31:0] ack_rdata
);

    logic [47:0] shift;
    logic [47:0] response;
    logic        frame_seen;
    logic        ack_seen;

    bf_sync2 #(.WIDTH(1)) u_ack_sync (
        .clk (ring_clk),
        .d   (ack),
        .q   (ack_seen)
    );

    // frame decode
    logic        decode;
    logic [1:0]  frame_cmd;
    logic        frame_access;
    logic        pending;
    logic        complete;

    assign decode = frame_seen && !ring_frame;
    assign frame_cmd = shift[47:46];
    assign frame_access = (frame_cmd == 2'b01) || (frame_cmd == 2'b10);
    assign pending = req || ack_seen;
    assign complete = req && ack_seen;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            frame_seen <= 1'b0;
        end else begin
            frame_seen <= ring_frame;
        end
    end

    // shift segment
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            shift <= '0;
        end else if (ring_frame) begin
            shift <= {shift[46:0], ring_sdi};
        end else begin
            shift <= response;
        end
    end

    assign ring_sdo = shift[47];

    // request
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            req <= 1'b0;
            req_write <= 1'b0;
            req_addr <= '0;
            req_wdata <= '0;
        end else if (decode && frame_access && !pending) begin
            req <= 1'b1;
            req_write <= frame_cmd[0];
            req_addr <= shift[45:32];
            req_wdata <= shift[31:0];
        end else if (complete) begin
            req <= 1'b0;
        end
    end

    // Response. A busy frame decoded at the edge where a request completes
    // is taken as the later event, so the busy answer is kept.
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            response <= '0;
        end else if (decode && frame_access && pending) begin
            response <= {2'b11, shift[45:32], 32'd0};
        end else if (complete) begin
            if (req_write) begin
                response <= {2'b01, req_addr, 32'd0};
            end else begin
                response <= {2'b10, req_addr, ack_rdata};
            end
        end
    end

endmodule
