// Verifier slice top

module rsv_slice
  import rsv_pkg::*;
#(
  parameter int NUM_ENGINES = 6
) (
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

  // Error verdict credits between the dispatch and the collector
  localparam int ERROR_CREDITS = 4;

  logic        clk_lite;
  logic        rst_n_pin;
  logic [14:0] rst_n_leaf;

  // intake to replay buffer and crossbar
  logic         write_valid;
  logic         write_group;
  logic [7:0]   write_row;
  logic [511:0] write_data;

  // descriptor table
  logic [DESCRIPTORS-1:0]    descriptor_matchable;
  logic [DESCRIPTORS*10-1:0] descriptor_handle;
  logic [DESCRIPTORS*9-1:0]  descriptor_base;
  logic [DESCRIPTORS*12-1:0] descriptor_bytes;
  logic [DESCRIPTORS-1:0]    descriptor_complete;
  logic                      open_valid;
  logic [4:0]                open_descriptor;
  logic [11:0]               open_bytes;
  logic                      update_valid;
  logic [4:0]                update_descriptor;
  logic [11:0]               update_bytes;
  logic                      update_complete;
  logic                      hit_counted;
  logic [4:0]                hit_descriptor;
  logic                      hit_last;
  logic                      verdict_counted;
  logic [4:0]                verdict_descriptor;

  // dispatch to engines and collector
  logic [7:0]  engine_hit_valid;
  logic [4:0]  engine_hit_descriptor;
  logic [10:0] engine_hit_base_line;
  logic [11:0] engine_hit_anchor;
  logic [5:0]  engine_hit_group;
  logic [15:0] engine_hit_tag;
  logic [7:0]  engine_hit_credit;
  logic [63:0] engine_active;
  logic        error_valid;
  logic [31:0] error_data;
  logic [4:0]  error_descriptor;
  logic        error_counted;
  logic        error_credit;

  // engines to collector
  logic [7:0]      engine_verdict_valid;
  logic [8*32-1:0] engine_verdict_data;
  logic [8*5-1:0]  engine_verdict_descriptor;
  logic [7:0]      engine_verdict_credit;

  // line fetch
  logic [7:0]       line_req_valid;
  logic [8*11-1:0]  line_req_line;
  logic [8*3-1:0]   line_req_tag;
  logic [7:0]       line_req_grant;
  logic [7:0]       line_rsp_valid;
  logic [8*3-1:0]   line_rsp_tag;
  logic [8*128-1:0] line_rsp_data;
  logic [7:0]       read_valid;
  logic [8*8-1:0]   read_row;
  logic [8*128-1:0] read_data;

  // table access
  logic         table_cmd_valid;
  logic [7:0]   table_cmd_row;
  logic [2:0]   table_cmd_engine;
  logic [1:0]   table_cmd_table;
  logic         table_cmd_write;
  logic [127:0] table_cmd_data;
  logic         table_done_valid;
  logic         table_done_error;
  logic [127:0] table_done_data;
  logic         table_busy;
  logic [7:0]       table_req_valid;
  logic [1:0]       table_req_table;
  logic [7:0]       table_req_row;
  logic             table_req_write;
  logic [127:0]     table_req_data;
  logic [7:0]       table_rsp_valid;
  logic [8*128-1:0] table_rsp_data;

  // status and events
  logic        event_packet;
  logic        event_truncated;
  logic        event_hit;
  logic        event_verdict;
  logic        event_match;
  logic        event_error;
  logic [5:0]  descriptors_held;
  logic [11:0] free_lines;
  logic [63:0] pause_groups;
  logic [63:0] active_groups;

  // Tie the scan outputs low
  // The chains are stitched in layout, so scan_in stays unread here.
  assign scan_out = '0;

  // Register the core reset and fan it out
  rsv_reset_tree #(
    .LEAVES(15)
  ) u_reset_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_pin (rst_n_pin),
    .rst_n_leaf(rst_n_leaf)
  );

  // Divide the register-interface clock
  rsv_clock_divider u_clock_divider (
    .clk              (clk),
    .scan_en          (scan_en),
    .lite_clock_enable(lite_clock_enable),
    .clk_lite         (clk_lite)
  );

  // Packet path
  rsv_intake u_intake (
    .clk                 (clk),
    .rst_n               (rst_n_leaf[0]),
    .rst_n_pin           (rst_n_pin),
    .scan_en             (scan_en),
    .s_pkt_tvalid        (s_pkt_tvalid),
    .s_pkt_tready        (s_pkt_tready),
    .s_pkt_tdata         (s_pkt_tdata),
    .s_pkt_tkeep         (s_pkt_tkeep),
    .s_pkt_tlast         (s_pkt_tlast),
    .s_pkt_tuser         (s_pkt_tuser),
    .write_valid         (write_valid),
    .write_group         (write_group),
    .write_row           (write_row),
    .write_data          (write_data),
    .descriptor_matchable(descriptor_matchable),
    .descriptor_handle   (descriptor_handle),
    .descriptor_base     (descriptor_base),
    .descriptor_bytes    (descriptor_bytes),
    .descriptor_complete (descriptor_complete),
    .open_valid          (open_valid),
    .open_descriptor     (open_descriptor),
    .open_bytes          (open_bytes),
    .update_valid        (update_valid),
    .update_descriptor   (update_descriptor),
    .update_bytes        (update_bytes),
    .update_complete     (update_complete),
    .hit_counted         (hit_counted),
    .hit_descriptor      (hit_descriptor),
    .hit_last            (hit_last),
    .verdict_counted     (verdict_counted),
    .verdict_descriptor  (verdict_descriptor),
    .event_packet        (event_packet),
    .event_truncated     (event_truncated),
    .descriptors_held    (descriptors_held),
    .free_lines          (free_lines)
  );

  rsv_replay_buffer u_replay (
    .clk        (clk),
    .rst_n      (rst_n_leaf[1]),
    .scan_en    (scan_en),
    .write_valid(write_valid),
    .write_group(write_group),
    .write_row  (write_row),
    .write_data (write_data),
    .read_valid (read_valid),
    .read_row   (read_row),
    .read_data  (read_data)
  );

  rsv_line_crossbar #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n_leaf[2]),
    .line_req_valid(line_req_valid),
    .line_req_line (line_req_line),
    .line_req_tag  (line_req_tag),
    .line_req_grant(line_req_grant),
    .line_rsp_valid(line_rsp_valid),
    .line_rsp_tag  (line_rsp_tag),
    .line_rsp_data (line_rsp_data),
    .write_valid   (write_valid),
    .write_group   (write_group),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_data     (read_data)
  );

  // Hit path
  rsv_dispatch #(
    .NUM_ENGINES  (NUM_ENGINES),
    .ERROR_CREDITS(ERROR_CREDITS)
  ) u_dispatch (
    .clk                  (clk),
    .rst_n                (rst_n_leaf[3]),
    .rst_n_pin            (rst_n_pin),
    .scan_en              (scan_en),
    .s_hit_valid          (s_hit_valid),
    .s_hit_ready          (s_hit_ready),
    .s_hit_data           (s_hit_data),
    .descriptor_matchable (descriptor_matchable),
    .descriptor_handle    (descriptor_handle),
    .descriptor_base      (descriptor_base),
    .descriptor_bytes     (descriptor_bytes),
    .descriptor_complete  (descriptor_complete),
    .open_valid           (open_valid),
    .open_descriptor      (open_descriptor),
    .open_bytes           (open_bytes),
    .update_valid         (update_valid),
    .update_descriptor    (update_descriptor),
    .update_bytes         (update_bytes),
    .update_complete      (update_complete),
    .hit_counted          (hit_counted),
    .hit_descriptor       (hit_descriptor),
    .hit_last             (hit_last),
    .engine_hit_valid     (engine_hit_valid),
    .engine_hit_descriptor(engine_hit_descriptor),
    .engine_hit_base_line (engine_hit_base_line),
    .engine_hit_anchor    (engine_hit_anchor),
    .engine_hit_group     (engine_hit_group),
    .engine_hit_tag       (engine_hit_tag),
    .engine_hit_credit    (engine_hit_credit),
    .engine_active        (engine_active),
    .error_valid          (error_valid),
    .error_data           (error_data),
    .error_descriptor     (error_descriptor),
    .error_counted        (error_counted),
    .error_credit         (error_credit),
    .pause_groups         (pause_groups),
    .active_groups        (active_groups),
    .event_hit            (event_hit)
  );

  // Walk engines
  rsv_walk_engine #(
    .PRESENT     (0 < NUM_ENGINES),
    .ENGINE_INDEX(0)
  ) u_engine_0 (
    .clk               (clk),
    .rst_n             (rst_n_leaf[5]),
    .scan_en           (scan_en),
    .hit_valid         (engine_hit_valid[0]),
    .hit_descriptor    (engine_hit_descriptor),
    .hit_base_line     (engine_hit_base_line),
    .hit_anchor        (engine_hit_anchor),
    .hit_group         (engine_hit_group),
    .hit_tag           (engine_hit_tag),
    .hit_credit        (engine_hit_credit[0]),
    .line_req_valid    (line_req_valid[0]),
    .line_req_line     (line_req_line[0*11 +: 11]),
    .line_req_tag      (line_req_tag[0*3 +: 3]),
    .line_req_grant    (line_req_grant[0]),
    .line_rsp_valid    (line_rsp_valid[0]),
    .line_rsp_tag      (line_rsp_tag[0*3 +: 3]),
    .line_rsp_data     (line_rsp_data[0*128 +: 128]),
    .verdict_valid     (engine_verdict_valid[0]),
    .verdict_data      (engine_verdict_data[0*32 +: 32]),
    .verdict_descriptor(engine_verdict_descriptor[0*5 +: 5]),
    .verdict_credit    (engine_verdict_credit[0]),
    .table_req_valid   (table_req_valid[0]),
    .table_req_table   (table_req_table),
    .table_req_row     (table_req_row),
    .table_req_write   (table_req_write),
    .table_req_data    (table_req_data),
    .table_rsp_valid   (table_rsp_valid[0]),
    .table_rsp_data    (table_rsp_data[0*128 +: 128]),
    .active_columns    (engine_active[0*8 +: 8])
  );

  rsv_walk_engine #(
    .PRESENT     (1 < NUM_ENGINES),
    .ENGINE_INDEX(1)
  ) u_engine_1 (
    .clk               (clk),
    .rst_n             (rst_n_leaf[6]),
    .scan_en           (scan_en),
    .hit_valid         (engine_hit_valid[1]),
    .hit_descriptor    (engine_hit_descriptor),
    .hit_base_line     (engine_hit_base_line),
    .hit_anchor        (engine_hit_anchor),
    .hit_group         (engine_hit_group),
    .hit_tag           (engine_hit_tag),
    .hit_credit        (engine_hit_credit[1]),
    .line_req_valid    (line_req_valid[1]),
    .line_req_line     (line_req_line[1*11 +: 11]),
    .line_req_tag      (line_req_tag[1*3 +: 3]),
    .line_req_grant    (line_req_grant[1]),
    .line_rsp_valid    (line_rsp_valid[1]),
    .line_rsp_tag      (line_rsp_tag[1*3 +: 3]),
    .line_rsp_data     (line_rsp_data[1*128 +: 128]),
    .verdict_valid     (engine_verdict_valid[1]),
    .verdict_data      (engine_verdict_data[1*32 +: 32]),
    .verdict_descriptor(engine_verdict_descriptor[1*5 +: 5]),
    .verdict_credit    (engine_verdict_credit[1]),
    .table_req_valid   (table_req_valid[1]),
    .table_req_table   (table_req_table),
    .table_req_row     (table_req_row),
    .table_req_write   (table_req_write),
    .table_req_data    (table_req_data),
    .table_rsp_valid   (table_rsp_valid[1]),
    .table_rsp_data    (table_rsp_data[1*128 +: 128]),
    .active_columns    (engine_active[1*8 +: 8])
  );

  rsv_walk_engine #(
    .PRESENT     (2 < NUM_ENGINES),
    .ENGINE_INDEX(2)
  ) u_engine_2 (
    .clk               (clk),
    .rst_n             (rst_n_leaf[7]),
    .scan_en           (scan_en),
    .hit_valid         (engine_hit_valid[2]),
    .hit_descriptor    (engine_hit_descriptor),
    .hit_base_line     (engine_hit_base_line),
    .hit_anchor        (engine_hit_anchor),
    .hit_group         (engine_hit_group),
    .hit_tag           (engine_hit_tag),
    .hit_credit        (engine_hit_credit[2]),
    .line_req_valid    (line_req_valid[2]),
    .line_req_line     (line_req_line[2*11 +: 11]),
    .line_req_tag      (line_req_tag[2*3 +: 3]),
    .line_req_grant    (line_req_grant[2]),
    .line_rsp_valid    (line_rsp_valid[2]),
    .line_rsp_tag      (line_rsp_tag[2*3 +: 3]),
    .line_rsp_data     (line_rsp_data[2*128 +: 128]),
    .verdict_valid     (engine_verdict_valid[2]),
    .verdict_data      (engine_verdict_data[2*32 +: 32]),
    .verdict_descriptor(engine_verdict_descriptor[2*5 +: 5]),
    .verdict_credit    (engine_verdict_credit[2]),
    .table_req_valid   (table_req_valid[2]),
    .table_req_table   (table_req_table),
    .table_req_row     (table_req_row),
    .table_req_write   (table_req_write),
    .table_req_data    (table_req_data),
    .table_rsp_valid   (table_rsp_valid[2]),
    .table_rsp_data    (table_rsp_data[2*128 +: 128]),
    .active_columns    (engine_active[2*8 +: 8])
  );

  rsv_walk_engine #(
    .PRESENT     (3 < NUM_ENGINES),
    .ENGINE_INDEX(3)
  ) u_engine_3 (
    .clk               (clk),
    .rst_n             (rst_n_leaf[8]),
    .scan_en           (scan_en),
    .hit_valid         (engine_hit_valid[3]),
    .hit_descriptor    (engine_hit_descriptor),
    .hit_base_line     (engine_hit_base_line),
    .hit_anchor        (engine_hit_anchor),
    .hit_group         (engine_hit_group),
    .hit_tag           (engine_hit_tag),
    .hit_credit        (engine_hit_credit[3]),
    .line_req_valid    (line_req_valid[3]),
    .line_req_line     (line_req_line[3*11 +: 11]),
    .line_req_tag      (line_req_tag[3*3 +: 3]),
    .line_req_grant    (line_req_grant[3]),
    .line_rsp_valid    (line_rsp_valid[3]),
    .line_rsp_tag      (line_rsp_tag[3*3 +: 3]),
    .line_rsp_data     (line_rsp_data[3*128 +: 128]),
    .verdict_valid     (engine_verdict_valid[3]),
    .verdict_data      (engine_verdict_data[3*32 +: 32]),
    .verdict_descriptor(engine_verdict_descriptor[3*5 +: 5]),
    .verdict_credit    (engine_verdict_credit[3]),
    .table_req_valid   (table_req_valid[3]),
    .table_req_table   (table_req_table),
    .table_req_row     (table_req_row),
    .table_req_write   (table_req_write),
    .table_req_data    (table_req_data),
    .table_rsp_valid   (table_rsp_valid[3]),
    .table_rsp_data    (table_rsp_data[3*128 +: 128]),
    .active_columns    (engine_active[3*8 +: 8])
  );

  rsv_walk_engine #(
    .PRESENT     (4 < NUM_ENGINES),
    .ENGINE_INDEX(4)
  ) u_engine_4 (
    .clk               (clk),
    .rst_n             (rst_n_leaf[9]),
    .scan_en           (scan_en),
    .hit_valid         (engine_hit_valid[4]),
    .hit_descriptor    (engine_hit_descriptor),
    .hit_base_line     (engine_hit_base_line),
    .hit_anchor        (engine_hit_anchor),
    .hit_group         (engine_hit_group),
    .hit_tag           (engine_hit_tag),
    .hit_credit        (engine_hit_credit[4]),
    .line_req_valid    (line_req_valid[4]),
    .line_req_line     (line_req_line[4*11 +: 11]),
    .line_req_tag      (line_req_tag[4*3 +: 3]),
    .line_req_grant    (line_req_grant[4]),
    .line_rsp_valid    (line_rsp_valid[4]),
    .line_rsp_tag      (line_rsp_tag[4*3 +: 3]),
    .line_rsp_data     (line_rsp_data[4*128 +: 128]),
    .verdict_valid     (engine_verdict_valid[4]),
    .verdict_data      (engine_verdict_data[4*32 +: 32]),
    .verdict_descriptor(engine_verdict_descriptor[4*5 +: 5]),
    .verdict_credit    (engine_verdict_credit[4]),
    .table_req_valid   (table_req_valid[4]),
    .table_req_table   (table_req_table),
    .table_req_row     (table_req_row),
    .table_req_write   (table_req_write),
    .table_req_data    (table_req_data),
    .table_rsp_valid   (table_rsp_valid[4]),
    .table_rsp_data    (table_rsp_data[4*128 +: 128]),
    .active_columns    (engine_active[4*8 +: 8])
  );

  rsv_walk_engine #(
    .PRESENT     (5 < NUM_ENGINES),
    .ENGINE_INDEX(5)
  ) u_engine_5 (
    .clk               (clk),
    .rst_n             (rst_n_leaf[10]),
    .scan_en           (scan_en),
    .hit_valid         (engine_hit_valid[5]),
    .hit_descriptor    (engine_hit_descriptor),
    .hit_base_line     (engine_hit_base_line),
    .hit_anchor        (engine_hit_anchor),
    .hit_group         (engine_hit_group),
    .hit_tag           (engine_hit_tag),
    .hit_credit        (engine_hit_credit[5]),
    .line_req_valid    (line_req_valid[5]),
    .line_req_line     (line_req_line[5*11 +: 11]),
    .line_req_tag      (line_req_tag[5*3 +: 3]),
    .line_req_grant    (line_req_grant[5]),
    .line_rsp_valid    (line_rsp_valid[5]),
    .line_rsp_tag      (line_rsp_tag[5*3 +: 3]),
    .line_rsp_data     (line_rsp_data[5*128 +: 128]),
    .verdict_valid     (engine_verdict_valid[5]),
    .verdict_data      (engine_verdict_data[5*32 +: 32]),
    .verdict_descriptor(engine_verdict_descriptor[5*5 +: 5]),
    .verdict_credit    (engine_verdict_credit[5]),
    .table_req_valid   (table_req_valid[5]),
    .table_req_table   (table_req_table),
    .table_req_row     (table_req_row),
    .table_req_write   (table_req_write),
    .table_req_data    (table_req_data),
    .table_rsp_valid   (table_rsp_valid[5]),
    .table_rsp_data    (table_rsp_data[5*128 +: 128]),
    .active_columns    (engine_active[5*8 +: 8])
  );

  rsv_walk_engine #(
    .PRESENT     (6 < NUM_ENGINES),
    .ENGINE_INDEX(6)
  ) u_engine_6 (
    .clk               (clk),
    .rst_n             (rst_n_leaf[11]),
    .scan_en           (scan_en),
    .hit_valid         (engine_hit_valid[6]),
    .hit_descriptor    (engine_hit_descriptor),
    .hit_base_line     (engine_hit_base_line),
    .hit_anchor        (engine_hit_anchor),
    .hit_group         (engine_hit_group),
    .hit_tag           (engine_hit_tag),
    .hit_credit        (engine_hit_credit[6]),
    .line_req_valid    (line_req_valid[6]),
    .line_req_line     (line_req_line[6*11 +: 11]),
    .line_req_tag      (line_req_tag[6*3 +: 3]),
    .line_req_grant    (line_req_grant[6]),
    .line_rsp_valid    (line_rsp_valid[6]),
    .line_rsp_tag      (line_rsp_tag[6*3 +: 3]),
    .line_rsp_data     (line_rsp_data[6*128 +: 128]),
    .verdict_valid     (engine_verdict_valid[6]),
    .verdict_data      (engine_verdict_data[6*32 +: 32]),
    .verdict_descriptor(engine_verdict_descriptor[6*5 +: 5]),
    .verdict_credit    (engine_verdict_credit[6]),
    .table_req_valid   (table_req_valid[6]),
    .table_req_table   (table_req_table),
    .table_req_row     (table_req_row),
    .table_req_write   (table_req_write),
    .table_req_data    (table_req_data),
    .table_rsp_valid   (table_rsp_valid[6]),
    .table_rsp_data    (table_rsp_data[6*128 +: 128]),
    .active_columns    (engine_active[6*8 +: 8])
  );

  rsv_walk_engine #(
    .PRESENT     (7 < NUM_ENGINES),
    .ENGINE_INDEX(7)
  ) u_engine_7 (
    .clk               (clk),
    .rst_n             (rst_n_leaf[12]),
    .scan_en           (scan_en),
    .hit_valid         (engine_hit_valid[7]),
    .hit_descriptor    (engine_hit_descriptor),
    .hit_base_line     (engine_hit_base_line),
    .hit_anchor        (engine_hit_anchor),
    .hit_group         (engine_hit_group),
    .hit_tag           (engine_hit_tag),
    .hit_credit        (engine_hit_credit[7]),
    .line_req_valid    (line_req_valid[7]),
    .line_req_line     (line_req_line[7*11 +: 11]),
    .line_req_tag      (line_req_tag[7*3 +: 3]),
    .line_req_grant    (line_req_grant[7]),
    .line_rsp_valid    (line_rsp_valid[7]),
    .line_rsp_tag      (line_rsp_tag[7*3 +: 3]),
    .line_rsp_data     (line_rsp_data[7*128 +: 128]),
    .verdict_valid     (engine_verdict_valid[7]),
    .verdict_data      (engine_verdict_data[7*32 +: 32]),
    .verdict_descriptor(engine_verdict_descriptor[7*5 +: 5]),
    .verdict_credit    (engine_verdict_credit[7]),
    .table_req_valid   (table_req_valid[7]),
    .table_req_table   (table_req_table),
    .table_req_row     (table_req_row),
    .table_req_write   (table_req_write),
    .table_req_data    (table_req_data),
    .table_rsp_valid   (table_rsp_valid[7]),
    .table_rsp_data    (table_rsp_data[7*128 +: 128]),
    .active_columns    (engine_active[7*8 +: 8])
  );

  // Verdict path
  rsv_verdict_collector #(
    .NUM_ENGINES  (NUM_ENGINES),
    .ERROR_CREDITS(ERROR_CREDITS)
  ) u_collector (
    .clk                      (clk),
    .rst_n                    (rst_n_leaf[4]),
    .rst_n_pin                (rst_n_pin),
    .scan_en                  (scan_en),
    .engine_verdict_valid     (engine_verdict_valid),
    .engine_verdict_data      (engine_verdict_data),
    .engine_verdict_descriptor(engine_verdict_descriptor),
    .engine_verdict_credit    (engine_verdict_credit),
    .error_valid              (error_valid),
    .error_data               (error_data),
    .error_descriptor         (error_descriptor),
    .error_counted            (error_counted),
    .error_credit             (error_credit),
    .m_vrd_valid              (m_vrd_valid),
    .m_vrd_ready              (m_vrd_ready),
    .m_vrd_data               (m_vrd_data),
    .verdict_counted          (verdict_counted),
    .verdict_descriptor       (verdict_descriptor),
    .event_verdict            (event_verdict),
    .event_match              (event_match),
    .event_error              (event_error)
  );

  // Register interface and table access
  rsv_axil_regs #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_axil_regs (
    .clk             (clk),
    .rst_n_core      (rst_n_leaf[13]),
    .clk_lite        (clk_lite),
    .s_axil_aresetn  (s_axil_aresetn),
    .scan_en         (scan_en),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .event_packet    (event_packet),
    .event_truncated (event_truncated),
    .event_hit       (event_hit),
    .event_verdict   (event_verdict),
    .event_match     (event_match),
    .event_error     (event_error),
    .descriptors_held(descriptors_held),
    .free_lines      (free_lines),
    .active_groups   (active_groups),
    .pause_groups    (pause_groups),
    .table_cmd_valid (table_cmd_valid),
    .table_cmd_row   (table_cmd_row),
    .table_cmd_engine(table_cmd_engine),
    .table_cmd_table (table_cmd_table),
    .table_cmd_write (table_cmd_write),
    .table_cmd_data  (table_cmd_data),
    .table_done_valid(table_done_valid),
    .table_done_error(table_done_error),
    .table_done_data (table_done_data),
    .table_busy      (table_busy)
  );

  rsv_table_access #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_table_access (
    .clk             (clk),
    .rst_n           (rst_n_leaf[14]),
    .scan_en         (scan_en),
    .table_cmd_valid (table_cmd_valid),
    .table_cmd_row   (table_cmd_row),
    .table_cmd_engine(table_cmd_engine),
    .table_cmd_table (table_cmd_table),
    .table_cmd_write (table_cmd_write),
    .table_cmd_data  (table_cmd_data),
    .table_done_valid(table_done_valid),
    .table_done_error(table_done_error),
    .table_done_data (table_done_data),
    .table_busy      (table_busy),
    .table_req_valid (table_req_valid),
    .table_req_table (table_req_table),
    .table_req_row   (table_req_row),
    .table_req_write (table_req_write),
    .table_req_data  (table_req_data),
    .table_rsp_valid (table_rsp_valid),
    .table_rsp_data  (table_rsp_data)
  );

endmodule
