#!/usr/bin/env bash
# Top-level bench runs in Verilator
set -euo pipefail
cd "$(dirname "$0")/.."

work=${BENCH_DIR:-build/t/bench}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload random_mix short_hits latency full_buffer core_reset lite_reset reset_lengths tables errors pause release)
fi
mkdir -p "$work"
export TMPDIR=/tmp

# Correct the kit's RAM models, which OR a write into the old word
echo "bench: preparing memory and clock-gate models in $work"
for model in fakeram_256x128 fakeram7_256x32; do
  sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' "$FLOW_HOME/platforms/asap7/verilog/$model.v" > "$work/$model.v"
  if ! grep -q '<= wd_in;' "$work/$model.v"; then
    echo "bench: could not correct the write of $model" >&2
    exit 1
  fi
done

# Behavioural clock gate: the kit has Verilog only for its RVT cells
cat > "$work/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# Build the bench once
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
echo "bench: building"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module rsv_slice_tb -Mdir "$work/obj" \
  "$work/fakeram_256x128.v" "$work/fakeram7_256x32.v" "$work/icg_model.v" $sources > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "bench: build failed" >&2
  exit 1
}

# Run each test and keep its log
failed=0
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  "$work/obj/Vrsv_slice_tb" +test="$run" ${BENCH_SEED:+"+seed=$BENCH_SEED"} +period_ns=1.066666 > "$work/$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^$' "$work/$run.log" | tail -1)
  figures=$(grep '^FIGURE' "$work/$run.log" | tr '\n' ' ' || true)
  printf 'bench: %-14s %6.1f s  %s %s\n' "$run" "$seconds" "$last" "$figures"
  if [ "$last" != "BENCH PASS" ]; then
    failed=$((failed + 1))
  fi
done
echo "bench: $failed of ${#runs[@]} runs failed"
[ "$failed" -eq 0 ]
