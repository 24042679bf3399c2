// Release scheduler

module release_scheduler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,
    input  wire [3:0]  desc_valid,
    input  wire [63:0] desc_slot,
    input  wire [35:0] desc_cell,
    input  wire [55:0] desc_length,
    input  wire [31:0] desc_flow,
    input  wire [3:0]  desc_free,
    output reg  [3:0]  desc_fifo_credit,
    output reg  [3:0]  desc_entry_credit,
    output reg  [3:0]  grant_valid,
    output wire [35:0] grant_cell,
    output wire [55:0] grant_length,
    output wire [31:0] grant_flow,
    output wire [3:0]  grant_free,
    input  wire [3:0]  grant_credit,
    input  wire        cfg_req_valid,
    input  wire        cfg_req_write,
    input  wire [11:0] cfg_req_addr,
    input  wire [31:0] cfg_req_wdata,
    input  wire [3:0]  cfg_req_tag,
    output reg         cfg_rsp_valid,
    output reg  [3:0]  cfg_rsp_tag,
    output reg  [31:0] cfg_rsp_rdata
);

    // Tie scan outputs low until stitching
    assign scan_out = 2'b00;

    wire unused_inputs = ^{test_mode, scan_en, scan_in, cfg_req_addr[1:0], cfg_req_wdata};

    integer i;
    integer k;
    integer n;

    // Timebase and port turns
    reg  [32:0] timebase;
    reg  [30:0] turn_slot;
    wire [1:0]  phase = timebase[1:0];
    wire [30:0] slot_now = timebase[32:2];
    wire [32:0] timebase_next = timebase + 33'd1;
    wire [1:0]  port0 = phase;
    wire [1:0]  port1 = phase - 2'd1;
    wire [1:0]  port2 = phase - 2'd2;
    wire [1:0]  port3 = phase - 2'd3;

    always @(posedge clk) begin
        if (!rst_n) begin
            timebase <= 33'd0;
            turn_slot <= 31'd0;
        end else begin
            timebase <= timebase_next;
            turn_slot <= slot_now;
        end
    end

    // Per-port state
    reg [30:0]  release_slot [0:3];
    reg         list_valid [0:3];
    reg [8:0]   list_head [0:3];
    reg [8:0]   list_tail [0:3];
    reg [31:0]  head_payload [0:3];
    reg [8:0]   head_next [0:3];
    reg         need_prefetch [0:3];
    reg [2:0]   credits [0:3];
    reg         free_valid [0:3];
    reg [8:0]   free_id [0:3];
    reg [8:0]   free_head [0:3];
    reg [9:0]   free_count [0:3];
    reg [9:0]   alloc_next [0:3];
    reg [9:0]   free_entries [0:3];
    reg [31:0]  late_count [0:3];
    reg [31:0]  far_count [0:3];
    reg         far_seen [0:3];

    // Occupancy travels with the port turns. Position k holds the port that
    // is k cycles into its turn, so every stage reads a fixed position and
    // no 2048-bit port multiplexer is needed.
    reg [511:0] occupancy [0:3];

    // Memory read data
    wire [63:0] wheel_rdata [0:3];
    wire [63:0] desc_rdata_a [0:3];
    wire [63:0] desc_rdata_b [0:3];

    // Search results for the port in its grant cycle
    wire       res_found;
    wire [8:0] res_target;
    wire       res_wrap;
    wire       res_all_due;
    wire [9:0] res_horizon;
    wire       res_jump_ok;

    // Extend each arriving slot to 31 bits around the timebase, so that every
    // later comparison is exact however long a descriptor waits. A slot is
    // taken to lie less than 2^15 slots from the timebase when it arrives.
    reg  [14:0] epoch_before;
    reg  [14:0] epoch_after;
    wire [30:0] arrival_slot [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            epoch_before <= 15'h7fff;
            epoch_after <= 15'd1;
        end else begin
            epoch_before <= timebase_next[32:18] - 15'd1;
            epoch_after <= timebase_next[32:18] + 15'd1;
        end
    end

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_arrival
            wire [15:0] slot = desc_slot[q * 16 +: 16];
            wire        behind = ((slot - slot_now[15:0]) >= 16'h8000);
            wire        wrapped = (slot < slot_now[15:0]);
            reg  [14:0] epoch;

            always @(*) begin
                if (behind && !wrapped) begin
                    epoch = epoch_before;
                end else if (!behind && wrapped) begin
                    epoch = epoch_after;
                end else begin
                    epoch = slot_now[30:16];
                end
            end

            assign arrival_slot[q] = {epoch, slot};
        end
    endgenerate

    // Input FIFOs
    wire [3:0]  fifo_valid;
    wire [62:0] fifo_head [0:3];
    wire [3:0]  fifo_pop;

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_fifo
            sched_input_fifo u_fifo (
                .clk        (clk),
                .rst_n      (rst_n),
                .push       (desc_valid[q]),
                .push_data  ({desc_free[q], desc_flow[q * 8 +: 8], desc_length[q * 14 +: 14], desc_cell[q * 9 +: 9], arrival_slot[q]}),
                .pop        (fifo_pop[q]),
                .head_valid (fifo_valid[q]),
                .head_data  (fifo_head[q])
            );
        end
    endgenerate

    // Grant the list head and take the next due slot
    wire [30:0] rel0 = release_slot[port0];
    wire [21:0] rel0_upper = rel0[30:9];
    wire        list_valid0 = list_valid[port0];
    wire        grant = list_valid0 && (credits[port0] != 3'd0);
    wire        grant_last = (list_head[port0] == list_tail[port0]);
    wire        list_empty = !list_valid0 || (grant && grant_last);
    wire        due = res_all_due || ({res_wrap, res_target} <= res_horizon);
    wire        take = list_empty && res_found && due;
    wire        jump = list_empty && !take && res_jump_ok;
    wire [21:0] take_upper = res_wrap ? (rel0_upper + 22'd1) : rel0_upper;

    // Enqueue stage registers
    reg        e2_valid;
    reg [8:0]  e2_target;
    reg        e2_wrap;
    reg [8:0]  e2_id;
    reg [31:0] e2_payload;
    reg        e3_valid;
    reg [8:0]  e3_target;
    reg [8:0]  e3_id;
    reg [31:0] e3_payload;
    reg        e3_wasocc;
    reg        e4_valid;
    reg [8:0]  e4_tail;
    reg [8:0]  e4_id;
    reg        e5_valid;
    reg [8:0]  e5_tail;
    reg [8:0]  e5_id;

    // Release stage registers
    reg        r1_take;
    reg        r1_half;
    reg        g1_valid;
    reg [8:0]  g1_id;
    reg        g2_valid;
    reg [8:0]  g2_id;
    reg        g3_valid;
    reg [8:0]  g3_id;
    reg        r3_prefetch;
    reg        r3_pop;
    reg        r3_bank;

    // Subtract each possible new releaser slot from the FIFO head's slot in
    // the grant cycle, to keep the classify cycle short
    wire [62:0] head0 = fifo_head[port0];
    wire [30:0] diff_keep = head0[30:0] - rel0;
    wire [30:0] diff_take = head0[30:0] - {take_upper, res_target};
    wire [30:0] diff_jump = head0[30:0] - slot_now;
    reg         c_valid;
    reg  [40:0] c_head;
    reg  [30:0] c_diff_keep;
    reg  [30:0] c_diff_take;
    reg  [30:0] c_diff_jump;
    reg         c_take;
    reg         c_jump;

    // Classify the FIFO head against the releaser
    wire [40:0] head1 = c_head;
    wire [30:0] rel1 = release_slot[port1];
    wire [30:0] diff = c_take ? c_diff_take : (c_jump ? c_diff_jump : c_diff_keep);
    wire        late = (diff == 31'd0) || diff[30];
    wire        far = !late && (|diff[29:9]);
    wire        have_free = free_valid[port1];
    wire        id_ok = have_free || g1_valid;
    wire        enqueue = c_valid && !far && id_ok;
    wire [8:0]  new_id = have_free ? free_id[port1] : g1_id;
    wire [8:0]  late_target = rel1[8:0] + 9'd1;
    wire [8:0]  target1 = late ? late_target : head1[8:0];
    wire        wrap1 = late ? (rel1[8:0] == 9'h1ff) : (head1[8:0] < rel1[8:0]);
    wire        free_left = have_free && !enqueue;
    wire        granted_left = g1_valid && !(enqueue && !have_free);
    wire        refill_granted = !free_left && granted_left;
    wire        refill_counter = !free_left && !granted_left && (alloc_next[port1] != 10'd512);

    assign fifo_pop = enqueue ? (4'b0001 << port1) : 4'b0000;

    // Prefetch the list head, else pop the free list
    wire        prefetch2 = need_prefetch[port2] && list_valid[port2];
    wire        pop2 = !prefetch2 && !free_valid[port2] && (free_count[port2] != 10'd0);
    wire [8:0]  read_addr2 = prefetch2 ? list_head[port2] : free_head[port2];
    wire        wasocc2 = occupancy[2][e2_target];

    // Link the old tail, read a cycle earlier
    wire [63:9] tail_rdata = e5_tail[8] ? desc_rdata_b[port1][63:9] : desc_rdata_a[port1][63:9];
    wire [63:0] tail_wdata = {tail_rdata, e5_id};

    // Wheel word for the enqueue
    wire [63:0] wheel_rd3 = wheel_rdata[port3];
    wire [17:0] old_half = e3_target[0] ? wheel_rd3[49:32] : wheel_rd3[17:0];
    wire [8:0]  old_head = old_half[8:0];
    wire [8:0]  old_tail = old_half[17:9];
    wire [31:0] new_half = {14'd0, e3_id, e3_wasocc ? old_head : e3_id};
    wire [63:0] wheel_wdata = e3_target[0] ? {new_half, wheel_rd3[31:0]} : {wheel_rd3[63:32], new_half};

    // Descriptor writes in the last cycle of a turn
    wire [63:0] desc_wdata3 = e3_valid ? {23'd0, e3_payload, 9'd0} : {55'd0, free_head[port3]};
    wire [8:0]  write_addr3 = e3_valid ? e3_id : g3_id;
    wire [40:0] read_rdata3 = r3_bank ? desc_rdata_b[port3][40:0] : desc_rdata_a[port3][40:0];

    // Memories
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_mem
            wire [1:0]  offset = phase - q;
            wire        wheel_ce = ((offset == 2'd0) && take) || ((offset == 2'd2) && e2_valid) || ((offset == 2'd3) && e3_valid);
            wire        wheel_we = (offset == 2'd3);
            wire [7:0]  wheel_addr = (offset == 2'd0) ? res_target[8:1] : ((offset == 2'd2) ? e2_target[8:1] : e3_target[8:1]);
            reg         desc_ce;
            reg         desc_we;
            reg  [8:0]  desc_addr;
            reg  [63:0] desc_wdata;

            always @(*) begin
                case (offset)
                    2'd0: begin
                        desc_ce = e4_valid;
                        desc_we = 1'b0;
                        desc_addr = e4_tail;
                        desc_wdata = tail_wdata;
                    end
                    2'd1: begin
                        desc_ce = e5_valid;
                        desc_we = 1'b1;
                        desc_addr = e5_tail;
                        desc_wdata = tail_wdata;
                    end
                    2'd2: begin
                        desc_ce = prefetch2 || pop2;
                        desc_we = 1'b0;
                        desc_addr = read_addr2;
                        desc_wdata = desc_wdata3;
                    end
                    default: begin
                        desc_ce = e3_valid || g3_valid;
                        desc_we = 1'b1;
                        desc_addr = write_addr3;
                        desc_wdata = desc_wdata3;
                    end
                endcase
            end

            sram_256x64 u_wheel (
                .clk   (clk),
                .ce    (wheel_ce),
                .we    (wheel_we),
                .addr  (wheel_addr),
                .wdata (wheel_wdata),
                .rdata (wheel_rdata[q])
            );

            sram_256x64 u_desc_a (
                .clk   (clk),
                .ce    (desc_ce && !desc_addr[8]),
                .we    (desc_we),
                .addr  (desc_addr[7:0]),
                .wdata (desc_wdata),
                .rdata (desc_rdata_a[q])
            );

            sram_256x64 u_desc_b (
                .clk   (clk),
                .ce    (desc_ce && desc_addr[8]),
                .we    (desc_we),
                .addr  (desc_addr[7:0]),
                .wdata (desc_wdata),
                .rdata (desc_rdata_b[q])
            );
        end
    endgenerate

    // Occupancy search
    sched_search u_search (
        .clk          (clk),
        .rst_n        (rst_n),
        .occupancy_s1 (occupancy[1]),
        .occupancy_s3 (occupancy[3]),
        .release_slot (rel1),
        .turn_slot    (turn_slot),
        .merge_valid  (e2_valid),
        .merge_group  (e2_target[8:4]),
        .merge_wrap   (e2_wrap),
        .found        (res_found),
        .target       (res_target),
        .wrap         (res_wrap),
        .all_due      (res_all_due),
        .horizon      (res_horizon),
        .jump_ok      (res_jump_ok)
    );

    // Pipeline registers
    always @(posedge clk) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
            c_head <= 41'd0;
            c_diff_keep <= 31'd0;
            c_diff_take <= 31'd0;
            c_diff_jump <= 31'd0;
            c_take <= 1'b0;
            c_jump <= 1'b0;
            e2_valid <= 1'b0;
            e2_target <= 9'd0;
            e2_wrap <= 1'b0;
            e2_id <= 9'd0;
            e2_payload <= 32'd0;
            e3_valid <= 1'b0;
            e3_target <= 9'd0;
            e3_id <= 9'd0;
            e3_payload <= 32'd0;
            e3_wasocc <= 1'b0;
            e4_valid <= 1'b0;
            e4_tail <= 9'd0;
            e4_id <= 9'd0;
            e5_valid <= 1'b0;
            e5_tail <= 9'd0;
            e5_id <= 9'd0;
            r1_take <= 1'b0;
            r1_half <= 1'b0;
            g1_valid <= 1'b0;
            g1_id <= 9'd0;
            g2_valid <= 1'b0;
            g2_id <= 9'd0;
            g3_valid <= 1'b0;
            g3_id <= 9'd0;
            r3_prefetch <= 1'b0;
            r3_pop <= 1'b0;
            r3_bank <= 1'b0;
        end else begin
            // grant cycle
            c_valid <= fifo_valid[port0];
            c_head <= {head0[62:31], head0[8:0]};
            c_diff_keep <= diff_keep;
            c_diff_take <= diff_take;
            c_diff_jump <= diff_jump;
            c_take <= take;
            c_jump <= jump;
            r1_take <= take;
            r1_half <= res_target[0];
            g1_valid <= grant;
            g1_id <= list_head[port0];
            e5_valid <= e4_valid;
            e5_tail <= e4_tail;
            e5_id <= e4_id;

            // classify cycle
            e2_valid <= enqueue;
            e2_target <= target1;
            e2_wrap <= wrap1;
            e2_id <= new_id;
            e2_payload <= head1[40:9];
            g2_valid <= granted_left && !refill_granted;
            g2_id <= g1_id;

            // read cycle
            e3_valid <= e2_valid;
            e3_target <= e2_target;
            e3_id <= e2_id;
            e3_payload <= e2_payload;
            e3_wasocc <= wasocc2;
            g3_valid <= g2_valid;
            g3_id <= g2_id;
            r3_prefetch <= prefetch2;
            r3_pop <= pop2;
            r3_bank <= read_addr2[8];

            // write cycle
            e4_valid <= e3_valid && e3_wasocc;
            e4_tail <= old_tail;
            e4_id <= e3_id;
        end
    end

    // Releaser, lists and free descriptors
    always @(posedge clk) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                release_slot[i] <= 31'd0;
                list_valid[i] <= 1'b0;
                list_head[i] <= 9'd0;
                list_tail[i] <= 9'd0;
                head_payload[i] <= 32'd0;
                head_next[i] <= 9'd0;
                need_prefetch[i] <= 1'b0;
                free_valid[i] <= 1'b1;
                free_id[i] <= 9'd0;
                free_head[i] <= 9'd0;
                free_count[i] <= 10'd0;
                alloc_next[i] <= 10'd1;
            end
        end else begin
            // grant cycle
            if (take) begin
                release_slot[port0] <= {take_upper, res_target};
            end else if (jump) begin
                release_slot[port0] <= slot_now;
            end
            if (grant) begin
                if (grant_last) begin
                    list_valid[port0] <= 1'b0;
                end else begin
                    list_head[port0] <= head_next[port0];
                    need_prefetch[port0] <= 1'b1;
                end
            end

            // load a taken list
            if (r1_take) begin
                list_valid[port1] <= 1'b1;
                list_head[port1] <= r1_half ? wheel_rdata[port1][40:32] : wheel_rdata[port1][8:0];
                list_tail[port1] <= r1_half ? wheel_rdata[port1][49:41] : wheel_rdata[port1][17:9];
                need_prefetch[port1] <= 1'b1;
            end

            // refill the free register
            if (refill_granted) begin
                free_valid[port1] <= 1'b1;
                free_id[port1] <= g1_id;
            end else if (refill_counter) begin
                free_valid[port1] <= 1'b1;
                free_id[port1] <= alloc_next[port1][8:0];
                alloc_next[port1] <= alloc_next[port1] + 10'd1;
            end else if (!free_left) begin
                free_valid[port1] <= 1'b0;
            end

            // read cycle
            need_prefetch[port2] <= 1'b0;

            // load the prefetched head or the popped descriptor
            if (r3_prefetch) begin
                head_payload[port3] <= read_rdata3[40:9];
                head_next[port3] <= read_rdata3[8:0];
            end
            if (r3_pop) begin
                free_valid[port3] <= 1'b1;
                free_id[port3] <= free_head[port3];
                free_head[port3] <= read_rdata3[8:0];
                free_count[port3] <= free_count[port3] - 10'd1;
            end
            if (g3_valid) begin
                free_head[port3] <= g3_id;
                free_count[port3] <= free_count[port3] + 10'd1;
            end
        end
    end

    // Clear on a take, set on an enqueue, rotate every cycle
    wire [511:0] set_bits = e2_valid ? (512'd1 << e2_target) : 512'd0;
    wire [511:0] clear_bits = take ? (512'd1 << res_target) : 512'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (k = 0; k < 4; k = k + 1) begin
                occupancy[k] <= 512'd0;
            end
        end else begin
            occupancy[0] <= occupancy[3];
            occupancy[1] <= occupancy[0] & ~clear_bits;
            occupancy[2] <= occupancy[1];
            occupancy[3] <= occupancy[2] | set_bits;
        end
    end

    // Grant outputs and credits. One payload register serves every port,
    // because a port's grant fields only count while its grant_valid is set.
    reg [31:0] grant_payload;
    reg        count_enqueue;
    reg        count_late;
    reg        count_far;
    reg [1:0]  count_port;

    assign grant_cell = {4{grant_payload[8:0]}};
    assign grant_length = {4{grant_payload[22:9]}};
    assign grant_flow = {4{grant_payload[30:23]}};
    assign grant_free = {4{grant_payload[31]}};

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_valid <= 4'd0;
            grant_payload <= 32'd0;
            count_enqueue <= 1'b0;
            count_late <= 1'b0;
            count_far <= 1'b0;
            count_port <= 2'd0;
            desc_entry_credit <= 4'd0;
            desc_fifo_credit <= 4'd0;
            for (n = 0; n < 4; n = n + 1) begin
                credits[n] <= 3'd4;
                free_entries[n] <= 10'd512;
                late_count[n] <= 32'd0;
                far_count[n] <= 32'd0;
                far_seen[n] <= 1'b0;
            end
        end else begin
            grant_valid <= grant ? (4'b0001 << port0) : 4'd0;
            desc_entry_credit <= grant ? (4'b0001 << port0) : 4'd0;
            desc_fifo_credit <= fifo_pop;
            if (grant) begin
                grant_payload <= head_payload[port0];
            end
            for (n = 0; n < 4; n = n + 1) begin
                credits[n] <= credits[n] + {2'd0, grant_credit[n]} - {2'd0, grant && (n[1:0] == port0)};
                free_entries[n] <= free_entries[n] + {9'd0, grant && (n[1:0] == port0)} - {9'd0, count_enqueue && (n[1:0] == count_port)};
            end

            // count late and far descriptors, a held one once
            count_enqueue <= enqueue;
            count_late <= enqueue && late;
            count_far <= c_valid && far && !far_seen[port1];
            count_port <= port1;
            if (count_late) begin
                late_count[count_port] <= late_count[count_port] + 32'd1;
            end
            if (count_far) begin
                far_count[count_port] <= far_count[count_port] + 32'd1;
            end
            if (c_valid && far) begin
                far_seen[port1] <= 1'b1;
            end
            if (enqueue) begin
                far_seen[port1] <= 1'b0;
            end
        end
    end

    // Configuration registers
    wire [1:0]  cfg_port = cfg_req_addr[5:4];
    reg  [31:0] cfg_value;

    always @(*) begin
        case (cfg_req_addr[3:2])
            2'd0: cfg_value = late_count[cfg_port];
            2'd1: cfg_value = far_count[cfg_port];
            2'd2: cfg_value = {22'd0, free_entries[cfg_port]};
            default: cfg_value = {16'd0, release_slot[cfg_port][15:0]};
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_rsp_valid <= 1'b0;
            cfg_rsp_tag <= 4'd0;
            cfg_rsp_rdata <= 32'd0;
        end else begin
            cfg_rsp_valid <= cfg_req_valid;
            cfg_rsp_tag <= cfg_req_tag;
            if (cfg_req_valid && !cfg_req_write && (cfg_req_addr[11:6] == 6'd0)) begin
                cfg_rsp_rdata <= cfg_value;
            end else begin
                cfg_rsp_rdata <= 32'd0;
            end
        end
    end

endmodule
