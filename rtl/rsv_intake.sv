// Packet intake

module rsv_intake
  import rsv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_n_pin,
  input  logic                        scan_en,

  // packet stream
  input  logic                        s_pkt_tvalid,
  output logic                        s_pkt_tready,
  input  logic [511:0]                s_pkt_tdata,
  input  logic [63:0]                 s_pkt_tkeep,
  input  logic                        s_pkt_tlast,
  input  logic [9:0]                  s_pkt_tuser,

  // replay buffer writes
  output logic                        write_valid,
  output logic                        write_group,
  output logic [7:0]                  write_row,
  output logic [511:0]                write_data,

  // descriptor table
  output logic [DESCRIPTORS-1:0]      descriptor_matchable,
  output logic [DESCRIPTORS*10-1:0]   descriptor_handle,
  output logic [DESCRIPTORS*9-1:0]    descriptor_base,
  output logic [DESCRIPTORS*12-1:0]   descriptor_bytes,
  output logic [DESCRIPTORS-1:0]      descriptor_complete,
  output logic                        open_valid,
  output logic [4:0]                  open_descriptor,
  output logic [11:0]                 open_bytes,

  // bytes written, for hits already buffered
  output logic                        update_valid,
  output logic [4:0]                  update_descriptor,
  output logic [11:0]                 update_bytes,
  output logic                        update_complete,

  // hit and verdict accounting
  input  logic                        hit_counted,
  input  logic [4:0]                  hit_descriptor,
  input  logic                        hit_last,
  input  logic                        verdict_counted,
  input  logic [4:0]                  verdict_descriptor,

  // status and events
  output logic                        event_packet,
  output logic                        event_truncated,
  output logic [5:0]                  descriptors_held,
  output logic [11:0]                 free_lines
);

  localparam int BEATS_STORED = MAX_ANCHOR / 64;
  localparam int RESERVATION = MAX_ANCHOR / 64;
  localparam int RING_BLOCKS = RING_LINES / 4;

  // input registers
  logic         in_valid_q;
  logic         in_ready_q;
  logic [511:0] in_data_q;
  logic [63:0]  in_keep_q;
  logic         in_last_q;
  logic [9:0]   in_user_q;
  logic         tready_q;

  // open packet and ring pointers, in blocks of four lines
  logic         open_q;
  logic [4:0]   open_descriptor_q;
  logic [5:0]   stored_q;
  logic [13:0]  length_q;
  logic [8:0]   write_block_q;
  logic [11:0]  open_bytes_q;
  logic [9:0]   head_q;
  logic [9:0]   tail_q;

  // descriptor table
  logic [DESCRIPTORS-1:0] held_q;
  logic [DESCRIPTORS-1:0] current_q;
  logic [DESCRIPTORS-1:0] complete_q;
  logic [DESCRIPTORS-1:0] last_received_q;
  logic [6:0]             outstanding_q [DESCRIPTORS];
  logic [DESCRIPTORS*10-1:0] handles;
  logic [DESCRIPTORS*10-1:0] bases;

  // update, event and status registers
  logic        update_valid_q;
  logic [4:0]  update_descriptor_q;
  logic [11:0] update_bytes_q;
  logic        update_complete_q;
  logic        event_packet_q;
  logic        event_truncated_q;
  logic [5:0]  held_count_q;
  logic [11:0] free_lines_q;

  logic        beat;
  logic        first;
  logic        close;
  logic        store;
  logic [4:0]  allocate_index;
  logic [4:0]  descriptor;
  logic [8:0]  block;
  logic [5:0]  stored_next;
  logic [6:0]  keep_count;
  logic [14:0] length_sum;
  logic [13:0] length_next;
  logic [11:0] bytes_final;
  logic [11:0] bytes_next;
  logic        truncated;

  logic [DESCRIPTORS-1:0] allocate;
  logic [DESCRIPTORS-1:0] retire;
  logic [DESCRIPTORS-1:0] counted;
  logic [DESCRIPTORS-1:0] answered;
  logic [DESCRIPTORS-1:0] closing;
  logic [DESCRIPTORS-1:0] release_now;
  logic [3:0]  near_held_next;
  logic [9:0]  near_base_next [4];
  logic [3:0]  near_held_q;
  logic [9:0]  near_base_q [4];
  logic [9:0]  near_head_q;
  logic        any_held;
  logic [9:0]  oldest_base;

  logic [9:0]  used_blocks;
  logic [9:0]  free_blocks;
  logic [5:0]  free_count;
  logic [5:0]  held_count;
  logic [1:0]  pending;
  logic [4:1]  room_q;
  logic        first_q;
  logic        open_after;
  logic        available_one;
  logic        available_two;
  logic        handshake;
  logic        tready_next;

  // Register the stream pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= tready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_valid_q <= s_pkt_tvalid;
    in_data_q <= s_pkt_tdata;
    in_keep_q <= s_pkt_tkeep;
    in_last_q <= s_pkt_tlast;
    in_user_q <= s_pkt_tuser;
  end

  // Classify the registered beat
  assign beat = in_valid_q & in_ready_q;
  assign first = beat & ~open_q;
  assign close = beat & in_last_q;
  assign store = first | (stored_q < 6'(BEATS_STORED));

  // Pick the lowest free descriptor
  always_comb begin
    allocate_index = '0;
    for (int d = DESCRIPTORS - 1; d >= 0; d--) begin
      if (!held_q[d]) begin
        allocate_index = 5'(d);
      end
    end
  end

  assign descriptor = first ? allocate_index : open_descriptor_q;
  assign block = first ? head_q[8:0] : write_block_q;
  assign stored_next = first ? 6'd1 : stored_q + 6'(store);

  // Count a last beat's bytes from its contiguous tkeep
  // Bit j of the count is the parity of every 2^j-th keep bit from bit 2^j - 1 on. This is shallower than
  // an adder tree and holds for any run of ones that starts at bit 0, as the stream guarantees.
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      keep_count[j] = 1'b0;
      for (int k = (1 << j) - 1; k < 64; k += 1 << j) begin
        keep_count[j] = keep_count[j] ^ in_keep_q[k];
      end
    end
  end

  // Count the packet length and the bytes written
  assign length_sum = (first ? 15'd0 : 15'(length_q)) + (in_last_q ? 15'(keep_count) : 15'd64);
  assign length_next = length_sum[14] ? 14'h3fff : length_sum[13:0];
  assign truncated = length_next > 14'(MAX_ANCHOR);
  assign bytes_final = truncated ? 12'(MAX_ANCHOR) : length_next[11:0];
  assign bytes_next = in_last_q ? bytes_final : {stored_next, 6'd0};

  // Write four lines of the beat into one bank group
  assign write_valid = beat & store;
  assign write_group = block[0];
  assign write_row = block[8:1];
  assign write_data = in_data_q;

  // Track the open packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      open_descriptor_q <= '0;
      stored_q <= '0;
      length_q <= '0;
      write_block_q <= '0;
      open_bytes_q <= '0;
    end else if (beat) begin
      open_q <= ~in_last_q;
      open_descriptor_q <= descriptor;
      stored_q <= stored_next;
      length_q <= length_next;
      write_block_q <= block + 9'(store);
      open_bytes_q <= bytes_next;
    end
  end

  // Decode the events of each descriptor
  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      allocate[d] = first && allocate_index == 5'(d);
      retire[d] = first && held_q[d] && current_q[d] && handles[d*10 +: 10] == in_user_q;
      counted[d] = hit_counted && hit_descriptor == 5'(d);
      answered[d] = verdict_counted && verdict_descriptor == 5'(d);
      closing[d] = close && descriptor == 5'(d);
      release_now[d] = held_q[d] && last_received_q[d] && complete_q[d] && outstanding_q[d] == '0 && !counted[d];
    end
  end

  // Hold, release and account for descriptors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
      current_q <= '0;
      complete_q <= '0;
      last_received_q <= '0;
      for (int d = 0; d < DESCRIPTORS; d++) begin
        outstanding_q[d] <= '0;
      end
    end else begin
      for (int d = 0; d < DESCRIPTORS; d++) begin
        if (allocate[d]) begin
          held_q[d] <= 1'b1;
          current_q[d] <= 1'b1;
          complete_q[d] <= in_last_q;
          last_received_q[d] <= 1'b0;
          outstanding_q[d] <= '0;
        end else begin
          if (release_now[d]) begin
            held_q[d] <= 1'b0;
          end
          if (release_now[d] || retire[d]) begin
            current_q[d] <= 1'b0;
          end
          if (closing[d]) begin
            complete_q[d] <= 1'b1;
          end
          if (counted[d] && hit_last) begin
            last_received_q[d] <= 1'b1;
          end
          outstanding_q[d] <= outstanding_q[d] + 7'(counted[d]) - 7'(answered[d]);
        end
      end
    end
  end

  // Store each descriptor's handle and base when it is allocated
  for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_descriptor
    logic        gated_clk;
    logic [9:0]  handle_q;
    logic [9:0]  base_q;
    logic [11:0] bytes_q;

    rsv_clock_gate u_gate (
      .clk        (clk),
      .enable     (allocate[d]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      handle_q <= in_user_q;
      base_q <= head_q;
    end

    always_ff @(posedge clk) begin
      if (closing[d]) begin
        bytes_q <= bytes_final;
      end
    end

    assign handles[d*10 +: 10] = handle_q;
    assign bases[d*10 +: 10] = base_q;
    assign descriptor_base[d*9 +: 9] = base_q[8:0];
    assign descriptor_bytes[d*12 +: 12] = bytes_q;
  end

  assign descriptor_handle = handles;

  assign descriptor_matchable = held_q & current_q;
  assign descriptor_complete = complete_q;
  assign open_valid = open_q;
  assign open_descriptor = open_descriptor_q;
  assign open_bytes = open_bytes_q;

  // Find the oldest held packet, in two cycles
  // Held bases all lie within 512 blocks ahead of the tail, so the sign of a 10-bit difference orders
  // them. A result a cycle old is safe, because packets allocated since then lie at or beyond the head
  // that it saw, and releases only let the tail move further.
  function automatic logic older(logic held_a, logic [9:0] base_a, logic held_b, logic [9:0] base_b);
    return held_a && (!held_b || 10'(base_a - base_b) >= 10'd512);
  endfunction

  always_comb begin
    logic       held [2*DESCRIPTORS-1];
    logic [9:0] base [2*DESCRIPTORS-1];

    for (int d = 0; d < DESCRIPTORS; d++) begin
      held[DESCRIPTORS - 1 + d] = held_q[d];
      base[DESCRIPTORS - 1 + d] = bases[d*10 +: 10];
    end
    for (int n = DESCRIPTORS - 2; n >= 3; n--) begin
      if (older(held[2*n + 1], base[2*n + 1], held[2*n + 2], base[2*n + 2])) begin
        held[n] = held[2*n + 1];
        base[n] = base[2*n + 1];
      end else begin
        held[n] = held[2*n + 2];
        base[n] = base[2*n + 2];
      end
    end
    for (int n = 0; n < 4; n++) begin
      near_held_next[n] = held[3 + n];
      near_base_next[n] = base[3 + n];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_held_q <= '0;
    end else begin
      near_held_q <= near_held_next;
    end
  end

  always_ff @(posedge clk) begin
    near_base_q <= near_base_next;
    near_head_q <= head_q;
  end

  always_comb begin
    logic       held [2];
    logic [9:0] base [2];

    for (int n = 0; n < 2; n++) begin
      if (older(near_held_q[2*n], near_base_q[2*n], near_held_q[2*n + 1], near_base_q[2*n + 1])) begin
        held[n] = near_held_q[2*n];
        base[n] = near_base_q[2*n];
      end else begin
        held[n] = near_held_q[2*n + 1];
        base[n] = near_base_q[2*n + 1];
      end
    end
    any_held = held[0] | held[1];
    oldest_base = older(held[0], base[0], held[1], base[1]) ? base[0] : base[1];
  end

  // Move the head past the stored beats and the tail up to the oldest held packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
    end else begin
      if (close) begin
        head_q <= head_q + 10'(stored_next);
      end
      tail_q <= any_held ? oldest_base : near_head_q;
    end
  end

  // Compute the space left for reservations
  assign used_blocks = head_q - tail_q;
  assign free_blocks = 10'(RING_BLOCKS) - used_blocks - (open_q ? 10'(RESERVATION) : 10'd0);
  assign free_count = 6'($countones(~held_q));
  assign held_count = 6'($countones(held_q));

  // Register room for one to four more packets, then take off the reservations not yet counted
  // The room is a cycle old, so both the packet allocated at the last edge and the first beat now in the
  // input register are taken off. Space freed meanwhile only shows a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= '0;
      first_q <= 1'b0;
    end else begin
      for (int k = 1; k <= 4; k++) begin
        room_q[k] <= free_count >= 6'(k) && free_blocks >= 10'(RESERVATION * k);
      end
      first_q <= first;
    end
  end

  assign pending = 2'(first_q) + 2'(first);
  assign available_one = room_q[3'(pending) + 3'd1];
  assign available_two = room_q[3'(pending) + 3'd2];
  assign open_after = beat ? ~in_last_q : open_q;

  // Load the ready register from the pins
  // This is the one input path through logic. It lets ready fall only before a first beat.
  assign handshake = s_pkt_tvalid & tready_q;
  assign tready_next = handshake ? (~s_pkt_tlast | (open_after ? available_one : available_two))
                                 : (open_after | available_one);

  // The pin register clears it too, so the port stops taking beats a cycle after rst_n falls.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_n_pin) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
    end
  end

  assign s_pkt_tready = tready_q;

  // Announce bytes written and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
      update_complete_q <= 1'b0;
      event_packet_q <= 1'b0;
      event_truncated_q <= 1'b0;
      held_count_q <= '0;
      free_lines_q <= '0;
    end else begin
      update_valid_q <= beat;
      update_complete_q <= close;
      event_packet_q <= first;
      event_truncated_q <= close & truncated;
      held_count_q <= held_count;
      free_lines_q <= {free_blocks, 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    update_descriptor_q <= descriptor;
    update_bytes_q <= bytes_next;
  end

  assign update_valid = update_valid_q;
  assign update_descriptor = update_descriptor_q;
  assign update_bytes = update_bytes_q;
  assign update_complete = update_complete_q;
  assign event_packet = event_packet_q;
  assign event_truncated = event_truncated_q;
  assign descriptors_held = held_count_q;
  assign free_lines = free_lines_q;

endmodule
