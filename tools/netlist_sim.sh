#!/usr/bin/env bash
# Four-state simulation hook
set -euo pipefail

if [[ $# -lt 2 ]]; then
    echo "usage: $0 TOP FILE_LIST" >&2
    exit 2
fi
top=$1
file_list=$2

# Run zero-delay from X: the cell models' timing paths and checks are off, and every
# register and latch starts unknown.
exec ${SIM_RUN:-poppy sim} -nospecify --timescale 1ns/1ps --threads "${THREADS:-4}" \
    -f "$file_list" --top "$top"
