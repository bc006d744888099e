#!/usr/bin/env bash
# Four-state check of the control outputs after reset
set -euo pipefail
cd "$(dirname "$0")/.."

# XPROP_RTL_DIR replaces rtl/ in the design's file list, to run a changed copy of the RTL
work=${XPROP_DIR:-build/t/xprop}
rtl_dir=${XPROP_RTL_DIR:-rtl}
mkdir -p "$work"
scripts/sim_models.sh "$work"
python3 - "$work" "$rtl_dir" <<'LIST'
import json, os, sys
work, rtl_dir = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
files = [os.path.join(rtl_dir, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name
         for name in design["files"]]
models = [work + "/" + name for name in ("fakeram_256x128.v", "fakeram7_256x32.v", "icg_model.v")]
for name in files:
    if not os.path.exists(name):
        sys.exit("xprop: missing source " + name)
open(work + "/files.f", "w").write("\n".join(models + files + ["tb/rsv_slice_xprop_tb.sv"]) + "\n")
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
