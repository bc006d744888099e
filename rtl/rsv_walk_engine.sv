// Walk engine

module rsv_walk_engine #(
  parameter bit PRESENT = 1'b1,
  parameter int ENGINE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hit_valid,
  input  logic [4:0]   hit_descriptor,
  input  logic [10:0]  hit_base_line,
  input  logic [11:0]  hit_anchor,
  input  logic [5:0]   hit_group,
  input  logic [15:0]  hit_tag,
  output logic         hit_credit,

  output logic         line_req_valid,
  output logic [10:0]  line_req_line,
  output logic [2:0]   line_req_tag,
  input  logic         line_req_grant,
  input  logic         line_rsp_valid,
  input  logic [2:0]   line_rsp_tag,
  input  logic [127:0] line_rsp_data,

  output logic         verdict_valid,
  output logic [31:0]  verdict_data,
  output logic [4:0]   verdict_descriptor,
  input  logic         verdict_credit,

  input  logic         table_req_valid,
  input  logic [1:0]   table_req_table,
  input  logic [7:0]   table_req_row,
  input  logic         table_req_write,
  input  logic [127:0] table_req_data,
  output logic         table_rsp_valid,
  output logic [127:0] table_rsp_data,

  output logic [7:0]   active_columns
);

  // macro ports
  logic         transition_enable;
  logic         transition_write;
  logic [7:0]   transition_address;
  logic [127:0] transition_write_data;
  logic [127:0] transition_read_data;
  logic         class_enable;
  logic         class_write;
  logic [7:0]   class_address;
  logic [31:0]  class_write_data;
  logic [31:0]  class_read_data;

  // Keep the wrappers outside the generate blocks, so the macro paths stay
  // u_transition/u_macro and u_class_map/u_macro. An absent engine ties
  // their inputs low and synthesis removes them.
  rsv_sram_256x128 u_transition (
    .clk         (clk),
    .chip_enable (transition_enable),
    .write_enable(transition_write),
    .address     (transition_address),
    .write_data  (transition_write_data),
    .read_data   (transition_read_data)
  );

  rsv_sram_256x32 u_class_map (
    .clk         (clk),
    .chip_enable (class_enable),
    .write_enable(class_write),
    .address     (class_address),
    .write_data  (class_write_data),
    .read_data   (class_read_data)
  );

  if (PRESENT) begin : g_engine

    // tag slots of a context
    localparam logic [1:0] SLOT_PREVIOUS_A = 2'd0;
    localparam logic [1:0] SLOT_PREVIOUS_B = 2'd1;
    localparam logic [1:0] SLOT_FIRST = 2'd2;
    localparam logic [1:0] SLOT_SECOND = 2'd3;

    // phase and loop registers
    logic       phase;
    logic       transition_valid;
    logic [2:0] entry_select;
    logic       class_valid;
    logic [6:0] loop_state;
    logic [2:0] loop_column;
    logic [7:0] walk_byte;
    logic       walk_byte_ready;

    // current walk of each context
    logic [1:0]       busy;
    logic [1:0]       advance_pending;
    logic [1:0][10:0] position;
    logic [1:0][6:0]  state;
    logic [1:0][6:0]  count;
    logic [1:0][5:0]  group;
    logic [1:0][15:0] tag;
    logic [1:0][4:0]  descriptor;
    logic [1:0][10:0] base_line;
    logic [1:0]       previous_valid;
    logic [1:0]       second_waiting;

    // next walks, in two slots that either context can start
    logic [1:0]       next_valid;
    logic [1:0]       next_zero;
    logic [1:0][10:0] next_position;
    logic [1:0][5:0]  next_group;
    logic [1:0][15:0] next_tag;
    logic [1:0][4:0]  next_descriptor;
    logic [1:0][10:0] next_base_line;
    logic [1:0]       next_second_needed;
    logic [1:0]       next_first_valid;
    logic [1:0]       next_second_valid;
    logic [1:0][7:0]  next_first_byte;
    logic [1:0]       second_to_current;
    logic [1:0]       second_owner;
    logic             newest_slot;

    // line registers
    logic [1:0][127:0] line_current;
    logic [1:0][127:0] line_previous;
    logic [1:0][127:0] line_next_first;
    logic [1:0][127:0] line_next_second;

    // line requests and tags
    logic [1:0]       previous_request_pending;
    logic [1:0]       previous_request_slot;
    logic [1:0][10:0] previous_request_line;
    logic [1:0]       first_request_pending;
    logic [1:0][10:0] first_request_line;
    logic [1:0][10:0] second_request_line;
    logic [1:0]       second_request_pending;
    logic [7:0]       tag_outstanding;
    logic [1:0][1:0]  previous_keep;

    // per-context events
    logic [1:0] slot_owner;
    logic [1:0] start_event;
    logic [1:0] walk_event;
    logic [1:0] cross_event;
    logic [1:0] decide_event;
    logic [1:0] hit_event;
    logic [1:0] slot_taken;
    logic [1:0] first_arriving;
    logic [1:0] second_arriving;
    logic [1:0] previous_arriving;

    // verdict and hit credits
    logic [2:0] verdict_credits;
    logic       hit_credit_pulse;
    logic       verdict_pulse;

    // table access
    logic [7:0] table_row;
    logic [1:0] table_kind;
    logic       table_write;
    logic       table_hold;
    logic       table_transition_slot;
    logic [2:0] table_stage;
    logic       table_response_pulse;
    logic [127:0] table_data;
    logic [6:0] start_state [8];

    // The macro addresses are not registered, because a register between the
    // macros would make a step four cycles. Each address is an AND-OR select
    // of registered bytes, states and table rows, steered by the other
    // macro's read data, so the hold buffers at the address pins sit in this
    // loop and every other macro input comes straight from a register.

    // toggle the context phase
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else begin
        phase <= !phase;
      end
    end

    // decode the entry
    logic [15:0] entry;
    logic [6:0]  entry_next;
    logic        entry_accept;
    logic        entry_fail;
    logic [6:0]  entry_limit;
    logic        limit_reached;
    logic        walk_end;
    logic [1:0]  end_reason;

    assign entry = transition_read_data[16*entry_select +: 16];
    assign entry_next = entry[6:0];
    assign entry_accept = entry[7];
    assign entry_fail = entry[8];
    assign entry_limit = entry[15:9];
    assign limit_reached = (entry_limit != 7'd0) && (count[phase] >= entry_limit);
    assign walk_end = limit_reached || entry_accept || entry_fail || (position[phase] == 11'd0);

    always_comb begin
      if (limit_reached) begin
        end_reason = rsv_pkg::END_FAIL;
      end else if (entry_accept) begin
        end_reason = rsv_pkg::END_ACCEPT;
      end else if (entry_fail) begin
        end_reason = rsv_pkg::END_FAIL;
      end else begin
        end_reason = rsv_pkg::END_PACKET_START;
      end
    end

    // decide the transition slot
    logic       walk_continues;
    logic       walk_finishes;
    logic       context_free;
    logic       start_allowed;
    logic       issue_walk;
    logic       issue_first;
    logic       zero_start;
    logic       crossing;
    logic [6:0] start_value;
    logic [1:0] slot_ready;
    logic       start_slot;

    // A next walk is ready when its first line is there and its second line has been asked for. A free context
    // starts only the oldest waiting walk of the engine, once it is ready, whichever slot's lines came back first,
    // so a hit never waits for one context while the other is free and never behind a younger hit.
    for (genvar slot = 0; slot < 2; slot++) begin : g_ready
      assign slot_ready[slot] = next_valid[slot] && (next_zero[slot] || next_first_valid[slot])
                                && !second_request_pending[slot];
    end

    assign start_slot = next_valid[!newest_slot] ? !newest_slot : newest_slot;

    assign walk_continues = transition_valid ? !walk_end : advance_pending[phase];
    assign walk_finishes = transition_valid && walk_end;
    assign context_free = !busy[phase] || walk_finishes;
    assign start_allowed = slot_ready[start_slot]
                           && !second_waiting[phase]
                           && (verdict_credits != 3'd0)
                           && !table_hold;
    assign issue_walk = walk_continues && walk_byte_ready && !table_hold;
    assign issue_first = context_free && start_allowed && !next_zero[start_slot];
    assign zero_start = !busy[phase] && start_allowed && next_zero[start_slot];
    assign crossing = position[phase][3:0] == 4'd0;
    assign start_value = start_state[next_group[start_slot][2:0]];

    // select the class-map address
    assign class_address = ({8{table_hold}} & table_row)
                         | ({8{issue_first}} & next_first_byte[start_slot])
                         | ({8{issue_walk}} & walk_byte);

    // select the transition-bank address
    logic [3:0] byte_class;

    assign byte_class = class_read_data[4*loop_column +: 4];
    assign transition_address = ({8{class_valid}} & {loop_state, byte_class[3]})
                              | ({8{table_transition_slot}} & table_row);

    // register the loop
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        class_valid <= 1'b0;
        transition_valid <= 1'b0;
      end else begin
        class_valid <= issue_walk || issue_first;
        transition_valid <= class_valid;
      end
    end

    always_ff @(posedge clk) begin
      entry_select <= byte_class[2:0];
      if (issue_first) begin
        loop_state <= start_value;
        loop_column <= next_group[start_slot][2:0];
      end else begin
        loop_state <= transition_valid ? entry_next : state[phase];
        loop_column <= group[phase][2:0];
      end
    end

    // fetch the other context's next byte
    logic       other;
    logic [3:0] other_offset;
    logic [3:0] other_index;
    logic       other_previous_exists;
    logic       other_slot_free;

    assign other = !phase;
    assign other_offset = position[other][3:0];
    assign other_index = other_offset - 4'd1;
    assign other_previous_exists = position[other][10:5] != 6'd0;
    assign other_slot_free = !tag_outstanding[{other, SLOT_PREVIOUS_A}] || !tag_outstanding[{other, SLOT_PREVIOUS_B}];

    always_ff @(posedge clk) begin
      if (other_offset != 4'd0) begin
        walk_byte <= line_current[other][8*other_index +: 8];
      end else begin
        walk_byte <= line_previous[other][127:120];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walk_byte_ready <= 1'b0;
      end else begin
        walk_byte_ready <= (other_offset != 4'd0)
                        || (previous_valid[other] && (!other_previous_exists || other_slot_free));
      end
    end

    // accept a response only for a tag that is outstanding
    logic       response_accepted;
    logic       response_index;
    logic [1:0] response_slot;

    assign response_accepted = line_rsp_valid && tag_outstanding[line_rsp_tag];
    assign response_index = line_rsp_tag[2];
    assign response_slot = line_rsp_tag[1:0];

    // put an incoming hit into a free slot
    logic        hit_slot;
    logic        hit_zero;
    logic [10:0] hit_position;
    logic        hit_borrow;
    logic [10:0] hit_first_line;
    logic [10:0] hit_second_line;

    assign hit_slot = next_valid[0];

    assign hit_zero = hit_anchor == 12'd0;
    assign hit_position = 11'(hit_anchor - 12'd1);
    assign hit_borrow = hit_anchor[3:0] == 4'd0;
    assign hit_first_line = hit_base_line + {3'd0, hit_anchor[11:4]} - {10'd0, hit_borrow};
    assign hit_second_line = hit_base_line + {3'd0, hit_anchor[11:4]} - (hit_borrow ? 11'd2 : 11'd1);

    // pick the line request for the output register
    logic        request_free;
    logic        direct_request;
    logic        request_load;
    logic [10:0] request_line;
    logic [2:0]  request_tag;
    logic [1:0]  take_previous;
    logic [1:0]  take_first;
    logic [1:0]  take_second;

    assign request_free = !line_req_valid || line_req_grant;

    always_comb begin
      direct_request = 1'b0;
      take_previous = 2'b00;
      take_first = 2'b00;
      take_second = 2'b00;
      request_load = 1'b1;
      request_line = hit_first_line;
      request_tag = {hit_slot, SLOT_FIRST};
      if (previous_request_pending[0]) begin
        take_previous[0] = 1'b1;
        request_line = previous_request_line[0];
        request_tag = {1'b0, 1'b0, previous_request_slot[0]};
      end else if (previous_request_pending[1]) begin
        take_previous[1] = 1'b1;
        request_line = previous_request_line[1];
        request_tag = {1'b1, 1'b0, previous_request_slot[1]};
      end else if (hit_valid && !hit_zero) begin
        direct_request = 1'b1;
      end else if (first_request_pending[0]) begin
        take_first[0] = 1'b1;
        request_line = first_request_line[0];
        request_tag = {1'b0, SLOT_FIRST};
      end else if (second_request_pending[0] && !tag_outstanding[{1'b0, SLOT_SECOND}]) begin
        take_second[0] = 1'b1;
        request_line = second_request_line[0];
        request_tag = {1'b0, SLOT_SECOND};
      end else if (first_request_pending[1]) begin
        take_first[1] = 1'b1;
        request_line = first_request_line[1];
        request_tag = {1'b1, SLOT_FIRST};
      end else if (second_request_pending[1] && !tag_outstanding[{1'b1, SLOT_SECOND}]) begin
        take_second[1] = 1'b1;
        request_line = second_request_line[1];
        request_tag = {1'b1, SLOT_SECOND};
      end else begin
        request_load = 1'b0;
      end
      if (!request_free) begin
        direct_request = 1'b0;
        take_previous = 2'b00;
        take_first = 2'b00;
        take_second = 2'b00;
        request_load = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_req_valid <= 1'b0;
      end else if (request_free) begin
        line_req_valid <= request_load;
      end
    end

    always_ff @(posedge clk) begin
      if (request_load) begin
        line_req_line <= request_line;
        line_req_tag <= request_tag;
      end
    end

    // track outstanding tags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_outstanding <= 8'd0;
      end else begin
        for (int index = 0; index < 8; index++) begin
          if (request_load && request_tag == 3'(index)) begin
            tag_outstanding[index] <= 1'b1;
          end else if (response_accepted && line_rsp_tag == 3'(index)) begin
            tag_outstanding[index] <= 1'b0;
          end
        end
      end
    end

    // decode per-context and per-slot events
    // The tags of the lines before carry their context, and the tags of a next walk's first two lines its slot.
    // A second line that arrives after its walk has started goes to the context that started it.
    always_comb begin
      for (int index = 0; index < 2; index++) begin
        slot_owner[index] = phase == 1'(index);
        start_event[index] = slot_owner[index] && issue_first;
        walk_event[index] = slot_owner[index] && issue_walk;
        cross_event[index] = walk_event[index] && crossing;
        decide_event[index] = slot_owner[index] && transition_valid;
        hit_event[index] = hit_valid && (hit_slot == 1'(index));
        slot_taken[index] = (issue_first || zero_start) && (start_slot == 1'(index));
        first_arriving[index] = response_accepted && (response_index == 1'(index)) && (response_slot == SLOT_FIRST);
        second_arriving[index] = response_accepted && (response_index == 1'(index)) && (response_slot == SLOT_SECOND);
        if (response_slot == SLOT_SECOND) begin
          previous_arriving[index] = response_accepted && second_to_current[response_index]
                                     && (second_owner[response_index] == 1'(index));
        end else begin
          previous_arriving[index] = response_accepted && (response_index == 1'(index)) && !response_slot[1]
                                     && previous_keep[index][response_slot[0]];
        end
      end
    end

    for (genvar context_index = 0; context_index < 2; context_index++) begin : g_context

      // take the second tag for the line before while the first is in use
      logic free_slot;

      assign free_slot = tag_outstanding[{1'(context_index), SLOT_PREVIOUS_A}];

      // walk control
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          busy[context_index] <= 1'b0;
          advance_pending[context_index] <= 1'b0;
          previous_valid[context_index] <= 1'b0;
          second_waiting[context_index] <= 1'b0;
          previous_keep[context_index] <= 2'b00;
          previous_request_pending[context_index] <= 1'b0;
        end else begin
          if (slot_owner[context_index]) begin
            busy[context_index] <= issue_first || (busy[context_index] && !walk_finishes);
            advance_pending[context_index] <= walk_continues && !issue_walk;
          end

          if (start_event[context_index]) begin
            previous_valid[context_index] <= second_arriving[start_slot] || next_second_valid[start_slot];
          end else if (cross_event[context_index]) begin
            previous_valid[context_index] <= 1'b0;
          end else if (previous_arriving[context_index]) begin
            previous_valid[context_index] <= 1'b1;
          end

          if (start_event[context_index]) begin
            second_waiting[context_index] <= next_second_needed[start_slot] && !next_second_valid[start_slot]
                                             && !second_arriving[start_slot];
          end else if (previous_arriving[context_index] && response_slot == SLOT_SECOND) begin
            second_waiting[context_index] <= 1'b0;
          end

          // A walk that ends before its line before arrives leaves the
          // request outstanding, so the response is marked to be dropped.
          if (start_event[context_index]) begin
            previous_keep[context_index] <= 2'b00;
            previous_request_pending[context_index] <= 1'b0;
          end else if (cross_event[context_index] && position[context_index][10:5] != 6'd0) begin
            previous_request_pending[context_index] <= 1'b1;
            previous_keep[context_index][free_slot] <= 1'b1;
          end else if (take_previous[context_index]) begin
            previous_request_pending[context_index] <= 1'b0;
          end
        end
      end

      // Step the count and state on every decision, ended or not, so the
      // outcome only gates the start of the next walk.
      logic [6:0] count_step;

      assign count_step = (count[context_index] == 7'd127) ? count[context_index] : count[context_index] + 7'd1;

      // walk data
      always_ff @(posedge clk) begin
        if (start_event[context_index]) begin
          position[context_index] <= next_position[start_slot];
          group[context_index] <= next_group[start_slot];
          tag[context_index] <= next_tag[start_slot];
          descriptor[context_index] <= next_descriptor[start_slot];
          base_line[context_index] <= next_base_line[start_slot];
        end else if (walk_event[context_index]) begin
          position[context_index] <= position[context_index] - 11'd1;
        end

        if (start_event[context_index]) begin
          count[context_index] <= 7'd0;
        end else if (decide_event[context_index]) begin
          count[context_index] <= count_step;
        end

        if (decide_event[context_index]) begin
          state[context_index] <= entry_next;
        end
      end

      // request the line before when the walk enters a line
      always_ff @(posedge clk) begin
        if (cross_event[context_index]) begin
          previous_request_line[context_index] <= base_line[context_index]
                                                  + {4'd0, position[context_index][10:4]} - 11'd2;
          previous_request_slot[context_index] <= free_slot;
        end
      end

      // line registers
      logic         current_load;
      logic [127:0] current_in;
      logic         previous_load;
      logic [127:0] previous_in;

      assign current_load = start_event[context_index] || cross_event[context_index];
      assign current_in = start_event[context_index] ? line_next_first[start_slot] : line_previous[context_index];
      assign previous_load = start_event[context_index] || previous_arriving[context_index];
      assign previous_in = (start_event[context_index] && !second_arriving[start_slot])
                           ? line_next_second[start_slot] : line_rsp_data;

      rsv_walk_gated_register #(.WIDTH(128)) u_line_current (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (current_load),
        .data_in (current_in),
        .data_out(line_current[context_index])
      );

      rsv_walk_gated_register #(.WIDTH(128)) u_line_previous (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (previous_load),
        .data_in (previous_in),
        .data_out(line_previous[context_index])
      );
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot

      // next walk control
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          next_valid[slot] <= 1'b0;
          next_first_valid[slot] <= 1'b0;
          next_second_valid[slot] <= 1'b0;
          first_request_pending[slot] <= 1'b0;
          second_request_pending[slot] <= 1'b0;
          second_to_current[slot] <= 1'b0;
        end else begin
          if (hit_event[slot]) begin
            next_valid[slot] <= 1'b1;
          end else if (slot_taken[slot]) begin
            next_valid[slot] <= 1'b0;
          end

          if (hit_event[slot]) begin
            next_first_valid[slot] <= 1'b0;
          end else if (first_arriving[slot]) begin
            next_first_valid[slot] <= 1'b1;
          end

          if (hit_event[slot]) begin
            next_second_valid[slot] <= 1'b0;
          end else if (second_arriving[slot] && !second_to_current[slot]) begin
            next_second_valid[slot] <= 1'b1;
          end

          if (hit_event[slot]) begin
            first_request_pending[slot] <= !hit_zero && !direct_request;
          end else if (take_first[slot]) begin
            first_request_pending[slot] <= 1'b0;
          end

          if (hit_event[slot]) begin
            second_request_pending[slot] <= hit_anchor > 12'd16;
          end else if (take_second[slot]) begin
            second_request_pending[slot] <= 1'b0;
          end

          if (slot_taken[slot] && issue_first) begin
            second_to_current[slot] <= next_second_needed[slot] && !next_second_valid[slot] && !second_arriving[slot];
          end else if (second_arriving[slot]) begin
            second_to_current[slot] <= 1'b0;
          end
        end
      end

      // next walk data
      always_ff @(posedge clk) begin
        if (hit_event[slot]) begin
          next_zero[slot] <= hit_zero;
          next_position[slot] <= hit_position;
          next_group[slot] <= hit_group;
          next_tag[slot] <= hit_tag;
          next_descriptor[slot] <= hit_descriptor;
          next_base_line[slot] <= hit_base_line;
          next_second_needed[slot] <= hit_anchor > 12'd16;
          first_request_line[slot] <= hit_first_line;
          second_request_line[slot] <= hit_second_line;
        end

        if (slot_taken[slot] && issue_first) begin
          second_owner[slot] <= phase;
        end

        if (first_arriving[slot]) begin
          next_first_byte[slot] <= line_rsp_data[8*next_position[slot][3:0] +: 8];
        end
      end

      rsv_walk_gated_register #(.WIDTH(128)) u_line_next_first (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (first_arriving[slot]),
        .data_in (line_rsp_data),
        .data_out(line_next_first[slot])
      );

      rsv_walk_gated_register #(.WIDTH(128)) u_line_next_second (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (second_arriving[slot] && !second_to_current[slot]),
        .data_in (line_rsp_data),
        .data_out(line_next_second[slot])
      );
    end

    // remember which slot took the newest hit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        newest_slot <= 1'b0;
      end else if (hit_valid) begin
        newest_slot <= hit_slot;
      end
    end

    // form the verdict
    logic [31:0] verdict_in;
    logic [4:0]  descriptor_in;

    always_comb begin
      if (walk_finishes) begin
        verdict_in = {group[phase], entry_next, end_reason, end_reason == rsv_pkg::END_ACCEPT, tag[phase]};
        descriptor_in = descriptor[phase];
      end else begin
        verdict_in = {next_group[start_slot], start_value, rsv_pkg::END_PACKET_START, 1'b0, next_tag[start_slot]};
        descriptor_in = next_descriptor[start_slot];
      end
    end

    rsv_walk_gated_register #(.WIDTH(37)) u_verdict (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (walk_finishes || zero_start),
      .data_in ({descriptor_in, verdict_in}),
      .data_out({verdict_descriptor, verdict_data})
    );

    // count credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        verdict_pulse <= 1'b0;
        hit_credit_pulse <= 1'b0;
        verdict_credits <= 3'(rsv_pkg::ENGINE_VERDICT_CREDITS);
      end else begin
        verdict_pulse <= walk_finishes || zero_start;
        hit_credit_pulse <= issue_first || zero_start;
        verdict_credits <= verdict_credits - {2'd0, issue_first || zero_start} + {2'd0, verdict_credit};
      end
    end

    assign verdict_valid = verdict_pulse;
    assign hit_credit = hit_credit_pulse;

    // report active columns
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_columns <= 8'd0;
      end else begin
        active_columns <= ({8{busy[0]}} & (8'd1 << group[0][2:0]))
                        | ({8{busy[1]}} & (8'd1 << group[1][2:0]))
                        | ({8{next_valid[0]}} & (8'd1 << next_group[0][2:0]))
                        | ({8{next_valid[1]}} & (8'd1 << next_group[1][2:0]))
                        | ({8{hit_valid}} & (8'd1 << hit_group[2:0]));
      end
    end

    // A table request takes the next cycle's class-map slot and the bank
    // slot after it from the context that would use them, so the response
    // always comes four cycles after the request, whatever the traffic.
    always_ff @(posedge clk) begin
      if (table_req_valid) begin
        table_row <= table_req_row;
        table_kind <= table_req_table;
        table_write <= table_req_write;
      end
    end

    // sequence the access
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_hold <= 1'b0;
        table_transition_slot <= 1'b0;
        table_stage <= 3'd0;
        table_response_pulse <= 1'b0;
      end else begin
        table_hold <= table_req_valid
                      && (table_req_table == rsv_pkg::TABLE_TRANSITION || table_req_table == rsv_pkg::TABLE_CLASS_MAP);
        table_transition_slot <= table_hold && table_kind == rsv_pkg::TABLE_TRANSITION;
        table_stage <= {table_stage[1:0], table_req_valid};
        table_response_pulse <= table_stage[2];
      end
    end

    // write the start-state table
    always_ff @(posedge clk) begin
      if (table_stage[0] && table_write && table_kind == rsv_pkg::TABLE_START_STATE) begin
        start_state[table_row[2:0]] <= table_data[6:0];
      end
    end

    // The data register carries the row to be written and then the response.
    // It is loaded with the response only after the macro has taken the row.
    logic         data_load;
    logic [127:0] data_in;
    logic         start_done;
    logic         class_done;
    logic         transition_done;

    assign start_done = table_stage[0] && table_kind == rsv_pkg::TABLE_START_STATE;
    assign class_done = table_stage[1] && table_kind == rsv_pkg::TABLE_CLASS_MAP;
    assign transition_done = table_stage[2] && table_kind == rsv_pkg::TABLE_TRANSITION;
    assign data_load = table_req_valid || start_done || class_done || transition_done;

    always_comb begin
      if (table_req_valid) begin
        data_in = table_req_data;
      end else if (table_write) begin
        data_in = 128'd0;
      end else if (start_done) begin
        data_in = {121'd0, start_state[table_row[2:0]]};
      end else if (class_done) begin
        data_in = {96'd0, class_read_data};
      end else begin
        data_in = transition_read_data;
      end
    end

    rsv_walk_gated_register #(.WIDTH(128)) u_table_data (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (data_load),
      .data_in (data_in),
      .data_out(table_data)
    );

    assign table_rsp_data = table_data;
    assign table_rsp_valid = table_response_pulse;

    // drive the macro controls
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        class_enable <= 1'b0;
        class_write <= 1'b0;
        transition_enable <= 1'b0;
        transition_write <= 1'b0;
      end else begin
        class_enable <= busy[other] || (next_valid != 2'b00)
                     || (table_req_valid && table_req_table == rsv_pkg::TABLE_CLASS_MAP);
        class_write <= table_req_valid && table_req_write && table_req_table == rsv_pkg::TABLE_CLASS_MAP;
        transition_enable <= issue_walk || issue_first || (table_hold && table_kind == rsv_pkg::TABLE_TRANSITION);
        transition_write <= table_hold && table_write && table_kind == rsv_pkg::TABLE_TRANSITION;
      end
    end

    assign transition_write_data = table_data;
    assign class_write_data = table_data[31:0];

    // check the dispatch contract
    // Hold the checks until the reset has been low for its minimum length, because from a random start state
    // the hit port and the credits can show anything before then. Only the checks read these variables, so
    // synthesis drops them with their start values.
    localparam int RESET_MIN_CYCLES = 16;
    int reset_low_cycles = 0;
    bit reset_acted = 1'b0;

    always_ff @(posedge clk) begin
      reset_low_cycles <= rst_n ? 0 : reset_low_cycles + 1;
      reset_acted <= reset_acted || (!rst_n && reset_low_cycles >= RESET_MIN_CYCLES - 1);
      if (reset_acted && rst_n && hit_valid) begin
        assert (hit_group[5:3] == 3'(ENGINE_INDEX))
        else $error("engine %0d: hit for group %0d", ENGINE_INDEX, hit_group);
        assert (!next_valid[hit_slot])
        else $error("engine %0d: hit without a credit", ENGINE_INDEX);
      end
    end

  end else begin : g_absent

    // tie off an engine that is not built
    assign transition_enable = 1'b0;
    assign transition_write = 1'b0;
    assign transition_address = 8'd0;
    assign transition_write_data = 128'd0;
    assign class_enable = 1'b0;
    assign class_write = 1'b0;
    assign class_address = 8'd0;
    assign class_write_data = 32'd0;
    assign hit_credit = 1'b0;
    assign line_req_valid = 1'b0;
    assign line_req_line = 11'd0;
    assign line_req_tag = 3'd0;
    assign verdict_valid = 1'b0;
    assign verdict_data = 32'd0;
    assign verdict_descriptor = 5'd0;
    assign table_rsp_valid = 1'b0;
    assign table_rsp_data = 128'd0;
    assign active_columns = 8'd0;

    logic unused_inputs;
    assign unused_inputs = ^{rst_n, scan_en, hit_valid, hit_descriptor, hit_base_line, hit_anchor, hit_group,
                             hit_tag, line_req_grant, line_rsp_valid, line_rsp_tag, line_rsp_data,
                             verdict_credit, table_req_valid, table_req_table, table_req_row,
                             table_req_write, table_req_data, transition_read_data, class_read_data};
  end

endmodule
