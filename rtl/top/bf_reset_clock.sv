// Reset synchronizers, the core reset tree and the port-flop window
module bf_reset_clock (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    input  logic       test_mode,
    output logic       port_rst,
    output logic       port_open,
    output logic       ring_rst,
    output logic       crossing_rst,
    output logic [3:0] slice_rst,
    output logic       stitch_rst,
    output logic       ingress_rst,
    output logic       tile_rst,
    output logic       sequencer_rst,
    output logic       ring_core_rst
);

    localparam int OPEN_DELAY = 5;

    logic core_rst;

    bf_reset_sync u_core_sync (
        .clk         (clk),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst         (core_rst)
    );

    bf_reset_sync u_ring_sync (
        .clk         (ring_clk),
        .rst_n_async (ring_rst_n),
        .test_mode   (test_mode),
        .rst         (ring_rst)
    );

    // The core's half of the ring crossing outlives a core reset, so the
    // ring reset clears it at power-up through a synchronizer of its own.
    // Test mode holds that synchronizer out of reset, because the tester
    // times ring_rst_n against ring_clk only, and the crossing's flops are
    // reached by scan.
    logic crossing_rst_n;

    assign crossing_rst_n = ring_rst_n || test_mode;

    bf_reset_sync u_crossing_sync (
        .clk         (clk),
        .rst_n_async (crossing_rst_n),
        .test_mode   (test_mode),
        .rst         (crossing_rst)
    );

    // The port flops close on the first edge of the synchronized reset.
    assign port_rst = core_rst;

    // The stitch takes the synchronizer output without a tree stage, because
    // its vox_tvalid port flop must close by the fourth edge after rst_n falls
    // and the stitch registers rst at its port.
    assign stitch_rst = core_rst;

    // reset tree, one stage
    always_ff @(posedge clk) begin
        slice_rst <= {4{core_rst}};
        ingress_rst <= core_rst;
        tile_rst <= core_rst;
        sequencer_rst <= core_rst;
        ring_core_rst <= core_rst;
    end

    // Ports reopen 10 edges after rst_n rises: four through the synchronizer,
    // then OPEN_DELAY + 1 more.
    logic [2:0] open_count;

    always_ff @(posedge clk) begin
        if (port_rst) begin
            open_count <= '0;
            port_open <= 1'b0;
        end else begin
            if (!port_open) begin
                open_count <= open_count + 3'd1;
            end
            if (open_count == 3'(OPEN_DELAY)) begin
                port_open <= 1'b1;
            end
        end
    end

endmodule
