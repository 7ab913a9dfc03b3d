#!/bin/sh
# Carrier disable run
set -e

cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/unit/carrier_disable}
file_list=${FILE_LIST:-tests/unit/carrier_disable.f}
mkdir -p "$build_dir"

echo "building the testbench from $file_list"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module carrier_disable_tb -Mdir "$build_dir" -f "$file_list" \
    > "$build_dir/build.log" 2>&1 || { tail -20 "$build_dir/build.log"; exit 1; }

failed=0
for case_name in queued_pair late_slot_end quick_enable; do
    echo "running $case_name"
    start=$(date +%s)
    "$build_dir/Vcarrier_disable_tb" +case=$case_name > "$build_dir/$case_name.log" 2>&1 || true
    grep -E "^(--|FAIL|BENCH)" "$build_dir/$case_name.log" | sed 's/^/  /'
    echo "  $case_name took $(( $(date +%s) - start )) s"
    grep -q "^BENCH PASS" "$build_dir/$case_name.log" || failed=1
done

echo "running queued_pair in the four-state simulator"
start=$(date +%s)
${FOUR_STATE_SIM:?the four-state simulator command} -f "$file_list" --top carrier_disable_tb --seed 7 +case=queued_pair \
    > "$build_dir/four_state.log" 2>&1 || true
grep -E "^(FAIL|BENCH)" "$build_dir/four_state.log" | sed 's/^/  /'
echo "  four-state run took $(( $(date +%s) - start )) s"
grep -q "^BENCH PASS" "$build_dir/four_state.log" || failed=1

if [ $failed -ne 0 ]; then
    echo "carrier disable run failed"
    exit 1
fi
echo "carrier disable run passed"
