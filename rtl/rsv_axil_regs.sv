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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam logic [31:0] ID_VALUE = 32'h5253_5601;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // word addresses
  localparam logic [13:0] WORD_ID = 14'h00;
  localparam logic [13:0] WORD_CONFIG = 14'h01;
  localparam logic [13:0] WORD_STATUS = 14'h02;
  localparam logic [13:0] WORD_PAUSE_LO = 14'h04;
  localparam logic [13:0] WORD_PAUSE_HI = 14'h05;
  localparam logic [13:0] WORD_ACTIVE_LO = 14'h06;
  localparam logic [13:0] WORD_ACTIVE_HI = 14'h07;
  localparam logic [13:0] WORD_COUNT_FIRST = 14'h08;
  localparam logic [13:0] WORD_COUNT_LAST = 14'h0D;
  localparam logic [13:0] WORD_STAGE_FIRST = 14'h10;
  localparam logic [13:0] WORD_STAGE_LAST = 14'h13;
  localparam logic [13:0] WORD_TABLE_CMD = 14'h14;

  localparam int COUNTERS = 6;
  localparam int PAUSE_WORDS = 2;
  localparam int STAGE_WORDS = 4;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge_bytes[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
    end
  endfunction

  function automatic logic word_mapped(input logic [13:0] word);
    word_mapped = (word <= WORD_STATUS) ||
                  (word >= WORD_PAUSE_LO && word <= WORD_COUNT_LAST) ||
                  (word >= WORD_STAGE_FIRST && word <= WORD_TABLE_CMD);
  endfunction

  // Core clock side

  logic                 core_in_reset;
  logic [COUNTERS-1:0]  event_q;
  logic [31:0]          event_count [COUNTERS];
  logic [5:0]           descriptors_held_q;
  logic [11:0]          free_lines_q;
  logic [63:0]          active_q;

  // Flag the core reset
  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n_core;
  end

  // Capture the status levels and events
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      event_q <= '0;
      descriptors_held_q <= '0;
      free_lines_q <= '0;
      active_q <= '0;
    end else begin
      event_q <= {event_truncated, event_error, event_match, event_verdict, event_hit, event_packet};
      descriptors_held_q <= descriptors_held;
      free_lines_q <= free_lines;
      active_q <= active_groups;
    end
  end

  // Count the events
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n_core) begin
        event_count[index] <= '0;
      end else if (event_q[index]) begin
        event_count[index] <= event_count[index] + 32'd1;
      end
    end
  end

  // Register interface side

  logic        reset_pin_n;
  logic        lite_reset_n;
  logic        port_enable;

  // Register and pipeline the AXI4-Lite reset
  // The handshake outputs also clear from the pin register, one cycle ahead of the rest.
  always_ff @(posedge clk_lite) begin
    reset_pin_n <= s_axil_aresetn;
    lite_reset_n <= reset_pin_n;
  end

  assign port_enable = reset_pin_n && lite_reset_n;

  logic        aw_handshake;
  logic        w_handshake;
  logic        b_handshake;
  logic        ar_handshake;
  logic        r_handshake;

  assign aw_handshake = s_axil_awvalid && s_axil_awready;
  assign w_handshake = s_axil_wvalid && s_axil_wready;
  assign b_handshake = s_axil_bvalid && s_axil_bready;
  assign ar_handshake = s_axil_arvalid && s_axil_arready;
  assign r_handshake = s_axil_rvalid && s_axil_rready;

  // Write channel

  logic        aw_held;
  logic        w_held;
  logic        write_busy;
  logic [13:0] write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_clock;
  logic        write_is_table;
  logic        write_perform;
  logic        table_answer;
  logic        table_read_done;

  // Hold the write address
  always_ff @(posedge clk_lite) begin
    if (aw_handshake) begin
      write_word <= s_axil_awaddr[15:2];
    end
  end

  // Hold the write data behind a gate
  rsv_clock_gate u_write_gate (
    .clk        (clk_lite),
    .enable     (w_handshake),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
  end

  // Perform a write once address and data are held
  // A table command also waits for the answer to the previous one to fall, which only matters after an AXI4-Lite
  // reset has withdrawn a command.
  assign write_is_table = (write_word == WORD_TABLE_CMD);
  assign write_perform = aw_held && w_held && !write_busy && !(write_is_table && table_done_valid);
  assign table_answer = table_cmd_valid && table_done_valid;
  assign table_read_done = table_answer && !table_done_error && !table_cmd_write;

  always_ff @(posedge clk_lite) begin
    if (!lite_reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_busy <= 1'b0;
      table_cmd_valid <= 1'b0;
    end else begin
      if (aw_handshake) begin
        aw_held <= 1'b1;
      end
      if (w_handshake) begin
        w_held <= 1'b1;
      end
      if (write_perform) begin
        write_busy <= 1'b1;
        table_cmd_valid <= write_is_table;
      end
      if (table_answer) begin
        table_cmd_valid <= 1'b0;
      end
      if (b_handshake) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        write_busy <= 1'b0;
      end
    end
  end

  // Drive the table command from the held write data
  assign table_cmd_row = write_data[7:0];
  assign table_cmd_engine = write_data[10:8];
  assign table_cmd_table = write_data[13:12];
  assign table_cmd_write = write_data[16];

  // Answer the write
  always_ff @(posedge clk_lite) begin
    if (!port_enable) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else if (write_perform && !write_is_table) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= word_mapped(write_word) ? RESP_OKAY : RESP_DECERR;
    end else if (table_answer) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= table_done_error ? RESP_SLVERR : RESP_OKAY;
    end else if (b_handshake) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // Accept one write at a time
  always_ff @(posedge clk_lite) begin
    if (!port_enable) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      s_axil_awready <= !(aw_held || aw_handshake) || b_handshake;
      s_axil_wready <= !(w_held || w_handshake) || b_handshake;
    end
  end

  // Read-write registers

  logic [31:0] pause_word [PAUSE_WORDS];
  logic [31:0] stage_word [STAGE_WORDS];

  // Clear the pause words only while both resets are in effect, as at power-up
  // A reset of either domain alone keeps them, so that a group paused for a table rewrite stays paused.
  logic pause_clear;

  assign pause_clear = !lite_reset_n && core_in_reset;

  // Gate the pause words
  for (genvar word = 0; word < PAUSE_WORDS; word++) begin : g_pause
    logic pause_clock;
    logic pause_load;

    assign pause_load = pause_clear || (write_perform && write_word == WORD_PAUSE_LO + 14'(word));

    rsv_clock_gate u_gate (
      .clk        (clk_lite),
      .enable     (pause_load),
      .test_enable(scan_en),
      .gated_clk  (pause_clock)
    );

    logic [31:0] pause_q;

    always_ff @(posedge pause_clock) begin
      if (pause_clear) begin
        pause_q <= '0;
      end else begin
        pause_q <= merge_bytes(pause_q, write_data, write_strobe);
      end
    end

    assign pause_word[word] = pause_q;
  end

  assign pause_groups = {pause_word[1], pause_word[0]};
  assign table_cmd_data = {stage_word[3], stage_word[2], stage_word[1], stage_word[0]};

  // Gate the staging words
  // A table read loads all four words, since the row comes back with its unused bits zero.
  for (genvar word = 0; word < STAGE_WORDS; word++) begin : g_stage
    logic stage_clock;
    logic stage_load;

    assign stage_load = !lite_reset_n || table_read_done ||
                        (write_perform && write_word == WORD_STAGE_FIRST + 14'(word));

    rsv_clock_gate u_gate (
      .clk        (clk_lite),
      .enable     (stage_load),
      .test_enable(scan_en),
      .gated_clk  (stage_clock)
    );

    logic [31:0] stage_q;

    always_ff @(posedge stage_clock) begin
      if (!lite_reset_n) begin
        stage_q <= '0;
      end else if (table_read_done) begin
        stage_q <= table_done_data[32*word +: 32];
      end else begin
        stage_q <= merge_bytes(stage_q, write_data, write_strobe);
      end
    end

    assign stage_word[word] = stage_q;
  end

  // Read channel

  logic        ar_held;
  logic [13:0] read_word;
  logic        read_perform;
  logic [31:0] read_value;
  logic [1:0]  read_response;
  logic        read_clock;

  // Hold the read address
  always_ff @(posedge clk_lite) begin
    if (!lite_reset_n) begin
      ar_held <= 1'b0;
    end else if (ar_handshake) begin
      ar_held <= 1'b1;
    end else if (r_handshake) begin
      ar_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (ar_handshake) begin
      read_word <= s_axil_araddr[15:2];
    end
  end

  // Let a write performed in this cycle go first
  assign read_perform = ar_held && !s_axil_rvalid && !write_perform;

  // Select the read value
  // Counters and status are core registers sampled here directly. Every clk_lite edge is also a clk edge and the
  // path is timed in one core period, so the value read is the one held after the preceding core edge.
  always_comb begin
    read_value = '0;
    read_response = RESP_OKAY;
    if (word_mapped(read_word)) begin
      case (read_word)
        WORD_ID:        read_value = ID_VALUE;
        WORD_CONFIG:    read_value = 32'(NUM_ENGINES);
        WORD_STATUS:    read_value = {6'd0, table_busy, core_in_reset, 4'd0, free_lines_q, 2'd0, descriptors_held_q};
        WORD_PAUSE_LO:  read_value = pause_word[0];
        WORD_PAUSE_HI:  read_value = pause_word[1];
        WORD_ACTIVE_LO: read_value = active_q[31:0];
        WORD_ACTIVE_HI: read_value = active_q[63:32];
        default:        ;
      endcase
      if (read_word >= WORD_COUNT_FIRST && read_word <= WORD_COUNT_LAST) begin
        read_value = event_count[read_word[2:0]];
      end
      if (read_word >= WORD_STAGE_FIRST && read_word <= WORD_STAGE_LAST) begin
        read_value = stage_word[read_word[1:0]];
      end
    end else begin
      read_response = RESP_DECERR;
    end
  end

  // Register the read data behind a gate
  rsv_clock_gate u_read_gate (
    .clk        (clk_lite),
    .enable     (read_perform || !lite_reset_n),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!lite_reset_n) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_response;
    end
  end

  // Answer the read
  always_ff @(posedge clk_lite) begin
    if (!port_enable) begin
      s_axil_rvalid <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      if (read_perform) begin
        s_axil_rvalid <= 1'b1;
      end else if (r_handshake) begin
        s_axil_rvalid <= 1'b0;
      end
      s_axil_arready <= !(ar_held || ar_handshake) || r_handshake;
    end
  end

endmodule
