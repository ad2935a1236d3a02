// Four-state check of bf_top's control outputs after reset
`timescale 1ns / 1ps

module xcheck_tb;

    // Every input is driven to a known value from time zero, so an unknown
    // control output can only come from a register that reset does not
    // reach. The firing and its zone let the data outputs be checked too,
    // but only while vox_tvalid is high.

    localparam real CLK_PERIOD      = 0.943;
    localparam real RING_PERIOD     = 10.0;
    localparam int  RESET_CYCLES    = 30;
    localparam int  SETTLE_CYCLES   = 20;
    localparam int  WATCHDOG_CYCLES = 8000;

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic ring_rst_n = 1'b0;

    logic         ring_frame  = 1'b0;
    logic         ring_sdi    = 1'b0;
    logic         ring_sdo;
    logic [22:0]  scan_out;
    logic [255:0] ch_tdata    = '0;
    logic [3:0]   ch_tuser    = '0;
    logic         ch_tvalid   = 1'b0;
    logic         ch_tlast    = 1'b0;
    logic         ch_tready;
    logic [63:0]  vox_tdata;
    logic         vox_tvalid;
    logic         vox_tlast;
    logic         vox_tready  = 1'b1;
    logic         sync_valid  = 1'b0;
    logic [3:0]   sync_tile   = '0;
    logic         sync_first  = 1'b0;
    logic         sync_last   = 1'b0;
    logic         sync_newacq = 1'b0;
    logic [3:0]   sync_seq    = '0;
    logic         sync_ready;

    bf_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_frame  (ring_frame),
        .ring_sdi    (ring_sdi),
        .ring_sdo    (ring_sdo),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (23'd0),
        .scan_out    (scan_out),
        .ch_tdata    (ch_tdata),
        .ch_tuser    (ch_tuser),
        .ch_tvalid   (ch_tvalid),
        .ch_tlast    (ch_tlast),
        .ch_tready   (ch_tready),
        .vox_tdata   (vox_tdata),
        .vox_tvalid  (vox_tvalid),
        .vox_tlast   (vox_tlast),
        .vox_tready  (vox_tready),
        .sync_valid  (sync_valid),
        .sync_tile   (sync_tile),
        .sync_first  (sync_first),
        .sync_last   (sync_last),
        .sync_newacq (sync_newacq),
        .sync_seq    (sync_seq),
        .sync_ready  (sync_ready)
    );

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #1.7;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    int     errors = 0;
    longint cycle = 0;
    int     ring_cycle = 0;
    int     voxels = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge ring_clk)
        ring_cycle <= ring_cycle + 1;

    task automatic report(string message);
        errors++;
        if (errors <= 10)
            $display("xcheck: cycle %0d: %s", cycle, message);
    endtask

    // Checks, half a period after each rising edge

    bit core_watch = 1'b0;
    bit ports_closed = 1'b0;
    bit ring_watch = 1'b0;

    always @(negedge clk) begin
        if (ports_closed && (ch_tready !== 1'b0 || sync_ready !== 1'b0 || vox_tvalid !== 1'b0))
            report($sformatf("port not closed in reset: ch_tready %b sync_ready %b vox_tvalid %b",
                             ch_tready, sync_ready, vox_tvalid));
        if (core_watch) begin
            if ($isunknown({ch_tready, sync_ready, vox_tvalid, vox_tlast}))
                report($sformatf("ch_tready %b sync_ready %b vox_tvalid %b vox_tlast %b",
                                 ch_tready, sync_ready, vox_tvalid, vox_tlast));
            if ($isunknown(scan_out))
                report($sformatf("scan_out %b", scan_out));
            if (vox_tvalid === 1'b1 && $isunknown(vox_tdata))
                report($sformatf("vox_tdata %h with vox_tvalid high", vox_tdata));
        end
        if (vox_tvalid === 1'b1 && vox_tready)
            voxels++;
    end

    always @(negedge ring_clk)
        if (ring_watch && $isunknown(ring_sdo))
            report($sformatf("ring_sdo %b", ring_sdo));

    // One firing of a one-tile zone, with the configuration at reset

    task automatic send_firing();
        @(negedge clk);
        while (!sync_ready)
            @(negedge clk);
        sync_first  = 1'b1;
        sync_last   = 1'b1;
        sync_newacq = 1'b1;
        sync_valid  = 1'b1;
        @(negedge clk);
        sync_valid  = 1'b0;
        for (int beat = 0; beat < 512; beat++) begin
            bit taken;
            ch_tdata  = {8{beat[15:0] ^ 16'h5A5A, beat[15:0]}};
            ch_tlast  = beat == 511;
            ch_tvalid = 1'b1;
            do begin
                taken = ch_tready === 1'b1;
                @(negedge clk);
            end while (!taken && cycle < WATCHDOG_CYCLES);
        end
        ch_tvalid = 1'b0;
        ch_tlast  = 1'b0;
    endtask

    initial begin
        repeat (RESET_CYCLES - 10) @(negedge clk);
        ports_closed = 1'b1;
        repeat (10) @(negedge clk);
        ports_closed = 1'b0;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("xcheck: reset released at %0d ps", longint'($realtime * 1000.0));
        repeat (SETTLE_CYCLES) @(negedge clk);
        core_watch = 1'b1;
        fork
            begin
                repeat (SETTLE_CYCLES) @(negedge ring_clk);
                ring_watch = 1'b1;
            end
        join_none

        send_firing();
        while (voxels < 1024 && cycle < WATCHDOG_CYCLES)
            @(negedge clk);
        repeat (20) @(negedge clk);

        if (voxels != 1024)
            report($sformatf("%0d voxels drained of 1024", voxels));
        if (errors == 0)
            $display("XCHECK PASS: control outputs known from %0d cycles after reset, %0d voxels",
                     SETTLE_CYCLES, voxels);
        else
            $display("XCHECK FAIL: %0d errors", errors);
        $finish;
    end

endmodule
