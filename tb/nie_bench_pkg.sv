// Testbench packet records

package nie_bench_pkg;
  import nie_reference_pkg::*;

  class nie_packet;
    int          port;
    int          flow;
    int          seq;
    int          length;
    int          gap;
    bit          issue_bounded;
    bit          empty_last;
    int unsigned uniform_draw;

    bit          started;
    bit          decided;
    bit          flushed;
    longint      first_time;
    longint      last_time;
    longint      arrival_slot;
    logic [127:0] profile[2];
    int          profiles;

    int          candidates;
    fate_t       fate[2];
    int          chosen;

    int          copies_seen;
    longint      egress_time;
    bit          uncontended;
    bit          counted;
    bit          late_allowed;

    function new(int port_number, int flow_id, int sequence_number, int length_bytes, int idle_before,
                 bit bounded);
      port = port_number;
      flow = flow_id;
      seq = sequence_number;
      length = length_bytes;
      gap = idle_before;
      issue_bounded = bounded;
      empty_last = 0;
      uniform_draw = 0;
      started = 0;
      decided = 0;
      flushed = 0;
      first_time = 0;
      last_time = 0;
      arrival_slot = 0;
      profiles = 0;
      candidates = 0;
      chosen = -1;
      copies_seen = 0;
      egress_time = 0;
      uncontended = 0;
      counted = 0;
      late_allowed = 0;
    endfunction

    // Beats that carry bytes, then an optional last beat with tkeep all low
    function int data_beats();
      return (length == 0) ? 1 : (length + 15) / 16;
    endfunction

    function int beats();
      return data_beats() + ((empty_last && length > 0) ? 1 : 0);
    endfunction

    function logic [7:0] data_byte(int index);
      case (index)
        0: return seq[7:0];
        1: return seq[15:8];
        2: return port[7:0];
        3: return flow[7:0];
        default: return 8'((seq * 31) + (index * 7) + (port * 3) + flow);
      endcase
    endfunction

    function logic [127:0] beat_data(int beat);
      logic [127:0] data;
      for (int i = 0; i < 16; i++) begin
        int index;
        index = beat * 16 + i;
        data[8*i +: 8] = (index < length) ? data_byte(index) : 8'hA5;
      end
      return data;
    endfunction

    function logic [15:0] beat_keep(int beat);
      int valid;
      if (beat >= data_beats()) return 16'h0000;
      if (beat < data_beats() - 1) return 16'hFFFF;
      valid = length - 16 * (data_beats() - 1);
      return (valid >= 16) ? 16'hFFFF : 16'((32'd1 << valid) - 1);
    endfunction

    function bit oversize();
      return length > MAX_LENGTH;
    endfunction

    // Copies the model allows, low and high
    function int copies_low();
      if (flushed || oversize() || !decided) return 0;
      if (candidates == 1 || chosen >= 0) begin
        fate_t f;
        f = fate[(chosen >= 0) ? chosen : 0];
        return f.lost ? 0 : (f.duplicated ? 2 : 1);
      end
      return (fate[0].duplicated && fate[1].duplicated) ? 2 : 1;
    endfunction

    function int copies_high();
      if (flushed || oversize() || !decided) return 0;
      if (candidates == 1 || chosen >= 0) begin
        fate_t f;
        f = fate[(chosen >= 0) ? chosen : 0];
        return f.lost ? 0 : (f.duplicated ? 2 : 1);
      end
      return (fate[0].duplicated || fate[1].duplicated) ? 2 : 1;
    endfunction

    function bit may_reorder();
      if (!decided) return 0;
      if (chosen >= 0) return fate[chosen].reordered;
      return fate[0].reordered || (candidates > 1 && fate[1].reordered);
    endfunction

    function longint slot_low();
      if (chosen >= 0 || candidates == 1) return fate[(chosen >= 0) ? chosen : 0].slot_low;
      return (fate[0].slot_low < fate[1].slot_low) ? fate[0].slot_low : fate[1].slot_low;
    endfunction

    function longint slot_high();
      if (chosen >= 0 || candidates == 1) return fate[(chosen >= 0) ? chosen : 0].slot_high;
      return (fate[0].slot_high > fate[1].slot_high) ? fate[0].slot_high : fate[1].slot_high;
    endfunction
  endclass

  class nie_axi_request;
    logic [15:0] address;
    logic [31:0] data;
    bit          write;
    bit          immediate;
    int          response;
    bit          done;
    longint      issued_cycle;
    longint      ready_cycle;
    longint      taken_cycle;
    longint      response_cycle;

    function new(logic [15:0] request_address, logic [31:0] write_data, bit is_write = 0);
      address = request_address;
      data = write_data;
      write = is_write;
      immediate = 0;
      response = -1;
      done = 0;
      issued_cycle = -1;
      ready_cycle = -1;
      taken_cycle = 0;
      response_cycle = -1;
    endfunction
  endclass

  class nie_report;
    static int    errors = 0;
    static string test_name = "";

    static function void error(longint now, string message);
      errors++;
      $display("ERROR %s: timebase %0d: %s", test_name, now, message);
      if (errors >= 25) begin
        $display("BENCH FAIL");
        $fatal(1, "too many mismatches");
      end
    endfunction
  endclass

endpackage
