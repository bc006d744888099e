#!/usr/bin/env bash
# Top-level bench runs
set -euo pipefail
cd "$(dirname "$0")/.."

# Runs are given by name; BENCH_FOUR_STATE=1 uses the four-state simulator instead of Verilator
work=${BENCH_DIR:-build/t/bench}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload random_mix short_hits latency full_buffer core_reset lite_reset reset_lengths tables errors pause release)
fi
mkdir -p "$work"
export TMPDIR=/tmp

echo "bench: preparing memory and clock-gate models in $work"
scripts/sim_models.sh "$work"
python3 - "$work" <<'LIST'
import json, sys
design = json.load(open("design.json"))
models = [sys.argv[1] + "/" + name for name in ("fakeram_256x128.v", "fakeram7_256x32.v", "icg_model.v")]
open(sys.argv[1] + "/files.f", "w").write("\n".join(models + design["files"] + design["bench"]["files"]) + "\n")
LIST

# Build the Verilator bench once
if [ "${BENCH_FOUR_STATE:-0}" != 1 ]; then
  echo "bench: building"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module rsv_slice_tb -Mdir "$work/obj" -f "$work/files.f" > "$work/build.log" 2>&1 || {
    tail -30 "$work/build.log"
    echo "bench: build failed" >&2
    exit 1
  }
fi

# Run each test and keep its log
failed=0
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  arguments=(+test="$run" +period_ns=1.066666)
  if [ -n "${BENCH_SEED:-}" ]; then
    arguments+=(+seed="$BENCH_SEED")
  fi
  status=0
  if [ "${BENCH_FOUR_STATE:-0}" = 1 ]; then
    tools/four_state_sim.sh "$work/files.f" rsv_slice_tb "${arguments[@]}" > "$work/$run.log" 2>&1 || status=$?
  else
    timeout 300 "$work/obj/Vrsv_slice_tb" "${arguments[@]}" > "$work/$run.log" 2>&1 || status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^$' "$work/$run.log" | tail -1)
  figures=$(grep '^FIGURE' "$work/$run.log" | tr '\n' ' ' || true)
  printf 'bench: %-14s %6.1f s  %s %s\n' "$run" "$seconds" "$last" "$figures"
  if [ "$last" != "BENCH PASS" ] || [ "$status" -ne 0 ] || grep -q 'BENCH FAIL\|%Error\|ERROR' "$work/$run.log"; then
    failed=$((failed + 1))
  fi
done
echo "bench: $failed of ${#runs[@]} runs failed"
[ "$failed" -eq 0 ]
