#!/usr/bin/env bash
# Cell models of both threshold voltages
set -euo pipefail

output=${1:?usage: cell_models.sh OUTPUT_FILE}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$(dirname "$output")"

# Rename the RVT models for LVT and SLVT
# The kit ships models of its RVT cells alone. Each flop output gets 10 ps of delay, because with a
# zero-delay clock tree a flop clocked a few buffers later would take its neighbour's new value.
# The empty tap, fill and decap modules are kept, so that a placed netlist with its taps also runs.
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
  "$models/stdcell/empty.v" > "$output"
