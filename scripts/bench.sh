#!/usr/bin/env bash
# Top-level bench runs
set -euo pipefail
cd "$(dirname "$0")/.."

# Runs are given by name; BENCH_FOUR_STATE=1 uses the four-state simulator instead of Verilator, and
# BENCH_COMPARE=1 runs both and compares their cycles, verdicts, walks and figures run by run.
# BENCH_DESIGN names the design description (design.json by default), whose bench defines select the level.
# BENCH_START_SEED starts the design from a random state in the four-state runs, and BENCH_RTL_DIR replaces
# rtl/ in the design's file list, to run a changed copy of the RTL.
design=${BENCH_DESIGN:-design.json}
if [ ! -f "$design" ]; then
  echo "bench: no design description $design" >&2
  exit 1
fi
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
if [ "$design" = design.json ]; then
  work=${BENCH_DIR:-build/t/bench}
else
  work=${BENCH_DIR:-build/t/bench_$top}
fi
rtl_dir=${BENCH_RTL_DIR:-rtl}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload random_mix short_hits latency full_buffer core_reset lite_reset reset_lengths tables errors pause release)
fi
if [ -n "${BENCH_START_SEED:-}" ] && [ "${BENCH_FOUR_STATE:-0}" != 1 ]; then
  echo "bench: BENCH_START_SEED needs BENCH_FOUR_STATE=1" >&2
  exit 1
fi

# Run both simulators and compare
if [ "${BENCH_COMPARE:-0}" = 1 ]; then
  status=0
  echo "bench: $top in Verilator"
  BENCH_COMPARE=0 BENCH_FOUR_STATE=0 BENCH_DIR="$work/two_state" "$0" "${runs[@]}" || status=1
  echo "bench: $top in the four-state simulator"
  BENCH_COMPARE=0 BENCH_FOUR_STATE=1 BENCH_DIR="$work/four_state" "$0" "${runs[@]}" || status=1
  python3 - "$work" "${runs[@]}" <<'COMPARE' || status=1
import re, sys
work, runs = sys.argv[1], sys.argv[2:]
finished = re.compile(r"run \S+ finished after (\d+) cycles: (\d+) verdicts, (\d+) walks")

def summary(path):
    try:
        text = open(path).read()
    except OSError:
        return None
    match = finished.search(text)
    if not match:
        return None
    figures = " ".join(line.split(None, 1)[1] for line in text.splitlines() if line.startswith("FIGURE "))
    return match.groups() + (figures,)

row = "bench: %-14s %7s %8s %6s   %7s %8s %6s   %s"
print("bench: %-14s %23s   %23s" % ("", "Verilator", "four-state"))
print(row % ("run", "cycles", "verdicts", "walks", "cycles", "verdicts", "walks", "same"))
differ = 0
for run in runs:
    two = summary(work + "/two_state/" + run + ".log")
    four = summary(work + "/four_state/" + run + ".log")
    same = two is not None and two == four
    differ += not same
    cells = []
    for result in (two, four):
        cells += list(result[:3]) if result else ["-", "-", "-"]
    print(row % (run, *cells, "yes" if same else "NO"))
    for name, result in (("Verilator", two), ("four-state", four)):
        if result and result[3]:
            print("bench:   %-10s %s" % (name, result[3]))
print("bench: %d of %d runs differ between the simulators" % (differ, len(runs)))
sys.exit(differ > 0)
COMPARE
  exit $status
fi

mkdir -p "$work"
export TMPDIR=/tmp

echo "bench: preparing memory and clock-gate models in $work"
scripts/sim_models.sh "$work"
python3 - "$work" "$rtl_dir" "$design" <<'LIST'
import json, os, sys
work, rtl_dir, design_path = sys.argv[1:]
design = json.load(open(design_path))
bench = design["bench"]
files = [os.path.join(rtl_dir, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name
         for name in design["files"]]
models = [work + "/" + name for name in ("fakeram_256x128.v", "fakeram7_256x32.v", "icg_model.v")]
for name in files + bench["files"]:
    if not os.path.exists(name):
        sys.exit("bench: missing source " + name)
options = ["+define+" + name for name in (design.get("defines") or []) + (bench.get("defines") or [])]
options += ["+incdir+" + name for name in (design.get("inc") or []) + (bench.get("inc") or [])]
open(work + "/files.f", "w").write("\n".join(options + models + files + bench["files"]) + "\n")
LIST
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
echo "bench: $top from $design, $(grep -c '^+define+' "$work/files.f" || true) defines"
if [ "$rtl_dir" != rtl ]; then
  echo "bench: RTL from $rtl_dir"
fi

# Build the Verilator bench once
if [ "${BENCH_FOUR_STATE:-0}" != 1 ]; then
  echo "bench: building"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module "$bench_top" -Mdir "$work/obj" -f "$work/files.f" > "$work/build.log" 2>&1 || {
    tail -30 "$work/build.log"
    echo "bench: build failed" >&2
    exit 1
  }
fi

# Run each test and keep its log
# An error line is the bench's own ERROR or BENCH FAIL, or a simulator's error, fatal or failed assertion.
error_lines='BENCH FAIL|(^|[^[:alnum:]_])(ERROR|FATAL|%Error|%Fatal)([^[:alnum:]_]|$)|: error: '
failed=0
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  arguments=(+test="$run" +period_ns=1.066666)
  if [ -n "${BENCH_SEED:-}" ]; then
    arguments+=(+seed="$BENCH_SEED")
  fi
  status=0
  if [ "${BENCH_FOUR_STATE:-0}" = 1 ]; then
    FOUR_STATE_RANDOM_START=${BENCH_START_SEED:-} FOUR_STATE_RANDOM_MODULE=rsv_slice \
      timeout 600 tools/four_state_sim.sh "$work/files.f" "$bench_top" "${arguments[@]}" > "$work/$run.log" 2>&1 \
      || status=$?
  else
    timeout 300 "$work/obj/V$bench_top" "${arguments[@]}" > "$work/$run.log" 2>&1 || status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^$' "$work/$run.log" | tail -1 || true)
  figures=$(grep '^FIGURE' "$work/$run.log" | tr '\n' ' ' || true)
  printf 'bench: %-14s %6.1f s  %s %s\n' "$run" "$seconds" "$last" "$figures"

  # Fail on the exit status, a missing pass line or any error line
  errors=$(grep -Ec "$error_lines" "$work/$run.log" || true)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ "$errors" -ne 0 ]; then
    echo "bench: $run FAIL (exit $status, $errors error lines, log $work/$run.log)"
    grep -E -m 3 "$error_lines" "$work/$run.log" || true
    failed=$((failed + 1))
  fi
done
echo "bench: $failed of ${#runs[@]} runs failed"
[ "$failed" -eq 0 ]
