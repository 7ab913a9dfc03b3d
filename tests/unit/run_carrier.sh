#!/bin/sh
# Carrier partition run
set -e

cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/unit/pucch_carrier}
mkdir -p "$build_dir"

echo "generating partition cases"
python3 tests/unit/gen_carrier.py

echo "building the testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module pucch_carrier_tb -Mdir "$build_dir" -f tests/unit/pucch_carrier.f \
    > "$build_dir/build.log" 2>&1 || { tail -20 "$build_dir/build.log"; exit 1; }

failed=0
for run in "spacing=1" "spacing=2 gaps=30 stalls=30" "spacing=2 stalls=70" \
    "spacing=1 reset_slot=1 reset_phase=0" "spacing=1 reset_slot=3 reset_phase=1 stalls=50" "spacing=0"; do
    args=""
    for word in $run; do
        args="$args +$word"
    done
    log="$build_dir/run_$(echo "$run" | tr ' =' '__').log"
    echo "running $run"
    "$build_dir/Vpucch_carrier_tb" $args > "$log" 2>&1 || true
    grep -E "cycles after|BENCH|Error" "$log" | sed 's/^/  /'
    grep -q "^BENCH PASS" "$log" || failed=1
done

echo "running spaced slots in the four-state simulator"
${FOUR_STATE_SIM:?the four-state simulator command} -f tests/unit/pucch_carrier.f --top pucch_carrier_tb --seed 7 +spacing=2 \
    > "$build_dir/four_state.log" 2>&1 || true
grep "BENCH" "$build_dir/four_state.log" | sed 's/^/  /'
grep -q "^BENCH PASS" "$build_dir/four_state.log" || failed=1

if [ $failed -ne 0 ]; then
    echo "partition run failed"
    exit 1
fi
echo "partition run passed"
