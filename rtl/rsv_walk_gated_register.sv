// Clock-gated load register

module rsv_walk_gated_register #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // split into chunks of at most 64 flops, one gate each
  localparam int CHUNKS = (WIDTH + 63) / 64;

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
    localparam int LOW = 64 * chunk;
    localparam int SIZE = (WIDTH - LOW < 64) ? WIDTH - LOW : 64;

    logic            gated_clk;
    logic [SIZE-1:0] value;

    rsv_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= data_in[LOW +: SIZE];
    end

    assign data_out[LOW +: SIZE] = value;
  end

endmodule
