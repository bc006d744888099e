// Register-interface clock divider

module rsv_clock_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic lite_clock_enable,
  output logic clk_lite
);

  logic enable_q;

  // Register the divider phase
  // No reset, so that the divided clock keeps running while either domain is in reset.
  always_ff @(posedge clk) begin
    enable_q <= lite_clock_enable;
  end

  // Gate the core clock
  rsv_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable_q),
    .test_enable(scan_en),
    .gated_clk  (clk_lite)
  );

endmodule
