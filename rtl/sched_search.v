// Occupancy search

module sched_search (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [511:0]  occupancy_s1,
    input  wire [511:0]  occupancy_s3,
    input  wire [30:0]   release_slot,
    input  wire [30:0]   turn_slot,
    input  wire          merge_valid,
    input  wire [4:0]    merge_group,
    input  wire          merge_wrap,
    output reg           found,
    output reg  [8:0]    target,
    output reg           wrap,
    output reg           all_due,
    output reg  [9:0]    horizon,
    output reg           jump_ok
);

    // Flag the groups on both sides of the releaser
    wire [511:0] occ_s1 = occupancy_s1;
    wire [8:0]   start = release_slot[8:0];
    wire [30:0]  lag = turn_slot + 31'd2 - release_slot;
    wire [9:0]   horizon_sum = {1'b0, start} + {1'b0, lag[8:0]};
    reg  [31:0]  group_hi;
    reg  [31:0]  group_lo;
    reg  [15:0]  bit_after;
    integer      g;
    integer      b;
    integer      group_index;
    integer      bit_index;

    always @(*) begin
        for (b = 0; b < 16; b = b + 1) begin
            bit_after[b] = (b > start[3:0]);
        end
        for (g = 0; g < 32; g = g + 1) begin
            if (g > start[8:4]) begin
                group_hi[g] = |occ_s1[g * 16 +: 16];
                group_lo[g] = 1'b0;
            end else if (g == {27'd0, start[8:4]}) begin
                group_hi[g] = |(occ_s1[g * 16 +: 16] & bit_after);
                group_lo[g] = |(occ_s1[g * 16 +: 16] & ~bit_after);
            end else begin
                group_hi[g] = 1'b0;
                group_lo[g] = |occ_s1[g * 16 +: 16];
            end
        end
    end

    reg [31:0] s2_hi;
    reg [31:0] s2_lo;
    reg [8:0]  s2_start;
    reg        s2_all_due;
    reg [9:0]  s2_horizon;
    reg        s2_jump_ok;

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_hi <= 32'd0;
            s2_lo <= 32'd0;
            s2_start <= 9'd0;
            s2_all_due <= 1'b0;
            s2_horizon <= 10'd0;
            s2_jump_ok <= 1'b0;
        end else begin
            s2_hi <= group_hi;
            s2_lo <= group_lo;
            s2_start <= start;
            s2_all_due <= |lag[30:9];
            s2_horizon <= horizon_sum;
            s2_jump_ok <= (lag > 31'd1);
        end
    end

    // Add this turn's enqueue and pick the first group
    wire [31:0] merge_bits = merge_valid ? (32'd1 << merge_group) : 32'd0;
    wire [31:0] hi2 = s2_hi | (merge_wrap ? 32'd0 : merge_bits);
    wire [31:0] lo2 = s2_lo | (merge_wrap ? merge_bits : 32'd0);
    wire [31:0] pick = (|hi2) ? hi2 : lo2;
    reg  [4:0]  first_group;

    always @(*) begin
        first_group = 5'd0;
        for (group_index = 31; group_index >= 0; group_index = group_index - 1) begin
            if (pick[group_index]) begin
                first_group = group_index[4:0];
            end
        end
    end

    reg       s3_found;
    reg [4:0] s3_group;
    reg       s3_wrap;
    reg       s3_mask;
    reg [3:0] s3_start_bit;
    reg       s3_all_due;
    reg [9:0] s3_horizon;
    reg       s3_jump_ok;

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_found <= 1'b0;
            s3_group <= 5'd0;
            s3_wrap <= 1'b0;
            s3_mask <= 1'b0;
            s3_start_bit <= 4'd0;
            s3_all_due <= 1'b0;
            s3_horizon <= 10'd0;
            s3_jump_ok <= 1'b0;
        end else begin
            s3_found <= |pick;
            s3_group <= first_group;
            s3_wrap <= ~|hi2;
            s3_mask <= (|hi2) && (first_group == s2_start[8:4]);
            s3_start_bit <= s2_start[3:0];
            s3_all_due <= s2_all_due;
            s3_horizon <= s2_horizon;
            s3_jump_ok <= s2_jump_ok;
        end
    end

    // Pick the slot inside the group
    wire [511:0] occ_s3 = occupancy_s3;
    wire [15:0]  group_bits = occ_s3[s3_group * 16 +: 16];
    reg  [15:0]  bits_masked;
    reg  [3:0]   first_bit;

    always @(*) begin
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            bits_masked[bit_index] = group_bits[bit_index] & (!s3_mask || (bit_index > s3_start_bit));
        end
        first_bit = 4'd0;
        for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
            if (bits_masked[bit_index]) begin
                first_bit = bit_index[3:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            found <= 1'b0;
            target <= 9'd0;
            wrap <= 1'b0;
            all_due <= 1'b0;
            horizon <= 10'd0;
            jump_ok <= 1'b0;
        end else begin
            found <= s3_found && (|bits_masked);
            target <= {s3_group, first_bit};
            wrap <= s3_wrap;
            all_due <= s3_all_due;
            horizon <= s3_horizon;
            jump_ok <= s3_jump_ok;
        end
    end

endmodule
