// Verifier slice reference model

package rsv_model_pkg;

  localparam int RING_LINES = 2048;
  localparam int DESCRIPTORS = 32;
  localparam int STORED_BYTES = 2048;
  localparam int RESERVATION_LINES = 128;
  localparam int MAX_LENGTH = 16383;

  localparam bit [1:0] END_ACCEPT = 2'd0;
  localparam bit [1:0] END_FAIL = 2'd1;
  localparam bit [1:0] END_PACKET_START = 2'd2;
  localparam bit [1:0] END_ERROR = 2'd3;

  localparam bit [6:0] ERROR_UNKNOWN_HANDLE = 7'd1;
  localparam bit [6:0] ERROR_NO_ENGINE = 7'd2;
  localparam bit [6:0] ERROR_ANCHOR_RANGE = 7'd3;
  localparam bit [6:0] ERROR_PAUSED = 7'd4;

  // Verdict cycles after the acceptance edge in an idle block
  localparam int IDLE_LATENCY_BASE = 9;
  localparam int IDLE_LATENCY_ZERO_BYTES = 5;

  localparam bit [1:0] TABLE_TRANSITION = 2'd0;
  localparam bit [1:0] TABLE_CLASS_MAP = 2'd1;
  localparam bit [1:0] TABLE_START_STATE = 2'd2;

  // Hit descriptor fields
  typedef struct {
    bit [9:0] handle;
    bit [13:0] anchor;
    bit [5:0] group;
    bit last;
    bit [15:0] tag;
  } hit_fields_t;

  function automatic bit [63:0] pack_hit(hit_fields_t hit);
    bit [63:0] word;
    word = '0;
    word[9:0] = hit.handle;
    word[23:10] = hit.anchor;
    word[29:24] = hit.group;
    word[30] = hit.last;
    word[46:31] = hit.tag;
    return word;
  endfunction

  function automatic bit [31:0] pack_verdict(bit [15:0] tag, bit [1:0] reason, bit [5:0] group, bit [6:0] value);
    bit [31:0] word;
    word[15:0] = tag;
    word[16] = (reason == END_ACCEPT);
    word[18:17] = reason;
    word[31:19] = {group, value};
    return word;
  endfunction

  function automatic string verdict_text(bit [31:0] word);
    return $sformatf("tag %0d match %0d reason %0d group %0d value %0d",
                     word[15:0], word[16], word[18:17], word[31:26], word[25:19]);
  endfunction

  typedef class rsv_hit;

  // One packet as the upstream sends it
  class rsv_packet;
    int serial;
    bit [9:0] handle;
    int length;
    byte unsigned data[];
    int hit_count;
    int hits_answered;
    bit last_hit_sent;
    bit first_accepted;
    bit tlast_accepted;
    int beats_accepted;
    bit interrupted;
    int stall_beat;
    longint first_beat_cycle;
    rsv_hit hits[$];

    function new(int packet_serial, bit [9:0] packet_handle, int packet_length);
      serial = packet_serial;
      handle = packet_handle;
      length = packet_length;
      data = new[packet_length];
      stall_beat = -1;
    endfunction

    function int beats();
      return (length + 63) / 64;
    endfunction

    function int recorded_length();
      return (length > MAX_LENGTH) ? MAX_LENGTH : length;
    endfunction

    function bit [63:0] keep(int beat);
      int count;
      count = length - 64 * beat;
      if (count >= 64)
        return '1;
      return (64'd1 << count) - 64'd1;
    endfunction

    function bit [511:0] beat_data(int beat);
      bit [511:0] word;
      word = '0;
      for (int i = 0; i < 64; i++)
        if (64 * beat + i < length)
          word[8 * i +: 8] = data[64 * beat + i];
      return word;
    endfunction
  endclass

  // One hit as the upstream sends it, after beat after_beat of its packet is accepted
  class rsv_hit;
    hit_fields_t fields;
    rsv_packet packet;
    int after_beat;
    bit check_latency;
    int latency_allowance;
    bit check_exact;
    bit must_be_paused;
  endclass

  // Outcome of one hit, kept until its verdict arrives
  class rsv_expectation;
    hit_fields_t hit;
    rsv_packet packet;
    bit [31:0] verdict;
    int steps;
    bit walked;
    bit allow_paused;
    bit must_be_paused;
    bit check_latency;
    int latency_allowance;
    bit check_exact;
    int exact_latency;
    longint beats_at_accept;
    bit pausable;
    bit may_be_lost;
    longint accept_cycle;
    int pause_epoch;
  endclass

  // Held packet descriptor
  class rsv_descriptor;
    rsv_packet packet;
    int base_line;
    int stored_beats;
    bit complete;
    int outstanding;
    bit last_received;
    bit current;
  endclass

  class rsv_model;
    int num_engines;

    // walk tables, with a flag per row that the bench has loaded it
    bit [127:0] transition[8][256];
    bit transition_loaded[8][256];
    bit [31:0] class_map[8][256];
    bit class_map_loaded[8][256];
    bit [6:0] start_state[8][8];
    bit start_state_loaded[8][8];

    // packet store in allocation order, oldest first
    rsv_descriptor held[$];
    int ring_head;
    int ring_tail;

    // pause state by group: possibly set, and certainly set
    bit pause_possible[64];
    bit pause_certain[64];
    int pause_epoch[64];

    // expected verdicts by hit tag
    rsv_expectation pending[int];

    // counters since the last core reset
    int unsigned packet_count;
    int unsigned hit_count;
    int unsigned verdict_count;
    int unsigned match_count;
    int unsigned error_count;
    int unsigned truncated_count;

    int mismatches;
    string problem;

    function new(int engines);
      num_engines = engines;
      core_reset();
      foreach (pause_possible[g]) begin
        pause_possible[g] = 0;
        pause_certain[g] = 0;
        pause_epoch[g] = 0;
      end
    endfunction

    // Clear everything that rst_n clears; tables and start states survive
    function void core_reset();
      held.delete();
      ring_head = 0;
      ring_tail = 0;
      packet_count = 0;
      hit_count = 0;
      verdict_count = 0;
      match_count = 0;
      error_count = 0;
      truncated_count = 0;
    endfunction

    // Table writes, applied when their write response is OKAY
    function void write_table(int engine, bit [1:0] table_code, bit [7:0] row, bit [127:0] data);
      case (table_code)
        TABLE_TRANSITION: begin
          transition[engine][row] = data;
          transition_loaded[engine][row] = 1;
        end
        TABLE_CLASS_MAP: begin
          class_map[engine][row] = data[31:0];
          class_map_loaded[engine][row] = 1;
        end
        TABLE_START_STATE: begin
          start_state[engine][row[2:0]] = data[6:0];
          start_state_loaded[engine][row[2:0]] = 1;
        end
        default: ;
      endcase
    endfunction

    // Expected STAGE contents after a table read
    function bit [127:0] read_table(int engine, bit [1:0] table_code, bit [7:0] row);
      case (table_code)
        TABLE_TRANSITION: return transition[engine][row];
        TABLE_CLASS_MAP: return {96'd0, class_map[engine][row]};
        TABLE_START_STATE: return {121'd0, start_state[engine][row[2:0]]};
        default: return '0;
      endcase
    endfunction

    function bit table_row_loaded(int engine, bit [1:0] table_code, bit [7:0] row);
      case (table_code)
        TABLE_TRANSITION: return transition_loaded[engine][row];
        TABLE_CLASS_MAP: return class_map_loaded[engine][row];
        TABLE_START_STATE: return start_state_loaded[engine][row[2:0]];
        default: return 0;
      endcase
    endfunction

    // Walk one hit through the tables; returns 0 when it reads a row that was never loaded
    function bit walk(hit_fields_t hit, rsv_packet packet, output bit [1:0] reason, output bit [6:0] value,
                      output int steps);
      int engine;
      int column;
      int position;
      bit [6:0] state;
      byte unsigned character;
      bit [3:0] class_code;
      bit [7:0] row;
      bit [15:0] entry;
      bit [6:0] limit;

      engine = hit.group[5:3];
      column = hit.group[2:0];
      steps = 0;
      reason = END_PACKET_START;
      value = 0;
      if (!start_state_loaded[engine][column]) begin
        problem = $sformatf("group %0d has no start state loaded", hit.group);
        return 0;
      end
      state = start_state[engine][column];
      if (hit.anchor == 0) begin
        value = state;
        return 1;
      end

      position = hit.anchor - 1;
      forever begin
        character = packet.data[position];
        if (!class_map_loaded[engine][character]) begin
          problem = $sformatf("engine %0d has no class-map row for byte 0x%02x", engine, character);
          return 0;
        end
        class_code = class_map[engine][character][4 * column +: 4];
        row = {state, class_code[3]};
        if (!transition_loaded[engine][row]) begin
          problem = $sformatf("engine %0d has no transition row %0d", engine, row);
          return 0;
        end
        entry = transition[engine][row][16 * class_code[2:0] +: 16];
        limit = entry[15:9];
        steps++;
        if (limit != 0 && steps > limit) begin
          reason = END_FAIL;
          value = entry[6:0];
          return 1;
        end
        if (entry[7]) begin
          reason = END_ACCEPT;
          value = entry[6:0];
          return 1;
        end
        if (entry[8]) begin
          reason = END_FAIL;
          value = entry[6:0];
          return 1;
        end
        state = entry[6:0];
        if (position == 0) begin
          reason = END_PACKET_START;
          value = state;
          return 1;
        end
        position--;
      end
    endfunction

    // Cycles from the acceptance edge to the verdict's valid when the block holds no other hit
    function int idle_latency(int steps);
      if (steps == 0)
        return IDLE_LATENCY_ZERO_BYTES;
      return 2 * steps + IDLE_LATENCY_BASE;
    endfunction

    // Packet intake
    function int free_lines();
      int used;
      // the head stays at an open packet's base until its tlast, and its whole reservation is in use
      used = ring_head - ring_tail;
      if (held.size() > 0 && !held[held.size() - 1].complete)
        used += RESERVATION_LINES;
      return RING_LINES - used;
    endfunction

    // Lower bound of the ring lines and descriptors that the block cannot have freed yet
    function void certainly_held(output int descriptors, output int lines);
      int oldest;
      descriptors = 0;
      oldest = -1;
      foreach (held[i]) begin
        if (!held[i].last_received || !held[i].complete) begin
          descriptors++;
          if (oldest < 0)
            oldest = held[i].base_line;
        end
      end
      lines = (oldest < 0) ? 0 : ring_head - oldest;
      if (held.size() > 0 && !held[held.size() - 1].complete)
        lines += RESERVATION_LINES;
    endfunction

    // Returns 0 when the first beat should not have been accepted
    function bit first_beat(rsv_packet packet);
      rsv_descriptor descriptor;
      int busy_descriptors;
      int busy_lines;
      bit room;

      certainly_held(busy_descriptors, busy_lines);
      room = (busy_descriptors < DESCRIPTORS) && (RING_LINES - busy_lines >= RESERVATION_LINES);
      if (!room)
        problem = $sformatf("first beat of handle %0d taken with %0d descriptors and %0d ring lines surely in use",
                            packet.handle, busy_descriptors, busy_lines);
      foreach (held[i])
        if (held[i].packet.handle == packet.handle)
          held[i].current = 0;
      descriptor = new();
      descriptor.packet = packet;
      descriptor.base_line = ring_head;
      descriptor.stored_beats = 0;
      descriptor.complete = 0;
      descriptor.outstanding = 0;
      descriptor.last_received = 0;
      descriptor.current = 1;
      held.push_back(descriptor);
      packet_count++;
      return room;
    endfunction

    function void beat_written(rsv_packet packet, bit last);
      rsv_descriptor descriptor;
      descriptor = find_packet(packet);
      if (descriptor == null)
        return;
      if (descriptor.stored_beats < 32)
        descriptor.stored_beats++;
      if (last) begin
        descriptor.complete = 1;
        ring_head = descriptor.base_line + 4 * descriptor.stored_beats;
        if (packet.length > STORED_BYTES)
          truncated_count++;
        try_release();
      end
    endfunction

    function rsv_descriptor find_packet(rsv_packet packet);
      foreach (held[i])
        if (held[i].packet == packet)
          return held[i];
      return null;
    endfunction

    function rsv_descriptor find_handle(bit [9:0] handle);
      foreach (held[i])
        if (held[i].current && held[i].packet.handle == handle)
          return held[i];
      return null;
    endfunction

    // Release every descriptor whose three conditions hold, then reclaim ring space in order
    function void try_release();
      for (int i = 0; i < held.size(); i++) begin
        if (held[i].last_received && held[i].outstanding == 0 && held[i].complete) begin
          held.delete(i);
          i--;
        end
      end
      if (held.size() > 0)
        ring_tail = held[0].base_line;
      else
        ring_tail = ring_head;
    endfunction

    // Hit acceptance: look up the handle and decide the expected verdict
    function rsv_expectation accept_hit(hit_fields_t hit, rsv_packet packet, longint cycle);
      rsv_expectation expectation;
      rsv_descriptor descriptor;
      bit [1:0] reason;
      bit [6:0] value;
      int steps;
      int engine;

      expectation = new();
      expectation.hit = hit;
      expectation.packet = packet;
      expectation.accept_cycle = cycle;
      expectation.walked = 0;
      expectation.steps = 0;
      expectation.allow_paused = 0;
      expectation.must_be_paused = 0;
      expectation.check_latency = 0;
      expectation.latency_allowance = 0;
      expectation.check_exact = 0;
      expectation.exact_latency = -1;
      expectation.beats_at_accept = 0;
      expectation.pausable = 0;
      expectation.may_be_lost = 0;
      hit_count++;
      engine = hit.group[5:3];

      descriptor = find_handle(hit.handle);
      if (descriptor == null) begin
        expectation.verdict = pack_verdict(hit.tag, END_ERROR, hit.group, ERROR_UNKNOWN_HANDLE);
        expectation.packet = null;
      end
      else begin
        if (descriptor.last_received)
          problem = $sformatf("hit tag %0d follows the last hit of handle %0d", hit.tag, hit.handle);
        descriptor.outstanding++;
        if (hit.last)
          descriptor.last_received = 1;
        expectation.packet = descriptor.packet;
        if (engine >= num_engines)
          expectation.verdict = pack_verdict(hit.tag, END_ERROR, hit.group, ERROR_NO_ENGINE);
        else if (hit.anchor > STORED_BYTES)
          expectation.verdict = pack_verdict(hit.tag, END_ERROR, hit.group, ERROR_ANCHOR_RANGE);
        else if (pause_certain[hit.group]) begin
          expectation.verdict = pack_verdict(hit.tag, END_ERROR, hit.group, ERROR_PAUSED);
          expectation.must_be_paused = 1;
        end
        else begin
          expectation.pausable = 1;
          expectation.allow_paused = pause_possible[hit.group];
          if (hit.anchor > descriptor.packet.recorded_length())
            expectation.verdict = pack_verdict(hit.tag, END_ERROR, hit.group, ERROR_ANCHOR_RANGE);
          else begin
            if (!walk(hit, descriptor.packet, reason, value, steps))
              mismatches++;
            expectation.verdict = pack_verdict(hit.tag, reason, hit.group, value);
            expectation.walked = 1;
            expectation.steps = steps;
            expectation.exact_latency = idle_latency(steps);
          end
        end
      end
      expectation.pause_epoch = pause_epoch[hit.group];
      pending[hit.tag] = expectation;
      return expectation;
    endfunction

    // Verdict handshake: returns 0 on a wrong, unknown or duplicate verdict and leaves the reason in problem
    function bit take_verdict(bit [31:0] word, output rsv_expectation expectation);
      int tag;
      bit paused_seen;
      bit good;
      rsv_descriptor descriptor;

      tag = word[15:0];
      expectation = null;
      if (!pending.exists(tag)) begin
        problem = $sformatf("verdict for no pending hit: %s", verdict_text(word));
        return 0;
      end
      expectation = pending[tag];
      pending.delete(tag);
      verdict_count++;
      if (word[16])
        match_count++;
      if (word[18:17] == END_ERROR)
        error_count++;

      paused_seen = (word == pack_verdict(tag, END_ERROR, expectation.hit.group, ERROR_PAUSED));
      if (expectation.must_be_paused)
        good = paused_seen;
      else if (paused_seen)
        good = expectation.pausable && (expectation.allow_paused || pause_possible[expectation.hit.group]
               || pause_epoch[expectation.hit.group] != expectation.pause_epoch);
      else
        good = (word == expectation.verdict);
      if (!good)
        problem = $sformatf("verdict %s, expected %s%s", verdict_text(word), verdict_text(expectation.verdict),
                            expectation.must_be_paused ? " (paused)" : "");

      if (expectation.packet != null) begin
        descriptor = find_packet(expectation.packet);
        if (descriptor != null) begin
          descriptor.outstanding--;
          try_release();
        end
      end
      return good;
    endfunction

    // Hits in flight at a core reset lose their verdicts
    function void mark_all_lost();
      foreach (pending[tag])
        pending[tag].may_be_lost = 1;
    endfunction

    function void drop_lost();
      int tags[$];
      foreach (pending[tag])
        if (pending[tag].may_be_lost)
          tags.push_back(tag);
      foreach (tags[i])
        pending.delete(tags[i]);
    endfunction

    // Pause bits as the bench drives them
    function void set_pause_possible(int group, bit paused);
      if (paused)
        pause_possible[group] = 1;
      else
        pause_certain[group] = 0;
      pause_epoch[group]++;
    endfunction

    function void set_pause_settled(int group, bit paused);
      pause_possible[group] = paused;
      pause_certain[group] = paused;
    endfunction

    // PAUSE clears only while both resets are in effect, as at power-up, and either reset alone keeps it. Paused
    // groups may answer either way from the first cycle of both resets until both have ended.
    function void both_resets_begin();
      foreach (pause_possible[group])
        if (pause_possible[group] || pause_certain[group])
          set_pause_possible(group, 0);
    endfunction

    function void both_resets_end();
      foreach (pause_possible[group])
        set_pause_settled(group, 0);
    endfunction

    function string take_problem();
      string text;
      text = problem;
      problem = "";
      return text;
    endfunction

    function bit tag_in_use(int tag);
      return pending.exists(tag);
    endfunction
  endclass

endpackage
