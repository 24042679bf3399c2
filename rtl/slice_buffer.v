// Packet buffer banks

module slice_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         phase_odd,
    input  wire         write_valid,
    input  wire [8:0]   write_cell,
    input  wire [511:0] write_data,
    input  wire         read_valid,
    input  wire [8:0]   read_cell,
    output wire [511:0] read_data,
    input  wire         record_access,
    input  wire         record_write,
    input  wire [8:0]   record_cell,
    input  wire [22:0]  record_wdata,
    output wire [22:0]  record_rdata
);

    wire [7:0] address = phase_odd ? read_cell[7:0] : write_cell[7:0];
    wire [1:0] group_access;
    wire [1023:0] bank_rdata;

    // Even cycles write a group and odd cycles read one
    assign group_access[0] = phase_odd ? (read_valid & ~read_cell[8]) : (write_valid & ~write_cell[8]);
    assign group_access[1] = phase_odd ? (read_valid & read_cell[8]) : (write_valid & write_cell[8]);

    // Bank 0 of each group also serves the discard path's records, in odd
    // cycles in which the reader reads nothing
    wire [1:0] record_group;
    wire       record_odd = phase_odd & record_access;

    assign record_group[0] = record_odd & ~record_cell[8];
    assign record_group[1] = record_odd & record_cell[8];

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            localparam [0:0] RECORD_BANK = (bank % 4) == 0;

            wire       record_here = RECORD_BANK & record_group[bank / 4];
            wire       record_odd_here = RECORD_BANK & record_odd;
            wire [22:0] low_data = record_odd_here ? record_wdata : write_data[128 * (bank % 4) +: 23];

            sram_256x128 u_bank (
                .clk   (clk),
                .ce    (group_access[bank / 4] | record_here),
                .we    (~phase_odd | (RECORD_BANK & record_write)),
                .addr  (record_odd_here ? record_cell[7:0] : address),
                .wdata ({write_data[128 * (bank % 4) + 23 +: 105], low_data}),
                .rdata (bank_rdata[128 * bank +: 128])
            );
        end
    endgenerate

    // Select the group read in the previous cycle
    reg read_group;
    reg record_read_group;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_group <= 1'b0;
            record_read_group <= 1'b0;
        end else begin
            read_group <= read_cell[8];
            record_read_group <= record_cell[8];
        end
    end

    assign read_data = read_group ? bank_rdata[1023:512] : bank_rdata[511:0];
    assign record_rdata = record_read_group ? bank_rdata[534:512] : bank_rdata[22:0];

endmodule
