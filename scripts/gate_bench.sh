#!/usr/bin/env bash
# Testbench runs on a gate-level netlist
set -euo pipefail

# BENCH_DESIGN names the design description whose testbench runs, and BENCH_SEED its seed
netlist=${1:?usage: gate_bench.sh NETLIST [WORK_FOLDER] [RUN...]}
work=${2:-build/gate_bench}
shift $(($# < 2 ? $# : 2))
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(error_codes)
fi
design=${BENCH_DESIGN:-designs/rsv_slice8_b1.json}

# Report a failed check and stop
fail() {
  echo "gate_bench: FAIL, $*"
  exit 1
}
trap 'echo "gate_bench: FAIL, the script stopped at line $LINENO"' ERR

# Check the inputs
if [ -z "${SIM_NETLIST_RUN:-}" ]; then
  fail "no simulator command (SIM_NETLIST_RUN) is set"
fi
if ! command -v timeout > /dev/null; then
  fail "no timeout command"
fi
if [ ! -s "$netlist" ]; then
  fail "no netlist at $netlist"
fi
if [ ! -f "$design" ]; then
  fail "no design description $design"
fi
mkdir -p "$work"
rm -f "$work"/{defines.sv,bench.txt,bench.err,cells.v} "$work"/*.log "$work"/*.status

# Read the bench from the design description
# The defines go into a file of their own, compiled ahead of the bench, as the simulator command takes
# sources and plusargs only.
if ! python3 - "$design" "$work" > "$work/bench.txt" 2> "$work/bench.err" <<'READ'; then
import json, os, sys
design_path, work = sys.argv[1:]
design = json.load(open(design_path))
bench = design["bench"]
if design.get("inc") or bench.get("inc"):
    sys.exit("include folders are not supported")
for name in bench["files"]:
    if not os.path.exists(name):
        sys.exit("missing bench source " + name)
with open(work + "/defines.sv", "w") as defines:
    for name in (design.get("defines") or []) + (bench.get("defines") or []):
        defines.write("`define " + name.replace("=", " ", 1) + "\n")
print(design["top"])
print(bench["top"])
print(design["clocks"][0]["period_ns"])
print(" ".join(bench["files"]))
READ
  fail "cannot read the bench from $design: $(tail -1 "$work/bench.err")"
fi
top=$(sed -n 1p "$work/bench.txt")
bench_top=$(sed -n 2p "$work/bench.txt")
period=$(sed -n 3p "$work/bench.txt")
read -r -a bench_files <<< "$(sed -n 4p "$work/bench.txt")"
if ! grep -q "^module $top[ (]" "$netlist"; then
  fail "$netlist has no module $top"
fi
echo "gate_bench: $bench_top on the $top netlist $netlist, bench from $design"
echo "gate_bench: defines $(sed 's/`define //' "$work/defines.sv" | paste -sd ' ')"

# Build the cell and RAM models
# The kit's cell models cover every clock gate of the netlist, ICGx1 included, so the behavioural clock gate
# of the RTL runs is left out. It would define ICGx1_ASAP7_75t_L a second time.
echo "gate_bench: building LVT and SLVT cell models in $work/cells.v"
scripts/cell_models.sh "$work/cells.v"
scripts/sim_models.sh "$work"
models=("$work/cells.v" "$work/fakeram_256x128.v" "$work/fakeram7_256x32.v")

# Run each test and keep its log
# The bench's own lines are shown as they come, with at most five of its error lines. A run is cut off
# after ten minutes, because a hung simulation must fail the check rather than stall it.
error_lines='BENCH FAIL|(^|[^[:alnum:]_])(ERROR|FATAL|%Error|%Fatal)([^[:alnum:]_]|$)|: error: '
failed=()
for run in "${runs[@]}"; do
  log=$work/$run.log
  arguments=(+test="$run" +period_ns="$period")
  if [ -n "${BENCH_SEED:-}" ]; then
    arguments+=(+seed="$BENCH_SEED")
  fi
  echo "gate_bench: $run started"
  start=$(date +%s)
  rm -f "$work/$run.status"
  {
    status=0
    timeout 600 $SIM_NETLIST_RUN "$bench_top" "$work/defines.sv" "${bench_files[@]}" "$netlist" "${models[@]}" \
      "${arguments[@]}" 2>&1 || status=$?
    echo "$status" > "$work/$run.status"
  } | tee "$log" | awk '
    /ERROR/ { errors++; if (errors > 5) next }
    /^\[[0-9]+\] |^BENCH |^FIGURE / { print "gate_bench:   " $0; fflush() }
    END { if (errors > 5) print "gate_bench:   (" errors - 5 " more error lines in the log)" }'
  status=$(cat "$work/$run.status" 2> /dev/null || echo lost)
  seconds=$(($(date +%s) - start))

  # Judge the run on its exit status, its error lines, its pass line and the RAMs
  # A RAM that sees an unknown address or write enable while enabled wipes its contents, which no RTL run does.
  errors=$(grep -Ec "$error_lines" "$log" || true)
  wiped=$(grep -c "warning: ce_in=1" "$log" || true)
  last=$(grep -v '^- \|^$' "$log" | tail -1 || true)
  reasons=()
  if [ "$status" = 124 ]; then
    reasons+=("timed out after 600 s")
  elif [ "$status" != 0 ]; then
    reasons+=("simulator exit $status")
  fi
  if [ "$errors" -ne 0 ]; then
    reasons+=("$errors error lines")
  fi
  if [ "$last" != "BENCH PASS" ]; then
    reasons+=("no BENCH PASS at the end")
  fi
  if [ "$wiped" -ne 0 ]; then
    reasons+=("$wiped RAM accesses with an unknown address or write enable")
  fi
  reason=$(IFS=,; echo "${reasons[*]}" | sed 's/,/, /g')
  if [ -n "$reason" ]; then
    echo "gate_bench: $run FAIL after $seconds s ($reason), log $log"
    if ! grep -q "^BENCH " "$log"; then
      tail -3 "$log" | sed 's/^/gate_bench:   /'
    fi
    failed+=("$run ($reason)")
  else
    echo "gate_bench: $run PASS after $seconds s"
  fi
done

# Give the verdict
if [ ${#failed[@]} -ne 0 ]; then
  fail "${#failed[@]} of ${#runs[@]} runs failed: ${failed[*]}"
fi
echo "gate_bench: PASS, ${#runs[@]} of ${#runs[@]} runs passed on $netlist"
