// Hit dispatch

module rsv_dispatch
  import rsv_pkg::*;
#(
  parameter int NUM_ENGINES = 6,
  parameter int ERROR_CREDITS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_n_pin,
  input  logic                        scan_en,

  // hit descriptors
  input  logic                        s_hit_valid,
  output logic                        s_hit_ready,
  input  logic [63:0]                 s_hit_data,

  // descriptor table of the intake
  input  logic [DESCRIPTORS-1:0]      descriptor_matchable,
  input  logic [DESCRIPTORS*10-1:0]   descriptor_handle,
  input  logic [DESCRIPTORS*9-1:0]    descriptor_base,
  input  logic [DESCRIPTORS*12-1:0]   descriptor_bytes,
  input  logic [DESCRIPTORS-1:0]      descriptor_complete,
  input  logic                        open_valid,
  input  logic [4:0]                  open_descriptor,
  input  logic [11:0]                 open_bytes,
  input  logic                        update_valid,
  input  logic [4:0]                  update_descriptor,
  input  logic [11:0]                 update_bytes,
  input  logic                        update_complete,

  // accepted hits counted against their packet
  output logic                        hit_counted,
  output logic [4:0]                  hit_descriptor,
  output logic                        hit_last,

  // hits to the engines, one at a time
  output logic [7:0]                  engine_hit_valid,
  output logic [4:0]                  engine_hit_descriptor,
  output logic [10:0]                 engine_hit_base_line,
  output logic [11:0]                 engine_hit_anchor,
  output logic [5:0]                  engine_hit_group,
  output logic [15:0]                 engine_hit_tag,
  input  logic [7:0]                  engine_hit_credit,
  input  logic [63:0]                 engine_active,

  // error verdicts to the collector
  output logic                        error_valid,
  output logic [31:0]                 error_data,
  output logic [4:0]                  error_descriptor,
  output logic                        error_counted,
  input  logic                        error_credit,

  // group control and events
  input  logic [63:0]                 pause_groups,
  output logic [63:0]                 active_groups,
  output logic                        event_hit
);

  localparam int DEPTH = HIT_BUFFER_DEPTH;
  localparam int CREDIT_BITS = $clog2(ENGINE_HIT_CREDITS + 1);
  localparam int ERROR_CREDIT_BITS = $clog2(ERROR_CREDITS + 1);

  typedef struct packed {
    logic [4:0]  descriptor;
    logic [11:0] anchor;
    logic [5:0]  group;
    logic [15:0] tag;
  } hit_t;

  typedef struct packed {
    hit_t        hit;
    logic        ready;
    logic [2:0]  code;
  } entry_t;

  // input registers
  logic        in_valid_q;
  logic        in_ready_q;
  logic [46:0] in_data_q;
  logic        ready_q;

  // buffer, oldest entry first
  logic [DEPTH-1:0] valid_q;
  hit_t             hit_q [DEPTH];
  logic [DEPTH-1:0] ready_bits_q;
  logic [2:0]       code_q [DEPTH];
  entry_t           entry_q [DEPTH];
  logic [5:0]       count_q;
  logic             bypass_q;

  // credits
  logic [CREDIT_BITS-1:0]       credit_q [NUM_ENGINES];
  logic [ERROR_CREDIT_BITS-1:0] error_credit_q;

  // picked hit
  logic [NUM_ENGINES-1:0] engine_valid_q;
  logic        error_valid_q;
  logic [4:0]  out_descriptor_q;
  logic [11:0] out_anchor_q;
  logic [5:0]  out_group_q;
  logic [15:0] out_tag_q;
  logic [2:0]  out_code_q;

  logic [63:0] active_q;
  logic        event_hit_q;

  logic        accept;
  logic [9:0]  in_handle;
  logic [13:0] in_anchor;
  logic [5:0]  in_group;
  logic        in_last;
  logic [15:0] in_tag;

  logic [DESCRIPTORS-1:0] match;
  logic        matched;
  logic [4:0]  match_index;
  logic [11:0] match_bytes;
  logic        match_complete;
  entry_t      incoming;

  entry_t           updated [DEPTH];
  entry_t           shifted [DEPTH];
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] paused;
  logic [DEPTH-1:0] paused_q;
  logic [DEPTH-1:0] shifted_paused;
  logic [DEPTH-1:0] error_candidate;
  logic [DEPTH-1:0] walk_candidate;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] insert;
  logic [4:0]  pick_index;
  logic        pick;
  logic        bypass;
  logic        load;
  logic        pick_error;
  entry_t      picked;
  logic [7:0]  credit_ok;
  logic [7:0]  engine_pick;
  logic [5:0]  count_next;
  logic        ready_next;
  logic [63:0] active_next;

  // Register the hit pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_valid_q <= s_hit_valid;
    in_data_q <= s_hit_data[46:0];
  end

  assign accept = in_valid_q & in_ready_q;
  assign in_handle = in_data_q[9:0];
  assign in_anchor = in_data_q[23:10];
  assign in_group = in_data_q[29:24];
  assign in_last = in_data_q[30];
  assign in_tag = in_data_q[46:31];

  // Look up the handle among held, current descriptors
  always_comb begin
    match_index = '0;
    for (int d = 0; d < DESCRIPTORS; d++) begin
      match[d] = descriptor_matchable[d] && descriptor_handle[d*10 +: 10] == in_handle;
      if (match[d]) begin
        match_index = match_index | 5'(d);
      end
    end
  end

  assign matched = |match;
  assign match_complete = descriptor_complete[match_index];
  assign match_bytes = (open_valid && open_descriptor == match_index) ? open_bytes
                                                                     : descriptor_bytes[match_index*12 +: 12];

  // Decide the outcome at acceptance
  always_comb begin
    incoming.hit.descriptor = match_index;
    incoming.hit.anchor = in_anchor[11:0];
    incoming.hit.group = in_group;
    incoming.hit.tag = in_tag;
    incoming.ready = 14'(match_bytes) >= in_anchor;
    if (!matched) begin
      incoming.code = 3'(ERROR_UNKNOWN_HANDLE);
    end else if (int'(in_group[5:3]) >= NUM_ENGINES) begin
      incoming.code = 3'(ERROR_NO_ENGINE);
    end else if (in_anchor > 14'(MAX_ANCHOR)) begin
      incoming.code = 3'(ERROR_ANCHOR_RANGE);
    end else if (pause_groups[in_group]) begin
      incoming.code = 3'(ERROR_PAUSED);
    end else if (match_complete && 14'(match_bytes) < in_anchor) begin
      incoming.code = 3'(ERROR_ANCHOR_RANGE);
    end else begin
      incoming.code = '0;
    end
  end

  assign hit_counted = accept & matched;
  assign hit_descriptor = match_index;
  assign hit_last = in_last;

  // Mark buffered hits ready, or short when their packet completes
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic same;

      updated[k] = entry_q[k];
      same = update_valid && entry_q[k].hit.descriptor == update_descriptor;
      if (same && entry_q[k].hit.anchor <= update_bytes) begin
        updated[k].ready = 1'b1;
      end
      if (same && update_complete && entry_q[k].hit.anchor > update_bytes && entry_q[k].code == '0) begin
        updated[k].code = 3'(ERROR_ANCHOR_RANGE);
      end
    end
  end

  // Find the oldest hit that can leave
  always_comb begin
    credit_ok = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      credit_ok[e] = credit_q[e] != '0;
    end
    for (int k = 0; k < DEPTH; k++) begin
      paused[k] = pause_groups[entry_q[k].hit.group];
      error_candidate[k] = valid_q[k] && (entry_q[k].code != '0 || paused_q[k]);
      walk_candidate[k] = valid_q[k] && entry_q[k].code == '0 && !paused_q[k] && entry_q[k].ready
                          && credit_ok[entry_q[k].hit.group[5:3]];
      candidate[k] = (error_candidate[k] && error_credit_q != '0) || walk_candidate[k];
    end
  end

  always_comb begin
    pick_index = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (candidate[k]) begin
        pick_index = 5'(k);
      end
    end
  end

  assign pick = |candidate;
  assign picked = entry_q[pick_index];
  assign pick_error = pick & error_candidate[pick_index];

  // Send a ready hit straight on when nothing buffered can leave
  // This saves the buffer cycle of the latency budget for hits that find their bytes written.
  assign bypass = accept && incoming.code == '0 && incoming.ready && credit_ok[in_group[5:3]] && !pick;
  assign load = pick | bypass;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      engine_pick[e] = (pick && !pick_error && picked.hit.group[5:3] == 3'(e)) || (bypass && in_group[5:3] == 3'(e));
    end
  end

  // Close the gap behind the picked hit and append the accepted one
  // A bypassed hit is written too but left invalid, so that only the valid bits wait for the lookup.
  always_comb begin
    logic behind;

    behind = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      behind = behind | candidate[k];
      shift[k] = behind;
    end
    for (int k = 0; k < DEPTH - 1; k++) begin
      shifted[k] = shift[k] ? updated[k + 1] : updated[k];
      shifted_valid[k] = shift[k] ? valid_q[k + 1] : valid_q[k];
      shifted_paused[k] = shift[k] ? paused[k + 1] : paused[k];
    end
    shifted[DEPTH - 1] = updated[DEPTH - 1];
    shifted_valid[DEPTH - 1] = valid_q[DEPTH - 1] && !shift[DEPTH - 1];
    shifted_paused[DEPTH - 1] = paused[DEPTH - 1];
    insert[0] = accept && !shifted_valid[0];
    for (int k = 1; k < DEPTH; k++) begin
      insert[k] = accept && !shifted_valid[k] && shifted_valid[k - 1];
    end
  end

  // Carry each entry's pause bit along, a cycle behind the pause register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      paused_q <= '0;
      count_q <= '0;
      bypass_q <= 1'b0;
    end else begin
      valid_q <= shifted_valid | (bypass ? '0 : insert);
      count_q <= count_next;
      bypass_q <= bypass;
      for (int k = 0; k < DEPTH; k++) begin
        paused_q[k] <= insert[k] ? pause_groups[in_group] : shifted_paused[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      ready_bits_q[k] <= insert[k] ? incoming.ready : shifted[k].ready;
      code_q[k] <= insert[k] ? incoming.code : shifted[k].code;
    end
  end

  // Move a hit's fixed fields only when it shifts or arrives
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic gated_clk;
    hit_t data_q;

    rsv_clock_gate u_gate (
      .clk        (clk),
      .enable     (shift[k] || insert[k]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    if (k < DEPTH - 1) begin : g_shift
      always_ff @(posedge gated_clk) begin
        data_q <= insert[k] ? incoming.hit : hit_q[k + 1];
      end
    end else begin : g_last
      always_ff @(posedge gated_clk) begin
        data_q <= incoming.hit;
      end
    end

    assign hit_q[k] = data_q;
  end

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_q[k] = {hit_q[k], ready_bits_q[k], code_q[k]};
    end
  end

  // Keep one entry free for each hit that may still arrive
  // The count takes a bypassed hit off a cycle late, which keeps the handle lookup off its path.
  assign count_next = count_q + 6'(accept) - 6'(pick) - 6'(bypass_q);
  assign ready_next = count_next + 6'(ready_q) < 6'(DEPTH);

  // The pin register clears it too, so the port stops taking hits a cycle after rst_n falls.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_n_pin) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign s_hit_ready = ready_q;

  // Count hit and error credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        credit_q[e] <= CREDIT_BITS'(ENGINE_HIT_CREDITS);
      end
      error_credit_q <= ERROR_CREDIT_BITS'(ERROR_CREDITS);
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        credit_q[e] <= credit_q[e] + CREDIT_BITS'(engine_hit_credit[e]) - CREDIT_BITS'(engine_pick[e]);
      end
      error_credit_q <= error_credit_q + ERROR_CREDIT_BITS'(error_credit) - ERROR_CREDIT_BITS'(pick_error);
    end
  end

  // Register the picked hit for the engines or the collector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid_q <= '0;
      error_valid_q <= 1'b0;
    end else begin
      engine_valid_q <= engine_pick[NUM_ENGINES-1:0];
      error_valid_q <= pick_error;
    end
  end

  logic out_clk;

  rsv_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  // Select by the pick, which is known early, and let the late bypass act only on the gate
  always_ff @(posedge out_clk) begin
    if (pick) begin
      out_descriptor_q <= picked.hit.descriptor;
      out_anchor_q <= picked.hit.anchor;
      out_group_q <= picked.hit.group;
      out_tag_q <= picked.hit.tag;
    end else begin
      out_descriptor_q <= incoming.hit.descriptor;
      out_anchor_q <= incoming.hit.anchor;
      out_group_q <= incoming.hit.group;
      out_tag_q <= incoming.hit.tag;
    end
    out_code_q <= picked.code != '0 ? picked.code : 3'(ERROR_PAUSED);
  end

  assign engine_hit_valid = 8'(engine_valid_q);
  assign engine_hit_descriptor = out_descriptor_q;
  // Look up the base after the register, because the descriptor is held while its hit is out
  assign engine_hit_base_line = {descriptor_base[out_descriptor_q*9 +: 9], 2'b00};
  assign engine_hit_anchor = out_anchor_q;
  assign engine_hit_group = out_group_q;
  assign engine_hit_tag = out_tag_q;

  assign error_valid = error_valid_q;
  assign error_data = {out_group_q, 4'd0, out_code_q, END_ERROR, 1'b0, out_tag_q};
  assign error_descriptor = out_descriptor_q;
  assign error_counted = out_code_q != 3'(ERROR_UNKNOWN_HANDLE);

  // Collect the groups that wait in the buffer, are on their way or are walked
  // A buffered hit with an error code or a paused group leaves as an error, so it is not counted.
  always_comb begin
    active_next = engine_active;
    for (int k = 0; k < DEPTH; k++) begin
      if (valid_q[k] && entry_q[k].code == '0 && !paused_q[k]) begin
        active_next[entry_q[k].hit.group] = 1'b1;
      end
    end
    if (|engine_valid_q) begin
      active_next[out_group_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
      event_hit_q <= 1'b0;
    end else begin
      active_q <= active_next;
      event_hit_q <= accept;
    end
  end

  assign active_groups = active_q;
  assign event_hit = event_hit_q;

endmodule
