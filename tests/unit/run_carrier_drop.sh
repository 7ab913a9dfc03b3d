#!/bin/sh
# Carrier drop run
set -e

cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/unit/carrier_drop}
mkdir -p "$build_dir"

echo "building the testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module carrier_drop_tb -Mdir "$build_dir" -f tests/unit/carrier_drop.f \
    > "$build_dir/build.log" 2>&1 || { tail -20 "$build_dir/build.log"; exit 1; }

failed=0
echo "running the drop cases"
"$build_dir/Vcarrier_drop_tb" > "$build_dir/run.log" 2>&1 || true
grep -E "^(--|FAIL|BENCH)" "$build_dir/run.log" | sed 's/^/  /'
grep -q "^BENCH PASS" "$build_dir/run.log" || failed=1

echo "running the drop cases in the four-state simulator"
${FOUR_STATE_SIM:?the four-state simulator command} -f tests/unit/carrier_drop.f --top carrier_drop_tb --seed 7 \
    > "$build_dir/four_state.log" 2>&1 || true
grep -E "^(FAIL|BENCH)" "$build_dir/four_state.log" | sed 's/^/  /'
grep -q "^BENCH PASS" "$build_dir/four_state.log" || failed=1

if [ $failed -ne 0 ]; then
    echo "carrier drop run failed"
    exit 1
fi
echo "carrier drop run passed"
