// Eight-engine verifier slice: the frozen slice with every rule group served

module rsv_slice8 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clock_enable,

  // packet stream
  input  logic         s_pkt_tvalid,
  output logic         s_pkt_tready,
  input  logic [511:0] s_pkt_tdata,
  input  logic [63:0]  s_pkt_tkeep,
  input  logic         s_pkt_tlast,
  input  logic [9:0]   s_pkt_tuser,

  // hits
  input  logic         s_hit_valid,
  output logic         s_hit_ready,
  input  logic [63:0]  s_hit_data,

  // verdicts
  output logic         m_vrd_valid,
  input  logic         m_vrd_ready,
  output logic [31:0]  m_vrd_data,

  // register interface
  input  logic         s_axil_aresetn,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  rsv_slice #(
    .NUM_ENGINES(8)
  ) u_slice (
    .clk              (clk),
    .rst_n            (rst_n),
    .lite_clock_enable(lite_clock_enable),
    .s_pkt_tvalid     (s_pkt_tvalid),
    .s_pkt_tready     (s_pkt_tready),
    .s_pkt_tdata      (s_pkt_tdata),
    .s_pkt_tkeep      (s_pkt_tkeep),
    .s_pkt_tlast      (s_pkt_tlast),
    .s_pkt_tuser      (s_pkt_tuser),
    .s_hit_valid      (s_hit_valid),
    .s_hit_ready      (s_hit_ready),
    .s_hit_data       (s_hit_data),
    .m_vrd_valid      (m_vrd_valid),
    .m_vrd_ready      (m_vrd_ready),
    .m_vrd_data       (m_vrd_data),
    .s_axil_aresetn   (s_axil_aresetn),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
