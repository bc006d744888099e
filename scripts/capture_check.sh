#!/usr/bin/env bash
# At-speed capture simulation of the divided clock
set -euo pipefail

netlist=${1:?usage: capture_check.sh NETLIST [WORK_FOLDER]}
work=${2:-build/capture}
pattern=${CAPTURE_PATTERN:-good}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

# Report a failed check and stop
fail() {
  echo "capture: FAIL, $*"
  exit 1
}
trap 'echo "capture: FAIL, the script stopped at line $LINENO"' ERR

# Check the inputs
if [ -z "${SIM_NETLIST_RUN:-}" ]; then
  fail "no simulator command (SIM_NETLIST_RUN) is set"
fi
if [ ! -s "$netlist" ]; then
  fail "no netlist at $netlist"
fi
if [ "$pattern" != good ] && [ "$pattern" != bad ]; then
  fail "CAPTURE_PATTERN must be good or bad, not $pattern"
fi
mkdir -p "$work"
rm -f "$work"/{chains.txt,enable.txt,probes.v,cells.v,defines.sv,trace.log,simulation.log}

# Read the design's top and instance prefix
# The bench picks its instance by a define named after the top (RSV_SLICE8), which stands in a file of its
# own, compiled ahead of the bench. The trace finds the units under the prefix.
setup=${FLOW_SETUP:-flow/rsv_slice/setup.tcl}
design=$(echo "source $setup; puts \$design_top; puts \$hier_prefix" | tclsh)
top=$(sed -n 1p <<< "$design")
prefix=$(sed -n 2p <<< "$design")
if [ -z "$top" ]; then
  fail "cannot read the design's top from $setup"
fi
echo "\`define ${top^^}" > "$work/defines.sv"
echo "capture: top $top, instance prefix '$prefix', from $setup"

# Trace the chains, the divider's enable flop and the register flops on clk_lite
echo "capture: tracing $netlist"
if ! tclsh scripts/capture_trace.tcl "$netlist" "$work" "$prefix" > "$work/trace.log" 2>&1; then
  grep -E "FAIL|failed" "$work/trace.log" || tail -5 "$work/trace.log"
  fail "the chains or the clock probes could not be traced, see $work/trace.log"
fi
grep "^capture: " "$work/trace.log" || true

# Build the cell models for both threshold voltages
echo "capture: building LVT and SLVT cell models in $work/cells.v"
scripts/cell_models.sh "$work/cells.v"

# Load the chains and capture twice
# The run is cut off after 15 minutes, because a hung simulation must fail the check rather than stall it.
echo "capture: simulating with the $pattern pattern"
status=0
timeout 900 $SIM_NETLIST_RUN capture_tb "$work/defines.sv" scripts/capture_tb.sv "$work/probes.v" "$netlist" "$work/cells.v" \
  "$models/fakeram_256x128.v" "$models/fakeram7_256x32.v" "+chains=$work/chains.txt" "+enable=$work/enable.txt" \
  "+pattern=$pattern" > "$work/simulation.log" 2>&1 || status=$?
grep "^capture: " "$work/simulation.log" || true

# Judge the run
if [ "$status" -ne 0 ]; then
  fail "the simulation exited with status $status, see $work/simulation.log"
fi
error_lines='(^|[^[:alnum:]_])(error|fatal)([^[:alnum:]_]|$)'
if grep -qiE "$error_lines" "$work/simulation.log"; then
  grep -iE -m 5 "$error_lines" "$work/simulation.log"
  fail "the simulation log has error lines, see $work/simulation.log"
fi
if ! grep -q "^capture: done" "$work/simulation.log"; then
  fail "the simulation did not finish, see $work/simulation.log"
fi

# Read the count of each capture
counts=()
while read -r line; do
  if [[ ! $line =~ ^capture:\ count\ ([0-9]+)\ clk_lite\ edges ]]; then
    fail "cannot read the count in: $line"
  fi
  counts+=("${BASH_REMATCH[1]}")
done < <(grep "^capture: count" "$work/simulation.log")
if [ "${#counts[@]}" -ne 2 ]; then
  fail "expected the counts of two captures, read ${#counts[@]}"
fi
for count in "${counts[@]}"; do
  if [ "$count" -ne 1 ]; then
    fail "clk_lite rose ${counts[*]} times in the two captures, not once in each"
  fi
done
echo "capture: PASS, clk_lite rose exactly once in two capture pulses, from either value of lite_clock_enable"
