#!/usr/bin/env bash
# Simulation models of the kit's RAMs and clock gate
set -euo pipefail
work=$1
mkdir -p "$work"

# Correct the RAM models, which OR a write into the old word
for model in fakeram_256x128 fakeram7_256x32; do
  sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' "$FLOW_HOME/platforms/asap7/verilog/$model.v" > "$work/$model.v"
  if ! grep -q '<= wd_in;' "$work/$model.v"; then
    echo "models: could not correct the write of $model" >&2
    exit 1
  fi
done

# Behavioural clock gate, since the kit has Verilog only for its RVT cells
cat > "$work/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
echo "models: written to $work"
