// Verifier slice testbench

`timescale 1ns / 1ps

module rsv_slice_tb;

  import rsv_model_pkg::*;

  localparam int TABLE_RESPONSE_LIMIT = 24;
  localparam int LATENCY_BASE = 12;
  localparam int ERROR_LATENCY = 12;

  // The reset trees are pipelined, so the ports show a reset some cycles after the pin.
  localparam int CORE_RESET_SETTLE = 8;
  localparam int LITE_RESET_SETTLE = 4;

  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CONFIG = 16'h0004;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0008;
  localparam bit [15:0] ADDRESS_PAUSE_LO = 16'h0010;
  localparam bit [15:0] ADDRESS_PAUSE_HI = 16'h0014;
  localparam bit [15:0] ADDRESS_ACTIVE_LO = 16'h0018;
  localparam bit [15:0] ADDRESS_ACTIVE_HI = 16'h001C;
  localparam bit [15:0] ADDRESS_PKT_COUNT = 16'h0020;
  localparam bit [15:0] ADDRESS_HIT_COUNT = 16'h0024;
  localparam bit [15:0] ADDRESS_VERDICT_COUNT = 16'h0028;
  localparam bit [15:0] ADDRESS_MATCH_COUNT = 16'h002C;
  localparam bit [15:0] ADDRESS_ERROR_COUNT = 16'h0030;
  localparam bit [15:0] ADDRESS_TRUNC_COUNT = 16'h0034;
  localparam bit [15:0] ADDRESS_STAGE = 16'h0040;
  localparam bit [15:0] ADDRESS_TABLE_CMD = 16'h0050;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  // Design ports
  logic clk;
  logic rst_n;
  logic lite_clock_enable;
  logic s_pkt_tvalid;
  logic s_pkt_tready;
  logic [511:0] s_pkt_tdata;
  logic [63:0] s_pkt_tkeep;
  logic s_pkt_tlast;
  logic [9:0] s_pkt_tuser;
  logic s_hit_valid;
  logic s_hit_ready;
  logic [63:0] s_hit_data;
  logic m_vrd_valid;
  logic m_vrd_ready;
  logic [31:0] m_vrd_data;
  logic s_axil_aresetn;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [15:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [15:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Select the level, which sets its own engine count
`ifdef RSV_SLICE8
  rsv_slice8 dut (
`else
  rsv_slice dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .lite_clock_enable(lite_clock_enable),
    .s_pkt_tvalid(s_pkt_tvalid),
    .s_pkt_tready(s_pkt_tready),
    .s_pkt_tdata(s_pkt_tdata),
    .s_pkt_tkeep(s_pkt_tkeep),
    .s_pkt_tlast(s_pkt_tlast),
    .s_pkt_tuser(s_pkt_tuser),
    .s_hit_valid(s_hit_valid),
    .s_hit_ready(s_hit_ready),
    .s_hit_data(s_hit_data),
    .m_vrd_valid(m_vrd_valid),
    .m_vrd_ready(m_vrd_ready),
    .m_vrd_data(m_vrd_data),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  longint watchdog_cycles;
  int errors;
  int engines;
  rsv_model model;

  // Own generator, so that every simulator draws the same stimulus
  // Draw at most one random value in an expression, because simulators evaluate function arguments and
  // operands in different orders.
  bit [63:0] random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic bit [127:0] random_row();
    bit [127:0] row;
    for (int word = 3; word >= 0; word--)
      row[32 * word +: 32] = random32();
    return row;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("[%0t] ERROR %s", $time, text);
  endfunction

  function automatic void check_model();
    string text;
    text = model.take_problem();
    if (text != "")
      fail(text);
  endfunction

  // Clock and divider phase
  initial begin
    clk = 0;
    period_ns = 1.066666;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // Bench state shared by the sampling and driving processes
  longint cycle;
  longint lite_cycle;
  bit lite_phase;
  bit lite_edge;
  event sampled;

  // core reset control
  int core_reset_left;
  int core_reset_low_cycles;
  bit core_reset_done;
  int lite_reset_left;
  int lite_reset_low_cycles;
  bit lite_reset_done;
  bit core_reset_acted;
  bit lite_reset_acted;

  // packet stream
  rsv_packet packet_queue[$];
  rsv_packet sending;
  int sending_beat;
  bit packet_fire;
  bit in_packet;
  bit packets_enabled;
  bit packet_hold;
  int packet_valid_percent;
  int packet_gap_max;
  int packet_gap_left;
  int packet_serial;
  bit [9:0] next_handle;
  rsv_packet last_packet;
  longint packet_beats;

  // hits
  rsv_hit hit_queue[$];
  rsv_hit presented_hit;
  bit hit_fire;
  bit hits_enabled;
  bit serialize_hits;
  int hit_valid_percent;
  bit [15:0] next_tag;
  longint last_hit_cycle;

  // verdicts
  bit verdict_fire;
  bit verdict_valid_before;
  bit verdict_ready_before;
  logic [31:0] verdict_data_before;
  longint verdict_appear_cycle;
  int verdict_ready_percent;
  bit verdict_stall;
  longint verdicts_seen;
  longint walked_verdicts;
  int worst_latency_margin;
  int latency_checked;
  int exact_checked;
  longint last_progress_cycle;

  // verdict cycles of one engine's traffic, for comparison between engines
  rsv_packet compared_packet;
  int compared_index[int];
  int compared_count;
  longint compared_start;
  longint compared_cycles[int];

  // walked verdicts and no-engine errors by group, over the run
  longint group_walks[64];
  longint group_no_engine[64];

  // throughput window
  bit window_open;
  longint window_verdicts;
  longint window_walks;
  longint window_errors;
  longint window_hits;
  longint window_offered_hits;
  longint window_offered_beats;
  bit [63:0] window_group_mask;
  longint window_group_verdicts;

  // traffic generator
  typedef enum int {TRAFFIC_NONE, TRAFFIC_ROUNDS, TRAFFIC_RANDOM_MIX, TRAFFIC_SHORT, TRAFFIC_FUNCTIONAL}
    traffic_t;
  traffic_t traffic;
  int traffic_packets_left;
  int round_deck[$];
  byte unsigned alphabet[$];
  int group_limit_low;
  int group_limit_high;
  int long_walk_percent;

  // AXI4-Lite requests, one write and one read at a time
  typedef struct {
    int id;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
  } axi_request_t;

  typedef struct {
    bit [1:0] response;
    bit [31:0] data;
    int latency;
    bit aborted;
  } axi_result_t;

  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  axi_result_t axi_results[int];
  int axi_next_id;
  bit write_busy;
  bit write_address_done;
  bit write_data_done;
  int write_id;
  longint write_data_lite_cycle;
  longint write_response_appear;
  bit read_busy;
  bit read_address_done;
  int read_id;
  bit b_valid_before;
  bit b_ready_before;
  logic [1:0] b_resp_before;
  bit r_valid_before;
  bit r_ready_before;
  logic [33:0] r_payload_before;
  int axi_ready_percent;
  longint write_handshake_cycle;
  bit [31:0] stage_shadow[4];
  bit stage_known[4];
  bit [63:0] pause_bits;
  longint read_address_lite_cycle;

  // Initial values
  initial begin
    errors = 0;
    cycle = 0;
    lite_cycle = 0;
    lite_phase = 0;
    lite_edge = 0;
    rst_n = 0;
    lite_clock_enable = 0;
    s_axil_aresetn = 0;
    scan_en = 0;
    scan_in = '0;
    s_pkt_tvalid = 0;
    s_pkt_tdata = '0;
    s_pkt_tkeep = '0;
    s_pkt_tlast = 0;
    s_pkt_tuser = '0;
    s_hit_valid = 0;
    s_hit_data = '0;
    m_vrd_ready = 0;
    s_axil_awvalid = 0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_araddr = '0;
    s_axil_rready = 0;
    core_reset_left = 24;
    core_reset_low_cycles = 0;
    core_reset_done = 0;
    lite_reset_left = 12;
    lite_reset_low_cycles = 0;
    lite_reset_done = 0;
    core_reset_acted = 0;
    lite_reset_acted = 0;
    sending = null;
    sending_beat = 0;
    packet_fire = 0;
    in_packet = 0;
    packets_enabled = 1;
    packet_hold = 0;
    packet_valid_percent = 100;
    packet_gap_max = 0;
    packet_gap_left = 0;
    packet_serial = 0;
    next_handle = 0;
    last_packet = null;
    packet_beats = 0;
    presented_hit = null;
    hit_fire = 0;
    hits_enabled = 1;
    serialize_hits = 0;
    hit_valid_percent = 100;
    next_tag = 0;
    last_hit_cycle = 0;
    verdict_fire = 0;
    verdict_valid_before = 0;
    verdict_ready_before = 0;
    verdict_data_before = '0;
    verdict_appear_cycle = 0;
    verdict_ready_percent = 100;
    verdict_stall = 0;
    verdicts_seen = 0;
    walked_verdicts = 0;
    worst_latency_margin = 1 << 30;
    latency_checked = 0;
    exact_checked = 0;
    last_progress_cycle = 0;
    compared_packet = null;
    compared_count = 0;
    compared_start = 0;
    foreach (group_walks[i]) begin
      group_walks[i] = 0;
      group_no_engine[i] = 0;
    end
    window_open = 0;
    window_verdicts = 0;
    window_walks = 0;
    window_errors = 0;
    window_hits = 0;
    window_offered_hits = 0;
    window_offered_beats = 0;
    window_group_mask = '1;
    window_group_verdicts = 0;
    traffic = TRAFFIC_NONE;
    traffic_packets_left = 0;
    group_limit_low = 0;
    group_limit_high = 63;
    long_walk_percent = 0;
    axi_next_id = 0;
    write_busy = 0;
    write_address_done = 0;
    write_data_done = 0;
    write_id = 0;
    write_data_lite_cycle = 0;
    write_response_appear = 0;
    read_busy = 0;
    read_address_done = 0;
    read_id = 0;
    b_valid_before = 0;
    b_ready_before = 0;
    b_resp_before = '0;
    r_valid_before = 0;
    r_ready_before = 0;
    r_payload_before = '0;
    axi_ready_percent = 100;
    write_handshake_cycle = 0;
    pause_bits = '0;
    read_address_lite_cycle = 0;
    foreach (stage_shadow[i]) begin
      stage_shadow[i] = '0;
      stage_known[i] = 1;
    end
    engines = 0;
    model = new(8);
  end

  // Sampling at every core edge

  // Both processes wait for the model, which the initial values block creates last
  always @(posedge clk) if (model != null) begin
    cycle++;
    lite_edge = lite_phase;
    lite_phase = lite_clock_enable;
    if (lite_edge)
      lite_cycle++;

    // Judge no output until each reset has been low for its minimum length, since the reset trees are pipelined
    // and a random start state can show anything before then.
    if (!rst_n && core_reset_low_cycles >= 15)
      core_reset_acted = 1;
    if (lite_edge && !s_axil_aresetn && lite_reset_low_cycles >= 7)
      lite_reset_acted = 1;
    if (core_reset_acted)
      sample_core();
    else if (!rst_n)
      core_reset_low_cycles++;
    if (lite_edge && lite_reset_acted)
      sample_lite();
    else if (lite_edge && !s_axil_aresetn)
      lite_reset_low_cycles++;
    if (cycle > watchdog_cycles) begin
      $display("[%0t] ERROR watchdog: run %s still going after %0d cycles", $time, test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle - last_progress_cycle > 30000) begin
      $display("[%0t] ERROR watchdog: no handshake on any port for 30000 cycles", $time);
      $display("BENCH FAIL");
      $finish;
    end
    -> sampled;
  end

  task automatic sample_core();
    rsv_expectation expectation;
    bit good;
    bit walked;
    int limit;
    int latency;
    bit core_in_reset;

    core_in_reset = !rst_n;
    if (!rst_n)
      core_reset_low_cycles++;
    else
      core_reset_low_cycles = 0;

    // four-state checks on control outputs
    if (core_reset_done) begin
      if ($isunknown(s_pkt_tready))
        fail("s_pkt_tready is unknown");
      if ($isunknown(s_hit_ready))
        fail("s_hit_ready is unknown");
      if ($isunknown(m_vrd_valid))
        fail("m_vrd_valid is unknown");
      else if (m_vrd_valid && $isunknown(m_vrd_data))
        fail("m_vrd_data is unknown while valid");
    end

    // ports quiet in core reset
    if (core_reset_low_cycles >= CORE_RESET_SETTLE) begin
      if (s_pkt_tready !== 1'b0)
        fail("s_pkt_tready is not low in core reset");
      if (s_hit_ready !== 1'b0)
        fail("s_hit_ready is not low in core reset");
      if (m_vrd_valid !== 1'b0)
        fail("m_vrd_valid is not low in core reset");
    end

    // packet stream
    packet_fire = s_pkt_tvalid && s_pkt_tready === 1'b1;
    if (in_packet && rst_n && s_pkt_tready !== 1'b1)
      fail($sformatf("s_pkt_tready fell inside packet with handle %0d", sending == null ? -1 : sending.handle));
    if (packet_fire && sending != null) begin
      last_progress_cycle = cycle;
      packet_beats++;
      if (sending_beat == 0) begin
        sending.first_accepted = 1;
        sending.first_beat_cycle = cycle;
        if (!model.first_beat(sending))
          check_model();
        foreach (sending.hits[i])
          hit_queue.push_back(sending.hits[i]);
      end
      sending.beats_accepted++;
      model.beat_written(sending, s_pkt_tlast);
      if (s_pkt_tlast) begin
        sending.tlast_accepted = 1;
        in_packet = 0;
        sending = null;
        sending_beat = 0;
        packet_gap_left = random_range(0, packet_gap_max);
      end
      else begin
        in_packet = 1;
        sending_beat++;
      end
    end

    // hits
    hit_fire = s_hit_valid && s_hit_ready === 1'b1;
    if (hit_fire && presented_hit != null) begin
      last_progress_cycle = cycle;
      last_hit_cycle = cycle;
      if (window_open)
        window_hits++;
      expectation = model.accept_hit(presented_hit.fields, presented_hit.packet, cycle);
      check_model();
      expectation.check_latency = presented_hit.check_latency;
      expectation.latency_allowance = presented_hit.latency_allowance;
      expectation.check_exact = presented_hit.check_exact;
      expectation.beats_at_accept = packet_beats;
      if (compared_packet != null && presented_hit.packet == compared_packet) begin
        compared_index[presented_hit.fields.tag] = compared_count;
        compared_count++;
      end
      if (presented_hit.check_exact && (model.pending.size() != 1 || sending != null))
        fail($sformatf("hit tag %0d for an exact latency did not find the block idle", presented_hit.fields.tag));
      if (presented_hit.must_be_paused)
        expectation.must_be_paused = 1;
      if (presented_hit.packet != null && presented_hit.fields.last)
        presented_hit.packet.last_hit_sent = 1;
      void'(hit_queue.pop_front());
      presented_hit = null;
    end

    // verdicts, their stability, latency and content
    if (rst_n && core_reset_done && verdict_valid_before && !verdict_ready_before) begin
      if (m_vrd_valid !== 1'b1)
        fail("m_vrd_valid fell before m_vrd_ready");
      else if (m_vrd_data !== verdict_data_before)
        fail($sformatf("m_vrd_data changed while waiting: %h to %h", verdict_data_before, m_vrd_data));
    end
    if (m_vrd_valid === 1'b1 && (!verdict_valid_before || verdict_ready_before))
      verdict_appear_cycle = cycle;
    verdict_fire = m_vrd_valid === 1'b1 && m_vrd_ready;
    if (verdict_fire) begin
      last_progress_cycle = cycle;
      verdicts_seen++;
      if (compared_packet != null && compared_index.exists(m_vrd_data[15:0])) begin
        compared_cycles[compared_index[m_vrd_data[15:0]]] = verdict_appear_cycle - compared_start;
        compared_index.delete(m_vrd_data[15:0]);
      end
      good = model.take_verdict(m_vrd_data, expectation);
      if (!good)
        fail($sformatf("verdict at cycle %0d: %s", cycle, model.take_problem()));
      if (expectation != null) begin
        walked = expectation.walked && m_vrd_data[18:17] != END_ERROR;
        if (walked) begin
          walked_verdicts++;
          group_walks[expectation.hit.group]++;
        end
        if (m_vrd_data[18:17] == END_ERROR && m_vrd_data[25:19] == ERROR_NO_ENGINE)
          group_no_engine[expectation.hit.group]++;
        if (window_open) begin
          window_verdicts++;
          if (walked)
            window_walks++;
          else
            window_errors++;
          if (walked && window_group_mask[expectation.hit.group])
            window_group_verdicts++;
        end
        // an anchor past the length of a packet waits for its end, so only its error has no bound
        if (expectation.check_latency && !(m_vrd_data[18:17] == END_ERROR && m_vrd_data[25:19] == ERROR_ANCHOR_RANGE
                                           && expectation.hit.anchor <= 2048)) begin
          limit = (m_vrd_data[18:17] == END_ERROR) ? ERROR_LATENCY : 2 * expectation.steps + LATENCY_BASE;
          limit += expectation.latency_allowance;
          latency = int'(verdict_appear_cycle - 1 - expectation.accept_cycle);
          latency_checked++;
          if (limit - latency < worst_latency_margin)
            worst_latency_margin = limit - latency;
          if (latency > limit)
            fail($sformatf("hit tag %0d: verdict after %0d cycles, limit %0d for %0d bytes", expectation.hit.tag,
                           latency, limit, expectation.steps));
        end

        // exact cycle of a walk through an idle block
        if (expectation.check_exact) begin
          latency = int'(verdict_appear_cycle - 1 - expectation.accept_cycle);
          exact_checked++;
          if (expectation.exact_latency < 0)
            fail($sformatf("hit tag %0d for an exact latency was not walked", expectation.hit.tag));
          else if (packet_beats != expectation.beats_at_accept)
            fail($sformatf("hit tag %0d for an exact latency met a packet beat", expectation.hit.tag));
          else if (latency != expectation.exact_latency)
            fail($sformatf("hit tag %0d: verdict after %0d cycles, exactly %0d expected for %0d bytes",
                           expectation.hit.tag, latency, expectation.exact_latency, expectation.steps));
        end
      end
    end
    verdict_valid_before = m_vrd_valid === 1'b1;
    verdict_ready_before = m_vrd_ready;
    verdict_data_before = m_vrd_data;
  endtask

  task automatic sample_lite();
    bit write_address_fire;
    bit write_data_fire;
    bit response_fire;
    bit read_address_fire;
    bit read_data_fire;
    axi_result_t result;

    if (!s_axil_aresetn)
      lite_reset_low_cycles++;
    else
      lite_reset_low_cycles = 0;

    if (lite_reset_done) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("an AXI4-Lite ready or valid output is unknown");
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
        fail("s_axil_bresp is unknown while valid");
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
        fail("s_axil_rdata or s_axil_rresp is unknown while valid");
    end

    if (lite_reset_low_cycles >= LITE_RESET_SETTLE) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
        fail("AXI4-Lite ready or valid outputs are not low in reset");
    end

    // response stability
    if (s_axil_aresetn && lite_reset_done) begin
      if (b_valid_before && !b_ready_before && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_resp_before))
        fail("s_axil_bvalid or s_axil_bresp changed before s_axil_bready");
      if (r_valid_before && !r_ready_before
          && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_payload_before))
        fail("s_axil_rvalid, s_axil_rdata or s_axil_rresp changed before s_axil_rready");
    end

    write_address_fire = s_axil_awvalid && s_axil_awready === 1'b1;
    write_data_fire = s_axil_wvalid && s_axil_wready === 1'b1;
    response_fire = s_axil_bvalid === 1'b1 && s_axil_bready;
    read_address_fire = s_axil_arvalid && s_axil_arready === 1'b1;
    read_data_fire = s_axil_rvalid === 1'b1 && s_axil_rready;

    if (s_axil_aresetn) begin
      if (write_address_fire)
        write_address_done = 1;
      if (write_data_fire) begin
        write_data_done = 1;
        write_data_lite_cycle = lite_cycle;
        write_handshake_cycle = cycle;
      end
      if (s_axil_bvalid === 1'b1 && !(b_valid_before && !b_ready_before))
        write_response_appear = lite_cycle;
      if (response_fire) begin
        if (!write_busy || !write_address_done || !write_data_done)
          fail("write response without a write in flight");
        else begin
          result.response = s_axil_bresp;
          result.data = '0;
          result.latency = int'(write_response_appear - 1 - write_data_lite_cycle);
          result.aborted = 0;
          axi_results[write_id] = result;
          write_busy = 0;
        end
        last_progress_cycle = cycle;
      end
      if (read_address_fire) begin
        read_address_done = 1;
        read_address_lite_cycle = lite_cycle;
      end
      if (read_data_fire) begin
        if (!read_busy || !read_address_done)
          fail("read data without a read in flight");
        else begin
          result.response = s_axil_rresp;
          result.data = s_axil_rdata;
          result.latency = 0;
          result.aborted = 0;
          axi_results[read_id] = result;
          read_busy = 0;
        end
        last_progress_cycle = cycle;
      end
    end

    b_valid_before = s_axil_bvalid === 1'b1;
    b_ready_before = s_axil_bready;
    b_resp_before = s_axil_bresp;
    r_valid_before = s_axil_rvalid === 1'b1;
    r_ready_before = s_axil_rready;
    r_payload_before = {s_axil_rresp, s_axil_rdata};
  endtask

  // Driving at every falling edge
  // The step of clk from X to 0 at time 0 is a falling edge in four states alone, so driving starts after the
  // first rising edge.

  always @(negedge clk) if (model != null && cycle > 0) begin
    lite_clock_enable = !lite_clock_enable;
    drive_core_reset();
    if (lite_edge)
      drive_lite_reset();
    drive_packets();
    drive_hits();
    drive_verdict_ready();
    if (lite_edge)
      drive_axi();
  end

  task automatic drive_core_reset();
    if (core_reset_left > 0) begin
      if (rst_n)
        upstream_reset();
      rst_n = 0;
      core_reset_left--;
    end
    else if (!rst_n) begin
      rst_n = 1;
      core_reset_done = 1;
      model.drop_lost();
      model.core_reset();
    end
  endtask

  // Drop the packet in flight and every hit not yet sent, because the neighbours are reset with the core.
  task automatic upstream_reset();
    if (sending != null) begin
      sending.interrupted = 1;
      if (sending_beat == 0)
        packet_queue.push_front(sending);
    end
    sending = null;
    sending_beat = 0;
    in_packet = 0;
    s_pkt_tvalid = 0;
    hit_queue.delete();
    presented_hit = null;
    s_hit_valid = 0;
    packet_gap_left = 0;
    model.mark_all_lost();
    model.core_reset();
  endtask

  task automatic drive_lite_reset();
    if (lite_reset_left > 0) begin
      s_axil_aresetn = 0;
      lite_reset_left--;
      abort_axi();
    end
    else if (!s_axil_aresetn) begin
      s_axil_aresetn = 1;
      lite_reset_done = 1;
      foreach (stage_shadow[i]) begin
        stage_shadow[i] = '0;
        stage_known[i] = 1;
      end
    end
  endtask

  task automatic abort_axi();
    axi_result_t result;
    result.response = '0;
    result.data = '0;
    result.latency = 0;
    result.aborted = 1;
    if (write_busy)
      axi_results[write_id] = result;
    if (read_busy)
      axi_results[read_id] = result;
    write_busy = 0;
    read_busy = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
  endtask

  task automatic drive_packets();
    if (!rst_n) begin
      s_pkt_tvalid = 0;
      return;
    end
    if (s_pkt_tvalid && !packet_fire)
      return;
    s_pkt_tvalid = 0;
    if (sending == null) begin
      if (packet_gap_left > 0) begin
        packet_gap_left--;
        return;
      end
      if (packet_queue.size() == 0)
        refill_packets();
      if (packet_queue.size() == 0 || !packets_enabled)
        return;
      sending = packet_queue.pop_front();
      sending_beat = 0;
    end
    if (packet_hold && sending.stall_beat == sending_beat)
      return;
    if (!chance(packet_valid_percent))
      return;
    s_pkt_tvalid = 1;
    s_pkt_tdata = sending.beat_data(sending_beat);
    s_pkt_tkeep = sending.keep(sending_beat);
    s_pkt_tlast = (sending_beat == sending.beats() - 1);
    s_pkt_tuser = sending.handle;
  endtask

  task automatic drive_hits();
    rsv_hit hit;
    if (!rst_n) begin
      s_hit_valid = 0;
      return;
    end
    if (s_hit_valid && !hit_fire)
      return;
    s_hit_valid = 0;
    if (!hits_enabled || hit_queue.size() == 0)
      return;
    hit = hit_queue[0];
    if (hit.packet != null && hit.packet.beats_accepted <= hit.after_beat)
      return;
    if (serialize_hits && model.pending.size() > 0)
      return;
    if (!chance(hit_valid_percent))
      return;
    while (model.tag_in_use(next_tag))
      next_tag++;
    hit.fields.tag = next_tag;
    next_tag++;
    presented_hit = hit;
    s_hit_valid = 1;
    s_hit_data = pack_hit(hit.fields);
  endtask

  task automatic drive_verdict_ready();
    if (verdict_stall)
      m_vrd_ready = 0;
    else
      m_vrd_ready = chance(verdict_ready_percent);
  endtask

  task automatic drive_axi();
    axi_request_t request;
    s_axil_bready = s_axil_aresetn && chance(axi_ready_percent);
    s_axil_rready = s_axil_aresetn && chance(axi_ready_percent);
    if (!s_axil_aresetn)
      return;

    if (write_busy) begin
      if (write_address_done)
        s_axil_awvalid = 0;
      if (write_data_done)
        s_axil_wvalid = 0;
    end
    else if (write_requests.size() > 0) begin
      request = write_requests.pop_front();
      write_busy = 1;
      write_id = request.id;
      write_address_done = 0;
      write_data_done = 0;
      s_axil_awvalid = 1;
      s_axil_awaddr = request.address;
      s_axil_wvalid = 1;
      s_axil_wdata = request.data;
      s_axil_wstrb = request.strobe;
    end

    if (read_busy) begin
      if (read_address_done)
        s_axil_arvalid = 0;
    end
    else if (read_requests.size() > 0) begin
      request = read_requests.pop_front();
      read_busy = 1;
      read_id = request.id;
      read_address_done = 0;
      s_axil_arvalid = 1;
      s_axil_araddr = request.address;
    end
  endtask

  // Traffic generation

  function automatic bit [9:0] take_handle();
    bit [9:0] handle;
    handle = next_handle;
    for (int tries = 0; tries < 1024 && model.find_handle(handle) != null; tries++)
      handle++;
    next_handle = handle + 1;
    return handle;
  endfunction

  function automatic rsv_packet make_packet(int length);
    rsv_packet packet;
    bit [9:0] handle;
    handle = take_handle();
    packet = new(packet_serial, handle, length);
    packet_serial++;
    foreach (packet.data[i])
      packet.data[i] = alphabet[random_range(0, alphabet.size() - 1)];
    return packet;
  endfunction

  function automatic rsv_hit add_hit(rsv_packet packet, int group, int anchor, bit last, int after_beat);
    rsv_hit hit;
    hit = new();
    hit.fields.handle = packet.handle;
    hit.fields.anchor = anchor;
    hit.fields.group = group;
    hit.fields.last = last;
    hit.fields.tag = 0;
    hit.packet = packet;
    hit.after_beat = after_beat;
    hit.check_latency = 0;
    hit.latency_allowance = 0;
    hit.check_exact = 0;
    hit.must_be_paused = 0;
    packet.hits.push_back(hit);
    packet.hit_count++;
    return hit;
  endfunction

  // A hit on its own, for a handle that no held packet has
  function automatic rsv_hit loose_hit(bit [9:0] handle, int group, int anchor);
    rsv_hit hit;
    hit = new();
    hit.fields.handle = handle;
    hit.fields.anchor = anchor;
    hit.fields.group = group;
    hit.fields.last = 1;
    hit.fields.tag = 0;
    hit.packet = null;
    hit.after_beat = 0;
    hit.check_latency = 0;
    hit.latency_allowance = 0;
    hit.check_exact = 0;
    hit.must_be_paused = 0;
    return hit;
  endfunction

  function automatic bit [9:0] unused_handle();
    bit [9:0] handle;
    handle = next_handle + 10'd512;
    for (int tries = 0; tries < 1024 && model.find_handle(handle) != null; tries++)
      handle++;
    return handle;
  endfunction

  // Deal engines in shuffled rounds, so that every engine gets one hit a round
  function automatic int dealt_group();
    int index;
    int swap;
    if (round_deck.size() == 0) begin
      for (int engine = 0; engine < engines; engine++)
        round_deck.push_back(engine);
      for (int i = engines - 1; i > 0; i--) begin
        index = random_range(0, i);
        swap = round_deck[i];
        round_deck[i] = round_deck[index];
        round_deck[index] = swap;
      end
    end
    return 8 * round_deck.pop_front() + random_range(0, 7);
  endfunction

  function automatic int random_group();
    return random_range(group_limit_low, group_limit_high);
  endfunction

  // A group whose column walks no further than the random tables end it
  function automatic int walk_group();
    int engine;
    engine = random_range(0, engines - 1);
    return 8 * engine + random_range(0, 6);
  endfunction

  // A group at or above the engine count
  function automatic int absent_group();
    return 8 * engines + random_range(0, 8 * (8 - engines) - 1);
  endfunction

  // Hits with a random group, then a random anchor
  function automatic rsv_hit add_walk_hit(rsv_packet packet, int low, int high, bit last);
    int group;
    group = walk_group();
    return add_hit(packet, group, random_range(low, high), last, 0);
  endfunction

  function automatic rsv_hit add_random_hit(rsv_packet packet, int low, int high, bit last);
    int group;
    group = random_group();
    return add_hit(packet, group, random_range(low, high), last, 0);
  endfunction

  function automatic rsv_hit loose_walk_hit(bit [9:0] handle, int low, int high);
    int group;
    group = walk_group();
    return loose_hit(handle, group, random_range(low, high));
  endfunction

  function automatic rsv_hit loose_random_hit(bit [9:0] handle, int low, int high);
    int group;
    group = random_group();
    return loose_hit(handle, group, random_range(low, high));
  endfunction

  function automatic void refill_packets();
    rsv_packet packet;
    int beats;
    int length;
    int hits;
    int anchor;
    int group;
    int limit;

    if (traffic == TRAFFIC_NONE || traffic_packets_left == 0)
      return;
    if (traffic_packets_left > 0)
      traffic_packets_left--;

    case (traffic)
      TRAFFIC_ROUNDS: begin
        beats = random_range(1, 6);
        length = 64 * (beats - 1) + random_range(beats == 1 ? 32 : 1, 64);
        hits = random_range(1, 3);
      end
      TRAFFIC_RANDOM_MIX: begin
        length = random_range(64, 1500);
        hits = random_range(1, 3);
      end
      TRAFFIC_SHORT: begin
        length = 64;
        hits = 1;
      end
      default: begin
        case (random_range(0, 9))
          0: length = random_range(2049, 3000);
          1, 2: length = random_range(300, 2048);
          default: length = random_range(1, 300);
        endcase
        hits = random_range(1, 3);
      end
    endcase

    packet = make_packet(length);
    for (int i = 0; i < hits; i++) begin
      case (traffic)
        TRAFFIC_ROUNDS, TRAFFIC_SHORT: group = dealt_group();
        default: group = random_group();
      endcase
      if (traffic == TRAFFIC_FUNCTIONAL) begin
        limit = (length > 2048) ? 2048 : length;
        if (group % 8 == 7)
          anchor = random_range(0, limit > 96 ? 96 : limit);
        else if (chance(5))
          anchor = random_range(limit + 1, limit + 70);
        else
          anchor = random_range(0, limit);
      end
      else
        anchor = random_range(32, length);
      void'(add_hit(packet, group, anchor, i == hits - 1, 0));
    end
    packet_queue.push_back(packet);
    if (window_open) begin
      window_offered_hits += hits;
      window_offered_beats += packet.beats();
    end
  endfunction

  // Register access

  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output axi_result_t result);
    axi_request_t request;
    request.id = axi_next_id++;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    write_requests.push_back(request);
    while (!axi_results.exists(request.id))
      @(sampled);
    result = axi_results[request.id];
    axi_results.delete(request.id);
  endtask

  task automatic axi_read(input bit [15:0] address, output axi_result_t result);
    axi_request_t request;
    request.id = axi_next_id++;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    read_requests.push_back(request);
    while (!axi_results.exists(request.id))
      @(sampled);
    result = axi_results[request.id];
    axi_results.delete(request.id);
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] data, bit [1:0] expected = RESP_OKAY);
    axi_result_t result;
    axi_write(address, data, 4'hF, result);
    if (result.aborted)
      fail($sformatf("write of %h cut by a reset", address));
    else if (result.response != expected)
      fail($sformatf("write of %h answered %b, expected %b", address, result.response, expected));
  endtask

  task automatic register_read(input bit [15:0] address, output bit [31:0] data,
                               input bit [1:0] expected = RESP_OKAY);
    axi_result_t result;
    axi_read(address, result);
    data = result.data;
    if (result.aborted)
      fail($sformatf("read of %h cut by a reset", address));
    else if (result.response != expected)
      fail($sformatf("read of %h answered %b, expected %b", address, result.response, expected));
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] data;
    register_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  function automatic bit [31:0] table_command_word(int engine, bit [1:0] table_code, bit [7:0] row, bit write);
    bit [31:0] word;
    word = '0;
    word[7:0] = row;
    word[10:8] = engine;
    word[13:12] = table_code;
    word[16] = write;
    return word;
  endfunction

  task automatic table_command(input int engine, input bit [1:0] table_code, input bit [7:0] row, input bit write,
                               output axi_result_t result);
    axi_write(ADDRESS_TABLE_CMD, table_command_word(engine, table_code, row, write), 4'hF, result);
    if (!result.aborted && result.latency > TABLE_RESPONSE_LIMIT)
      fail($sformatf("table access took %0d register cycles to respond", result.latency));
  endtask

  task automatic stage_write(int word, bit [31:0] data);
    if (stage_known[word] && stage_shadow[word] == data)
      return;
    register_write(ADDRESS_STAGE + 16'(4 * word), data);
    stage_shadow[word] = data;
    stage_known[word] = 1;
  endtask

  task automatic table_write(int engine, bit [1:0] table_code, bit [7:0] row, bit [127:0] data);
    axi_result_t result;
    if (table_code == TABLE_TRANSITION) begin
      for (int word = 0; word < 4; word++)
        stage_write(word, data[32 * word +: 32]);
    end
    else
      stage_write(0, data[31:0]);
    table_command(engine, table_code, row, 1, result);
    if (result.aborted || result.response != RESP_OKAY)
      fail($sformatf("table write engine %0d table %0d row %0d answered %b", engine, table_code, row,
                     result.response));
    else
      model.write_table(engine, table_code, row, data);
  endtask

  task automatic table_read(input int engine, input bit [1:0] table_code, input bit [7:0] row,
                            output bit [127:0] data);
    axi_result_t result;
    bit [31:0] word;
    table_command(engine, table_code, row, 0, result);
    if (result.aborted || result.response != RESP_OKAY)
      fail($sformatf("table read engine %0d table %0d row %0d answered %b", engine, table_code, row,
                     result.response));
    for (int index = 0; index < 4; index++) begin
      register_read(ADDRESS_STAGE + 16'(4 * index), word);
      data[32 * index +: 32] = word;
      stage_shadow[index] = word;
      stage_known[index] = 1;
    end
  endtask

  task automatic check_table_row(int engine, bit [1:0] table_code, bit [7:0] row);
    bit [127:0] data;
    bit [127:0] expected;
    bit [127:0] mask;
    table_read(engine, table_code, row, data);
    expected = model.read_table(engine, table_code, row);
    mask = (table_code == TABLE_START_STATE) ? 128'h7F : '1;
    if ((data & mask) != (expected & mask))
      fail($sformatf("engine %0d table %0d row %0d reads %h, expected %h", engine, table_code, row, data,
                     expected));
  endtask

  task automatic set_pause(bit [63:0] groups);
    for (int group = 0; group < 64; group++)
      if (groups[group] != pause_bits[group])
        model.set_pause_possible(group, groups[group]);
    register_write(ADDRESS_PAUSE_LO, groups[31:0]);
    register_write(ADDRESS_PAUSE_HI, groups[63:32]);
    wait_cycles(2);
    for (int group = 0; group < 64; group++)
      model.set_pause_settled(group, groups[group]);
    pause_bits = groups;
  endtask

  // Tables

  function automatic bit [15:0] entry(bit [6:0] next, bit accept, bit fail_flag, bit [6:0] limit);
    return {limit, fail_flag, accept, next};
  endfunction

  // Chain of 32 states that accepts at the 32nd byte, for every column and byte
  task automatic load_chain_tables();
    bit [127:0] row;
    $display("[%0t] loading chain tables", $time);
    alphabet.delete();
    alphabet.push_back(8'h00);
    alphabet.push_back(8'h5A);
    alphabet.push_back(8'hA7);
    alphabet.push_back(8'hFF);
    for (int state = 0; state < 32; state++) begin
      for (int column = 0; column < 8; column++)
        row[16 * column +: 16] = (state == 31) ? entry(7'h55, 1, 0, 0) : entry(7'(state + 1), 0, 0, 0);
      for (int engine = 0; engine < engines; engine++)
        table_write(engine, TABLE_TRANSITION, 8'(2 * state), row);
    end
    foreach (alphabet[i])
      for (int engine = 0; engine < engines; engine++)
        table_write(engine, TABLE_CLASS_MAP, alphabet[i], 128'd0);
    for (int engine = 0; engine < engines; engine++)
      for (int column = 0; column < 8; column++)
        table_write(engine, TABLE_START_STATE, 8'(column), 128'd0);
    $display("[%0t] chain tables loaded", $time);
  endtask

  // Transition row of the random tables, where columns 6 and 7 walk far
  function automatic bit [127:0] random_transition_row(int row_index);
    bit [127:0] row;
    bit [6:0] next;
    bit accept;
    bit fail_flag;
    bit [6:0] limit;
    for (int column = 0; column < 8; column++) begin
      accept = chance(9);
      fail_flag = !accept && chance(9);
      limit = chance(30) ? 7'(random_range(1, 127)) : 7'd0;
      if (chance(15))
        limit = 7'(random_range(1, 12));
      next = (accept || fail_flag) ? 7'(random_range(0, 127)) : 7'(random_range(0, 7));
      row[16 * column +: 16] = entry(next, accept, fail_flag, limit);
    end
    // class 15 is the long walk of column 7, class 14 the distance limits above 60 of column 6
    if (row_index % 2 == 1) begin
      row[127:112] = entry(7'((row_index / 2 + 1) % 8), 0, 0, 0);
      row[111:96] = entry(7'((row_index / 2 + 3) % 8), 0, 0, 7'(random_range(60, 127)));
    end
    return row;
  endfunction

  // Random tables over eight states and sixteen byte values
  task automatic load_random_tables();
    bit [31:0] classes;
    int value;
    bit taken[256];

    $display("[%0t] loading random tables", $time);
    alphabet.delete();
    foreach (taken[i])
      taken[i] = 0;
    while (alphabet.size() < 16) begin
      value = random_range(0, 255);
      if (alphabet.size() == 0)
        value = 0;
      else if (alphabet.size() == 1)
        value = 255;
      if (!taken[value]) begin
        taken[value] = 1;
        alphabet.push_back(8'(value));
      end
    end

    for (int engine = 0; engine < engines; engine++) begin
      for (int row_index = 0; row_index < 16; row_index++)
        table_write(engine, TABLE_TRANSITION, 8'(row_index), random_transition_row(row_index));
      foreach (alphabet[i]) begin
        for (int column = 0; column < 6; column++)
          classes[4 * column +: 4] = 4'(random_range(0, 15));
        classes[27:24] = 4'hE;
        classes[31:28] = 4'hF;
        table_write(engine, TABLE_CLASS_MAP, alphabet[i], {96'd0, classes});
      end
      for (int column = 0; column < 8; column++)
        table_write(engine, TABLE_START_STATE, 8'(column), 128'(random_range(0, 7)));
    end
    $display("[%0t] random tables loaded", $time);
  endtask

  // Common steps

  task automatic wait_reset_done();
    while (!core_reset_done || !lite_reset_done || !rst_n || !s_axil_aresetn)
      @(sampled);
    wait_cycles(8);
  endtask

  task automatic core_reset_pulse(int length);
    core_reset_left = length;
    @(sampled);
    while (!rst_n)
      @(sampled);
  endtask

  // Count the cycles in which both reset pins are low
  // PAUSE clears only while both resets are in effect, so the model lets paused groups answer either way from
  // the first such cycle until the register reset has ended.
  longint both_resets_cycles = 0;
  longint lite_reset_overlap_start;

  always @(posedge clk)
    if (model != null && !rst_n && !s_axil_aresetn) begin
      if (both_resets_cycles == lite_reset_overlap_start)
        model.both_resets_begin();
      both_resets_cycles++;
    end

  task automatic lite_reset_start(int length);
    lite_reset_overlap_start = both_resets_cycles;
    lite_reset_left = length;
    while (s_axil_aresetn)
      @(sampled);
  endtask

  task automatic lite_reset_finish();
    while (lite_reset_left > 0 || !s_axil_aresetn)
      @(sampled);
    if (both_resets_cycles != lite_reset_overlap_start) begin
      model.both_resets_end();
      pause_bits = '0;
    end
  endtask

  task automatic lite_reset_pulse(int length);
    lite_reset_start(length);
    lite_reset_finish();
  endtask

  // Wait until the write channel has taken a request and its data handshake is done
  task automatic wait_write_data(int request_id);
    while (!(write_busy && write_id == request_id) && !axi_results.exists(request_id))
      @(sampled);
    while (write_busy && write_id == request_id && !write_data_done)
      @(sampled);
  endtask

  task automatic check_identity();
    bit [31:0] config_word;
    expect_register(ADDRESS_ID, 32'h5253_5601);
    register_read(ADDRESS_CONFIG, config_word);
    if (engines == 0) begin
      engines = config_word[3:0];
      if (engines < 6 || engines > 8) begin
        fail($sformatf("CONFIG shows %0d engines, outside 6 to 8", engines));
        engines = 6;
      end
      model.num_engines = engines;
      group_limit_high = 8 * engines - 1;
      $display("[%0t] CONFIG shows %0d engines", $time, engines);
    end
    else if (config_word[3:0] != engines)
      fail($sformatf("CONFIG changed to %0d engines", config_word[3:0]));
  endtask

  // Stop generating and wait until every packet is sent and every hit answered
  task automatic drain(int limit_cycles);
    longint start;
    start = cycle;
    while (traffic != TRAFFIC_NONE && traffic_packets_left > 0 && cycle - start < limit_cycles)
      @(sampled);
    traffic = TRAFFIC_NONE;
    while (packet_queue.size() > 0 || sending != null || hit_queue.size() > 0 || model.pending.size() > 0) begin
      @(sampled);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d packets, %0d hits, %0d verdicts pending",
                       limit_cycles, packet_queue.size() + (sending != null), hit_queue.size(),
                       model.pending.size()));
        foreach (model.pending[tag])
          if (tag < 5000)
            $display("  pending hit tag %0d group %0d anchor %0d", tag, model.pending[tag].hit.group,
                     model.pending[tag].hit.anchor);
        return;
      end
    end
    wait_cycles(40);
  endtask

  // Wait until the queued hits are sent and every answer that can come at once has come
  task automatic drain_hits(int cycles);
    while (hit_queue.size() > 0)
      @(sampled);
    wait_cycles(cycles);
  endtask

  // STATUS and counters against the model, once traffic has drained
  task automatic check_quiet_state();
    bit [31:0] status;
    register_read(ADDRESS_STATUS, status);
    if (status[5:0] != model.held.size())
      fail($sformatf("STATUS shows %0d descriptors held, expected %0d", status[5:0], model.held.size()));
    if (status[19:8] != model.free_lines())
      fail($sformatf("STATUS shows %0d free ring lines, expected %0d", status[19:8], model.free_lines()));
    if (status[25:24] != 2'b00)
      fail($sformatf("STATUS shows reset or table busy bits %b when quiet", status[25:24]));
    expect_register(ADDRESS_ACTIVE_LO, 0);
    expect_register(ADDRESS_ACTIVE_HI, 0);
    expect_register(ADDRESS_PKT_COUNT, model.packet_count);
    expect_register(ADDRESS_HIT_COUNT, model.hit_count);
    expect_register(ADDRESS_VERDICT_COUNT, model.verdict_count);
    expect_register(ADDRESS_MATCH_COUNT, model.match_count);
    expect_register(ADDRESS_ERROR_COUNT, model.error_count);
    expect_register(ADDRESS_TRUNC_COUNT, model.truncated_count);
    $display("[%0t] quiet state checked: %0d descriptors held, %0d free lines, %0d packets, %0d hits, %0d verdicts",
             $time, status[5:0], status[19:8], model.packet_count, model.hit_count, model.verdict_count);
  endtask

  task automatic start_traffic(traffic_t kind, int packets);
    traffic = kind;
    traffic_packets_left = packets;
  endtask

  function automatic void open_window();
    window_open = 1;
    window_verdicts = 0;
    window_walks = 0;
    window_errors = 0;
    window_hits = 0;
    window_offered_hits = 0;
    window_offered_beats = 0;
    window_group_verdicts = 0;
  endfunction

  // Walked verdicts per 1,000 cycles over a window of steady traffic; error verdicts are counted apart
  task automatic measure_rate(int warm_cycles, int window_cycles, output real rate, output real group_rate);
    wait_cycles(warm_cycles);
    open_window();
    wait_cycles(window_cycles);
    window_open = 0;
    rate = 1000.0 * real'(window_walks) / real'(window_cycles);
    group_rate = 1000.0 * real'(window_group_verdicts) / real'(window_cycles);
  endtask

  // Hits that the generator offered in the window per 1,000 cycles, at one packet beat a cycle
  function automatic real offered_rate();
    if (window_offered_beats == 0)
      return 0.0;
    return 1000.0 * real'(window_offered_hits) / real'(window_offered_beats);
  endfunction

  // Every group of a present engine was walked, and no hit was answered as having no engine
  function automatic void check_served_groups(string where);
    int missing;
    longint walks;
    longint no_engine;
    missing = 0;
    walks = 0;
    no_engine = 0;
    for (int group = 0; group < 8 * engines; group++) begin
      walks += group_walks[group];
      no_engine += group_no_engine[group];
      if (group_walks[group] == 0) begin
        missing++;
        fail($sformatf("%s: group %0d of engine %0d was never walked", where, group, group / 8));
      end
    end
    if (no_engine != 0)
      fail($sformatf("%s: %0d hits of present engines answered with error 2", where, no_engine));
    $display("[%0t] %s: groups 0 to %0d served, %0d walks, %0d without a walk, %0d answered with error 2", $time,
             where, 8 * engines - 1, walks, missing, no_engine);
  endfunction

  // Walks of a chosen length

  // Find a group of the engine whose walk from the given line and offset reads low to high bytes
  function automatic bit find_walk(rsv_packet packet, int engine, int line, int offset, int low, int high,
                                   output int group, output int anchor);
    hit_fields_t fields;
    bit [1:0] reason;
    bit [6:0] value;
    int steps;
    int first;
    anchor = 16 * line + offset + 1;
    first = random_range(0, 6);
    for (int column = 0; column < 7; column++) begin
      group = 8 * engine + (first + column) % 7;
      fields.handle = packet.handle;
      fields.anchor = anchor;
      fields.group = group;
      fields.last = 0;
      fields.tag = 0;
      if (model.walk(fields, packet, reason, value, steps) && steps >= low && steps <= high)
        return 1;
    end
    void'(model.take_problem());
    group = 8 * engine + 7;
    return 0;
  endfunction

  // A hit that keeps its packet held
  function automatic rsv_hit held_hit(rsv_packet packet, int group, int anchor);
    rsv_hit hit;
    hit = loose_hit(packet.handle, group, anchor);
    hit.fields.last = 0;
    hit.packet = packet;
    return hit;
  endfunction

  // Line requests of two engines on one bank. The other engine walks from a line boundary, so that its request
  // for the line before meets the first line request of a hit on an idle engine, and two more hits follow at
  // once for the other engine with their first lines in the same bank. The other engine then asks for that bank
  // in three cycles in a row, and the round robin must still grant the waiting engine within one of them.
  task automatic contend_one_bank();
    rsv_packet packet;
    rsv_hit hit;
    rsv_descriptor descriptor;
    int base;
    int group;
    int anchor;
    int offset;
    int line;
    int trials;
    longint accepted;

    packet = make_packet(2048);
    packet_queue.push_back(packet);
    while (!packet.tlast_accepted)
      @(sampled);
    descriptor = model.find_packet(packet);
    base = descriptor.base_line % 8;
    serialize_hits = 0;
    trials = 0;
    for (int other = 0; other < engines; other++) begin
      for (int engine = 0; engine < engines; engine++) begin
        if (engine == other)
          continue;
        for (int bank = 0; bank < 8; bank++) begin

          // a walk on the other engine that enters the line before the bank's line at its byte offset + 2
          offset = random_range(0, 15);
          line = 2 + (bank - base + 8) % 8;
          void'(find_walk(packet, other, line, offset, offset + 2, offset + 12, group, anchor));
          hit_queue.push_back(held_hit(packet, group, anchor));
          while (hit_queue.size() > 0)
            @(sampled);
          accepted = last_hit_cycle;

          // Accept the hit under test 2 * offset + 8 cycles after that walk's hit, so that its first line request
          // leaves in the same cycle as the walk's request for the line before, then the other engine's two hits.
          while (cycle < accepted + 2 * offset + 7)
            @(sampled);
          line = 8 * random_range(0, 15) + (bank - base + 8) % 8;
          void'(find_walk(packet, engine, line, random_range(0, 15), 1, 10, group, anchor));
          hit = held_hit(packet, group, anchor);
          hit.check_latency = 1;
          hit_queue.push_back(hit);
          for (int i = 0; i < 2; i++) begin
            line = 8 * random_range(0, 15) + (bank - base + 8) % 8;
            void'(find_walk(packet, other, line, random_range(0, 15), 1, 10, group, anchor));
            hit_queue.push_back(held_hit(packet, group, anchor));
          end
          while (hit_queue.size() > 0 || model.pending.size() > 0)
            @(sampled);
          trials++;
        end
      end
    end
    hit = loose_hit(packet.handle, 0, 0);
    hit.packet = packet;
    hit_queue.push_back(hit);
    drain(4000);
    serialize_hits = 1;
    $display("[%0t] %0d hits met another engine's requests on their bank", $time, trials);
  endtask

  // Line requests of both contexts of one engine on one bank. Two walks of the other engine enter their lines one
  // cycle apart, so that each context asks for a line before in the bank, and two hits follow for that engine with
  // their first lines in the same bank. The other engine then asks for the bank in four cycles in a row, from the
  // cycle of the waiting engine's first line request, and must not be granted it twice before the waiting engine.
  task automatic contend_both_contexts();
    rsv_packet packet;
    rsv_hit walks[2];
    rsv_hit hit;
    rsv_descriptor descriptor;
    int base;
    int group;
    int anchor;
    int offset;
    int line;
    int trials;
    int apart;
    longint accepted[2];

    packet = make_packet(2048);
    packet_queue.push_back(packet);
    while (!packet.tlast_accepted)
      @(sampled);
    descriptor = model.find_packet(packet);
    base = descriptor.base_line % 8;
    serialize_hits = 0;
    trials = 0;
    apart = 0;
    for (int other = 0; other < engines; other++) begin
      for (int engine = 0; engine < engines; engine++) begin
        if (engine == other)
          continue;
        for (int bank = 0; bank < 8; bank++) begin

          // two equal walks on the other engine, one per context, that enter the line before the bank's line at
          // byte offset + 2
          offset = random_range(0, 15);
          line = 2 + (bank - base + 8) % 8;
          void'(find_walk(packet, other, line, offset, offset + 2, offset + 12, group, anchor));
          foreach (walks[i]) begin
            walks[i] = held_hit(packet, group, anchor);
            hit_queue.push_back(walks[i]);
          end
          foreach (walks[i])
            wait_accepted(walks[i], accepted[i]);
          if (accepted[1] == accepted[0] + 1)
            apart++;

          // accept the hit under test so that its first line request leaves with the first walk's request for
          // the line before, then the other engine's two hits
          while (cycle < accepted[0] + 2 * offset + 7)
            @(sampled);
          line = 8 * random_range(0, 15) + (bank - base + 8) % 8;
          void'(find_walk(packet, engine, line, random_range(0, 15), 1, 10, group, anchor));
          hit = held_hit(packet, group, anchor);
          hit.check_latency = 1;
          hit_queue.push_back(hit);
          for (int i = 0; i < 2; i++) begin
            line = 8 * random_range(0, 15) + (bank - base + 8) % 8;
            void'(find_walk(packet, other, line, random_range(0, 15), 1, 10, group, anchor));
            hit_queue.push_back(held_hit(packet, group, anchor));
          end
          while (hit_queue.size() > 0 || model.pending.size() > 0)
            @(sampled);
          trials++;
        end
      end
    end
    hit = loose_hit(packet.handle, 0, 0);
    hit.packet = packet;
    hit_queue.push_back(hit);
    drain(4000);
    serialize_hits = 1;
    $display("[%0t] %0d hits met both contexts of another engine on their bank, %0d with the walks a cycle apart",
             $time, trials, apart);
    if (apart < trials)
      fail($sformatf("only %0d of %0d pairs of walks were accepted in consecutive cycles", apart, trials));
  endtask

  // Second-line requests on a busy bank. A long walk of the engine takes its first line from the bank, so that
  // every other engine comes before it there in the round robin. A hit for the other context then asks the bank
  // for its second line just as each other engine asks for it too, while a streamed packet takes the bank's
  // group in every other cycle. That hit starts before its second line arrives, and a zero-byte hit fills the
  // walking context, so the next hit lands in the waiting context. Its own second-line request has the same
  // tag and must wait for the first response, or one of the two lines is lost. The trials alternate the phase,
  // so that both contexts take the waiting role.
  task automatic contend_second_line();
    rsv_packet packet;
    rsv_packet streamed;
    rsv_packet released[2];
    rsv_hit hit;
    rsv_descriptor descriptor;
    int base;
    int engine;
    int other;
    int bank;
    int line;
    int group;
    int anchor;
    int trials;

    serialize_hits = 0;
    trials = 0;
    for (int trial = 0; trial < 4 * engines; trial++) begin
      engine = trial % engines;
      bank = random_range(0, 7);
      packet = make_packet(512);
      packet_queue.push_back(packet);
      while (!packet.tlast_accepted)
        @(sampled);
      descriptor = model.find_packet(packet);
      base = descriptor.base_line % 8;

      // start the long walk with its first line in the bank
      line = (bank - base + 8) % 8;
      if (line < 3)
        line += 8;
      hit_queue.push_back(held_hit(packet, 8 * engine + 7, 16 * line + random_range(1, 16)));
      while (hit_queue.size() > 0)
        @(sampled);
      wait_cycles(8);

      // stream a packet, then align the phase
      streamed = make_packet(2048);
      packet_queue.push_back(streamed);
      released = '{packet, streamed};
      while (streamed.beats_accepted < 3)
        @(sampled);
      while (cycle % 2 != (trial / engines) % 2)
        @(sampled);

      // queue the hit whose second line is in the bank
      line = (bank - base + 9) % 8;
      if (line == 0)
        line = 8;
      void'(find_walk(packet, engine, line, random_range(0, 15), 1, 40, group, anchor));
      hit_queue.push_back(held_hit(packet, group, anchor));

      // queue every other engine on the bank
      for (int step = 1; step < engines; step++) begin
        other = (engine + step) % engines;
        line = (bank - base + 8) % 8 + 8 * random_range(0, 1);
        void'(find_walk(packet, other, line, random_range(0, 15), 1, 20, group, anchor));
        hit_queue.push_back(held_hit(packet, group, anchor));
      end

      // queue the zero-byte hit and a long walk that needs its second line
      hit_queue.push_back(held_hit(packet, 8 * engine + random_range(0, 6), 0));
      line = (bank - base + 11) % 8;
      if (line == 0)
        line = 8;
      hit_queue.push_back(held_hit(packet, 8 * engine + 7, 16 * line + random_range(1, 16)));

      // release both packets from another engine
      foreach (released[i]) begin
        hit = loose_hit(released[i].handle, 8 * ((engine + 1) % engines), 0);
        hit.packet = released[i];
        hit_queue.push_back(hit);
      end
      drain(3000);
      if (errors > 0)
        break;
      trials++;
    end
    serialize_hits = 1;
    $display("[%0t] %0d second-line requests met every other engine on their bank", $time, trials);
  endtask

  // Second-line requests of the second next-walk slot. A long walk takes one context and a walk of known length
  // the other, so that a zero-byte hit waits in the first slot and the hit under test lands in the second. Its
  // second line is in a bank that every other engine asks for at once, while a streamed packet takes the bank's
  // group in every other cycle. The short walk ends, the zero-byte hit is answered, and the hit under test starts
  // before its second line arrives. Another zero-byte hit and a long walk follow, so the long walk lands in the
  // second slot too and asks for its second line under the same tag, which must wait for the first response, or
  // the line is lost and the walk never ends. The lead of the hit under test before the short walk's verdict
  // steps through four values, so that the short walk ends around the second-line grant.
  task automatic contend_second_slot();
    rsv_packet packet;
    rsv_packet streamed;
    rsv_packet released[2];
    rsv_hit hit;
    rsv_hit short_walk;
    rsv_descriptor descriptor;
    bit [1:0] reason;
    bit [6:0] value;
    int steps;
    int base;
    int engine;
    int other;
    int bank;
    int line;
    int group;
    int anchor;
    int lead;
    int trials;
    longint accepted;

    serialize_hits = 0;
    trials = 0;
    for (int trial = 0; trial < 4 * engines; trial++) begin
      engine = trial % engines;
      lead = 6 + 2 * (trial / engines);
      bank = random_range(0, 7);
      packet = make_packet(512);
      packet_queue.push_back(packet);
      while (!packet.tlast_accepted)
        @(sampled);
      descriptor = model.find_packet(packet);
      base = descriptor.base_line % 8;

      // start the long walk with its first line in the bank
      line = (bank - base + 8) % 8 + 24;
      hit_queue.push_back(held_hit(packet, 8 * engine + 7, 16 * line + random_range(1, 16)));
      while (hit_queue.size() > 0)
        @(sampled);
      wait_cycles(8);

      // stream a packet
      streamed = make_packet(2048);
      packet_queue.push_back(streamed);
      released = '{packet, streamed};
      while (streamed.beats_accepted < 3)
        @(sampled);

      // start the walk of known length in the other context
      line = (bank - base + 12) % 8 + 8;
      void'(find_walk(packet, engine, line, random_range(0, 15), 8, 30, group, anchor));
      short_walk = held_hit(packet, group, anchor);
      void'(model.walk(short_walk.fields, packet, reason, value, steps));
      hit_queue.push_back(short_walk);
      wait_accepted(short_walk, accepted);
      while (cycle < accepted + model.idle_latency(steps) - lead)
        @(sampled);

      // queue the zero-byte hit, then the hit whose second line is in the bank
      hit_queue.push_back(held_hit(packet, 8 * engine + random_range(0, 6), 0));
      line = (bank - base + 9) % 8 + 8 * random_range(1, 3);
      void'(find_walk(packet, engine, line, random_range(0, 15), 1, 40, group, anchor));
      hit_queue.push_back(held_hit(packet, group, anchor));

      // queue every other engine on the bank, in the order of its round robin
      for (int step = 1; step < engines; step++) begin
        other = (engine + step) % engines;
        line = (bank - base + 8) % 8 + 8 * random_range(0, 1);
        void'(find_walk(packet, other, line, random_range(0, 15), 1, 20, group, anchor));
        hit_queue.push_back(held_hit(packet, group, anchor));
      end

      // queue the second zero-byte hit and a long walk that needs its second line
      hit_queue.push_back(held_hit(packet, 8 * engine + random_range(0, 6), 0));
      line = (bank - base + 14) % 8 + 8;
      hit_queue.push_back(held_hit(packet, 8 * engine + 7, 16 * line + random_range(1, 16)));

      // release both packets from another engine
      foreach (released[i]) begin
        hit = loose_hit(released[i].handle, 8 * ((engine + 1) % engines), 0);
        hit.packet = released[i];
        hit_queue.push_back(hit);
      end
      drain(3000);
      if (errors > 0)
        break;
      trials++;
    end
    serialize_hits = 1;
    $display("[%0t] %0d second-line requests of the second slot met every other engine on their bank", $time, trials);
  endtask

  // One engine's traffic, replayed on another engine

  // Give the hits to one engine alone, starting at a core cycle of the given parity with the ring head on a
  // multiple of eight lines, and return the cycle of each verdict counted from the start. Eight 2 KB packets
  // stream behind the walked one, so that bank writes hold up line requests.
  task automatic play_on_engine(input int engine, input int parity, input byte unsigned data[],
                                input int columns[$], input int anchors[$], output longint cycles[int]);
    rsv_packet packet;
    rsv_packet filler;
    rsv_packet streamed[$];
    rsv_hit hit;

    drain(20000);
    if (model.ring_head % 8 != 0) begin
      filler = make_packet(64);
      void'(add_hit(filler, 8 * engine, 0, 1, 0));
      packet_queue.push_back(filler);
      drain(4000);
    end
    while (cycle % 2 != parity)
      @(sampled);

    packet = make_packet(data.size());
    packet.data = data;
    foreach (anchors[i])
      void'(add_hit(packet, 8 * engine + columns[i], anchors[i], 0, packet.beats() - 1));
    packet_queue.push_back(packet);
    for (int index = 0; index < 8; index++) begin
      streamed.push_back(make_packet(2048));
      packet_queue.push_back(streamed[index]);
    end
    compared_index.delete();
    compared_cycles.delete();
    compared_count = 0;
    compared_start = cycle;
    compared_packet = packet;
    while (compared_cycles.size() < anchors.size() && cycle - compared_start < 4000)
      @(sampled);
    compared_packet = null;
    cycles = compared_cycles;

    // release the packets
    streamed.push_front(packet);
    foreach (streamed[i]) begin
      hit = loose_hit(streamed[i].handle, 8 * engine, 0);
      hit.packet = streamed[i];
      hit_queue.push_back(hit);
    end
    drain(20000);
  endtask

  // Each trial gives one engine a long walk and, in its other context, a walk that ends just after entering
  // the line before, then one that enters the line before at its third byte and ends there, then one that
  // enters it at its second byte. Each of these asks for a line before while the context's earlier requests
  // for lines before may still be out. The trials step through both phases, and through both bank groups for
  // the first such request and for the last walk's lines, so that bank writes hold some of them up.
  task automatic compare_engines();
    int lengths[8];
    int columns[$];
    int anchors[$];
    int other;
    int parity;
    int mismatches;
    int line;
    byte unsigned data[];
    longint first_cycles[int];
    longint other_cycles[int];

    // column c walks lengths[c] bytes
    lengths = '{2, 3, 6, 10, 14, 30, 20, 32};
    for (int engine = 0; engine < engines; engine++)
      for (int column = 0; column < 8; column++)
        table_write(engine, TABLE_START_STATE, 8'(column), 128'(32 - lengths[column]));

    mismatches = 0;
    for (int trial = 0; trial < 16; trial++) begin
      parity = trial % 2;
      other = 1 + trial % (engines - 1);
      // The first long walk takes one context and the short walks the other, while the second long walk waits
      // behind the first, so the last walk follows the others into the same context.
      columns = '{5, random_range(2, 4), 6, 1, 0};
      anchors.delete();
      line = random_range(4, 100);
      anchors.push_back(16 * line + random_range(0, 15) + 1);
      line = 8 * random_range(1, 14) + 2 + 4 * ((trial / 2) % 2);
      anchors.push_back(16 * (line + random_range(0, 3)) + lengths[columns[1]] - 1);
      line = random_range(4, 100);
      anchors.push_back(16 * line + random_range(0, 15) + 1);
      anchors.push_back(16 * random_range(2, 127) + 2);
      anchors.push_back(16 * (8 * random_range(1, 14) + 4 * ((trial / 4) % 2)) + 1);
      data = new[2048];
      foreach (data[i])
        data[i] = alphabet[random_range(0, alphabet.size() - 1)];

      play_on_engine(0, parity, data, columns, anchors, first_cycles);
      play_on_engine(other, parity, data, columns, anchors, other_cycles);
      foreach (anchors[i]) begin
        if (!first_cycles.exists(i) || !other_cycles.exists(i)) begin
          fail($sformatf("trial %0d: hit %0d got no verdict on engine 0 or %0d", trial, i, other));
          mismatches++;
        end
        else if (first_cycles[i] != other_cycles[i]) begin
          fail($sformatf("trial %0d: verdict of hit %0d after %0d cycles on engine 0, %0d on engine %0d", trial, i,
                         first_cycles[i], other_cycles[i], other));
          mismatches++;
        end
      end
    end
    $display("[%0t] one engine's traffic on another engine: %0d of %0d verdicts in other cycles", $time, mismatches,
             16 * 5);

    // Three walks follow each other in one context while the other context takes a long walk. The first ends on
    // the step that enters its line before, and the next two start at byte 0 of their lines, so each enters its
    // line before on its second step. The second thus asks for a line before while the first's request is still
    // out and takes the context's other tag, and the third asks just after the first's line has come back, while
    // the second's may still be out. The trials alternate the phase, so that both contexts take the three walks.
    mismatches = 0;
    for (int trial = 0; trial < 8; trial++) begin
      parity = trial % 2;
      other = 1 + (trial / 2) % (engines - 1);
      columns = '{7, 3, 0, 5};
      anchors.delete();
      anchors.push_back(16 * random_range(4, 127) + random_range(1, 16));
      anchors.push_back(16 * random_range(2, 127) + lengths[columns[1]] - 1);
      anchors.push_back(16 * random_range(2, 127) + 1);
      anchors.push_back(16 * random_range(2, 127) + 1);
      data = new[2048];
      foreach (data[i])
        data[i] = alphabet[random_range(0, alphabet.size() - 1)];

      play_on_engine(0, parity, data, columns, anchors, first_cycles);
      play_on_engine(other, parity, data, columns, anchors, other_cycles);
      foreach (anchors[i]) begin
        if (!first_cycles.exists(i) || !other_cycles.exists(i)) begin
          fail($sformatf("tag trial %0d: hit %0d got no verdict on engine 0 or %0d", trial, i, other));
          mismatches++;
        end
        else if (first_cycles[i] != other_cycles[i]) begin
          fail($sformatf("tag trial %0d: verdict of hit %0d after %0d cycles on engine 0, %0d on engine %0d", trial,
                         i, first_cycles[i], other_cycles[i], other));
          mismatches++;
        end
      end
    end
    $display("[%0t] walks in one context on both tags for the line before: %0d of %0d verdicts in other cycles",
             $time, mismatches, 8 * 4);
  endtask

  // Hits followed through their acceptance

  // Wait until a queued hit has been accepted and return its cycle
  task automatic wait_accepted(input rsv_hit hit, output longint accepted);
    bit queued;
    queued = 1;
    while (queued) begin
      queued = 0;
      foreach (hit_queue[i])
        if (hit_queue[i] == hit)
          queued = 1;
      if (queued)
        @(sampled);
    end
    accepted = last_hit_cycle;
  endtask

  // Read a register and return the core cycle of its AR handshake
  task automatic timed_read(input bit [15:0] address, output bit [31:0] data, output longint address_cycle);
    axi_request_t request;
    axi_result_t result;
    request.id = axi_next_id++;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    read_requests.push_back(request);
    address_cycle = -1;
    while (!axi_results.exists(request.id)) begin
      @(sampled);
      if (address_cycle < 0 && read_busy && read_id == request.id && read_address_done)
        address_cycle = cycle;
    end
    result = axi_results[request.id];
    axi_results.delete(request.id);
    data = result.data;
    if (result.aborted)
      fail($sformatf("read of %h cut by a reset", address));
    else if (result.response != RESP_OKAY)
      fail($sformatf("read of %h answered %b", address, result.response));
    else if (address_cycle < 0)
      fail($sformatf("read of %h answered without its AR handshake seen", address));
  endtask

  // ACTIVE around hits answered with an error at acceptance

  longint probe_first_accepted;
  longint probe_last_accepted;
  bit probe_done;
  longint probe_address_cycles[$];
  bit [31:0] probe_values[$];
  bit probe_distances[int];

  // Send the hits back to back after the lead, and read the word that holds their group's ACTIVE bit back to back
  // from the start until 40 cycles after the last acceptance. Return the reads that showed the bit set, by the
  // distance of their AR handshake from that acceptance.
  task automatic probe_active(input rsv_hit hits[$], input int lead, output int reads, output int set_reads,
                              output string set_distances);
    bit [15:0] address;
    int bit_index;
    bit [31:0] data;
    longint address_cycle;
    longint accepted;
    int distance;

    address = (hits[0].fields.group < 32) ? ADDRESS_ACTIVE_LO : ADDRESS_ACTIVE_HI;
    bit_index = hits[0].fields.group % 32;
    probe_done = 0;
    probe_first_accepted = 0;
    probe_last_accepted = 0;
    probe_address_cycles.delete();
    probe_values.delete();
    fork
      begin
        wait_cycles(lead);
        foreach (hits[i])
          hit_queue.push_back(hits[i]);
        wait_accepted(hits[0], accepted);
        probe_first_accepted = accepted;
        wait_accepted(hits[hits.size() - 1], accepted);
        probe_last_accepted = accepted;
        probe_done = 1;
      end
      begin
        while (!probe_done || cycle < probe_last_accepted + 40) begin
          timed_read(address, data, address_cycle);
          probe_address_cycles.push_back(address_cycle);
          probe_values.push_back(data);
        end
      end
    join

    reads = probe_values.size();
    set_reads = 0;
    set_distances = "";
    foreach (probe_values[i]) begin
      distance = int'(probe_address_cycles[i] - probe_last_accepted);
      if (hits.size() == 1)
        probe_distances[distance] = 1;
      if (probe_values[i][bit_index]) begin
        set_reads++;
        set_distances = {set_distances, $sformatf(" %0d", distance)};
      end
    end
  endtask

  // A hit answered with error 1, 2, 3 or 4 at acceptance never waits, so its group's ACTIVE bit stays clear.
  // Each code is tried with its hit accepted in twelve consecutive cycles against reads that repeat every six,
  // so that some read's AR falls in every cycle from 4 before the acceptance to 40 after it. Codes 1 to 3 are
  // tried with the group paused and not.
  task automatic check_active_error_hits();
    rsv_packet packet;
    rsv_hit hit;
    rsv_hit hits[$];
    int codes[$];
    int code;
    int group;
    int trials;
    int reads;
    int set_reads;
    int total_reads;
    int total_set;
    int missing;
    int first_distance;
    int last_distance;
    bit paused;
    string set_distances;

    // a complete packet that its missing last hit keeps held
    packet = make_packet(512);
    packet_queue.push_back(packet);
    while (!packet.tlast_accepted)
      @(sampled);
    wait_cycles(20);

    codes = '{4, 1, 3};
    if (engines < 8)
      codes.push_back(2);
    else
      $display("[%0t] ACTIVE: error 2 not provoked, all %0d engines are present", $time, engines);
    foreach (codes[index]) begin
      code = codes[index];
      group = (code == 2) ? absent_group() : random_group();
      trials = (code == 4) ? 12 : 24;
      probe_distances.delete();
      total_reads = 0;
      total_set = 0;
      $display("[%0t] ACTIVE: hits of group %0d answered with error %0d at acceptance", $time, group, code);
      for (int trial = 0; trial < trials; trial++) begin
        paused = (code == 4) || trial >= 12;
        if (pause_bits != (paused ? 64'h1 << group : 64'h0))
          set_pause(paused ? 64'h1 << group : 64'h0);
        wait_cycles(10);
        case (code)
          1: hit = loose_hit(unused_handle(), group, random_range(0, 512));
          3: hit = held_hit(packet, group, random_range(2049, 16383));
          default: hit = held_hit(packet, group, random_range(1, 512));
        endcase
        hit.check_latency = 1;
        hit.must_be_paused = (code == 4);
        hits = '{hit};
        probe_active(hits, 8 + trial % 12, reads, set_reads, set_distances);
        total_reads += reads;
        total_set += set_reads;
        if (set_reads > 0)
          fail($sformatf("ACTIVE bit of group %0d set for a hit answered with error %0d (paused %0d), %s%s %s", group,
                         code, paused, "in reads whose AR came", set_distances, "cycles after the acceptance"));
        while (model.pending.size() > 0)
          @(sampled);
      end

      // every cycle of the window was read
      missing = 0;
      first_distance = 1 << 30;
      last_distance = -(1 << 30);
      foreach (probe_distances[distance]) begin
        if (distance < first_distance)
          first_distance = distance;
        if (distance > last_distance)
          last_distance = distance;
      end
      for (int distance = -4; distance <= 40; distance++)
        if (!probe_distances.exists(distance))
          missing++;
      if (missing > 0)
        fail($sformatf("ACTIVE: %0d cycles from 4 before to 40 after the acceptance had no read", missing));
      $display("[%0t] ACTIVE: error %0d, %0d hits, %0d reads with AR from %0d to %0d cycles after the acceptance, %s",
               $time, code, trials, total_reads, first_distance, last_distance,
               $sformatf("%0d with the bit set", total_set));

      // a hit of the paused group accepted in every cycle
      if (code == 4) begin
        hits.delete();
        for (int i = 0; i < 120; i++) begin
          hit = held_hit(packet, group, random_range(1, 512));
          hit.must_be_paused = 1;
          hits.push_back(hit);
        end
        probe_active(hits, 8, reads, set_reads, set_distances);
        if (set_reads > 0)
          fail($sformatf("ACTIVE bit of paused group %0d set in %0d of %0d reads during a stream of its hits", group,
                         set_reads, reads));
        $display("[%0t] ACTIVE: 120 hits of paused group %0d accepted in %0d cycles, %0d of %0d reads with the bit set",
                 $time, group, probe_last_accepted - probe_first_accepted + 1, set_reads, reads);
        while (model.pending.size() > 0)
          @(sampled);
      end
    end

    // release the packet
    set_pause(64'h0);
    hit = held_hit(packet, random_group(), 0);
    hit.fields.last = 1;
    hit_queue.push_back(hit);
    drain(4000);
  endtask

  // A hit that waits for a context of its engine
  // Column 0 of the engine walks every byte to the packet start and column 1 accepts on its first byte. A long
  // walk and a one-byte walk take both contexts, and a 20-byte hit of column 0 follows at once. It must start in
  // the context that the one-byte walk frees, so its verdict comes before the long walk's and within 2N + 12 of
  // the one-byte verdict, and a younger one-byte hit sent after that verdict must not be walked before it.
  task automatic check_first_free_context();
    rsv_packet packet;
    rsv_hit hits[$];
    rsv_hit younger;
    bit [127:0] row;
    bit [6:0] saved_start[2];
    longint accepted[4];
    longint verdicts[4];
    longint bound;
    int engine;
    int missing;

    // states 8 and 9, which the random tables leave unused
    engine = 2;
    for (int column = 0; column < 8; column++)
      row[16 * column +: 16] = entry(7'd8, 0, 0, 0);
    table_write(engine, TABLE_TRANSITION, 8'd16, row);
    table_write(engine, TABLE_TRANSITION, 8'd17, row);
    for (int column = 0; column < 8; column++)
      row[16 * column +: 16] = entry(7'd9, 1, 0, 0);
    table_write(engine, TABLE_TRANSITION, 8'd18, row);
    table_write(engine, TABLE_TRANSITION, 8'd19, row);
    for (int column = 0; column < 2; column++)
      saved_start[column] = model.start_state[engine][column];
    table_write(engine, TABLE_START_STATE, 8'd0, 128'd8);
    table_write(engine, TABLE_START_STATE, 8'd1, 128'd9);

    serialize_hits = 0;
    for (int trial = 0; trial < 8; trial++) begin
      packet = make_packet(2048);
      packet_queue.push_back(packet);
      while (!packet.tlast_accepted)
        @(sampled);
      wait_cycles(8);
      while (cycle % 2 != trial % 2)
        @(sampled);

      // the long walk, the one-byte walk and the waiting hit in consecutive cycles
      hits = '{held_hit(packet, 8 * engine, 600), held_hit(packet, 8 * engine + 1, 100),
               held_hit(packet, 8 * engine, 20)};
      younger = held_hit(packet, 8 * engine + 1, 100 + trial);
      younger.fields.last = 1;
      compared_index.delete();
      compared_cycles.delete();
      compared_count = 0;
      compared_start = 0;
      compared_packet = packet;
      foreach (hits[i])
        hit_queue.push_back(hits[i]);
      foreach (hits[i])
        wait_accepted(hits[i], accepted[i]);
      if (accepted[1] != accepted[0] + 1 || accepted[2] != accepted[1] + 1)
        fail($sformatf("context trial %0d: hits accepted at cycles %0d, %0d and %0d, not in consecutive cycles", trial,
                       accepted[0], accepted[1], accepted[2]));

      // the younger hit follows the one-byte verdict by 1 to 8 cycles
      while (!compared_cycles.exists(1) && cycle < accepted[0] + 200)
        @(sampled);
      wait_cycles(trial);
      hit_queue.push_back(younger);
      wait_accepted(younger, accepted[3]);
      while (compared_cycles.size() < 4 && cycle < accepted[0] + 3000)
        @(sampled);
      compared_packet = null;

      missing = 0;
      for (int i = 0; i < 4; i++)
        if (compared_cycles.exists(i))
          verdicts[i] = compared_cycles[i];
        else begin
          verdicts[i] = -1;
          missing++;
        end
      if (missing > 0) begin
        fail($sformatf("context trial %0d: %0d of 4 hits without a verdict", trial, missing));
        drain(4000);
        continue;
      end
      bound = verdicts[1] + 2 * 20 + LATENCY_BASE;
      $display("[%0t] context trial %0d: verdicts after %0d (600 bytes), %0d (1 byte), %0d (20 bytes, bound %0d) %s",
               $time, trial, verdicts[0] - 1 - accepted[0], verdicts[1] - 1 - accepted[1],
               verdicts[2] - 1 - accepted[2], bound - 1 - accepted[2],
               $sformatf("and %0d cycles (younger 1-byte hit, accepted %0d after the 1-byte verdict)",
                         verdicts[3] - 1 - accepted[3], accepted[3] - verdicts[1]));
      if (verdicts[2] > verdicts[0])
        fail($sformatf("context trial %0d: the waiting 20-byte hit's verdict came %0d cycles after the 600-byte walk's",
                       trial, verdicts[2] - verdicts[0]));
      if (verdicts[2] > bound)
        fail($sformatf("context trial %0d: the waiting 20-byte hit's verdict came at cycle %0d, %s at %0d", trial,
                       verdicts[2], "more than 2N + 12 = 52 after the 1-byte verdict", verdicts[1]));
      if (verdicts[3] < verdicts[2])
        fail($sformatf("context trial %0d: a younger hit of engine %0d was walked before the waiting hit, %s", trial,
                       engine, $sformatf("its verdict %0d cycles earlier", verdicts[2] - verdicts[3])));
      drain(4000);
    end
    serialize_hits = 1;

    // restore the start states
    for (int column = 0; column < 2; column++)
      table_write(engine, TABLE_START_STATE, 8'(column), 128'(saved_start[column]));
  endtask

  // Two hits that wait in an engine walking in one context
  // Column 0 of every engine walks every byte to the packet start, so a walk reads as many bytes as its anchor. A
  // long walk takes one context of each engine, and an older short hit and a younger longer hit follow it one cycle
  // apart. Each engine takes its older hit at another offset after its long walk, and over the trials the offsets
  // run through 64 consecutive cycles, two periods of the long walk's line requests. The older hit must start in
  // the free context, so its verdict keeps the bound of a hit for an engine that walks in one context and comes
  // before the younger hit's. The younger hit must then start in the first context that frees.
  task automatic check_oldest_waiting_hit();
    rsv_packet packet;
    rsv_hit hits[$];
    rsv_hit hit;
    bit [127:0] row;
    bit [6:0] saved_start[8];
    int planned[24];
    longint accepted[24];
    longint verdicts[24];
    int offsets[8];
    int trials;
    int long_byte;
    int anchor;
    int older;
    int younger;
    int older_bytes;
    int younger_bytes;
    int older_latency;
    int younger_latency;
    int limit;
    int worst_over_idle;
    int best_over_idle;
    int failed;
    int missing;
    longint start;
    longint freed;

    // start column 0 in state 8, which loops on every byte
    for (int column = 0; column < 8; column++)
      row[16 * column +: 16] = entry(7'd8, 0, 0, 0);
    for (int engine = 0; engine < engines; engine++) begin
      table_write(engine, TABLE_TRANSITION, 8'd16, row);
      table_write(engine, TABLE_TRANSITION, 8'd17, row);
      saved_start[engine] = model.start_state[engine][0];
      table_write(engine, TABLE_START_STATE, 8'd0, 128'd8);
    end

    packet = make_packet(2048);
    packet_queue.push_back(packet);
    while (!packet.tlast_accepted)
      @(sampled);
    wait_cycles(8);

    // Every long walk enters its lines at the same byte, so that an offset gives the same phase on every engine
    // and trial.
    trials = (64 + engines - 1) / engines;
    long_byte = random_range(1, 16);
    serialize_hits = 0;
    worst_over_idle = -(1 << 30);
    best_over_idle = 1 << 30;
    failed = 0;
    for (int trial = 0; trial < trials; trial++) begin

      // plan the long walks two cycles apart, then each engine's older and younger hit
      hits.delete();
      for (int engine = 0; engine < engines; engine++) begin
        hits.push_back(held_hit(packet, 8 * engine, 16 * (9 + engine) + long_byte));
        planned[engine] = 2 * engine;
      end
      for (int engine = 0; engine < engines; engine++) begin
        offsets[engine] = 20 + trial + trials * engine;
        anchor = 16 * random_range(1, 2);
        anchor += random_range(1, 16);
        hits.push_back(held_hit(packet, 8 * engine, anchor));
        planned[hits.size() - 1] = 2 * engine + offsets[engine];
        anchor = 16 * random_range(3, 5);
        anchor += random_range(1, 16);
        hits.push_back(held_hit(packet, 8 * engine, anchor));
        planned[hits.size() - 1] = 2 * engine + offsets[engine] + 1;
      end

      // accept each hit in its planned cycle
      compared_index.delete();
      compared_cycles.delete();
      compared_count = 0;
      compared_start = 0;
      compared_packet = packet;
      start = cycle + 2;
      foreach (hits[i]) begin
        while (cycle < start + planned[i] - 1)
          @(sampled);
        hit_queue.push_back(hits[i]);
        wait_accepted(hits[i], accepted[i]);
        if (accepted[i] != start + planned[i])
          fail($sformatf("oldest-hit trial %0d: hit %0d accepted %0d cycles after the trial start, planned %0d",
                         trial, i, accepted[i] - start, planned[i]));
      end
      while (compared_cycles.size() < hits.size() && cycle < start + 3000)
        @(sampled);
      compared_packet = null;

      missing = 0;
      foreach (hits[i])
        if (compared_cycles.exists(i))
          verdicts[i] = compared_cycles[i];
        else
          missing++;
      if (missing > 0) begin
        fail($sformatf("oldest-hit trial %0d: %0d of %0d hits without a verdict", trial, missing, hits.size()));
        drain(4000);
        continue;
      end

      // check each engine's older and younger hit
      for (int engine = 0; engine < engines; engine++) begin
        older = engines + 2 * engine;
        younger = older + 1;
        older_bytes = hits[older].fields.anchor;
        younger_bytes = hits[younger].fields.anchor;
        older_latency = int'(verdicts[older] - 1 - accepted[older]);
        younger_latency = int'(verdicts[younger] - 1 - accepted[younger]);
        // Allow 4 cycles over 2N + 12, as for any hit on an engine that walks in one context, because its line
        // requests can meet the other context's inside the engine and at the crossbar.
        limit = 2 * older_bytes + LATENCY_BASE + 4;
        if (older_latency - 2 * older_bytes > worst_over_idle)
          worst_over_idle = older_latency - 2 * older_bytes;
        if (older_latency - 2 * older_bytes < best_over_idle)
          best_over_idle = older_latency - 2 * older_bytes;
        if (older_latency > limit || verdicts[older] > verdicts[younger]) begin
          failed++;
          fail($sformatf("oldest-hit trial %0d, engine %0d, older hit %0d cycles after the long walk: %s %s", trial,
                         engine, accepted[older] - accepted[engine],
                         $sformatf("verdict after %0d cycles, limit %0d for %0d bytes,", older_latency, limit,
                                   older_bytes),
                         $sformatf("younger hit's after %0d cycles for %0d bytes", younger_latency, younger_bytes)));
        end

        // The younger hit's lines are there when the first context frees, so it starts in that context's next
        // slot, and its verdict follows the earlier of the other two by less than 2N + 12.
        freed = (verdicts[engine] < verdicts[older]) ? verdicts[engine] : verdicts[older];
        if (verdicts[younger] > freed + 2 * younger_bytes + LATENCY_BASE)
          fail($sformatf("oldest-hit trial %0d, engine %0d: the younger hit's verdict came %0d cycles after %s", trial,
                         engine, verdicts[younger] - freed,
                         $sformatf("the first context freed, more than 2N + 12 = %0d for %0d bytes",
                                   2 * younger_bytes + LATENCY_BASE, younger_bytes)));
      end
      $display("[%0t] oldest-hit trial %0d: older hits %0d to %0d cycles after the long walks", $time, trial,
               offsets[0], offsets[engines - 1]);
      drain(4000);
    end
    serialize_hits = 1;
    $display("[%0t] oldest waiting hit: %0d trials on %0d engines, offsets 20 to %0d, %s, %0d late or overtaken",
             $time, trials, engines, 20 + trials * engines - 1,
             $sformatf("older hits' verdicts after 2N + %0d to 2N + %0d", best_over_idle, worst_over_idle), failed);

    // restore the start states and release the packet
    for (int engine = 0; engine < engines; engine++)
      table_write(engine, TABLE_START_STATE, 8'd0, 128'(saved_start[engine]));
    hit = held_hit(packet, 0, 0);
    hit.fields.last = 1;
    hit_queue.push_back(hit);
    drain(4000);
  endtask

  // Runs

  task automatic run_workload();
    real rate;
    real group_rate;
    load_chain_tables();
    start_traffic(TRAFFIC_ROUNDS, -1);
    measure_rate(2000, 16000, rate, group_rate);
    $display("[%0t] workload: %0.1f hits per 1000 cycles offered, %0d hits taken, %0d verdicts in the window",
             $time, offered_rate(), window_hits, window_verdicts);
    $display("[%0t] workload: %0d walked verdicts, %0d error verdicts", $time, window_walks, window_errors);
    if (window_errors != 0)
      fail($sformatf("workload: %0d error verdicts in the measuring window", window_errors));

    // The offered rate must exceed what the engines can take, 1000 / 32 per engine at 32-byte walks
    if (offered_rate() < 31.25 * engines)
      fail($sformatf("workload offers %0.1f hits per 1000 cycles, below the %0.2f that the engines take",
                     offered_rate(), 31.25 * engines));
    $display("FIGURE engines %0d", engines);
    $display("FIGURE hits_per_kcycle %0.2f", rate);
    drain(20000);
    check_quiet_state();
  endtask

  task automatic run_random_mix();
    real rate;
    real group_rate;
    load_chain_tables();
    start_traffic(TRAFFIC_RANDOM_MIX, -1);
    measure_rate(3000, 12000, rate, group_rate);
    $display("FIGURE random_hits_per_kcycle %0.2f", rate);
    drain(20000);
    check_quiet_state();

    // every engine keeps the same cycles
    $display("[%0t] one engine's traffic replayed on another engine", $time);
    compare_engines();
    check_quiet_state();
  endtask

  // One-hit 64-byte packets at saturation must keep the goal's rate
  task automatic run_short_hits();
    real rate;
    real group_rate;
    load_chain_tables();
    start_traffic(TRAFFIC_SHORT, -1);
    measure_rate(2000, 12000, rate, group_rate);
    $display("[%0t] short hits: %0.2f verdicts per 1000 cycles, %0d packet beats", $time, rate, packet_beats);
    if (rate < 31.0 * engines)
      fail($sformatf("short one-hit packets reach %0.2f verdicts per 1000 cycles, below %0.1f", rate,
                     31.0 * engines));
    drain(20000);
    check_quiet_state();
  endtask

  // One hit at a time, sent right after the beat that holds the byte before its anchor
  task automatic run_latency();
    rsv_packet packet;
    rsv_hit hit;
    rsv_hit older;
    int engine;
    int length;
    int anchor;
    int limit;
    int hits;
    int group;
    longint walk_end;

    load_random_tables();
    serialize_hits = 1;
    for (int index = 0; index < 160; index++) begin
      case (index % 8)
        0: length = random_range(2049, 2600);
        1, 2: length = random_range(200, 2048);
        default: length = random_range(1, 200);
      endcase
      packet = make_packet(length);
      hits = random_range(1, 3);
      limit = (length > 2048) ? 2048 : length;
      for (int i = 0; i < hits; i++) begin
        group = random_group();
        anchor = random_range(0, (group % 8 == 7 && limit > 200) ? 200 : limit);
        if (index % 16 == 5 && i == 0)
          anchor = random_range(2049, 16383);
        hit = add_hit(packet, group, anchor, i == hits - 1, (anchor == 0 || anchor > 2048) ? 0 : (anchor - 1) / 64);
        hit.check_latency = 1;
      end
      packet_queue.push_back(packet);
      while (packet_queue.size() > 0 || sending != null || model.pending.size() > 0 || hit_queue.size() > 0)
        @(sampled);

      // unknown handle
      if (index % 20 == 19) begin
        hit = loose_random_hit(unused_handle(), 0, 2048);
        hit.check_latency = 1;
        hit_queue.push_back(hit);
        drain(1000);
      end
    end

    // One hit at a time into an idle block, sent after the last beat of its packet, gives its verdict at the
    // exact cycle that the model predicts; anchor 0 is the zero-byte walk.
    $display("[%0t] hits on an idle block, each at its exact latency", $time);
    for (int index = 0; index < 96; index++) begin
      length = random_range(1, 2600);
      limit = (length > 2048) ? 2048 : length;
      packet = make_packet(length);
      group = (index % 4 == 3) ? 8 * random_range(0, engines - 1) + 7 : walk_group();
      anchor = (index % 12 == 0) ? 0 : random_range(1, (group % 8 == 7 && limit > 160) ? 160 : limit);
      hit = add_hit(packet, group, anchor, 1, packet.beats() - 1);
      hit.check_latency = 1;
      hit.check_exact = 1;
      packet_queue.push_back(packet);
      while (packet_queue.size() > 0 || sending != null || model.pending.size() > 0 || hit_queue.size() > 0)
        @(sampled);
    end
    $display("[%0t] %0d verdicts at their exact cycle", $time, exact_checked);
    if (exact_checked < 96)
      fail($sformatf("only %0d of 96 verdicts had their exact latency checked", exact_checked));

    // A hit on an idle engine keeps the bound while one other engine walks
    $display("[%0t] hits on an idle engine against another engine's line requests", $time);
    contend_one_bank();

    // Both contexts of the other engine ask for the bank as well
    $display("[%0t] hits on an idle engine against both contexts of another engine", $time);
    contend_both_contexts();

    // A context's second-line request keeps its tag while it waits for a bank
    $display("[%0t] second-line requests waiting for a bank shared by every engine", $time);
    contend_second_line();

    // The same in the second next-walk slot
    $display("[%0t] second-line requests of the second slot waiting for a shared bank", $time);
    contend_second_slot();

    // A hit for an engine that walks in one context starts at once in the other. The allowance covers a
    // line request that meets the other context's request at the crossbar.
    $display("[%0t] second hits on engines already walking", $time);
    serialize_hits = 0;
    for (int trial = 0; trial < 4 * engines; trial++) begin
      engine = trial % engines;
      packet = make_packet(random_range(300, 600));
      hit = add_hit(packet, 8 * engine + 7, random_range(120, 250), 0, 0);
      packet_queue.push_back(packet);
      while (packet_queue.size() > 0 || sending != null || hit_queue.size() > 0)
        @(sampled);
      wait_cycles(10 + trial / engines + 4 * random_range(0, 5));
      hit = new();
      hit.fields.handle = packet.handle;
      hit.fields.anchor = random_range(1, 100);
      hit.fields.group = 8 * engine + random_range(0, 6);
      hit.fields.last = 1;
      hit.packet = packet;
      hit.after_beat = 0;
      hit.check_latency = 1;
      hit.latency_allowance = 4;
      hit_queue.push_back(hit);
      drain(2000);
    end

    // A zero-byte hit for an engine whose two contexts both walk waits for the older walk to end. It is
    // accepted in each cycle from four before to three after the one whose idle verdict would meet that end.
    $display("[%0t] zero-byte hits on engines with both contexts walking", $time);
    for (int trial = 0; trial < 8 * engines; trial++) begin
      engine = trial % engines;
      packet = make_packet(256);
      older = add_hit(packet, 8 * engine + 7, random_range(40, 60), 0, packet.beats() - 1);
      packet_queue.push_back(packet);
      while (packet_queue.size() > 0 || sending != null || hit_queue.size() > 0)
        @(sampled);
      if (!model.pending.exists(older.fields.tag)) begin
        fail($sformatf("long walk of engine %0d answered before the zero-byte hit was sent", engine));
        continue;
      end
      walk_end = last_hit_cycle + model.idle_latency(model.pending[older.fields.tag].steps);
      hit_queue.push_back(held_hit(packet, 8 * engine + 7, older.fields.anchor + 30));
      while (cycle < walk_end - IDLE_LATENCY_ZERO_BYTES + trial / engines - 5)
        @(sampled);
      hit = held_hit(packet, 8 * engine + random_range(0, 6), 0);
      hit.fields.last = 1;
      hit_queue.push_back(hit);
      drain(2000);
    end
    serialize_hits = 1;

    // A hit waiting for a context starts in the first one that frees
    $display("[%0t] hits waiting for a context of an engine whose two contexts walk", $time);
    check_first_free_context();

    // An older waiting hit starts before a younger one whose lines came first
    $display("[%0t] older and younger hits waiting in an engine that walks in one context", $time);
    check_oldest_waiting_hit();

    // a paused group answers at once
    set_pause(64'h1 << (8 * engines - 4));
    packet = make_packet(128);
    for (int i = 0; i < 3; i++) begin
      hit = add_hit(packet, 8 * engines - 4, random_range(0, 128), i == 2, 0);
      hit.check_latency = 1;
    end
    packet_queue.push_back(packet);
    drain(4000);
    set_pause(64'h0);
    $display("[%0t] latency: %0d verdicts checked, worst margin %0d cycles", $time, latency_checked,
             worst_latency_margin);
    if (latency_checked < 300)
      fail($sformatf("only %0d verdicts had their latency checked", latency_checked));
    check_quiet_state();
  endtask

  // Descriptors and ring space run out; the stream may stall only before a first beat
  task automatic run_full_buffer();
    rsv_packet packet;
    rsv_packet oldest;
    rsv_hit hit;
    bit [31:0] status;
    int busy_descriptors;
    int busy_lines;
    int anchors[$];

    load_random_tables();

    // hold every hit back until the descriptors run out
    $display("[%0t] filling the descriptors", $time);
    hits_enabled = 0;
    for (int index = 0; index < 40; index++) begin
      packet = make_packet(random_range(32, 200));
      void'(add_walk_hit(packet, 32, packet.length, 1));
      packet_queue.push_back(packet);
    end
    wait_cycles(600);
    model.certainly_held(busy_descriptors, busy_lines);
    if (busy_descriptors != 32)
      fail($sformatf("%0d packets held with no hit sent, expected exactly 32", busy_descriptors));
    register_read(ADDRESS_STATUS, status);
    if (status[5:0] != 32 || status[19:8] != model.free_lines())
      fail($sformatf("STATUS %h with the descriptors full, expected 32 held and %0d free lines", status,
                     model.free_lines()));
    hits_enabled = 1;
    drain(20000);
    check_quiet_state();

    // hold 2 KB packets until the ring runs out, with back-to-back packets behind them
    $display("[%0t] filling the ring", $time);
    hits_enabled = 0;
    for (int index = 0; index < 20; index++) begin
      packet = make_packet(random_range(1985, 3000));
      void'(add_walk_hit(packet, 32, 2048, 1));
      packet_queue.push_back(packet);
    end
    wait_cycles(1200);
    model.certainly_held(busy_descriptors, busy_lines);
    if (busy_descriptors != 16)
      fail($sformatf("%0d long packets held with the ring full, expected 16", busy_descriptors));
    register_read(ADDRESS_STATUS, status);
    if (status[19:8] != model.free_lines())
      fail($sformatf("STATUS %h with the ring full, expected %0d free lines", status, model.free_lines()));
    hits_enabled = 1;
    drain(30000);
    check_quiet_state();

    // a long packet held at the ring tail while the head comes round to it
    $display("[%0t] ring wrap behind a held packet", $time);
    oldest = make_packet(2600);
    void'(add_walk_hit(oldest, 1, 64, 0));
    packet_queue.push_back(oldest);
    verdict_ready_percent = 50;
    for (int index = 0; index < 400; index++) begin
      packet = make_packet(random_range(200, 1500));
      for (int i = 0; i < 2; i++)
        void'(add_walk_hit(packet, 0, packet.length, i == 1));
      packet_queue.push_back(packet);
    end
    while (packet_queue.size() > 0 && model.free_lines() >= 128)
      @(sampled);
    wait_cycles(400);
    register_read(ADDRESS_STATUS, status);
    if (status[19:8] >= 128 || status[19:8] != model.free_lines())
      fail($sformatf("STATUS %h with the ring full behind a held packet, model shows %0d free lines", status,
                     model.free_lines()));

    // walk the held packet's early bytes, which a wrapped head would have overwritten
    anchors = '{2, 64, 65, 300, 1024, 2048};
    foreach (anchors[i]) begin
      hit = new();
      hit.fields.handle = oldest.handle;
      hit.fields.anchor = anchors[i];
      hit.fields.group = walk_group();
      hit.fields.last = (i == anchors.size() - 1);
      hit.packet = oldest;
      hit.after_beat = 0;
      hit_queue.push_back(hit);
    end
    drain(80000);
    verdict_ready_percent = 100;
    check_quiet_state();

    // one-beat packets keep the buffer full behind slow hits and slow verdicts
    $display("[%0t] one-beat packets behind slow hits", $time);
    hit_valid_percent = 30;
    verdict_ready_percent = 40;
    packet_valid_percent = 80;
    for (int index = 0; index < 600; index++) begin
      packet = make_packet(random_range(32, 64));
      void'(add_walk_hit(packet, 32, packet.length, 1));
      packet_queue.push_back(packet);
    end
    drain(60000);
    hit_valid_percent = 100;
    verdict_ready_percent = 100;
    packet_valid_percent = 100;
    check_quiet_state();
    if (model.held.size() != 0)
      fail("descriptors still held after the one-beat packets");
  endtask

  // rst_n alone, in mid-packet and mid-walk
  task automatic run_core_reset();
    rsv_packet packet;
    rsv_hit hit;
    bit [31:0] status;
    bit [127:0] data;

    load_random_tables();
    set_pause(64'h8000_0000_0000_0001);
    for (int round = 0; round < 4; round++) begin
      start_traffic(TRAFFIC_FUNCTIONAL, -1);
      wait_cycles(random_range(300, 1500));
      while (!in_packet || model.pending.size() == 0)
        @(sampled);
      $display("[%0t] core reset %0d in packet %0d at beat %0d, %0d hits pending", $time, round,
               sending.handle, sending_beat, model.pending.size());
      traffic = TRAFFIC_NONE;

      // what the register side sees meanwhile
      core_reset_left = 16 + random_range(0, 8) * (round % 2);
      wait_cycles(3);
      register_read(ADDRESS_STATUS, status);
      if (!status[24])
        fail($sformatf("STATUS %h does not show the core domain in reset", status));

      // an access on every port in the first cycle after the reset, with a hit of the paused group 0
      packet = make_packet(random_range(64, 400));
      hit = add_hit(packet, 0, random_range(1, packet.length), 0, 0);
      hit.must_be_paused = 1;
      void'(add_random_hit(packet, 0, packet.length, 1));
      packet_queue.push_front(packet);
      hit_queue.push_back(loose_hit(unused_handle(), random_group(), 5));
      while (core_reset_left > 0)
        @(sampled);
      read_requests.push_back('{id: axi_next_id, address: ADDRESS_PKT_COUNT, data: 0, strobe: 0});
      axi_next_id++;
      while (!rst_n)
        @(sampled);
      while (axi_results.size() == 0)
        @(sampled);
      foreach (axi_results[id])
        if (axi_results[id].response != RESP_OKAY || axi_results[id].data > 1)
          fail($sformatf("PKT_COUNT read at the end of the core reset gave %0d", axi_results[id].data));
      axi_results.delete();
      drain(30000);
      check_quiet_state();

      // the core reset alone keeps PAUSE
      expect_register(ADDRESS_PAUSE_LO, 32'h1);
      expect_register(ADDRESS_PAUSE_HI, 32'h8000_0000);
      $display("[%0t] core reset %0d: PAUSE read back, group 0's hit after the reset checked for error 4", $time,
               round);
    end

    // tables, start states and pause bits survive
    for (int engine = 0; engine < engines; engine++)
      for (int column = 0; column < 8; column++)
        check_table_row(engine, TABLE_START_STATE, 8'(column));
    check_table_row(3, TABLE_TRANSITION, 8'd5);
    check_table_row(engines - 1, TABLE_CLASS_MAP, alphabet[3]);
    expect_register(ADDRESS_PAUSE_LO, 32'h1);
    expect_register(ADDRESS_PAUSE_HI, 32'h8000_0000);
    set_pause(64'h0);
    start_traffic(TRAFFIC_FUNCTIONAL, 60);
    drain(40000);
    check_quiet_state();
  endtask

  // Hits of a paused engine sent across a register reset
  rsv_hit stream_hits[$];
  longint stream_cycles[$];

  // s_axil_aresetn alone, in mid-traffic and in each cycle of a table access
  task automatic run_lite_reset();
    axi_result_t result;
    bit [127:0] old_row;
    bit [127:0] new_row;
    bit [127:0] data;
    bit [31:0] active;
    rsv_packet packet;
    rsv_hit hit;
    int engine;
    int group;
    int request_id;
    int stream_counts[3];
    longint handshake;
    longint accepted;
    longint reset_begin;
    longint reset_end;
    bit [7:0] row;

    load_random_tables();
    start_traffic(TRAFFIC_FUNCTIONAL, -1);

    // pause engines 2 and 3, wait until they are idle and rewrite half of engine 2's transition rows
    set_pause(64'h0000_0000_FFFF_0000);
    wait_cycles(200);
    for (int poll = 0; poll < 200; poll++) begin
      register_read(ADDRESS_ACTIVE_LO, active);
      if (active[31:16] == 0)
        break;
    end
    if (active[31:16] != 0)
      fail($sformatf("ACTIVE_LO reads %h long after groups 16 to 31 were paused", active));
    $display("[%0t] groups 16 to 31 paused and idle, rewriting transition rows 0 to 7 of engine 2", $time);
    for (int row_index = 0; row_index < 8; row_index++)
      table_write(2, TABLE_TRANSITION, 8'(row_index), random_transition_row(row_index));
    register_write(ADDRESS_STAGE + 16'd8, 32'h1234_5678);
    stage_shadow[2] = 32'h1234_5678;

    // Send a hit of engine 2 every few cycles on a held packet, and assert the register reset alone in the midst.
    // PAUSE stays set, so every one of these hits gets error 4.
    packet = make_packet(600);
    packet_queue.push_back(packet);
    while (!packet.tlast_accepted)
      @(sampled);
    stream_hits.delete();
    stream_cycles.delete();
    reset_begin = 0;
    reset_end = 0;
    accepted = 0;

    // The stream stops by itself 100 cycles after the reset, so that the random draws keep one order in every
    // simulator.
    fork
      begin
        while (reset_end == 0 || accepted < reset_end + 100) begin
          group = 16 + random_range(0, 7);
          hit = held_hit(packet, group, random_range(1, 600));
          hit.must_be_paused = 1;
          hit_queue.push_back(hit);
          wait_accepted(hit, accepted);
          stream_hits.push_back(hit);
          stream_cycles.push_back(accepted);
          wait_cycles(random_range(1, 3));
        end
      end
      begin
        wait_cycles(60);
        lite_reset_start(8);
        reset_begin = cycle;
        while (lite_reset_left > 0)
          @(sampled);
        fork
          expect_register(ADDRESS_PAUSE_LO, 32'hFFFF_0000);
          begin
            while (!s_axil_aresetn)
              @(sampled);
            reset_end = cycle;
          end
        join
        expect_register(ADDRESS_PAUSE_HI, 32'h0);
        lite_reset_finish();
      end
    join
    foreach (stream_hits[i])
      while (model.pending.exists(stream_hits[i].fields.tag))
        @(sampled);
    stream_counts = '{0, 0, 0};
    foreach (stream_cycles[i])
      stream_counts[(stream_cycles[i] < reset_begin) ? 0 : (stream_cycles[i] < reset_end) ? 1 : 2]++;
    $display("[%0t] register reset alone from cycle %0d to %0d: PAUSE read back, %0d, %0d and %0d hits of engine 2 %s",
             $time, reset_begin, reset_end, stream_counts[0], stream_counts[1], stream_counts[2],
             "before, during and after it checked for error 4");
    if (stream_counts[1] < 3 || stream_counts[2] < 20)
      fail($sformatf("only %0d hits of the paused groups during the register reset and %0d after it",
                     stream_counts[1], stream_counts[2]));
    expect_register(ADDRESS_STAGE + 16'd8, 0);
    for (int column = 0; column < 8; column++)
      check_table_row(engines - 1, TABLE_START_STATE, 8'(column));

    // finish the rewrite, resume the groups and walk the packet on the new rows
    for (int row_index = 8; row_index < 16; row_index++)
      table_write(2, TABLE_TRANSITION, 8'(row_index), random_transition_row(row_index));
    check_table_row(2, TABLE_TRANSITION, 8'(random_range(0, 15)));
    set_pause(64'h0);
    for (int i = 0; i < 8; i++) begin
      group = 16 + random_range(0, 6);
      hit = held_hit(packet, group, random_range(1, 600));
      hit.fields.last = (i == 7);
      hit_queue.push_back(hit);
    end
    $display("[%0t] engine 2's rows rewritten and groups 16 to 31 resumed", $time);

    for (int offset = -2; offset < TABLE_RESPONSE_LIMIT + 4; offset++) begin
      engine = (offset + 2) % engines;
      row = 8'(32 + offset + 2);
      old_row = random_row();
      table_write(engine, TABLE_TRANSITION, row, old_row);
      new_row = ~old_row;
      for (int word = 0; word < 4; word++)
        stage_write(word, new_row[32 * word +: 32]);

      // the command, then the reset a given number of register cycles after its data handshake
      request_id = axi_next_id++;
      write_requests.push_back('{id: request_id, address: ADDRESS_TABLE_CMD,
                                 data: table_command_word(engine, TABLE_TRANSITION, row, 1), strobe: 4'hF});
      if (offset < 0) begin
        while (!(write_busy && write_id == request_id))
          @(sampled);
        if (offset == -1)
          @(sampled);
      end
      else begin
        wait_write_data(request_id);
        handshake = lite_cycle;
        while (lite_cycle < handshake + offset && !axi_results.exists(request_id))
          @(sampled);
      end
      lite_reset_start(8);
      if (write_id == request_id && write_data_done || axi_results.exists(request_id)
          && !axi_results[request_id].aborted)
        model.write_table(engine, TABLE_TRANSITION, row, new_row);
      while (lite_reset_left > 0)
        @(sampled);
      if (axi_results.exists(request_id)) begin
        result = axi_results[request_id];
        if (!result.aborted && result.response != RESP_OKAY)
          fail($sformatf("table write before the register reset answered %b", result.response));
        axi_results.delete(request_id);
      end

      // a read issued in the first register cycle after the reset must not take the old response
      table_read(engine, TABLE_TRANSITION, row, data);
      lite_reset_finish();
      if (data != model.transition[engine][row])
        fail($sformatf("register reset %0d cycles after a table write: row reads %h, expected %h", offset, data,
                       model.transition[engine][row]));
    end
    drain(40000);
    check_quiet_state();
  endtask

  // Traffic on every port for the first cycle after a core reset ends
  task automatic queue_first_cycle_accesses();
    rsv_packet packet;
    while (rst_n)
      @(sampled);
    packet = make_packet(random_range(64, 400));
    void'(add_walk_hit(packet, 0, packet.length, 1));
    packet_queue.push_front(packet);
    hit_queue.push_back(loose_hit(unused_handle(), random_group(), 5));
  endtask

  // Both resets at their minimum lengths, alone and together, in each cycle of a transfer between the clocks
  task automatic run_reset_lengths();
    axi_result_t result;
    int kind;
    int offset;
    int request_id;
    int engine;
    bit [7:0] row;
    longint reset_cycle;
    longint handshake_cycle;
    bit [31:0] status;
    bit [127:0] data;
    bit [63:0] pause_mask;
    bit [63:0] pause_read;
    int pause_checks[3];
    string reset_kinds[3];

    load_random_tables();
    pause_checks = '{0, 0, 0};
    reset_kinds = '{"a core reset alone", "a register reset alone", "both resets together"};
    for (int trial = 0; trial < 3 * 40; trial++) begin
      kind = trial % 3;
      offset = trial / 3;
      engine = offset % engines;
      row = 8'(offset % 16);

      // a group in each PAUSE word, which either reset alone keeps and both together clear
      if (pause_bits == 0) begin
        pause_mask = 64'h1 << random_range(0, 31);
        pause_mask[random_range(32, 63)] = 1;
        set_pause(pause_mask);
      end

      // random traffic for a random time first
      if (trial % 6 == 0) begin
        start_traffic(TRAFFIC_FUNCTIONAL, -1);
        wait_cycles(random_range(20, 600));
        traffic = TRAFFIC_NONE;
      end

      // a table read, then the reset a given number of core cycles after its data handshake
      request_id = axi_next_id++;
      write_requests.push_back('{id: request_id, address: ADDRESS_TABLE_CMD,
                                 data: table_command_word(engine, TABLE_TRANSITION, row, 0), strobe: 4'hF});
      wait_write_data(request_id);
      handshake_cycle = cycle;
      wait_cycles(offset);
      reset_cycle = cycle;
      if (kind != 1)
        core_reset_left = 16;
      if (kind != 0)
        lite_reset_start(8);
      if (kind == 2)
        queue_first_cycle_accesses();
      while (!axi_results.exists(request_id))
        @(sampled);
      result = axi_results[request_id];
      axi_results.delete(request_id);
      if (!result.aborted && result.latency > TABLE_RESPONSE_LIMIT)
        fail($sformatf("table read answered after %0d register cycles", result.latency));
      if (kind == 0) begin
        if (result.aborted)
          fail("table read cut short by a core reset alone");
        else if (result.response != RESP_OKAY && result.response != RESP_SLVERR)
          fail($sformatf("table read in flight at the core reset answered %b", result.response));
        else if (result.response == RESP_OKAY && reset_cycle <= handshake_cycle + 2)
          fail($sformatf("table read %0d cycles before the core reset answered OKAY", reset_cycle - handshake_cycle));
      end
      else if (!result.aborted && reset_cycle <= handshake_cycle + 2)
        fail("table read in flight at the register reset answered after it");
      while (!rst_n || core_reset_left > 0)
        @(sampled);
      if (kind != 0)
        lite_reset_finish();

      // the other domain keeps working and nothing is left half done
      if (trial % 4 == 0) begin
        wait_cycles(8);
        register_read(ADDRESS_STATUS, status);
        if (status[24])
          fail($sformatf("STATUS %h right after the reset", status));
      end
      table_read(engine, TABLE_TRANSITION, row, data);
      if (data != model.transition[engine][row])
        fail($sformatf("transition row reads %h after a reset, expected %h", data, model.transition[engine][row]));
      register_read(ADDRESS_PAUSE_LO, pause_read[31:0]);
      register_read(ADDRESS_PAUSE_HI, pause_read[63:32]);
      if (pause_read != pause_bits)
        fail($sformatf("PAUSE reads %h after %s, expected %h", pause_read, reset_kinds[kind], pause_bits));
      pause_checks[kind]++;
    end
    $display("[%0t] PAUSE read back after %0d core resets alone and %0d register resets alone, which keep it, %s",
             $time, pause_checks[0], pause_checks[1],
             $sformatf("and after %0d of both together, which clear it", pause_checks[2]));

    // a table access issued during the core reset ends with SLVERR
    core_reset_left = 16;
    wait_cycles(2);
    table_command(2, TABLE_TRANSITION, 8'd3, 0, result);
    if (result.response != RESP_SLVERR)
      fail($sformatf("table access during the core reset answered %b", result.response));
    while (!rst_n)
      @(sampled);
    start_traffic(TRAFFIC_FUNCTIONAL, 40);
    drain(40000);
    check_quiet_state();
  endtask

  // Table writes and readback under full traffic, with a bounded response
  task automatic run_tables();
    axi_result_t result;
    axi_result_t read_result;
    bit [127:0] data;
    bit [31:0] word;
    bit [31:0] active;
    int engine;
    int group;
    int read_id_now;
    int write_id_now;

    load_chain_tables();
    check_identity();
    start_traffic(TRAFFIC_ROUNDS, -1);
    axi_ready_percent = 70;
    wait_cycles(500);

    // rows in use, read back from busy engines
    for (int index = 0; index < 24; index++)
      check_table_row(index % engines, TABLE_TRANSITION, 8'(2 * random_range(0, 31)));
    for (int index = 0; index < engines; index++)
      check_table_row(index, TABLE_CLASS_MAP, alphabet[index % 4]);
    for (int index = 0; index < engines; index++)
      check_table_row(index, TABLE_START_STATE, 8'(random_range(0, 7)));

    // rows that no walk reads, written and read back
    for (int index = 0; index < 24; index++) begin
      engine = index % engines;
      table_write(engine, TABLE_TRANSITION, 8'(100 + index), random_row());
      check_table_row(engine, TABLE_TRANSITION, 8'(100 + index));
      table_write(engine, TABLE_CLASS_MAP, 8'(16 + index), {96'd0, random32()});
      check_table_row(engine, TABLE_CLASS_MAP, 8'(16 + index));
    end

    // rewrite a live group under pause, once it is idle
    engine = random_range(0, engines - 1);
    group = 8 * engine + random_range(0, 7);
    set_pause(64'h1 << group);
    for (int poll = 0; poll < 100; poll++) begin
      register_read(group < 32 ? ADDRESS_ACTIVE_LO : ADDRESS_ACTIVE_HI, active);
      if (!active[group % 32])
        break;
    end
    if (active[group % 32])
      fail($sformatf("group %0d stays active while paused", group));
    table_write(group / 8, TABLE_START_STATE, 8'(group % 8), 128'd1);
    check_table_row(group / 8, TABLE_START_STATE, 8'(group % 8));
    set_pause(64'h0);
    wait_cycles(2000);

    axi_ready_percent = 100;
    drain(20000);
    check_served_groups("tables");

    // refuse table code 3 and absent engines
    table_command(1, 2'd3, 8'd0, 1, result);
    if (result.response != RESP_SLVERR)
      fail($sformatf("table code 3 answered %b", result.response));
    for (int engine = engines; engine < 8; engine++) begin
      table_command(engine, TABLE_TRANSITION, 8'd0, engine % 2, result);
      if (result.response != RESP_SLVERR)
        fail($sformatf("table access to absent engine %0d answered %b", engine, result.response));
    end
    expect_register(ADDRESS_TABLE_CMD, 0);

    // register map details
    register_read(16'h0060, word, RESP_DECERR);
    if (word != 0)
      fail($sformatf("unmapped read returned %h", word));
    register_read(16'h0044 + 16'h0100, word, RESP_DECERR);
    register_write(16'h0064, 32'hFFFF_FFFF, RESP_DECERR);
    register_write(ADDRESS_ID, 32'h0, RESP_OKAY);
    check_identity();
    register_write(ADDRESS_PAUSE_HI, 32'h0);
    axi_write(ADDRESS_PAUSE_HI, 32'hA5A5_5A5A, 4'b0101, result);
    expect_register(ADDRESS_PAUSE_HI, 32'h00A5_005A);
    register_write(ADDRESS_PAUSE_HI, 32'h0);
    axi_write(ADDRESS_STAGE + 16'd12, 32'h1122_3344, 4'b1010, result);
    stage_known[3] = 0;
    register_read(ADDRESS_STAGE + 16'd12, word);
    if (word[31:24] != 8'h11 || word[15:8] != 8'h33)
      fail($sformatf("STAGE3 after a strobed write reads %h", word));

    // read and write one register in the same cycle, where the write goes first
    write_id_now = axi_next_id++;
    read_id_now = axi_next_id++;
    write_requests.push_back('{id: write_id_now, address: ADDRESS_STAGE + 16'd4, data: 32'hC0DE_0001,
                               strobe: 4'hF});
    read_requests.push_back('{id: read_id_now, address: ADDRESS_STAGE + 16'd4, data: 0, strobe: 0});
    while (!axi_results.exists(write_id_now) || !axi_results.exists(read_id_now))
      @(sampled);
    read_result = axi_results[read_id_now];
    if (read_address_lite_cycle >= write_data_lite_cycle && read_result.data != 32'hC0DE_0001)
      fail($sformatf("read in the cycle of a write returned %h, expected the new value", read_result.data));
    axi_results.delete(write_id_now);
    axi_results.delete(read_id_now);
    stage_known[1] = 0;

    check_quiet_state();
  endtask

  // Every error outcome, anchors around 2 KB and long back-pressure on verdicts
  task automatic run_errors();
    rsv_packet packet;
    rsv_packet older;
    rsv_hit hit;
    bit [9:0] handle;
    bit [31:0] status;
    bit [63:0] pause_mask;
    int paused_count;
    int group;
    int anchor;
    int anchors[$];

    load_random_tables();
    check_identity();

    // anchors below, at and above 2048 on a 3,000-byte packet, and past the length
    anchors = '{0, 1, 64, 1500, 2047, 2048, 2049, 2100, 3000, 16383};
    packet = make_packet(3000);
    foreach (anchors[i])
      void'(add_hit(packet, 8 * (i % engines) + (i % 7), anchors[i], i == anchors.size() - 1, 0));
    packet_queue.push_back(packet);

    // a length past 14 bits saturates
    packet = make_packet(16500);
    void'(add_hit(packet, walk_group(), 2000, 0, 0));
    void'(add_hit(packet, walk_group(), 16383, 1, 0));
    packet_queue.push_back(packet);
    packet = make_packet(700);
    void'(add_hit(packet, 5, 700, 0, 0));
    void'(add_hit(packet, 13, 701, 0, 0));
    void'(add_hit(packet, 21, 2048, 0, 0));
    void'(add_hit(packet, 29, 2049, 1, 0));
    packet_queue.push_back(packet);
    drain(20000);

    // an anchor past the length of a packet that is still streaming waits for its end
    packet = make_packet(900);
    packet.stall_beat = 3;
    packet_hold = 1;
    void'(add_hit(packet, 17, 1000, 0, 0));
    void'(add_hit(packet, 18, 640, 1, 0));
    packet_queue.push_back(packet);
    wait_cycles(300);
    if (model.pending.size() != 2)
      fail($sformatf("%0d hits answered before their packet ended", 2 - model.pending.size()));
    packet_hold = 0;
    drain(20000);

    // many hits waiting together, then answered by walks and by errors found while they wait
    packet = make_packet(1300);
    packet.stall_beat = 2;
    packet_hold = 1;
    for (int i = 0; i < 20; i++)
      void'(add_walk_hit(packet, (i % 4 == 0) ? 1301 : 200, (i % 4 == 0) ? 2048 : 1300, i == 19));
    packet_queue.push_back(packet);
    while (packet.beats_accepted == 0)
      @(sampled);
    for (int i = 0; i < 4; i++)
      hit_queue.push_back(loose_random_hit(unused_handle(), 0, 3000));
    wait_cycles(300);
    pause_mask = '0;
    foreach (packet.hits[i])
      if (i % 5 == 1)
        pause_mask[packet.hits[i].fields.group] = 1;
    paused_count = 0;
    foreach (model.pending[tag])
      if (pause_mask[model.pending[tag].hit.group]) begin
        model.pending[tag].must_be_paused = 1;
        paused_count++;
      end
    $display("[%0t] %0d hits waiting, %0d of them in groups to be paused", $time, model.pending.size(), paused_count);
    set_pause(pause_mask);
    packet_hold = 0;
    drain(20000);
    set_pause(64'h0);

    // an error hit behind every number of waiting hits still leaves at once
    $display("[%0t] error hits behind 0 to 31 waiting hits", $time);
    packet = make_packet(1300);
    packet.stall_beat = 1;
    packet_hold = 1;
    void'(add_walk_hit(packet, 100, 1300, 0));
    packet_queue.push_back(packet);
    while (model.pending.size() == 0)
      @(sampled);
    for (int waiting = 1; waiting < 32; waiting++) begin
      case (waiting % 3)
        0: hit = loose_random_hit(unused_handle(), 0, 3000);
        1: begin
          hit = loose_walk_hit(packet.handle, 2049, 16383);
          hit.packet = packet;
          hit.fields.last = 0;
        end
        default: begin
          hit = loose_hit(packet.handle, engines < 8 ? 8 * engines : walk_group(), engines < 8 ? 5 : 2049);
          hit.packet = packet;
          hit.fields.last = 0;
        end
      endcase
      hit.check_latency = 1;
      hit_queue.push_back(hit);
      drain_hits(200);
      hit = loose_walk_hit(packet.handle, 100, 1300);
      hit.packet = packet;
      hit.fields.last = (waiting == 31);
      hit_queue.push_back(hit);
      while (hit_queue.size() > 0)
        @(sampled);
    end
    packet_hold = 0;
    drain(20000);

    // unknown handles, never used and released
    hit_queue.push_back(loose_hit(unused_handle(), 3, 10));
    drain(2000);
    handle = packet.handle;
    wait_cycles(100);
    hit_queue.push_back(loose_hit(handle, 3, 10));
    drain(2000);

    // one hit in every group of a present engine, each walked
    packet = make_packet(300);
    for (group = 0; group < 8 * engines; group++) begin
      anchor = random_range(1, group % 8 == 7 ? 96 : 300);
      void'(add_hit(packet, group, anchor, group == 8 * engines - 1, 0));
    end
    packet_queue.push_back(packet);
    drain(8000);
    check_served_groups("errors");

    // group without an engine
    if (engines < 8) begin
      packet = make_packet(100);
      for (int i = 0; i < 3; i++) begin
        group = absent_group();
        hit = add_hit(packet, group, random_range(0, 100), 0, 0);
        hit.check_latency = 1;
      end
      void'(add_hit(packet, 2, 50, 1, 0));
      packet_queue.push_back(packet);
      drain(4000);
    end

    // paused group
    set_pause(64'h1 << 33);
    packet = make_packet(100);
    hit = add_hit(packet, 33, 50, 0, 0);
    hit.check_latency = 1;
    void'(add_hit(packet, 34, 50, 1, 0));
    packet_queue.push_back(packet);
    drain(4000);
    set_pause(64'h0);

    // hold error verdicts back, then let a packet complete under hits that already carry another error
    $display("[%0t] error verdicts held back", $time);
    verdict_stall = 1;
    for (int i = 0; i < 12; i++)
      hit_queue.push_back(loose_random_hit(unused_handle(), 0, 3000));
    drain_hits(100);
    packet = make_packet(900);
    packet.stall_beat = 1;
    packet_hold = 1;
    for (int i = 0; i < 12; i++)
      void'(add_hit(packet, engines < 8 ? absent_group() : walk_group(), 1000, i == 11, 0));
    packet_queue.push_back(packet);
    while (packet.beats_accepted == 0)
      @(sampled);
    drain_hits(200);
    packet_hold = 0;
    wait_cycles(200);
    verdict_stall = 0;
    drain(20000);

    // hold verdicts back until hits back up, and lose or repeat none
    $display("[%0t] verdicts held back", $time);
    verdict_stall = 1;
    for (int index = 0; index < 40; index++) begin
      packet = make_packet(random_range(100, 600));
      for (int i = 0; i < 8; i++)
        void'(add_random_hit(packet, 0, packet.length, i == 7));
      packet_queue.push_back(packet);
    end
    wait_cycles(3000);
    if (s_hit_ready !== 1'b0)
      fail("s_hit_ready still high after 3000 cycles without verdicts");
    verdict_stall = 0;
    verdict_ready_percent = 20;
    wait_cycles(3000);
    verdict_ready_percent = 100;
    drain(40000);
    check_quiet_state();

    // reuse a held packet's handle, so the new packet takes the hits and the old one stays held
    older = make_packet(200);
    void'(add_hit(older, 9, 100, 0, 0));
    packet_queue.push_back(older);
    drain(4000);
    packet = new(packet_serial++, older.handle, 300);
    foreach (packet.data[i])
      packet.data[i] = alphabet[random_range(0, alphabet.size() - 1)];
    void'(add_hit(packet, 10, 250, 0, 0));
    void'(add_hit(packet, 11, 120, 1, 0));
    packet_queue.push_back(packet);
    drain(4000);
    register_read(ADDRESS_STATUS, status);
    if (status[5:0] != 1)
      fail($sformatf("STATUS shows %0d descriptors held with one old packet left, expected 1", status[5:0]));

    // a core reset frees the packet left held by the reused handle
    core_reset_pulse(16);
    wait_cycles(20);
    check_quiet_state();
  endtask

  // A paused group's hits get error 4 at once, buffered ones too, while the other groups keep their rate
  task automatic run_pause();
    rsv_packet packet;
    rsv_hit hit;
    real rate;
    real group_rate;
    int tags[$];
    bit [31:0] active_word;

    load_chain_tables();

    // hits answered with an error at acceptance leave ACTIVE clear
    check_active_error_hits();

    // hits waiting in the buffer for their bytes when the pause arrives
    packet = make_packet(1200);
    packet.stall_beat = 2;
    packet_hold = 1;
    for (int i = 0; i < 4; i++)
      void'(add_hit(packet, 8 + i, 600 + 100 * i, 0, 0));
    hit = add_hit(packet, 20, 100, 1, 0);
    packet_queue.push_back(packet);
    wait_cycles(200);
    foreach (model.pending[tag])
      if (model.pending[tag].hit.group >= 8 && model.pending[tag].hit.group < 12)
        tags.push_back(tag);
    if (tags.size() != 4)
      fail($sformatf("%0d of 4 hits waiting for their bytes", tags.size()));
    foreach (tags[i])
      model.pending[tags[i]].must_be_paused = 1;
    set_pause(64'hF << 8);
    packet_hold = 0;
    drain(4000);
    set_pause(64'h0);

    // hits of groups about to be paused in most entries of the hit buffer
    // Hold the verdicts and fill the error path with error 1 answers first, so that the paused hits cannot leave
    // and stay in their entries. Their ACTIVE bits must clear all the same.
    packet = make_packet(1200);
    packet.stall_beat = 2;
    packet_hold = 1;
    for (int i = 0; i < 28; i++)
      void'(add_hit(packet, 8 + i % 4, random_range(600, 1200), 0, 0));
    hit = add_hit(packet, 20, 100, 1, 0);
    packet_queue.push_back(packet);
    wait_cycles(200);
    tags.delete();
    foreach (model.pending[tag])
      if (model.pending[tag].hit.group >= 8 && model.pending[tag].hit.group < 12)
        tags.push_back(tag);
    if (tags.size() != 28)
      fail($sformatf("%0d of 28 hits waiting for their bytes", tags.size()));
    foreach (tags[i])
      model.pending[tags[i]].must_be_paused = 1;
    verdict_stall = 1;
    for (int i = 0; i < 6; i++)
      hit_queue.push_back(loose_hit(unused_handle(), 0, random_range(0, 512)));
    drain_hits(40);
    register_read(ADDRESS_ACTIVE_LO, active_word);
    if (active_word[11:8] != 4'hF)
      fail($sformatf("ACTIVE bits 11 to 8 read %b while their hits wait for bytes, expected 1111",
                     active_word[11:8]));
    set_pause(64'hF << 8);
    wait_cycles(8);
    register_read(ADDRESS_ACTIVE_LO, active_word);
    $display("[%0t] pause: ACTIVE_LO %h with groups 11 to 8 paused and %0d hits unanswered behind held verdicts",
             $time, active_word, model.pending.size());
    if (active_word[11:8] != 4'h0)
      fail($sformatf("ACTIVE bits 11 to 8 read %b after their groups were paused, expected 0000", active_word[11:8]));
    verdict_stall = 0;
    packet_hold = 0;
    drain(4000);
    set_pause(64'h0);

    // pause every group of the last engine under full load
    set_pause(64'hFF << (8 * (engines - 1)));
    window_group_mask = ~(64'hFF << (8 * (engines - 1)));
    start_traffic(TRAFFIC_ROUNDS, -1);
    measure_rate(2000, 10000, rate, group_rate);
    $display("[%0t] pause: %0.2f verdicts per 1000 cycles, %0.2f for the groups not paused", $time, rate,
             group_rate);
    if (group_rate < 0.97 * 31.25 * (engines - 1))
      fail($sformatf("groups not paused fall to %0.2f verdicts per 1000 cycles", group_rate));
    drain(20000);
    set_pause(64'h0);
    start_traffic(TRAFFIC_ROUNDS, 100);
    drain(20000);
    check_quiet_state();
  endtask

  // The only hit, flagged last, comes in the packet's second cycle and the descriptor waits for tlast
  task automatic run_release();
    rsv_packet packet;
    rsv_hit hit;
    bit [31:0] status;

    load_random_tables();
    for (int round = 0; round < 3; round++) begin
      packet = make_packet(24 * 64 - random_range(0, 40));
      packet.stall_beat = 10 + round;
      packet_hold = 1;
      hit = add_hit(packet, random_group(), 1, 1, 0);
      packet_queue.push_back(packet);
      wait_cycles(300);
      if (model.pending.size() != 0)
        fail("the verdict of the only hit did not come while its packet was held");
      if (hit.packet.first_beat_cycle + 1 != last_hit_cycle)
        fail($sformatf("hit accepted at cycle %0d, the first beat at %0d", last_hit_cycle,
                       hit.packet.first_beat_cycle));
      register_read(ADDRESS_STATUS, status);
      if (status[5:0] != 1 || status[19:8] != 2048 - 128)
        fail($sformatf("STATUS %h before tlast, expected 1 descriptor held and 1920 free lines", status));
      packet_hold = 0;
      drain(2000);
      check_quiet_state();
      if (model.free_lines() != 2048)
        fail($sformatf("model shows %0d free lines at the end", model.free_lines()));
    end

    // the same with traffic around it
    start_traffic(TRAFFIC_FUNCTIONAL, 80);
    drain(40000);
    check_quiet_state();
  endtask

  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    void'(random32());
    wait (model != null);
    case (test_name)
      "workload": watchdog_cycles = 90000;
      "random_mix": watchdog_cycles = 90000;
      "short_hits": watchdog_cycles = 80000;
      "latency": watchdog_cycles = 250000;
      "errors": watchdog_cycles = 150000;
      default: watchdog_cycles = 200000;
    endcase
    $display("[%0t] run %s, seed %0d, clock period %0.6f ns", $time, test_name, seed, period_ns);

    wait_reset_done();
    check_identity();
    case (test_name)
      "workload": run_workload();
      "random_mix": run_random_mix();
      "short_hits": run_short_hits();
      "latency": run_latency();
      "full_buffer": run_full_buffer();
      "core_reset": run_core_reset();
      "lite_reset": run_lite_reset();
      "reset_lengths": run_reset_lengths();
      "tables": run_tables();
      "errors": run_errors();
      "pause": run_pause();
      "release": run_release();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("[%0t] run %s finished after %0d cycles: %0d verdicts, %0d walks, %0d errors", $time, test_name, cycle,
             verdicts_seen, walked_verdicts, errors);
    if (errors == 0 && model.mismatches == 0)
      $display("BENCH PASS");
    else begin
      $error("run %s failed with %0d errors", test_name, errors + model.mismatches);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
