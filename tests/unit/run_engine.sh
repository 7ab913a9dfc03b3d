#!/bin/sh
# Cholesky engine unit run
set -e

cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/unit/cholesky_engine}
mkdir -p "$build_dir"

echo "generating engine cases"
python3 tests/unit/gen_engine.py

echo "building the testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module cholesky_engine_tb -Mdir "$build_dir" -f tests/unit/cholesky_engine.f \
    > "$build_dir/build.log" 2>&1 || { tail -20 "$build_dir/build.log"; exit 1; }

for gaps in 0 30; do
    echo "running with ${gaps}% input gaps"
    "$build_dir/Vcholesky_engine_tb" +gaps=$gaps > "$build_dir/run_gaps$gaps.log" || true
    grep -v "^-" "$build_dir/run_gaps$gaps.log"
    grep -q "^BENCH PASS" "$build_dir/run_gaps$gaps.log"
done
# The four-state run needs the simulator command from the tools include,
# for example FOUR_STATE_SIM="<simulator> sim".
if [ -n "$FOUR_STATE_SIM" ]; then
    echo "running in the four-state simulator"
    $FOUR_STATE_SIM -f tests/unit/cholesky_engine.f --top cholesky_engine_tb > "$build_dir/run_four_state.log" 2>&1 || true
    grep -v "warning" "$build_dir/run_four_state.log"
    grep -q "^BENCH PASS" "$build_dir/run_four_state.log"
fi
echo "engine unit run passed"
