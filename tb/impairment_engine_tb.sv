// Impairment engine testbench

`timescale 1ns/1ps

`define STREAM_PORTS(P) \
    .rx``P``_tvalid (rx_tvalid[P]), \
    .rx``P``_tready (rx_tready[P]), \
    .rx``P``_tdata  (rx_tdata[P]), \
    .rx``P``_tkeep  (rx_tkeep[P]), \
    .rx``P``_tlast  (rx_tlast[P]), \
    .rx``P``_tid    (rx_tid[P]), \
    .tx``P``_tvalid (tx_tvalid[P]), \
    .tx``P``_tready (tx_tready[P]), \
    .tx``P``_tdata  (tx_tdata[P]), \
    .tx``P``_tkeep  (tx_tkeep[P]), \
    .tx``P``_tlast  (tx_tlast[P]), \
    .tx``P``_tid    (tx_tid[P]),

module impairment_engine_tb;
  import nie_reference_pkg::*;
  import nie_bench_pkg::*;

  // The documents bound the issue slot only from below. A descriptor is taken to issue within
  // 32 cycles of its last beat while its port holds credits, and a slot is exact only beyond that.
  localparam int ISSUE_MAX_CYCLES = 32;
  // The slice control section gives done_valid 5 to 8 cycles after the last beat and the descriptor 12 to 15
  // cycles after done_valid, so a dropped packet ahead must not move a descriptor past 23 cycles.
  localparam int DESCRIPTOR_MAX_CYCLES = 23;
  localparam int LATENCY_LIMIT = 16;
  localparam int AXI_TIMEOUT = 4000;
  localparam int CFG_RESET_CYCLES = 16;
  // The documents give no answer time for a register access, so an access to a held port is allowed 200 cycles,
  // several times what an idle port takes.
  localparam int HELD_ANSWER_CYCLES = 200;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int ABORTED = -1;
  localparam longint LONG_AGO = -64'sd1000000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SEED0 = 12'h008;
  localparam logic [11:0] REORDER_DELAY = 12'h014;
  localparam logic [11:0] PROFILE_INDEX = 12'h020;
  localparam logic [11:0] PROFILE_DATA0 = 12'h024;
  localparam logic [11:0] PROFILE_CMD = 12'h034;
  localparam logic [11:0] RX_PACKETS = 12'h040;
  localparam logic [11:0] TX_PACKETS = 12'h044;
  localparam logic [11:0] LOST_PACKETS = 12'h048;
  localparam logic [11:0] DUPLICATED_PACKETS = 12'h04C;
  localparam logic [11:0] REORDERED_PACKETS = 12'h050;
  localparam logic [11:0] SATURATED_PACKETS = 12'h054;
  localparam logic [11:0] OVERSIZE_PACKETS = 12'h058;
  localparam logic [11:0] FREE_CELLS = 12'h05C;
  localparam logic [11:0] FREE_DESCRIPTORS = 12'h060;
  localparam logic [15:0] SCHEDULER = 16'h5000;
  localparam logic [11:0] LATE_DESCRIPTORS = 12'h000;
  localparam logic [11:0] FAR_DESCRIPTORS = 12'h004;
  localparam logic [11:0] SCHEDULER_FREE = 12'h008;
  localparam logic [11:0] RELEASE_SLOT = 12'h00C;

  // Clock, controls and resets
  logic clk = 0;
  logic cfg_phase = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  // Streams
  logic         rx_tvalid[4] = '{default: 0};
  wire          rx_tready[4];
  logic [127:0] rx_tdata[4] = '{default: '0};
  logic [15:0]  rx_tkeep[4] = '{default: '0};
  logic         rx_tlast[4] = '{default: 0};
  logic [7:0]   rx_tid[4] = '{default: '0};
  wire          tx_tvalid[4];
  logic         tx_tready[4] = '{default: 0};
  wire  [127:0] tx_tdata[4];
  wire  [15:0]  tx_tkeep[4];
  wire          tx_tlast[4];
  wire  [7:0]   tx_tid[4];

  // AXI4-Lite
  logic [15:0] s_axil_awaddr = '0;
  logic [2:0]  s_axil_awprot = '0;
  logic        s_axil_awvalid = 0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 0;
  logic [15:0] s_axil_araddr = '0;
  logic [2:0]  s_axil_arprot = '0;
  logic        s_axil_arvalid = 0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 0;

  impairment_engine dut (
    .clk            (clk),
    .cfg_phase      (cfg_phase),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    `STREAM_PORTS(0)
    `STREAM_PORTS(1)
    `STREAM_PORTS(2)
    `STREAM_PORTS(3)
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // Bench state
  string  test_name = "workload";
  real    period_ns = 0.909;
  longint cycle_count = 0;
  longint edge_index = -1;
  longint watchdog_cycles = 200000;
  longint run_start_cycle = 0;
  string  test_list = "workload";
  int     list_start = 0;

  nie_port_model model[4];
  nie_axi_request write_requests[$];
  nie_axi_request read_requests[$];
  nie_packet     port_packets[4][$];
  nie_packet     rx_queue[4][$];
  nie_packet     rx_current[4];
  nie_packet     flow_open[4][256][$];
  int            rx_beat[4] = '{default: 0};
  int            rx_gap_left[4] = '{default: -1};
  int            rx_bubble_percent[4] = '{default: 0};
  bit            issue_bound[4] = '{default: 1};
  int unsigned   rx_count[4] = '{default: 0};
  int unsigned   rx_count_history[4][64];
  longint        rx_beats_moved[4] = '{default: 0};
  longint        rx_stall_cycles[4] = '{default: 0};
  logic [31:0]   bench_random[4] = '{32'h0BAD_5EED, 32'h1357_9BDF, 32'h2468_ACE0, 32'h3C3C_A5A5};
  logic [31:0]   traffic_random = 32'h7A11_C0DE;

  // Configuration shadow
  logic [127:0] profile_current[4][256];
  logic [127:0] profile_new[4][256];
  bit           profile_pending[4][256];
  logic [7:0]   index_shadow[4] = '{default: '0};
  logic [31:0]  data_shadow[4][4];
  logic [8:0]   reorder_current[4] = '{default: '0};
  logic [8:0]   reorder_new[4] = '{default: '0};
  bit           reorder_pending[4] = '{default: 0};
  bit           seed_window[4][3];
  int           seed_window_count[4][3];
  logic [31:0]  seed_load_value[4][3];
  int           seed_load_serial[4][3];
  int           seed_load_applied[4][3];

  // Egress state
  int           tx_mode[4] = '{default: 0};
  int           tx_ready_percent[4] = '{default: 100};
  logic [127:0] egress_data[4][$];
  logic [15:0]  egress_keep[4][$];
  longint       egress_first[4] = '{default: 0};
  logic [7:0]   egress_tid[4] = '{default: '0};
  bit           hold_valid[4] = '{default: 0};
  logic [127:0] hold_data[4];
  logic [15:0]  hold_keep[4];
  logic         hold_last[4];
  logic [7:0]   hold_tid[4];
  longint       previous_end[4] = '{default: LONG_AGO};
  longint       tready_low_at[4] = '{default: LONG_AGO};
  nie_packet    previous_packet[4];
  nie_packet    expect_copy[4];
  int           copy_behind[4] = '{default: 0};
  longint       copy_behind_slot[4];
  int           copy_splits[4] = '{default: 0};
  int           expect_late[4] = '{default: 0};
  int           expect_far[4] = '{default: -1};
  nie_packet    stalled[4][$];
  longint       tx_beats_moved[4] = '{default: 0};
  int unsigned  tx_count[4] = '{default: 0};
  int           max_latency = -1000;
  int           latency_samples = 0;
  int           exact_packets = 0;
  int           two_profile_packets = 0;
  bit           hold_bready = 0;
  bit           hold_rready = 0;
  int           reset_on_handshake = 0;
  int           reset_hold_cycles = 8;
  bit           core_reset_seen = 0;
  int           reset_delay_cycles = 0;
  longint       reset_sample_cycle = -1;
  nie_packet    pair_jittered[4][$];
  nie_packet    pair_reference[4][$];
  int           edge_checked[4] = '{default: 0};
  int           core_reset_edges = 0;

  // Slave outputs as the last cfg_clk edge sampled them
  logic         edge_awready = 0;
  logic         edge_wready = 0;
  logic         edge_bvalid = 0;
  logic         edge_bready = 0;
  logic [1:0]   edge_bresp = 0;
  logic         edge_arready = 0;
  logic         edge_rvalid = 0;
  logic         edge_rready = 0;
  logic [1:0]   edge_rresp = 0;
  logic [31:0]  edge_rdata = 0;

  // Clock edges at which the slave last raised each handshake output
  longint       awready_rise = -1;
  longint       arready_rise = -1;
  longint       bvalid_rise = -1;
  longint       rvalid_rise = -1;
  logic         awready_before = 0;
  logic         arready_before = 0;
  logic         bvalid_before = 0;
  logic         rvalid_before = 0;
  int           cfg_edge_parity = -1;

  // Access that goes out in the first cycle after the pending reset ends
  nie_axi_request first_access;
  longint       reset_release_cycle = -1;

  // Report a mismatch
  function automatic void fail(string message);
    nie_report::error(edge_index - 4, message);
  endfunction

  function automatic int port_percent(int p);
    bench_random[p] = xorshift(bench_random[p]);
    return int'(bench_random[p] % 100);
  endfunction

  function automatic int random_range(int low, int high);
    traffic_random = xorshift(traffic_random);
    return low + int'(traffic_random % (high - low + 1));
  endfunction

  function automatic logic [15:0] expected_keep(int length);
    int rest;
    rest = length % 16;
    if (rest == 0 && length != 0) return 16'hFFFF;
    return 16'((32'd1 << rest) - 1);
  endfunction

  // Generate the clock from the period plusarg
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // Count edges and toggle the configuration clock enable
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    edge_index <= rst_n ? edge_index + 1 : -1;
    cfg_phase <= ~cfg_phase;
    s_axil_bready <= !hold_bready;
    s_axil_rready <= !hold_rready;
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle_count - run_start_cycle >= watchdog_cycles) begin
      $display("ERROR %s: watchdog expired after %0d cycles", test_name, cycle_count);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // Ingress stays closed while the slices clear their SRAMs after a core reset, which
  // takes effect three edges after rst_n is sampled low
  always @(posedge clk) begin
    if (rst_n && edge_index >= 4 && edge_index < 256) begin
      for (int p = 0; p < 4; p++)
        if (rx_tready[p] === 1'b1)
          fail($sformatf("rx%0d_tready high %0d cycles after the core reset, during the SRAM clear", p, edge_index));
    end
  end

  // The slave takes the write address and data together
  always @(posedge clk) begin
    if (cfg_phase && cfg_rst_n) begin
      if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready))
        fail($sformatf("write address handshake %b and data handshake %b in one cfg_clk edge",
                       s_axil_awvalid && s_axil_awready, s_axil_wvalid && s_axil_wready));
    end
  end

  // Note each rise of the slave's handshake outputs by the clock edge that made it, half a cycle later
  always @(negedge clk) begin
    if (cfg_phase) cfg_edge_parity = int'((cycle_count + 1) % 2);
    if (s_axil_awready === 1'b1 && !awready_before) awready_rise = cycle_count;
    if (s_axil_arready === 1'b1 && !arready_before) arready_rise = cycle_count;
    if (s_axil_bvalid === 1'b1 && !bvalid_before) bvalid_rise = cycle_count;
    if (s_axil_rvalid === 1'b1 && !rvalid_before) rvalid_rise = cycle_count;
    awready_before = (s_axil_awready === 1'b1);
    arready_before = (s_axil_arready === 1'b1);
    bvalid_before = (s_axil_bvalid === 1'b1);
    rvalid_before = (s_axil_rvalid === 1'b1);
  end

  function automatic bit is_cfg_edge(longint cycle);
    return cfg_edge_parity >= 0 && int'(cycle % 2) == cfg_edge_parity;
  endfunction

  // Flush the scoreboard and the model on a core reset
  function automatic void flush_all();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < port_packets[p].size(); i++) begin
        if (port_packets[p][i].copies_seen < port_packets[p][i].copies_high() ||
            !port_packets[p][i].decided)
          port_packets[p][i].flushed = 1;
      end
      for (int i = 0; i < rx_queue[p].size(); i++) rx_queue[p][i].flushed = 1;
      rx_queue[p].delete();
      for (int f = 0; f < 256; f++) begin
        flow_open[p][f].delete();
        profile_current[p][f] = '0;
        profile_pending[p][f] = 0;
      end
      model[p].reset();
      index_shadow[p] = 0;
      reorder_current[p] = 0;
      reorder_pending[p] = 0;
      for (int i = 0; i < 3; i++) begin
        seed_window[p][i] = 0;
        seed_window_count[p][i] = 0;
        seed_load_applied[p][i] = seed_load_serial[p][i];
      end
      for (int k = 0; k < 4; k++) data_shadow[p][k] = 0;
      egress_data[p].delete();
      egress_keep[p].delete();
      hold_valid[p] = 0;
      previous_end[p] = LONG_AGO;
      tready_low_at[p] = LONG_AGO;
      previous_packet[p] = null;
      expect_copy[p] = null;
      copy_behind[p] = 0;
      tx_count[p] = 0;
      rx_count[p] = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!core_reset_seen) flush_all();
      core_reset_seen = 1;
      core_reset_edges++;
      if (core_reset_edges >= 6) begin
        for (int p = 0; p < 4; p++) begin
          if (tx_tvalid[p] !== 1'b0) fail($sformatf("tx%0d_tvalid not low in core reset", p));
          if (rx_tready[p] !== 1'b0) fail($sformatf("rx%0d_tready not low in core reset", p));
        end
      end
    end else begin
      core_reset_seen = 0;
      core_reset_edges = 0;
    end
  end

  // Decide a packet at its last beat
  function automatic void decide(int p, nie_packet pkt);
    draws_t d;
    int unsigned reorder_low;
    int unsigned reorder_high;
    longint issue_low;
    longint issue_high;
    fate_t merged;
    nie_port_model m;
    m = model[p];
    m.rx_packets++;
    rx_count[p]++;
    pkt.decided = 1;
    pkt.candidates = 1;
    if (pkt.oversize()) begin
      m.oversize_packets++;
      return;
    end

    for (int i = 0; i < 3; i++) if (seed_window[p][i]) seed_window_count[p][i]++;
    d = m.draw();
    pkt.uniform_draw = d.uniform;
    reorder_low = reorder_current[p];
    reorder_high = reorder_current[p];
    if (reorder_pending[p]) begin
      if (reorder_new[p] < reorder_low) reorder_low = reorder_new[p];
      if (reorder_new[p] > reorder_high) reorder_high = reorder_new[p];
    end
    issue_low = slot_of(pkt.last_time + 1);
    issue_high = pkt.issue_bounded ? slot_of(pkt.last_time + ISSUE_MAX_CYCLES) : NEVER;
    pkt.candidates = pkt.profiles;
    for (int c = 0; c < pkt.profiles; c++) begin
      pkt.fate[c] = m.evaluate(pkt.flow, pkt.profile[c], d, reorder_low, reorder_high);
      if (!pkt.fate[c].lost) pkt.fate[c] = m.place(pkt.flow, pkt.fate[c], pkt.arrival_slot, issue_low, issue_high);
    end
    if (pkt.profiles == 2 && (pkt.fate[0].lost != pkt.fate[1].lost ||
        pkt.fate[0].state_after != pkt.fate[1].state_after ||
        pkt.fate[0].reordered != pkt.fate[1].reordered ||
        pkt.fate[0].saturated != pkt.fate[1].saturated))
      fail($sformatf("port %0d flow %0d: profile change under traffic the bench cannot follow", p, pkt.flow));

    // Commit the slot range that covers every candidate
    merged = pkt.fate[0];
    if (!merged.lost) begin
      merged.slot_low = pkt.slot_low();
      merged.slot_high = pkt.slot_high();
    end
    m.commit(pkt.flow, merged);
    if (merged.lost) return;
    if (pkt.profiles == 1 || pkt.fate[0].duplicated == pkt.fate[1].duplicated) begin
      if (pkt.fate[0].duplicated) m.duplicated_packets++;
      pkt.counted = 1;
    end
    flow_open[p][pkt.flow].push_back(pkt);
  endfunction

  // Take one ingress beat
  function automatic void ingress_beat(int p, longint now);
    nie_packet pkt;
    pkt = rx_current[p];
    rx_beats_moved[p]++;
    if (rx_beat[p] == 0) begin
      pkt.started = 1;
      pkt.first_time = now;
      pkt.arrival_slot = slot_of(now);
      // A packet that starts while its profile is rewritten may take either entry
      pkt.profile[0] = profile_current[p][pkt.flow];
      pkt.profiles = 1;
      if (profile_pending[p][pkt.flow] && profile_new[p][pkt.flow] !== profile_current[p][pkt.flow]) begin
        pkt.profile[1] = profile_new[p][pkt.flow];
        pkt.profiles = 2;
      end
    end
    if (rx_beat[p] == pkt.beats() - 1) begin
      pkt.last_time = now;
      decide(p, pkt);
      rx_current[p] = null;
      rx_beat[p] = 0;
    end else begin
      rx_beat[p]++;
    end
  endfunction

  // Present the next ingress beat
  task automatic ingress_drive(int p);
    nie_packet pkt;
    if (rx_tvalid[p] && !rx_tready[p]) return;
    if (rx_current[p] == null) begin
      if (rx_queue[p].size() == 0) begin
        rx_tvalid[p] <= 0;
        return;
      end
      if (rx_gap_left[p] < 0) rx_gap_left[p] = rx_queue[p][0].gap;
      if (rx_gap_left[p] > 0) begin
        rx_gap_left[p]--;
        rx_tvalid[p] <= 0;
        return;
      end
      rx_current[p] = rx_queue[p].pop_front();
      rx_beat[p] = 0;
      rx_gap_left[p] = -1;
    end else if (rx_bubble_percent[p] > 0 &&
                 port_percent(p) < rx_bubble_percent[p]) begin
      rx_tvalid[p] <= 0;
      return;
    end
    pkt = rx_current[p];
    rx_tvalid[p] <= 1;
    rx_tdata[p] <= pkt.beat_data(rx_beat[p]);
    rx_tkeep[p] <= pkt.beat_keep(rx_beat[p]);
    rx_tlast[p] <= (rx_beat[p] == pkt.beats() - 1);
    rx_tid[p] <= pkt.flow[7:0];
  endtask

  // Choose the candidate profile that a duplicate's copy shows
  function automatic void resolve(nie_packet pkt, bit duplicated);
    int choice;
    if (pkt.chosen >= 0 || pkt.candidates < 2) return;
    if (pkt.fate[0].duplicated == pkt.fate[1].duplicated) return;
    choice = (pkt.fate[0].duplicated == duplicated) ? 0 : 1;
    pkt.chosen = choice;
    if (!pkt.counted) begin
      if (pkt.fate[choice].duplicated) model[pkt.port].duplicated_packets++;
      pkt.counted = 1;
    end
    if (pkt.egress_time < 4 * pkt.fate[choice].slot_low)
      fail($sformatf("port %0d seq %0d: left at %0d before slot %0d of the profile it took (mixed profile)",
                     pkt.port, pkt.seq, pkt.egress_time, pkt.fate[choice].slot_low));
    if (pkt.uncontended && pkt.fate[choice].slot_high != NEVER &&
        pkt.egress_time > 4 * pkt.fate[choice].slot_high + LATENCY_LIMIT)
      fail($sformatf("port %0d seq %0d: left at %0d after slot %0d of the profile it took (mixed profile)",
                     pkt.port, pkt.seq, pkt.egress_time, pkt.fate[choice].slot_high));
  endfunction

  function automatic void close_expected_copy(int p);
    nie_packet c;
    c = expect_copy[p];
    expect_copy[p] = null;
    copy_behind[p] = 0;
    if (c == null) return;
    if (c.copies_low() == 2)
      fail($sformatf("port %0d seq %0d: duplicate copy did not follow the original", p, c.seq));
    resolve(c, 0);
  endfunction

  // Check one egress packet against the model
  function automatic void egress_packet(int p, longint first_time, longint last_time);
    int beats;
    int length;
    int seq;
    nie_packet pkt;
    bit uncontended;
    longint low;
    longint high;
    beats = egress_data[p].size();
    length = 16 * (beats - 1) + $countones(egress_keep[p][beats - 1]);
    tx_count[p]++;

    for (int b = 0; b < beats - 1; b++)
      if (egress_keep[p][b] !== 16'hFFFF)
        fail($sformatf("port %0d: tkeep %h on beat %0d before the last", p, egress_keep[p][b], b));
    if (egress_keep[p][beats - 1] !== expected_keep(length))
      fail($sformatf("port %0d: last tkeep %h not contiguous", p, egress_keep[p][beats - 1]));

    pkt = null;
    if (length >= 4) begin
      seq = {egress_data[p][0][15:8], egress_data[p][0][7:0]};
      if (egress_data[p][0][23:16] != p) begin
        fail($sformatf("port %0d: packet carries port byte %0d", p, egress_data[p][0][23:16]));
        return;
      end
      if (seq >= port_packets[p].size()) begin
        fail($sformatf("port %0d: unknown packet seq %0d", p, seq));
        return;
      end
      pkt = port_packets[p][seq];
    end else begin
      for (int i = 0; i < flow_open[p][egress_tid[p]].size(); i++) begin
        nie_packet c;
        c = flow_open[p][egress_tid[p]][i];
        if (c.length == length && c.copies_seen < c.copies_high()) begin
          pkt = c;
          break;
        end
      end
      if (expect_copy[p] != null && expect_copy[p].length == length && expect_copy[p].flow == egress_tid[p])
        pkt = expect_copy[p];
      if (pkt == null) begin
        fail($sformatf("port %0d: unexpected %0d-byte packet of flow %0d", p, length, egress_tid[p]));
        return;
      end
    end

    if (pkt.flushed) begin
      fail($sformatf("port %0d seq %0d: packet from before the core reset left", p, pkt.seq));
      return;
    end
    if (!pkt.decided) begin
      fail($sformatf("port %0d seq %0d: left before its last beat arrived", p, pkt.seq));
      return;
    end
    if (pkt.flow != egress_tid[p]) fail($sformatf("port %0d seq %0d: tid %0d, flow %0d", p, pkt.seq, egress_tid[p], pkt.flow));
    if (pkt.length != length) begin
      fail($sformatf("port %0d seq %0d: length %0d, sent %0d", p, pkt.seq, length, pkt.length));
      return;
    end
    for (int b = 0; b < beats; b++) begin
      logic [127:0] expected;
      expected = pkt.beat_data(b);
      for (int i = 0; i < 16; i++)
        if (egress_keep[p][b][i] && egress_data[p][b][8*i +: 8] !== expected[8*i +: 8]) begin
          fail($sformatf("port %0d seq %0d: byte %0d is %h, sent %h", p, pkt.seq, 16 * b + i,
                         egress_data[p][b][8*i +: 8], expected[8*i +: 8]));
          break;
        end
    end

    // A packet is released without contention when the port's previous packet had left and
    // tx_tready stayed high from the earliest start of its slot
    uncontended = previous_end[p] < 4 * pkt.slot_low() && tready_low_at[p] < 4 * pkt.slot_low();

    // Second copy of a duplicate
    if (expect_copy[p] != null) begin
      if (expect_copy[p] == pkt) begin
        expect_copy[p] = null;
        if (copy_behind[p] > 0) begin
          copy_splits[p]++;
          progress($sformatf("port %0d seq %0d: late copy left behind %0d packets of slot %0d", p, pkt.seq,
                             copy_behind[p], copy_behind_slot[p]));
        end
        copy_behind[p] = 0;
        pkt.copies_seen++;
        if (first_time < 4 * pkt.slot_low())
          fail($sformatf("port %0d seq %0d: copy left at %0d before slot %0d starts", p, pkt.seq, first_time,
                         pkt.slot_low()));
        resolve(pkt, 1);
        if (pkt.copies_seen > pkt.copies_high())
          fail($sformatf("port %0d seq %0d: copy the model does not duplicate", p, pkt.seq));
        previous_end[p] = last_time;
        previous_packet[p] = pkt;
        return;
      end
      // A late copy joins the next slot that the releaser takes, behind the entries already there
      if (expect_copy[p].late_allowed && pkt.flow != expect_copy[p].flow && pkt.candidates == 1 &&
          pkt.slot_low() == pkt.slot_high() && (copy_behind[p] == 0 || pkt.slot_low() == copy_behind_slot[p])) begin
        copy_behind[p]++;
        copy_behind_slot[p] = pkt.slot_low();
      end else begin
        close_expected_copy(p);
      end
    end

    if (pkt.copies_seen >= pkt.copies_high()) begin
      fail($sformatf("port %0d seq %0d flow %0d: extra copy (model: %0d copies, lost %0d)", p, pkt.seq,
                     pkt.flow, pkt.copies_high(), pkt.fate[0].lost));
      return;
    end

    // Order within the flow
    while (flow_open[p][pkt.flow].size() > 0) begin
      nie_packet head;
      head = flow_open[p][pkt.flow][0];
      if (head.copies_seen > 0 || head.flushed) void'(flow_open[p][pkt.flow].pop_front());
      else break;
    end
    for (int i = 0; i < flow_open[p][pkt.flow].size(); i++) begin
      nie_packet earlier;
      earlier = flow_open[p][pkt.flow][i];
      if (earlier.seq >= pkt.seq) break;
      if (earlier.copies_seen == 0 && !earlier.may_reorder())
        fail($sformatf("port %0d flow %0d: seq %0d left before seq %0d", p, pkt.flow, pkt.seq, earlier.seq));
    end

    // Release slot and latency
    low = pkt.slot_low();
    high = pkt.slot_high();
    if (first_time < 4 * low)
      fail($sformatf("port %0d seq %0d: first beat at %0d before slot %0d starts", p, pkt.seq, first_time, low));
    if (uncontended && high != NEVER) begin
      if (first_time > 4 * high + LATENCY_LIMIT)
        fail($sformatf("port %0d seq %0d: first beat at %0d, slot %0d..%0d, latency over %0d", p, pkt.seq,
                       first_time, low, high, LATENCY_LIMIT));
      if (low == high && pkt.candidates == 1) begin
        latency_samples++;
        if (first_time - 4 * high > max_latency) max_latency = int'(first_time - 4 * high);
      end
    end
    if (previous_packet[p] != null && previous_packet[p] != pkt && !pkt.late_allowed &&
        previous_packet[p].slot_low() > high)
      fail($sformatf("port %0d: seq %0d of slot %0d..%0d left after seq %0d of slot %0d..%0d", p, pkt.seq, low, high,
                     previous_packet[p].seq, previous_packet[p].slot_low(), previous_packet[p].slot_high()));
    if (previous_packet[p] != null && previous_packet[p] != pkt && pkt.candidates == 1 && !pkt.late_allowed &&
        !previous_packet[p].late_allowed &&
        previous_packet[p].candidates == 1 && low == high &&
        previous_packet[p].slot_low() == previous_packet[p].slot_high()) begin
      if (low < previous_packet[p].slot_low())
        fail($sformatf("port %0d: seq %0d of slot %0d left after seq %0d of slot %0d", p, pkt.seq, low,
                       previous_packet[p].seq, previous_packet[p].slot_low()));
      else if (low == previous_packet[p].slot_low() && pkt.seq < previous_packet[p].seq)
        fail($sformatf("port %0d slot %0d: seq %0d left after seq %0d", p, low, pkt.seq, previous_packet[p].seq));
    end

    pkt.copies_seen++;
    pkt.egress_time = first_time;
    pkt.uncontended = uncontended;
    if (low == high) exact_packets++;
    if (pkt.candidates == 2) two_profile_packets++;
    if (pkt.copies_high() == 2) begin
      expect_copy[p] = pkt;
      copy_behind[p] = 0;
    end
    if (pkt.candidates == 2 && pkt.fate[0].duplicated == pkt.fate[1].duplicated) begin
      bit fits;
      fits = 0;
      for (int c = 0; c < 2; c++)
        if (first_time >= 4 * pkt.fate[c].slot_low &&
            (!uncontended || pkt.fate[c].slot_high == NEVER || first_time <= 4 * pkt.fate[c].slot_high + LATENCY_LIMIT))
          fits = 1;
      if (!fits) fail($sformatf("port %0d seq %0d: release fits neither the old nor the new profile", p, pkt.seq));
    end
    previous_end[p] = last_time;
    previous_packet[p] = pkt;
  endfunction

  // Per-port drivers and monitors
  for (genvar gp = 0; gp < 4; gp++) begin : g_port

    always @(posedge clk) begin : ingress
      longint now;
      now = edge_index - 4;
      rx_count_history[gp][cycle_count % 64] = rx_count[gp];
      for (int i = 0; i < 3; i++) begin
        if (seed_load_applied[gp][i] != seed_load_serial[gp][i]) begin
          model[gp].generator[i] = seed_value(seed_load_value[gp][i]);
          seed_load_applied[gp][i] = seed_load_serial[gp][i];
        end
      end
      if (!rst_n) begin
        rx_tvalid[gp] <= 0;
        if (rx_current[gp] != null) rx_current[gp].flushed = 1;
        rx_current[gp] = null;
        rx_beat[gp] = 0;
        rx_gap_left[gp] = -1;
      end else begin
        if (rx_tvalid[gp] && rx_tready[gp]) ingress_beat(gp, now);
        if (rx_tvalid[gp] && !rx_tready[gp]) rx_stall_cycles[gp]++;
        ingress_drive(gp);
      end
    end

    always @(posedge clk) begin : egress
      longint now;
      now = edge_index - 4;
      if (!rst_n) begin
        egress_data[gp].delete();
        egress_keep[gp].delete();
        hold_valid[gp] = 0;
      end else begin
        if (hold_valid[gp] && (tx_tvalid[gp] !== 1'b1 || tx_tdata[gp] !== hold_data[gp] ||
            tx_tkeep[gp] !== hold_keep[gp] || tx_tlast[gp] !== hold_last[gp] || tx_tid[gp] !== hold_tid[gp]))
          fail($sformatf("port %0d: egress beat changed while tready was low", gp));
        hold_valid[gp] = tx_tvalid[gp] && !tx_tready[gp];
        hold_data[gp] = tx_tdata[gp];
        hold_keep[gp] = tx_tkeep[gp];
        hold_last[gp] = tx_tlast[gp];
        hold_tid[gp] = tx_tid[gp];
        if (!tx_tready[gp]) tready_low_at[gp] = now;
        if (tx_tvalid[gp] === 1'bx) fail($sformatf("port %0d: tx_tvalid unknown", gp));
        if (tx_tvalid[gp] && tx_tready[gp]) begin
          tx_beats_moved[gp]++;
          if (egress_data[gp].size() == 0) begin
            egress_first[gp] = now;
            egress_tid[gp] = tx_tid[gp];
          end else if (tx_tid[gp] !== egress_tid[gp]) begin
            fail($sformatf("port %0d: tid changed within a packet", gp));
          end
          egress_data[gp].push_back(tx_tdata[gp]);
          egress_keep[gp].push_back(tx_tkeep[gp]);
          if (tx_tlast[gp]) begin
            egress_packet(gp, egress_first[gp], now);
            egress_data[gp].delete();
            egress_keep[gp].delete();
          end else if (egress_data[gp].size() > 1100) begin
            fail($sformatf("port %0d: egress packet without tlast", gp));
            egress_data[gp].delete();
            egress_keep[gp].delete();
          end
        end
      end
      case (tx_mode[gp])
        0: tx_tready[gp] <= 1;
        1: tx_tready[gp] <= port_percent(gp) < tx_ready_percent[gp];
        default: tx_tready[gp] <= 0;
      endcase
    end

  end

  // Wait for a configuration clock edge and return at the falling edge after it. The slave's outputs are
  // sampled at the falling edge before it, where they hold what the edge takes. Inputs change only at
  // falling edges, so the RTL and the netlists see them at the same edge. With from_here, a caller already
  // at a falling edge before a cfg_clk edge takes that edge.
  task automatic cfg_edge(bit from_here = 0);
    if (!from_here || !cfg_phase)
      do @(negedge clk); while (!cfg_phase);
    edge_awready = s_axil_awready;
    edge_wready = s_axil_wready;
    edge_bvalid = s_axil_bvalid;
    edge_bready = s_axil_bready;
    edge_bresp = s_axil_bresp;
    edge_arready = s_axil_arready;
    edge_rvalid = s_axil_rvalid;
    edge_rready = s_axil_rready;
    edge_rresp = s_axil_rresp;
    edge_rdata = s_axil_rdata;
    @(negedge clk);
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // Note a reset's release and queue the access planned for the first cycle after it
  function automatic void reset_released();
    reset_release_cycle = cycle_count;
    if (first_access == null) return;
    first_access.immediate = 1;
    if (first_access.write) write_requests.push_back(first_access);
    else read_requests.push_back(first_access);
  endfunction

  // Start a reset chosen by the test in the cycle an address is taken. The engines call this at the falling
  // edge after the handshake, and the release falls on a falling edge too.
  task automatic reset_now();
    if (reset_on_handshake == 1) begin
      rst_n = 0;
      fork
        begin
          clocks(reset_hold_cycles);
          @(negedge clk);
          rst_n = 1;
          reset_released();
        end
      join_none
    end else if (reset_on_handshake == 3) begin
      // Low across one rising edge only, which scan mode lets through
      fork
        begin
          clocks(reset_delay_cycles);
          @(negedge clk);
          rst_n = 0;
          @(negedge clk);
          reset_sample_cycle = cycle_count;
          rst_n = 1;
        end
      join_none
    end else if (reset_on_handshake == 2) begin
      cfg_rst_n = 0;
      fork
        begin
          clocks(reset_hold_cycles);
          @(negedge clk);
          cfg_rst_n = 1;
          reset_released();
        end
      join_none
    end
    reset_on_handshake = 0;
  endtask

  // Shadow a write at its address phase and at its response
  task automatic write_started(logic [15:0] addr, logic [31:0] data);
    int p;
    if (addr < 16'h1000 || addr >= 16'h5000) return;
    p = addr[15:12] - 1;
    case (addr[11:0])
      SEED0, SEED0 + 4, SEED0 + 8: seed_window[p][(addr[11:0] - SEED0) / 4] <= 1;
      REORDER_DELAY: begin
        reorder_new[p] <= data[8:0];
        reorder_pending[p] <= 1;
      end
      PROFILE_CMD: if (data == 1) begin
        profile_new[p][index_shadow[p]] <= {data_shadow[p][3], data_shadow[p][2], data_shadow[p][1], data_shadow[p][0]};
        profile_pending[p][index_shadow[p]] <= 1;
      end
      default: ;
    endcase
  endtask

  task automatic write_done(logic [15:0] addr, logic [31:0] data);
    int p;
    int i;
    if (addr < 16'h1000 || addr >= 16'h5000) return;
    p = addr[15:12] - 1;
    case (addr[11:0])
      SEED0, SEED0 + 4, SEED0 + 8: begin
        i = (addr[11:0] - SEED0) / 4;
        seed_window[p][i] <= 0;
        seed_load_value[p][i] <= data;
        seed_load_serial[p][i] <= seed_load_serial[p][i] + 1;
      end
      REORDER_DELAY: begin
        reorder_current[p] <= data[8:0];
        reorder_pending[p] <= 0;
      end
      PROFILE_INDEX: index_shadow[p] = data[7:0];
      PROFILE_DATA0, PROFILE_DATA0 + 4, PROFILE_DATA0 + 8, PROFILE_DATA0 + 12:
        data_shadow[p][(addr[11:0] - PROFILE_DATA0) / 4] = data;
      PROFILE_CMD: if (data == 1) begin
        profile_current[p][index_shadow[p]] <= profile_new[p][index_shadow[p]];
        profile_pending[p][index_shadow[p]] <= 0;
      end
      default: ;
    endcase
  endtask

  // Serve queued writes one at a time
  initial begin : write_engine
    nie_axi_request req;
    bit address_done;
    bit data_done;
    int waits;
    forever begin
      while (write_requests.size() == 0) @(posedge clk);
      req = write_requests.pop_front();

      // A master in configuration reset drives nothing
      while (!cfg_rst_n) @(posedge clk);
      if (req.immediate) @(negedge clk);
      else cfg_edge();
      req.issued_cycle = cycle_count;
      s_axil_awaddr = req.address;
      s_axil_awvalid = 1;
      s_axil_wdata = req.data;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1;
      write_started(req.address, req.data);
      address_done = 0;
      data_done = 0;
      waits = 0;
      req.response = ABORTED;
      while (!(address_done && data_done)) begin
        cfg_edge(req.immediate && waits == 0);
        if (!cfg_rst_n) break;
        if (!address_done && edge_awready) begin
          address_done = 1;
          s_axil_awvalid = 0;
          req.ready_cycle = awready_rise;
          req.taken_cycle = cycle_count;
        end
        if (!data_done && edge_wready) begin
          data_done = 1;
          s_axil_wvalid = 0;
        end
        if (address_done && data_done) reset_now();
        if (++waits > AXI_TIMEOUT) begin
          fail($sformatf("write %h: address not taken", req.address));
          break;
        end
      end
      if (address_done && data_done) begin
        waits = 0;
        do begin
          cfg_edge();
          if (!cfg_rst_n) break;
          if (++waits > AXI_TIMEOUT) begin
            fail($sformatf("write %h: no response", req.address));
            break;
          end
        end while (!(edge_bvalid && edge_bready));
        if (cfg_rst_n && edge_bvalid && edge_bready) begin
          req.response = edge_bresp;
          req.response_cycle = bvalid_rise;
        end
      end else begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
      end
      if (req.response == OKAY) write_done(req.address, req.data);
      req.done = 1;
    end
  end

  // Serve queued reads one at a time
  initial begin : read_engine
    nie_axi_request req;
    int waits;
    bit taken;
    forever begin
      while (read_requests.size() == 0) @(posedge clk);
      req = read_requests.pop_front();
      while (!cfg_rst_n) @(posedge clk);
      if (req.immediate) @(negedge clk);
      else cfg_edge();
      req.issued_cycle = cycle_count;
      s_axil_araddr = req.address;
      s_axil_arvalid = 1;
      waits = 0;
      taken = 0;
      req.response = ABORTED;
      req.data = 'x;
      do begin
        cfg_edge(req.immediate && waits == 0);
        if (!cfg_rst_n) break;
        if (++waits > AXI_TIMEOUT) begin
          fail($sformatf("read %h: address not taken", req.address));
          break;
        end
        taken = edge_arready;
      end while (!taken);
      req.ready_cycle = arready_rise;
      req.taken_cycle = cycle_count;
      s_axil_arvalid = 0;
      if (taken) begin
        reset_now();
        waits = 0;
        do begin
          cfg_edge();
          if (!cfg_rst_n) break;
          if (++waits > AXI_TIMEOUT) begin
            fail($sformatf("read %h: no response", req.address));
            break;
          end
        end while (!(edge_rvalid && edge_rready));
        if (cfg_rst_n && edge_rvalid && edge_rready) begin
          req.data = edge_rdata;
          req.response = edge_rresp;
          req.response_cycle = rvalid_rise;
        end
      end
      req.done = 1;
    end
  end

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output int resp);
    nie_axi_request req;
    req = new(addr, data);
    write_requests.push_back(req);
    while (!req.done) @(posedge clk);
    resp = req.response;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output int resp);
    nie_axi_request req;
    req = new(addr, 0);
    read_requests.push_back(req);
    while (!req.done) @(posedge clk);
    data = req.data;
    resp = req.response;
  endtask

  task automatic axi_request_plain(nie_axi_request req);
    if (req.write) write_requests.push_back(req);
    else read_requests.push_back(req);
    while (!req.done) @(posedge clk);
  endtask

  task automatic write_ok(logic [15:0] addr, logic [31:0] data);
    int resp;
    axi_write(addr, data, resp);
    if (resp != OKAY) fail($sformatf("write %h: response %0d", addr, resp));
  endtask

  task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
    int resp;
    axi_read(addr, data, resp);
    if (resp != OKAY) fail($sformatf("read %h: response %0d", addr, resp));
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] expected, string name, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_ok(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h", name, addr, data, expected));
  endtask

  function automatic logic [15:0] slice_address(int p, logic [11:0] offset);
    return 16'h1000 + 16'h1000 * p + offset;
  endfunction

  function automatic logic [15:0] scheduler_address(int p, logic [11:0] offset);
    return SCHEDULER + 16'h10 * p + offset;
  endfunction

  // Write one profile entry
  task automatic write_profile(int p, int flow, logic [127:0] bits);
    for (int k = 0; k < 6; k++) begin
      logic [11:0] offset;
      logic [31:0] word;
      offset = (k == 0) ? PROFILE_INDEX : (k == 5) ? PROFILE_CMD : PROFILE_DATA0 + 4 * (k - 1);
      word = (k == 0) ? flow : (k == 5) ? 1 : bits[32*(k-1) +: 32];
      write_ok(slice_address(p, offset), word);
    end
  endtask

  task automatic read_profile(input int p, input int flow, output logic [127:0] bits);
    logic [31:0] word;
    write_ok(slice_address(p, PROFILE_INDEX), flow);
    for (int k = 0; k < 4; k++) write_ok(slice_address(p, PROFILE_DATA0 + 4 * k), 32'hDEAD_0000 + k);
    write_ok(slice_address(p, PROFILE_CMD), 2);
    for (int k = 0; k < 4; k++) begin
      read_ok(slice_address(p, PROFILE_DATA0 + 4 * k), word);
      bits[32*k +: 32] = word;
    end
  endtask

  task automatic write_seed(int p, int i, logic [31:0] value);
    seed_window_count[p][i] = 0;
    write_ok(slice_address(p, SEED0 + 4 * i), value);
  endtask

  // Bring the engine out of reset and enable every port
  task automatic bring_up();
    rst_n = 0;
    cfg_rst_n = 0;
    clocks(10);
    @(negedge clk);
    rst_n = 1;
    cfg_rst_n = 1;
    clocks(2);
    wait_ready();
    for (int p = 0; p < 4; p++) write_ok(slice_address(p, CTRL), 1);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int p = 0; p < 4; p++) begin
      int polls;
      polls = 0;
      do begin
        read_ok(slice_address(p, STATUS), status);
        if (++polls > 200) begin
          fail($sformatf("slice %0d never ready", p));
          break;
        end
      end while (status[0] !== 1'b1);
    end
  endtask

  // Queue a packet at an ingress port
  function automatic nie_packet send(int p, int flow, int length, int gap = 0);
    nie_packet pkt;
    pkt = new(p, flow, port_packets[p].size(), length, gap, issue_bound[p]);
    port_packets[p].push_back(pkt);
    rx_queue[p].push_back(pkt);
    return pkt;
  endfunction

  function automatic bit ingress_idle();
    for (int p = 0; p < 4; p++)
      if (rx_queue[p].size() != 0 || rx_current[p] != null) return 0;
    return 1;
  endfunction

  task automatic wait_ingress(int limit = 100000);
    int waited;
    waited = 0;
    while (!ingress_idle()) begin
      clocks(16);
      waited += 16;
      if (waited > limit) begin
        for (int p = 0; p < 4; p++)
          if (rx_queue[p].size() != 0 || rx_current[p] != null)
            fail($sformatf("port %0d: ingress stuck with %0d packets queued, %0d beats taken, rx_tready %b", p,
                           rx_queue[p].size(), rx_beats_moved[p], rx_tready[p]));
        return;
      end
    end
  endtask

  function automatic int packets_outstanding();
    int count;
    count = 0;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < port_packets[p].size(); i++) begin
        nie_packet pkt;
        pkt = port_packets[p][i];
        if (!pkt.flushed && pkt.decided && pkt.copies_seen < pkt.copies_low()) count++;
      end
    return count;
  endfunction

  function automatic void progress(string message);
    $display("%s: timebase %0d: %s", test_name, edge_index - 4, message);
  endfunction

  // Wait until every expected copy has left, then look for extra ones
  task automatic drain(int limit = 40000);
    int waited;
    wait_ingress(limit);
    progress($sformatf("ingress done, %0d packets still to leave", packets_outstanding()));
    waited = 0;
    while (packets_outstanding() != 0) begin
      clocks(64);
      waited += 64;
      if (waited > limit) break;
    end
    clocks(200);
    for (int p = 0; p < 4; p++) close_expected_copy(p);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < port_packets[p].size(); i++) begin
        nie_packet pkt;
        pkt = port_packets[p][i];
        if (!pkt.flushed && pkt.decided && pkt.copies_seen < pkt.copies_low())
          fail($sformatf("port %0d seq %0d flow %0d (%0d bytes, slot %0d..%0d): %0d of %0d copies left",
                         p, pkt.seq, pkt.flow, pkt.length, pkt.slot_low(), pkt.slot_high(), pkt.copies_seen,
                         pkt.copies_low()));
      end
  endtask

  // Compare counters and free resources with the model
  task automatic check_counters(int p);
    nie_port_model m;
    m = model[p];
    expect_read(slice_address(p, RX_PACKETS), m.rx_packets, $sformatf("slice %0d RX_PACKETS", p));
    expect_read(slice_address(p, TX_PACKETS), tx_count[p], $sformatf("slice %0d TX_PACKETS", p));
    expect_read(slice_address(p, LOST_PACKETS), m.lost_packets, $sformatf("slice %0d LOST_PACKETS", p));
    expect_read(slice_address(p, DUPLICATED_PACKETS), m.duplicated_packets, $sformatf("slice %0d DUPLICATED_PACKETS", p));
    expect_read(slice_address(p, REORDERED_PACKETS), m.reordered_packets, $sformatf("slice %0d REORDERED_PACKETS", p));
    expect_read(slice_address(p, SATURATED_PACKETS), m.saturated_packets, $sformatf("slice %0d SATURATED_PACKETS", p));
    expect_read(slice_address(p, OVERSIZE_PACKETS), m.oversize_packets, $sformatf("slice %0d OVERSIZE_PACKETS", p));
  endtask

  task automatic check_idle_resources();
    for (int p = 0; p < 4; p++) begin
      expect_read(slice_address(p, FREE_CELLS), CELLS, $sformatf("slice %0d FREE_CELLS", p));
      expect_read(slice_address(p, FREE_DESCRIPTORS), DESCRIPTORS, $sformatf("slice %0d FREE_DESCRIPTORS", p));
      expect_read(scheduler_address(p, SCHEDULER_FREE), DESCRIPTORS, $sformatf("scheduler port %0d FREE_DESCRIPTORS", p));
      expect_read(scheduler_address(p, LATE_DESCRIPTORS), expect_late[p], $sformatf("scheduler port %0d LATE_DESCRIPTORS", p));
      if (expect_far[p] >= 0)
        expect_read(scheduler_address(p, FAR_DESCRIPTORS), expect_far[p], $sformatf("scheduler port %0d FAR_DESCRIPTORS", p));
    end
  endtask

  task automatic check_generators(int p);
    logic [31:0] value;
    for (int i = 0; i < 3; i++) begin
      logic [31:0] candidate;
      bit found;
      read_ok(slice_address(p, SEED0 + 4 * i), value);
      candidate = model[p].generator[i];
      found = 0;
      for (int j = 0; j <= seed_window_count[p][i]; j++) begin
        if (candidate == value) found = 1;
        candidate = xorshift(candidate);
      end
      if (!found)
        fail($sformatf("slice %0d SEED%0d reads %h, model %h (%0d packets in the write window)", p, i, value,
                       model[p].generator[i], seed_window_count[p][i]));
      else
        model[p].generator[i] = value;
      seed_window_count[p][i] = 0;
    end
  endtask

  task automatic finish_checks();
    drain();
    progress("checking counters, generators and free resources");
    for (int p = 0; p < 4; p++) begin
      check_counters(p);
      check_generators(p);
    end
    check_idle_resources();
  endtask

  // Sequences used by several runs
  function automatic void set_bench_seed(logic [31:0] seed);
    traffic_random = seed;
  endfunction

  // Return the bench's own settings to their defaults before the next test of a run
  function automatic void clear_bench();
    for (int p = 0; p < 4; p++) begin
      tx_mode[p] = 0;
      tx_ready_percent[p] = 100;
      rx_bubble_percent[p] = 0;
      issue_bound[p] = 1;
      expect_late[p] = 0;
      expect_far[p] = -1;
      stalled[p].delete();
    end
    hold_bready = 0;
    hold_rready = 0;
    reset_on_handshake = 0;
    first_access = null;
  endfunction

  // Present a write's address and data some cfg_clk edges apart, with or without a read of the same address
  task automatic split_write(logic [15:0] addr, logic [31:0] data, bit data_first, int apart, bit with_read,
                             logic [31:0] mask = 32'hFFFF_FFFF);
    bit address_done;
    bit data_done;
    bit response_done;
    bit read_done;
    bit read_data_done;
    int edges;
    int write_edge;
    int read_edge;
    int bresp;
    int rresp;
    logic [31:0] rdata;
    address_done = 0;
    data_done = 0;
    response_done = 0;
    read_done = !with_read;
    read_data_done = !with_read;
    write_edge = -1;
    read_edge = -1;
    edges = 0;
    cfg_edge();
    if (data_first) begin
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1;
      // Unmapped address while AWVALID is low
      s_axil_awaddr = 16'h6000;
    end else begin
      s_axil_awaddr = addr;
      s_axil_awvalid = 1;
      s_axil_wdata = ~data;
    end
    if (with_read) begin
      s_axil_araddr = addr;
      s_axil_arvalid = 1;
    end
    while (!(address_done && data_done && response_done && read_done && read_data_done)) begin
      cfg_edge();
      edges++;
      if (s_axil_awvalid && edge_awready && !address_done) begin
        address_done = 1;
        write_edge = edges;
        s_axil_awvalid = 0;
      end
      if (s_axil_wvalid && edge_wready && !data_done) begin
        data_done = 1;
        s_axil_wvalid = 0;
      end
      if (s_axil_arvalid && edge_arready && !read_done) begin
        read_done = 1;
        read_edge = edges;
        s_axil_arvalid = 0;
      end
      if (edge_bvalid && edge_bready && !response_done) begin
        response_done = 1;
        bresp = edge_bresp;
      end
      if (edge_rvalid && edge_rready && !read_data_done) begin
        read_data_done = 1;
        rresp = edge_rresp;
        rdata = edge_rdata;
      end
      if (edges == apart) begin
        if (data_first) begin
          s_axil_awaddr = addr;
          s_axil_awvalid = 1;
        end else begin
          s_axil_wdata = data;
          s_axil_wstrb = 4'hF;
          s_axil_wvalid = 1;
        end
      end
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("write %h with %s first: not finished", addr, data_first ? "data" : "address"));
        break;
      end
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    if (response_done && bresp != OKAY)
      fail($sformatf("write %h with %s %0d edges first: response %0d", addr, data_first ? "data" : "address", apart, bresp));
    if (with_read && read_done && address_done) begin
      if (read_edge <= write_edge)
        fail($sformatf("read %h taken at edge %0d, before the write that arrived first (edge %0d)", addr, read_edge,
                       write_edge));
      if (read_data_done && (rresp != OKAY || (rdata & mask) !== (data & mask)))
        fail($sformatf("read %h behind a half presented write: response %0d data %h, expected %h", addr, rresp, rdata,
                       data));
    end
  endtask

  function automatic int jitter_amplitude(int index);
    return (index * 511) / 63;
  endfunction

  // Seed that a generator step turns into the given value
  function automatic logic [31:0] seed_before(logic [31:0] value);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    x = value;
    for (int i = 0; i < 7; i++) x = value ^ (x << 5);
    y = x;
    for (int i = 0; i < 2; i++) y = x ^ (y >> 17);
    z = y;
    for (int i = 0; i < 3; i++) z = y ^ (z << 13);
    return z;
  endfunction

  // Uniform draws whose product u x (J + 1) lies within 4 of the next multiple of 2^16
  task automatic rounding_edge_port(int p);
    for (int f = 0; f < 64; f += 4) begin
      int amplitude;
      int found;
      amplitude = jitter_amplitude(f);
      found = 0;
      for (int unsigned u = 0; u < 65536 && found < 3; u++) begin
        nie_packet x;
        nie_packet r;
        logic [31:0] seed;
        if ((u * (amplitude + 1)) % 65536 < 65532) continue;
        found++;
        seed = seed_before({16'h5A5A ^ u[15:0], u[15:0]});
        if (xorshift(seed) !== {16'h5A5A ^ u[15:0], u[15:0]}) fail($sformatf("seed for draw %h not found", u));
        write_seed(p, 2, seed);
        clocks(4);
        x = send(p, 100 + f, 16);
        while (!x.decided) clocks(1);
        if (x.uniform_draw != u) fail($sformatf("port %0d: draw %h, wanted %h", p, x.uniform_draw, u));
        if (x.candidates != 1 || x.slot_low() != x.slot_high()) continue;
        while ((edge_index - 4) % 4 != 0) clocks(1);
        while ((edge_index - 4) / 4 < x.slot_low() - 16) clocks(4);
        if ((edge_index - 4) / 4 != x.slot_low() - 16) continue;
        r = send(p, 99, 16);
        pair_jittered[p].push_back(x);
        pair_reference[p].push_back(r);
        while (!r.decided) clocks(1);
        edge_checked[p]++;
      end
    end
  endtask

  // Send jittered packets and, in the slot each is predicted to take, a reference packet of another flow
  task automatic jitter_port(int p, int count);
    nie_packet waiting[$];
    nie_packet planned[$];
    int sent;
    sent = 0;
    while ((edge_index - 4) % 4 != 0) clocks(1);
    while (sent < count || waiting.size() > 0 || planned.size() > 0) begin
      longint slot;
      slot = (edge_index - 4) / 4;
      while (waiting.size() > 0 && waiting[0].decided) begin
        nie_packet x;
        int position;
        bit taken;
        x = waiting.pop_front();
        if (x.candidates != 1 || x.fate[0].lost || x.slot_low() != x.slot_high() || x.slot_low() - 16 <= slot) continue;
        position = planned.size();
        taken = 0;
        for (int i = 0; i < planned.size(); i++) begin
          if (planned[i].slot_low() == x.slot_low()) taken = 1;
          if (planned[i].slot_low() > x.slot_low() && position == planned.size()) position = i;
        end
        if (!taken) planned.insert(position, x);
      end
      while (planned.size() > 0 && planned[0].slot_low() - 16 < slot) void'(planned.pop_front());
      if (planned.size() > 0 && planned[0].slot_low() - 16 == slot) begin
        pair_jittered[p].push_back(planned.pop_front());
        pair_reference[p].push_back(send(p, 99, 16));
      end else if (sent < count && slot % 3 == 0) begin
        waiting.push_back(send(p, 100 + sent % 64, 16));
        sent++;
      end
      clocks(4);
    end
  endtask

  task automatic fates_setup();
    for (int p = 0; p < 4; p++) begin
      write_seed(p, 0, 32'hC0FF_EE00 + p);
      write_seed(p, 1, 32'h0DDB_A110 ^ (p << 8));
      write_seed(p, 2, 32'h5EED_0001 + 7 * p);
      write_ok(slice_address(p, REORDER_DELAY), 12);
      write_profile(p, 10, make_profile(.delay(20), .good_to_bad(8000), .bad_to_good(16000),
                                        .loss_good(2000), .loss_bad(40000)));
      write_profile(p, 11, make_profile(.delay(15), .jitter(10), .duplicate_prob(20000)));
      write_profile(p, 12, make_profile(.delay(10), .jitter(4), .reorder_prob(20000)));
      write_profile(p, 13, make_profile(.delay(8), .jitter(30), .triangular(1)));
      write_profile(p, 14, make_profile(.delay(25), .jitter(6), .duplicate_prob(10000), .reorder_prob(10000),
                                        .loss_good(5000), .good_to_bad(3000), .bad_to_good(30000),
                                        .loss_bad(30000)));
      write_profile(p, 15, make_profile(.delay(12), .jitter(20), .duplicate_prob(32768)));
    end
  endtask

  function automatic void fates_traffic(int packets, int extra_gap);
    int lengths[5] = '{20, 64, 65, 100, 200};
    for (int n = 0; n < packets; n++)
      for (int p = 0; p < 4; p++) begin
        int flow;
        int length;
        int gap;
        flow = random_range(10, 14);
        length = lengths[random_range(0, 4)];
        gap = random_range(4, 12) + extra_gap;
        void'(send(p, flow, length, gap));
      end
  endfunction

  function automatic void burst_traffic(int packets);
    for (int p = 0; p < 4; p++) begin
      issue_bound[p] = 0;
      for (int n = 0; n < packets; n++) void'(send(p, 15, 64, (n == 0) ? 40 : 0));
      issue_bound[p] = 1;
    end
  endfunction

  // Fill port p's descriptors with duplicates while its egress is held, then release it
  task automatic duplicate_exhaustion(int p, int flow, int packets);
    logic [31:0] free;
    int quiet;
    write_profile(p, flow, make_profile(.delay(0), .duplicate_prob(65535)));
    tx_mode[p] = 2;
    issue_bound[p] = 0;
    for (int n = 0; n < packets; n++) void'(send(p, flow, 64));
    issue_bound[p] = 1;
    quiet = 0;
    while (quiet < 150) begin
      longint beats_before;
      beats_before = rx_beats_moved[p];
      clocks(10);
      quiet = (rx_beats_moved[p] == beats_before) ? quiet + 10 : 0;
    end
    $display("port %0d: ingress stopped after %0d of %0d duplicated packets", p,
             packets - rx_queue[p].size() - (rx_current[p] != null), packets);
    read_ok(slice_address(p, FREE_DESCRIPTORS), free);
    if (free > 1) fail($sformatf("slice %0d: ingress stopped with %0d descriptor credits", p, free));
    if (rx_queue[p].size() == 0) fail($sformatf("port %0d: %0d duplicated packets never filled the descriptors", p, packets));
    tx_mode[p] = 0;
  endtask

  function automatic longint slot_now();
    return (edge_index - 4) / 4;
  endfunction

  // Wait for the edge that starts a slot. A packet queued at that edge moves its first beat in the slot.
  task automatic wait_slot(longint slot);
    while (edge_index - 4 < 4 * slot) clocks(1);
  endtask

  function automatic longint exact_slot(nie_packet pkt);
    if (pkt.candidates != 1 || pkt.fate[0].lost || pkt.slot_low() != pkt.slot_high()) return -1;
    return pkt.slot_low();
  endfunction

  // Compare each port's descriptor credits in the slice with the free entries in the scheduler
  task automatic compare_free_descriptors(string when);
    logic [31:0] credits;
    logic [31:0] entries;
    for (int p = 0; p < 4; p++) begin
      read_ok(slice_address(p, FREE_DESCRIPTORS), credits);
      read_ok(scheduler_address(p, SCHEDULER_FREE), entries);
      progress($sformatf("%s: port %0d holds %0d descriptor credits, the scheduler %0d free entries", when, p, credits,
                         entries));
      if (credits !== entries)
        fail($sformatf("%s: slice %0d FREE_DESCRIPTORS %0d, scheduler port %0d FREE_DESCRIPTORS %0d", when, p, credits,
                       p, entries));
    end
  endtask

  // Hold port p's egress and put twelve packets in one slot, where the releaser then stops
  task automatic stall_port(int p, longint start);
    tx_mode[p] = 2;
    wait_slot(start);
    for (int i = 0; i < 12; i++) stalled[p].push_back(send(p, 110 + i, 64));
  endtask

  function automatic longint stalled_slot(int p);
    longint slot;
    slot = exact_slot(stalled[p][0]);
    foreach (stalled[p][i])
      if (exact_slot(stalled[p][i]) != slot || slot < 0) begin
        fail($sformatf("port %0d: stalled packet seq %0d not in slot %0d", p, stalled[p][i].seq, slot));
        return -1;
      end
    return slot;
  endfunction

  // Take all 512 descriptors of every port with egress held. Duplicates save cells. The releaser stops at the
  // single packets' slot, every other slot lies within 512 slots of it, and the last single packets take the
  // credits left one at a time.
  task automatic exhaust_descriptors(string when);
    int quiet;
    logic [31:0] credits;
    for (int p = 0; p < 4; p++) begin
      write_profile(p, 124, make_profile(.delay(300), .duplicate_prob(65535)));
      write_profile(p, 125, make_profile(.delay(40), .duplicate_prob(65535)));
      write_profile(p, 126, make_profile(.delay(30)));
    end
    for (int p = 0; p < 4; p++) begin
      tx_mode[p] = 2;
      issue_bound[p] = 0;
      for (int n = 0; n < 100; n++) void'(send(p, 124, 64));
      for (int n = 0; n < 12; n++) void'(send(p, 126, 64));
      for (int n = 0; n < 145; n++) void'(send(p, 125, 64));
      for (int n = 0; n < 30; n++) void'(send(p, 126, 64));
      issue_bound[p] = 1;
    end
    quiet = 0;
    while (quiet < 200) begin
      longint beats_before;
      beats_before = rx_beats_moved[0] + rx_beats_moved[1] + rx_beats_moved[2] + rx_beats_moved[3];
      clocks(10);
      quiet = (rx_beats_moved[0] + rx_beats_moved[1] + rx_beats_moved[2] + rx_beats_moved[3] == beats_before) ?
              quiet + 10 : 0;
    end
    for (int p = 0; p < 4; p++) begin
      read_ok(slice_address(p, FREE_DESCRIPTORS), credits);
      if (credits != 0 || rx_queue[p].size() == 0)
        fail($sformatf("%s: port %0d stopped with %0d descriptor credits and %0d packets waiting", when, p, credits,
                       rx_queue[p].size()));
    end
    compare_free_descriptors(when);
  endtask

  // Pick a seed whose loss draws (bit 15 of G0 at a loss probability of one half) differ from the old
  // sequence's in at least one packet, wherever among the waiting packets the load could fall
  function automatic logic [31:0] distinct_seed(logic [31:0] old_state, int packets);
    for (logic [31:0] candidate = 32'h5EED_0001; candidate != 0; candidate++) begin
      bit distinct;
      distinct = 1;
      for (int split = 0; split < packets && distinct; split++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        bit differs;
        old_value = old_state;
        new_value = candidate;
        differs = 0;
        for (int k = 0; k < split; k++) old_value = xorshift(old_value);
        for (int k = split; k < packets; k++) begin
          old_value = xorshift(old_value);
          new_value = xorshift(new_value);
          if (old_value[15] != new_value[15]) differs = 1;
        end
        if (!differs) distinct = 0;
      end
      if (distinct) return candidate;
    end
    return 32'h5EED_0001;
  endfunction

  // Write SEED0 while packets of port p wait for their draws. Egress is held until the buffer is full, so that
  // the next packets pass their last beat but cannot be written, and their draws wait.
  task automatic seed_write_backlog(int p);
    localparam int BACKLOG = 6;
    nie_packet waiting[$];
    nie_packet filler[$];
    nie_axi_request request;
    logic [31:0] free;
    logic [31:0] free_again;
    logic [31:0] old_state;
    logic [31:0] new_seed;
    logic [15:0] seed_address;
    int left;
    int ready_count;
    longint beats_before;
    int quiet;

    progress($sformatf("port %0d: seed write with packets waiting for their draws", p));
    wait_ingress();
    drain();

    // Resolve earlier seed writes first. A packet that ended during one of them may have stepped the new seed, so
    // the model can trail the generators by a step, which the draws below would show as shifted outcomes.
    check_generators(p);
    write_profile(p, 44, make_profile(.delay(4), .loss_good(32768)));
    write_profile(p, 46, make_profile(.delay(4), .jitter(6), .duplicate_prob(20000)));

    // Fill most of the buffer with egress held
    tx_mode[p] = 2;
    issue_bound[p] = 0;
    for (int n = 0; n < 3; n++) filler.push_back(send(p, 45, 8192));
    while (!filler[$].decided) clocks(16);
    free = 0;
    free_again = 1;
    while (free !== free_again) begin
      clocks(200);
      read_ok(slice_address(p, FREE_CELLS), free);
      clocks(64);
      read_ok(slice_address(p, FREE_CELLS), free_again);
    end

    // Take the remaining cells exactly, then queue packets that find no cell
    progress($sformatf("port %0d: %0d cells free with egress held, filling them", p, free));
    left = free;
    while (left > 0) begin
      int cells;
      cells = (left > 128) ? 128 : left;
      filler.push_back(send(p, 45, 64 * cells));
      left -= cells;
    end
    while (!filler[$].decided) clocks(4);
    old_state = model[p].generator[0];
    for (int n = 0; n < BACKLOG; n++) waiting.push_back(send(p, 44, 16));
    quiet = 0;
    while (quiet < 200) begin
      beats_before = rx_beats_moved[p];
      clocks(10);
      quiet = (rx_beats_moved[p] == beats_before) ? quiet + 10 : 0;
    end
    read_ok(slice_address(p, FREE_CELLS), free);
    ready_count = 0;
    foreach (waiting[i]) if (waiting[i].decided) ready_count++;
    if (free != 0 || ready_count != BACKLOG)
      fail($sformatf("port %0d: %0d of %0d packets past their last beat with %0d cells free", p, ready_count, BACKLOG,
                     free));

    // Write the seed, then let the waiting packets draw
    new_seed = distinct_seed(old_state, BACKLOG);
    progress($sformatf("port %0d: writing SEED0 %h with %0d packets waiting", p, new_seed, ready_count));
    seed_window_count[p][0] = 0;
    // Take the address into a variable, because the simulator passed 0 for a function call among the
    // constructor's arguments
    seed_address = slice_address(p, SEED0);
    request = new(seed_address, new_seed);
    write_requests.push_back(request);
    clocks(100);

    // Packets that end during the write may take either seed, so their flow uses no G0 draw
    for (int n = 0; n < 6; n++) void'(send(p, 46, 16));
    tx_mode[p] = 0;
    while (!request.done) clocks(1);
    if (request.response != OKAY) fail($sformatf("port %0d: SEED0 write under a backlog: response %0d", p,
                                                 request.response));
    wait_ingress();
    clocks(100);
    progress($sformatf("port %0d: %0d packets ended while SEED0 was written", p, seed_window_count[p][0]));
    issue_bound[p] = 1;

    // Resolve where the load fell among those packets, then check the new sequence
    check_generators(p);
    for (int n = 0; n < 12; n++) void'(send(p, 44, 16, 4));
  endtask

  // Runs
  task automatic run_workload();
    int lengths[9] = '{64, 65, 97, 129, 1500, 64, 65, 97, 129};
    longint rx_start[4];
    longint tx_start[4];
    real lowest;
    real gbps;
    int window;
    watchdog_cycles = 30000;
    bring_up();
    for (int p = 0; p < 4; p++) begin
      write_seed(p, 2, 32'h1111_0000 + p);
      for (int f = 0; f < 4; f++) write_profile(p, f, make_profile(.delay(40), .jitter(1), .triangular(f[0])));
    end

    for (int p = 0; p < 4; p++) begin
      int flow;
      flow = 0;
      for (int n = 0; n < 60; n++) void'(send(p, (flow++) % 4, 65));
      for (int n = 0; n < 60; n++) void'(send(p, (flow++) % 4, 64));
      for (int g = 0; g < 8; g++)
        for (int k = 0; k < 9; k++) void'(send(p, (flow++) % 4, lengths[(k + p) % 9]));
      for (int n = 0; n < 80; n++) void'(send(p, (flow++) % 4, 65));
      for (int n = 0; n < 80; n++) void'(send(p, (flow++) % 4, 64));
      for (int g = 0; g < 6; g++)
        for (int k = 0; k < 9; k++) void'(send(p, (flow++) % 4, lengths[(k + 2 * p) % 9]));
      for (int n = 0; n < 8; n++) void'(send(p, n % 4, (n % 2) ? 64 : 129, 90));
    end

    window = 2400;
    while (rx_beats_moved[0] == 0) clocks(1);
    clocks(500);
    progress($sformatf("measuring a window of %0d cycles", window));
    for (int p = 0; p < 4; p++) begin
      rx_start[p] = rx_beats_moved[p];
      tx_start[p] = tx_beats_moved[p];
    end
    clocks(window);
    lowest = 1.0;
    for (int p = 0; p < 4; p++) begin
      real rx_rate;
      real tx_rate;
      rx_rate = real'(rx_beats_moved[p] - rx_start[p]) / window;
      tx_rate = real'(tx_beats_moved[p] - tx_start[p]) / window;
      $display("port %0d: %0d ingress and %0d egress beats in %0d cycles", p, rx_beats_moved[p] - rx_start[p],
               tx_beats_moved[p] - tx_start[p], window);
      if (rx_rate < lowest) lowest = rx_rate;
      if (tx_rate < lowest) lowest = tx_rate;
    end
    gbps = lowest * 128.0 * 1.1;
    finish_checks();
    if (latency_samples == 0) fail("no packet released without contention");
    $display("FIGURE port_gbps %0.2f", gbps);
    $display("FIGURE release_latency_cycles %0d", max_latency);
    $display("FIGURE cycles %0d", cycle_count);
    if (gbps < 140.8) fail($sformatf("port rate %0.2f Gb/s under 140.8", gbps));
  endtask

  task automatic run_fates();
    watchdog_cycles = 130000;
    bring_up();
    fates_setup();
    set_bench_seed(32'hFA7E_0001);
    fates_traffic(150, 0);
    burst_traffic(30);
    finish_checks();
    jitter_phases();
  endtask

  task automatic run_backpressure();
    logic [31:0] value;
    watchdog_cycles = 60000;
    bring_up();
    fates_setup();
    for (int p = 0; p < 4; p++) begin
      issue_bound[p] = 0;
      rx_bubble_percent[p] = 20;
      tx_mode[p] = 1;
      tx_ready_percent[p] = 60;
    end
    set_bench_seed(32'hFA7E_0001);
    fates_traffic(150, 9);
    burst_traffic(30);
    clocks(300);
    progress("holding bready and rready low");
    @(negedge clk);
    hold_bready = 1;
    hold_rready = 1;
    fork
      read_ok(slice_address(1, RX_PACKETS), value);
      begin
        clocks(60);
        @(negedge clk);
        hold_rready = 0;
      end
    join
    fork
      write_ok(16'h0004, 32'h5A5A_0001);
      begin
        clocks(60);
        @(negedge clk);
        hold_bready = 0;
      end
    join
    expect_read(16'h0004, 32'h5A5A_0001, "SCRATCH");
    drain();
    for (int p = 0; p < 4; p++) begin
      rx_bubble_percent[p] = 0;
      tx_mode[p] = 0;
    end
    duplicate_exhaustion(0, 20, 400);
    finish_checks();
  endtask

  task automatic run_zero_profile();
    watchdog_cycles = 40000;
    bring_up();
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 12; n++) void'(send(p, random_range(0, 255), 64));
      for (int n = 0; n < 3; n++) void'(send(p, random_range(0, 255), 1518));
      for (int n = 0; n < 8; n++) void'(send(p, random_range(0, 255), 64, 60));
      for (int n = 0; n < 3; n++) void'(send(p, random_range(0, 255), 1518, 150));
      for (int n = 0; n < 6; n++) begin
        int flow;
        flow = random_range(0, 255);
        void'(send(p, flow, (n % 2) ? 1518 : 64, random_range(0, 30)));
      end
    end
    finish_checks();
    for (int p = 0; p < 4; p++)
      expect_read(scheduler_address(p, LATE_DESCRIPTORS), 0, $sformatf("scheduler port %0d LATE_DESCRIPTORS", p));
  endtask

  task automatic run_far();
    nie_packet first;
    nie_packet late;
    nie_packet lone;
    logic [31:0] far_count;
    watchdog_cycles = 40000;
    bring_up();
    write_profile(0, 1, make_profile(.delay(300), .jitter(300)));
    write_profile(1, 2, make_profile(.delay(400)));
    write_profile(2, 3, make_profile(.delay(300)));
    write_profile(3, 5, make_profile(.delay(400)));
    write_profile(3, 6, make_profile(.delay(500)));
    write_profile(3, 7, make_profile(.delay(20)));

    for (int n = 0; n < 150; n++) void'(send(0, 1, 64));
    for (int n = 0; n < 120; n++) void'(send(1, 2, 65));
    for (int n = 0; n < 400; n++) void'(send(2, (n % 2) ? 4 : 3, 64));
    first = send(3, 5, 64);
    while (!first.decided) clocks(1);
    clocks(8);
    write_profile(3, 5, make_profile(.delay(10)));
    for (int n = 0; n < 300; n++) void'(send(3, 5, 64));
    wait_ingress();
    for (int p = 0; p < 3; p++)
      if (rx_stall_cycles[p] != 0) fail($sformatf("port %0d: ingress stalled %0d cycles", p, rx_stall_cycles[p]));

    while (edge_index - 4 < 4 * (first.arrival_slot + 600)) clocks(4);
    progress("sending a packet 700 slots past the releaser");
    late = send(3, 6, 64);
    while (edge_index - 4 < 4 * (first.arrival_slot + 700)) clocks(4);
    read_ok(scheduler_address(3, FAR_DESCRIPTORS), far_count);
    if (far_count == 0) fail("scheduler port 3: descriptor 700 slots past the releaser not counted as far");
    while (edge_index - 4 < 4 * (first.arrival_slot + 715)) clocks(4);
    lone = send(3, 7, 64);
    drain(20000);
    if (lone.egress_time - 4 * lone.slot_high() > LATENCY_LIMIT)
      fail($sformatf("lone packet after the burst: latency %0d", lone.egress_time - 4 * lone.slot_high()));
    $display("far packet slot %0d left at %0d, lone packet slot %0d latency %0d", late.slot_low(), late.egress_time,
             lone.slot_low(), lone.egress_time - 4 * lone.slot_low());
    for (int p = 0; p < 4; p++) begin
      read_ok(scheduler_address(p, FAR_DESCRIPTORS), far_count);
      progress($sformatf("scheduler port %0d: %0d far descriptors", p, far_count));
    end
    for (int p = 0; p < 4; p++) check_counters(p);
    // Count port 3's far descriptor once, however long it waits
    expect_far[3] = 1;
    check_idle_resources();
    if (model[0].saturated_packets == 0) fail("no offset reached the saturation");
    far_around_core_reset(1);
  endtask

  // Stop port p's releaser at a slot of twelve packets with its egress held
  task automatic stop_releaser(input int p, output longint slot);
    for (int i = 0; i < 12; i++) write_profile(p, 110 + i, make_profile(.delay(30 - i)));
    stalled[p].delete();
    stall_port(p, slot_now() + 4);
    while (!stalled[p][$].decided) clocks(1);
    slot = stalled_slot(p);
    wait_slot(slot + 20);
  endtask

  // Send a packet of the largest offset and compare FAR_DESCRIPTORS with what the releaser's slot makes of it
  task automatic send_far_candidate(input int p, input logic [31:0] count_before, output nie_packet pkt,
                                    output logic [31:0] expected);
    logic [31:0] value;
    longint distance;
    pkt = send(p, 81, 64);
    while (!pkt.decided) clocks(1);
    clocks(ISSUE_MAX_CYCLES + 16);
    read_ok(scheduler_address(p, RELEASE_SLOT), value);
    distance = (exact_slot(pkt) - value[15:0]) & 16'hFFFF;
    expected = count_before + (distance >= 512);
    read_ok(scheduler_address(p, FAR_DESCRIPTORS), value);
    progress($sformatf("port %0d: slot %0d lies %0d slots past the releaser, FAR_DESCRIPTORS %0d, expected %0d", p,
                       exact_slot(pkt), distance, value, expected));
    if (exact_slot(pkt) < 0) fail($sformatf("port %0d seq %0d: no exact slot for the far candidate", p, pkt.seq));
    if (value !== expected)
      fail($sformatf("scheduler port %0d FAR_DESCRIPTORS %0d, expected %0d", p, value, expected));
  endtask

  // A far descriptor held at a core reset in traffic, then the port's first descriptor after the reset at the
  // largest offset, then a far descriptor behind a stopped releaser. A slice places a descriptor at most 500
  // slots past its issue slot, so the first one after the reset cannot lie 512 slots past a releaser that
  // keeps to the timebase, and only a releaser stopped by earlier descriptors of the port leaves one far.
  task automatic far_around_core_reset(int p);
    nie_axi_request planned;
    nie_packet far_packet;
    nie_packet first_packet;
    logic [15:0] first_address;
    logic [31:0] count_before;
    logic [31:0] expected;
    logic [31:0] value;
    longint stall;

    progress($sformatf("port %0d: far descriptor held at a core reset in traffic", p));
    write_profile(p, 81, make_profile(.delay(500)));
    read_ok(scheduler_address(p, FAR_DESCRIPTORS), count_before);
    stop_releaser(p, stall);
    send_far_candidate(p, count_before, far_packet, expected);
    if (expected != count_before + 1) fail($sformatf("port %0d: held descriptor not far of the stopped releaser", p));
    for (int q = 0; q < 4; q++)
      if (q != p)
        for (int n = 0; n < 40; n++) void'(send(q, 7, 64 + 16 * (n % 5), n % 3));
    clocks(120);
    first_address = slice_address(p, STATUS);
    planned = new(first_address, 0);
    pulse_core_reset(12, planned);
    tx_mode[p] = 0;
    while (!planned.done) clocks(1);
    check_first_access(planned, 1, 1, $sformatf("slice %0d STATUS read", p));
    wait_ready();
    for (int q = 0; q < 4; q++) write_ok(slice_address(q, CTRL), 1);
    for (int q = 0; q < 4; q++) begin
      expect_read(scheduler_address(q, FAR_DESCRIPTORS), 0, $sformatf("scheduler port %0d FAR_DESCRIPTORS after the core reset", q));
      expect_far[q] = 0;
    end

    // First descriptor of the port after the reset
    progress($sformatf("port %0d: first descriptor after the core reset at an offset of 500 slots", p));
    write_profile(p, 81, make_profile(.delay(500)));
    send_far_candidate(p, 0, first_packet, expected);
    expect_far[p] = expected;

    // Far again behind a stopped releaser, counted once
    progress($sformatf("port %0d: far descriptor after the core reset behind a stopped releaser", p));
    stop_releaser(p, stall);
    send_far_candidate(p, expect_far[p], far_packet, expected);
    if (expected != expect_far[p] + 1) fail($sformatf("port %0d: descriptor not far of the stopped releaser", p));
    expect_far[p] = expected;
    tx_mode[p] = 0;
    drain(20000);
    if (first_packet.copies_seen == 0 || far_packet.copies_seen == 0)
      fail($sformatf("port %0d: packets after the core reset did not leave", p));
    for (int q = 0; q < 4; q++) check_counters(q);
    check_idle_resources();
  endtask

  // Keep every port busy in the background
  task automatic core_traffic(int packets);
    for (int p = 0; p < 4; p++) begin
      write_profile(p, 30, make_profile(.delay(10), .jitter(5), .duplicate_prob(5000), .loss_good(3000)));
      for (int n = 0; n < packets; n++) begin
        int length;
        length = random_range(16, 200);
        void'(send(p, 30, length, random_range(0, 6)));
      end
    end
  endtask

  // Check the first access after a reset, counting from edge 0, the first clock edge after the release. The
  // slave raises its ready at the first cfg_clk edge after edge 4 of a core reset, or at c5 of a
  // configuration reset (c0 being the first cfg_clk edge from edge 0 on), and the handshake follows at the
  // next cfg_clk edge. After a core reset a slice answers once its SRAMs are cleared, from edge 260 on.
  task automatic check_first_access(nie_axi_request req, bit core, bit cleared, string what);
    longint edge0;
    longint expected;
    string reset_name;
    if (core) reset_name = "core";
    else reset_name = "configuration";
    edge0 = reset_release_cycle + 1;
    expected = core ? edge0 + 5 : edge0;
    if (!is_cfg_edge(expected)) expected++;
    if (!core) expected += 10;
    progress($sformatf("%s after the %s reset: issued at edge %0d, ready at edge %0d, taken at edge %0d, response %0d at edge %0d",
                       what, reset_name, req.issued_cycle - edge0, req.ready_cycle - edge0,
                       req.taken_cycle - edge0, req.response, req.response_cycle - edge0));
    if (req.immediate && req.issued_cycle != edge0)
      fail($sformatf("%s issued at edge %0d after the reset, not in the first cycle", what, req.issued_cycle - edge0));
    if (req.ready_cycle != expected || req.taken_cycle != expected + 2)
      fail($sformatf("%s after the %s reset: ready at edge %0d and taken at edge %0d, expected %0d and %0d", what,
                     reset_name, req.ready_cycle - edge0, req.taken_cycle - edge0,
                     expected - edge0, expected + 2 - edge0));
    if (req.response != OKAY)
      fail($sformatf("%s after the %s reset: response %0d", what, reset_name, req.response));
    if (cleared && req.response_cycle < edge0 + 4 + 256)
      fail($sformatf("%s answered at edge %0d after the core reset, before the slice's SRAM clear ends at edge 260", what,
                     req.response_cycle - edge0));
  endtask

  // Pulse the core reset with an access planned for the first cycle after it
  task automatic pulse_core_reset(int cycles, nie_axi_request access);
    first_access = access;
    @(negedge clk);
    rst_n = 0;
    clocks(cycles);
    @(negedge clk);
    rst_n = 1;
    reset_released();
    first_access = null;
  endtask

  task automatic run_core_reset();
    int cut_count;
    logic [31:0] value;
    int resp;
    nie_axi_request planned;
    logic [15:0] first_address;
    watchdog_cycles = 60000;
    bring_up();
    set_bench_seed(32'hC0E5_0001);
    for (int target = 0; target < 10; target++) begin
      logic [15:0] addr;
      int partition;
      partition = target / 2;
      addr = (partition < 4) ? slice_address(partition, REORDER_DELAY) : scheduler_address(0, SCHEDULER_FREE);
      $display("core reset %0d: %s in flight to %s", target, (target % 2) ? "write" : "read",
               (partition < 4) ? $sformatf("slice %0d", partition) : "the scheduler");
      core_traffic(30);
      clocks(150);
      reset_hold_cycles = 12;
      reset_on_handshake = 1;

      // The first access after the reset goes to a slice, or for the first two cuts is a read of TIMEBASE_LO
      // queued while the core domain is still in reset
      first_address = slice_address(target % 4, ((target / 4) % 2 == 0) ? STATUS : CTRL);
      planned = new(first_address, 1, (target / 4) % 2 == 1);
      first_access = (target < 2) ? null : planned;
      if (target % 2 == 0) axi_read(addr, value, resp);
      else axi_write(addr, 32'h55, resp);
      if (resp != SLVERR)
        fail($sformatf("%s %h in flight at core reset: response %0d, not SLVERR", (target % 2) ? "write" : "read",
                       addr, resp));
      if (target < 2) begin
        nie_axi_request req;
        if (rst_n !== 1'b0) fail("core reset released before the SLVERR response of the access it cut");
        req = new(16'h0008, 0);
        read_requests.push_back(req);
        while (!req.done) clocks(1);
        check_first_access(req, 1, 0, "TIMEBASE_LO read queued in reset");
        if (req.data > edge_index - 4)
          fail($sformatf("TIMEBASE_LO read after core reset: data %0d beyond the timebase", req.data));
        axi_request_plain(planned);
      end else begin
        while (!planned.done) clocks(1);
        if (planned.write) check_first_access(planned, 1, 1, $sformatf("slice %0d CTRL write", target % 4));
        else check_first_access(planned, 1, 1, $sformatf("slice %0d STATUS read", target % 4));
      end
      first_access = null;
      value = planned.data;
      resp = planned.response;

      // The first access to a slice waits for its SRAM clear
      if (!planned.write) begin
        if (resp != OKAY || value[0] !== 1'b1)
          fail($sformatf("slice %0d STATUS after core reset: response %0d data %h", target % 4, resp, value));
      end else begin
        if (resp != OKAY) fail($sformatf("slice %0d CTRL write after core reset: response %0d", target % 4, resp));
      end
      if (edge_index < 256)
        fail($sformatf("slice %0d answered %0d cycles after the core reset, before its 256-cycle SRAM clear",
                       target % 4, edge_index));
      axi_read(slice_address(partition % 4, SEED0), value, resp);
      if (resp != OKAY || value !== SEED0_RESET)
        fail($sformatf("first read after core reset: response %0d data %h", resp, value));
      for (int p = 0; p < 4; p++) write_ok(slice_address(p, CTRL), 1);
    end
    // Single-edge core resets in scan mode while an access is in flight
    progress("single-edge core resets in scan mode with an access in flight");
    cut_count = 0;
    @(negedge clk);
    test_mode = 1;
    clocks(4);
    for (int delay = 0; delay < 10; delay++)
      for (int kind = 0; kind < 2; kind++) begin
        longint response_cycle;
        logic [15:0] addr;
        addr = slice_address(delay % 4, REORDER_DELAY);
        reset_delay_cycles = delay;
        reset_sample_cycle = -1;
        response_cycle = -1;
        @(negedge clk);
        hold_rready = 1;
        hold_bready = 1;
        reset_on_handshake = 3;
        fork
          if (kind == 0) axi_read(addr, value, resp);
          else axi_write(addr, 32'h33, resp);
          begin
            while (!((kind == 0) ? s_axil_rvalid : s_axil_bvalid)) @(negedge clk);
            response_cycle = cycle_count;
            clocks(30);
            @(negedge clk);
            hold_rready = 0;
            hold_bready = 0;
          end
        join
        // A response already presented when the reset took effect stands; any other is SLVERR
        if (reset_sample_cycle < 0) fail("scan-mode core reset not applied");
        else if (response_cycle > reset_sample_cycle + 3 && (resp != SLVERR || (kind == 0 && value !== 0)))
          fail($sformatf("%s %h, core reset %0d cycles after its handshake: response %0d data %h, not SLVERR and 0",
                         (kind == 0) ? "read" : "write", addr, delay, resp, value));
        else if (resp != SLVERR && resp != OKAY)
          fail($sformatf("%s %h under a scan-mode core reset: response %0d", (kind == 0) ? "read" : "write", addr, resp));
        if (resp == SLVERR) cut_count++;
        clocks(8);
      end
    $display("scan-mode core resets: %0d of 20 accesses cut with SLVERR", cut_count);
    if (cut_count < 10) fail($sformatf("only %0d of 20 accesses in flight at a scan-mode core reset were cut", cut_count));
    @(negedge clk);
    test_mode = 0;
    clocks(4);
    for (int p = 0; p < 4; p++) begin
      write_ok(slice_address(p, REORDER_DELAY), 0);
      write_ok(slice_address(p, CTRL), 1);
    end

    // Reset with every descriptor entry taken, then take all 512 again
    progress("core reset with every descriptor of every port taken");
    exhaust_descriptors("before the core reset");
    first_address = slice_address(0, STATUS);
    planned = new(first_address, 0);
    pulse_core_reset(12, planned);
    while (!planned.done) clocks(1);
    check_first_access(planned, 1, 1, "slice 0 STATUS read");
    if (planned.data[0] !== 1'b1) fail($sformatf("slice 0 STATUS after core reset: data %h", planned.data));
    wait_ready();
    for (int p = 0; p < 4; p++) write_ok(slice_address(p, CTRL), 1);
    exhaust_descriptors("after the core reset");
    for (int p = 0; p < 4; p++) tx_mode[p] = 0;
    drain();

    core_traffic(40);
    finish_checks();
  endtask

  task automatic run_cfg_reset();
    logic [31:0] value;
    logic [127:0] old_bits;
    logic [127:0] new_bits;
    logic [127:0] read_bits;
    int kept_old;
    int took_new;
    int resp;
    nie_axi_request planned;
    logic [15:0] first_address;
    watchdog_cycles = 60000;
    kept_old = 0;
    took_new = 0;
    bring_up();
    fates_setup();
    set_bench_seed(32'hCF60_0001);
    for (int p = 0; p < 4; p++) write_ok(slice_address(p, REORDER_DELAY), 12);
    fates_traffic(100, 4);

    for (int target = 0; target < 10; target++) begin
      int partition;
      partition = target / 2;
      write_ok(16'h0004, 32'hCAFE_0000 + target);
      if (partition < 4) write_ok(slice_address(partition, PROFILE_INDEX), 8'h11 + partition);
      // Release in either cfg_clk phase
      reset_hold_cycles = CFG_RESET_CYCLES + target % 2;
      reset_on_handshake = 2;
      first_address = (partition < 4) ? slice_address(partition, REORDER_DELAY) : scheduler_address(1, LATE_DESCRIPTORS);
      planned = new(first_address, 0);
      first_access = planned;
      if (target % 2 == 0) begin
        if (partition < 4) axi_read(slice_address(partition, PROFILE_INDEX), value, resp);
        else axi_read(scheduler_address(0, SCHEDULER_FREE), value, resp);
      end else begin
        if (partition < 4) axi_write(slice_address(partition, PROFILE_INDEX), 8'h22 + partition, resp);
        else axi_write(scheduler_address(0, LATE_DESCRIPTORS), 32'h1, resp);
      end
      if (resp != ABORTED) fail($sformatf("access in flight at cfg reset completed with response %0d", resp));
      while (!planned.done) clocks(1);
      first_access = null;
      if (partition < 4) check_first_access(planned, 0, 0, $sformatf("slice %0d REORDER_DELAY read", partition));
      else check_first_access(planned, 0, 0, "scheduler LATE_DESCRIPTORS read");
      value = planned.data;
      resp = planned.response;
      if (partition < 4) begin
        if (resp != OKAY || value[8:0] !== 9'd12)
          fail($sformatf("first read after cfg reset: response %0d data %h, expected 12", resp, value));
        read_ok(slice_address(partition, PROFILE_INDEX), value);
        if (value[7:0] !== 8'h11 + partition && !(target % 2 == 1 && value[7:0] === 8'h22 + partition))
          fail($sformatf("slice %0d PROFILE_INDEX %h after cfg reset", partition, value));
        index_shadow[partition] = value[7:0];
      end else begin
        if (resp != OKAY || value !== 0)
          fail($sformatf("first read after cfg reset: response %0d data %h, expected 0", resp, value));
      end
      expect_read(16'h0004, 0, "SCRATCH after cfg reset");
    end

    for (int k = 0; k < 16; k++) begin
      int p;
      int flow;
      p = k % 4;
      flow = 100 + k;
      old_bits = {32'h0A0B_0C00 + k, 32'h1111_2222, 32'h3333_4444, 32'h5555_6666};
      new_bits = {32'hF0E0_D000 + k, 32'h9999_8888, 32'h7777_6666, 32'h5555_4444 + k};
      write_profile(p, flow, old_bits);
      write_ok(slice_address(p, PROFILE_INDEX), flow);
      for (int w = 0; w < 4; w++) write_ok(slice_address(p, PROFILE_DATA0 + 4 * w), new_bits[32*w +: 32]);
      fork
        begin
          clocks(6);
          axi_write(slice_address(p, PROFILE_CMD), 1, resp);
        end
        begin
          clocks(k);
          #(0.1 + 0.05 * (k % 4));
          cfg_rst_n = 0;
          clocks(CFG_RESET_CYCLES);
          @(negedge clk);
          cfg_rst_n = 1;
        end
      join
      while (cfg_rst_n !== 1'b1) clocks(1);
      clocks(2);
      read_profile(p, flow, read_bits);
      if (resp == OKAY && read_bits !== new_bits)
        fail($sformatf("slice %0d flow %0d: profile write completed before cfg reset but reads %h", p, flow, read_bits));
      if (read_bits === old_bits) kept_old++;
      else if (read_bits === new_bits) took_new++;
      else fail($sformatf("slice %0d flow %0d profile %h after cfg reset: neither old nor new", p, flow, read_bits));
      profile_current[p][flow] = read_bits;
      profile_pending[p][flow] = 0;
    end
    $display("profile writes cut by cfg_rst_n: %0d kept the old entry, %0d took the new one", kept_old, took_new);
    finish_checks();
  endtask

  task automatic run_config();
    logic [31:0] value;
    int unsigned last_read[4] = '{default: 0};
    nie_packet long_packet;
    logic [127:0] bits;
    int resp;
    longint timebase_at_request;
    logic [15:0] unlisted[8] = '{16'h0010, 16'h0FFC, 16'h1018, 16'h1038, 16'h2064, 16'h4FFC, 16'h5040, 16'h5FFC};
    logic [15:0] unmapped[3] = '{16'h6000, 16'h8000, 16'hFFFC};
    watchdog_cycles = 60000;
    rst_n = 0;
    cfg_rst_n = 0;
    clocks(10);
    @(negedge clk);
    rst_n = 1;
    cfg_rst_n = 1;
    clocks(2);
    wait_ready();

    // Reset values
    progress("reading reset values");
    @(negedge clk);
    for (int p = 0; p < 4; p++)
      if (rx_tready[p] !== 1'b0) fail($sformatf("rx%0d_tready high with CTRL.ENABLE at its reset value", p));
    expect_read(16'h0000, 32'h4E49_4501, "ENGINE_ID");
    expect_read(16'h0004, 0, "SCRATCH");
    expect_read(16'h000C, 0, "TIMEBASE_HI");
    for (int p = 0; p < 4; p++) begin
      expect_read(slice_address(p, CTRL), 0, "CTRL");
      expect_read(slice_address(p, STATUS), 1, "STATUS", 32'h1);
      expect_read(slice_address(p, SEED0), SEED0_RESET, "SEED0");
      expect_read(slice_address(p, SEED0 + 4), SEED1_RESET, "SEED1");
      expect_read(slice_address(p, SEED0 + 8), SEED2_RESET, "SEED2");
      expect_read(slice_address(p, REORDER_DELAY), 0, "REORDER_DELAY");
      expect_read(slice_address(p, PROFILE_INDEX), 0, "PROFILE_INDEX");
      for (int k = 0; k < 4; k++) expect_read(slice_address(p, PROFILE_DATA0 + 4 * k), 0, "PROFILE_DATA");
      expect_read(slice_address(p, PROFILE_CMD), 0, "PROFILE_CMD");
      for (int offset = RX_PACKETS; offset <= OVERSIZE_PACKETS; offset += 4)
        expect_read(slice_address(p, offset), 0, $sformatf("slice counter %h", offset));
      expect_read(slice_address(p, FREE_CELLS), CELLS, "FREE_CELLS");
      expect_read(slice_address(p, FREE_DESCRIPTORS), DESCRIPTORS, "FREE_DESCRIPTORS");
      expect_read(scheduler_address(p, LATE_DESCRIPTORS), 0, "LATE_DESCRIPTORS");
      expect_read(scheduler_address(p, FAR_DESCRIPTORS), 0, "FAR_DESCRIPTORS");
      expect_read(scheduler_address(p, SCHEDULER_FREE), DESCRIPTORS, "scheduler FREE_DESCRIPTORS");
    end

    // Timebase against the bench's count
    timebase_at_request = edge_index - 4;
    read_ok(16'h0008, value);
    if (value < timebase_at_request || value > edge_index - 4)
      fail($sformatf("TIMEBASE_LO %0d outside %0d..%0d", value, timebase_at_request, edge_index - 4));
    expect_read(16'h000C, 0, "TIMEBASE_HI");
    read_ok(scheduler_address(0, RELEASE_SLOT), value);
    if (value[15:0] > 16'((edge_index - 4) / 4 + 2))
      fail($sformatf("RELEASE_SLOT %0d ahead of the timebase", value[15:0]));

    // Access types
    write_ok(16'h0004, 32'hA5C3_3C5A);
    expect_read(16'h0004, 32'hA5C3_3C5A, "SCRATCH");
    write_ok(16'h0000, 32'hFFFF_FFFF);
    expect_read(16'h0000, 32'h4E49_4501, "ENGINE_ID after write");
    write_ok(16'h000C, 32'hFFFF_FFFF);
    expect_read(16'h000C, 0, "TIMEBASE_HI after write");
    for (int p = 0; p < 4; p++) begin
      write_ok(slice_address(p, REORDER_DELAY), 32'hFFFF_FFFF);
      expect_read(slice_address(p, REORDER_DELAY), 32'h1FF, "REORDER_DELAY", 32'h1FF);
      write_ok(slice_address(p, REORDER_DELAY), 32'h0000_0155);
      expect_read(slice_address(p, REORDER_DELAY), 32'h155, "REORDER_DELAY", 32'h1FF);
      write_ok(slice_address(p, REORDER_DELAY), 0);
      write_ok(slice_address(p, PROFILE_INDEX), 32'h0000_01A7);
      expect_read(slice_address(p, PROFILE_INDEX), 32'hA7, "PROFILE_INDEX", 32'hFF);
      for (int k = 0; k < 4; k++) begin
        write_ok(slice_address(p, PROFILE_DATA0 + 4 * k), 32'h1234_0000 + 16'h1111 * k + p);
        expect_read(slice_address(p, PROFILE_DATA0 + 4 * k), 32'h1234_0000 + 16'h1111 * k + p, "PROFILE_DATA");
      end
      write_ok(slice_address(p, PROFILE_CMD), 3);
      expect_read(slice_address(p, PROFILE_CMD), 0, "PROFILE_CMD");
      write_seed(p, 0, 0);
      expect_read(slice_address(p, SEED0), 1, "SEED0 after writing 0");
      write_seed(p, 1, 32'hDEAD_BEEF);
      expect_read(slice_address(p, SEED0 + 4), 32'hDEAD_BEEF, "SEED1");
      write_seed(p, 0, 32'h1357_2468 + p);
      write_seed(p, 1, 32'h2468_1357 + p);
      write_ok(slice_address(p, STATUS), 0);
      expect_read(slice_address(p, STATUS), 1, "STATUS after write", 32'h1);
      write_ok(slice_address(p, FREE_CELLS), 0);
      expect_read(slice_address(p, FREE_CELLS), CELLS, "FREE_CELLS after write");
      write_ok(slice_address(p, RX_PACKETS), 32'h77);
      expect_read(slice_address(p, RX_PACKETS), 0, "RX_PACKETS after write");
      write_ok(scheduler_address(p, SCHEDULER_FREE), 0);
      expect_read(scheduler_address(p, SCHEDULER_FREE), DESCRIPTORS, "scheduler FREE_DESCRIPTORS after write");
      write_ok(slice_address(p, CTRL), 32'h0000_0001);
      expect_read(slice_address(p, CTRL), 1, "CTRL", 32'h1);
    end

    // Offsets that are not listed, and unmapped addresses
    foreach (unlisted[i]) begin
      write_ok(unlisted[i], 32'hFFFF_FFFF);
      expect_read(unlisted[i], 0, "unlisted offset");
    end
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'h1, resp);
      if (resp != DECERR) fail($sformatf("write %h: response %0d, not DECERR", unmapped[i], resp));
      axi_read(unmapped[i], value, resp);
      if (resp != DECERR) fail($sformatf("read %h: response %0d, not DECERR", unmapped[i], resp));
    end

    // Profile write A, write B, read B
    write_profile(2, 77, {32'hAAAA_5555, 32'h0F0F_F0F0, 32'hFFFF_0000, 32'h1234_5678});
    write_profile(2, 77, {32'h1111_0000, 32'h0000_1111, 32'h8000_0001, 32'h0000_0000});
    read_profile(2, 77, bits);
    if (bits !== {32'h1111_0000, 32'h0000_1111, 32'h8000_0001, 32'h0000_0000})
      fail($sformatf("profile read after write A, write B: %h", bits));
    write_profile(2, 77, '0);

    // Write and read together
    write_ok(16'h0004, 32'h0000_0001);
    fork
      write_ok(16'h0004, 32'h0BAD_F00D);
      expect_read(16'h0004, 32'h0BAD_F00D, "SCRATCH read with a write in the same cycle");
    join

    // Write address and data apart, and a read while a write is half presented
    progress("presenting write address and data apart");
    split_write(16'h0004, 32'h1111_AAAA, 1, 3, 0);
    expect_read(16'h0004, 32'h1111_AAAA, "SCRATCH after a write with data first");
    split_write(16'h0004, 32'h2222_BBBB, 0, 3, 0);
    expect_read(16'h0004, 32'h2222_BBBB, "SCRATCH after a write with address first");
    split_write(16'h0004, 32'h3333_CCCC, 1, 2, 1);
    split_write(16'h0004, 32'h4444_DDDD, 0, 2, 1);
    expect_read(16'h0004, 32'h4444_DDDD, "SCRATCH after a read behind a half presented write");
    split_write(slice_address(1, REORDER_DELAY), 32'h0000_0077, 1, 4, 1, 32'h1FF);
    split_write(slice_address(2, REORDER_DELAY), 32'h0000_0066, 0, 4, 1, 32'h1FF);
    expect_read(slice_address(1, REORDER_DELAY), 32'h77, "REORDER_DELAY after a write with data first", 32'h1FF);
    write_ok(slice_address(1, REORDER_DELAY), 0);
    write_ok(slice_address(2, REORDER_DELAY), 0);

    // Profile, seed and reorder delay writes under traffic
    progress("writing profiles, seeds and reorder delays under traffic");
    for (int p = 0; p < 4; p++) begin
      write_profile(p, 40, make_profile(.delay(30)));
      write_profile(p, 41, make_profile(.delay(12)));
      write_profile(p, 42, make_profile(.delay(5), .reorder_prob(65535)));
    end
    for (int p = 0; p < 4; p++) write_ok(slice_address(p, REORDER_DELAY), 20);
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 220; n++) void'(send(p, 40 + n % 3, 64, 8));
    clocks(300);
    for (int round = 0; round < 3; round++)
      for (int p = 0; p < 4; p++)
        write_profile(p, 40, (round % 2 == 0) ? make_profile(.delay(80), .duplicate_prob(65535)) : make_profile(.delay(30)));
    for (int p = 0; p < 4; p++) write_ok(slice_address(p, REORDER_DELAY), 60);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 3; i++) write_seed(p, i, 32'h0F1E_2D3C + 16 * p + i);

    // Counter reads while packets arrive
    for (int n = 0; n < 16; n++) begin
      longint requested;
      int unsigned low;
      requested = cycle_count;
      read_ok(slice_address(n % 4, RX_PACKETS), value);
      low = rx_count_history[n % 4][(requested - 24) % 64];
      if (value < low || value > rx_count[n % 4])
        fail($sformatf("slice %0d RX_PACKETS %0d outside %0d..%0d during traffic", n % 4, value, low, rx_count[n % 4]));
      if (value < last_read[n % 4])
        fail($sformatf("slice %0d RX_PACKETS went back from %0d to %0d", n % 4, last_read[n % 4], value));
      last_read[n % 4] = value;
    end
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 3; i++)
        if (seed_window_count[p][i] != 0) progress($sformatf("%0d packets ended while SEED%0d of slice %0d was written",
                                                             seed_window_count[p][i], i, p));
    wait_ingress();

    // Port disabled in the middle of a packet
    progress("clearing CTRL.ENABLE of port 0 during a packet");
    long_packet = send(0, 43, 1500);
    for (int n = 0; n < 4; n++) void'(send(0, 43, 64));
    while (!long_packet.started) clocks(1);
    write_ok(slice_address(0, CTRL), 0);
    for (int n = 0; n < 400 && !long_packet.decided; n++) clocks(1);
    if (!long_packet.decided) fail("port 0: packet in progress not finished after CTRL.ENABLE was cleared");
    clocks(200);
    if (port_packets[0][long_packet.seq + 1].started) fail("port 0 took a new packet while disabled");
    @(negedge clk);
    if (rx_tready[0] !== 1'b0) fail("rx0_tready high while the port is disabled and idle");
    write_ok(slice_address(0, CTRL), 1);
    seed_write_backlog(0);
    finish_checks();
  endtask

  task automatic run_limits();
    int empty_lengths[8] = '{16, 32, 48, 64, 80, 112, 128, 1504};
    watchdog_cycles = 60000;
    bring_up();
    write_profile(3, 53, make_profile(.delay(3), .good_to_bad(12000), .bad_to_good(20000), .loss_good(3000),
                                      .loss_bad(45000)));
    for (int p = 0; p < 4; p++) issue_bound[p] = 0;

    void'(send(0, 50, 2049 * 16));
    for (int n = 0; n < 10; n++) void'(send(0, 50, 64));
    for (int n = 0; n < 3; n++) void'(send(0, 51, 200));

    void'(send(1, 51, 0, 4));
    void'(send(1, 51, 1, 4));
    void'(send(1, 52, 3, 4));
    void'(send(1, 51, 64, 4));
    void'(send(1, 52, 16383, 4));
    void'(send(1, 52, 16384, 4));
    void'(send(1, 52, 0, 4));
    for (int n = 0; n < 4; n++) void'(send(1, 51, 65));

    for (int n = 0; n < 40; n++) void'(send(2, 54 + n % 2, 1500));

    // Lose packets back to back, so that a discard waits while a long one frees its cells
    write_profile(2, 58, make_profile(.delay(3), .loss_good(65535)));
    for (int n = 0; n < 6; n++) begin
      void'(send(2, 58, 1500));
      for (int k = 0; k < 3; k++) void'(send(2, 58, 64 + 64 * k));
    end

    for (int n = 0; n < 80; n++) void'(send(3, 53, (n % 2) ? 16 + random_range(1, 16) : random_range(4, 16)));
    for (int n = 0; n < 10; n++) void'(send(3, 53, 16));

    // Last beat with tkeep all low after other beats
    for (int p = 0; p < 4; p++)
      foreach (empty_lengths[i]) begin
        nie_packet pkt;
        pkt = send(p, 56 + i % 2, empty_lengths[i], 4);
        pkt.empty_last = 1;
      end
    finish_checks();
  endtask

  task automatic run_slot_lists();
    nie_packet first;
    watchdog_cycles = 60000;
    bring_up();
    write_profile(0, 60, make_profile(.delay(500)));
    for (int f = 61; f < 64; f++) write_profile(0, f, make_profile(.delay(150)));
    for (int k = 0; k < 10; k++) write_profile(2, 120 + k, make_profile(.delay(30 - k)));
    first = send(0, 60, 64);
    for (int n = 1; n < 400; n++) void'(send(0, 60, 64));
    for (int n = 0; n < 57; n++) void'(send(0, 61 + n % 3, 64));
    for (int k = 0; k < 10; k++) void'(send(2, 120 + k, 64));
    // Fill port 3's buffer so that beats wait at its input
    write_profile(3, 64, make_profile(.delay(480)));
    issue_bound[3] = 0;
    for (int n = 0; n < 300; n++) void'(send(3, 64, 65));
    issue_bound[3] = 1;
    duplicate_exhaustion(1, 20, 400);
    drain(30000);
    if (rx_stall_cycles[3] == 0) fail("port 3: 65-byte packets at offset 480 never filled the buffer");
    $display("port 3: ingress held %0d cycles with the buffer full", rx_stall_cycles[3]);
    for (int p = 0; p < 4; p++) check_counters(p);
    check_idle_resources();
  endtask

  // Issue a packet of each flow that has just turned 2^15 slots old in the slot after the aging sweep reads it.
  // Every flow unused since the reset turns old at slot 32768, and the sweep reads one flow a slot at a phase
  // that the ports do not show. Port 1 sends flow -x and port 2 flow 1 - x (mod 256) in the slot whose issue
  // falls at 32768 + x + 1, which meets the sweep on one of the two ports at any phase. Each of these packets
  // turns its flow bad, and a later packet of the flow, whose draw would keep a good flow good, is lost only
  // if the loss state was kept.
  task automatic sweep_cancel_phase();
    localparam longint OLD_SLOT = 32768;
    localparam int LEAD = 3;
    int flows[2][$];
    logic [15:0] hit_draw[2][256];
    logic [31:0] state[2];
    logic [31:0] start_state[2];
    logic [31:0] final_state[2];
    logic [127:0] bits;
    nie_packet hits[$];
    int follow_ups;
    int dummies;

    // Predict each port's draws for one packet of every unused flow
    for (int q = 0; q < 2; q++) begin
      state[q] = model[q + 1].generator[0];
      start_state[q] = state[q];
      for (int x = 0; x < 256; x++) begin
        int f;
        f = (q == 0) ? (256 - x) % 256 : (257 - x) % 256;
        if ((f >= 10 && f <= 14) || f == 70) continue;
        flows[q].push_back(f);
        state[q] = xorshift(state[q]);
        hit_draw[q][f] = state[q][31:16];
      end
      final_state[q] = state[q];
    end

    // Give each flow a good-to-bad threshold just above its draw
    progress($sformatf("ports 1 and 2: %0d flows each with a threshold from their draws", flows[0].size()));
    for (int q = 0; q < 2; q++) begin
      bits = make_profile(.delay(0), .loss_bad(65535));
      for (int k = 0; k < 4; k++) if (k != 1) write_ok(slice_address(q + 1, PROFILE_DATA0 + 4 * k), bits[32*k +: 32]);
      foreach (flows[q][i]) begin
        int f;
        f = flows[q][i];
        bits = make_profile(.delay(0), .good_to_bad((hit_draw[q][f] == 16'hFFFF) ? 65535 : hit_draw[q][f] + 1),
                            .loss_bad(65535));
        write_ok(slice_address(q + 1, PROFILE_INDEX), f);
        write_ok(slice_address(q + 1, PROFILE_DATA0 + 4), bits[63:32]);
        write_ok(slice_address(q + 1, PROFILE_CMD), 1);
      end
    end
    if (slot_now() >= OLD_SLOT - LEAD - 4) fail($sformatf("sweep phase: profiles written only at slot %0d", slot_now()));
    for (int q = 0; q < 2; q++)
      if (model[q + 1].generator[0] !== start_state[q])
        fail($sformatf("sweep phase: port %0d drew after the prediction", q + 1));

    // One packet a slot on each port across the sweep's first pass over the old flows
    progress("ports 1 and 2: one packet of each old flow a slot as the sweep turns them");
    for (int x = 0; x < 256; x++) begin
      wait_slot(OLD_SLOT - LEAD + x);
      for (int q = 0; q < 2; q++) begin
        int f;
        f = (q == 0) ? (256 - x) % 256 : (257 - x) % 256;
        if ((f >= 10 && f <= 14) || f == 70) continue;
        hits.push_back(send(q + 1, f, 16));
      end
    end
    while (!hits[$].decided) clocks(1);
    clocks(64);
    for (int q = 0; q < 2; q++)
      if (model[q + 1].generator[0] !== final_state[q])
        fail($sformatf("sweep phase: port %0d generator %h, predicted %h", q + 1, model[q + 1].generator[0], final_state[q]));

    // A later packet of each flow, after packets of flow 70 that skip the draws that would turn it bad
    follow_ups = 0;
    dummies = 0;
    for (int q = 0; q < 2; q++) begin
      state[q] = model[q + 1].generator[0];
      foreach (flows[q][i]) begin
        int f;
        int skipped;
        f = flows[q][i];
        if (hit_draw[q][f] == 16'hFFFF) continue;
        skipped = 0;
        while (xorshift(state[q]) >> 16 <= hit_draw[q][f] && skipped < 1000) begin
          state[q] = xorshift(state[q]);
          void'(send(q + 1, 70, 16));
          skipped++;
        end
        if (skipped >= 1000) continue;
        state[q] = xorshift(state[q]);
        void'(send(q + 1, f, 16));
        follow_ups++;
        dummies += skipped;
      end
    end
    progress($sformatf("ports 1 and 2: %0d later packets of the old flows behind %0d of flow 70", follow_ups, dummies));
    while (rx_queue[1].size() != 0 || rx_queue[2].size() != 0 || rx_current[1] != null || rx_current[2] != null)
      clocks(16);
  endtask

  task automatic run_wrap();
    watchdog_cycles = 310000;
    bring_up();
    fates_setup();
    for (int p = 0; p < 4; p++) write_profile(p, 70, make_profile(.delay(0), .jitter(480)));
    set_bench_seed(32'hA11E_0001);
    fates_traffic(40, 0);
    drain();
    clocks(4 * 512 + 200);
    fates_traffic(40, 0);
    drain();
    for (int p = 0; p < 4; p++) check_counters(p);

    // Cross the wrap of the 16-bit descriptor slot. Port 0 drops every packet meanwhile, so that LOST_PACKETS
    // carries past 16 bits.
    progress("idle until the slot count nears 65536, port 0 dropping every packet");
    write_profile(0, 71, make_profile(.delay(0), .loss_good(65535)));
    fork
      while (edge_index - 4 < 4 * (65536 - 60)) begin
        while (rx_queue[0].size() < 128 && slot_now() + rx_queue[0].size() < 65536 - 100) void'(send(0, 71, 16));
        clocks(256);
      end
      sweep_cancel_phase();
    join
    fates_traffic(40, 0);

    // Order clamp of one flow, with the timebase past 2^15 slots
    progress("order clamp of a widely jittered flow past 2^15 slots");
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 300; n++) void'(send(p, 70, 64, 20));
    wait_ingress();
    progress($sformatf("port 0: %0d packets lost, topping up past 65536", model[0].lost_packets));
    while (model[0].lost_packets < 65536 + 64) begin
      if (rx_queue[0].size() < 128) void'(send(0, 71, 16));
      else clocks(64);
    end
    finish_checks();
  endtask

  // Runs on a releaser that lags, and on descriptors held behind a far one
  task automatic run_far_held();
    nie_packet due_packet[4];
    nie_packet later_packet[4];
    nie_packet list[$];
    nie_packet far_packet;
    nie_packet held[$];
    nie_packet same_slot[$];
    longint stall_slot[4];
    longint due_slot[4];
    longint later_slot[4];
    longint start;
    longint list_slot;
    longint send_slot;
    int held_fifo;
    int held_descriptors;
    int held_flows[6] = '{82, 82, 83, 82, 83, 82};
    logic [31:0] value;
    watchdog_cycles = 40000;
    bring_up();

    // Stop two releasers for about a wheel turn
    progress("stopping the releasers of ports 0 and 2 with their egress held");
    for (int i = 0; i < 12; i++)
      for (int p = 0; p < 4; p += 2) write_profile(p, 110 + i, make_profile(.delay(30 - i)));
    start = slot_now() + 20;
    while ((start + 30) % 512 != 400) start++;
    stall_port(0, start);
    stall_port(2, start + 78);
    wait_slot(start + 78 + 30 + 16);
    foreach (stall_slot[p]) stall_slot[p] = -1;
    for (int p = 0; p < 4; p += 2) stall_slot[p] = stalled_slot(p);
    progress($sformatf("port 0 stopped at slot %0d, port 2 at slot %0d", stall_slot[0], stall_slot[2]));
    compare_free_descriptors("releasers stopped");
    for (int p = 1; p < 4; p += 2) begin
      read_ok(scheduler_address(p, SCHEDULER_FREE), value);
      if (value != DESCRIPTORS) fail($sformatf("scheduler port %0d FREE_DESCRIPTORS %0d while idle", p, value));
    end
    for (int p = 0; p < 4; p += 2) begin
      read_ok(scheduler_address(p, SCHEDULER_FREE), value);
      if (value >= DESCRIPTORS) fail($sformatf("scheduler port %0d FREE_DESCRIPTORS %0d with its egress held", p, value));
    end

    // Place a due slot in a wheel group below the releaser's on port 0, and low in the releaser's own group on port 2
    due_slot[0] = stall_slot[0] - stall_slot[0] % 512 + 512 + 353;
    later_slot[0] = stall_slot[0] - stall_slot[0] % 512 + 512 + 374;
    due_slot[2] = stall_slot[2] - stall_slot[2] % 16 + 512 + 5;
    later_slot[2] = stall_slot[2] + 520;
    if (stall_slot[0] % 512 < 384 || stall_slot[2] % 16 < 6 || stall_slot[2] % 512 < 464)
      fail($sformatf("stall slots %0d and %0d do not lie where the wheel search is tested", stall_slot[0], stall_slot[2]));
    send_slot = slot_now() + 150;
    for (int p = 0; p < 4; p += 2) begin
      write_profile(p, 122, make_profile(.delay(due_slot[p] - send_slot)));
      write_profile(p, 123, make_profile(.delay(later_slot[p] - send_slot - 1)));
    end
    if (slot_now() >= send_slot) fail("profiles written too late for the planned slots");
    wait_slot(send_slot);
    for (int p = 0; p < 4; p += 2) due_packet[p] = send(p, 122, 64);
    wait_slot(send_slot + 1);
    for (int p = 0; p < 4; p += 2) later_packet[p] = send(p, 123, 64);
    while (!later_packet[0].decided || !later_packet[2].decided) clocks(1);
    for (int p = 0; p < 4; p += 2)
      if (exact_slot(due_packet[p]) != due_slot[p] || exact_slot(later_packet[p]) != later_slot[p])
        fail($sformatf("port %0d: packets placed in slots %0d and %0d, planned %0d and %0d", p,
                       exact_slot(due_packet[p]), exact_slot(later_packet[p]), due_slot[p], later_slot[p]));

    // Release egress once both slots are due
    wait_slot(stall_slot[0] + 490);
    progress($sformatf("port 0: egress released %0d slots after its releaser stopped", slot_now() - stall_slot[0]));
    tx_mode[0] = 0;
    wait_slot(stall_slot[2] + 506);
    progress($sformatf("port 2: egress released %0d slots after its releaser stopped", slot_now() - stall_slot[2]));
    tx_mode[2] = 0;
    drain(8000);
    for (int p = 0; p < 4; p += 2)
      if (due_packet[p].copies_seen == 0 || later_packet[p].copies_seen == 0 ||
          due_packet[p].egress_time >= later_packet[p].egress_time)
        fail($sformatf("port %0d: slot %0d left at %0d, slot %0d at %0d", p, due_slot[p], due_packet[p].egress_time,
                       later_slot[p], later_packet[p].egress_time));
    expect_far[0] = 0;
    expect_far[2] = 1;

    // Hold descriptors behind a far one while the releaser works through a long list
    progress("ports 1 and 3: a far descriptor with descriptors held behind it");
    for (int p = 1; p < 4; p += 2) begin
      write_profile(p, 80, make_profile(.delay(400)));
      write_profile(p, 81, make_profile(.delay(500)));
    end
    write_profile(3, 82, make_profile(.delay(20), .duplicate_prob(65535)));
    write_profile(3, 83, make_profile(.delay(20)));
    write_profile(3, 84, make_profile(.delay(360)));
    for (int k = 0; k < 7; k++) write_profile(1, 85 + k, make_profile(.delay(143 - k)));
    start = slot_now() + 4;
    wait_slot(start);
    list.push_back(send(3, 80, 64));
    list.push_back(send(1, 80, 64));
    while (!list[0].decided || !list[1].decided) clocks(1);
    list_slot = exact_slot(list[0]);
    for (int p = 1; p < 4; p += 2) write_profile(p, 80, make_profile(.delay(10)));
    for (int n = 0; n < 160; n++)
      for (int p = 1; p < 4; p += 2) list.push_back(send(p, 80, 64));
    for (int n = 0; n < 40; n++) void'(send(3, 84, 64));
    wait_ingress();
    foreach (list[i])
      if (exact_slot(list[i]) != list_slot) fail($sformatf("port %0d seq %0d not in the list of slot %0d", list[i].port,
                                                           list[i].seq, list_slot));
    wait_slot(list_slot + 20);
    far_packet = send(3, 81, 64);
    void'(send(1, 81, 64));
    issue_bound[3] = 0;
    foreach (held_flows[i]) begin
      nie_packet pkt;
      pkt = send(3, held_flows[i], 64);
      pkt.late_allowed = 1;
      held.push_back(pkt);
    end
    issue_bound[3] = 1;

    // Give port 1's held descriptors one slot, which the releaser reaches while they are enqueued. A later
    // packet of each flow catches one that waits a wheel turn.
    for (int k = 0; k < 7; k++) begin
      nie_packet pkt;
      pkt = send(1, 85 + k, 64);
      pkt.late_allowed = 1;
      same_slot.push_back(pkt);
    end
    while (!held[$].decided || !same_slot[$].decided) clocks(1);
    foreach (same_slot[i])
      if (exact_slot(same_slot[i]) != list_slot + 164)
        fail($sformatf("port 1 seq %0d in slot %0d, planned %0d", same_slot[i].seq, exact_slot(same_slot[i]),
                       list_slot + 164));
    wait_slot(list_slot + 200);
    for (int k = 0; k < 7; k++) void'(send(1, 85 + k, 64));

    // Count the descriptors held in the input FIFO, 7 behind the far one with both copies of a duplicate or neither
    held_fifo = 7;
    held_descriptors = 0;
    foreach (held[i]) begin
      int copies;
      copies = held[i].copies_low();
      if (copies > held_fifo) break;
      held_fifo -= copies;
      held_descriptors += copies;
    end
    progress($sformatf("far packet in slot %0d, %0d descriptors held behind it", exact_slot(far_packet), held_descriptors));
    if (exact_slot(far_packet) - list_slot < 512) fail("port 3: the far packet lies within 512 slots of the releaser");
    drain(8000);
    read_ok(scheduler_address(1, LATE_DESCRIPTORS), value);
    progress($sformatf("port 1: %0d of the 7 descriptors of slot %0d were late", value, list_slot + 164));
    if (value == 0 || value > 7)
      fail($sformatf("port 1: %0d late descriptors, expected 1 to 7", value));
    expect_late[1] = value;
    expect_far[1] = 1;
    expect_far[3] = 1;
    expect_late[3] = held_descriptors;
    for (int p = 0; p < 4; p++) check_counters(p);
    check_idle_resources();
    $display("port 3: %0d late copies left behind another slot's packets", copy_splits[3]);
    if (copy_splits[3] == 0) fail("port 3: no late copy of a duplicate left in the slot after its original");
  endtask

  // Check each kept packet of a run against max(A + offset, I + F), with I no later than the slot of its
  // last beat plus the issue time and the flow's order clamp
  task automatic check_release_bound(nie_packet kept[$], int delay, string what);
    longint clamp;
    longint slot;
    longint worst;
    int late;
    clamp = 0;
    worst = -1000;
    late = 0;
    foreach (kept[i]) begin
      nie_packet pkt;
      pkt = kept[i];
      slot = later_of(later_of(pkt.arrival_slot + delay, slot_of(pkt.last_time + DESCRIPTOR_MAX_CYCLES) + LEAD_SLOTS),
                      clamp);
      clamp = slot;
      if (pkt.copies_seen == 0) begin
        fail($sformatf("%s: port %0d seq %0d never left", what, pkt.port, pkt.seq));
        continue;
      end
      if (pkt.egress_time - 4 * slot > worst) worst = pkt.egress_time - 4 * slot;
      if (pkt.egress_time > 4 * slot + LATENCY_LIMIT) begin
        late++;
        if (late <= 3)
          fail($sformatf("%s: port %0d seq %0d (last beat at %0d) left at %0d, %0d cycles after slot %0d starts", what,
                         pkt.port, pkt.seq, pkt.last_time, pkt.egress_time, pkt.egress_time - 4 * slot, slot));
      end
    end
    progress($sformatf("%s: %0d of %0d kept packets late, first beat at most %0d cycles after its slot", what, late,
                       kept.size(), worst));
    if (late > 3) fail($sformatf("%s: %0d kept packets left over %0d cycles after their slots", what, late,
                                 LATENCY_LIMIT));
  endtask

  // Wait for a falling edge at which the given timebase will be presented at the next rising edge
  task automatic wait_timebase(longint timebase);
    while (edge_index - 4 < timebase - 1) @(negedge clk);
  endtask

  // Send a dropped packet, then 300 short packets at line rate with every eighth one of a lossless flow
  task automatic dropped_then_line_rate(int p, int length, string what);
    nie_packet kept[$];
    longint stalls;
    progress($sformatf("port %0d: %s of %0d bytes, then 300 packets of 64 bytes", p, what, length));
    wait_timebase(4 * (slot_now() + 2));
    stalls = rx_stall_cycles[p];
    void'(send(p, 1, length));
    for (int n = 0; n < 300; n++) begin
      if (n % 8 == 7) kept.push_back(send(p, 5, 64));
      else void'(send(p, 1, 64));
    end
    wait_ingress();
    if (rx_stall_cycles[p] != stalls)
      fail($sformatf("port %0d: rx_tready low for %0d cycles behind the %s", p, rx_stall_cycles[p] - stalls, what));
    drain();
    check_release_bound(kept, 40, $sformatf("port %0d behind the %s", p, what));
  endtask

  // Replay on port 0 a lost 16000-byte packet and three lost empty ones ahead of a 58-byte packet, from
  // timebase 604 or the first later time in the same slot phase
  task automatic replay_dropped();
    nie_packet probe;
    nie_packet lost[$];
    nie_packet kept[$];
    longint start;
    start = (edge_index - 4 < 600) ? 604 : 4 * (slot_now() + 2);
    progress($sformatf("port 0: a lost packet of 16000 bytes and three of 0 bytes from timebase %0d", start));
    wait_timebase(start);
    lost.push_back(send(0, 1, 16000));
    for (int n = 0; n < 3; n++) lost.push_back(send(0, 1, 0));
    probe = send(0, 3, 58);
    drain();
    progress($sformatf("port 0: 58-byte packet in at %0d..%0d, out at %0d", probe.first_time, probe.last_time,
                       probe.egress_time));
    if (lost[0].first_time != start) fail($sformatf("16000-byte packet started at %0d, not %0d", lost[0].first_time, start));
    foreach (lost[i])
      if (!lost[i].fate[0].lost) fail($sformatf("port 0 seq %0d of the lost flow not lost", lost[i].seq));
    if (probe.copies_seen == 0 || probe.egress_time > start + 1096)
      fail($sformatf("58-byte packet left at %0d, later than %0d", probe.egress_time, start + 1096));
    kept.push_back(probe);
    check_release_bound(kept, 18, "port 0 behind 16000 lost bytes");
  endtask

  // Pick a packet length from a mix with one- and three-beat last cells and a few long packets
  function automatic int mixed_length(int index, int longest);
    case (index % 6)
      0: return 65;
      1: return 97;
      2: return 129;
      5: return (random_range(0, 7) == 0) ? random_range(1519, longest) : 1518;
      default: return random_range(64, 1518);
    endcase
  endfunction

  // Lose every packet of a mixed stream at line rate, then read the free cells back on the idle port
  task automatic lost_mixed_line_rate(int p);
    localparam int STREAM_CYCLES = 24000;
    // Every cell of the buffer is free again 2 x 512 cycles after the last beat, because the walk frees one
    // cell every two cycles while the port sends nothing. 64 cycles more cover the decision and issue.
    localparam int WALK_MARGIN = 64;
    nie_packet sent[$];
    longint stalls;
    int beats;
    int lost;
    progress($sformatf("port %0d: every packet lost, mixed sizes at line rate for %0d cycles", p, STREAM_CYCLES));
    set_bench_seed(32'h0DD5_12E5);
    wait_timebase(4 * (slot_now() + 2));
    stalls = rx_stall_cycles[p];
    beats = 0;
    for (int n = 0; beats < STREAM_CYCLES; n++) begin
      sent.push_back(send(p, 1, mixed_length(n, MAX_LENGTH)));
      beats += sent[n].beats();
    end
    wait_ingress();

    // Count the losses and check the ready
    lost = 0;
    foreach (sent[i]) if (sent[i].fate[0].lost) lost++;
    progress($sformatf("port %0d: %0d packets of %0d beats in %0d cycles, %0d lost, rx_tready low for %0d cycles", p,
                       sent.size(), beats, sent[$].last_time - sent[0].first_time + 1, lost,
                       rx_stall_cycles[p] - stalls));
    if (rx_stall_cycles[p] != stalls)
      fail($sformatf("port %0d: rx_tready low for %0d cycles in a stream of lost packets at line rate", p,
                     rx_stall_cycles[p] - stalls));

    // Read the free cells once the walk is done
    wait_timebase(sent[$].last_time + 2 * CELLS + WALK_MARGIN);
    expect_read(slice_address(p, FREE_CELLS), CELLS,
                $sformatf("slice %0d FREE_CELLS %0d cycles after the last lost packet", p, 2 * CELLS + WALK_MARGIN));
    drain();
  endtask

  // Send Gilbert-Elliott loss bursts at mixed sizes, with a short packet of a lossless flow after every two to five
  // of them. The delay of 10 slots leaves most slots at I + F, so that a held issue shows at once.
  task automatic loss_bursts_line_rate(int p);
    localparam int STREAM_CYCLES = 8000;
    nie_packet kept[$];
    nie_packet bursty[$];
    nie_packet free_run[$];
    longint stalls;
    int beats;
    int run_length;
    int bursts;
    int longest;
    int lost;
    progress($sformatf("port %0d: loss bursts at mixed sizes beside a lossless flow, %0d cycles", p, STREAM_CYCLES));
    write_profile(p, 6, make_profile(.delay(10)));
    write_profile(p, 7, make_profile(.delay(10), .good_to_bad(16'h4000), .bad_to_good(16'h0C00),
                                     .loss_good(16'h0800), .loss_bad(16'hF000)));
    set_bench_seed(32'h6E11_B0A7);
    wait_timebase(4 * (slot_now() + 2));
    stalls = rx_stall_cycles[p];
    beats = 0;
    for (int lossy_left = 3; beats < STREAM_CYCLES; lossy_left--) begin
      nie_packet pkt;
      if (lossy_left == 0) begin
        pkt = send(p, 6, random_range(64, 256));
        kept.push_back(pkt);
        lossy_left = random_range(3, 6);
      end else begin
        pkt = send(p, 7, mixed_length(bursty.size(), 4000));
        bursty.push_back(pkt);
      end
      beats += pkt.beats();
    end
    wait_ingress();
    if (rx_stall_cycles[p] != stalls)
      fail($sformatf("port %0d: rx_tready low for %0d cycles under loss bursts at line rate", p,
                     rx_stall_cycles[p] - stalls));
    drain();

    // Count the bursts of the lossy flow
    run_length = 0;
    bursts = 0;
    longest = 0;
    lost = 0;
    foreach (bursty[i]) begin
      if (bursty[i].fate[0].lost) begin
        lost++;
        run_length++;
        if (run_length > longest) longest = run_length;
        if (run_length == 4) bursts++;
      end else begin
        run_length = 0;
      end
    end
    progress($sformatf("port %0d: %0d of %0d packets of flow 7 lost, %0d bursts of four or more, longest %0d", p, lost,
                       bursty.size(), bursts, longest));
    if (bursts == 0) fail($sformatf("port %0d: no loss burst of four or more packets", p));

    // Hold the lossless flow to its slot wherever nothing else of the port was due
    foreach (kept[i]) if (kept[i].uncontended) free_run.push_back(kept[i]);
    progress($sformatf("port %0d: %0d of %0d lossless packets found the port free at their slot", p, free_run.size(),
                       kept.size()));
    if (3 * free_run.size() < kept.size())
      fail($sformatf("port %0d: only %0d of %0d lossless packets found the port free at their slot", p,
                     free_run.size(), kept.size()));
    check_release_bound(free_run, 10, $sformatf("port %0d beside loss bursts", p));
  endtask

  task automatic run_dropped();
    watchdog_cycles = 80000;
    bring_up();

    // Lost flow, short-delay flow and lossless flow, port 0 first so that the replay starts in time
    for (int p = 0; p < 4; p++) begin
      write_profile(p, 1, make_profile(.delay(30), .loss_good(16'hFFFF), .loss_bad(16'hFFFF)));
      write_profile(p, 3, make_profile(.delay(18)));
      if (p == 0) replay_dropped();
      write_profile(p, 5, make_profile(.delay(40)));
    end

    // Mixed sizes, lost and in bursts, ahead of the sweep so that their lines are reported
    lost_mixed_line_rate(2);
    loss_bursts_line_rate(3);

    // Sweep the dropped packet over the ports
    dropped_then_line_rate(1, MAX_LENGTH, "lost packet");
    dropped_then_line_rate(2, MAX_LENGTH + 1, "oversize packet");
    dropped_then_line_rate(3, 20384, "oversize packet");
    dropped_then_line_rate(0, 18384, "oversize packet");
    finish_checks();
  endtask

  // Hold egress of port p and send flow 1 until rx_tready has stayed low for 500 cycles within a packet
  task automatic fill_held_port(int p);
    int low_cycles;
    int waited;
    tx_mode[p] = 2;
    issue_bound[p] = 0;
    low_cycles = 0;
    waited = 0;
    while (low_cycles < 500) begin
      if (rx_queue[p].size() == 0) void'(send(p, 1, random_range(65, 80)));
      @(negedge clk);
      if (rx_tvalid[p] && rx_tready[p] === 1'b0 && rx_beat[p] > 0) low_cycles++;
      else low_cycles = 0;
      if (++waited > 20000) begin
        fail($sformatf("port %0d: rx_tready not held low within a packet with egress held", p));
        break;
      end
    end
    progress($sformatf("port %0d: rx_tready low for %0d cycles within a packet, %0d packets received", p, low_cycles,
                       rx_count[p]));

    // Drop the packet queued behind, which has not started, so that only the held one ends during a write
    rx_queue[p].delete();
  endtask

  // Wait up to the bound for a request's answer
  task automatic wait_answer(nie_axi_request req, longint from, int p, string what);
    while (!req.done && cycle_count < from + HELD_ANSWER_CYCLES + 8) clocks(1);
    if (!req.done || req.response_cycle < 0 || req.response_cycle - from > HELD_ANSWER_CYCLES)
      fail($sformatf("%s not answered within %0d cycles with port %0d held", what, HELD_ANSWER_CYCLES, p));
    else
      progress($sformatf("%s answered in %0d cycles, response %0d", what, req.response_cycle - from, req.response));
  endtask

  // Release the port's egress so that a hung request can finish
  task automatic release_and_finish(nie_axi_request req, int p, string what);
    tx_mode[p] = 0;
    while (!req.done) clocks(1);
    if (req.response != OKAY && req.response != ABORTED) fail($sformatf("%s: response %0d", what, req.response));
  endtask

  // Write an ordered register of a held port, then read ENGINE_ID behind it
  task automatic ordered_write_held(int p, logic [11:0] offset, logic [31:0] value, string name);
    nie_axi_request write_request;
    nie_axi_request read_request;
    logic [15:0] address;
    fill_held_port(p);
    progress($sformatf("port %0d: writing %s %h with egress held, then reading ENGINE_ID", p, name, value));
    address = slice_address(p, offset);
    write_request = new(address, value, 1);
    read_request = new(16'h0000, 0);
    write_requests.push_back(write_request);
    while (write_request.issued_cycle < 0) clocks(1);
    read_requests.push_back(read_request);
    while (read_request.issued_cycle < 0) clocks(1);
    wait_answer(write_request, write_request.issued_cycle, p, $sformatf("%s write", name));
    wait_answer(read_request, read_request.issued_cycle, p, "ENGINE_ID read");
    release_and_finish(write_request, p, $sformatf("%s write", name));
    release_and_finish(read_request, p, "ENGINE_ID read");
    if (write_request.response != OKAY) fail($sformatf("%s write to held port %0d: response %0d", name, p,
                                                       write_request.response));
    if (read_request.response != OKAY || read_request.data !== 32'h4E49_4501)
      fail($sformatf("ENGINE_ID behind a write to held port %0d: response %0d data %h", p, read_request.response,
                     read_request.data));
  endtask

  // Write a seed or REORDER_DELAY of port p while short packets arrive. From shortly before the request until the
  // readback the packets belong to a flow whose fates use none of the written generator's draws, so their
  // decisions hold whichever side of the load they fall on. The readback then shows where the load fell.
  task automatic ordered_write_in_traffic(input int p, input int which, input int offset, input int gap,
                                          output int window, ref nie_packet reordered[$]);
    localparam int RANDOM_FLOW = 60;
    nie_axi_request request;
    nie_packet random_last;
    nie_packet after[$];
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] candidate;
    int quiet_flow;
    int unsigned count_at_request;
    bit issued;
    int taken;
    string name;

    name = (which == 3) ? "REORDER_DELAY" : $sformatf("SEED%0d", which);
    quiet_flow = (which == 3) ? RANDOM_FLOW : RANDOM_FLOW + 1 + which;

    // Run packets with random fates
    random_last = null;
    for (int c = 0; c < 24; c++) begin
      if (rx_queue[p].size() < 2) random_last = send(p, RANDOM_FLOW, 16, gap);
      clocks(1);
    end

    // Switch flows and let the last random packet end
    while (!random_last.decided) begin
      if (rx_queue[p].size() < 2) void'(send(p, quiet_flow, 16, gap));
      clocks(1);
    end
    for (int c = 0; c < offset; c++) begin
      if (rx_queue[p].size() < 2) void'(send(p, quiet_flow, 16, gap));
      clocks(1);
    end

    // Write while packets keep arriving
    if (which == 3) value = 30 + 20 * offset;
    else begin
      traffic_random = xorshift(traffic_random);
      value = traffic_random;
    end
    address = slice_address(p, (which == 3) ? REORDER_DELAY : SEED0 + 4 * which);
    if (which < 3) seed_window_count[p][which] = 0;
    request = new(address, value, 1);
    write_requests.push_back(request);
    issued = 0;
    count_at_request = 0;
    while (!request.done) begin
      if (rx_queue[p].size() < 2) void'(send(p, quiet_flow, 16, gap));
      clocks(1);
      if (!issued && request.issued_cycle >= 0) begin
        issued = 1;
        count_at_request = rx_count[p];
      end
    end
    window = (which < 3) ? seed_window_count[p][which] : int'(rx_count[p] - count_at_request);
    if (request.response != OKAY) fail($sformatf("%s write in traffic: response %0d", name, request.response));

    // Reordered packets after the response must take the new delay
    if (which == 3)
      while (after.size() < 16) begin
        if (rx_queue[p].size() < 2) after.push_back(send(p, RANDOM_FLOW, 16, gap));
        clocks(1);
      end

    // Stop ingress, then read the register back
    wait_ingress();
    clocks(40);
    if (which == 3) begin
      read_ok(address, readback);
      if (readback[8:0] !== value[8:0])
        fail($sformatf("slice %0d REORDER_DELAY reads %0d after a write of %0d in traffic", p, readback[8:0],
                       value[8:0]));
      foreach (after[i])
        if (after[i].decided && after[i].candidates == 1 && !after[i].fate[0].lost && after[i].fate[0].reordered)
          reordered.push_back(after[i]);
      progress($sformatf("port %0d: REORDER_DELAY %0d written at offset %0d, gap %0d, %0d packets in the window",
                         p, value[8:0], offset, gap, window));
      return;
    end

    // Find how many packets of the window took the new seed. The model was loaded at the response and has
    // stepped for every later packet, so the generator must read as the model stepped once per window packet
    // that drew after the load. Load the model from the readback either way, so that the rest stays checked.
    read_ok(address, readback);
    candidate = model[p].generator[which];
    taken = -1;
    for (int j = 0; j <= window && taken < 0; j++) begin
      if (candidate === readback) taken = j;
      candidate = xorshift(candidate);
    end
    if (taken < 0)
      fail($sformatf("slice %0d %s reads %h, not seed %h stepped for any split of the %0d packets in the write window",
                     p, name, readback, value, window));
    else
      progress($sformatf("port %0d: %s written at offset %0d, gap %0d, %0d packets in the window, %0d of them on the new seed",
                         p, name, offset, gap, window, taken));
    model[p].generator[which] = readback;
    seed_window_count[p][which] = 0;
  endtask

  // Sweep seed and REORDER_DELAY writes across the arrival of back-to-back short packets on port p
  task automatic ordered_write_sweep(int p);
    localparam int OFFSETS = 6;
    int landed[4];
    int window;
    int total;
    nie_packet reordered[$];
    string names[4] = '{"SEED0", "SEED1", "SEED2", "REORDER_DELAY"};

    // Set up a flow with random fates and one for each written register that ignores it. The draw for a
    // duplicate is still taken, but no packet is duplicated: short packets back to back with copies give the
    // scheduler more descriptors than one a slot, and a descriptor then waits past the lead and is late.
    progress($sformatf("port %0d: ordered writes in traffic", p));
    write_profile(p, 60, make_profile(.delay(8), .jitter(6), .reorder_prob(12000),
                                      .good_to_bad(6000), .bad_to_good(20000), .loss_good(6000), .loss_bad(30000)));
    write_profile(p, 61, make_profile(.delay(8), .jitter(6), .reorder_prob(12000)));
    write_profile(p, 62, make_profile(.delay(8), .jitter(6), .good_to_bad(6000), .bad_to_good(20000),
                                      .loss_good(6000), .loss_bad(30000)));
    write_profile(p, 63, make_profile(.delay(8), .reorder_prob(12000), .good_to_bad(6000),
                                      .bad_to_good(20000), .loss_good(6000), .loss_bad(30000)));
    write_ok(slice_address(p, REORDER_DELAY), 10);

    // Write each register at a sweep of offsets and packet gaps. Short packets back to back outrun the issue, so
    // their descriptors are not bounded in time.
    issue_bound[p] = 0;
    total = 0;
    for (int which = 0; which < 4; which++) begin
      landed[which] = 0;
      for (int n = 0; n < OFFSETS; n++) begin
        ordered_write_in_traffic(p, which, n, n % 3, window, reordered);
        if (window > 0) landed[which]++;
      end
      total += landed[which];
    end
    drain();
    issue_bound[p] = 1;

    // Check that the reordered packets after each REORDER_DELAY response left no earlier than the new delay
    foreach (reordered[i])
      if (reordered[i].copies_seen == 0)
        fail($sformatf("port %0d seq %0d: reordered packet never left", p, reordered[i].seq));
      else if (reordered[i].egress_time < 4 * reordered[i].slot_low())
        fail($sformatf("port %0d seq %0d: reordered packet left at %0d, before slot %0d", p, reordered[i].seq,
                       reordered[i].egress_time, reordered[i].slot_low()));

    // Report how many writes met packets in their window
    for (int which = 0; which < 4; which++) begin
      progress($sformatf("port %0d: %0d of %0d %s writes with packets in the window", p, landed[which], OFFSETS,
                         names[which]));
      if (landed[which] == 0) fail($sformatf("port %0d: no %s write met a packet in its window", p, names[which]));
    end
    progress($sformatf("port %0d: %0d of %0d ordered writes with packets in the window, %0d reordered packets after a REORDER_DELAY response",
                       p, total, 4 * OFFSETS, reordered.size()));
    if (reordered.size() == 0) fail($sformatf("port %0d: no reordered packet after a REORDER_DELAY response", p));
  endtask

  task automatic run_held_write();
    nie_axi_request write_request;
    nie_axi_request read_request;
    logic [31:0] new_seed;
    logic [15:0] address;
    watchdog_cycles = 60000;
    bring_up();
    set_bench_seed(32'h4E1D_0001);
    for (int p = 0; p < 4; p++) begin
      write_profile(p, 1, make_profile(.delay(500)));
      write_profile(p, 2, make_profile(.delay(4), .loss_good(32768)));
    end

    // SEED0, then packets whose loss follows G0 after the response
    new_seed = distinct_seed(model[0].generator[0], 12);
    seed_window_count[0][0] = 0;
    ordered_write_held(0, SEED0, new_seed, "SEED0");
    wait_ingress();
    check_generators(0);
    for (int n = 0; n < 40; n++) void'(send(0, 2, 16, 4));
    issue_bound[0] = 1;

    // REORDER_DELAY on another port
    ordered_write_held(1, REORDER_DELAY, 77, "REORDER_DELAY");
    issue_bound[1] = 1;
    expect_read(slice_address(1, REORDER_DELAY), 77, "slice 1 REORDER_DELAY", 32'h1FF);

    // SEED1 cut by a configuration reset at its handshake, then ENGINE_ID
    fill_held_port(2);
    progress("port 2: SEED1 write with egress held, cut by cfg_rst_n at its handshake");
    first_access = null;
    reset_hold_cycles = CFG_RESET_CYCLES;
    reset_on_handshake = 2;
    address = slice_address(2, SEED0 + 4);
    write_request = new(address, 32'h0DD5_EED1, 1);
    write_requests.push_back(write_request);
    while (!write_request.done) clocks(1);
    if (write_request.response != ABORTED)
      fail($sformatf("SEED1 write cut by cfg_rst_n: response %0d", write_request.response));
    while (cfg_rst_n !== 1'b1) clocks(1);
    read_request = new(16'h0000, 0);
    read_requests.push_back(read_request);
    wait_answer(read_request, reset_release_cycle, 2, "ENGINE_ID read, counted from the cfg_rst_n release,");
    release_and_finish(read_request, 2, "ENGINE_ID read after cfg_rst_n");
    if (read_request.response != OKAY || read_request.data !== 32'h4E49_4501)
      fail($sformatf("ENGINE_ID after cfg_rst_n: response %0d data %h", read_request.response, read_request.data));
    issue_bound[2] = 1;
    drain();
    write_seed(2, 1, 32'h0DD5_EED1);

    // Seed and REORDER_DELAY writes that meet packets waiting for their draws, on every slice
    for (int p = 0; p < 4; p++) ordered_write_sweep(p);
    finish_checks();
  endtask

  // Offer an access until the slave raises its ready, then assert cfg_rst_n before the next cfg_clk edge while
  // the valids fall and the lines take another address and value. Nothing was transferred, so nothing may answer.
  task automatic cut_before_handshake(bit write, logic [15:0] stray_address, logic [31:0] stray_data, real delay_ns,
                                      int hold_cycles, string what);
    int waits;
    bit answered;
    longint raised;
    @(negedge clk);
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
      fail($sformatf("%s: ready high before the access is offered", what));
    if (write) begin
      s_axil_awaddr = slice_address(0, PROFILE_DATA0);
      s_axil_wdata = 32'h0DA7_A000;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1;
      s_axil_wvalid = 1;
    end else begin
      s_axil_araddr = slice_address(0, PROFILE_DATA0);
      s_axil_arvalid = 1;
    end

    // Find the edge that raises the ready
    waits = 0;
    do begin
      @(posedge clk);
      #0.1;
      if (++waits > 100) begin
        fail($sformatf("%s: ready never raised", what));
        break;
      end
    end while (write ? !(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) : s_axil_arready !== 1'b1);
    raised = cycle_count;

    // Reset the master, which drops its valids and drives other lines
    #(delay_ns);
    cfg_rst_n = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_awaddr = stray_address;
    s_axil_wdata = stray_data;
    s_axil_araddr = stray_address;

    // Look for a response from the reset until well after the slave leaves it
    answered = 0;
    fork
      begin
        #(hold_cycles * period_ns);
        cfg_rst_n = 1;
      end
      repeat (hold_cycles + 60) begin
        @(negedge clk);
        if (!answered && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
          fail($sformatf("%s: %s response %0d %0d cycles after the ready, for a transfer that never took place", what,
                         (s_axil_bvalid !== 1'b0) ? "write" : "read",
                         (s_axil_bvalid !== 1'b0) ? s_axil_bresp : s_axil_rresp, cycle_count - raised));
          answered = 1;
        end
      end
    join
  endtask

  task automatic run_cfg_reset_valids();
    logic [15:0] stray[2];
    real delays[4] = '{0.0, 0.3, 0.7, 1.2};
    int attempt;
    watchdog_cycles = 30000;
    bring_up();
    stray = '{slice_address(1, REORDER_DELAY), 16'h6000};
    attempt = 0;
    for (int kind = 0; kind < 4; kind++)
      foreach (delays[d]) begin
        string what;
        logic [31:0] kept;
        bit write;
        write = kind < 2;
        kept = 32'h0A0 + attempt;
        what = $sformatf("%s, stray address %h, reset %0.1f ns after the ready", write ? "write" : "read",
                         stray[kind % 2], delays[d]);
        write_ok(slice_address(1, REORDER_DELAY), kept);
        write_ok(slice_address(0, PROFILE_DATA0), 32'h0BAD_0000 + attempt);
        clocks(4);
        cut_before_handshake(write, stray[kind % 2], 32'h155 + attempt, delays[d], 4 + attempt % 2, what);
        expect_read(slice_address(1, REORDER_DELAY), kept, $sformatf("%s: slice 1 REORDER_DELAY", what), 32'h1FF);
        expect_read(slice_address(0, PROFILE_DATA0), 32'h0BAD_0000 + attempt, $sformatf("%s: slice 0 PROFILE_DATA0", what));
        attempt++;
      end
    progress($sformatf("%0d accesses cut by cfg_rst_n after the ready rose", attempt));
    finish_checks();
  endtask

  // Offer a write to slice 3's REORDER_DELAY four cycles after a falling edge of the given cfg_clk phase,
  // optionally with rst_n asserted offset cycles from the offer, and hold the valids until the slave takes it
  task automatic offer_across_core_reset(input int phase, input bit with_reset, input int offset, input logic [31:0] value,
                                         output nie_axi_request req, output longint effect);
    longint offered;
    int waits;
    bit ready_seen;
    logic [15:0] address;
    address = slice_address(3, REORDER_DELAY);
    req = new(address, value, 1);
    effect = -1;
    do @(negedge clk); while (cfg_phase != (phase == 0));
    offered = cycle_count + 4;
    fork
      if (with_reset) begin
        repeat (4 + offset) @(negedge clk);
        rst_n = 0;
        effect = cycle_count + 4;
        // READY stays low from the edge at which the reset takes effect until the slave sees its end
        ready_seen = 0;
        forever begin
          if (!ready_seen && cycle_count >= effect &&
              (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)) begin
            fail($sformatf("phase %0d offset %0d: ready high %0d cycles after the offer, core reset in effect from %0d",
                           phase, offset, cycle_count - offered, effect - offered));
            ready_seen = 1;
          end
          if (rst_n && cycle_count >= reset_release_cycle + 5) break;
          @(negedge clk);
          if (!rst_n && cycle_count >= effect + 12) begin
            rst_n = 1;
            reset_released();
          end
        end
      end
      begin
        repeat (4) @(negedge clk);
        req.issued_cycle = cycle_count;
        s_axil_awaddr = req.address;
        s_axil_wdata = req.data;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1;
        s_axil_wvalid = 1;
        waits = 0;
        do begin
          cfg_edge(waits == 0);
          if (++waits > 1000) break;
        end while (!(edge_awready && edge_wready));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        req.ready_cycle = awready_rise;
        req.taken_cycle = cycle_count;
        waits = 0;
        do begin
          cfg_edge();
          if (++waits > 1000) break;
        end while (!(edge_bvalid && edge_bready));
        req.response = (edge_bvalid && edge_bready) ? edge_bresp : ABORTED;
        req.response_cycle = bvalid_rise;
      end
    join
    req.done = 1;
    if (req.taken_cycle < 0 || req.response == ABORTED)
      fail($sformatf("phase %0d offset %0d: write offered at edge %0d not finished", phase, offset, offered));
  endtask

  task automatic run_core_reset_ready();
    nie_axi_request req;
    longint effect;
    int ready_after[2];
    int target_hits;
    int early;
    int waited;
    logic [31:0] value;
    watchdog_cycles = 40000;
    bring_up();
    target_hits = 0;
    early = 0;
    waited = 0;
    for (int phase = 0; phase < 2; phase++) begin
      // Find where the slave raises its ready without a reset
      offer_across_core_reset(phase, 0, 0, 32'h0C0 + phase, req, effect);
      ready_after[phase] = int'(req.ready_cycle - req.issued_cycle);
      progress($sformatf("phase %0d: ready %0d cycles after the offer, taken %0d cycles after it, response %0d", phase,
                         ready_after[phase], req.taken_cycle - req.ready_cycle, req.response));
      if (req.response != OKAY) fail($sformatf("phase %0d: write without a reset answered %0d", phase, req.response));
      expect_read(slice_address(3, REORDER_DELAY), 32'h0C0 + phase, "slice 3 REORDER_DELAY", 32'h1FF);

      // Sweep the edge at which the core reset takes effect around that edge
      for (int offset = -4; offset <= 4; offset++) begin
        string what;
        value = 32'h100 + 16 * phase + offset + 4;
        what = $sformatf("phase %0d, reset %0d cycles from the offer", phase, offset);
        offer_across_core_reset(phase, 1, offset, value, req, effect);
        if (effect == req.issued_cycle + ready_after[phase] + 1) target_hits++;
        progress($sformatf("%s: in effect %0d cycles after the offer, ready at %0d, taken at %0d, response %0d", what,
                           effect - req.issued_cycle, req.ready_cycle - req.issued_cycle,
                           req.taken_cycle - req.issued_cycle, req.response));
        if (req.taken_cycle <= effect) begin
          // Taken before the reset took effect, so cut
          early++;
          if (req.response != SLVERR && req.response != OKAY)
            fail($sformatf("%s: write taken before the reset answered %0d", what, req.response));
        end else if (req.taken_cycle <= reset_release_cycle) begin
          fail($sformatf("%s: write taken at edge %0d inside the core reset (in effect from edge %0d), response %0d", what,
                         req.taken_cycle - req.issued_cycle, effect - req.issued_cycle, req.response));
        end else begin
          waited++;
          check_first_access(req, 1, 1, $sformatf("%s: slice 3 REORDER_DELAY write", what));
          expect_read(slice_address(3, REORDER_DELAY), value, $sformatf("%s: slice 3 REORDER_DELAY", what), 32'h1FF);
        end
      end
    end
    progress($sformatf("%0d writes taken before the core reset, %0d after it, %0d with the reset in effect one edge after the ready",
                       early, waited, target_hits));
    if (target_hits == 0) fail("no core reset took effect between the ready and the next cfg_clk edge");
    if (waited == 0) fail("no write waited for the end of the core reset");
    wait_ready();
    for (int p = 0; p < 4; p++) write_ok(slice_address(p, CTRL), 1);
    finish_checks();
  endtask

  // Jitter over the whole amplitude range with exact predicted slots
  task automatic jitter_phases();
    int paired[4];
    int triangular_paired[4];
    int edge_paired[4];
    progress("writing 65 profiles a port");
    for (int p = 0; p < 4; p++) begin
      write_seed(p, 2, 32'h7177_E500 + 3 * p);
      write_profile(p, 99, make_profile(.delay(16)));
      for (int f = 0; f < 64; f++)
        write_profile(p, 100 + f, make_profile(.delay(20), .jitter(jitter_amplitude(f)), .triangular(f % 4 != 0)));
    end
    progress("jittered packets, each with a reference packet in its predicted slot");
    fork
      jitter_port(0, 3000);
      jitter_port(1, 3000);
      jitter_port(2, 3000);
      jitter_port(3, 3000);
    join
    drain();
    progress("uniform draws next to a rounding step of the jitter");
    fork
      rounding_edge_port(0);
      rounding_edge_port(1);
      rounding_edge_port(2);
      rounding_edge_port(3);
    join
    finish_checks();
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d uniform packets at a rounding step paired with a reference", p, edge_checked[p]);
      if (edge_checked[p] < 20) fail($sformatf("port %0d: only %0d packets at a rounding step paired", p, edge_checked[p]));
    end

    // A jittered packet leaves ahead of the later reference packet of its slot
    for (int p = 0; p < 4; p++) begin
      paired[p] = 0;
      triangular_paired[p] = 0;
      edge_paired[p] = 0;
      for (int i = 0; i < pair_jittered[p].size(); i++) begin
        nie_packet x;
        nie_packet r;
        int amplitude;
        int unsigned u;
        x = pair_jittered[p][i];
        r = pair_reference[p][i];
        if (r.candidates != 1 || r.slot_low() != r.slot_high() || r.slot_low() != x.slot_low()) continue;
        paired[p]++;
        if (x.copies_seen == 0 || r.copies_seen == 0) continue;
        amplitude = jitter_amplitude(x.flow - 100);
        u = x.uniform_draw;
        if (x.egress_time >= r.egress_time)
          fail($sformatf("port %0d slot %0d: reference seq %0d left before jittered seq %0d (u %h, J %0d, jitter %0d)", p,
                         x.slot_low(), r.seq, x.seq, u, amplitude, x.fate[0].jitter));
        if ((x.flow - 100) % 4 != 0) begin
          triangular_paired[p]++;
          // Product within 1/16 of the next jitter value
          if (((((u >> 8) & 32'hFF) + (u & 32'hFF)) * (amplitude + 1)) % 512 >= 480) edge_paired[p]++;
        end else if (((u & 32'hFFFF) * (amplitude + 1)) % 65536 >= 61440) begin
          edge_paired[p]++;
        end
      end
      $display("port %0d: %0d jittered packets paired with a reference, %0d triangular, %0d next to a rounding step", p,
               paired[p], triangular_paired[p], edge_paired[p]);
      if (paired[p] < 1000 || edge_paired[p] < 50)
        fail($sformatf("port %0d: %0d jittered packets paired, %0d near a rounding step", p, paired[p], edge_paired[p]));
    end
  endtask

  // Run selection
  initial begin
    for (int p = 0; p < 4; p++) begin
      model[p] = new(p);
      for (int f = 0; f < 256; f++) begin
        profile_current[p][f] = '0;
        profile_new[p][f] = '0;
        profile_pending[p][f] = 0;
      end
      for (int i = 0; i < 3; i++) begin
        seed_window[p][i] = 0;
        seed_window_count[p][i] = 0;
        seed_load_value[p][i] = 0;
        seed_load_serial[p][i] = 0;
        seed_load_applied[p][i] = 0;
      end
      for (int k = 0; k < 4; k++) data_shadow[p][k] = 0;
      for (int k = 0; k < 64; k++) rx_count_history[p][k] = 0;
      rx_current[p] = null;
      previous_packet[p] = null;
      expect_copy[p] = null;
    end
    void'($value$plusargs("test=%s", test_list));
    nie_report::test_name = test_list;
    $display("run %s, clock period %0.3f ns", test_list, period_ns);
    if (self_test() != 0) fail("reference model self-test");

    // Run each test of a comma-separated list in turn, each from its own bring-up
    list_start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i < test_list.len() && test_list.getc(i) != ",") continue;
      test_name = test_list.substr(list_start, i - 1);
      nie_report::test_name = test_name;
      if (list_start > 0) clear_bench();
      list_start = i + 1;
      run_start_cycle = cycle_count;
      case (test_name)
        "workload":     run_workload();
        "fates":        run_fates();
        "backpressure": run_backpressure();
        "zero_profile": run_zero_profile();
        "far":          run_far();
        "core_reset":   run_core_reset();
        "cfg_reset":    run_cfg_reset();
        "config":       run_config();
        "limits":       run_limits();
        "slot_lists":   run_slot_lists();
        "wrap":         run_wrap();
        "far_held":     run_far_held();
        "dropped":      run_dropped();
        "held_write":   run_held_write();
        "cfg_reset_valids": run_cfg_reset_valids();
        "core_reset_ready": run_core_reset_ready();
        default:        fail($sformatf("unknown run %s", test_name));
      endcase
    end

    for (int p = 0; p < 4; p++)
      $display("port %0d: %0d received, %0d sent, %0d lost, %0d duplicated, %0d reordered, %0d saturated, %0d oversize",
               p, model[p].rx_packets, tx_count[p], model[p].lost_packets, model[p].duplicated_packets,
               model[p].reordered_packets, model[p].saturated_packets, model[p].oversize_packets);
    $display("%s: %0d cycles, %0d packets with an exact slot, %0d with either profile, latency at most %0d cycles over %0d packets",
             test_list, cycle_count, exact_packets, two_profile_packets, max_latency, latency_samples);
    if (nie_report::errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches", nie_report::errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
