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
exec env TMPDIR=/tmp poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads 4 "$@"
