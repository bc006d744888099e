// Walk engine unit testbench

`timescale 1ns/1ps

module rsv_walk_engine_tb;

  localparam int ENGINE_INDEX = 5;
  localparam int RING_BYTES = 2048 * 16;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.533 clk = !clk;

  // engine ports
  logic         hit_valid = 1'b0;
  logic [4:0]   hit_descriptor = '0;
  logic [10:0]  hit_base_line = '0;
  logic [11:0]  hit_anchor = '0;
  logic [5:0]   hit_group = '0;
  logic [15:0]  hit_tag = '0;
  logic         hit_credit;
  logic         line_req_valid;
  logic [10:0]  line_req_line;
  logic [2:0]   line_req_tag;
  logic         line_req_grant;
  logic         line_rsp_valid;
  logic [2:0]   line_rsp_tag;
  logic [127:0] line_rsp_data;
  logic         verdict_valid;
  logic [31:0]  verdict_data;
  logic [4:0]   verdict_descriptor;
  logic         verdict_credit = 1'b0;
  logic         table_req_valid = 1'b0;
  logic [1:0]   table_req_table = '0;
  logic [7:0]   table_req_row = '0;
  logic         table_req_write = 1'b0;
  logic [127:0] table_req_data = '0;
  logic         table_rsp_valid;
  logic [127:0] table_rsp_data;
  logic [7:0]   active_columns;

  rsv_walk_engine #(
    .PRESENT     (1'b1),
    .ENGINE_INDEX(ENGINE_INDEX)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .hit_valid         (hit_valid),
    .hit_descriptor    (hit_descriptor),
    .hit_base_line     (hit_base_line),
    .hit_anchor        (hit_anchor),
    .hit_group         (hit_group),
    .hit_tag           (hit_tag),
    .hit_credit        (hit_credit),
    .line_req_valid    (line_req_valid),
    .line_req_line     (line_req_line),
    .line_req_tag      (line_req_tag),
    .line_req_grant    (line_req_grant),
    .line_rsp_valid    (line_rsp_valid),
    .line_rsp_tag      (line_rsp_tag),
    .line_rsp_data     (line_rsp_data),
    .verdict_valid     (verdict_valid),
    .verdict_data      (verdict_data),
    .verdict_descriptor(verdict_descriptor),
    .verdict_credit    (verdict_credit),
    .table_req_valid   (table_req_valid),
    .table_req_table   (table_req_table),
    .table_req_row     (table_req_row),
    .table_req_write   (table_req_write),
    .table_req_data    (table_req_data),
    .table_rsp_valid   (table_rsp_valid),
    .table_rsp_data    (table_rsp_data),
    .active_columns    (active_columns)
  );

  // test selection and knobs
  string test_name = "random";
  int    errors = 0;
  int    cycle = 0;
  int    grant_percent = 100;
  int    credit_delay_max = 0;
  int    spurious_percent = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // bench copies of the packet ring and the tables
  logic [7:0]   ring [RING_BYTES];
  logic [31:0]  class_shadow [256];
  logic [127:0] transition_shadow [256];
  logic [6:0]   start_shadow [8];

  function automatic logic [127:0] ring_line(input logic [10:0] line);
    logic [127:0] value;
    for (int index = 0; index < 16; index++) begin
      value[8*index +: 8] = ring[16*line + index];
    end
    return value;
  endfunction

  // outcomes of the reference walk
  localparam int OUTCOME_ACCEPT = 0;
  localparam int OUTCOME_FAIL = 1;
  localparam int OUTCOME_LIMIT = 2;
  localparam int OUTCOME_START = 3;
  localparam int OUTCOME_ZERO = 4;

  int outcome_count [5] = '{default: 0};

  // walk a hit as the interface specifies
  function automatic logic [31:0] reference_walk(input logic [5:0] group, input logic [11:0] anchor,
                                                 input logic [10:0] base_line, input logic [15:0] tag,
                                                 output int bytes_walked, output int outcome);
    logic [6:0]   state;
    logic [2:0]   column;
    int           position;
    int           walked;
    logic [7:0]   value;
    logic [3:0]   byte_class;
    logic [15:0]  entry;
    logic [6:0]   limit;
    column = group[2:0];
    state = start_shadow[column];
    walked = 0;
    bytes_walked = 0;
    outcome = OUTCOME_ZERO;
    if (anchor == 0) begin
      return {group, state, 2'd2, 1'b0, tag};
    end
    position = anchor - 1;
    forever begin
      value = ring[(16 * base_line + position) % RING_BYTES];
      byte_class = class_shadow[value][4*column +: 4];
      entry = transition_shadow[{state, byte_class[3]}][16*byte_class[2:0] +: 16];
      walked++;
      bytes_walked = walked;
      limit = entry[15:9];
      outcome = OUTCOME_LIMIT;
      if (limit != 0 && walked > limit) return {group, entry[6:0], 2'd1, 1'b0, tag};
      outcome = OUTCOME_ACCEPT;
      if (entry[7]) return {group, entry[6:0], 2'd0, 1'b1, tag};
      outcome = OUTCOME_FAIL;
      if (entry[8]) return {group, entry[6:0], 2'd1, 1'b0, tag};
      state = entry[6:0];
      outcome = OUTCOME_START;
      if (position == 0) return {group, state, 2'd2, 1'b0, tag};
      position--;
    end
  endfunction

  // answer line requests three cycles after the grant

  logic [7:0]  grant_random;
  logic [14:0] response_pipe [3];
  logic [7:0]  tag_busy = '0;
  logic        spurious;
  logic [2:0]  spurious_tag;

  always @(negedge clk) grant_random = 8'($urandom_range(0, 99));

  assign line_req_grant = line_req_valid && (grant_random < grant_percent);

  initial begin
    for (int stage = 0; stage < 3; stage++) response_pipe[stage] = '0;
  end

  always @(posedge clk) begin
    if (line_req_valid && line_req_grant) begin
      if (tag_busy[line_req_tag]) fail($sformatf("line tag %0d requested twice", line_req_tag));
      tag_busy[line_req_tag] <= 1'b1;
      response_pipe[0] <= {1'b1, line_req_tag, line_req_line};
    end else begin
      response_pipe[0] <= '0;
    end
    response_pipe[1] <= response_pipe[0];
    response_pipe[2] <= response_pipe[1];
    if (response_pipe[2][14]) tag_busy[response_pipe[2][13:11]] <= 1'b0;
  end

  // inject responses for tags that have no request, which must be dropped
  always @(negedge clk) begin
    spurious = 1'b0;
    spurious_tag = 3'($urandom_range(0, 7));
    if (!response_pipe[2][14] && !tag_busy[spurious_tag] && !(line_req_valid && line_req_tag == spurious_tag)
        && $urandom_range(0, 99) < spurious_percent) begin
      spurious = 1'b1;
    end
  end

  assign line_rsp_valid = response_pipe[2][14] || spurious;
  assign line_rsp_tag = response_pipe[2][14] ? response_pipe[2][13:11] : spurious_tag;
  assign line_rsp_data = response_pipe[2][14] ? ring_line(response_pipe[2][10:0]) : {4{32'hdead_beef}};

  // check verdicts and return their credits

  logic [36:0] expected [int];
  int          sent_cycle [int];
  int          walk_length [int];
  logic [2:0]  in_flight_column [int];
  int          verdicts = 0;
  int          credits_owed [$];
  int          verdict_cycles [$];
  int          latency_errors = 0;
  bit          check_latency = 1'b0;
  bit          credit_stall = 1'b0;

  function automatic int expected_latency(input int length);
    return (length == 0) ? 2 : 2 * length + 6;
  endfunction

  always @(posedge clk) begin
    if (rst_n && verdict_valid) begin
      int key;
      key = int'(verdict_data[15:0]);
      if (!expected.exists(key)) begin
        fail($sformatf("verdict for unknown tag %0d", key));
      end else begin
        if ({verdict_descriptor, verdict_data} !== expected[key]) begin
          fail($sformatf("tag %0d: verdict %h descriptor %0d, expected %h descriptor %0d", key, verdict_data,
                         verdict_descriptor, expected[key][31:0], expected[key][36:32]));
        end
        if (check_latency && cycle - sent_cycle[key] != expected_latency(walk_length[key])) begin
          latency_errors++;
          fail($sformatf("tag %0d: %0d bytes took %0d cycles from hit to verdict", key, walk_length[key],
                         cycle - sent_cycle[key]));
        end
        expected.delete(key);
        in_flight_column.delete(key);
      end
      verdicts++;
      verdict_cycles.push_back(cycle);
      credits_owed.push_back(cycle + $urandom_range(0, credit_delay_max));
    end
  end

  always @(negedge clk) begin
    verdict_credit <= 1'b0;
    if (!rst_n) begin
      credits_owed.delete();
    end else if (!credit_stall && credits_owed.size() > 0 && credits_owed[0] <= cycle) begin
      void'(credits_owed.pop_front());
      verdict_credit <= 1'b1;
    end
  end

  // dispatch hits within the engine's credits

  typedef struct packed {
    logic [5:0]  group;
    logic [11:0] anchor;
    logic [10:0] base_line;
    logic [15:0] tag;
    logic [4:0]  descriptor;
  } hit_t;

  hit_t        hit_queue [$];
  int          hit_credits = rsv_pkg::ENGINE_HIT_CREDITS;
  logic [15:0] next_tag = 16'd1;

  always @(posedge clk) begin
    if (!rst_n) hit_credits <= rsv_pkg::ENGINE_HIT_CREDITS;
    else hit_credits <= hit_credits + int'(hit_credit) - int'(hit_valid);
    if (hit_valid) begin
      sent_cycle[int'(hit_tag)] = cycle;
      in_flight_column[int'(hit_tag)] = hit_group[2:0];
    end
  end

  always @(negedge clk) begin
    if (rst_n && hit_queue.size() > 0 && hit_credits > 0) begin
      hit_t hit;
      hit = hit_queue.pop_front();
      hit_valid <= 1'b1;
      hit_group <= hit.group;
      hit_anchor <= hit.anchor;
      hit_base_line <= hit.base_line;
      hit_tag <= hit.tag;
      hit_descriptor <= hit.descriptor;
    end else begin
      hit_valid <= 1'b0;
    end
  end

  // queue a hit with its reference verdict, keeping the engine fed
  task automatic send_hit(input logic [2:0] column, input logic [11:0] anchor, input logic [10:0] base_line);
    hit_t        hit;
    logic [31:0] verdict;
    int          length;
    int          outcome;
    while (hit_queue.size() > 1) @(negedge clk);
    hit.group = {3'(ENGINE_INDEX), column};
    hit.anchor = anchor;
    hit.base_line = base_line;
    hit.tag = next_tag;
    hit.descriptor = 5'($urandom_range(0, 31));
    verdict = reference_walk(hit.group, anchor, base_line, next_tag, length, outcome);
    outcome_count[outcome]++;
    expected[int'(next_tag)] = {hit.descriptor, verdict};
    walk_length[int'(next_tag)] = length;
    hit_queue.push_back(hit);
    next_tag++;
    if (next_tag == 0) next_tag = 16'd1;
  endtask

  // table port

  int table_accesses = 0;
  int table_worst = 0;

  task automatic table_access(input logic [1:0] kind, input logic [7:0] row, input bit write,
                              input logic [127:0] data, output logic [127:0] read_data);
    int waited;
    @(negedge clk);
    table_req_valid <= 1'b1;
    table_req_table <= kind;
    table_req_row <= row;
    table_req_write <= write;
    table_req_data <= data;
    @(negedge clk);
    table_req_valid <= 1'b0;
    table_req_data <= {4{$urandom()}};
    waited = 1;
    while (!table_rsp_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 12) begin
        fail($sformatf("table access %0d row %0d not answered within 12 cycles", kind, row));
        break;
      end
    end
    read_data = table_rsp_data;
    if (waited > table_worst) table_worst = waited;
    table_accesses++;
  endtask

  task automatic write_class(input int row, input logic [31:0] value);
    logic [127:0] unused_data;
    class_shadow[row] = value;
    table_access(rsv_pkg::TABLE_CLASS_MAP, 8'(row), 1'b1, {96'd0, value}, unused_data);
  endtask

  task automatic write_transition(input int row, input logic [127:0] value);
    logic [127:0] unused_data;
    transition_shadow[row] = value;
    table_access(rsv_pkg::TABLE_TRANSITION, 8'(row), 1'b1, value, unused_data);
  endtask

  task automatic write_start(input int column, input logic [6:0] value);
    logic [127:0] unused_data;
    start_shadow[column] = value;
    table_access(rsv_pkg::TABLE_START_STATE, 8'(column), 1'b1, {121'd0, value}, unused_data);
  endtask

  task automatic load_tables();
    for (int row = 0; row < 256; row++) write_class(row, class_shadow[row]);
    for (int row = 0; row < 256; row++) write_transition(row, transition_shadow[row]);
    for (int column = 0; column < 8; column++) write_start(column, start_shadow[column]);
  endtask

  // read back rows and rewrite them unchanged while walks run
  task automatic check_tables(input int count);
    logic [127:0] data;
    logic [1:0]   kind;
    int           row;
    for (int access = 0; access < count; access++) begin
      kind = 2'($urandom_range(0, 2));
      row = $urandom_range(0, 255);
      if (kind == rsv_pkg::TABLE_START_STATE) row = row % 8;
      table_access(kind, 8'(row), 1'b0, '0, data);
      case (kind)
        rsv_pkg::TABLE_CLASS_MAP: begin
          if (data !== {96'd0, class_shadow[row]}) fail($sformatf("class map row %0d read %h", row, data));
        end
        rsv_pkg::TABLE_TRANSITION: begin
          if (data !== transition_shadow[row]) fail($sformatf("transition row %0d read %h", row, data));
        end
        default: begin
          if (data !== {121'd0, start_shadow[row]}) fail($sformatf("start state %0d read %h", row, data));
        end
      endcase
      if ($urandom_range(0, 1) == 1) begin
        case (kind)
          rsv_pkg::TABLE_CLASS_MAP: write_class(row, class_shadow[row]);
          rsv_pkg::TABLE_TRANSITION: write_transition(row, transition_shadow[row]);
          default: write_start(row, start_shadow[row]);
        endcase
      end
      repeat ($urandom_range(0, 20)) @(negedge clk);
    end
  endtask

  // table contents

  // build random tables with rare ends and some limits
  task automatic build_random_tables(input int end_percent, input int limit_percent);
    logic [15:0] entry;
    int          draw;
    for (int index = 0; index < RING_BYTES; index++) ring[index] = 8'($urandom());
    for (int row = 0; row < 256; row++) class_shadow[row] = $urandom();
    for (int row = 0; row < 256; row++) begin
      for (int slot = 0; slot < 8; slot++) begin
        entry = '0;
        entry[6:0] = 7'($urandom());
        draw = $urandom_range(0, 99);
        if (draw < end_percent) entry[7] = 1'b1;
        else if (draw < 2 * end_percent) entry[8] = 1'b1;
        else if (draw < 2 * end_percent + 2) entry[8:7] = 2'b11;
        if ($urandom_range(0, 99) < limit_percent) entry[15:9] = 7'($urandom_range(1, 60));
        transition_shadow[row][16*slot +: 16] = entry;
      end
    end
    for (int column = 0; column < 8; column++) start_shadow[column] = 7'($urandom());
  endtask

  // chain states 0 to 31 and accept in state 31, so every walk takes 32 bytes
  task automatic build_chain_tables();
    logic [15:0] entry;
    for (int index = 0; index < RING_BYTES; index++) ring[index] = 8'($urandom());
    for (int row = 0; row < 256; row++) class_shadow[row] = $urandom();
    for (int row = 0; row < 256; row++) begin
      for (int slot = 0; slot < 8; slot++) begin
        entry = '0;
        if (row / 2 < 31) begin
          entry[6:0] = 7'(row / 2 + 1);
        end else begin
          entry[6:0] = 7'(100 + slot);
          entry[7] = 1'b1;
        end
        transition_shadow[row][16*slot +: 16] = entry;
      end
    end
    for (int column = 0; column < 8; column++) start_shadow[column] = 7'd0;
  endtask

  // anchors that favour line edges, short walks and the packet start
  function automatic logic [11:0] pick_anchor();
    int draw;
    draw = $urandom_range(0, 99);
    if (draw < 5) return 12'd0;
    if (draw < 25) return 12'($urandom_range(1, 40));
    if (draw < 40) return 12'(16 * $urandom_range(1, 127) + $urandom_range(0, 2) - 1);
    if (draw < 45) return 12'd2048;
    return 12'($urandom_range(1, 2048));
  endfunction

  // checks that run throughout

  // control outputs are never unknown once reset has acted
  always @(posedge clk) begin
    if (cycle > 16 && $isunknown({hit_credit, line_req_valid, verdict_valid, table_rsp_valid, active_columns})) begin
      fail("unknown control output");
    end
    if (hit_credits > rsv_pkg::ENGINE_HIT_CREDITS) fail("more hit credits than issued");
  end

  // report active columns for every queued or walking hit
  always @(posedge clk) begin
    foreach (in_flight_column[key]) begin
      if (rst_n && sent_cycle[key] < cycle && !active_columns[in_flight_column[key]]) begin
        fail($sformatf("column %0d of tag %0d not reported active", in_flight_column[key], key));
      end
    end
  end

  // watchdog
  initial begin
    #2ms;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // runs

  task automatic reset_engine();
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() > 0) fail($sformatf("%0d verdicts missing", expected.size()));
  endtask

  task automatic report_outcomes(input string run);
    $display("%s: walks ending in accept %0d, fail %0d, distance limit %0d, packet start %0d, no byte %0d", run,
             outcome_count[OUTCOME_ACCEPT], outcome_count[OUTCOME_FAIL], outcome_count[OUTCOME_LIMIT],
             outcome_count[OUTCOME_START], outcome_count[OUTCOME_ZERO]);
    for (int outcome = 0; outcome < 5; outcome++) begin
      if (outcome_count[outcome] == 0) fail($sformatf("%s: no walk with outcome %0d", run, outcome));
    end
  endtask

  // rewrite the start state and class-map nibbles of one column while the others walk
  int paused_column = -1;

  task automatic rewrite_column(input int column);
    logic [31:0] row_value;
    paused_column = column;
    while (hit_queue.size() > 0) @(negedge clk);
    repeat (2) @(negedge clk);
    while (active_columns[column]) @(negedge clk);
    $display("column %0d drained, rewriting it during traffic", column);
    write_start(column, 7'($urandom()));
    for (int row = 0; row < 256; row++) begin
      row_value = class_shadow[row];
      row_value[4*column +: 4] = 4'($urandom());
      write_class(row, row_value);
    end
    paused_column = -1;
  endtask

  function automatic logic [2:0] pick_column();
    logic [2:0] column;
    do begin
      column = 3'($urandom_range(0, 7));
    end while (int'(column) == paused_column);
    return column;
  endfunction

  task automatic run_random(input int hits);
    build_random_tables(4, 15);
    reset_engine();
    load_tables();
    $display("tables loaded, %0d hits follow", hits);
    grant_percent = 60;
    credit_delay_max = 12;
    spurious_percent = 5;
    fork
      begin
        for (int hit = 0; hit < hits; hit++) begin
          send_hit(pick_column(), pick_anchor(), 11'($urandom()));
          if ($urandom_range(0, 9) == 0) repeat ($urandom_range(1, 30)) @(negedge clk);
          if (hit % 500 == 499) $display("%0d hits sent, %0d verdicts", hit + 1, verdicts);
        end
      end
      begin
        check_tables(100);
        rewrite_column(6);
        check_tables(50);
      end
      begin
        repeat (3000) @(negedge clk);
        credit_stall = 1'b1;
        $display("verdict credits withheld");
        repeat (400) @(negedge clk);
        credit_stall = 1'b0;
      end
    join
    drain();
    $display("random: %0d verdicts, %0d table accesses, slowest table response %0d cycles", verdicts,
             table_accesses, table_worst);
    report_outcomes("random");
  endtask

  task automatic run_reset(input int rounds);
    logic [127:0] data;
    build_random_tables(4, 15);
    reset_engine();
    load_tables();
    grant_percent = 70;
    credit_delay_max = 6;
    spurious_percent = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int hit = 0; hit < $urandom_range(4, 40); hit++) begin
        send_hit(3'($urandom_range(0, 7)), pick_anchor(), 11'($urandom()));
      end
      repeat ($urandom_range(0, 60)) @(negedge clk);
      rst_n = 1'b0;
      repeat (16) @(negedge clk);
      hit_queue.delete();
      expected.delete();
      in_flight_column.delete();
      rst_n = 1'b1;

      // use every port in the first cycle after the reset
      fork
        send_hit(3'($urandom_range(0, 7)), pick_anchor(), 11'($urandom()));
        begin
          table_access(rsv_pkg::TABLE_START_STATE, 8'(round % 8), 1'b0, '0, data);
          if (data !== {121'd0, start_shadow[round % 8]}) fail("start state lost in the core reset");
        end
      join
      drain();
    end
    $display("reset: %0d core resets in mid-traffic, %0d verdicts checked", rounds, verdicts);
    report_outcomes("reset");
  endtask

  task automatic run_throughput(input int hits);
    int first;
    int last;
    int window;
    real per_kcycle;
    build_chain_tables();
    reset_engine();
    load_tables();
    grant_percent = 100;
    credit_delay_max = 2;
    spurious_percent = 0;
    fork
      for (int hit = 0; hit < hits; hit++) begin
        send_hit(3'($urandom_range(0, 7)), 12'($urandom_range(40, 2048)), 11'($urandom()));
      end
    join
    drain();
    foreach (walk_length[key]) begin
      if (walk_length[key] != 32) fail($sformatf("tag %0d walks %0d bytes", key, walk_length[key]));
    end
    first = verdict_cycles[20];
    last = verdict_cycles[hits - 21];
    window = last - first;
    per_kcycle = 1000.0 * real'(hits - 41) / real'(window);
    $display("FIGURE walks_per_kcycle %0.2f", per_kcycle);
    $display("throughput: %0d walks of 32 bytes in %0d cycles, %0.2f cycles a walk", hits - 41, window,
             real'(window) / real'(hits - 41));
    if (per_kcycle < 31.0) fail($sformatf("throughput %0.2f walks per 1000 cycles is below 31.0", per_kcycle));
  endtask

  task automatic run_latency(input int hits);
    build_random_tables(6, 10);
    reset_engine();
    load_tables();
    grant_percent = 100;
    credit_delay_max = 0;
    spurious_percent = 0;
    check_latency = 1'b1;
    for (int hit = 0; hit < hits; hit++) begin
      send_hit(3'($urandom_range(0, 7)), pick_anchor(), 11'($urandom()));
      drain();
      repeat ($urandom_range(2, 5)) @(negedge clk);
    end
    $display("latency: %0d isolated hits, verdict 2N + 6 cycles after the hit (2 for no byte), %0d misses", hits,
             latency_errors);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("walk engine bench, test %s", test_name);
    case (test_name)
      "random": run_random(3000);
      "reset": run_reset(40);
      "throughput": run_throughput(1000);
      "latency": run_latency(200);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
