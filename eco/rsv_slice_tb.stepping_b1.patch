--- a/tb/rsv_slice_tb.sv
+++ b/tb/rsv_slice_tb.sv
@@ -14,6 +14,11 @@
   localparam int CORE_RESET_SETTLE = 8;
   localparam int LITE_RESET_SETTLE = 4;
 
+  // Core edges from the edge that samples an error transfer, or the first low rst_n, to the first edge whose
+  // sampled STATUS shows the new error code
+  localparam int ERROR_CODE_DELAY = 2;
+  localparam int ERROR_CODE_RESET_DELAY = 4;
+
   localparam bit [15:0] ADDRESS_ID = 16'h0000;
   localparam bit [15:0] ADDRESS_CONFIG = 16'h0004;
   localparam bit [15:0] ADDRESS_STATUS = 16'h0008;
@@ -279,6 +284,7 @@
     bit [31:0] data;
     int latency;
     bit aborted;
+    longint data_cycle;
   } axi_result_t;
 
   axi_request_t write_requests[$];
@@ -306,6 +312,23 @@
   bit stage_known[4];
   bit [63:0] pause_bits;
   longint read_address_lite_cycle;
+  longint read_data_cycle;
+
+  // expected STATUS error code, as a list of changes in cycle order
+  typedef struct {
+    longint cycle;
+    bit [2:0] code;
+  } code_change_t;
+
+  code_change_t error_code_changes[$];
+  bit rst_n_sampled;
+  longint error_transfer_cycle;
+  bit [2:0] error_transfer_code;
+  longint previous_transfer_cycle;
+  bit [2:0] previous_transfer_code;
+  longint error_transfers;
+  longint core_reset_cycle;
+  int status_reads_checked;
 
   // Initial values
   initial begin
@@ -418,6 +441,15 @@
     write_handshake_cycle = 0;
     pause_bits = '0;
     read_address_lite_cycle = 0;
+    read_data_cycle = 0;
+    rst_n_sampled = 1;
+    error_transfer_cycle = 0;
+    error_transfer_code = 0;
+    previous_transfer_cycle = 0;
+    previous_transfer_code = 0;
+    error_transfers = 0;
+    core_reset_cycle = 0;
+    status_reads_checked = 0;
     foreach (stage_shadow[i]) begin
       stage_shadow[i] = '0;
       stage_known[i] = 1;
@@ -436,6 +468,13 @@
     if (lite_edge)
       lite_cycle++;
 
+    // The core registers clear on the third edge after the one that first samples rst_n low.
+    if (!rst_n && rst_n_sampled) begin
+      expect_error_code(cycle + ERROR_CODE_RESET_DELAY, 3'd0);
+      core_reset_cycle = cycle;
+    end
+    rst_n_sampled = rst_n;
+
     // Judge no output until each reset has been low for its minimum length, since the reset trees are pipelined
     // and a random start state can show anything before then.
     if (!rst_n && core_reset_low_cycles >= 15)
@@ -576,6 +615,14 @@
       good = model.take_verdict(m_vrd_data, expectation);
       if (!good)
         fail($sformatf("verdict at cycle %0d: %s", cycle, model.take_problem()));
+      if (m_vrd_data[18:17] == END_ERROR) begin
+        expect_error_code(cycle + ERROR_CODE_DELAY, model.last_error_code);
+        previous_transfer_cycle = error_transfer_cycle;
+        previous_transfer_code = error_transfer_code;
+        error_transfer_cycle = cycle;
+        error_transfer_code = m_vrd_data[21:19];
+        error_transfers++;
+      end
       if (expectation != null) begin
         walked = expectation.walked && m_vrd_data[18:17] != END_ERROR;
         if (walked) begin
@@ -686,6 +733,7 @@
           result.data = '0;
           result.latency = int'(write_response_appear - 1 - write_data_lite_cycle);
           result.aborted = 0;
+          result.data_cycle = 0;
           axi_results[write_id] = result;
           write_busy = 0;
         end
@@ -695,6 +743,11 @@
         read_address_done = 1;
         read_address_lite_cycle = lite_cycle;
       end
+
+      // The read data were registered at the previous register edge from the core state sampled there.
+      if (s_axil_rvalid === 1'b1 && !(r_valid_before && !r_ready_before))
+        read_data_cycle = cycle - 2;
+
       if (read_data_fire) begin
         if (!read_busy || !read_address_done)
           fail("read data without a read in flight");
@@ -703,6 +756,7 @@
           result.data = s_axil_rdata;
           result.latency = 0;
           result.aborted = 0;
+          result.data_cycle = read_data_cycle;
           axi_results[read_id] = result;
           read_busy = 0;
         end
@@ -790,6 +844,7 @@
     result.data = '0;
     result.latency = 0;
     result.aborted = 1;
+    result.data_cycle = 0;
     if (write_busy)
       axi_results[write_id] = result;
     if (read_busy)
@@ -1146,8 +1201,46 @@
       fail($sformatf("read of %h cut by a reset", address));
     else if (result.response != expected)
       fail($sformatf("read of %h answered %b, expected %b", address, result.response, expected));
+    else if (address == ADDRESS_STATUS)
+      check_status_code(result);
   endtask
 
+  // STATUS error code
+
+  // Insert a change after those of earlier or equal cycles, and forget changes that no read can reach
+  function automatic void expect_error_code(longint from_cycle, bit [2:0] code);
+    code_change_t change;
+    int index;
+    change.cycle = from_cycle;
+    change.code = code;
+    index = error_code_changes.size();
+    while (index > 0 && error_code_changes[index - 1].cycle > from_cycle)
+      index--;
+    error_code_changes.insert(index, change);
+    while (error_code_changes.size() > 1 && error_code_changes[1].cycle < cycle - 20000)
+      void'(error_code_changes.pop_front());
+  endfunction
+
+  function automatic bit expected_error_code(longint at_cycle, output bit [2:0] code);
+    code = 0;
+    for (int index = error_code_changes.size() - 1; index >= 0; index--)
+      if (error_code_changes[index].cycle <= at_cycle) begin
+        code = error_code_changes[index].code;
+        return 1;
+      end
+    return 0;
+  endfunction
+
+  function automatic void check_status_code(axi_result_t result);
+    bit [2:0] code;
+    if (!expected_error_code(result.data_cycle, code))
+      fail($sformatf("STATUS read shows cycle %0d, before the first reset", result.data_cycle));
+    else if (result.data[30:28] != code)
+      fail($sformatf("STATUS shows error code %0d from cycle %0d, model %0d (STATUS %h)", result.data[30:28],
+                     result.data_cycle, code, result.data));
+    status_reads_checked++;
+  endfunction
+
   task automatic expect_register(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = '1);
     bit [31:0] data;
     register_read(address, data);
@@ -1372,7 +1465,7 @@
 
   task automatic check_identity();
     bit [31:0] config_word;
-    expect_register(ADDRESS_ID, 32'h5253_5611);
+    expect_register(ADDRESS_ID, 32'h5253_5612);
     register_read(ADDRESS_CONFIG, config_word);
     if (engines == 0) begin
       engines = config_word[3:0];
@@ -2732,6 +2825,274 @@
     check_quiet_state();
   endtask
 
+  // STATUS error codes
+
+  // Wait until every queued hit has its verdict and the last code has reached STATUS
+  task automatic settle_verdicts();
+    while (hit_queue.size() > 0 || model.pending.size() > 0)
+      @(sampled);
+    wait_cycles(ERROR_CODE_DELAY);
+  endtask
+
+  task automatic expect_status_code(bit [2:0] code, string what);
+    bit [31:0] status;
+    register_read(ADDRESS_STATUS, status);
+    if (status[30:28] != code)
+      fail($sformatf("error code %s: STATUS[30:28] reads %0d, expected %0d", what, status[30:28], code));
+    $display("[%0t] error code %s: STATUS[30:28] reads %0d, expected %0d", $time, what, status[30:28], code);
+  endtask
+
+  // Start a STATUS read without waiting for it
+  function automatic int start_status_read();
+    int request_id;
+    request_id = axi_next_id++;
+    read_requests.push_back('{id: request_id, address: ADDRESS_STATUS, data: 0, strobe: 0});
+    return request_id;
+  endfunction
+
+  task automatic finish_status_read(input int request_id, output axi_result_t result);
+    while (!axi_results.exists(request_id))
+      @(sampled);
+    result = axi_results[request_id];
+    axi_results.delete(request_id);
+    if (result.aborted || result.response != RESP_OKAY)
+      fail($sformatf("STATUS read answered %b%s", result.response, result.aborted ? ", cut by a reset" : ""));
+    else
+      check_status_code(result);
+  endtask
+
+  // A walk of the packet whose verdict carries bits [21:19] other than 0 and the given code
+  function automatic rsv_hit walk_avoiding(rsv_packet packet, bit [2:0] code, output bit [6:0] value);
+    hit_fields_t fields;
+    bit [1:0] reason;
+    int steps;
+    for (int tries = 0; tries < 1000; tries++) begin
+      fields.handle = packet.handle;
+      fields.anchor = random_range(1, packet.length);
+      fields.group = walk_group();
+      fields.last = 0;
+      fields.tag = 0;
+      if (model.walk(fields, packet, reason, value, steps) && value[2:0] != code && value[2:0] != 0)
+        return held_hit(packet, fields.group, fields.anchor);
+      void'(model.take_problem());
+    end
+    fail($sformatf("no walk found whose verdict avoids bits [21:19] = %0d", code));
+    return held_hit(packet, walk_group(), 1);
+  endfunction
+
+  // A hit answered with error 1, or with error 3 on the held packet
+  function automatic rsv_hit error_hit(rsv_packet packet, bit [2:0] code);
+    if (code == 1)
+      return loose_hit(unused_handle(), walk_group(), random_range(0, 100));
+    return held_hit(packet, walk_group(), random_range(2049, 16383));
+  endfunction
+
+  // Every code that the engine count allows, walked and held verdicts, reads racing transfers and resets
+  task automatic run_error_codes();
+    rsv_packet packet;
+    axi_result_t result;
+    bit [6:0] value;
+    bit [2:0] old_code;
+    bit [2:0] new_code;
+    bit [2:0] code;
+    bit distances[int];
+    int group;
+    int request_id;
+    int distance;
+    int offset;
+    longint transfers;
+    longint walks;
+    longint reset_end;
+
+    load_random_tables();
+
+    // a packet that stays held, since none of its hits is flagged last
+    packet = make_packet(600);
+    packet_queue.push_back(packet);
+    while (!packet.tlast_accepted)
+      @(sampled);
+    wait_cycles(4);
+    expect_status_code(0, "0 after the first core reset");
+
+    // each code in turn, so that every one changes the field
+    hit_queue.push_back(error_hit(packet, 1));
+    settle_verdicts();
+    expect_status_code(1, "1 after an unknown handle");
+    hit_queue.push_back(error_hit(packet, 3));
+    settle_verdicts();
+    expect_status_code(3, "3 after an anchor above 2048");
+    if (engines < 8) begin
+      hit_queue.push_back(held_hit(packet, absent_group(), random_range(0, 100)));
+      settle_verdicts();
+      expect_status_code(2, "2 after a group without an engine");
+    end
+    else
+      $display("[%0t] error code 2 not provoked: all %0d engines are present", $time, engines);
+    hit_queue.push_back(error_hit(packet, 1));
+    settle_verdicts();
+    hit_queue.push_back(held_hit(packet, walk_group(), random_range(601, 2048)));
+    settle_verdicts();
+    expect_status_code(3, "3 after an anchor past the packet's end");
+    group = walk_group();
+    set_pause(64'h1 << group);
+    hit_queue.push_back(held_hit(packet, group, random_range(1, 600)));
+    settle_verdicts();
+    expect_status_code(4, "4 after a paused group");
+    set_pause(64'h0);
+
+    // a walked verdict leaves the code
+    walks = walked_verdicts;
+    hit_queue.push_back(walk_avoiding(packet, 4, value));
+    settle_verdicts();
+    if (walked_verdicts != walks + 1)
+      fail("the walk after error 4 was not answered by a walked verdict");
+    expect_status_code(4, $sformatf("4 after a walked verdict with bits [21:19] = %0d", value[2:0]));
+
+    // two error verdicts back to back, the second held on the port while m_vrd_ready is low
+    verdict_stall = 1;
+    hit_queue.push_back(error_hit(packet, 1));
+    hit_queue.push_back(error_hit(packet, 3));
+    while (hit_queue.size() > 0)
+      @(sampled);
+    wait_cycles(20);
+    expect_status_code(4, "4 with errors 1 and 3 waiting on the port");
+    transfers = error_transfers;
+    verdict_stall = 0;
+    @(sampled);
+    verdict_stall = 1;
+    wait_cycles(4);
+    if (error_transfers != transfers + 1 || !verdict_valid_before || verdict_data_before[18:17] != END_ERROR
+        || verdict_data_before[21:19] != 3'd3)
+      fail($sformatf("after one cycle of m_vrd_ready, %0d error verdicts went and the port holds %h (valid %0d)",
+                     error_transfers - transfers, verdict_data_before, verdict_valid_before));
+    expect_status_code(1, "1 after the first transfer, with error 3 held on the port");
+    verdict_stall = 0;
+    settle_verdicts();
+    expect_status_code(3, "3 after the held verdict's transfer");
+
+    // two error verdicts on consecutive edges
+    group = walk_group();
+    set_pause(64'h1 << group);
+    verdict_stall = 1;
+    hit_queue.push_back(held_hit(packet, group, random_range(1, 600)));
+    hit_queue.push_back(error_hit(packet, 1));
+    while (hit_queue.size() > 0)
+      @(sampled);
+    wait_cycles(20);
+    transfers = error_transfers;
+    verdict_stall = 0;
+    settle_verdicts();
+    if (error_transfers != transfers + 2 || error_transfer_cycle != previous_transfer_cycle + 1
+        || {previous_transfer_code, error_transfer_code} != {3'd4, 3'd1})
+      fail($sformatf("errors 4 and 1 went as %0d transfers, codes %0d and %0d, at cycles %0d and %0d",
+                     error_transfers - transfers, previous_transfer_code, error_transfer_code,
+                     previous_transfer_cycle, error_transfer_cycle));
+    expect_status_code(1, $sformatf("1 after errors 4 and 1 transferred at cycles %0d and %0d",
+                                    previous_transfer_cycle, error_transfer_cycle));
+    set_pause(64'h0);
+
+    // reads whose data are taken in each cycle around an error transfer
+    for (offset = 0; offset < 10; offset++) begin
+      old_code = model.last_error_code;
+      new_code = (old_code == 1) ? 3 : 1;
+      verdict_stall = 1;
+      hit_queue.push_back(error_hit(packet, new_code));
+      while (hit_queue.size() > 0)
+        @(sampled);
+      wait_cycles(20);
+      request_id = start_status_read();
+      wait_cycles(offset);
+      verdict_stall = 0;
+      @(sampled);
+      verdict_stall = 1;
+      finish_status_read(request_id, result);
+      distance = int'(result.data_cycle - error_transfer_cycle);
+      distances[distance] = 1;
+      code = (distance >= ERROR_CODE_DELAY) ? new_code : old_code;
+      if (result.data[30:28] != code)
+        fail($sformatf("error code read %0d cycles after a transfer: %0d, expected %0d", distance,
+                       result.data[30:28], code));
+      $display("[%0t] error code read from %0d cycles after error %0d replaced %0d: reads %0d, expected %0d", $time,
+               distance, new_code, old_code, result.data[30:28], code);
+      verdict_stall = 0;
+      settle_verdicts();
+    end
+    if (!distances.exists(ERROR_CODE_DELAY - 1) || !distances.exists(ERROR_CODE_DELAY))
+      fail($sformatf("no read showed cycle %0d or %0d after an error transfer", ERROR_CODE_DELAY - 1,
+                     ERROR_CODE_DELAY));
+
+    // an AXI4-Lite reset alone keeps the code
+    code = model.last_error_code;
+    lite_reset_pulse(8);
+    expect_status_code(code, $sformatf("%0d after an AXI4-Lite reset alone", code));
+
+    // reads whose data are taken in each cycle around the core reset's edge
+    distances.delete();
+    for (int trial = 0; trial < 10; trial++) begin
+      offset = trial / 2 - 2;
+      hit_queue.push_back(loose_hit(unused_handle(), walk_group(), random_range(0, 100)));
+      settle_verdicts();
+      while (cycle % 2 != trial % 2)
+        @(sampled);
+      if (offset < 0) begin
+        request_id = start_status_read();
+        wait_cycles(-offset);
+        core_reset_left = 16;
+      end
+      else begin
+        core_reset_left = 16;
+        wait_cycles(offset);
+        request_id = start_status_read();
+      end
+      finish_status_read(request_id, result);
+      while (rst_n)
+        @(sampled);
+      distance = int'(result.data_cycle - core_reset_cycle);
+      distances[distance] = 1;
+      code = (distance >= ERROR_CODE_RESET_DELAY) ? 3'd0 : 3'd1;
+      if (result.data[30:28] != code)
+        fail($sformatf("error code read %0d cycles after rst_n fell: %0d, expected %0d", distance,
+                       result.data[30:28], code));
+      $display("[%0t] error code read from %0d cycles after rst_n was first sampled low: reads %0d, expected %0d",
+               $time, distance, result.data[30:28], code);
+      while (core_reset_left > 0 || !rst_n)
+        @(sampled);
+    end
+    if (!distances.exists(ERROR_CODE_RESET_DELAY - 1) || !distances.exists(ERROR_CODE_RESET_DELAY))
+      fail($sformatf("no read showed cycle %0d or %0d after the core reset began", ERROR_CODE_RESET_DELAY - 1,
+                     ERROR_CODE_RESET_DELAY));
+
+    // a read during a core reset, and one issued in the first register cycle after it
+    hit_queue.push_back(error_hit(packet, 1));
+    settle_verdicts();
+    core_reset_left = 16;
+    wait_cycles(6);
+    request_id = start_status_read();
+    finish_status_read(request_id, result);
+    if (!result.data[24] || result.data[30:28] != 0)
+      fail($sformatf("STATUS %h during a core reset", result.data));
+    $display("[%0t] error code read during a core reset with STATUS[24] = %0d: reads %0d, expected 0", $time,
+             result.data[24], result.data[30:28]);
+    while (core_reset_left > 0)
+      @(sampled);
+    request_id = start_status_read();
+    while (!rst_n)
+      @(sampled);
+    reset_end = cycle;
+    finish_status_read(request_id, result);
+    if (result.data[30:28] != 0)
+      fail($sformatf("error code %0d read at the end of a core reset", result.data[30:28]));
+    $display("[%0t] error code read from %0d cycles after rst_n was first sampled high: reads %0d, expected 0",
+             $time, result.data_cycle - reset_end, result.data[30:28]);
+    expect_status_code(0, "0 after a core reset, before any error");
+
+    // the field works after the reset
+    hit_queue.push_back(loose_hit(unused_handle(), walk_group(), random_range(0, 100)));
+    settle_verdicts();
+    expect_status_code(1, "1 after an unknown handle following the core reset");
+    check_quiet_state();
+  endtask
+
   // Main
 
   initial begin
@@ -2764,12 +3125,23 @@
       "lite_reset": run_lite_reset();
       "reset_lengths": run_reset_lengths();
       "tables": run_tables();
-      "errors": run_errors();
+      "errors": begin
+        // the directed cases of the error code field follow the error run, which ends in a core reset, so that
+        // the twelve runs stay within the bench's count and the error run's own part keeps B0's counts
+        run_errors();
+        $display("[%0t] error run part finished after %0d cycles: %0d verdicts, %0d walks", $time, cycle,
+                 verdicts_seen, walked_verdicts);
+        run_error_codes();
+      end
       "pause": run_pause();
       "release": run_release();
+      "error_codes": run_error_codes();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
+    if (status_reads_checked == 0)
+      fail("no STATUS read had its error code compared");
+    $display("[%0t] error code compared with the model at %0d STATUS reads", $time, status_reads_checked);
     $display("[%0t] run %s finished after %0d cycles: %0d verdicts, %0d walks, %0d errors", $time, test_name, cycle,
              verdicts_seen, walked_verdicts, errors);
     if (errors == 0 && model.mismatches == 0)
