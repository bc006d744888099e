// Verdict collector

module rsv_verdict_collector
  import rsv_pkg::*;
#(
  parameter int NUM_ENGINES = 6,
  parameter int ERROR_CREDITS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_n_pin,
  input  logic            scan_en,

  // engine verdicts
  input  logic [7:0]      engine_verdict_valid,
  input  logic [8*32-1:0] engine_verdict_data,
  input  logic [8*5-1:0]  engine_verdict_descriptor,
  output logic [7:0]      engine_verdict_credit,

  // error verdicts of the dispatch
  input  logic            error_valid,
  input  logic [31:0]     error_data,
  input  logic [4:0]      error_descriptor,
  input  logic            error_counted,
  output logic            error_credit,

  // verdict port
  output logic            m_vrd_valid,
  input  logic            m_vrd_ready,
  output logic [31:0]     m_vrd_data,

  // verdicts passed on, counted against their packet
  output logic            verdict_counted,
  output logic [4:0]      verdict_descriptor,

  // counter events
  output logic            event_verdict,
  output logic            event_match,
  output logic            event_error
);

  // Sources 0 to NUM_ENGINES - 1 are the engines, the last one is the dispatch.
  localparam int SOURCES = NUM_ENGINES + 1;
  localparam int ENTRY_BITS = 38;
  localparam int INDEX_BITS = $clog2(SOURCES);

  logic [SOURCES-1:0]    source_valid;
  logic [ENTRY_BITS-1:0] source_entry [SOURCES];
  logic [SOURCES-1:0]    nonempty;
  logic [ENTRY_BITS-1:0] head [SOURCES];
  logic [SOURCES-1:0]    pop;
  logic [SOURCES-1:0]    selected;
  logic [INDEX_BITS-1:0] selected_index;
  logic [ENTRY_BITS-1:0] chosen;
  logic [INDEX_BITS-1:0] last_q;
  logic                  take;

  // output queue of two, the port register first
  logic [1:0]            out_count_q;
  logic                  out_valid_q;
  logic [31:0]           out_data_q;
  logic [31:0]           spare_data_q;
  logic                  handshake;
  logic                  load_port;
  logic                  load_spare;
  logic [1:0]            out_count_next;

  logic [SOURCES-1:0]    credit_q;
  logic                  counted_q;
  logic [4:0]            descriptor_q;
  logic                  ready_q;
  logic                  sent_q;
  logic                  sent_match_q;
  logic                  sent_error_q;

  // Gather the sources
  always_comb begin
    for (int s = 0; s < NUM_ENGINES; s++) begin
      source_valid[s] = engine_verdict_valid[s];
      source_entry[s] = {1'b1, engine_verdict_descriptor[s*5 +: 5], engine_verdict_data[s*32 +: 32]};
    end
    source_valid[NUM_ENGINES] = error_valid;
    source_entry[NUM_ENGINES] = {error_counted, error_descriptor, error_data};
  end

  // Queue each source's verdicts up to its credits
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    localparam int DEPTH = s == NUM_ENGINES ? ERROR_CREDITS : ENGINE_VERDICT_CREDITS;
    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [POINTER_BITS-1:0] write_q;
    logic [POINTER_BITS-1:0] read_q;
    logic [POINTER_BITS:0]   count_q;
    logic [ENTRY_BITS-1:0]   stored [DEPTH];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_q <= '0;
        read_q <= '0;
        count_q <= '0;
      end else begin
        if (source_valid[s]) begin
          write_q <= write_q + 1'b1;
        end
        if (pop[s]) begin
          read_q <= read_q + 1'b1;
        end
        count_q <= count_q + (POINTER_BITS + 1)'(source_valid[s]) - (POINTER_BITS + 1)'(pop[s]);
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic                  gated_clk;
      logic [ENTRY_BITS-1:0] entry_q;

      rsv_clock_gate u_gate (
        .clk        (clk),
        .enable     (source_valid[s] && write_q == POINTER_BITS'(i)),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        entry_q <= source_entry[s];
      end

      assign stored[i] = entry_q;
    end

    assign nonempty[s] = count_q != '0;
    assign head[s] = stored[read_q];
  end

  // Pick the next source round robin, after the last one served
  always_comb begin
    logic found;

    selected = '0;
    selected_index = '0;
    found = 1'b0;
    for (int k = 1; k <= SOURCES; k++) begin
      logic [INDEX_BITS-1:0] s;

      s = INDEX_BITS'((int'(last_q) + k) % SOURCES);
      if (nonempty[s] && !found) begin
        selected[s] = 1'b1;
        selected_index = s;
        found = 1'b1;
      end
    end
  end

  assign chosen = head[selected_index];

  // Take a verdict whenever the output queue has room before this cycle's handshake
  // The queue holds two, so m_vrd_ready reaches only the output registers and never the credits.
  assign take = |nonempty && out_count_q != 2'd2;
  assign pop = take ? selected : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (take) begin
      last_q <= selected_index;
    end
  end

  // Move the output queue
  assign handshake = out_valid_q && m_vrd_ready;
  assign load_port = out_count_q == 2'd0 ? take : handshake;
  assign load_spare = take && out_count_q == 2'd1 && !handshake;
  assign out_count_next = out_count_q + 2'(take) - 2'(handshake);

  // The pin register clears the queue too, so m_vrd_valid falls a cycle after rst_n does.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_n_pin) begin
      out_count_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      out_count_q <= out_count_next;
      out_valid_q <= out_count_next != 2'd0;
    end
  end

  logic port_clk;
  logic spare_clk;

  rsv_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (load_port),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  rsv_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (load_spare),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge port_clk) begin
    out_data_q <= out_count_q == 2'd2 ? spare_data_q : chosen[31:0];
  end

  always_ff @(posedge spare_clk) begin
    spare_data_q <= chosen[31:0];
  end

  assign m_vrd_valid = out_valid_q;
  assign m_vrd_data = out_data_q;

  // Return credits and count the verdict against its packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      counted_q <= 1'b0;
    end else begin
      credit_q <= pop;
      counted_q <= take && chosen[37];
    end
  end

  always_ff @(posedge clk) begin
    descriptor_q <= chosen[36:32];
  end

  assign engine_verdict_credit = 8'(credit_q[NUM_ENGINES-1:0]);
  assign error_credit = credit_q[NUM_ENGINES];
  assign verdict_counted = counted_q;
  assign verdict_descriptor = descriptor_q;

  // Record each handshake on the port for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= out_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= m_vrd_ready;
    sent_match_q <= out_data_q[16];
    sent_error_q <= out_data_q[18:17] == END_ERROR;
  end

  assign event_verdict = sent_q & ready_q;
  assign event_match = event_verdict & sent_match_q;
  assign event_error = event_verdict & sent_error_q;

endmodule
