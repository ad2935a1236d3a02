// Self-checking top-level testbench of bf_top. Runs are chosen by +test=NAME.
`timescale 1ns / 1ps

module bf_tb;

    // The bench acts on falling clock edges only: inputs change and outputs
    // are sampled half a period away from the rising edge, so a zero-delay
    // netlist with a buffered clock tree sees no race.

    real   period_ns = 0.943;
    string test_name = "workload";
    string case_path;
    string cases_dir;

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
    logic [191:0] firing_mem [0:255];
    logic [63:0]  zone_mem   [0:127];
    logic [63:0]  voxel_mem  [0:1023];

    int ring_count   = 0;
    int firing_count = 0;
    int final_set    = 0;
    int zone_count   = 0;

    function automatic logic [191:0] firing(int index);
        return firing_mem[index + 1];
    endfunction

    function automatic int firing_length(int index);
        return firing(index)[137:128] == 10'd0 ? 512 : int'(firing(index)[137:128]);
    endfunction

    // Name of the pairing trial that starts at an entry
    function automatic string pairing_trial_name(int index);
        case (firing(index)[177:176])
            2'd1:    return $sformatf("lost_first_early d=%0d", firing(index + 1)[175:172]);
            2'd2:    return $sformatf("lost_mid_acquisition index=%0d", first_sync_only(index) - index);
            2'd3:    return $sformatf("early_pair d=%0d", firing(index + 1)[183:179]);
            default: return "";
        endcase
    endfunction

    function automatic int first_sync_only(int from);
        for (int i = from; i < firing_count; i++)
            if (firing(i)[138])
                return i;
        return firing_count;
    endfunction

    function automatic int next_new_acquisition(int from);
        for (int i = from + 1; i < firing_count; i++)
            if (firing(i)[102])
                return i;
        return firing_count;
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
            $display("BENCH FAIL %0t ps cycle %0d: %s", $realtime, cycle, message);
    endtask

    task automatic stop_run(string message);
        fail(message);
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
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
    bit rst_in_test    = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            if (rst_low_edges == 0)
                rst_in_test <= test_mode;
            rst_low_edges  <= rst_low_edges + 1;
            rst_high_edges <= 0;
        end else begin
            rst_low_edges <= 0;
            if (rst_high_edges < 1000)
                rst_high_edges <= rst_high_edges + 1;
        end
    end

    // In test mode the reset pin bypasses the synchronizer, and the
    // specification gives no port timing for that case. We check no port
    // window for such a reset and pause the stream checks for 16 cycles.
    function automatic bit core_closed();
        return !rst_in_test && ((!rst_n && rst_low_edges >= 4) || (rst_n && rst_high_edges < 8));
    endfunction

    function automatic bit pin_reset_window();
        return rst_in_test && (!rst_n || rst_high_edges < 16);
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
    int          store_release = -1;
    bit          store_hold = 1'b0;
    int          beats_accepted[0:255];
    longint      first_beat_cycle[0:255];
    bit          store_queued[0:255];
    int          store_spare = -1;
    logic [3:0]  store_spare_user;
    bit          store_spare_active = 1'b0;
    logic [3:0]  store_user;

    initial
        for (int i = 0; i < 256; i++) begin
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
        logic [191:0] desc = firing(store_index);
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
        ch_tuser  = store_user;
        ch_tlast  = store_beat == store_length - 1;
        ch_tvalid = 1'b1;
    endtask

    task automatic store_start(int index, logic [3:0] user, bit spare);
        logic [191:0] desc = firing(index);
        store_index  = index;
        store_user   = user;
        store_spare_active = spare;
        store_state  = desc[95:64] == 32'd0 ? 32'd1 : desc[95:64];
        store_length = firing_length(index);
        store_beat   = 0;
        store_active = 1'b1;
    endtask

    // A spare firing goes ahead of the queue with a number chosen by the
    // bench. It takes the data of an entry but is not counted as its firing.
    always @(negedge clk) begin
        bit taken;
        taken = store_taken_snap;
        if (taken) begin
            if (store_beat == 0 && !store_spare_active)
                first_beat_cycle[store_index] = cycle;
            if (!store_spare_active)
                beats_accepted[store_index]++;
            store_beat++;
            if (store_beat == store_length)
                store_active = 1'b0;
        end
        if (taken || !ch_tvalid) begin
            ch_tvalid = 1'b0;
            ch_tlast  = 1'b0;
            if (!store_active && !store_hold && store_spare >= 0) begin
                store_start(store_spare, store_spare_user, 1'b1);
                store_spare = -1;
            end else if (!store_active && !store_hold && store_queue.size() > 0
                         && (!firing(store_queue[0])[141] || store_release == store_queue[0])) begin
                int index;
                index = store_queue.pop_front();
                store_start(index, index[3:0] + firing(index)[171:168], 1'b0);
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
    // loaded after the reset. A zone whose load met a CORR write has a
    // second signature in the entry after it (flag bit 2), and may match
    // either.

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
    string       zone_label[0:63];
    bit          zone_differs[0:63];
    bit          reset_seen = 1'b0;

    initial
        for (int i = 0; i < 64; i++) begin
            first_valid_cycle[i] = -1;
            zone_differs[i]      = 1'b0;
        end

    function automatic string zone_name(int zone);
        return zone_label[zone] == "" ? $sformatf("zone %0d", zone)
                                      : $sformatf("zone %0d (%s)", zone, zone_label[zone]);
    endfunction

    task automatic renderer_reset();
        if (voxel_index != 0 && zone_pointer < zone_count && zone_flags(zone_pointer)[0])
            zone_pointer += zone_flags(zone_pointer)[2] ? 2 : 1;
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
                    fail($sformatf("%s voxel %0d: %h, expected %h",
                                   zone_name(zone_pointer), voxel_index, word, voxel_mem[voxel_index]));
                if (vox_beat_snap[64] !== (voxel_index == 1023))
                    fail($sformatf("%s voxel %0d: vox_tlast %b", zone_name(zone_pointer), voxel_index,
                                   vox_beat_snap[64]));
                signature = signature * 64'h100000001B3 + word;
                voxels_checked++;
                voxel_index++;
                if (voxel_index == 1024) begin
                    bit either;
                    either = zone_flags(zone_pointer)[2];
                    if (signature !== zone_signature(zone_pointer)
                        && !(either && signature === zone_signature(zone_pointer + 1))) begin
                        fail($sformatf("%s: signature %h, expected %h%s", zone_name(zone_pointer),
                                       signature, zone_signature(zone_pointer),
                                       either ? $sformatf(" or %h", zone_signature(zone_pointer + 1)) : ""));
                        if (zone_pointer < 64)
                            zone_differs[zone_pointer] = 1'b1;
                    end
                    zones_checked++;
                    zone_pointer += either ? 2 : 1;
                    voxel_index = 0;
                    signature   = 64'hCBF29CE484222325;
                end
            end
        end

        // A beat taken at the fourth edge of a reset still belongs to the
        // lost zone, so the expected list moves on only after it is counted.
        // A pin reset reaches the drain one edge after the pin.
        if (!reset_seen && ((!rst_n && rst_low_edges == 4)
                            || (rst_in_test && rst_n && rst_high_edges == 1))) begin
            reset_seen = 1'b1;
            if (checks_on)
                renderer_reset();
        end
        if (rst_n && !(rst_in_test && rst_high_edges <= 1))
            reset_seen = 1'b0;

        if (checks_on && vox_hold_snap && !core_closed() && !pin_reset_window() && rst_n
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
    event        ring_frame_done;
    bit          set_finished[0:255];
    logic [47:0] ring_expect = '0;
    logic [47:0] ring_expect_mask = '0;
    logic [47:0] ring_response = '0;
    string       ring_label = "";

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
        ring_response = response;
        -> ring_frame_done;
        if ((response & ring_expect_mask) !== (ring_expect & ring_expect_mask))
            fail($sformatf("%sring response %h, expected %h under mask %h",
                           ring_label == "" ? "" : {ring_label, ": "}, response, ring_expect,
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

    // The set's frames from the n-th on, then an empty frame for the last
    // response
    task automatic send_set(int set_id, int from = 0);
        int seen = 0;
        for (int i = 1; i <= ring_count; i++)
            if (ring_mem[i][63:56] == set_id[7:0]) begin
                if (seen >= from)
                    ring_shift(ring_mem[i][47:0], ring_mem[i][49]);
                seen++;
            end
        ring_shift(48'd0, 1'b0);
        set_finished[set_id] = 1'b1;
    endtask

    task automatic ring_set(int set_id);
        ring_lock();
        send_set(set_id);
        ring_unlock();
    endtask

    // A read outside the sets, for a failure message
    task automatic ring_read(input logic [13:0] addr, output logic [31:0] data);
        ring_lock();
        ring_shift({2'b10, addr, 32'd0}, 1'b0);
        ring_shift(48'd0, 1'b0);
        data = ring_response[31:0];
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

    // Frames are taken again from the fifth ring_clk edge after the pin
    // rises, which is where the next frame starts.
    task automatic ring_reset_pulse();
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
    endtask

    // Sequencer
    //
    // Sends each firing's sync as soon as sync_ready allows, or with a fixed
    // cadence, and hands the firing to the channel store. It waits at a
    // firing that carries a set of ring frames until the zones before it
    // have drained, and at a resume point until the test releases it. An
    // entry may be a sync with no firing, or a firing with no sync. A burst
    // of syncs goes out one a cycle, regardless of sync_ready, once the
    // firing before it has loaded. An early entry's firing is offered at the
    // sixth edge after the sync before it, and its own sync follows a set
    // number of cycles later. An ahead entry's firing and the next entry's
    // are offered from the edge after the sync before it, and its own sync
    // follows a set number of cycles after the next firing's first beat is
    // taken.

    int     seq_index   = 0;
    bit     seq_hold    = 1'b0;
    int     seq_release = -1;
    int     cadence     = 0;
    longint last_sync_cycle = -100000;
    longint ahead_cycle = -1;
    bit     set_done[0:255];
    longint sync_cycle[0:255];

    initial
        for (int i = 0; i < 256; i++)
            set_done[i] = 1'b0;

    task automatic sequencer();
        forever begin
            logic [191:0] desc;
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

            // The early firing is pushed at a rising edge, so that an idle
            // store offers its first beat at exactly the next falling edge.
            if (desc[175:172] != 0 && !store_queued[seq_index]) begin
                while (cycle < last_sync_cycle + 5)
                    @(negedge clk);
                if (store_active || store_queue.size() > 0)
                    fail($sformatf("%s: channel store busy when firing %0d was due",
                                   pairing_trial_name(seq_index - 1), seq_index));
                @(posedge clk);
                store_queue.push_back(seq_index);
                store_queued[seq_index] = 1'b1;
                continue;
            end
            if (desc[175:172] != 0 && cycle < last_sync_cycle + 6 + desc[175:172])
                continue;

            // The take is seen at the rising edge, where the store's flags
            // are settled and cycle still holds the count before that edge.
            if (desc[178] && ahead_cycle < 0) begin
                do
                    @(posedge clk);
                while (!(store_taken_snap && store_index == seq_index + 1 && store_beat == 0
                         && !store_spare_active));
                ahead_cycle = cycle + 1 + desc[183:179];
                continue;
            end
            if (desc[178] && cycle < ahead_cycle)
                continue;

            if (cadence > 0 && cycle < last_sync_cycle + cadence)
                continue;
            if (!sync_ready && !desc[140]) begin
                sync_waits++;
                continue;
            end
            if (desc[175:172] != 0 && cycle != last_sync_cycle + 6 + desc[175:172])
                fail($sformatf("%s: sync %0d held by sync_ready for %0d cycles", pairing_trial_name(seq_index - 1),
                               seq_index, cycle - last_sync_cycle - 6 - desc[175:172]));
            if (desc[178] && cycle != ahead_cycle)
                fail($sformatf("%s: sync %0d held by sync_ready for %0d cycles", pairing_trial_name(seq_index - 1),
                               seq_index, cycle - ahead_cycle));
            ahead_cycle = -1;
            sync_tile   = desc[99:96];
            sync_first  = desc[100];
            sync_last   = desc[101];
            sync_newacq = desc[102];
            sync_seq    = seq_index[3:0];
            sync_valid  = 1'b1;
            if (!desc[138] && !store_queued[seq_index]) begin
                store_queue.push_back(seq_index);
                store_queued[seq_index] = 1'b1;
            end
            sync_cycle[seq_index] = cycle;
            last_sync_cycle = cycle;
            syncs_sent++;
            seq_index++;

            if (seq_index + 1 < firing_count && firing(seq_index)[178]) begin
                if (store_active || store_queue.size() > 0)
                    fail($sformatf("%s: channel store busy when firings %0d and %0d were due",
                                   pairing_trial_name(seq_index - 1), seq_index, seq_index + 1));
                @(posedge clk);
                for (int i = seq_index; i <= seq_index + 1; i++) begin
                    store_queue.push_back(i);
                    store_queued[i] = 1'b1;
                end
            end
        end
    endtask

    function automatic int next_resume(int from);
        for (int i = from; i < firing_count; i++)
            if (firing(i)[103])
                return i;
        return firing_count;
    endfunction

    // Resets

    function automatic real reset_skew();
        return period_ns * (0.05 + 0.4 * real'(next_random() % 100) / 100.0);
    endfunction

    task automatic core_reset_begin();
        @(negedge clk);
        #(reset_skew());
        rst_n = 1'b0;
    endtask

    task automatic core_reset_end();
        #(reset_skew());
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

    // Held firings
    //
    // A held firing waits in the channel store until the zones before it
    // have drained, so nothing but the bench decides when its load starts,
    // and its first beat is taken at the third edge after it is offered.
    // The firing's event is timed in cycles from that offer:
    //   0: the set's CORR write frame ends the given number of cycles before
    //      it, so the write lands around the load start
    //   1: rst_n falls that many cycles after it, with the set's frame
    //      arriving during the reset; the next firing resumes
    //   2: a one-cycle pin reset in test mode that many cycles after it; the
    //      next firing resumes
    //   3: ring_rst_n falls that many cycles after it, and the set's frames
    //      follow at once

    task automatic offer_at(int index, int lead);
        if (lead > 0) begin
            repeat (lead) @(negedge clk);
            @(posedge clk);
        end
        store_release = index;
    endtask

    task automatic held_load(int index);
        logic [191:0] desc = firing(index);
        int delay  = int'($signed(desc[167:160]));
        int set_id = int'(desc[159:152]);
        int lead   = delay < 0 ? -delay : 0;
        int resume = next_resume(index + 1);

        while (!(store_queue.size() > 0 && store_queue[0] == index && !store_active))
            @(negedge clk);
        wait_zones(int'(desc[127:120]));
        repeat (100) @(negedge clk);
        ring_lock();

        // The pin pulse also clears the synchronizer's first flops, so
        // test_mode stays high until they have filled again; otherwise the
        // synchronized reset would follow the pulse.
        if (desc[143:142] == 2'd2) begin
            @(negedge clk);
            test_mode = 1'b1;
        end

        // Counting the negedges after this edge from 0, the first beat is
        // offered at negedge lead and a reset comes at negedge lead + delay.
        @(posedge clk);
        case (desc[143:142])
            2'd0: begin
                fork
                    ring_shift(ring_entry(set_id, 0)[47:0], ring_entry(set_id, 0)[49]);
                    begin
                        @(ring_frame_done);
                        repeat (delay) @(negedge clk);
                        @(posedge clk);
                        store_release = index;
                    end
                join
                send_set(set_id, 1);
            end
            2'd1: begin
                fork
                    offer_at(index, lead);
                    begin
                        repeat (lead + delay + 1) @(negedge clk);
                        #(reset_skew());
                        rst_n = 1'b0;
                    end
                join
                ring_shift(ring_entry(set_id, 0)[47:0], 1'b0);
                repeat (20) @(negedge clk);
                core_reset_end();
                seq_index   = resume;
                seq_release = resume;
                repeat (40) @(negedge ring_clk);
                ring_shift(48'd0, 1'b0);
                set_finished[set_id] = 1'b1;
            end
            2'd2: begin
                fork
                    offer_at(index, lead);
                    begin
                        repeat (lead + delay + 1) @(negedge clk);
                        #(period_ns * 0.3);
                        rst_n = 1'b0;
                        @(negedge clk);
                        #(period_ns * 0.3);
                        rst_n = 1'b1;
                    end
                join
                repeat (8) @(negedge clk);
                test_mode   = 1'b0;
                seq_index   = resume;
                seq_release = resume;
            end
            default: begin
                fork
                    offer_at(index, lead);
                    begin
                        repeat (lead + delay + 1) @(negedge clk);
                        ring_reset_pulse();
                    end
                join
                send_set(set_id);
            end
        endcase
        ring_unlock();
    endtask

    task automatic held_loads();
        for (int i = 0; i < firing_count; i++)
            if (firing(i)[141])
                held_load(i);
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
        ring_reset_pulse();
        for (int n = 0; n < 3; n++)
            ring_shift(ring_entry(3, n)[47:0], ring_entry(3, n)[49]);
        ring_shift(48'd0, 1'b0);
        ring_unlock();
    endtask

    task automatic run_pairing();
        int resume = next_resume(0);
        int stray;
        int head;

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

        // Lost firing in the resync state
        //
        // After CTRL.ENABLE falls and rises, a stray firing is held back
        // until the two syncs after it are queued, so that it meets a head
        // with a sync behind it. Later, firing B, numbered as the sync behind
        // sync A, drops A, and B itself goes as a stale sync. Firing B must
        // then wait until the next new acquisition's sync is queued, and is
        // discarded against it.
        stray = firing_count;
        head  = firing_count;
        for (int i = firing_count - 1; i > resume; i--)
            if (firing(i)[139])
                stray = i;
        for (int i = firing_count - 1; i > stray; i--)
            if (firing(i)[138] && firing(i)[102])
                head = i;
        if (head + 5 >= firing_count) begin
            fail("no lost firing in this run");
            return;
        end
        wait_zones(int'(firing(stray)[127:120]));
        store_hold = 1'b1;
        while (seq_index < stray + 3)
            @(negedge clk);
        repeat (4) @(negedge clk);
        store_hold = 1'b0;
        wait_beat(head + 1, 1);
        if (seq_index < head + 5)
            fail($sformatf("firing %0d taken before sync %0d was sent", head + 1, head + 4));

        for (int i = head + 5; i < firing_count; i++)
            if (firing(i)[177:176] == 2'd2)
                lost_mid_trial(i);
            else if (firing(i)[177:176] != 0)
                pairing_trial(i);
    endtask

    // Pairing trials
    //
    // A trial starts in the resync state with sync A, the entry that names
    // it, and must end with the next acquisition taken: sync A + 4 sent,
    // and firing A + 4 loaded with its zone drained. If sync A + 4 has not
    // gone within SYNC_CYCLES of sync A, the trial fails with STATUS read
    // back, and the bench offers a spare firing numbered as sync A + 1. The
    // release 2.3 rules take it for the late firing of the sync queued
    // behind A and drop A, so the run can go on to the next trial. In an
    // early_pair trial, sync A + 1 must drop A as soon as it is queued, so
    // sync A + 2 must go before firing A + 2 has been discarded.

    localparam int SYNC_CYCLES = 2000;
    localparam int ZONE_CYCLES = 6000;

    task automatic pairing_trial(int head);
        string  name    = pairing_trial_name(head);
        int     opening = head + 4;
        int     zone    = int'(firing(opening)[127:120]);
        longint start;
        int     ready_low = 0;

        while (seq_index <= head)
            @(negedge clk);
        ring_label       = name;
        zone_label[zone] = name;
        start            = sync_cycle[head];

        while (!store_queued[opening] && cycle < start + SYNC_CYCLES) begin
            ready_low = sync_ready ? 0 : ready_low + 1;
            @(negedge clk);
        end
        if (!store_queued[opening]) begin
            string       stuck;
            logic [31:0] status;
            stuck = $sformatf("%s: sync %0d not sent %0d cycles after sync %0d, sync_ready low for %0d cycles",
                              name, opening, SYNC_CYCLES, head, ready_low);
            ring_read(14'h0002, status);
            fail($sformatf("%s, STATUS %h", stuck, status));
            store_spare_user = head[3:0] + 4'd1;
            store_spare      = head;
            start            = cycle;
            while (!store_queued[opening] && cycle < start + SYNC_CYCLES)
                @(negedge clk);
            if (!store_queued[opening])
                stop_run($sformatf("%s: sync %0d still not sent after a spare firing", name, opening));
        end else if (firing(head)[177:176] == 2'd3
                     && sync_cycle[head + 2] >= first_beat_cycle[head + 2] + firing_length(head + 2) - 1) begin
            fail($sformatf("%s: sync %0d went only after firing %0d had been discarded, %s",
                           name, head + 2, head + 2,
                           $sformatf("so sync %0d did not drop sync %0d", head + 1, head)));
        end

        start = sync_cycle[opening];
        while (zone_pointer <= zone && cycle < start + ZONE_CYCLES)
            @(negedge clk);
        if (zone_pointer <= zone)
            stop_run($sformatf("%s: %s not drained %0d cycles after sync %0d", name, zone_name(zone),
                               ZONE_CYCLES, opening));
        $display("%s: sync %0d at cycle %0d, sync %0d %0d cycles later, its first beat taken at %0d, %s drained at %0d",
                 name, head, sync_cycle[head], opening, sync_cycle[opening] - sync_cycle[head],
                 first_beat_cycle[opening], zone_name(zone), cycle);
        ring_label = "";
    endtask

    // A lost_mid_acquisition trial starts with sync A, which opens an
    // acquisition whose firing at the named index never comes. The later
    // firings of that acquisition must wait at the port, six or more of
    // them when sync B of the next acquisition is sent, and be discarded
    // under B. The zones of B's acquisition and of the one after it must
    // then drain, within LOST_MID_CYCLES of sync A, and match the model's.
    // Each of those zones is labelled with the trial and its acquisition.

    localparam int LOST_MID_CYCLES = 70000;

    function automatic int next_trial(int from);
        for (int i = from + 1; i < firing_count; i++)
            if (firing(i)[177:176] != 0)
                return i;
        return firing_count;
    endfunction

    task automatic lost_mid_trial(int head);
        string  name       = pairing_trial_name(head);
        int     lost       = first_sync_only(head);
        int     opening    = next_new_acquisition(head);
        int     third      = next_new_acquisition(opening);
        int     next       = next_trial(head);
        int     first_zone = int'(firing(opening)[127:120]);
        int     third_zone = int'(firing(third)[127:120]);
        int     end_zone   = next < firing_count ? int'(firing(next)[127:120]) : zone_count;
        int     waiting    = 0;
        longint start;

        for (int zone = first_zone; zone < end_zone; zone++)
            zone_label[zone] = $sformatf("%s, acquisition %0d", name, zone < third_zone ? 2 : 3);
        while (seq_index <= head)
            @(negedge clk);
        ring_label = name;
        start      = sync_cycle[head];

        while (seq_index <= opening && cycle < start + LOST_MID_CYCLES)
            @(negedge clk);
        if (seq_index <= opening)
            stop_run($sformatf("%s: sync %0d not sent %0d cycles after sync %0d", name, opening,
                               LOST_MID_CYCLES, head));
        for (int i = lost + 1; i < opening; i++)
            if (first_beat_cycle[i] < 0 || first_beat_cycle[i] > sync_cycle[opening])
                waiting++;
        if (waiting < 6)
            fail($sformatf("%s: %0d firings waiting when sync %0d was sent, not six or more", name,
                           waiting, opening));

        // The zones after a wrong pairing are all out of step, so the first
        // one that differs ends the run.
        while (zone_pointer < end_zone && cycle < start + LOST_MID_CYCLES) begin
            @(negedge clk);
            for (int zone = first_zone; zone < zone_pointer && zone < end_zone; zone++)
                if (zone_differs[zone])
                    stop_run($sformatf("%s: zone %0d, of acquisition %0d, differs from the model's", name,
                                       zone, zone < third_zone ? 2 : 3));
        end
        if (zone_pointer < end_zone)
            stop_run($sformatf("%s: %s not drained %0d cycles after sync %0d", name,
                               zone_name(zone_pointer), LOST_MID_CYCLES, head));
        $display("%s: %0d firings waiting at sync %0d (cycle %0d), its first beat taken at %0d, %s",
                 name, waiting, opening, sync_cycle[opening], first_beat_cycle[opening],
                 $sformatf("zones %0d to %0d drained at %0d", first_zone, end_zone - 1, cycle));
        ring_label = "";
    endtask

    // Renderer stalls at the first voxel of zones 0 and 1, so that zone 1
    // waits full in buffer 1 and then zone 2 in buffer 0 until the drain
    // takes it.
    task automatic run_stall();
        cadence   = 1600;
        end_pause = 12;
        fork
            begin
                for (int zone = 0; zone < 2; zone++) begin
                    while (!(vox_tvalid && zone_pointer == zone))
                        @(negedge clk);
                    ready_forced_low = 1'b1;
                    repeat (zone == 0 ? 10000 : 4000) @(negedge clk);
                    ready_forced_low = 1'b0;
                end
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

    // Core reset against a ring access
    //
    // A trial resets the core a set time after the decode edge of a frame.
    // Between frames the ring loads its response into the shift register on
    // every edge, so ring_sdo shows the response's bit 47 there, and the
    // edge at which it changes tells when the ring completed the access.

    real clk_rises[0:63];
    int  clk_rise_count = 0;

    always @(posedge clk) begin
        clk_rises[clk_rise_count % 64] = $realtime;
        clk_rise_count++;
    end

    function automatic real clk_period();
        return clk_rises[(clk_rise_count - 1) % 64] - clk_rises[(clk_rise_count - 2) % 64];
    endfunction

    function automatic real clk_rise_after(real t, int n);
        for (int k = clk_rise_count - 64; k < clk_rise_count; k++)
            if (k >= 0 && clk_rises[k % 64] > t) begin
                if (n == 1)
                    return clk_rises[k % 64];
                n--;
            end
        return -1.0;
    endfunction

    // A reset pin edge is moved 0.2 ns on when it would come within 0.1 ns
    // of a clk rise, so that a zero-delay netlist sees no race there.
    function automatic real clear_of_clk(real t);
        real last   = clk_rises[(clk_rise_count - 1) % 64];
        real period = clk_period();
        real phase  = (t - last) - period * $floor((t - last) / period);
        return (phase < 0.1 || phase > period - 0.1) ? t + 0.2 : t;
    endfunction

    real   trial_decode;
    real   trial_fall;
    real   trial_hold;
    real   trial_rise;
    real   trial_done;
    real   trial_seen;
    real   trial_request;
    string trial_name;

    int    done_cycles[2][$];
    bit    done_after_reset[2][$];
    bit    word_kept[2][$];
    string trial_names[2][$];

    // Called at the edge where ring_frame falls. The reset takes hold at the
    // fourth clk rise after rst_n falls. The core sees the request rise at
    // the second clk rise after the decode edge, and fall at the second
    // after the completion edge.
    task automatic reset_during_access(int sweep, real offset, real low, logic done_bit);
        trial_decode = $realtime + 5.0;
        trial_done   = -1.0;
        fork
            begin
                #(clear_of_clk(trial_decode + offset) - $realtime);
                rst_n = 1'b0;
                trial_fall = $realtime;
                repeat (4) @(posedge clk);
                trial_hold = $realtime;
                #(clear_of_clk(trial_fall + low) - $realtime);
                rst_n = 1'b1;
                trial_rise = $realtime;
            end
            begin
                @(negedge ring_clk);
                trial_request = clk_rise_after(trial_decode, 2);
                for (int n = 0; n < 100 && ring_sdo !== done_bit; n++)
                    @(negedge ring_clk);
                if (ring_sdo === done_bit) begin
                    trial_done = $realtime - 15.0;
                    trial_seen = clk_rise_after(trial_done, 2);
                end
            end
        join
        trial_name = $sformatf("%s trial, rst_n %.1f ns after decode, low %.0f ns, done %0d ring cycles after it",
                               sweep == 0 ? "write" : "read", offset, low,
                               int'((trial_done - trial_decode) / 10.0));
        if (trial_done < 0.0)
            fail($sformatf("%s: never completed", trial_name));
        done_cycles[sweep].push_back(int'((trial_done - trial_decode) / 10.0));
        done_after_reset[sweep].push_back(trial_done > trial_rise);
        word_kept[sweep].push_back(1'b0);
        trial_names[sweep].push_back(trial_name);

        // The next frame starts 16 ring_clk cycles after this one ends, and
        // as long after rst_n rises.
        while ($realtime < trial_decode + 145.0 || $realtime < trial_rise + 160.0)
            @(negedge ring_clk);
    endtask

    // The data of a write trial's read-back, judged once the next frame has
    // shifted its response out
    bit          readback_due = 1'b0;
    logic [31:0] readback_word;
    bit          readback_may_keep;
    bit          readback_may_lose;
    string       readback_name;

    task automatic judge_readback();
        logic [31:0] data = ring_response[31:0];
        if (!readback_due)
            return;
        readback_due = 1'b0;
        $display("%s: read back %h", readback_name, data);
        if (!(data === readback_word && readback_may_keep) && !(data === 32'd0 && readback_may_lose))
            fail($sformatf("%s: read back %h", readback_name, data));
    endtask

    // A write is kept when the reset takes hold while the core still sees
    // the request, and lost once the core has seen it fall. Within two clk
    // cycles of that point either may happen.
    task automatic ring_write_trial(real offset, real low);
        logic [47:0] write_frame = ring_entry(final_set + 1, 0)[47:0];
        logic [47:0] read_frame  = ring_entry(final_set + 1, 1)[47:0];
        int          lag;

        ring_shift(write_frame, 1'b0, 0);
        judge_readback();
        reset_during_access(0, offset, low, 1'b0);
        ring_shift(read_frame, 1'b0);

        lag               = int'((trial_hold - trial_seen) / clk_period());
        readback_due      = 1'b1;
        readback_word     = write_frame[31:0];
        readback_may_keep = lag <= 2;
        readback_may_lose = lag >= -2;
        readback_name     = trial_name;
    endtask

    // A read acknowledged before the reset returns the word from before it,
    // and the ring completes as it would without the reset. Otherwise the
    // read is performed after the reset and returns 0.
    task automatic ring_read_trial(real offset, real low);
        logic [47:0] write_frame = ring_entry(final_set + 2, 0)[47:0];
        logic [47:0] read_frame  = ring_entry(final_set + 2, 1)[47:0];
        logic [31:0] data;
        bit          may_keep;
        bit          may_lose;

        ring_shift(write_frame, 1'b0);
        judge_readback();
        ring_shift(read_frame, 1'b0, 0);
        reset_during_access(1, offset, low, 1'b1);
        ring_shift({read_frame[47:32], 32'd0}, 1'b1);

        data     = ring_response[31:0];
        may_keep = trial_hold > trial_request;
        may_lose = trial_fall < trial_done;
        $display("%s: read %h", trial_name, data);
        if (!(data === read_frame[31:0] && may_keep) && !(data === 32'd0 && may_lose))
            fail($sformatf("%s: read %h", trial_name, data));
        if (data === 32'd0 && trial_done <= trial_rise)
            fail($sformatf("%s: reset value read before the reset ended", trial_name));
        word_kept[1][$] = data === read_frame[31:0];
    endtask

    // An access completes at the edge it takes without a reset, which is
    // the earliest of the sweep, or after the reset has ended.
    task automatic check_done_edges(int sweep);
        int normal = done_cycles[sweep].min()[0];
        for (int n = 0; n < done_cycles[sweep].size(); n++)
            if (done_cycles[sweep][n] != normal) begin
                if (!done_after_reset[sweep][n])
                    fail($sformatf("%s: completed late, in the reset", trial_names[sweep][n]));
                if (word_kept[sweep][n])
                    fail($sformatf("%s: completed late with the word from before the reset",
                                   trial_names[sweep][n]));
            end
    endtask

    task automatic ring_access_resets();
        real lows[10]       = '{25.0, 13.0, 128.0, 40.0, 17.0, 300.0, 21.0, 14.0, 64.0, 200.0};
        real write_extra[][2] = '{'{10.7, 128.0}, '{17.9, 128.0}, '{10.7, 25.0}, '{17.9, 300.0},
                                  '{29.0, 40.0}, '{31.0, 13.0}};
        real read_trials[][2] = '{'{-4.0, 25.0}, '{-2.0, 300.0}, '{0.0, 13.0}, '{2.0, 128.0},
                                  '{3.0, 14.0}, '{4.0, 40.0}, '{5.0, 25.0}, '{6.0, 17.0},
                                  '{8.0, 200.0}, '{10.0, 21.0}, '{12.9, 128.0}, '{12.9, 13.0},
                                  '{12.9, 14.0}, '{16.0, 64.0}, '{20.0, 13.0}, '{24.0, 128.0},
                                  '{28.0, 25.0}, '{32.0, 300.0}, '{36.0, 40.0}, '{44.0, 14.0}};

        // The two sets after the final one hold the sweeps' frames, and the
        // third is read at the end. The response before the first write
        // trial is the final set's STATUS read.
        ring_lock();
        for (int n = 0; n <= 32; n++)
            ring_write_trial(-4.0 + 2.0 * n, lows[n % 10]);
        foreach (write_extra[n])
            ring_write_trial(write_extra[n][0], write_extra[n][1]);
        foreach (read_trials[n])
            ring_read_trial(read_trials[n][0], read_trials[n][1]);
        ring_unlock();
        check_done_edges(0);
        check_done_edges(1);
        ring_set(final_set + 3);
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

    longint watchdog_cycles = 600000;

    initial begin
        // The design's assertions hold from the first reset on: before it,
        // registers start in any state, as a gate-level run with a random
        // start shows.
        $assertoff;
        void'($value$plusargs("test=%s", test_name));
        // A release whose vectors are made from a patched copy of the
        // sources names its cases' folder.
        if (!$value$plusargs("cases=%s", cases_dir)) begin
            cases_dir = "tests/cases";
        end
        case_path = {cases_dir, "/", test_name};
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
            held_loads();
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
        if (test_name == "core_reset")
            ring_access_resets();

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
