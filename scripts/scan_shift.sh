#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
set -euo pipefail
trap 'echo "scan_shift: FAIL, the script stopped at line $LINENO"' ERR

# SCAN_SHIFT_BENCH replaces the bench, to run a changed copy
netlist=${1:?usage: scan_shift.sh NETLIST [WORK_FOLDER]}
work=${2:-build/scan_shift}
bench=${SCAN_SHIFT_BENCH:-scripts/scan_shift_tb.sv}
chains=16
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
if [ -z "${SIM_NETLIST_RUN:-}" ]; then
  echo "scan_shift: FAIL, no simulator command (SIM_NETLIST_RUN) is set"
  exit 1
fi
mkdir -p "$work"

# Name the design's top for the bench
# The bench picks its instance by a define named after the top (RSV_SLICE8), which stands in a file of its
# own, compiled ahead of the bench.
setup=${FLOW_SETUP:-flow/rsv_slice/setup.tcl}
top=$(echo "source $setup; puts \$design_top" | tclsh)
if [ -z "$top" ]; then
  echo "scan_shift: FAIL, cannot read the design's top from $setup"
  exit 1
fi
echo "\`define ${top^^}" > "$work/defines.sv"
echo "scan_shift: top $top from $setup"

# Trace the chains in the netlist
echo "scan_shift: tracing $netlist"
tclsh scripts/scan_trace.tcl "$netlist" "$chains" "$work/chains.txt"

# Build the cell models for both threshold voltages
echo "scan_shift: building LVT and SLVT cell models in $work/cells.v"
scripts/cell_models.sh "$work/cells.v"

# Shift a random pattern through every chain
echo "scan_shift: simulating $bench"
status=0
timeout 3600 $SIM_NETLIST_RUN scan_shift_tb "$work/defines.sv" "$bench" "$netlist" "$work/cells.v" \
  "$models/fakeram_256x128.v" "$models/fakeram7_256x32.v" "+chains=$work/chains.txt" "+seed=1" \
  > "$work/simulation.log" 2>&1 || status=$?
grep "scan_shift:" "$work/simulation.log" || true

# Judge the run on its exit status, its error lines and every chain's count
# An error line is a simulator's error, fatal or failed assertion, the bench's own $error included.
error_lines='(^|[^[:alnum:]_])(ERROR|FATAL|%Error|%Fatal)([^[:alnum:]_]|$)|: error: '
errors=$(grep -Ec "$error_lines" "$work/simulation.log" || true)
passed=$(grep -c 'bits checked, 0 mismatches' "$work/simulation.log" || true)
if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || ! grep -q "scan_shift: done" "$work/simulation.log" \
  || [ "$passed" -ne "$chains" ]; then
  grep -E -m 5 "$error_lines" "$work/simulation.log" || true
  echo "scan_shift: FAIL (exit $status, $errors error lines, $passed of $chains chains clean), see $work/simulation.log"
  exit 1
fi
echo "scan_shift: PASS, every one of the $chains chains shifted its pattern to scan_out"
