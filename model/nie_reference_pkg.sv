// Impairment engine reference model

package nie_reference_pkg;

  localparam int FLOWS = 256;
  localparam int LEAD_SLOTS = 6;
  localparam int MAX_OFFSET = 500;
  localparam int MAX_LENGTH = 16383;
  localparam int CELLS = 512;
  localparam int DESCRIPTORS = 512;
  localparam longint NEVER = 64'h0fff_ffff_ffff_ffff;

  localparam logic [31:0] SEED0_RESET = 32'h1234_5678;
  localparam logic [31:0] SEED1_RESET = 32'h9E37_79B9;
  localparam logic [31:0] SEED2_RESET = 32'h2545_F491;

  typedef struct {
    int unsigned reorder_prob;
    int unsigned duplicate_prob;
    int unsigned good_to_bad;
    int unsigned bad_to_good;
    int unsigned loss_good;
    int unsigned loss_bad;
    int unsigned delay;
    int unsigned jitter;
    bit          triangular;
    bit          flag;
    int unsigned spare;
  } profile_t;

  typedef struct {
    int unsigned transition;
    int unsigned loss;
    int unsigned duplicate;
    int unsigned reorder;
    int unsigned uniform;
  } draws_t;

  typedef struct {
    bit          oversize;
    bit          lost;
    bit          duplicated;
    bit          reordered;
    bit          saturated;
    bit          state_after;
    int unsigned jitter;
    int unsigned offset_low;
    int unsigned offset_high;
    longint      slot_low;
    longint      slot_high;
  } fate_t;

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] seed_value(logic [31:0] written);
    return (written == 0) ? 32'd1 : written;
  endfunction

  function automatic profile_t unpack_profile(logic [127:0] bits);
    profile_t p;
    p.reorder_prob   = bits[15:0];
    p.duplicate_prob = bits[31:16];
    p.good_to_bad    = bits[47:32];
    p.bad_to_good    = bits[63:48];
    p.loss_good      = bits[79:64];
    p.loss_bad       = bits[95:80];
    p.delay          = bits[104:96];
    p.jitter         = bits[113:105];
    p.triangular     = bits[114];
    p.flag           = bits[115];
    p.spare          = bits[127:116];
    return p;
  endfunction

  function automatic logic [127:0] pack_profile(profile_t p);
    logic [127:0] bits;
    bits[15:0]    = p.reorder_prob[15:0];
    bits[31:16]   = p.duplicate_prob[15:0];
    bits[47:32]   = p.good_to_bad[15:0];
    bits[63:48]   = p.bad_to_good[15:0];
    bits[79:64]   = p.loss_good[15:0];
    bits[95:80]   = p.loss_bad[15:0];
    bits[104:96]  = p.delay[8:0];
    bits[113:105] = p.jitter[8:0];
    bits[114]     = p.triangular;
    bits[115]     = p.flag;
    bits[127:116] = p.spare[11:0];
    return bits;
  endfunction

  function automatic logic [127:0] make_profile(int unsigned delay, int unsigned jitter = 0,
                                                int unsigned duplicate_prob = 0,
                                                int unsigned reorder_prob = 0,
                                                int unsigned good_to_bad = 0,
                                                int unsigned bad_to_good = 0,
                                                int unsigned loss_good = 0,
                                                int unsigned loss_bad = 0,
                                                bit triangular = 0);
    profile_t p;
    p.reorder_prob   = reorder_prob;
    p.duplicate_prob = duplicate_prob;
    p.good_to_bad    = good_to_bad;
    p.bad_to_good    = bad_to_good;
    p.loss_good      = loss_good;
    p.loss_bad       = loss_bad;
    p.delay          = delay;
    p.jitter         = jitter;
    p.triangular     = triangular;
    p.flag           = 0;
    p.spare          = 0;
    return pack_profile(p);
  endfunction

  function automatic int unsigned jitter_value(profile_t p, int unsigned u);
    if (p.triangular)
      return (((u >> 8) & 32'hff) + (u & 32'hff)) * (p.jitter + 1) >> 9;
    return ((u & 32'hffff) * (p.jitter + 1)) >> 16;
  endfunction

  // Slots in a run stay far below 2^30, so the modular order clamp is a plain maximum
  function automatic longint later_of(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint slot_of(longint timebase);
    return (timebase < 0) ? -((-timebase + 3) / 4) : timebase / 4;
  endfunction

  class nie_port_model;
    int          port;
    logic [31:0] generator[3];
    bit          loss_state[FLOWS];
    longint      last_low[FLOWS];
    longint      last_high[FLOWS];

    int unsigned rx_packets;
    int unsigned lost_packets;
    int unsigned duplicated_packets;
    int unsigned reordered_packets;
    int unsigned saturated_packets;
    int unsigned oversize_packets;

    function new(int port_number);
      port = port_number;
      reset();
    endfunction

    function void reset();
      generator[0] = SEED0_RESET;
      generator[1] = SEED1_RESET;
      generator[2] = SEED2_RESET;
      foreach (loss_state[flow]) begin
        loss_state[flow] = 0;
        last_low[flow] = 0;
        last_high[flow] = 0;
      end
      rx_packets = 0;
      lost_packets = 0;
      duplicated_packets = 0;
      reordered_packets = 0;
      saturated_packets = 0;
      oversize_packets = 0;
    endfunction

    // Step all three generators once and take the draws from the new values
    function draws_t draw();
      draws_t d;
      foreach (generator[i]) generator[i] = xorshift(generator[i]);
      d.transition = generator[0][31:16];
      d.loss       = generator[0][15:0];
      d.duplicate  = generator[1][31:16];
      d.reorder    = generator[1][15:0];
      d.uniform    = generator[2][15:0];
      return d;
    endfunction

    // Decide one packet under one profile without changing any state
    function fate_t evaluate(int flow, logic [127:0] profile_bits, draws_t d,
                             int unsigned reorder_low, int unsigned reorder_high);
      fate_t f;
      profile_t p;
      bit state;
      int unsigned loss_prob;
      int unsigned extra_low;
      int unsigned extra_high;
      p = unpack_profile(profile_bits);
      f = '{default: 0};
      state = loss_state[flow];

      if (!state && d.transition < p.good_to_bad) state = 1;
      else if (state && d.transition < p.bad_to_good) state = 0;
      f.state_after = state;
      loss_prob = state ? p.loss_bad : p.loss_good;
      f.lost = d.loss < loss_prob;
      if (f.lost) return f;

      f.duplicated = d.duplicate < p.duplicate_prob;
      f.reordered = d.reorder < p.reorder_prob;
      f.jitter = jitter_value(p, d.uniform);

      extra_low = f.reordered ? reorder_low : 0;
      extra_high = f.reordered ? reorder_high : 0;
      f.offset_low = p.delay + f.jitter + extra_low;
      f.offset_high = p.delay + f.jitter + extra_high;
      if (f.offset_low > MAX_OFFSET) f.saturated = 1;
      if (f.offset_low > MAX_OFFSET) f.offset_low = MAX_OFFSET;
      if (f.offset_high > MAX_OFFSET) f.offset_high = MAX_OFFSET;
      return f;
    endfunction

    // Place a decided packet: release slot range from the arrival slot and the issue slot range
    function fate_t place(int flow, fate_t f, longint arrival_slot, longint issue_low, longint issue_high);
      longint base_low;
      longint base_high;
      base_low = arrival_slot + f.offset_low;
      base_high = arrival_slot + f.offset_high;
      f.slot_low = later_of(base_low, issue_low + LEAD_SLOTS);
      f.slot_high = (issue_high >= NEVER) ? NEVER : later_of(base_high, issue_high + LEAD_SLOTS);
      f.slot_low = later_of(f.slot_low, last_low[flow]);
      f.slot_high = (f.slot_high >= NEVER) ? NEVER : later_of(f.slot_high, last_high[flow]);
      return f;
    endfunction

    // Write back the flow state and count the decisions of a packet
    function void commit(int flow, fate_t f);
      loss_state[flow] = f.state_after;
      if (f.lost) begin
        lost_packets++;
        return;
      end
      if (!f.reordered) begin
        last_low[flow] = f.slot_low;
        last_high[flow] = f.slot_high;
      end
      if (f.reordered) reordered_packets++;
      if (f.saturated) saturated_packets++;
    endfunction
  endclass

  // Check the model against hand-computed values, return the number of mismatches
  function automatic int self_test();
    int errors;
    logic [31:0] x;
    logic [31:0] expected0[3];
    logic [31:0] expected2[3];
    profile_t p;
    errors = 0;

    expected0 = '{32'h8798_5AA5, 32'h155B_24A3, 32'h4820_F4C4};
    expected2 = '{32'hE124_B63A, 32'h8B9A_74AB, 32'h64E1_B3AC};
    x = SEED0_RESET;
    foreach (expected0[i]) begin
      x = xorshift(x);
      if (x !== expected0[i]) errors++;
    end
    x = SEED2_RESET;
    foreach (expected2[i]) begin
      x = xorshift(x);
      if (x !== expected2[i]) errors++;
    end
    if (xorshift(32'd1) !== 32'h0004_2021) errors++;
    if (xorshift(32'h9E37_79B9) !== 32'h510C_4619) errors++;
    if (seed_value(0) !== 32'd1) errors++;

    p = unpack_profile(make_profile(.delay(7), .jitter(300)));
    if (jitter_value(p, 32'hB63A) != 214) errors++;
    if (jitter_value(p, 32'h0000) != 0) errors++;
    p.triangular = 1;
    if (jitter_value(p, 32'hB63A) != 141) errors++;
    p.jitter = 511;
    if (jitter_value(p, 32'hFFFF) != 510) errors++;
    p.triangular = 0;
    if (jitter_value(p, 32'hFFFF) != 511) errors++;
    if (p.delay != 7) errors++;
    return errors;
  endfunction

endpackage
