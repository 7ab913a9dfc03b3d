#!/usr/bin/env bash
# Runs one step of the continuous integration, shows its output as it comes, keeps a copy
# in build/ci/NAME.log and appends "NAME STATUS SECONDS" to build/ci/steps.txt, so that
# scripts/ci_summary.sh can name the failing step at the end of the log.
#   scripts/ci_step.sh NAME COMMAND [ARGS...]
set -uo pipefail
name=$1
shift
dir=${CI_DIR:-build/ci}
mkdir -p "$dir"
start=$(date +%s)
"$@" 2>&1 | tee "$dir/$name.log"
status=${PIPESTATUS[0]}
echo "$name $status $(( $(date +%s) - start ))" >> "$dir/steps.txt"
exit "$status"
