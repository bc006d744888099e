// Line crossbar

module rsv_line_crossbar
  import rsv_pkg::*;
#(
  parameter int NUM_ENGINES = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  // line requests of the engines
  input  logic [7:0]       line_req_valid,
  input  logic [8*11-1:0]  line_req_line,
  input  logic [8*3-1:0]   line_req_tag,
  output logic [7:0]       line_req_grant,

  // line responses, three cycles after the grant
  output logic [7:0]       line_rsp_valid,
  output logic [8*3-1:0]   line_rsp_tag,
  output logic [8*128-1:0] line_rsp_data,

  // beat write from the intake, which takes its bank group
  input  logic             write_valid,
  input  logic             write_group,

  // bank reads
  output logic [7:0]       read_valid,
  output logic [8*8-1:0]   read_row,
  input  logic [8*128-1:0] read_data
);

  localparam int N = NUM_ENGINES;
  localparam int STAGES = LINE_LATENCY;

  logic [N-1:0] request [8];
  logic [N-1:0] grant [8];
  logic [N-1:0] after_q [8];

  // owner and tag of each bank read, one stage per cycle of the line latency, so the last stage lines up
  // with the bank's read-data register
  logic [N-1:0] owner_q [STAGES][8];
  logic [2:0]   tag_q [STAGES][8];

  // Sort the requests by bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int e = 0; e < N; e++) begin
        request[b][e] = line_req_valid[e] && line_req_line[e*11 +: 3] == 3'(b);
      end
    end
  end

  // Grant each free bank round robin: engines after the last winner come first
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [N-1:0] later;
      logic [N-1:0] chosen;

      later = request[b] & after_q[b];
      chosen = '0;
      for (int e = N - 1; e >= 0; e--) begin
        if (later != '0 ? later[e] : request[b][e]) begin
          chosen = N'(1) << e;
        end
      end
      grant[b] = (write_valid && write_group == b[2]) ? '0 : chosen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        after_q[b] <= '1;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (grant[b] != '0) begin
          after_q[b] <= ~((grant[b] << 1) - N'(1));
        end
      end
    end
  end

  // Answer each engine and address the banks
  always_comb begin
    line_req_grant = '0;
    for (int b = 0; b < 8; b++) begin
      line_req_grant[N-1:0] = line_req_grant[N-1:0] | grant[b];
      read_valid[b] = |grant[b];
      read_row[b*8 +: 8] = '0;
      for (int e = 0; e < N; e++) begin
        if (grant[b][e]) begin
          read_row[b*8 +: 8] = read_row[b*8 +: 8] | line_req_line[e*11 + 3 +: 8];
        end
      end
    end
  end

  // Carry the owner and tag along the bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        for (int b = 0; b < 8; b++) begin
          owner_q[s][b] <= '0;
        end
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        owner_q[0][b] <= grant[b];
        for (int s = 1; s < STAGES; s++) begin
          owner_q[s][b] <= owner_q[s - 1][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      tag_q[0][b] <= '0;
      for (int e = 0; e < N; e++) begin
        if (grant[b][e]) begin
          tag_q[0][b] <= line_req_tag[e*3 +: 3];
        end
      end
      for (int s = 1; s < STAGES; s++) begin
        tag_q[s][b] <= tag_q[s - 1][b];
      end
    end
  end

  // Drive one AND-OR bus per engine
  always_comb begin
    line_rsp_valid = '0;
    line_rsp_tag = '0;
    line_rsp_data = '0;
    for (int e = 0; e < N; e++) begin
      for (int b = 0; b < 8; b++) begin
        line_rsp_valid[e] = line_rsp_valid[e] | owner_q[STAGES-1][b][e];
        line_rsp_tag[e*3 +: 3] = line_rsp_tag[e*3 +: 3] | ({3{owner_q[STAGES-1][b][e]}} & tag_q[STAGES-1][b]);
        line_rsp_data[e*128 +: 128] = line_rsp_data[e*128 +: 128]
                                      | ({128{owner_q[STAGES-1][b][e]}} & read_data[b*128 +: 128]);
      end
    end
  end

endmodule
