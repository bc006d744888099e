// At-speed capture bench

`timescale 1ns/1ps

module capture_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 8192;
  localparam int PROBE_LIMIT = 1024;
  localparam realtime SHIFT_PERIOD = 5.0;
  localparam realtime CAPTURE_PERIOD = 1.066666;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic lite_clock_enable = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire [PROBE_LIMIT-1:0] probe_clocks;
  wire gate_enable;
  int probe_count;
  int edges [PROBE_LIMIT];

  int length [CHAINS];
  int longest;
  int enable_chain;
  int enable_position;
  bit open_bit;
  bit bad_pattern;

  // Hold every functional input quiet, out of reset
`ifdef RSV_SLICE8
  rsv_slice8 dut (
`else
  rsv_slice dut (
`endif
    .clk              (clk),
    .rst_n            (1'b1),
    .lite_clock_enable(lite_clock_enable),
    .s_pkt_tvalid     (1'b0),
    .s_pkt_tready     (),
    .s_pkt_tdata      ('0),
    .s_pkt_tkeep      ('0),
    .s_pkt_tlast      (1'b0),
    .s_pkt_tuser      ('0),
    .s_hit_valid      (1'b0),
    .s_hit_ready      (),
    .s_hit_data       ('0),
    .m_vrd_valid      (),
    .m_vrd_ready      (1'b0),
    .m_vrd_data       (),
    .s_axil_aresetn   (1'b1),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (),
    .s_axil_awaddr    ('0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (),
    .s_axil_wdata     ('0),
    .s_axil_wstrb     ('0),
    .s_axil_bvalid    (),
    .s_axil_bready    (1'b0),
    .s_axil_bresp     (),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (),
    .s_axil_araddr    ('0),
    .s_axil_rvalid    (),
    .s_axil_rready    (1'b0),
    .s_axil_rdata     (),
    .s_axil_rresp     (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  capture_probes #(.LIMIT(PROBE_LIMIT)) probes (
    .clocks     (probe_clocks),
    .gate_enable(gate_enable),
    .count      (probe_count)
  );

  // Count rising edges at the probed clock pins
  for (genvar probe = 0; probe < PROBE_LIMIT; probe++) begin : g_count
    always @(posedge probe_clocks[probe]) begin
      edges[probe]++;
    end
  end

  // Read the chain lengths and the enable flop's place
  task automatic read_setup();
    string path;
    int handle;
    int index;
    int flops;
    int odd;
    int bit_value;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "capture: no +chains= file given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "capture: cannot read %s", path);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d %d", index, flops, odd) != 3 || index != chain) begin
        $fatal(1, "capture: line %0d of %s is not chain %0d", chain + 1, path, chain);
      end
      if (flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "capture: chain %0d has %0d flops", chain, flops);
      end
      length[chain] = flops;
      longest = (flops > longest) ? flops : longest;
    end
    $fclose(handle);

    if (!$value$plusargs("enable=%s", path)) begin
      $fatal(1, "capture: no +enable= file given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "capture: cannot read %s", path);
    end
    if ($fscanf(handle, "%d %d %d", enable_chain, enable_position, bit_value) != 3
        || enable_chain < 0 || enable_chain >= CHAINS || enable_position < 0
        || enable_position >= length[enable_chain]) begin
      $fatal(1, "capture: %s does not place the enable flop on a chain", path);
    end
    open_bit = bit_value[0];
    $fclose(handle);
  endtask

  // Clear the edge counts
  task automatic clear_edges();
    for (int probe = 0; probe < PROBE_LIMIT; probe++) begin
      edges[probe] = 0;
    end
  endtask

  // Find the fewest and most edges over the probes
  task automatic edge_range(output int fewest, output int most);
    fewest = edges[0];
    most = edges[0];
    for (int probe = 1; probe < probe_count; probe++) begin
      fewest = (edges[probe] < fewest) ? edges[probe] : fewest;
      most = (edges[probe] > most) ? edges[probe] : most;
    end
  endtask

  // Load every chain at the shift rate, the enable flop with the given value
  // The bit driven before shift edge k reaches flop p of its chain at edge k + p.
  task automatic load_chains(bit enable_value);
    int fewest;
    int most;
    scan_en = 1'b1;
    clear_edges();
    for (int edge_index = 0; edge_index < longest; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
      end
      if (edge_index == longest - 1 - enable_position) begin
        scan_in[enable_chain] = enable_value ? open_bit : !open_bit;
      end
      #(SHIFT_PERIOD / 2) clk = 1'b1;
      #(SHIFT_PERIOD / 2) clk = 1'b0;
    end

    // Check the load at the divider's gate and the shift pulses at the probes
    edge_range(fewest, most);
    $display("capture: loaded %0d shift pulses, the register flops saw %0d to %0d, the gate enable reads %b",
             longest, fewest, most, gate_enable);
    if (fewest != longest || most != longest) begin
      $error("capture: the register flops did not see every shift pulse");
    end
    if (gate_enable !== enable_value) begin
      $error("capture: the divider's gate enable reads %b after the load, %b was loaded", gate_enable, enable_value);
    end
  endtask

  // Give two capture pulses, lite_clock_enable alternating from its first value
  task automatic capture(bit first_enable);
    int fewest;
    int most;
    int first_pulse;
    #(SHIFT_PERIOD / 2);
    scan_en = 1'b0;
    lite_clock_enable = first_enable;
    clear_edges();
    #(SHIFT_PERIOD / 2) clk = 1'b1;
    #(CAPTURE_PERIOD / 2) clk = 1'b0;
    lite_clock_enable = !first_enable;
    first_pulse = edges[0];
    #(CAPTURE_PERIOD / 2) clk = 1'b1;
    #(CAPTURE_PERIOD / 2) clk = 1'b0;
    #(SHIFT_PERIOD);

    // Report the edges that every register flop saw
    edge_range(fewest, most);
    if (fewest != most) begin
      $display("capture: count differs between register flops: %0d to %0d edges", fewest, most);
      $error("capture: the register flops disagree");
    end else begin
      $display("capture: count %0d clk_lite edges in two capture pulses (%0d on the first, %0d on the second),\
 lite_clock_enable starting at %b", most, first_pulse, most - first_pulse, first_enable);
    end
  endtask

  initial begin
    string pattern;
    read_setup();
    if (probe_count < 1 || probe_count > PROBE_LIMIT) begin
      $fatal(1, "capture: %0d probes, the bench takes 1 to %0d", probe_count, PROBE_LIMIT);
    end
    if (!$value$plusargs("pattern=%s", pattern)) begin
      pattern = "good";
    end
    if (pattern != "good" && pattern != "bad") begin
      $fatal(1, "capture: unknown pattern %s", pattern);
    end
    bad_pattern = (pattern == "bad");
    void'($urandom(1));
    $display("capture: %s pattern, %0d chains of up to %0d flops, enable flop %0d of chain %0d, %0d register flops",
             pattern, CHAINS, longest, enable_position, enable_chain, probe_count);

    // Capture once from each value of lite_clock_enable
    // A good pattern loads the enable flop with the inverse of the first value, a bad one with the value itself.
    for (int first_enable = 1; first_enable >= 0; first_enable--) begin
      load_chains(bad_pattern ? first_enable[0] : !first_enable[0]);
      capture(first_enable[0]);
    end
    $display("capture: done");
    $finish;
  end

endmodule
