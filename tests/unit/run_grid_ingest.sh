#!/bin/sh
# Ingest unit run
set -e

cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/unit/grid_ingest}
mkdir -p "$build_dir"

echo "generating ingest cases"
python3 tests/unit/gen_grid_ingest.py

echo "building the testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module grid_ingest_tb -Mdir "$build_dir" -f tests/unit/grid_ingest.f \
    > "$build_dir/build.log" 2>&1 || { tail -20 "$build_dir/build.log"; exit 1; }

for setting in "+gaps=0" "+gaps=30 +seed=1" "+gaps=70 +seed=2"; do
    name=$(echo "$setting" | tr -d '+' | tr ' =' '_-')
    echo "running with $setting"
    "$build_dir/Vgrid_ingest_tb" $setting > "$build_dir/run_$name.log" || true
    grep -v "^-" "$build_dir/run_$name.log" | grep -v "words checked"
    grep -q "^BENCH PASS" "$build_dir/run_$name.log"
done
echo "running in the four-state simulator"
${FOUR_STATE_SIM:?the four-state simulator command} -f tests/unit/grid_ingest.f --top grid_ingest_tb --seed 1 +gaps=30 \
    > "$build_dir/four_state.log" 2>&1 || { tail -5 "$build_dir/four_state.log"; exit 1; }
grep "BENCH" "$build_dir/four_state.log"
grep -q "^BENCH PASS" "$build_dir/four_state.log"
echo "ingest unit run passed"
