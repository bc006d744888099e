// Core reset tree

module rsv_reset_tree #(
  parameter int LEAVES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              rst_n_pin,
  output logic [LEAVES-1:0] rst_n_leaf
);

  logic              pin_q;
  logic              trunk_q;
  logic [LEAVES-1:0] leaf_q;

  // Register the pin, then two stages of fan-out
  always_ff @(posedge clk) begin
    pin_q <= rst_n;
    trunk_q <= pin_q;
    leaf_q <= {LEAVES{trunk_q}};
  end

  assign rst_n_pin = pin_q;
  assign rst_n_leaf = leaf_q;

endmodule
