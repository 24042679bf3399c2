// Egress port

module top_egress_port (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         eg_valid,
    input  wire [127:0] eg_data,
    input  wire [15:0]  eg_keep,
    input  wire         eg_last,
    input  wire [7:0]   eg_id,
    output wire         eg_credit,
    output wire         tx_tvalid,
    input  wire         tx_tready,
    output wire [127:0] tx_tdata,
    output wire [15:0]  tx_tkeep,
    output wire         tx_tlast,
    output wire [7:0]   tx_tid
);

    wire [153:0] slice_beat;
    wire [153:0] station_1_beat;
    wire [153:0] station_2_beat;
    wire [152:0] port_beat;
    wire         freed;
    wire         credit_1;

    assign slice_beat = {eg_valid, eg_id, eg_last, eg_keep, eg_data};

    // Beats west to east
    top_station #(.WIDTH(154)) u_beat_station_1 (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (slice_beat),
        .data_out (station_1_beat)
    );

    top_station #(.WIDTH(154)) u_beat_station_2 (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (station_1_beat),
        .data_out (station_2_beat)
    );

    top_egress_fifo #(.WIDTH(153)) u_fifo (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (station_2_beat[153]),
        .in_data   (station_2_beat[152:0]),
        .out_valid (tx_tvalid),
        .out_data  (port_beat),
        .out_ready (tx_tready),
        .freed     (freed)
    );

    assign {tx_tid, tx_tlast, tx_tkeep, tx_tdata} = port_beat;

    // Credits east to west
    top_station #(.WIDTH(1)) u_credit_station_1 (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (freed),
        .data_out (credit_1)
    );

    top_station #(.WIDTH(1)) u_credit_station_2 (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (credit_1),
        .data_out (eg_credit)
    );

endmodule
