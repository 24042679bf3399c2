// Random draws and offset

module slice_decision_draw (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [114:0] profile,
    input  wire [8:0]   reorder_delay,
    input  wire [31:0]  gen0,
    input  wire [31:0]  gen1,
    input  wire [15:0]  gen2_low,
    output wire         result_valid,
    output wire [15:0]  result
);

    localparam [10:0] OFFSET_LIMIT = 11'd500;

    // Register the profile fields of the packet that stepped the generators
    reg        s1_valid;
    reg [15:0] s1_reorder_prob;
    reg [15:0] s1_duplicate_prob;
    reg [15:0] s1_good_to_bad;
    reg [15:0] s1_bad_to_good;
    reg [15:0] s1_loss_good;
    reg [15:0] s1_loss_bad;
    reg [8:0]  s1_delay;
    reg [8:0]  s1_jitter;
    reg        s1_triangular;
    reg [8:0]  s1_reorder_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_reorder_prob <= 16'd0;
            s1_duplicate_prob <= 16'd0;
            s1_good_to_bad <= 16'd0;
            s1_bad_to_good <= 16'd0;
            s1_loss_good <= 16'd0;
            s1_loss_bad <= 16'd0;
            s1_delay <= 9'd0;
            s1_jitter <= 9'd0;
            s1_triangular <= 1'b0;
            s1_reorder_delay <= 9'd0;
        end else begin
            s1_valid <= start;
            s1_reorder_prob <= profile[15:0];
            s1_duplicate_prob <= profile[31:16];
            s1_good_to_bad <= profile[47:32];
            s1_bad_to_good <= profile[63:48];
            s1_loss_good <= profile[79:64];
            s1_loss_bad <= profile[95:80];
            s1_delay <= profile[104:96];
            s1_jitter <= profile[113:105];
            s1_triangular <= profile[114];
            s1_reorder_delay <= reorder_delay;
        end
    end

    // Compare the draws and prepare the jitter multiply
    wire [15:0] draw_transition = gen0[31:16];
    wire [15:0] draw_loss = gen0[15:0];
    wire [15:0] draw_duplicate = gen1[31:16];
    wire [15:0] draw_reorder = gen1[15:0];
    wire [15:0] draw_jitter = gen2_low;

    wire       reordered = draw_reorder < s1_reorder_prob;
    wire [8:0] triangle_sum = {1'b0, draw_jitter[15:8]} + {1'b0, draw_jitter[7:0]};

    reg        s2_valid;
    reg [3:0]  s2_state_bits;
    reg        s2_duplicate;
    reg        s2_reordered;
    reg [8:0]  s2_delay;
    reg [8:0]  s2_extra;
    reg [15:0] s2_multiplicand;
    reg [8:0]  s2_amplitude;

    // The triangular sum is scaled by 2^7 so both shapes share one multiply
    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_state_bits <= 4'd0;
            s2_duplicate <= 1'b0;
            s2_reordered <= 1'b0;
            s2_delay <= 9'd0;
            s2_extra <= 9'd0;
            s2_multiplicand <= 16'd0;
            s2_amplitude <= 9'd0;
        end else begin
            s2_valid <= s1_valid;
            s2_state_bits[0] <= draw_transition < s1_good_to_bad;
            s2_state_bits[1] <= draw_transition < s1_bad_to_good;
            s2_state_bits[2] <= draw_loss < s1_loss_good;
            s2_state_bits[3] <= draw_loss < s1_loss_bad;
            s2_duplicate <= draw_duplicate < s1_duplicate_prob;
            s2_reordered <= reordered;
            s2_delay <= s1_delay;
            s2_extra <= reordered ? s1_reorder_delay : 9'd0;
            s2_multiplicand <= s1_triangular ? {triangle_sum, 7'd0} : draw_jitter;
            s2_amplitude <= s1_jitter;
        end
    end

    // Reduce the ten rows of u x J + u to a sum and a carry word
    wire [25:0] row [0:9];

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_row
            assign row[bit_index] = s2_amplitude[bit_index] ? ({10'd0, s2_multiplicand} << bit_index) : 26'd0;
        end
    endgenerate
    assign row[9] = {10'd0, s2_multiplicand};

    wire [25:0] level1_sum_a = row[0] ^ row[1] ^ row[2];
    wire [25:0] level1_carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    wire [25:0] level1_sum_b = row[3] ^ row[4] ^ row[5];
    wire [25:0] level1_carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    wire [25:0] level1_sum_c = row[6] ^ row[7] ^ row[8];
    wire [25:0] level1_carry_c = ((row[6] & row[7]) | (row[6] & row[8]) | (row[7] & row[8])) << 1;

    wire [25:0] level2_sum_a = level1_sum_a ^ level1_carry_a ^ level1_sum_b;
    wire [25:0] level2_carry_a = ((level1_sum_a & level1_carry_a) | (level1_sum_a & level1_sum_b) | (level1_carry_a & level1_sum_b)) << 1;
    wire [25:0] level2_sum_b = level1_carry_b ^ level1_sum_c ^ level1_carry_c;
    wire [25:0] level2_carry_b = ((level1_carry_b & level1_sum_c) | (level1_carry_b & level1_carry_c) | (level1_sum_c & level1_carry_c)) << 1;

    wire [25:0] level3_sum = level2_sum_a ^ level2_carry_a ^ level2_sum_b;
    wire [25:0] level3_carry = ((level2_sum_a & level2_carry_a) | (level2_sum_a & level2_sum_b) | (level2_carry_a & level2_sum_b)) << 1;

    wire [25:0] level4_sum = level3_sum ^ level3_carry ^ level2_carry_b;
    wire [25:0] level4_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry_b) | (level3_carry & level2_carry_b)) << 1;

    wire [25:0] level5_sum = level4_sum ^ level4_carry ^ row[9];
    wire [25:0] level5_carry = ((level4_sum & level4_carry) | (level4_sum & row[9]) | (level4_carry & row[9])) << 1;

    reg        s3_valid;
    reg [3:0]  s3_state_bits;
    reg        s3_duplicate;
    reg        s3_reordered;
    reg [8:0]  s3_delay;
    reg [8:0]  s3_extra;
    reg [25:0] s3_product_sum;
    reg [25:0] s3_product_carry;

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_state_bits <= 4'd0;
            s3_duplicate <= 1'b0;
            s3_reordered <= 1'b0;
            s3_delay <= 9'd0;
            s3_extra <= 9'd0;
            s3_product_sum <= 26'd0;
            s3_product_carry <= 26'd0;
        end else begin
            s3_valid <= s2_valid;
            s3_state_bits <= s2_state_bits;
            s3_duplicate <= s2_duplicate;
            s3_reordered <= s2_reordered;
            s3_delay <= s2_delay;
            s3_extra <= s2_extra;
            s3_product_sum <= level5_sum;
            s3_product_carry <= level5_carry;
        end
    end

    // Add the two words and keep bits 24:16, which hold (u x (J + 1)) >> 16
    // The low 16 bits only carry into the result, and the product stays below 2^25
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] product = s3_product_sum + s3_product_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    reg        s4_valid;
    reg [3:0]  s4_state_bits;
    reg        s4_duplicate;
    reg        s4_reordered;
    reg [8:0]  s4_delay;
    reg [8:0]  s4_extra;
    reg [8:0]  s4_jitter;

    always @(posedge clk) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
            s4_state_bits <= 4'd0;
            s4_duplicate <= 1'b0;
            s4_reordered <= 1'b0;
            s4_delay <= 9'd0;
            s4_extra <= 9'd0;
            s4_jitter <= 9'd0;
        end else begin
            s4_valid <= s3_valid;
            s4_state_bits <= s3_state_bits;
            s4_duplicate <= s3_duplicate;
            s4_reordered <= s3_reordered;
            s4_delay <= s3_delay;
            s4_extra <= s3_extra;
            s4_jitter <= product[24:16];
        end
    end

    // Add delay, jitter and reorder delay
    reg        s5_valid;
    reg [3:0]  s5_state_bits;
    reg        s5_duplicate;
    reg        s5_reordered;
    reg [10:0] s5_offset;

    always @(posedge clk) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
            s5_state_bits <= 4'd0;
            s5_duplicate <= 1'b0;
            s5_reordered <= 1'b0;
            s5_offset <= 11'd0;
        end else begin
            s5_valid <= s4_valid;
            s5_state_bits <= s4_state_bits;
            s5_duplicate <= s4_duplicate;
            s5_reordered <= s4_reordered;
            s5_offset <= {2'd0, s4_delay} + {2'd0, s4_jitter} + {2'd0, s4_extra};
        end
    end

    // Saturate and hand the result to the queue
    wire       saturated = s5_offset > OFFSET_LIMIT;
    wire [8:0] offset = saturated ? OFFSET_LIMIT[8:0] : s5_offset[8:0];

    assign result_valid = s5_valid;
    assign result = {saturated, s5_reordered, s5_duplicate, s5_state_bits, offset};

endmodule
