// Decision and descriptor issue

module slice_decision_issue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  phase,
    input  wire [30:0] issue_slot,

    input  wire        head_ready,
    input  wire [7:0]  head_flow,
    input  wire [30:0] head_arrival,
    input  wire [11:0] head_spare,
    input  wire [8:0]  head_cell,
    input  wire [13:0] head_length,
    input  wire        head_oversize,
    input  wire [15:0] head_result,
    output wire        head_pop,

    output wire        state_read,
    output wire [7:0]  state_read_flow,
    input  wire [31:0] state_value,
    output reg         state_write,
    output reg  [7:0]  state_write_flow,
    output reg  [31:0] state_write_data,

    output reg         desc_valid,
    output reg  [15:0] desc_slot,
    output reg  [8:0]  desc_cell,
    output reg  [13:0] desc_length,
    output reg  [7:0]  desc_flow,
    output reg         desc_free,
    input  wire        desc_fifo_credit,
    input  wire        desc_entry_credit,
    output reg  [9:0]  entry_credits,

    output wire        discard_valid,
    output wire [8:0]  discard_cell,
    output wire [13:0] discard_length,
    input  wire        discard_ready,

    output wire        lost_event,
    output wire        duplicate_event,
    output wire        reorder_event,
    output wire        saturate_event
);

    localparam [30:0] LEAD = 31'd6;

    reg [3:0] fifo_credits;
    reg [2:0] discard_room;
    reg       fifo_credit_in;
    reg       entry_credit_in;

    // Start a packet in phase 3 so that its state read falls in phase 0
    wire head_duplicate = head_result[13];
    wire head_lossable = head_result[11] | head_result[12];
    wire fifo_ok = head_duplicate ? (fifo_credits >= 4'd2) : (fifo_credits != 4'd0);
    wire entry_ok = head_duplicate ? (entry_credits >= 10'd2) : (entry_credits != 10'd0);
    wire discard_ok = discard_room != 3'd0;
    wire send_ok = fifo_ok && entry_ok && (discard_ok || !head_lossable);
    wire start = head_ready && (phase == 2'd3) && (head_oversize ? discard_ok : send_ok);

    assign head_pop = start;

    // Cycle 1: read the state, form the age and both candidate slots
    reg        c1_valid;
    reg        c1_oversize;
    reg [7:0]  c1_flow;
    reg [30:0] c1_arrival;
    reg [15:0] c1_result;
    reg [8:0]  c1_cell;
    reg [13:0] c1_length;
    reg [11:0] c1_spare;
    reg        c1_reserved;

    always @(posedge clk) begin
        if (!rst_n) begin
            c1_valid <= 1'b0;
            c1_oversize <= 1'b0;
            c1_flow <= 8'd0;
            c1_arrival <= 31'd0;
            c1_result <= 16'd0;
            c1_cell <= 9'd0;
            c1_length <= 14'd0;
            c1_spare <= 12'd0;
            c1_reserved <= 1'b0;
        end else begin
            c1_valid <= start;
            c1_oversize <= head_oversize;
            c1_flow <= head_flow;
            c1_arrival <= head_arrival;
            c1_result <= head_result;
            c1_cell <= head_cell;
            c1_length <= head_length;
            c1_spare <= head_spare;
            c1_reserved <= head_oversize || head_lossable;
        end
    end

    assign state_read = c1_valid && !c1_oversize;
    assign state_read_flow = c1_flow;

    // Cycle 2: pick max(A + offset, I + F)
    reg        c2_valid;
    reg        c2_oversize;
    reg [7:0]  c2_flow;
    reg [15:0] c2_result;
    reg [8:0]  c2_cell;
    reg [13:0] c2_length;
    reg [11:0] c2_spare;
    reg        c2_reserved;
    reg [30:0] c2_age;
    reg [30:0] c2_issue;
    reg [30:0] c2_slot_arrival;
    reg [30:0] c2_slot_issue;

    always @(posedge clk) begin
        if (!rst_n) begin
            c2_valid <= 1'b0;
            c2_oversize <= 1'b0;
            c2_flow <= 8'd0;
            c2_result <= 16'd0;
            c2_cell <= 9'd0;
            c2_length <= 14'd0;
            c2_spare <= 12'd0;
            c2_reserved <= 1'b0;
            c2_age <= 31'd0;
            c2_issue <= 31'd0;
            c2_slot_arrival <= 31'd0;
            c2_slot_issue <= 31'd0;
        end else begin
            c2_valid <= c1_valid;
            c2_oversize <= c1_oversize;
            c2_flow <= c1_flow;
            c2_result <= c1_result;
            c2_cell <= c1_cell;
            c2_length <= c1_length;
            c2_spare <= c1_spare;
            c2_reserved <= c1_reserved;
            c2_age <= issue_slot - c1_arrival;
            c2_issue <= issue_slot;
            c2_slot_arrival <= c1_arrival + {22'd0, c1_result[8:0]};
            c2_slot_issue <= issue_slot + LEAD;
        end
    end

    // A + offset wins only when offset exceeds the packet's age plus F
    wire [10:0] age_lead = {1'b0, c2_age[9:0]} + 11'd6;
    wire        arrival_later = (c2_age[30:10] == 21'd0) && (age_lead < {2'd0, c2_result[8:0]});

    reg        c3_valid;
    reg        c3_oversize;
    reg [7:0]  c3_flow;
    reg [15:9] c3_result;
    reg [8:0]  c3_cell;
    reg [13:0] c3_length;
    reg [11:0] c3_spare;
    reg        c3_reserved;
    reg [30:0] c3_issue;
    reg [30:0] c3_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            c3_valid <= 1'b0;
            c3_oversize <= 1'b0;
            c3_flow <= 8'd0;
            c3_result <= 7'd0;
            c3_cell <= 9'd0;
            c3_length <= 14'd0;
            c3_spare <= 12'd0;
            c3_reserved <= 1'b0;
            c3_issue <= 31'd0;
            c3_slot <= 31'd0;
        end else begin
            c3_valid <= c2_valid;
            c3_oversize <= c2_oversize;
            c3_flow <= c2_flow;
            c3_result <= c2_result[15:9];
            c3_cell <= c2_cell;
            c3_length <= c2_length;
            c3_spare <= c2_spare;
            c3_reserved <= c2_reserved;
            c3_issue <= c2_issue;
            c3_slot <= arrival_later ? c2_slot_arrival : c2_slot_issue;
        end
    end

    // Cycle 3: apply Gilbert-Elliott to the loss state and form L - slot
    wire        loss_state = state_value[31];
    wire [30:0] last_slot = state_value[30:0];
    wire        next_state = loss_state ? !c3_result[10] : c3_result[9];
    wire        lost = next_state ? c3_result[12] : c3_result[11];

    reg        c4_valid;
    reg        c4_oversize;
    reg [7:0]  c4_flow;
    reg [15:13] c4_result;
    reg [8:0]  c4_cell;
    reg [13:0] c4_length;
    reg        c4_reserved;
    reg [30:0] c4_issue;
    reg [30:0] c4_slot;
    reg [30:0] c4_last;
    reg [30:0] c4_difference;
    reg        c4_state;
    reg        c4_lost;

    // The spare profile bits reach the release-slot stage, where nothing uses them yet
    /* verilator lint_off UNUSEDSIGNAL */
    reg [11:0] release_spare;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (!rst_n) begin
            c4_valid <= 1'b0;
            c4_oversize <= 1'b0;
            c4_flow <= 8'd0;
            c4_result <= 3'd0;
            c4_cell <= 9'd0;
            c4_length <= 14'd0;
            c4_reserved <= 1'b0;
            c4_issue <= 31'd0;
            c4_slot <= 31'd0;
            c4_last <= 31'd0;
            c4_difference <= 31'd0;
            c4_state <= 1'b0;
            c4_lost <= 1'b0;
            release_spare <= 12'd0;
        end else begin
            c4_valid <= c3_valid;
            c4_oversize <= c3_oversize;
            c4_flow <= c3_flow;
            c4_result <= c3_result[15:13];
            c4_cell <= c3_cell;
            c4_length <= c3_length;
            c4_reserved <= c3_reserved;
            c4_issue <= c3_issue;
            c4_slot <= c3_slot;
            c4_last <= last_slot;
            c4_difference <= last_slot - c3_slot;
            c4_state <= next_state;
            c4_lost <= lost;
            release_spare <= c3_spare;
        end
    end

    // Cycle 4: clamp to L, update L, settle the outcome
    wire last_later = !c4_difference[30] && (c4_difference != 31'd0);
    wire [30:0] final_slot = last_later ? c4_last : c4_slot;

    // Where L is kept and lies more than 2^15 slots behind, write I instead, so that
    // a sweep write overtaken by this one cannot leave an old L in place
    wire last_stale = c4_difference[30] && (c4_difference[29:15] != 15'h7fff);
    wire keep_last = c4_lost || c4_result[14];
    wire [30:0] kept_last = last_stale ? c4_issue : c4_last;
    wire [30:0] next_last = keep_last ? kept_last : final_slot;

    wire c4_packet = c4_valid && !c4_oversize;
    wire c4_send = c4_packet && !c4_lost;
    wire c4_discard = c4_valid && (c4_oversize || c4_lost);
    wire c4_duplicate = c4_result[13];

    assign lost_event = c4_packet && c4_lost;
    assign duplicate_event = c4_send && c4_duplicate;
    assign reorder_event = c4_send && c4_result[14];
    assign saturate_event = c4_send && c4_result[15];

    reg        c5_write;
    reg [7:0]  c5_flow;
    reg [31:0] c5_data;
    reg        copy_pending;

    // Cycle 5: send the descriptor, and a duplicate's copy in cycle 6
    always @(posedge clk) begin
        if (!rst_n) begin
            desc_valid <= 1'b0;
            desc_slot <= 16'd0;
            desc_cell <= 9'd0;
            desc_length <= 14'd0;
            desc_flow <= 8'd0;
            desc_free <= 1'b0;
            copy_pending <= 1'b0;
            c5_write <= 1'b0;
            c5_flow <= 8'd0;
            c5_data <= 32'd0;
        end else begin
            if (c4_valid) begin
                desc_slot <= final_slot[15:0];
                desc_cell <= c4_cell;
                desc_length <= c4_length;
                desc_flow <= c4_flow;
            end
            if (copy_pending) begin
                desc_valid <= 1'b1;
                desc_free <= 1'b1;
            end else begin
                desc_valid <= c4_send;
                desc_free <= !c4_duplicate;
            end
            copy_pending <= c4_send && c4_duplicate;
            c5_write <= c4_packet;
            c5_flow <= c4_flow;
            c5_data <= {c4_state, next_last};
        end
    end

    // Cycle 6: write the state in phase 1
    always @(posedge clk) begin
        if (!rst_n) begin
            state_write <= 1'b0;
            state_write_flow <= 8'd0;
            state_write_data <= 32'd0;
        end else begin
            state_write <= c5_write;
            state_write_flow <= c5_flow;
            state_write_data <= c5_data;
        end
    end

    // Credits are taken at the start and given back if the packet is lost
    wire [1:0] credits_needed = head_duplicate ? 2'd2 : 2'd1;
    wire [1:0] credits_taken = (start && !head_oversize) ? credits_needed : 2'd0;
    wire [1:0] credits_returned = lost_event ? (c4_duplicate ? 2'd2 : 2'd1) : 2'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_credit_in <= 1'b0;
            entry_credit_in <= 1'b0;
            fifo_credits <= 4'd8;
            entry_credits <= 10'd512;
        end else begin
            fifo_credit_in <= desc_fifo_credit;
            entry_credit_in <= desc_entry_credit;
            fifo_credits <= fifo_credits - {2'd0, credits_taken} + {2'd0, credits_returned} + {3'd0, fifo_credit_in};
            entry_credits <= entry_credits - {8'd0, credits_taken} + {8'd0, credits_returned} + {9'd0, entry_credit_in};
        end
    end

    // Discard queue of four, with a place reserved by every packet that may end
    // there. Two places cover the packets in the pipeline, and two more the odd
    // cycles in which the reader keeps the discard path off the buffer.
    reg [22:0] discard_entry [0:3];
    reg [1:0]  discard_write_pointer;
    reg [1:0]  discard_read_pointer;
    reg [2:0]  discard_count;
    integer    discard_index;

    wire discard_take = discard_valid && discard_ready;
    wire discard_reserve = start && (head_oversize || head_lossable);
    wire discard_release = c4_valid && c4_reserved && !c4_discard;

    always @(posedge clk) begin
        if (!rst_n) begin
            discard_room <= 3'd4;
            discard_count <= 3'd0;
            discard_write_pointer <= 2'd0;
            discard_read_pointer <= 2'd0;
            for (discard_index = 0; discard_index < 4; discard_index = discard_index + 1) begin
                discard_entry[discard_index] <= 23'd0;
            end
        end else begin
            discard_room <= discard_room - {2'd0, discard_reserve} + {2'd0, discard_release} + {2'd0, discard_take};
            discard_count <= discard_count + {2'd0, c4_discard} - {2'd0, discard_take};
            if (c4_discard) begin
                discard_entry[discard_write_pointer] <= {c4_length, c4_cell};
                discard_write_pointer <= discard_write_pointer + 2'd1;
            end
            if (discard_take) begin
                discard_read_pointer <= discard_read_pointer + 2'd1;
            end
        end
    end

    assign discard_valid = discard_count != 3'd0;
    assign discard_cell = discard_entry[discard_read_pointer][8:0];
    assign discard_length = discard_entry[discard_read_pointer][22:9];

endmodule
