#!/usr/bin/env bash
# Prints the steps that scripts/ci_step.sh recorded, with their status and wall time, and
# the last lines of each failed step's log. Exits 1 when a step failed or none was recorded.
set -uo pipefail
dir=${CI_DIR:-build/ci}
if [[ ! -s $dir/steps.txt ]]; then
    echo "ci summary: no step recorded in $dir/steps.txt"
    exit 1
fi
failed=0
echo "ci summary: step, exit status, seconds"
while read -r name status seconds; do
    printf '  %-28s %3s %6s\n' "$name" "$status" "$seconds"
    [[ $status == 0 ]] || failed=1
done < "$dir/steps.txt"
while read -r name status seconds; do
    [[ $status == 0 ]] && continue
    echo "ci summary: last 40 lines of $name (exit $status)"
    tail -n 40 "$dir/$name.log" | sed 's/^/  | /'
done < "$dir/steps.txt"
exit "$failed"
