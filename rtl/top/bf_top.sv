// Beamformer top: four slices, the stitch, and the top's own units along the spine
module bf_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_frame,
    input  logic         ring_sdi,
    output logic         ring_sdo,
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [22:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [22:0]  scan_out,
    input  logic [255:0] ch_tdata,
    input  logic [3:0]   ch_tuser,
    input  logic         ch_tvalid,
    input  logic         ch_tlast,
    output logic         ch_tready,
    output logic [63:0]  vox_tdata,
    output logic         vox_tvalid,
    output logic         vox_tlast,
    input  logic         vox_tready,
    input  logic         sync_valid,
    input  logic [3:0]   sync_tile,
    input  logic         sync_first,
    input  logic         sync_last,
    input  logic         sync_newacq,
    input  logic [3:0]   sync_seq,
    output logic         sync_ready
);

    // resets
    logic       port_rst;
    logic       port_open;
    logic       ring_rst;
    logic       crossing_rst;
    logic [3:0] slice_rst;
    logic       stitch_rst;
    logic       ingress_rst;
    logic       tile_rst;
    logic       sequencer_rst;
    logic       ring_core_rst;

    bf_reset_clock u_reset_clock (
        .clk           (clk),
        .rst_n         (rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .test_mode     (test_mode),
        .port_rst      (port_rst),
        .port_open     (port_open),
        .ring_rst      (ring_rst),
        .crossing_rst  (crossing_rst),
        .slice_rst     (slice_rst),
        .stitch_rst    (stitch_rst),
        .ingress_rst   (ingress_rst),
        .tile_rst      (tile_rst),
        .sequencer_rst (sequencer_rst),
        .ring_core_rst (ring_core_rst)
    );

    // register ring
    logic        ring_req;
    logic        ring_req_write;
    logic [13:0] ring_req_addr;
    logic [31:0] ring_req_wdata;
    logic        ring_ack;
    logic [31:0] ring_ack_rdata;

    bf_register_ring u_register_ring (
        .ring_clk   (ring_clk),
        .ring_rst   (ring_rst),
        .ring_frame (ring_frame),
        .ring_sdi   (ring_sdi),
        .ring_sdo   (ring_sdo),
        .req        (ring_req),
        .req_write  (ring_req_write),
        .req_addr   (ring_req_addr),
        .req_wdata  (ring_req_wdata),
        .ack        (ring_ack),
        .ack_rdata  (ring_ack_rdata)
    );

    logic [3:0]        slice_cfg_valid;
    logic              stitch_cfg_valid;
    logic              cfg_write;
    logic [7:0]        cfg_addr;
    logic [31:0]       cfg_wdata;
    logic [3:0][31:0]  slice_cfg_rdata;
    logic [31:0]       stitch_cfg_rdata;
    logic              status_idle;
    logic              status_resync;
    logic              pair_error;
    logic              sync_drop;
    logic              length_error;
    logic              ctrl_enable;
    logic [13:0]       vsrc;
    logic [13:0]       origin_x;
    logic [13:0]       origin_y;
    logic [13:0]       origin_z;
    logic [7:0]        step_x;
    logic [7:0]        step_y;
    logic [7:0]        step_z;
    logic [15:0][13:0] tile_x;
    logic [15:0][13:0] tile_y;

    bf_ring_core u_ring_core (
        .clk              (clk),
        .rst              (ring_core_rst),
        .crossing_rst     (crossing_rst),
        .req              (ring_req),
        .req_write        (ring_req_write),
        .req_addr         (ring_req_addr),
        .req_wdata        (ring_req_wdata),
        .ack              (ring_ack),
        .ack_rdata        (ring_ack_rdata),
        .slice_cfg_valid  (slice_cfg_valid),
        .stitch_cfg_valid (stitch_cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .slice_cfg_rdata  (slice_cfg_rdata),
        .stitch_cfg_rdata (stitch_cfg_rdata),
        .status_idle      (status_idle),
        .status_resync    (status_resync),
        .pair_error       (pair_error),
        .sync_drop        (sync_drop),
        .length_error     (length_error),
        .ctrl_enable      (ctrl_enable),
        .vsrc             (vsrc),
        .origin_x         (origin_x),
        .origin_y         (origin_y),
        .origin_z         (origin_z),
        .step_x           (step_x),
        .step_y           (step_y),
        .step_z           (step_z),
        .tile_x           (tile_x),
        .tile_y           (tile_y)
    );

    // channel ingress
    logic         start_load;
    logic         start_discard;
    logic         beat_waiting;
    logic [3:0]   beat_user;
    logic         ingress_idle;
    logic         load_end;
    logic [255:0] win_data;
    logic [3:0]   win_valid;
    logic         win_first;

    bf_ingress u_ingress (
        .clk           (clk),
        .rst           (ingress_rst),
        .scan_en       (scan_en),
        .ch_tdata      (ch_tdata),
        .ch_tuser      (ch_tuser),
        .ch_tvalid     (ch_tvalid),
        .ch_tlast      (ch_tlast),
        .ch_tready     (ch_tready),
        .start_load    (start_load),
        .start_discard (start_discard),
        .beat_waiting  (beat_waiting),
        .beat_user     (beat_user),
        .idle          (ingress_idle),
        .load_end      (load_end),
        .length_error  (length_error),
        .win_data      (win_data),
        .win_valid     (win_valid),
        .win_first     (win_first)
    );

    // tile control
    logic [1:0] zone_free;
    logic       fire_valid;
    logic [3:0] fire_tile;
    logic       fire_first;
    logic       fire_last;
    logic       fire_newacq;
    logic       fire_buffer;
    logic [3:0] fire_zone;
    logic       pass_done;

    bf_tile_control u_tile_control (
        .clk           (clk),
        .rst           (tile_rst),
        .port_rst      (port_rst),
        .port_open     (port_open),
        .ctrl_enable   (ctrl_enable),
        .sync_valid    (sync_valid),
        .sync_tile     (sync_tile),
        .sync_first    (sync_first),
        .sync_last     (sync_last),
        .sync_newacq   (sync_newacq),
        .sync_seq      (sync_seq),
        .sync_ready    (sync_ready),
        .ch_tvalid     (ch_tvalid),
        .ch_tlast      (ch_tlast),
        .ch_tready     (ch_tready),
        .beat_waiting  (beat_waiting),
        .beat_user     (beat_user),
        .ingress_idle  (ingress_idle),
        .load_end      (load_end),
        .start_load    (start_load),
        .start_discard (start_discard),
        .zone_free     (zone_free),
        .fire_valid    (fire_valid),
        .fire_tile     (fire_tile),
        .fire_first    (fire_first),
        .fire_last     (fire_last),
        .fire_newacq   (fire_newacq),
        .fire_buffer   (fire_buffer),
        .fire_zone     (fire_zone),
        .pass_done     (pass_done),
        .status_idle   (status_idle),
        .status_resync (status_resync),
        .pair_error    (pair_error),
        .sync_drop     (sync_drop)
    );

    // geometry sequencer
    logic        geo_valid;
    logic [13:0] geo_x;
    logic [13:0] geo_y;
    logic [13:0] geo_z;
    logic [15:0] geo_tx;
    logic        tag_valid;
    logic [9:0]  tag_index;
    logic [3:0]  tag_tile;
    logic        tag_first;
    logic        tag_last;
    logic        tag_buffer;

    bf_geometry_sequencer u_geometry_sequencer (
        .clk         (clk),
        .rst         (sequencer_rst),
        .vsrc        (vsrc),
        .origin_x    (origin_x),
        .origin_y    (origin_y),
        .origin_z    (origin_z),
        .step_x      (step_x),
        .step_y      (step_y),
        .step_z      (step_z),
        .tile_x      (tile_x),
        .tile_y      (tile_y),
        .fire_valid  (fire_valid),
        .fire_tile   (fire_tile),
        .fire_first  (fire_first),
        .fire_last   (fire_last),
        .fire_buffer (fire_buffer),
        .fire_zone   (fire_zone),
        .load_end    (load_end),
        .pass_done   (pass_done),
        .geo_valid   (geo_valid),
        .geo_x       (geo_x),
        .geo_y       (geo_y),
        .geo_z       (geo_z),
        .geo_tx      (geo_tx),
        .tag_valid   (tag_valid),
        .tag_index   (tag_index),
        .tag_tile    (tag_tile),
        .tag_first   (tag_first),
        .tag_last    (tag_last),
        .tag_buffer  (tag_buffer)
    );

    // slices
    logic [3:0]        psum_valid;
    logic [3:0][19:0]  psum_i;
    logic [3:0][19:0]  psum_q;

    bf_slice u_slice0 (
        .clk        (clk),
        .rst        (slice_rst[0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0]),
        .cfg_valid  (slice_cfg_valid[0]),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (slice_cfg_rdata[0]),
        .win_data   (win_data),
        .win_valid  (win_valid[0]),
        .win_half   (1'b0),
        .win_first  (win_first),
        .geo_valid  (geo_valid),
        .geo_x      (geo_x),
        .geo_y      (geo_y),
        .geo_z      (geo_z),
        .geo_tx     (geo_tx),
        .psum_valid (psum_valid[0]),
        .psum_i     (psum_i[0]),
        .psum_q     (psum_q[0])
    );

    bf_slice u_slice1 (
        .clk        (clk),
        .rst        (slice_rst[1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4]),
        .cfg_valid  (slice_cfg_valid[1]),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (slice_cfg_rdata[1]),
        .win_data   (win_data),
        .win_valid  (win_valid[1]),
        .win_half   (1'b1),
        .win_first  (win_first),
        .geo_valid  (geo_valid),
        .geo_x      (geo_x),
        .geo_y      (geo_y),
        .geo_z      (geo_z),
        .geo_tx     (geo_tx),
        .psum_valid (psum_valid[1]),
        .psum_i     (psum_i[1]),
        .psum_q     (psum_q[1])
    );

    bf_slice u_slice2 (
        .clk        (clk),
        .rst        (slice_rst[2]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8]),
        .cfg_valid  (slice_cfg_valid[2]),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (slice_cfg_rdata[2]),
        .win_data   (win_data),
        .win_valid  (win_valid[2]),
        .win_half   (1'b0),
        .win_first  (win_first),
        .geo_valid  (geo_valid),
        .geo_x      (geo_x),
        .geo_y      (geo_y),
        .geo_z      (geo_z),
        .geo_tx     (geo_tx),
        .psum_valid (psum_valid[2]),
        .psum_i     (psum_i[2]),
        .psum_q     (psum_q[2])
    );

    bf_slice u_slice3 (
        .clk        (clk),
        .rst        (slice_rst[3]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12]),
        .cfg_valid  (slice_cfg_valid[3]),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (slice_cfg_rdata[3]),
        .win_data   (win_data),
        .win_valid  (win_valid[3]),
        .win_half   (1'b1),
        .win_first  (win_first),
        .geo_valid  (geo_valid),
        .geo_x      (geo_x),
        .geo_y      (geo_y),
        .geo_z      (geo_z),
        .geo_tx     (geo_tx),
        .psum_valid (psum_valid[3]),
        .psum_i     (psum_i[3]),
        .psum_q     (psum_q[3])
    );

    // stitch
    bf_stitch u_stitch (
        .clk         (clk),
        .rst         (stitch_rst),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[19:16]),
        .scan_out    (scan_out[19:16]),
        .cfg_valid   (stitch_cfg_valid),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (stitch_cfg_rdata),
        .psum0_valid (psum_valid[0]),
        .psum0_i     (psum_i[0]),
        .psum0_q     (psum_q[0]),
        .psum1_valid (psum_valid[1]),
        .psum1_i     (psum_i[1]),
        .psum1_q     (psum_q[1]),
        .psum2_valid (psum_valid[2]),
        .psum2_i     (psum_i[2]),
        .psum2_q     (psum_q[2]),
        .psum3_valid (psum_valid[3]),
        .psum3_i     (psum_i[3]),
        .psum3_q     (psum_q[3]),
        .tag_valid   (tag_valid),
        .tag_index   (tag_index),
        .tag_tile    (tag_tile),
        .tag_first   (tag_first),
        .tag_last    (tag_last),
        .tag_buffer  (tag_buffer),
        .fire_valid  (fire_valid),
        .fire_tile   (fire_tile),
        .fire_first  (fire_first),
        .fire_last   (fire_last),
        .fire_newacq (fire_newacq),
        .fire_buffer (fire_buffer),
        .zone_free   (zone_free),
        .vox_tdata   (vox_tdata),
        .vox_tvalid  (vox_tvalid),
        .vox_tlast   (vox_tlast),
        .vox_tready  (vox_tready)
    );

    // The top's own chains (20 and 21 on clk, 22 on ring_clk) are stitched
    // after placement.
    assign scan_out[22:20] = 3'b000;

endmodule
