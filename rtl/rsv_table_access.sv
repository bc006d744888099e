// Table access sequencer

module rsv_table_access #(
  parameter int NUM_ENGINES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // command from the register interface
  input  logic               table_cmd_valid,
  input  logic [7:0]         table_cmd_row,
  input  logic [2:0]         table_cmd_engine,
  input  logic [1:0]         table_cmd_table,
  input  logic               table_cmd_write,
  input  logic [127:0]       table_cmd_data,
  output logic               table_done_valid,
  output logic               table_done_error,
  output logic [127:0]       table_done_data,
  output logic               table_busy,

  // engine table ports
  output logic [7:0]         table_req_valid,
  output logic [1:0]         table_req_table,
  output logic [7:0]         table_req_row,
  output logic               table_req_write,
  output logic [127:0]       table_req_data,
  input  logic [7:0]         table_rsp_valid,
  input  logic [8*128-1:0]   table_rsp_data
);

endmodule
