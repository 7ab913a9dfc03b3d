#!/bin/sh
# Covariance accumulator unit run
set -e

cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/unit/covariance_accum}
mkdir -p "$build_dir"

echo "generating covariance cases"
python3 tests/unit/gen_covariance.py

echo "building the testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module covariance_accum_tb -Mdir "$build_dir" -f tests/unit/covariance_accum.f \
    > "$build_dir/build.log" 2>&1 || { tail -20 "$build_dir/build.log"; exit 1; }

for run in "0 0" "30 0" "0 40" "50 50"; do
    set -- $run
    echo "running with $1% bin gaps and $2% beat stalls"
    "$build_dir/Vcovariance_accum_tb" +gaps=$1 +stalls=$2 > "$build_dir/run_$1_$2.log" 2>&1 || true
    grep "BENCH" "$build_dir/run_$1_$2.log"
    grep -q "^BENCH PASS" "$build_dir/run_$1_$2.log"
done

echo "running in the four-state simulator"
${FOUR_STATE_SIM:?the four-state simulator command} -f tests/unit/covariance_accum.f --top covariance_accum_tb --seed 7 +gaps=20 +stalls=20 \
    > "$build_dir/four_state.log" 2>&1 || { tail -5 "$build_dir/four_state.log"; exit 1; }
grep "BENCH" "$build_dir/four_state.log"
grep -q "^BENCH PASS" "$build_dir/four_state.log"
echo "covariance unit run passed"
