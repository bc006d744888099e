#!/usr/bin/env bash
# Four-state check of the control outputs after reset
set -euo pipefail
cd "$(dirname "$0")/.."

# XPROP_RTL_DIR replaces rtl/ in the design's file list, to run a changed copy of the RTL
work=${XPROP_DIR:-build/t/xprop}
rtl_dir=${XPROP_RTL_DIR:-rtl}
mkdir -p "$work"

# Take the top from FLOW_SETUP and its file list from its design description
# The bench picks its instance by a define named after the top (RSV_SLICE8), which stands in a file of its
# own, ahead of the others in the list.
setup=${FLOW_SETUP:-flow/rsv_slice/setup.tcl}
top=$(echo "source $setup; puts \$design_top" | tclsh)
if [ -z "$top" ]; then
  echo "xprop: FAIL, cannot read the design's top from $setup"
  exit 1
fi
description=design.json
if [ "$top" != rsv_slice ]; then
  description=designs/$top.json
fi
echo "\`define ${top^^}" > "$work/defines.sv"
echo "xprop: top $top, files from $description"

scripts/sim_models.sh "$work"
python3 - "$work" "$rtl_dir" "$description" "$top" <<'LIST'
import json, os, sys
work, rtl_dir, description, top = sys.argv[1:]
design = json.load(open(description))
if design["top"] != top:
    sys.exit("xprop: " + description + " describes " + design["top"] + ", not " + top)
files = [os.path.join(rtl_dir, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name
         for name in design["files"]]
models = [work + "/" + name for name in ("fakeram_256x128.v", "fakeram7_256x32.v", "icg_model.v")]
for name in files:
    if not os.path.exists(name):
        sys.exit("xprop: missing source " + name)
open(work + "/files.f", "w").write("\n".join([work + "/defines.sv"] + models + files + ["tb/rsv_slice_xprop_tb.sv"]) + "\n")
LIST

echo "xprop: simulating from $rtl_dir in four states"
set +e
timeout 600 tools/four_state_sim.sh "$work/files.f" rsv_slice_xprop_tb +period_ns=1.066666 2>&1 \
  | head -c 1000000 > "$work/xprop.log"
status=${PIPESTATUS[0]}
set -e
grep '^xprop:\|UNKNOWN' "$work/xprop.log" || true

# Fail on the exit status, a missing pass line or any error line
# An error line is the bench's XPROP FAIL, or a simulator's error, fatal or failed assertion.
error_lines='XPROP FAIL|(^|[^[:alnum:]_])(ERROR|FATAL|%Error|%Fatal)([^[:alnum:]_]|$)|: error: '
errors=$(grep -Ec "$error_lines" "$work/xprop.log" || true)
if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || ! grep -q '^XPROP PASS' "$work/xprop.log"; then
  grep -E -m 5 "$error_lines" "$work/xprop.log" || tail -5 "$work/xprop.log"
  echo "xprop: FAIL (exit $status, $errors error lines, log $work/xprop.log)"
  exit 1
fi
echo "xprop: PASS"
