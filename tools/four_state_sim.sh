#!/usr/bin/env bash
# Four-state RTL simulation
set -euo pipefail
if [ $# -lt 2 ]; then
  echo "usage: tools/four_state_sim.sh FILE_LIST TOP [+plusargs...]" >&2
  exit 2
fi
list=$1
top=$2
shift 2

# Start from a random state
# FOUR_STATE_RANDOM_START seeds a random two-state start for every instance of FOUR_STATE_RANDOM_MODULE.
options=()
if [ -n "${FOUR_STATE_RANDOM_START:-}" ]; then
  module=${FOUR_STATE_RANDOM_MODULE:?FOUR_STATE_RANDOM_MODULE is not set}
  options+=("--two-state=random:$FOUR_STATE_RANDOM_START" --two-state-module "$module")
fi

# Count error lines as they pass
# poppy exits 1 on $error, $fatal, a failed assertion or a source error. The lines are counted as well, so
# that a run still fails where its exit status is lost.
set +e
env TMPDIR=/tmp poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads 4 "${options[@]}" "$@" 2>&1 \
  | awk '{ print; fflush() } /^(ERROR|FATAL): |: error: / { errors++ }
         END { if (errors) print "four_state_sim: " errors " error lines"; exit errors > 0 }'
statuses=("${PIPESTATUS[@]}")
set -e

# Fail on either
if [ "${statuses[0]}" -ne 0 ] || [ "${statuses[1]}" -ne 0 ]; then
  echo "four_state_sim: FAIL (simulator exit ${statuses[0]})"
  exit 1
fi
