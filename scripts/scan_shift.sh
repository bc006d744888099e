#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
set -euo pipefail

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

# Trace the chains in the netlist
echo "scan_shift: tracing $netlist"
tclsh scripts/scan_trace.tcl "$netlist" "$chains" "$work/chains.txt"

# Build the cell models for both threshold voltages
# The kit ships models of its RVT cells alone. Each flop output gets 10 ps of delay, because with a
# zero-delay clock tree a flop clocked a few buffers later would take its neighbour's new value.
echo "scan_shift: building LVT and SLVT cell models in $work/cells.v"
awk '
  /^primitive / { name = $2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 }
  /^module / { in_module = 1; body = "" }
  in_module {
    line = $0
    sub(/buf \(QN, int_fwire_IQN\)/, "buf #0.01 (QN, int_fwire_IQN)", line)
    sub(/buf \(Q, int_fwire_IQ\)/, "buf #0.01 (Q, int_fwire_IQ)", line)
    body = body line "\n"
    if ($0 ~ /^endmodule/) {
      in_module = 0
      low = body; gsub(/_ASAP7_75t_R/, "_ASAP7_75t_L", low)
      super = body; gsub(/_ASAP7_75t_R/, "_ASAP7_75t_SL", super)
      printf "%s%s", low, super
    }
    next
  }
  !skip { print }
  /^endprimitive/ { skip = 0 }
' "$models"/stdcell/asap7sc7p5t_{SEQ_RVT_TT_220101,INVBUF_RVT_TT_201020,SIMPLE_RVT_TT_201020,AO_RVT_TT_201020,OA_RVT_TT_201020}.v \
  > "$work/cells.v"

# Shift a random pattern through every chain
echo "scan_shift: simulating $bench"
status=0
timeout 3600 $SIM_NETLIST_RUN scan_shift_tb "$bench" "$netlist" "$work/cells.v" \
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
