// Geometry sequencer. At the start of a load the firing's coordinate origin
// is worked out, and a lead walker starts feeding voxels through the squares
// and the square root into a 16-entry queue of transmit lengths, so the
// queue is full long before the load ends. When the load ends, an issue
// walker produces x, y and z in step with the queue, one voxel per cycle,
// while the lead walker refills the queue. The queue is deeper than the
// 14-cycle refill loop, so a pass runs without gaps.
module bf_geometry_sequencer (
    input  logic               clk,
    input  logic               rst,

    // configuration
    input  logic [13:0]        vsrc,
    input  logic [13:0]        origin_x,
    input  logic [13:0]        origin_y,
    input  logic [13:0]        origin_z,
    input  logic [7:0]         step_x,
    input  logic [7:0]         step_y,
    input  logic [7:0]         step_z,
    input  logic [15:0][13:0]  tile_x,
    input  logic [15:0][13:0]  tile_y,

    // firing from tile control
    input  logic               fire_valid,
    input  logic [3:0]         fire_tile,
    input  logic               fire_first,
    input  logic               fire_last,
    input  logic               fire_buffer,
    input  logic [3:0]         fire_zone,
    input  logic               load_end,
    output logic               pass_done,

    // voxel issue
    output logic               geo_valid,
    output logic [13:0]        geo_x,
    output logic [13:0]        geo_y,
    output logic [13:0]        geo_z,
    output logic [15:0]        geo_tx,
    output logic               tag_valid,
    output logic [9:0]         tag_index,
    output logic [3:0]         tag_tile,
    output logic               tag_first,
    output logic               tag_last,
    output logic               tag_buffer
);

    localparam int DEPTH = 16;
    localparam int ROOT_STAGES = 8;

    // firing setup
    logic [2:0]  setup;
    logic [3:0]  pass_tile;
    logic        pass_first;
    logic        pass_last;
    logic        pass_buffer;
    logic [13:0] selected_tile_x;
    logic [13:0] selected_tile_y;
    logic [3:0]  pass_zone;
    logic [9:0]  zone_depth;
    logic [13:0] x_start;
    logic [13:0] y_start;
    logic [13:0] z_start;
    logic [7:0]  pass_step_x;
    logic [7:0]  pass_step_y;
    logic [7:0]  pass_step_z;
    logic [13:0] pass_vsrc;

    always_ff @(posedge clk) begin
        if (rst) begin
            setup <= '0;
        end else begin
            setup <= {setup[1:0], fire_valid};
        end
    end

    // origin of the firing
    logic [13:0] x_start_next;
    logic [13:0] y_start_next;
    logic [13:0] z_start_next;

    bf_prefix_adder #(.WIDTH(14)) u_x_start (
        .a        (origin_x),
        .b        (~selected_tile_x),
        .carry_in (1'b1),
        .sum      (x_start_next)
    );

    bf_prefix_adder #(.WIDTH(14)) u_y_start (
        .a        (origin_y),
        .b        (~selected_tile_y),
        .carry_in (1'b1),
        .sum      (y_start_next)
    );

    // Zone depth (k STEP_Z) from registered inputs in the first setup cycle,
    // as four rows, two full-adder levels and a prefix adder, and the start
    // of Z in the second. Both in one cycle left too little margin.
    logic [9:0] depth_row [4];
    logic [9:0] depth_sum;
    logic [9:0] depth_carry;
    logic [9:0] depth_last_sum;
    logic [9:0] depth_last_carry;
    logic [9:0] zone_depth_next;

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            depth_row[index] = pass_zone[index] ? (10'(pass_step_z) << index) : 10'd0;
        end
        depth_sum = depth_row[0] ^ depth_row[1] ^ depth_row[2];
        depth_carry = ((depth_row[0] & depth_row[1]) | (depth_row[0] & depth_row[2]) | (depth_row[1] & depth_row[2])) << 1;
        depth_last_sum = depth_sum ^ depth_carry ^ depth_row[3];
        depth_last_carry = ((depth_sum & depth_carry) | (depth_sum & depth_row[3]) | (depth_carry & depth_row[3])) << 1;
    end

    bf_prefix_adder #(.WIDTH(10)) u_zone_depth (
        .a        (depth_last_sum),
        .b        (depth_last_carry),
        .carry_in (1'b0),
        .sum      (zone_depth_next)
    );

    bf_prefix_adder #(.WIDTH(14)) u_z_start (
        .a        (origin_z),
        .b        ({zone_depth, 4'd0}),
        .carry_in (1'b0),
        .sum      (z_start_next)
    );

    always_ff @(posedge clk) begin
        if (fire_valid) begin
            pass_tile <= fire_tile;
            pass_first <= fire_first;
            pass_last <= fire_last;
            pass_buffer <= fire_buffer;
            selected_tile_x <= tile_x[fire_tile];
            selected_tile_y <= tile_y[fire_tile];
            pass_zone <= fire_zone;
            pass_step_x <= step_x;
            pass_step_y <= step_y;
            pass_step_z <= step_z;
            pass_vsrc <= vsrc;
        end
        if (setup[0]) begin
            x_start <= x_start_next;
            y_start <= y_start_next;
            zone_depth <= zone_depth_next;
        end
        if (setup[1]) begin
            z_start <= z_start_next;
        end
    end

    // lead walker and credit for the queue
    logic        lead_active;
    logic        feed;
    logic        pop;
    logic [4:0]  credit_used;
    logic [9:0]  lead_index;
    logic [13:0] lead_x;
    logic [13:0] lead_y;
    logic [13:0] lead_z;

    assign feed = lead_active && (credit_used < 5'(DEPTH));

    bf_voxel_walker u_lead_walker (
        .clk     (clk),
        .rst     (rst),
        .start   (setup[2]),
        .advance (feed),
        .x_start (x_start),
        .y_start (y_start),
        .z_start (z_start),
        .step_x  (pass_step_x),
        .step_y  (pass_step_y),
        .step_z  (pass_step_z),
        .index   (lead_index),
        .x       (lead_x),
        .y       (lead_y),
        .z       (lead_z)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            lead_active <= 1'b0;
            credit_used <= '0;
        end else begin
            if (setup[2]) begin
                lead_active <= 1'b1;
            end else if (feed && (lead_index == 10'd1023)) begin
                lead_active <= 1'b0;
            end
            credit_used <= credit_used + {4'd0, feed} - {4'd0, pop};
        end
    end

    // magnitudes
    logic        magnitude_valid;
    logic [14:0] magnitude_x;
    logic [14:0] magnitude_y;
    logic [14:0] magnitude_z;

    always_ff @(posedge clk) begin
        magnitude_x <= {1'b0, lead_x[13] ? (14'd0 - lead_x) : lead_x};
        magnitude_y <= {1'b0, lead_y[13] ? (14'd0 - lead_y) : lead_y};
        magnitude_z <= {1'b0, lead_z} + {1'b0, pass_vsrc};
    end

    // Squares and their sum stay in carry-save rows, since synthesis gave
    // every product and sum a ripple carry. Prefix adders resolve the
    // radicand over two stages.
    logic [2:0][14:0] magnitude;
    logic [2:0][29:0] square_sum;
    logic [2:0][29:0] square_carry;
    logic             product_valid;
    logic             square_valid;

    assign magnitude = {magnitude_z, magnitude_y, magnitude_x};

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
        logic [29:0] sum_row;
        logic [29:0] carry_row;

        bf_square_rows u_square (
            .value     (magnitude[axis]),
            .sum_row   (sum_row),
            .carry_row (carry_row)
        );

        always_ff @(posedge clk) begin
            square_sum[axis] <= sum_row;
            square_carry[axis] <= carry_row;
        end
    end

    // six rows to two
    logic [31:0] row [6];
    logic [31:0] four [4];
    logic [31:0] three [3];

    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            row[2 * axis] = {2'd0, square_sum[axis]};
            row[2 * axis + 1] = {2'd0, square_carry[axis]};
        end

        four[0] = row[0] ^ row[1] ^ row[2];
        four[1] = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
        four[2] = row[3] ^ row[4] ^ row[5];
        four[3] = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;

        three[0] = four[0] ^ four[1] ^ four[2];
        three[1] = ((four[0] & four[1]) | (four[0] & four[2]) | (four[1] & four[2])) << 1;
        three[2] = four[3];
    end

    logic [31:0] radicand_sum;
    logic [31:0] radicand_carry;

    always_ff @(posedge clk) begin
        radicand_sum <= three[0] ^ three[1] ^ three[2];
        radicand_carry <= ((three[0] & three[1]) | (three[0] & three[2]) | (three[1] & three[2])) << 1;
    end

    // The radicand is added in two halves over two stages, since one adder
    // of 32 bits left too little margin.
    logic [16:0] low_half;
    logic        half_valid;

    bf_prefix_adder #(.WIDTH(17)) u_low_half (
        .a        ({1'b0, radicand_sum[15:0]}),
        .b        ({1'b0, radicand_carry[15:0]}),
        .carry_in (1'b0),
        .sum      (low_half)
    );

    logic [15:0] radicand_high_sum;
    logic [15:0] radicand_high_carry;
    logic [15:0] radicand_low;
    logic        radicand_low_carry;

    always_ff @(posedge clk) begin
        radicand_high_sum <= radicand_sum[31:16];
        radicand_high_carry <= radicand_carry[31:16];
        radicand_low <= low_half[15:0];
        radicand_low_carry <= low_half[16];
    end

    // radicand and root
    logic [15:0] high_half;
    logic [31:0] radicand;
    logic        radicand_valid;
    logic [15:0] root;

    bf_prefix_adder #(.WIDTH(16)) u_high_half (
        .a        (radicand_high_sum),
        .b        (radicand_high_carry),
        .carry_in (radicand_low_carry),
        .sum      (high_half)
    );

    always_ff @(posedge clk) begin
        radicand <= {high_half, radicand_low};
    end

    bf_isqrt_radix4 #(.RADICAND_BITS(32)) u_isqrt (
        .clk      (clk),
        .radicand (radicand),
        .root     (root)
    );

    // valid beside the datapath
    logic [ROOT_STAGES-1:0] root_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            magnitude_valid <= 1'b0;
            product_valid <= 1'b0;
            square_valid <= 1'b0;
            half_valid <= 1'b0;
            radicand_valid <= 1'b0;
            root_valid <= '0;
        end else begin
            magnitude_valid <= feed;
            product_valid <= magnitude_valid;
            square_valid <= product_valid;
            half_valid <= square_valid;
            radicand_valid <= half_valid;
            root_valid <= {root_valid[ROOT_STAGES-2:0], radicand_valid};
        end
    end

    // transmit length queue
    logic [15:0] queue [DEPTH];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  queue_count;
    logic        push;

    assign push = root_valid[ROOT_STAGES-1];

    always_ff @(posedge clk) begin
        if (push) begin
            queue[write_pointer] <= root - {2'd0, pass_vsrc};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            queue_count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            queue_count <= queue_count + {4'd0, push} - {4'd0, pop};
        end
    end

    // voxel issue
    logic        go_pending;
    logic        issuing;
    logic        issue_start;
    logic [9:0]  issue_index;
    logic [13:0] issue_x;
    logic [13:0] issue_y;
    logic [13:0] issue_z;

    assign issue_start = (go_pending || load_end) && (queue_count == 5'(DEPTH));
    assign pop = (issuing || issue_start) && (queue_count != 5'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            go_pending <= 1'b0;
            issuing <= 1'b0;
        end else begin
            if (issue_start) begin
                go_pending <= 1'b0;
                issuing <= 1'b1;
            end else if (load_end) begin
                go_pending <= 1'b1;
            end
            if (pop && (issue_index == 10'd1023)) begin
                issuing <= 1'b0;
            end
        end
    end

    bf_voxel_walker u_issue_walker (
        .clk     (clk),
        .rst     (rst),
        .start   (setup[2]),
        .advance (pop),
        .x_start (x_start),
        .y_start (y_start),
        .z_start (z_start),
        .step_x  (pass_step_x),
        .step_y  (pass_step_y),
        .step_z  (pass_step_z),
        .index   (issue_index),
        .x       (issue_x),
        .y       (issue_y),
        .z       (issue_z)
    );

    // output register, shared by geo_* and tag_*
    always_ff @(posedge clk) begin
        if (rst) begin
            geo_valid <= 1'b0;
            tag_valid <= 1'b0;
            pass_done <= 1'b0;
        end else begin
            geo_valid <= pop;
            tag_valid <= pop;
            pass_done <= pop && (issue_index == 10'd1023);
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            geo_x <= issue_x;
            geo_y <= issue_y;
            geo_z <= issue_z;
            geo_tx <= queue[read_pointer];
            tag_index <= issue_index;
            tag_tile <= pass_tile;
            tag_first <= pass_first;
            tag_last <= pass_last;
            tag_buffer <= pass_buffer;
        end
    end

endmodule
