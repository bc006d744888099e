// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 8192;
  localparam int CHECKED_BITS = 200;
  localparam int MAX_CYCLES = MAX_LENGTH + CHECKED_BITS;

  logic clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit parity [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int longest;

  // Shift at 200 MHz with every clock gate open through scan_en
  always #2.5 clk = ~clk;

`ifdef RSV_SLICE8
  rsv_slice8 dut (
`else
  rsv_slice dut (
`endif
    .clk(clk),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Read the traced chains: index, flops, inversion parity
  task automatic read_chains();
    string path;
    int handle;
    int index;
    int flops;
    int odd;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains= file given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d %d", index, flops, odd) != 3 || index != chain) begin
        $fatal(1, "scan_shift: line %0d of %s is not chain %0d", chain + 1, path, chain);
      end
      if (flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "scan_shift: chain %0d has %0d flops", chain, flops);
      end
      length[chain] = flops;
      parity[chain] = odd[0];
    end
    $fclose(handle);
  endtask

  initial begin
    int seed;
    read_chains();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1, 0);
      end
    end
    $display("scan_shift: shifting %0d cycles through %0d chains of up to %0d flops", longest + CHECKED_BITS,
             CHAINS, longest);

    // Drive each bit between edges and compare what each edge brought to the outputs
    // After edge k a chain of L flops shows the bit driven before edge k - L + 1, inverted once per inversion.
    for (int edges = 0; edges < longest + CHECKED_BITS; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain] && edges < length[chain] + CHECKED_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][edges - length[chain]] ^ parity[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d after edge %0d gave %b, expected %b", chain, edges,
                       scan_out[chain], pattern[chain][edges - length[chain]] ^ parity[chain]);
            end
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %s inversion, %0d bits checked, %0d mismatches", chain,
               length[chain], parity[chain] ? "odd" : "even", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != CHECKED_BITS) begin
        $error("scan_shift: chain %0d failed", chain);
      end
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
