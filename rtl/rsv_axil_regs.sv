// AXI4-Lite register interface

module rsv_axil_regs #(
  parameter int NUM_ENGINES = 8
) (
  input  logic         clk,
  input  logic         rst_n_core,
  input  logic         clk_lite,
  input  logic         s_axil_aresetn,
  input  logic         scan_en,

  // AXI4-Lite slave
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

  // core-side events and levels
  input  logic         event_packet,
  input  logic         event_truncated,
  input  logic         event_hit,
  input  logic         event_verdict,
  input  logic         event_match,
  input  logic         event_error,
  input  logic [5:0]   descriptors_held,
  input  logic [11:0]  free_lines,
  input  logic [63:0]  active_groups,
  output logic [63:0]  pause_groups,

  // table command to the sequencer
  output logic         table_cmd_valid,
  output logic [7:0]   table_cmd_row,
  output logic [2:0]   table_cmd_engine,
  output logic [1:0]   table_cmd_table,
  output logic         table_cmd_write,
  output logic [127:0] table_cmd_data,
  input  logic         table_done_valid,
  input  logic         table_done_error,
  input  logic [127:0] table_done_data,
  input  logic         table_busy
);

endmodule
