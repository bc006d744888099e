// Engine testbench cell models

// A write replaces the row. The kit's own model ORs the data into it.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown({we_in, addr_in})) begin
        $error("fakeram_256x128: unknown address or write enable");
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown({we_in, addr_in})) begin
        $error("fakeram7_256x32: unknown address or write enable");
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA || SE;
    end
  end

  assign GCLK = CLK && enabled;

endmodule
