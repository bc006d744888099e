// Verifier slice four-state check

`timescale 1ns / 1ps

module rsv_slice_xprop_tb;

  localparam int RUN_CYCLES = 6000;
  localparam int WATCHDOG_CYCLES = 20000;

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

  int cycle;
  int unknowns;
  int verdicts;
  bit checking;
  bit lite_phase;
  bit lite_edge;
  int engines;
  event sampled;

  // Clock
  initial begin
    real period_ns;
    clk = 0;
    period_ns = 1.066666;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // Divider phase, as the chip's clock controller drives it
  always @(negedge clk)
    lite_clock_enable = !lite_clock_enable;

  // Check every control output once both resets have ended
  always @(posedge clk) begin
    cycle++;
    lite_edge = lite_phase;
    lite_phase = lite_clock_enable;
    if (checking) begin
      check_known("s_pkt_tready", s_pkt_tready);
      check_known("s_hit_ready", s_hit_ready);
      check_known("m_vrd_valid", m_vrd_valid);
      if (m_vrd_valid === 1'b1) begin
        check_known("m_vrd_data[18:16]", ^m_vrd_data[18:16]);
        verdicts++;
      end
      check_known("s_axil_awready", s_axil_awready);
      check_known("s_axil_wready", s_axil_wready);
      check_known("s_axil_arready", s_axil_arready);
      check_known("s_axil_bvalid", s_axil_bvalid);
      check_known("s_axil_rvalid", s_axil_rvalid);
      if (s_axil_bvalid === 1'b1)
        check_known("s_axil_bresp", ^s_axil_bresp);
      if (s_axil_rvalid === 1'b1)
        check_known("s_axil_rresp", ^s_axil_rresp);
      check_known("scan_out", ^scan_out);
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $display("xprop: watchdog at cycle %0d, %0d unknown control values", cycle, unknowns);
      $error("the check did not finish");
      $display("XPROP FAIL");
      $finish;
    end
    -> sampled;
  end

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      if (unknowns < 1000000)
        unknowns++;
      if (unknowns <= 20)
        $display("[cycle %0d] UNKNOWN %s", cycle, name);
    end
  endfunction

  // Register access on clk_lite edges, driven on the falling edge after one
  task automatic lite_cycle();
    @(sampled);
    while (!lite_edge)
      @(sampled);
    @(negedge clk);
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] data);
    lite_cycle();
    s_axil_awvalid = 1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    for (int wait_count = 0; wait_count < 100 && (s_axil_awvalid || s_axil_wvalid); wait_count++) begin
      @(sampled);
      while (!lite_edge)
        @(sampled);
      if (s_axil_awready === 1'b1)
        s_axil_awvalid = 0;
      if (s_axil_wready === 1'b1)
        s_axil_wvalid = 0;
    end
    for (int wait_count = 0; wait_count < 100; wait_count++) begin
      @(sampled);
      if (lite_edge && s_axil_bvalid === 1'b1)
        break;
    end
    @(negedge clk);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
  endtask

  task automatic register_read(input bit [15:0] address, output logic [31:0] data);
    lite_cycle();
    s_axil_arvalid = 1;
    s_axil_araddr = address;
    for (int wait_count = 0; wait_count < 100; wait_count++) begin
      @(sampled);
      while (!lite_edge)
        @(sampled);
      if (s_axil_arready === 1'b1)
        break;
    end
    @(negedge clk);
    s_axil_arvalid = 0;
    data = 'x;
    for (int wait_count = 0; wait_count < 100; wait_count++) begin
      @(sampled);
      if (lite_edge && s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        break;
      end
    end
  endtask

  task automatic table_write(int engine, int table_code, int row, bit [31:0] word);
    register_write(16'h0040, word);
    register_write(16'h0050, {15'd0, 1'b1, 2'd0, 2'(table_code), 1'b0, 3'(engine), 8'(row)});
  endtask

  // One packet of zero bytes and the hits that test every outcome kind
  task automatic send_packet(bit [9:0] handle, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      s_pkt_tvalid = 1;
      s_pkt_tdata = '0;
      s_pkt_tkeep = '1;
      s_pkt_tlast = (beat == beats - 1);
      s_pkt_tuser = handle;
      @(sampled);
      while (s_pkt_tready !== 1'b1)
        @(sampled);
    end
    @(negedge clk);
    s_pkt_tvalid = 0;
  endtask

  task automatic send_hit(bit [9:0] handle, int anchor, int group, bit last, int tag);
    @(negedge clk);
    s_hit_valid = 1;
    s_hit_data = {17'd0, 16'(tag), last, 6'(group), 14'(anchor), handle};
    @(sampled);
    while (s_hit_ready !== 1'b1)
      @(sampled);
    @(negedge clk);
    s_hit_valid = 0;
  endtask

  initial begin
    logic [31:0] word;

    cycle = 0;
    unknowns = 0;
    verdicts = 0;
    checking = 0;
    lite_phase = 0;
    lite_edge = 0;
    rst_n = 0;
    s_axil_aresetn = 0;
    lite_clock_enable = 0;
    scan_en = 0;
    scan_in = '0;
    s_pkt_tvalid = 0;
    s_pkt_tdata = '0;
    s_pkt_tkeep = '0;
    s_pkt_tlast = 0;
    s_pkt_tuser = '0;
    s_hit_valid = 0;
    s_hit_data = '0;
    m_vrd_ready = 1;
    s_axil_awvalid = 0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1;
    s_axil_arvalid = 0;
    s_axil_araddr = '0;
    s_axil_rready = 1;

    // Hold both resets at their minimum lengths, then check from the first cycle after
    $display("xprop: resets asserted");
    repeat (16) @(negedge clk);
    rst_n = 1;
    s_axil_aresetn = 1;
    checking = 1;
    $display("xprop: resets released at cycle %0d, checking control outputs", cycle);

    // Register side
    register_read(16'h0004, word);
    engines = (word[3:0] >= 6 && word[3:0] <= 8) ? word[3:0] : 6;
    $display("xprop: CONFIG %h, %0d engines", word, engines);
    register_read(16'h0008, word);
    register_read(16'h0060, word);

    // One-byte walks: byte 0 is class 0, and state 0 accepts on class 0
    for (int engine = 0; engine < engines; engine++) begin
      table_write(engine, 1, 0, 32'h0);
      register_write(16'h0040, 32'h0000_0085);
      register_write(16'h0044, 32'h0);
      register_write(16'h0048, 32'h0);
      register_write(16'h004C, 32'h0);
      register_write(16'h0050, {15'd0, 1'b1, 2'd0, 2'd0, 1'b0, 3'(engine), 8'd0});
      for (int column = 0; column < 8; column++)
        table_write(engine, 2, column, 32'h0);
    end
    $display("xprop: tables loaded at cycle %0d", cycle);

    // Traffic: walks, a zero-byte walk, errors 1, 2 and 3
    for (int packet = 0; packet < 8; packet++) begin
      fork
        send_packet(10'(packet), 1 + packet % 3);
        begin
          repeat (2) @(sampled);
          send_hit(10'(packet), 40, 8 * (packet % engines), 0, 4 * packet);
          send_hit(10'(packet), 0, 8 * (packet % engines) + 1, 0, 4 * packet + 1);
          send_hit(10'(packet + 500), 5, 3, 0, 4 * packet + 2);
          send_hit(10'(packet), (packet % 2 == 0) ? 3000 : 20, (packet % 2 == 0) ? 2 : 8 * engines, 1,
                   4 * packet + 3);
        end
      join
    end

    // Verdict back-pressure, then a register reset and a core reset in traffic
    m_vrd_ready = 0;
    fork
      send_packet(10'd40, 2);
      send_hit(10'd40, 20, 0, 1, 100);
    join
    repeat (50) @(sampled);
    m_vrd_ready = 1;
    @(negedge clk);
    s_axil_aresetn = 0;
    repeat (16) @(negedge clk);
    s_axil_aresetn = 1;
    register_read(16'h0000, word);
    @(negedge clk);
    rst_n = 0;
    repeat (16) @(negedge clk);
    rst_n = 1;
    register_read(16'h0028, word);

    while (cycle < RUN_CYCLES)
      @(sampled);
    $display("xprop: %0d cycles, %0d verdicts seen, %0d unknown control values", cycle, verdicts, unknowns);
    if (verdicts == 0)
      $error("no verdict seen, so the verdict path went unchecked");
    if (unknowns != 0) begin
      $error("control outputs were unknown after reset");
      $display("XPROP FAIL");
    end
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
