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

  localparam int DATA_WORDS = 4;

  logic         waiting;
  logic         cancelled;
  logic [2:0]   engine_q;
  logic         take;
  logic         command_bad;
  logic         response;
  logic [127:0] response_data;
  logic         data_load;
  logic [DATA_WORDS-1:0] data_clock;

  // Accept a new command
  // The command stays up until its answer is seen, so a raised table_done_valid blocks a second take.
  assign take = table_cmd_valid && !table_done_valid && !waiting;
  assign command_bad = ({1'b0, table_cmd_engine} >= 4'(NUM_ENGINES)) || (table_cmd_table == 2'd3);

  // Select the answering engine
  assign response = waiting && table_rsp_valid[engine_q];

  // The engines return unused bits of a class-map or start-state row as zero, so the row goes to STAGE as it is.
  assign response_data = table_rsp_data[engine_q*128 +: 128];

  // Sequence the access
  // During rst_n every raised command is answered at once with an error, and an answer already raised keeps its
  // result, so an access in flight at the reset or issued during it ends with SLVERR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      cancelled <= 1'b0;
      table_req_valid <= '0;
      table_done_valid <= table_cmd_valid;
      if (!table_done_valid) begin
        table_done_error <= 1'b1;
      end
    end else begin
      table_req_valid <= '0;

      if (take) begin
        if (command_bad) begin
          table_done_valid <= 1'b1;
          table_done_error <= 1'b1;
        end else begin
          table_req_valid <= 8'd1 << table_cmd_engine;
          waiting <= 1'b1;
          cancelled <= 1'b0;
        end
      end

      // Drop the answer once the command falls
      if (table_done_valid && !table_cmd_valid) begin
        table_done_valid <= 1'b0;
      end

      // Finish the access
      // A command that fell while the engine worked was withdrawn by an AXI4-Lite reset, so its answer is dropped.
      if (waiting) begin
        if (!table_cmd_valid) begin
          cancelled <= 1'b1;
        end
        if (response) begin
          waiting <= 1'b0;
          if (table_cmd_valid && !cancelled) begin
            table_done_valid <= 1'b1;
            table_done_error <= 1'b0;
          end
        end
      end
    end
  end

  // Hold the command fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_q <= '0;
      table_req_table <= '0;
      table_req_row <= '0;
      table_req_write <= 1'b0;
    end else if (take) begin
      engine_q <= table_cmd_engine;
      table_req_table <= table_cmd_table;
      table_req_row <= table_cmd_row;
      table_req_write <= table_cmd_write;
    end
  end

  // Gate the data register
  // The same register carries the write row to the engine and the read row back to the register interface.
  assign data_load = take || (response && !table_req_write);

  for (genvar word = 0; word < DATA_WORDS; word++) begin : g_data
    logic [31:0] data_q;

    rsv_clock_gate u_gate (
      .clk        (clk),
      .enable     (data_load),
      .test_enable(scan_en),
      .gated_clk  (data_clock[word])
    );

    always_ff @(posedge data_clock[word]) begin
      data_q <= take ? table_cmd_data[word*32 +: 32] : response_data[word*32 +: 32];
    end

    assign table_req_data[word*32 +: 32] = data_q;
  end

  assign table_done_data = table_req_data;
  assign table_busy = waiting || table_done_valid;

endmodule
