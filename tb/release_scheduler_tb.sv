// Release scheduler testbench

`timescale 1ns/1ps

module release_scheduler_tb;

  localparam int PORTS = 4;
  localparam int WHEEL_SLOTS = 512;
  localparam int FIFO_ENTRIES = 8;
  localparam int DESCRIPTOR_ENTRIES = 512;
  localparam int GRANT_CREDITS = 4;
  localparam int HISTORY = 16;
  localparam int READ_LOOKBACK = 8;
  localparam int ERROR_LIMIT = 10;

  localparam int LATE_DESCRIPTORS = 0;
  localparam int FAR_DESCRIPTORS = 1;
  localparam int FREE_DESCRIPTORS = 2;
  localparam int RELEASE_SLOT = 3;

  typedef struct {
    longint      slot;
    logic [8:0]  cell_id;
    logic [13:0] length;
    logic [7:0]  flow;
    logic        free;
    longint      arrival;
  } descriptor_t;

  // Clock, reset and test controls
  logic       clk = 0;
  logic       rst_n = 0;
  logic       test_mode = 0;
  logic       scan_en = 0;
  logic [1:0] scan_in = '0;
  wire  [1:0] scan_out;

  // Descriptor and grant buses
  logic [3:0]  desc_valid = '0;
  logic [63:0] desc_slot = '0;
  logic [35:0] desc_cell = '0;
  logic [55:0] desc_length = '0;
  logic [31:0] desc_flow = '0;
  logic [3:0]  desc_free = '0;
  wire  [3:0]  desc_fifo_credit;
  wire  [3:0]  desc_entry_credit;
  wire  [3:0]  grant_valid;
  wire  [35:0] grant_cell;
  wire  [55:0] grant_length;
  wire  [31:0] grant_flow;
  wire  [3:0]  grant_free;
  logic [3:0]  grant_credit = '0;

  // Configuration bus
  logic        cfg_req_valid = 0;
  logic        cfg_req_write = 0;
  logic [11:0] cfg_req_addr = '0;
  logic [31:0] cfg_req_wdata = '0;
  logic [3:0]  cfg_req_tag = '0;
  wire         cfg_rsp_valid;
  wire  [3:0]  cfg_rsp_tag;
  wire  [31:0] cfg_rsp_rdata;

  release_scheduler dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .desc_valid        (desc_valid),
    .desc_slot         (desc_slot),
    .desc_cell         (desc_cell),
    .desc_length       (desc_length),
    .desc_flow         (desc_flow),
    .desc_free         (desc_free),
    .desc_fifo_credit  (desc_fifo_credit),
    .desc_entry_credit (desc_entry_credit),
    .grant_valid       (grant_valid),
    .grant_cell        (grant_cell),
    .grant_length      (grant_length),
    .grant_flow        (grant_flow),
    .grant_free        (grant_free),
    .grant_credit      (grant_credit),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_req_tag       (cfg_req_tag),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_tag       (cfg_rsp_tag),
    .cfg_rsp_rdata     (cfg_rsp_rdata)
  );

  // Bench state
  string       test_name = "traffic";
  real         period_ns = 0.909;
  longint      cycle_count = 0;
  longint      watchdog_cycles = 100000;
  longint      now = -1;
  int          errors = 0;
  logic [31:0] random_state = 32'h2545_F491;

  // Model of the scheduler
  longint      release_slot[PORTS];
  descriptor_t taken[PORTS][$];
  descriptor_t wheel[PORTS][WHEEL_SLOTS][$];
  longint      wheel_slot[PORTS][WHEEL_SLOTS];
  int          wheel_entries[PORTS];
  descriptor_t input_fifo[PORTS][$];
  int          credits_held[PORTS];
  bit          free_held[PORTS];
  int          never_used[PORTS];
  int          free_listed[PORTS];
  bit          far_seen[PORTS];

  // Register view and the enqueue's effects, which land a cycle after the turn
  int unsigned view_late[PORTS];
  int unsigned view_far[PORTS];
  int unsigned view_used[PORTS];
  bit          pending_late[PORTS];
  bit          pending_far[PORTS];
  bit          pending_alloc[PORTS];
  int unsigned history[HISTORY][PORTS * 4];

  // Expected outputs
  longint      grant_at[PORTS];
  descriptor_t grant_expected[PORTS];
  int          fifo_credits_owed[PORTS];
  int          entry_credits_owed[PORTS];
  int          fifo_credits_seen[PORTS];
  int          entry_credits_seen[PORTS];

  // Slice side
  int          slice_fifo_credits[PORTS];
  int          slice_entry_credits[PORTS];
  longint      credit_return_at[PORTS][$];
  bit          copy_pending[PORTS];
  longint      copy_slot[PORTS];

  // Traffic controls
  bit          sending = 0;
  int          send_percent[PORTS] = '{default: 20};
  int          offset_low[PORTS] = '{default: 2};
  int          offset_high[PORTS] = '{default: 24};
  int          late_percent = 5;
  int          late_depth = 8;
  int          copy_percent = 10;
  int          return_low = 2;
  int          return_high = 24;
  bit          hold_credits[PORTS] = '{default: 0};
  bit          forced[PORTS] = '{default: 0};
  longint      forced_offset[PORTS];
  int          cfg_percent = 5;

  // Configuration access in flight
  bit          cfg_busy = 0;
  bit          cfg_write = 0;
  logic [11:0] cfg_addr = '0;
  logic [3:0]  cfg_tag = '0;
  logic [3:0]  cfg_tag_next = '0;
  int unsigned cfg_allowed[$];
  bit          cfg_ended = 0;
  logic [3:0]  cfg_ended_tag = '0;
  logic [11:0] cfg_script[$];

  // Statistics
  longint      grants_seen = 0;
  longint      descriptors_sent = 0;
  longint      reads_checked = 0;
  longint      resets_applied = 0;
  longint      accesses_ended = 0;
  longint      late_expected_total = 0;
  longint      far_expected_total = 0;

  // Report a mismatch
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL");
    $error("%s, timebase %0d: %s", test_name, now, message);
    if (errors >= ERROR_LIMIT) $fatal(1, "%0d mismatches", errors);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic int wheel_position(longint slot);
    return int'(slot & (WHEEL_SLOTS - 1));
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

  // Stop a run that hangs
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (cycle_count >= watchdog_cycles) begin
      $display("ERROR %s: watchdog expired after %0d cycles", test_name, cycle_count);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // Clear the model and the slices' side at a reset
  function automatic void clear_state();
    for (int p = 0; p < PORTS; p++) begin
      release_slot[p] = 0;
      taken[p].delete();
      for (int w = 0; w < WHEEL_SLOTS; w++) begin
        wheel[p][w].delete();
        wheel_slot[p][w] = 0;
      end
      wheel_entries[p] = 0;
      input_fifo[p].delete();
      credits_held[p] = GRANT_CREDITS;
      free_held[p] = 1;
      never_used[p] = DESCRIPTOR_ENTRIES - 1;
      free_listed[p] = 0;
      far_seen[p] = 0;
      view_late[p] = 0;
      view_far[p] = 0;
      view_used[p] = 0;
      pending_late[p] = 0;
      pending_far[p] = 0;
      pending_alloc[p] = 0;
      grant_at[p] = -1;
      fifo_credits_owed[p] = 0;
      entry_credits_owed[p] = 0;
      fifo_credits_seen[p] = 0;
      entry_credits_seen[p] = 0;
      slice_fifo_credits[p] = FIFO_ENTRIES;
      slice_entry_credits[p] = DESCRIPTOR_ENTRIES;
      credit_return_at[p].delete();
      copy_pending[p] = 0;
    end
  endfunction

  function automatic int unsigned view_value(int p, int register);
    case (register)
      LATE_DESCRIPTORS: return view_late[p];
      FAR_DESCRIPTORS:  return view_far[p];
      FREE_DESCRIPTORS: return DESCRIPTOR_ENTRIES - view_used[p];
      default:          return int'(release_slot[p] & 64'hFFFF);
    endcase
  endfunction

  // Registers are word-aligned at 0x10 x port, and every other offset reads 0
  function automatic int unsigned history_value(int index, logic [11:0] addr);
    if (addr[11:6] != 0) return 0;
    return history[index][addr[5:4] * 4 + addr[3:2]];
  endfunction

  function automatic void snapshot();
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < 4; r++)
        history[now % HISTORY][p * 4 + r] = view_value(p, r);
  endfunction

  // Check the outputs of this cycle
  function automatic void check_outputs();
    for (int p = 0; p < PORTS; p++) begin
      bit expected;
      expected = (grant_at[p] == now);
      if (grant_valid[p] !== expected) begin
        fail($sformatf("port %0d: grant_valid %b, expected %b", p, grant_valid[p], expected));
      end else if (expected) begin
        descriptor_t d;
        d = grant_expected[p];
        if (grant_cell[p * 9 +: 9] !== d.cell_id || grant_length[p * 14 +: 14] !== d.length ||
            grant_flow[p * 8 +: 8] !== d.flow || grant_free[p] !== d.free)
          fail($sformatf("port %0d: grant cell %h length %0d flow %h free %b, expected cell %h length %0d flow %h free %b (slot %0d)",
                         p, grant_cell[p * 9 +: 9], grant_length[p * 14 +: 14], grant_flow[p * 8 +: 8], grant_free[p],
                         d.cell_id, d.length, d.flow, d.free, d.slot));
      end
      if (grant_at[p] == now) grant_at[p] = -1;
      if (grant_valid[p] === 1'b1) begin
        grants_seen++;
        credit_return_at[p].push_back(now + random_range(return_low, return_high));
      end

      if ($isunknown(desc_fifo_credit[p]) || $isunknown(desc_entry_credit[p])) begin
        fail($sformatf("port %0d: credit outputs unknown (%b, %b)", p, desc_fifo_credit[p], desc_entry_credit[p]));
      end else begin
        fifo_credits_seen[p] += int'(desc_fifo_credit[p]);
        entry_credits_seen[p] += int'(desc_entry_credit[p]);
        slice_fifo_credits[p] += int'(desc_fifo_credit[p]);
        slice_entry_credits[p] += int'(desc_entry_credit[p]);
      end
    end

    if (cfg_rsp_valid === 1'b1) begin
      if (cfg_busy && cfg_rsp_tag === cfg_tag) begin
        bit found;
        int unsigned expected;
        found = 0;
        expected = cfg_write ? 0 : cfg_allowed[cfg_allowed.size() - 1];
        if (cfg_write) begin
          found = (cfg_rsp_rdata === 32'd0);
        end else begin
          foreach (cfg_allowed[i])
            if (cfg_rsp_rdata === cfg_allowed[i]) found = 1;
        end
        if (!found)
          fail($sformatf("%s of offset %h returned %h, expected %h", cfg_write ? "write" : "read", cfg_addr,
                         cfg_rsp_rdata, expected));
        reads_checked++;
        cfg_busy = 0;
      end else if (cfg_ended && cfg_rsp_tag === cfg_ended_tag) begin
        cfg_ended = 0;
      end else begin
        fail($sformatf("configuration response with tag %h and no request outstanding", cfg_rsp_tag));
      end
    end else if (cfg_rsp_valid !== 1'b0) begin
      fail("cfg_rsp_valid unknown");
    end
  endfunction

  // One turn of port p, in cycle 0 of the turn
  function automatic void turn(int p);
    longint      slot;
    bit          granted;
    bit          prefetch;
    bit          enqueued;
    bit          used_register;
    bit          granted_left;
    descriptor_t d;

    // Close the credit window of the last turn. The cycle of a credit pulse within the turn
    // is not given, so pulses are counted over the four cycles after each turn.
    if (fifo_credits_seen[p] != fifo_credits_owed[p])
      fail($sformatf("port %0d: %0d FIFO credits in the last turn, expected %0d", p, fifo_credits_seen[p],
                     fifo_credits_owed[p]));
    if (entry_credits_seen[p] != entry_credits_owed[p])
      fail($sformatf("port %0d: %0d entry credits in the last turn, expected %0d", p, entry_credits_seen[p],
                     entry_credits_owed[p]));
    fifo_credits_seen[p] = 0;
    entry_credits_seen[p] = 0;
    fifo_credits_owed[p] = 0;
    entry_credits_owed[p] = 0;
    slot = now >> 2;

    // grant the head of the taken list
    granted = 0;
    if (taken[p].size() != 0 && credits_held[p] > 0) begin
      grant_expected[p] = taken[p].pop_front();
      grant_at[p] = now + 1;
      credits_held[p]--;
      entry_credits_owed[p] = 1;
      view_used[p]--;
      granted = 1;
    end
    prefetch = granted && taken[p].size() != 0;

    // take the next occupied slot that is due, else jump to the current slot
    if (taken[p].size() == 0) begin
      longint next;
      int     position;
      next = -1;
      if (wheel_entries[p] != 0) begin
        for (int k = 1; k <= WHEEL_SLOTS; k++) begin
          position = wheel_position(release_slot[p] + k);
          if (wheel[p][position].size() != 0) begin
            next = wheel_slot[p][position];
            break;
          end
        end
      end
      if (next >= 0 && next <= slot + 1) begin
        release_slot[p] = next;
        taken[p] = wheel[p][position];
        wheel_entries[p] -= wheel[p][position].size();
        wheel[p][position].delete();
        prefetch = 1;
      end else if (release_slot[p] < slot) begin
        release_slot[p] = slot;
      end
    end

    // classify the FIFO head against the releaser
    enqueued = 0;
    used_register = 0;
    if (input_fifo[p].size() != 0 && input_fifo[p][0].arrival < now) begin
      longint difference;
      bit     late;
      d = input_fifo[p][0];
      difference = d.slot - release_slot[p];
      late = (difference <= 0);
      if (!late && difference >= WHEEL_SLOTS) begin
        if (!far_seen[p]) begin
          pending_far[p] = 1;
          far_expected_total++;
        end
        far_seen[p] = 1;
      end else if (free_held[p] || granted) begin
        longint target;
        void'(input_fifo[p].pop_front());
        fifo_credits_owed[p] = 1;
        far_seen[p] = 0;
        enqueued = 1;
        used_register = free_held[p];
        free_held[p] = 0;
        // Place a late descriptor in the slot after the releaser's. That slot is always due,
        // so the descriptor leaves next, ahead of every later slot.
        target = late ? release_slot[p] + 1 : d.slot;
        if (late) begin
          pending_late[p] = 1;
          late_expected_total++;
        end
        wheel[p][wheel_position(target)].push_back(d);
        wheel_slot[p][wheel_position(target)] = target;
        wheel_entries[p]++;
        pending_alloc[p] = 1;
      end
    end

    // refill the free register: granted, never used, then the free list
    granted_left = granted && !(enqueued && !used_register);
    if (!free_held[p]) begin
      if (granted_left) begin
        free_held[p] = 1;
        granted_left = 0;
      end else if (never_used[p] > 0) begin
        free_held[p] = 1;
        never_used[p]--;
      end
    end
    if (granted_left) free_listed[p]++;
    if (!prefetch && !free_held[p] && free_listed[p] > 0) begin
      free_listed[p]--;
      free_held[p] = 1;
    end
  endfunction

  // Drive the inputs of this cycle as the slices and the top would
  function automatic void drive();
    desc_valid = '0;
    grant_credit = '0;
    cfg_req_valid = 0;
    scan_in = 2'(random_word());
    desc_slot = {random_word(), random_word()};
    desc_cell = 36'({random_word(), random_word()});
    desc_length = 56'({random_word(), random_word()});
    desc_flow = random_word();
    desc_free = 4'(random_word());

    for (int p = 0; p < PORTS; p++) begin
      // Return a grant credit only in cycle 1 of the port's turn. The latency of a returned
      // credit is not given, and three cycles before the next turn leave room for it.
      if (!hold_credits[p] && credit_return_at[p].size() != 0 && credit_return_at[p][0] <= now &&
          (now & 3) == ((p + 1) & 3)) begin
        void'(credit_return_at[p].pop_front());
        grant_credit[p] = 1;
        credits_held[p]++;
      end

      // send a descriptor while both credits are held
      if (sending && slice_fifo_credits[p] > 0 && slice_entry_credits[p] > 0) begin
        bit     go;
        bit     copy;
        longint slot;
        descriptor_t d;
        go = 0;
        copy = 0;
        if (copy_pending[p]) begin
          go = 1;
          copy = 1;
          slot = copy_slot[p];
          copy_pending[p] = 0;
        end else if (forced[p]) begin
          go = 1;
          slot = (now >> 2) + forced_offset[p];
          forced[p] = 0;
        end else if (chance(send_percent[p])) begin
          go = 1;
          if (chance(late_percent))
            slot = (now >> 2) - random_range(0, late_depth);
          else
            slot = (now >> 2) + random_range(offset_low[p], offset_high[p]);
        end
        if (go) begin
          d.slot = slot;
          d.cell_id = 9'(random_word());
          d.length = 14'(random_word());
          d.flow = 8'(random_word());
          d.free = 1'(random_word());
          d.arrival = now;
          desc_valid[p] = 1;
          desc_slot[p * 16 +: 16] = 16'(slot);
          desc_cell[p * 9 +: 9] = d.cell_id;
          desc_length[p * 14 +: 14] = d.length;
          desc_flow[p * 8 +: 8] = d.flow;
          desc_free[p] = d.free;
          input_fifo[p].push_back(d);
          slice_fifo_credits[p]--;
          slice_entry_credits[p]--;
          descriptors_sent++;
          if (!copy && chance(copy_percent)) begin
            copy_pending[p] = 1;
            copy_slot[p] = slot;
          end
        end
      end
    end

    cfg_req_write = 1'(random_word());
    cfg_req_addr = 12'(random_word());
    cfg_req_wdata = random_word();
    cfg_req_tag = 4'(random_word());
    if (!cfg_busy && cfg_script.size() != 0) begin
      start_access(0, cfg_script.pop_front(), random_word());
    end else if (!cfg_busy && chance(cfg_percent)) begin
      int pick;
      logic [11:0] addr;
      pick = random_range(0, 99);
      if (pick < 80) addr = {6'd0, 2'(random_word()), 2'(random_word()), 2'b00};
      else addr = {10'(random_range(16, 1023)), 2'b00};
      start_access(pick >= 90, addr, random_word());
    end
  endfunction

  // Put one configuration request on the bus in this cycle
  function automatic void start_access(bit write, logic [11:0] addr, logic [31:0] data);
    cfg_req_valid = 1;
    cfg_req_write = write;
    cfg_req_addr = addr;
    cfg_req_wdata = data;
    cfg_req_tag = cfg_tag_next;
    cfg_busy = 1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_tag = cfg_tag_next;
    cfg_tag_next = cfg_tag_next + 4'd1;
    // Accept any value held from a few cycles before the request to the response, because a
    // counter may be read before or after an update
    cfg_allowed.delete();
    for (longint c = (now > READ_LOOKBACK) ? now - READ_LOOKBACK : 0; c <= now; c++)
      cfg_allowed.push_back(history_value(int'(c % HISTORY), addr));
  endfunction

  // Apply the enqueue's effects on the register view a cycle after its turn
  function automatic void apply_pending();
    for (int p = 0; p < PORTS; p++) begin
      if (pending_late[p]) view_late[p]++;
      if (pending_far[p]) view_far[p]++;
      if (pending_alloc[p]) view_used[p]++;
      pending_late[p] = 0;
      pending_far[p] = 0;
      pending_alloc[p] = 0;
    end
  endfunction

  // One cycle out of reset, at the falling edge
  function automatic void tick();
    apply_pending();
    check_outputs();
    turn(int'(now & 3));
    snapshot();
    if (cfg_busy) cfg_allowed.push_back(history_value(int'(now % HISTORY), cfg_addr));
    drive();
    now++;
  endfunction

  task automatic run_cycles(longint count);
    repeat (count) begin
      @(negedge clk);
      tick();
    end
  endtask

  // Reset the scheduler alone for some cycles; the slices' side starts again with it. A read
  // can meet the cycle in which the reset is asserted, and a read and a descriptor can be put
  // on the buses in the first cycle after the reset.
  task automatic reset_scheduler(int length, bit read_first = 0, int first_port = -1, longint first_offset = 0,
                                 bit read_at_reset = 0);
    @(negedge clk);
    apply_pending();
    check_outputs();
    rst_n = 0;
    desc_valid = '0;
    grant_credit = '0;
    cfg_req_valid = 0;
    if (read_at_reset && !cfg_busy) start_access(0, 12'(random_range(0, 15) * 4), random_word());
    if (cfg_busy) begin
      cfg_ended = 1;
      cfg_ended_tag = cfg_tag;
      accesses_ended++;
    end
    cfg_busy = 0;
    cfg_script.delete();
    repeat (length - 1) begin
      @(negedge clk);
      cfg_req_valid = 0;
      scan_in = 2'(random_word());
      desc_slot = {random_word(), random_word()};
    end
    @(negedge clk);
    clear_state();
    resets_applied++;
    if (read_first) cfg_script.push_back(12'(random_range(0, 15) * 4));
    if (first_port >= 0) begin
      forced[first_port] = 1;
      forced_offset[first_port] = first_offset;
    end
    now = 0;
    rst_n = 1;
    tick();
  endtask

  // Read every scheduler register and wait for each answer
  task automatic read_registers(string when);
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < 4; r++)
        cfg_script.push_back(12'(p * 16 + r * 4));
    while (cfg_busy || cfg_script.size() != 0) run_cycles(1);
    $display("%s: registers read at timebase %0d", when, now);
  endtask

  function automatic bit model_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (input_fifo[p].size() != 0 || taken[p].size() != 0 || wheel_entries[p] != 0) return 0;
      if (credit_return_at[p].size() != 0 || grant_at[p] >= 0 || copy_pending[p] || forced[p]) return 0;
      if (slice_fifo_credits[p] != FIFO_ENTRIES || slice_entry_credits[p] != DESCRIPTOR_ENTRIES) return 0;
    end
    return !cfg_busy;
  endfunction

  // Stop sending, let every descriptor leave and check that every credit came back
  task automatic drain(string when);
    sending = 0;
    for (int p = 0; p < PORTS; p++) begin
      hold_credits[p] = 0;
      forced[p] = 0;
    end
    while (!model_idle()) run_cycles(1);
    run_cycles(16);
    read_registers(when);
    for (int p = 0; p < PORTS; p++) begin
      if (slice_fifo_credits[p] != FIFO_ENTRIES || slice_entry_credits[p] != DESCRIPTOR_ENTRIES)
        fail($sformatf("port %0d: slice holds %0d FIFO and %0d entry credits after the drain", p,
                       slice_fifo_credits[p], slice_entry_credits[p]));
      $display("%s: port %0d late %0d far %0d free %0d release slot %0d", when, p, view_late[p], view_far[p],
               DESCRIPTOR_ENTRIES - view_used[p], release_slot[p]);
    end
  endtask

  function automatic void set_rates(int low, int high);
    for (int p = 0; p < PORTS; p++) send_percent[p] = random_range(low, high);
  endfunction

  // Random traffic with idle spells, held credits, copies and late descriptors
  task automatic run_traffic();
    watchdog_cycles = 60000;
    sending = 1;
    for (int phase = 0; phase < 12; phase++) begin
      set_rates(5, 30);
      for (int p = 0; p < PORTS; p++) begin
        offset_low[p] = random_range(-2, 4);
        offset_high[p] = offset_low[p] + random_range(2, 60);
        hold_credits[p] = chance(25);
      end
      late_percent = random_range(0, 15);
      copy_percent = random_range(0, 30);
      return_low = random_range(1, 8);
      return_high = return_low + random_range(0, 60);
      $display("traffic phase %0d at timebase %0d: rates %0d %0d %0d %0d", phase, now, send_percent[0],
               send_percent[1], send_percent[2], send_percent[3]);
      run_cycles(random_range(1000, 3000));
      if (phase % 4 == 3) begin
        sending = 0;
        for (int p = 0; p < PORTS; p++) hold_credits[p] = 0;
        run_cycles(random_range(200, 600));
        sending = 1;
      end
    end
    drain("traffic end");
  endtask

  // Far descriptors: first after a reset, behind a lagging releaser, and across a reset
  task automatic run_far();
    watchdog_cycles = 60000;
    offset_low = '{default: 1};
    offset_high = '{default: 12};
    late_percent = 0;
    copy_percent = 0;
    return_low = 1;
    return_high = 8;

    $display("far: first descriptor of each port lies beyond the wheel");
    for (int p = 0; p < PORTS; p++) begin
      forced[p] = 1;
      forced_offset[p] = 600 + 150 * p;
    end
    sending = 1;
    set_rates(10, 20);
    run_cycles(200);
    read_registers("far, held at the input");
    run_cycles(300);
    sending = 0;
    drain("far, after the first");

    $display("far: grant credits held so that the releaser lags");
    sending = 1;
    set_rates(15, 25);
    offset_low = '{default: 2};
    offset_high = '{default: 40};
    for (int p = 0; p < PORTS; p++) hold_credits[p] = 1;
    run_cycles(2600);
    read_registers("far, releaser held");
    for (int p = 0; p < PORTS; p++) hold_credits[p] = 0;
    run_cycles(400);
    drain("far, releaser caught up");

    $display("far: reset while far descriptors wait, then far again");
    sending = 1;
    for (int p = 0; p < PORTS; p++) begin
      forced[p] = 1;
      forced_offset[p] = 520 + 40 * p;
    end
    run_cycles(100);
    reset_scheduler(3);
    for (int p = 0; p < PORTS; p++) begin
      forced[p] = 1;
      forced_offset[p] = 700 - 50 * p;
    end
    run_cycles(120);
    read_registers("far, after the reset");
    drain("far end");
  endtask

  // Sparse traffic over the wheel's wrap and the 16-bit slot wrap
  task automatic run_wrap();
    longint stop_at;
    watchdog_cycles = 300000;
    sending = 1;
    set_rates(1, 3);
    late_percent = 10;
    late_depth = 40;
    copy_percent = 20;
    return_low = 1;
    return_high = 30;
    for (int p = 0; p < PORTS; p++) begin
      offset_low[p] = 1;
      offset_high[p] = 500;
    end
    stop_at = 65536 * 4 + 12000;
    while (now < stop_at) begin
      if (chance(10)) hold_credits[random_range(0, 3)] = 1;
      if (chance(30)) hold_credits[random_range(0, 3)] = 0;
      run_cycles(2000);
      if (((now >> 2) & 16'hFFFF) > 16'hF000 || ((now >> 2) & 16'hFFFF) < 16'h0800) set_rates(5, 15);
      else set_rates(1, 3);
    end
    drain("wrap end");
  endtask

  // Resets of the scheduler alone in traffic, with accesses right after each
  task automatic run_reset();
    watchdog_cycles = 60000;
    sending = 1;
    return_low = 1;
    return_high = 40;
    for (int round = 0; round < 12; round++) begin
      set_rates(5, 30);
      for (int p = 0; p < PORTS; p++) begin
        offset_low[p] = random_range(-1, 6);
        offset_high[p] = offset_low[p] + random_range(4, 80);
        hold_credits[p] = chance(20);
      end
      run_cycles(random_range(300, 2500));

      if (round % 2 == 0)
        reset_scheduler(random_range(1, 6), 1, random_range(0, 3), (round % 4 == 0) ? 560 + round : random_range(-2, 20),
                        round % 3 == 0);
      else
        reset_scheduler(random_range(1, 6), 1, -1, 0, round % 3 == 0);
      $display("reset %0d applied", round);
      for (int p = 0; p < PORTS; p++) hold_credits[p] = 0;
    end
    drain("reset end");
  endtask

  // Run selection
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) | 32'd1;
    $display("run %s, clock period %0.3f ns", test_name, period_ns);
    clear_state();
    for (int i = 0; i < HISTORY; i++)
      for (int k = 0; k < PORTS * 4; k++) history[i][k] = 0;

    // Hold reset for a few cycles from power-up
    rst_n = 0;
    repeat (6) @(negedge clk);
    now = 0;
    rst_n = 1;
    tick();

    case (test_name)
      "traffic": run_traffic();
      "far":     run_far();
      "wrap":    run_wrap();
      "reset":   run_reset();
      default:   fail($sformatf("unknown run %s", test_name));
    endcase

    $display("%s: %0d cycles, %0d descriptors, %0d grants, %0d late, %0d far, %0d accesses checked, %0d resets, %0d accesses ended by a reset",
             test_name, cycle_count, descriptors_sent, grants_seen, late_expected_total, far_expected_total,
             reads_checked, resets_applied, accesses_ended);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
