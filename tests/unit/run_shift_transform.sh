#!/bin/sh
# Transform unit run
set -e

cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/unit/shift_transform}
mkdir -p "$build_dir"

echo "generating transform cases"
python3 tests/unit/gen_shift_transform.py

echo "building the testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module shift_transform_tb -Mdir "$build_dir" -f tests/unit/shift_transform.f \
    > "$build_dir/build.log" 2>&1 || { tail -20 "$build_dir/build.log"; exit 1; }

for setting in "+gnt=100 +ready=100" "+gnt=70 +ready=60 +seed=1" "+gnt=20 +ready=15 +seed=2" \
    "+gnt=70 +ready=60 +stall=1000 +stall_percent=25 +seed=3"; do
    name=$(echo "$setting" | tr -d '+' | tr ' =' '_-')
    echo "running with $setting"
    "$build_dir/Vshift_transform_tb" $setting > "$build_dir/run_$name.log" || true
    grep -v "^-" "$build_dir/run_$name.log"
    grep -q "^BENCH PASS" "$build_dir/run_$name.log"
done
echo "running in the four-state simulator"
${FOUR_STATE_SIM:?the four-state simulator command} -f tests/unit/shift_transform.f --top shift_transform_tb --seed 7 +gnt=20 +ready=15 \
    > "$build_dir/four_state.log" 2>&1 || { tail -5 "$build_dir/four_state.log"; exit 1; }
grep "BENCH" "$build_dir/four_state.log"
grep -q "^BENCH PASS" "$build_dir/four_state.log"
echo "transform unit run passed"
