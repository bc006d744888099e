#!/usr/bin/env bash
# Walk engine unit testbench runs
set -euo pipefail
cd "$(dirname "$0")/.."

work=${ENGINE_BENCH_DIR:-build/t/engine_bench}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(random reset throughput latency)
fi
mkdir -p "$work"
export TMPDIR=/tmp

# List the engine's sources with the bench's own cell models
python3 - "$work" <<'LIST'
import json, sys
design = json.load(open("design.json"))
files = ["tb/rsv_walk_engine_models.sv"] + [name for name in design["files"] if name != "rtl/rsv_slice.sv"]
open(sys.argv[1] + "/files.f", "w").write("\n".join(files + ["tb/rsv_walk_engine_tb.sv"]) + "\n")
LIST

# Build the bench once
echo "engine_bench: building in $work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module rsv_walk_engine_tb -Mdir "$work/obj" -f "$work/files.f" > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "engine_bench: FAIL, the build stopped"
  exit 1
}

# Run each test and fail on the exit status, a missing pass line or any error line
error_lines='BENCH FAIL|(^|[^[:alnum:]_])(ERROR|FATAL|%Error|%Fatal)([^[:alnum:]_]|$)|: error: '
failed=0
for test in "${tests[@]}"; do
  status=0
  timeout 300 "$work/obj/Vrsv_walk_engine_tb" +test="$test" > "$work/$test.log" 2>&1 || status=$?
  last=$(grep -v '^- \|^$' "$work/$test.log" | tail -1 || true)
  errors=$(grep -Ec "$error_lines" "$work/$test.log" || true)
  echo "engine_bench: $test: $last"
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ "$errors" -ne 0 ]; then
    echo "engine_bench: $test FAIL (exit $status, $errors error lines, log $work/$test.log)"
    grep -E -m 3 "$error_lines" "$work/$test.log" || true
    failed=$((failed + 1))
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "engine_bench: FAIL, $failed of ${#tests[@]} tests failed"
  exit 1
fi
echo "engine_bench: PASS, ${#tests[@]} tests"
