// Self-checking top-level testbench of bf_top. Runs are chosen by +test=NAME.
`timescale 1ns / 1ps

module bf_tb;

    // The bench acts on falling clock edges only: inputs change and outputs
    // are sampled half a period away from the rising edge, so a zero-delay
    // netlist with a buffered clock tree sees no race.

    real   period_ns = 0.943;
    string test_name = "workload";
    string case_path;

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic ring_rst_n = 1'b0;

    logic         ring_frame  = 1'b0;
    logic         ring_sdi    = 1'b0;
    logic         ring_sdo;
    logic         test_mode   = 1'b0;
    logic [22:0]  scan_out;
    logic [255:0] ch_tdata    = '0;
    logic [3:0]   ch_tuser    = '0;
    logic         ch_tvalid   = 1'b0;
    logic         ch_tlast    = 1'b0;
    logic         ch_tready;
    logic [63:0]  vox_tdata;
    logic         vox_tvalid;
    logic         vox_tlast;
    logic         vox_tready  = 1'b0;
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
        .test_mode   (test_mode),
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

    // Vectors

    logic [63:0]  ring_mem   [0:255];
    logic [159:0] firing_mem [0:63];
    logic [63:0]  zone_mem   [0:127];
    logic [63:0]  voxel_mem  [0:1023];

    int ring_count   = 0;
    int firing_count = 0;
    int final_set    = 0;
    int zone_count   = 0;

    function automatic logic [159:0] firing(int index);
        return firing_mem[index + 1];
    endfunction

    function automatic int firing_length(int index);
        return firing(index)[137:128] == 10'd0 ? 512 : int'(firing(index)[137:128]);
    endfunction

    function automatic logic [63:0] zone_flags(int index);
        return zone_mem[2 * index + 1];
    endfunction

    function automatic logic [63:0] zone_signature(int index);
        return zone_mem[2 * index + 2];
    endfunction

    // Errors and counters

    int      errors = 0;
    int      zones_checked = 0;
    int      voxels_checked = 0;
    int      responses_checked = 0;
    int      syncs_sent = 0;
    int      sync_waits = 0;
    longint  cycle  = 0;
    bit      checks_on = 1'b0;

    task automatic fail(string message);
        errors++;
        if (errors <= 20)
            $display("BENCH FAIL %0t ns cycle %0d: %s", $realtime, cycle, message);
    endtask

    // Bench pseudo-random source, separate from $urandom so that runs repeat
    logic [31:0] bench_random = 32'h2545F491;

    function automatic logic [31:0] next_random();
        bench_random ^= bench_random << 13;
        bench_random ^= bench_random >> 17;
        bench_random ^= bench_random << 5;
        return bench_random;
    endfunction

    // Clocks

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #1.7;
        forever begin
            #5.0;
            ring_clk = ~ring_clk;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Core reset window
    //
    // The ports must be closed from the fourth rising edge after rst_n falls
    // until at least 8 edges after it rises, and sync_ready must be back by
    // edge 16 (the queue is empty then and CTRL.ENABLE resets to 1).

    int rst_low_edges  = 0;
    int rst_high_edges = 1000;

    always @(posedge clk) begin
        if (!rst_n) begin
            rst_low_edges  <= rst_low_edges + 1;
            rst_high_edges <= 0;
        end else begin
            rst_low_edges <= 0;
            if (rst_high_edges < 1000)
                rst_high_edges <= rst_high_edges + 1;
        end
    end

    function automatic bit core_closed();
        return (!rst_n && rst_low_edges >= 4) || (rst_n && rst_high_edges < 8);
    endfunction

    bit sync_ready_back = 1'b1;

    always @(negedge clk) begin
        if (!rst_n)
            sync_ready_back = 1'b0;
        else if (sync_ready)
            sync_ready_back = 1'b1;
        if (checks_on && core_closed() && (ch_tready || sync_ready || vox_tvalid))
            fail($sformatf("port open in core reset: ch_tready %b sync_ready %b vox_tvalid %b",
                           ch_tready, sync_ready, vox_tvalid));
        if (checks_on && rst_n && rst_high_edges == 16 && !sync_ready_back)
            fail("sync_ready still low 16 cycles after rst_n rose");
    end

    // Channel store
    //
    // Firings are queued when their sync is sent. The store is not reset
    // with the core, so it finishes an interrupted firing after a reset.

    int          store_queue[$];
    bit          store_active = 1'b0;
    int          store_index  = 0;
    int          store_beat   = 0;
    logic [31:0] store_state  = 32'd1;
    bit          store_taken_snap = 1'b0;
    int          store_gap_percent = 0;
    int          store_length = 512;
    int          beats_accepted[0:63];
    longint      first_beat_cycle[0:63];
    bit          store_queued[0:63];

    initial
        for (int i = 0; i < 64; i++) begin
            beats_accepted[i]   = 0;
            first_beat_cycle[i] = -1;
            store_queued[i]     = 1'b0;
        end

    function automatic logic [31:0] rotate_word(logic [31:0] word, logic [15:0] ca, logic [15:0] sa);
        longint i_value = longint'($signed(word[15:0]));
        longint q_value = longint'($signed(word[31:16]));
        longint c_value = longint'($signed(ca));
        longint s_value = longint'($signed(sa));
        longint i_rot = (i_value * c_value - q_value * s_value) >>> 15;
        longint q_rot = (i_value * s_value + q_value * c_value) >>> 15;
        return {q_rot[15:0], i_rot[15:0]};
    endfunction

    task automatic store_next_beat();
        logic [159:0] desc = firing(store_index);
        logic [1:0]   kind = desc[105:104];
        for (int lane = 0; lane < 8; lane++) begin
            logic [31:0] word;
            if (kind == 2'd2) begin
                word = desc[63:32];
            end else begin
                store_state ^= store_state << 13;
                store_state ^= store_state >> 17;
                store_state ^= store_state << 5;
                word = store_state;
            end
            if (kind == 2'd1)
                word = rotate_word(word, desc[31:16], desc[15:0]);
            ch_tdata[32 * lane +: 32] = word;
        end
        ch_tuser  = store_index[3:0];
        ch_tlast  = store_beat == store_length - 1;
        ch_tvalid = 1'b1;
    endtask

    always @(negedge clk) begin
        bit taken;
        taken = store_taken_snap;
        if (taken) begin
            if (store_beat == 0)
                first_beat_cycle[store_index] = cycle;
            beats_accepted[store_index]++;
            store_beat++;
            if (store_beat == store_length)
                store_active = 1'b0;
        end
        if (taken || !ch_tvalid) begin
            ch_tvalid = 1'b0;
            ch_tlast  = 1'b0;
            if (!store_active && store_queue.size() > 0) begin
                logic [159:0] desc;
                store_index  = store_queue.pop_front();
                desc         = firing(store_index);
                store_state  = desc[95:64] == 32'd0 ? 32'd1 : desc[95:64];
                store_length = firing_length(store_index);
                store_beat   = 0;
                store_active = 1'b1;
            end
            if (store_active && (store_gap_percent == 0 || next_random() % 100 >= store_gap_percent))
                store_next_beat();
        end
        store_taken_snap = ch_tvalid && ch_tready;
    end

    // Renderer
    //
    // Every accepted voxel goes into the zone's signature, and the first
    // zone of a run is also compared voxel by voxel. A core reset drops the
    // zone in the drain, and the expected list moves on to the first zone
    // loaded after the reset.

    int          zone_pointer = 0;
    int          voxel_index  = 0;
    logic [63:0] signature    = 64'hCBF29CE484222325;
    bit          vox_taken_snap = 1'b0;
    bit          vox_hold_snap  = 1'b0;
    logic [64:0] vox_beat_snap  = '0;
    int          ready_percent  = 100;
    bit          ready_forced_low = 1'b0;
    int          end_pause      = 0;
    int          end_pause_cycles = 0;
    longint      first_valid_cycle[0:63];
    bit          reset_seen = 1'b0;

    initial
        for (int i = 0; i < 64; i++)
            first_valid_cycle[i] = -1;

    task automatic renderer_reset();
        if (voxel_index != 0 && zone_pointer < zone_count && zone_flags(zone_pointer)[0])
            zone_pointer++;
        while (zone_pointer < zone_count && !zone_flags(zone_pointer)[0])
            zone_pointer++;
        voxel_index = 0;
        signature   = 64'hCBF29CE484222325;
    endtask

    always @(negedge clk) begin
        if (checks_on && vox_taken_snap) begin
            logic [63:0] word;
            word = vox_beat_snap[63:0];
            if (zone_pointer >= zone_count) begin
                fail($sformatf("voxel %0d beyond the %0d expected zones", voxel_index, zone_count));
            end else begin
                if (zone_flags(zone_pointer)[1] && word !== voxel_mem[voxel_index])
                    fail($sformatf("zone %0d voxel %0d: %h, expected %h",
                                   zone_pointer, voxel_index, word, voxel_mem[voxel_index]));
                if (vox_beat_snap[64] !== (voxel_index == 1023))
                    fail($sformatf("zone %0d voxel %0d: vox_tlast %b", zone_pointer, voxel_index,
                                   vox_beat_snap[64]));
                signature = signature * 64'h100000001B3 + word;
                voxels_checked++;
                voxel_index++;
                if (voxel_index == 1024) begin
                    if (signature !== zone_signature(zone_pointer))
                        fail($sformatf("zone %0d: signature %h, expected %h", zone_pointer,
                                       signature, zone_signature(zone_pointer)));
                    zones_checked++;
                    zone_pointer++;
                    voxel_index = 0;
                    signature   = 64'hCBF29CE484222325;
                end
            end
        end

        // A beat taken at the fourth edge of a reset still belongs to the
        // lost zone, so the expected list moves on only after it is counted.
        if (!rst_n && rst_low_edges == 4 && !reset_seen) begin
            reset_seen = 1'b1;
            if (checks_on)
                renderer_reset();
        end
        if (rst_n)
            reset_seen = 1'b0;

        if (checks_on && vox_hold_snap && !core_closed() && rst_n
            && (!vox_tvalid || {vox_tlast, vox_tdata} !== vox_beat_snap))
            fail("vox_* changed while vox_tvalid was high and vox_tready low");

        if (checks_on && vox_tvalid && voxel_index == 0 && zone_pointer < 64
            && first_valid_cycle[zone_pointer] < 0)
            first_valid_cycle[zone_pointer] = cycle;

        // A pause with voxel 1,022 on the port lets the next zone's first
        // words queue up behind voxel 1,023 when that zone is waiting.
        if (vox_tvalid && voxel_index == 1022)
            end_pause_cycles++;
        else
            end_pause_cycles = 0;

        vox_tready     = !ready_forced_low && !(end_pause_cycles > 0 && end_pause_cycles <= end_pause)
                         && (ready_percent >= 100 || next_random() % 100 < ready_percent);
        vox_taken_snap = vox_tvalid && vox_tready;
        vox_hold_snap  = vox_tvalid && !vox_tready;
        vox_beat_snap  = {vox_tlast, vox_tdata};
    end

    // Register ring host
    //
    // A frame shifts 48 bits, most significant first, and then the ring
    // clock runs 16 cycles with ring_frame low. The response to a frame's
    // request comes out during the next frame.

    bit          ring_busy = 1'b0;
    bit          set_finished[0:255];
    logic [47:0] ring_expect = '0;
    logic [47:0] ring_expect_mask = '0;

    // A read frame carries its expected data, and sends the complement in
    // the data field instead, so that a read taken for a write shows.
    task automatic ring_shift(input logic [47:0] frame, input logic check_data, input int gap = 15);
        logic [47:0] response;
        logic [47:0] sent = frame;
        if (frame[47:46] == 2'b10)
            sent[31:0] = ~frame[31:0];
        for (int b = 47; b >= 0; b--) begin
            @(negedge ring_clk);
            ring_frame  = 1'b1;
            ring_sdi    = sent[b];
            response[b] = ring_sdo;
        end
        @(negedge ring_clk);
        ring_frame = 1'b0;
        ring_sdi   = 1'b0;
        if ((response & ring_expect_mask) !== (ring_expect & ring_expect_mask))
            fail($sformatf("ring response %h, expected %h under mask %h", response, ring_expect,
                           ring_expect_mask));
        if (ring_expect_mask != '0)
            responses_checked++;
        case (frame[47:46])
            2'b01: begin
                ring_expect      = {2'b01, frame[45:32], 32'd0};
                ring_expect_mask = '1;
            end
            2'b10: begin
                ring_expect      = {2'b10, frame[45:0]};
                ring_expect_mask = check_data ? '1 : {16'hFFFF, 32'd0};
            end
            default: ;
        endcase
        repeat (gap) @(negedge ring_clk);
    endtask

    task automatic ring_lock();
        while (ring_busy)
            @(negedge ring_clk);
        ring_busy = 1'b1;
    endtask

    task automatic ring_unlock();
        ring_busy = 1'b0;
    endtask

    task automatic ring_set(int set_id);
        ring_lock();
        for (int i = 1; i <= ring_count; i++)
            if (ring_mem[i][63:56] == set_id[7:0])
                ring_shift(ring_mem[i][47:0], ring_mem[i][49]);
        ring_shift(48'd0, 1'b0);
        set_finished[set_id] = 1'b1;
        ring_unlock();
    endtask

    // A set tied to a firing is sent once 100 of its beats are in, so that
    // its writes land while the firing loads or runs its voxel pass.
    task automatic ring_during_loads();
        for (int i = 0; i < firing_count; i++)
            if (firing(i)[151:144] != 0) begin
                wait_beat(i, 100);
                ring_set(int'(firing(i)[151:144]));
            end
    endtask

    function automatic int ring_set_writing(logic [13:0] addr, logic [31:0] data);
        for (int i = 1; i <= ring_count; i++)
            if (ring_mem[i][47:46] == 2'b01 && ring_mem[i][45:32] == addr && ring_mem[i][31:0] == data)
                return int'(ring_mem[i][63:56]);
        return 0;
    endfunction

    function automatic logic [63:0] ring_entry(int set_id, int n);
        int seen = 0;
        for (int i = 1; i <= ring_count; i++)
            if (ring_mem[i][63:56] == set_id[7:0]) begin
                if (seen == n)
                    return ring_mem[i];
                seen++;
            end
        return '0;
    endfunction

    // After a ring reset the first response carries status 00.
    task automatic ring_expect_reset();
        ring_expect      = '0;
        ring_expect_mask = {2'b11, 46'd0};
    endtask

    // Sequencer
    //
    // Sends each firing's sync as soon as sync_ready allows, or with a fixed
    // cadence, and hands the firing to the channel store. It waits at a
    // firing that carries a set of ring frames until the zones before it
    // have drained, and at a resume point until the test releases it. An
    // entry may be a sync with no firing, or a firing with no sync. A burst
    // of syncs goes out one a cycle, regardless of sync_ready, once the
    // firing before it has loaded.

    int     seq_index   = 0;
    bit     seq_hold    = 1'b0;
    int     seq_release = -1;
    int     cadence     = 0;
    longint last_sync_cycle = -100000;
    bit     set_done[0:63];

    initial
        for (int i = 0; i < 64; i++)
            set_done[i] = 1'b0;

    task automatic sequencer();
        forever begin
            logic [159:0] desc;
            @(negedge clk);
            sync_valid = 1'b0;
            if (seq_hold || seq_index >= firing_count || !rst_n)
                continue;
            desc = firing(seq_index);
            if (desc[103] && seq_release != seq_index)
                continue;
            if (desc[119:112] != 0 && !set_done[seq_index]) begin
                while (zone_pointer < int'(desc[127:120]))
                    @(negedge clk);
                repeat (100) @(negedge clk);
                ring_set(int'(desc[119:112]));
                set_done[seq_index] = 1'b1;
                continue;
            end
            if (desc[139]) begin
                store_queue.push_back(seq_index);
                store_queued[seq_index] = 1'b1;
                seq_index++;
                continue;
            end
            if (desc[140] && seq_index > 0 && !firing(seq_index - 1)[140]) begin
                int previous = seq_index - 1;
                while (previous > 0 && firing(previous)[138])
                    previous--;
                wait_beat(previous, firing_length(previous));
                @(negedge clk);
            end
            if (cadence > 0 && cycle < last_sync_cycle + cadence)
                continue;
            if (!sync_ready && !desc[140]) begin
                sync_waits++;
                continue;
            end
            sync_tile   = desc[99:96];
            sync_first  = desc[100];
            sync_last   = desc[101];
            sync_newacq = desc[102];
            sync_seq    = seq_index[3:0];
            sync_valid  = 1'b1;
            if (!desc[138]) begin
                store_queue.push_back(seq_index);
                store_queued[seq_index] = 1'b1;
            end
            last_sync_cycle = cycle;
            syncs_sent++;
            seq_index++;
        end
    endtask

    function automatic int next_resume(int from);
        for (int i = from; i < firing_count; i++)
            if (firing(i)[103])
                return i;
        return firing_count;
    endfunction

    // Resets

    task automatic core_reset_begin();
        @(negedge clk);
        #(period_ns * (0.05 + 0.4 * real'(next_random() % 100) / 100.0));
        rst_n = 1'b0;
    endtask

    task automatic core_reset_end();
        #(period_ns * (0.05 + 0.4 * real'(next_random() % 100) / 100.0));
        rst_n = 1'b1;
    endtask

    task automatic wait_zones(int count);
        while (zone_pointer < count)
            @(negedge clk);
    endtask

    task automatic wait_beat(int index, int beat);
        while (beats_accepted[index] < beat)
            @(negedge clk);
    endtask

    // Runs

    task automatic run_workload();
        fork
            begin
                wait_beat(2, 1);
                ring_set(2);
            end
        join_none
    endtask

    task automatic run_backpressure();
        store_gap_percent = 30;
        ready_percent     = 55;
        fork
            begin
                wait_beat(1, 100);
                ring_set(2);
            end
            begin
                // A long renderer stall while both buffers fill
                wait_beat(2, 1);
                ready_forced_low = 1'b1;
                repeat (5000) @(negedge clk);
                ready_forced_low = 1'b0;
            end
        join_none
    endtask

    task automatic run_core_reset();
        int resume = next_resume(0);
        wait_beat(2, 300);
        seq_hold = 1'b1;

        // The APOD write arrives while the core is in reset and is performed
        // after it ends.
        ring_lock();
        fork
            core_reset_begin();
            ring_shift(ring_entry(2, 0)[47:0], 1'b0);
        join
        repeat (20) @(negedge clk);
        core_reset_end();
        seq_index   = resume;
        seq_release = resume;
        seq_hold    = 1'b0;
        repeat (40) @(negedge ring_clk);
        ring_shift(48'd0, 1'b0);
        ring_unlock();
    endtask

    task automatic run_ring_reset();
        wait_beat(1, 1);
        ring_lock();
        ring_shift(ring_entry(2, 0)[47:0], 1'b0, 0);

        // The write is in flight when the ring reset comes.
        #2.3;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        repeat (3) begin
            if (ring_sdo !== 1'b0)
                fail("ring_sdo high in ring reset");
            @(negedge ring_clk);
        end
        #1.1;
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        ring_expect_reset();
        for (int n = 0; n < 3; n++)
            ring_shift(ring_entry(3, n)[47:0], ring_entry(3, n)[49]);
        ring_shift(48'd0, 1'b0);
        ring_unlock();
    endtask

    task automatic run_pairing();
        int resume = next_resume(0);

        // Idle reset between acquisitions
        wait_zones(1);
        repeat (200) @(negedge clk);
        seq_hold = 1'b1;
        core_reset_begin();
        repeat (20) @(negedge clk);
        core_reset_end();
        while (!sync_ready)
            @(negedge clk);
        ring_set(1);
        seq_index   = resume;
        seq_release = resume;
        seq_hold    = 1'b0;

        // Reset in the load of a firing whose successor's sync is queued
        resume = next_resume(resume + 1);
        wait_beat(resume - 2, 200);
        if (seq_index != resume)
            fail($sformatf("sequencer at firing %0d, not %0d, when the reset came", seq_index, resume));
        seq_hold = 1'b1;
        core_reset_begin();
        repeat (20) @(negedge clk);
        core_reset_end();
        while (!sync_ready)
            @(negedge clk);
        ring_set(1);
        seq_index   = resume;
        seq_release = resume;
        seq_hold    = 1'b0;
    endtask

    task automatic run_stall();
        cadence   = 1600;
        end_pause = 12;
        fork
            begin
                while (!vox_tvalid)
                    @(negedge clk);
                ready_forced_low = 1'b1;
                repeat (10000) @(negedge clk);
                ready_forced_low = 1'b0;
            end
        join_none
    endtask

    // Error run
    //
    // The generator ties the CTRL.ENABLE writes to firings: ENABLE falls
    // while one firing loads and rises again, with a STATUS read, once the
    // zones before the next acquisition have drained. In between, the next
    // firing must wait and a sync must be ignored, even one that would pair.

    task automatic run_errors();
        store_gap_percent = 30;
        fork
            begin
                int off_set = ring_set_writing(14'h0001, 32'd0);
                int waiting = 0;
                for (int i = 0; i < firing_count; i++)
                    if (firing(i)[151:144] == off_set[7:0])
                        waiting = i + 1;
                if (off_set == 0 || waiting == 0 || waiting + 1 >= firing_count) begin
                    fail("no CTRL.ENABLE write in this run");
                end else begin
                    while (!set_finished[off_set])
                        @(negedge clk);
                    if (seq_index != waiting + 1 || zone_pointer >= int'(firing(waiting + 1)[127:120]))
                        fail("CTRL.ENABLE fell too late for the check");
                    // The sequencer waits for the drain here, so it leaves the sync lines alone.
                    @(negedge clk);
                    sync_tile   = firing(waiting)[99:96];
                    sync_first  = 1'b1;
                    sync_last   = 1'b1;
                    sync_newacq = 1'b1;
                    sync_seq    = waiting[3:0];
                    sync_valid  = 1'b1;
                    @(negedge clk);
                    sync_valid  = 1'b0;
                    repeat (300) begin
                        @(negedge clk);
                        if (sync_ready)
                            fail("sync_ready high while CTRL.ENABLE is low");
                    end
                    if (beats_accepted[waiting] != 0)
                        fail("a firing was taken while CTRL.ENABLE was low");
                end
            end
        join_none
    endtask

    // A frame that arrives while a request waits out a core reset is
    // answered busy and not performed; the waiting write is performed once
    // the reset ends. In the reset, test_mode hands the domain resets to
    // the pins for a few cycles, which must change nothing.
    task automatic ring_busy_check();
        ring_lock();
        ring_shift({2'b01, 14'h2007, 32'h5A5A_A5A5}, 1'b0);
        ring_shift(48'd0, 1'b0);
        core_reset_begin();
        repeat (10) @(negedge clk);
        test_mode = 1'b1;
        repeat (5) @(negedge clk);
        test_mode = 1'b0;
        ring_shift({2'b01, 14'h001F, 32'h0555_0666}, 1'b0);
        ring_expect_mask = '0;
        ring_shift({2'b01, 14'h0003, 32'h0000_0123}, 1'b0);
        ring_expect      = {2'b11, 14'h0003, 32'd0};
        ring_expect_mask = '1;
        ring_shift(48'd0, 1'b0);
        repeat (20) @(negedge clk);
        core_reset_end();
        repeat (40) @(negedge ring_clk);
        ring_expect      = {2'b01, 14'h001F, 32'd0};
        ring_expect_mask = '1;
        ring_shift({2'b10, 14'h001F, 32'h0555_0666}, 1'b1);
        ring_shift({2'b10, 14'h0003, 32'h0000_0000}, 1'b1);
        ring_shift({2'b10, 14'h2007, 32'h0000_0000}, 1'b1);
        ring_shift(48'd0, 1'b0);
        ring_unlock();
    endtask

    // Every firing handed to the channel store must be taken whole, loaded
    // or discarded.
    task automatic check_beats();
        for (int i = 0; i < firing_count; i++)
            if (store_queued[i] && beats_accepted[i] != firing_length(i))
                fail($sformatf("firing %0d: %0d beats taken of %0d", i, beats_accepted[i],
                               firing_length(i)));
    endtask

    // Zone time
    //
    // Measured at the ports in the workload run, where the channel stream is
    // always valid and the voxel stream always ready. A tile counts from its
    // first accepted beat to the next firing's first accepted beat. A zone's
    // last tile counts from its first accepted beat to the zone's first
    // vox_tvalid, less the 3 cycles that the drain may take after the last
    // accumulator write.

    task automatic report_zone_cycles();
        longint longest = 0;
        int     zone = 0;
        for (int i = 0; i < firing_count; i++) begin
            longint span;
            if (firing(i)[101]) begin
                span = first_valid_cycle[zone] - 3 - first_beat_cycle[i];
                zone++;
            end else begin
                span = first_beat_cycle[i + 1] - first_beat_cycle[i];
            end
            if (span > longest)
                longest = span;
        end
        $display("FIGURE zone_cycles %0d", longest);
    endtask

    // Main

    longint watchdog_cycles = 400000;

    initial begin
        // The design's assertions hold from the first reset on: before it,
        // registers start in any state, as a gate-level run with a random
        // start shows.
        $assertoff;
        void'($value$plusargs("test=%s", test_name));
        case_path = {"tests/cases/", test_name};
        $readmemh({case_path, ".ring.hex"}, ring_mem);
        $readmemh({case_path, ".firings.hex"}, firing_mem);
        $readmemh({case_path, ".zones.hex"}, zone_mem);
        $readmemh({case_path, ".voxels.hex"}, voxel_mem);
        ring_count   = int'(ring_mem[0]);
        firing_count = int'(firing_mem[0][7:0]);
        final_set    = int'(firing_mem[0][15:8]);
        zone_count   = int'(zone_mem[0]);
        $display("test %s: %0d firings, %0d zones, %0d ring frames", test_name, firing_count,
                 zone_count, ring_count);

        // Power-on reset of both domains
        repeat (20) @(negedge clk);
        checks_on = 1'b1;
        $asserton;
        #0.3;
        rst_n = 1'b1;
        #2.1;
        ring_rst_n = 1'b1;
        repeat (5) @(posedge ring_clk);
        ring_expect_reset();
        ring_set(1);

        fork
            sequencer();
            ring_during_loads();
        join_none
        $display("FIGURE traffic_start_ns %0d", longint'($realtime));

        case (test_name)
            "workload":     run_workload();
            "backpressure": run_backpressure();
            "core_reset":   run_core_reset();
            "ring_reset":   run_ring_reset();
            "pairing":      run_pairing();
            "stall":        run_stall();
            "errors":       run_errors();
            default: ;
        endcase

        wait_zones(zone_count);
        $display("FIGURE traffic_end_ns %0d", longint'($realtime));
        if (test_name == "workload")
            report_zone_cycles();
        while (seq_index < firing_count)
            @(negedge clk);
        repeat (100) @(negedge clk);
        if (final_set != 0)
            ring_set(final_set);
        check_beats();
        if (test_name == "errors")
            ring_busy_check();

        $display("checked %0d zones, %0d voxels, %0d ring responses; %0d syncs sent, %0d cycles held by sync_ready",
                 zones_checked, voxels_checked, responses_checked, syncs_sent, sync_waits);
        if (zones_checked == 0)
            fail("no zone was checked");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        wait (cycle >= watchdog_cycles);
        $display("BENCH FAIL watchdog at cycle %0d: zone %0d of %0d, voxel %0d, firing %0d of %0d",
                 cycle, zone_pointer, zone_count, voxel_index, seq_index, firing_count);
        $finish;
    end

endmodule
