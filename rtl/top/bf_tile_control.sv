// Tile control. Syncs are captured into a four-entry queue, and the sync at
// its head is paired with the next firing by comparing sync_seq with the
// ch_tuser of the firing's first beat while that beat still waits on the port
// (ch_tready is low between firings). A matching pair starts a load, once
// the zone buffer is free for a first tile. In the resync state, syncs are
// dropped until one is marked new acquisition, and firings that do not match
// it are discarded. The head is dropped instead when the firings show that
// its own firing was lost: a firing numbered as the sync behind it, or a
// sync joining behind it with the number of a firing already discarded.
module bf_tile_control (
    input  logic       clk,
    input  logic       rst,
    input  logic       port_rst,
    input  logic       port_open,
    input  logic       ctrl_enable,

    // sync stream
    input  logic       sync_valid,
    input  logic [3:0] sync_tile,
    input  logic       sync_first,
    input  logic       sync_last,
    input  logic       sync_newacq,
    input  logic [3:0] sync_seq,
    output logic       sync_ready,

    // channel stream handshake
    input  logic       ch_tvalid,
    input  logic       ch_tlast,
    output logic       ch_tready,

    // ingress
    input  logic       beat_waiting,
    input  logic [3:0] beat_user,
    input  logic       ingress_idle,
    input  logic       load_end,
    output logic       start_load,
    output logic       start_discard,

    // firing to the stitch and the sequencer
    input  logic [1:0] zone_free,
    output logic       fire_valid,
    output logic [3:0] fire_tile,
    output logic       fire_first,
    output logic       fire_last,
    output logic       fire_newacq,
    output logic       fire_buffer,
    output logic [3:0] fire_zone,
    input  logic       pass_done,

    // status
    output logic       status_idle,
    output logic       status_resync,
    output logic       pair_error,
    output logic       sync_drop
);

    // Cycles from the last voxel issue until a new load may start. The
    // window-clear rule asks for 14, and the decision and the registered
    // ch_tready add three edges, so ch_tready rises 15 cycles after it.
    localparam logic [4:0] WINDOW_HOLD = 5'd12;
    // cycles from the last voxel issue to its accumulator write
    localparam logic [4:0] ACCUMULATE_HOLD = 5'd23;

    // sync capture at the port
    logic       capture_valid;
    logic [3:0] capture_tile;
    logic       capture_first;
    logic       capture_last;
    logic       capture_newacq;
    logic [3:0] capture_seq;
    logic       capture_next;

    assign capture_next = sync_valid && port_open && ctrl_enable;

    always_ff @(posedge clk) begin
        if (port_rst) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= capture_next;
        end
    end

    always_ff @(posedge clk) begin
        capture_tile <= sync_tile;
        capture_first <= sync_first;
        capture_last <= sync_last;
        capture_newacq <= sync_newacq;
        capture_seq <= sync_seq;
    end

    // sync queue
    typedef struct packed {
        logic [3:0] tile;
        logic       first;
        logic       last;
        logic       newacq;
        logic [3:0] seq;
    } sync_entry_t;

    sync_entry_t queue [4];
    logic [1:0]  read_pointer;
    logic [1:0]  write_pointer;
    logic [2:0]  queue_count;
    logic [2:0]  queue_count_next;
    logic        pop;
    logic        push;
    logic        overflow;
    sync_entry_t head;
    logic        head_valid;

    sync_entry_t behind;
    logic        behind_valid;

    assign head = queue[read_pointer];
    assign head_valid = (queue_count != 3'd0);
    assign behind = queue[read_pointer + 2'd1];
    assign behind_valid = (queue_count >= 3'd2);
    assign push = capture_valid && ((queue_count != 3'd4) || pop);
    assign overflow = capture_valid && (queue_count == 3'd4) && !pop;
    assign queue_count_next = queue_count + {2'd0, push} - {2'd0, pop};

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer <= '0;
            write_pointer <= '0;
            queue_count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            queue_count <= queue_count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue[write_pointer] <= '{capture_tile, capture_first, capture_last, capture_newacq, capture_seq};
        end
    end

    // The capture flop counts as an entry, so sync_ready falls in the cycle
    // after the sync that leaves fewer than three entries free.
    always_ff @(posedge clk) begin
        if (port_rst) begin
            sync_ready <= 1'b0;
        end else begin
            sync_ready <= port_open && ctrl_enable && ((queue_count_next == 3'd0) || ((queue_count_next == 3'd1) && !capture_next));
        end
    end

    // firing state
    typedef enum logic [1:0] {
        WAIT,
        LOAD,
        PASS,
        DISCARD
    } state_t;

    state_t     state;
    logic       resync;
    logic       enable_seen;
    logic [4:0] since_pass;
    logic       window_clear;
    logic       accumulate_clear;

    assign window_clear = (since_pass >= WINDOW_HOLD);
    assign accumulate_clear = (since_pass >= ACCUMULATE_HOLD);

    // Port state, registered once more beside tile control. The stream's
    // control flops stand at the northeast corner by their pins, 400 um from
    // here, so the decision reads copies a cycle old. A waiting beat stays
    // on the port until it is taken, so the copies still describe it.
    logic [3:0] near_user;
    logic       near_waiting;
    logic       near_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            near_waiting <= 1'b0;
            near_ready <= 1'b0;
        end else begin
            near_waiting <= beat_waiting;
            near_ready <= ch_tready;
        end
        near_user <= beat_user;
    end

    // pairing decision
    logic seq_match;
    logic head_zone_first;
    logic next_buffer;
    logic buffer_ready;
    logic can_decide;
    logic drop_stale;
    logic take_load;
    logic take_discard;
    logic drop_lost;
    logic drop_behind;
    logic mismatch;
    logic zone_buffer;

    // numbers of the firings discarded under the head in the resync state
    logic [15:0] discarded;

    assign seq_match = (near_user == head.seq);
    assign head_zone_first = head.first || head.newacq;
    assign next_buffer = head_zone_first ? !zone_buffer : zone_buffer;
    assign buffer_ready = !head_zone_first || zone_free[next_buffer];
    assign drop_stale = (state == WAIT) && resync && head_valid && !head.newacq;
    assign drop_behind = ctrl_enable && resync && head_valid && head.newacq && behind_valid && discarded[behind.seq];
    assign can_decide = (state == WAIT) && ctrl_enable && enable_seen && ingress_idle && near_waiting && !near_ready && window_clear && head_valid && !drop_stale && !drop_behind;
    assign take_load = can_decide && seq_match && buffer_ready;
    assign drop_lost = can_decide && resync && !seq_match && behind_valid && (near_user == behind.seq);
    assign take_discard = can_decide && resync && !seq_match && !drop_lost;
    assign mismatch = can_decide && !resync && !seq_match;
    assign pop = drop_stale || drop_behind || drop_lost || take_load || mismatch;

    always_ff @(posedge clk) begin
        if (rst) begin
            discarded <= '0;
        end else if (pop || (ctrl_enable && !enable_seen)) begin
            discarded <= '0;
        end else if (take_discard) begin
            discarded[near_user] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= WAIT;
            resync <= 1'b1;
            enable_seen <= 1'b1;
            since_pass <= ACCUMULATE_HOLD;
        end else begin
            enable_seen <= ctrl_enable;
            if (pass_done) begin
                since_pass <= '0;
            end else if (!accumulate_clear) begin
                since_pass <= since_pass + 5'd1;
            end
            if (ctrl_enable && !enable_seen) begin
                resync <= 1'b1;
            end else if (mismatch) begin
                resync <= 1'b1;
            end else if (take_load) begin
                resync <= 1'b0;
            end
            case (state)
                WAIT: begin
                    if (take_load) begin
                        state <= LOAD;
                    end else if (take_discard) begin
                        state <= DISCARD;
                    end
                end
                LOAD: begin
                    if (load_end) begin
                        state <= PASS;
                    end
                end
                PASS: begin
                    if (pass_done) begin
                        state <= WAIT;
                    end
                end
                default: begin
                    // The copy of ch_tready is still low in the cycle after
                    // the decision, so the discard is held until it opens.
                    if (!near_ready && !start_discard && ingress_idle) begin
                        state <= WAIT;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            start_load <= 1'b0;
            start_discard <= 1'b0;
        end else begin
            start_load <= take_load;
            start_discard <= take_discard;
        end
    end

    // Channel handshake. ch_tready drops at the edge that takes a beat with
    // ch_tlast, so the next firing's first beat always waits on the port
    // where its ch_tuser can be checked before it is taken. It rises from
    // the registered decision, a cycle after it, so that the flop can stand
    // by the stream's pins with only port terms and registers in its cone.
    always_ff @(posedge clk) begin
        if (port_rst) begin
            ch_tready <= 1'b0;
        end else begin
            ch_tready <= port_open && ((ch_tready && !(ch_tvalid && ch_tlast)) || start_load || start_discard);
        end
    end

    // zone bookkeeping, from the firings that are loaded
    logic [3:0] zone_count;
    logic [3:0] head_zone;
    logic       open_zone;
    logic       open_buffer;

    assign head_zone = head.newacq ? 4'd0 : zone_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            zone_count <= '0;
            zone_buffer <= 1'b1;
            open_zone <= 1'b0;
            open_buffer <= 1'b0;
            fire_valid <= 1'b0;
        end else begin
            fire_valid <= take_load;
            if (take_load) begin
                zone_count <= head_zone + {3'd0, head.last};
                zone_buffer <= next_buffer;
                open_zone <= !head.last;
                open_buffer <= next_buffer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_load) begin
            fire_tile <= head.tile;
            fire_first <= head_zone_first;
            fire_last <= head.last;
            fire_newacq <= head.newacq;
            fire_buffer <= next_buffer;
            fire_zone <= head_zone;
        end
    end

    // status
    logic [1:0] open_mask;
    logic       drain_pending;

    assign open_mask = open_zone ? (open_buffer ? 2'b10 : 2'b01) : 2'b00;
    assign drain_pending = |(~zone_free & ~open_mask);

    always_ff @(posedge clk) begin
        if (rst) begin
            status_idle <= 1'b0;
            pair_error <= 1'b0;
            sync_drop <= 1'b0;
        end else begin
            status_idle <= (state == WAIT) && ingress_idle && !near_ready && accumulate_clear && !drain_pending;
            pair_error <= mismatch;
            sync_drop <= overflow;
        end
    end

    assign status_resync = resync;

endmodule
