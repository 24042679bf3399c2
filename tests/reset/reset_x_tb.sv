// Reset X bench

`timescale 1ns/1ps

module reset_x_tb;

    localparam int IDLE_CYCLES = 4;
    localparam int RESET_CYCLES = 16;
    localparam int RUN_CYCLES = 400;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic cfg_rst_n = 1'b1;
    logic cfg_phase = 1'b0;

    // 1.1 GHz core clock
    always #0.4545 clk = ~clk;

`ifdef SLICE
    localparam string LEVEL = "impairment_slice";
    localparam int    CFG_EDGES = -1;
    localparam int    CORE_EDGES = 0;
    wire       rx_tready, eg_valid, eg_last, desc_valid, desc_free, grant_credit, cfg_rsp_valid;
    wire [1:0] scan_out;

    impairment_slice dut (
        .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (2'b00), .scan_out (scan_out),
        .rx_tvalid (1'b0), .rx_tready (rx_tready), .rx_tdata ('0), .rx_tkeep ('0), .rx_tlast (1'b0), .rx_tid ('0),
        .eg_valid (eg_valid), .eg_data (), .eg_keep (), .eg_last (eg_last), .eg_id (), .eg_credit (1'b0),
        .desc_valid (desc_valid), .desc_slot (), .desc_cell (), .desc_length (), .desc_flow (), .desc_free (desc_free),
        .desc_fifo_credit (1'b0), .desc_entry_credit (1'b0),
        .grant_valid (1'b0), .grant_cell ('0), .grant_length ('0), .grant_flow ('0), .grant_free (1'b0),
        .grant_credit (grant_credit),
        .cfg_req_valid (1'b0), .cfg_req_write (1'b0), .cfg_req_addr ('0), .cfg_req_wdata ('0), .cfg_req_tag ('0),
        .cfg_rsp_valid (cfg_rsp_valid), .cfg_rsp_tag (), .cfg_rsp_rdata ()
    );

    wire [8:0] controls = {rx_tready, eg_valid, eg_last, desc_valid, desc_free, grant_credit, cfg_rsp_valid, scan_out};
    localparam string NAMES = "rx_tready eg_valid eg_last desc_valid desc_free grant_credit cfg_rsp_valid scan_out[1] scan_out[0]";
`elsif SCHEDULER
    localparam string LEVEL = "release_scheduler";
    localparam int    CFG_EDGES = -1;
    localparam int    CORE_EDGES = 0;
    wire [3:0] desc_fifo_credit, desc_entry_credit, grant_valid, grant_free;
    wire       cfg_rsp_valid;
    wire [1:0] scan_out;

    release_scheduler dut (
        .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (2'b00), .scan_out (scan_out),
        .desc_valid ('0), .desc_slot ('0), .desc_cell ('0), .desc_length ('0), .desc_flow ('0), .desc_free ('0),
        .desc_fifo_credit (desc_fifo_credit), .desc_entry_credit (desc_entry_credit),
        .grant_valid (grant_valid), .grant_cell (), .grant_length (), .grant_flow (), .grant_free (grant_free),
        .grant_credit ('0),
        .cfg_req_valid (1'b0), .cfg_req_write (1'b0), .cfg_req_addr ('0), .cfg_req_wdata ('0), .cfg_req_tag ('0),
        .cfg_rsp_valid (cfg_rsp_valid), .cfg_rsp_tag (), .cfg_rsp_rdata ()
    );

    wire [18:0] controls = {desc_fifo_credit, desc_entry_credit, grant_valid, grant_free, cfg_rsp_valid, scan_out};
    localparam string NAMES = {"desc_fifo_credit[3:0] desc_entry_credit[3:0] grant_valid[3:0] grant_free[3:0] ",
                               "cfg_rsp_valid scan_out[1:0]"};
`else
    localparam string LEVEL = "impairment_engine";
    localparam int    CFG_EDGES = 3;
    localparam int    CORE_EDGES = 3;
    wire [3:0]  rx_tready, tx_tvalid, tx_tlast;
    wire        awready, wready, bvalid, arready, rvalid;
    wire [11:0] scan_out;

    impairment_engine dut (
        .clk (clk), .rst_n (rst_n), .cfg_rst_n (cfg_rst_n), .cfg_phase (cfg_phase),
        .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out),
        .rx0_tvalid (1'b0), .rx0_tready (rx_tready[0]), .rx0_tdata ('0), .rx0_tkeep ('0), .rx0_tlast (1'b0), .rx0_tid ('0),
        .rx1_tvalid (1'b0), .rx1_tready (rx_tready[1]), .rx1_tdata ('0), .rx1_tkeep ('0), .rx1_tlast (1'b0), .rx1_tid ('0),
        .rx2_tvalid (1'b0), .rx2_tready (rx_tready[2]), .rx2_tdata ('0), .rx2_tkeep ('0), .rx2_tlast (1'b0), .rx2_tid ('0),
        .rx3_tvalid (1'b0), .rx3_tready (rx_tready[3]), .rx3_tdata ('0), .rx3_tkeep ('0), .rx3_tlast (1'b0), .rx3_tid ('0),
        .tx0_tvalid (tx_tvalid[0]), .tx0_tready (1'b1), .tx0_tdata (), .tx0_tkeep (), .tx0_tlast (tx_tlast[0]), .tx0_tid (),
        .tx1_tvalid (tx_tvalid[1]), .tx1_tready (1'b1), .tx1_tdata (), .tx1_tkeep (), .tx1_tlast (tx_tlast[1]), .tx1_tid (),
        .tx2_tvalid (tx_tvalid[2]), .tx2_tready (1'b1), .tx2_tdata (), .tx2_tkeep (), .tx2_tlast (tx_tlast[2]), .tx2_tid (),
        .tx3_tvalid (tx_tvalid[3]), .tx3_tready (1'b1), .tx3_tdata (), .tx3_tkeep (), .tx3_tlast (tx_tlast[3]), .tx3_tid (),
        .s_axil_awaddr ('0), .s_axil_awprot ('0), .s_axil_awvalid (1'b0), .s_axil_awready (awready),
        .s_axil_wdata ('0), .s_axil_wstrb ('0), .s_axil_wvalid (1'b0), .s_axil_wready (wready),
        .s_axil_bresp (), .s_axil_bvalid (bvalid), .s_axil_bready (1'b1),
        .s_axil_araddr ('0), .s_axil_arprot ('0), .s_axil_arvalid (1'b0), .s_axil_arready (arready),
        .s_axil_rdata (), .s_axil_rresp (), .s_axil_rvalid (rvalid), .s_axil_rready (1'b1)
    );

    wire [28:0] controls = {rx_tready, tx_tvalid, tx_tlast, awready, wready, bvalid, arready, rvalid, scan_out};
    localparam string NAMES = {"rx<3:0>_tready tx<3:0>_tvalid tx<3:0>_tlast s_axil_awready s_axil_wready ",
                               "s_axil_bvalid s_axil_arready s_axil_rvalid scan_out[11:0]"};
`endif

    int cycle;
    int core_low_edges;
    int cfg_low_edges;
    int checked;
    int unknown_cycles;
    int unknown_before_reset;
    logic cfg_edge_due;

    // Count the edges that sample each reset low. A cfg_clk edge ends every cycle in which cfg_phase is 1.
    always @(posedge clk) begin
        cfg_edge_due = cfg_phase;
        if (!rst_n) core_low_edges++;
        if (!cfg_rst_n && cfg_edge_due) cfg_low_edges++;
    end

    // Check the control outputs in every cycle once both resets have taken effect
    always @(negedge clk) begin
        automatic bit in_effect = core_low_edges > CORE_EDGES && cfg_low_edges > CFG_EDGES;
        if (core_low_edges == 0 && $isunknown(controls)) unknown_before_reset++;
        if (in_effect) begin
            if (checked == 0) begin
                $display("reset-x: cycle %0d: checks start, %0d clk edges after the first that sampled rst_n low", cycle,
                         core_low_edges - 1);
                if (CFG_EDGES >= 0) begin
                    $display("reset-x: cycle %0d: and %0d cfg_clk edges after the first that sampled cfg_rst_n low", cycle,
                             cfg_low_edges - 1);
                end
            end
            checked++;
            if ($isunknown(controls)) begin
                if (unknown_cycles < 5) begin
                    $display("reset-x: cycle %0d: controls %b unknown (%s)", cycle, controls, NAMES);
                end
                unknown_cycles++;
            end
        end
    end

    initial begin
        $display("reset-x: %s from an all-X start, controls %s", LEVEL, NAMES);

        // Run a few cycles from X
        repeat (IDLE_CYCLES) begin
            @(negedge clk);
            cfg_phase = ~cfg_phase;
            cycle++;
        end

        // Assert both resets together with cfg_phase toggling
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        repeat (RESET_CYCLES) begin
            @(negedge clk);
            cfg_phase = ~cfg_phase;
            cycle++;
        end
        if (core_low_edges <= CORE_EDGES || cfg_low_edges <= CFG_EDGES) begin
            $error("reset-x: reset never took effect (%0d core, %0d cfg_clk edges)", core_low_edges, cfg_low_edges);
        end
        $display("reset-x: cycle %0d: reset released after %0d clk and %0d cfg_clk edges low, %0d cycles checked so far",
                 cycle, core_low_edges, cfg_low_edges, checked);

        // Release and run idle
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        for (int n = 0; n < RUN_CYCLES; n++) begin
            @(negedge clk);
            cfg_phase = ~cfg_phase;
            cycle++;
            if (n % 100 == 99) $display("reset-x: %0d of %0d cycles after release", n + 1, RUN_CYCLES);
        end

        $display("reset-x: %0d cycles checked, %0d with an unknown control output, %0d cycles before reset had one",
                 checked, unknown_cycles, unknown_before_reset);
        if (checked < RUN_CYCLES) begin
            $error("reset-x: only %0d cycles checked", checked);
        end else if (unknown_cycles != 0) begin
            $error("reset-x: %s FAIL", LEVEL);
        end else begin
            $display("reset-x: %s PASS", LEVEL);
        end
        $finish;
    end

endmodule
