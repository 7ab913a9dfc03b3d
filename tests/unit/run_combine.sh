#!/bin/sh
# Lane unit run, at every accepted lane count
set -e

cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/unit/combine}
mkdir -p "$build_dir"

echo "generating lane cases"
python3 tests/unit/gen_combine.py

for lanes in 1 2 3 4; do
    # build against a copy of the package with this lane count
    lane_dir="$build_dir/lanes$lanes"
    mkdir -p "$lane_dir"
    sed "s/parameter int LANES = [0-9]*;/parameter int LANES = $lanes;/" rtl/pucch_pkg.sv > "$lane_dir/pucch_pkg.sv"
    sed "s#^rtl/pucch_pkg.sv#$lane_dir/pucch_pkg.sv#" tests/unit/combine.f > "$lane_dir/files.f"

    echo "building the testbench with $lanes lanes"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --top-module combine_tb -Mdir "$lane_dir" -f "$lane_dir/files.f" \
        > "$lane_dir/build.log" 2>&1 || { tail -20 "$lane_dir/build.log"; exit 1; }

    # ready PRBs without stalls give the lane time, the rest waits for each PRB
    for run in "0 0" "60 1"; do
        set -- $run
        echo "running $lanes lanes with $1% result stalls, staggered PRBs $2"
        log="$lane_dir/run_$1_$2.log"
        "$lane_dir/Vcombine_tb" +stalls=$1 +staggered=$2 > "$log" 2>&1 || true
        grep "done after" "$log" | sed 's/^/  /'
        grep "BENCH" "$log"
        grep -q "^BENCH PASS" "$log"
    done
done

echo "running in the four-state simulator"
${FOUR_STATE_SIM:?the four-state simulator command} -f tests/unit/combine.f --top combine_tb --seed 7 +stalls=30 +staggered=1 \
    > "$build_dir/four_state.log" 2>&1 || { tail -5 "$build_dir/four_state.log"; exit 1; }
grep "BENCH" "$build_dir/four_state.log"
grep -q "^BENCH PASS" "$build_dir/four_state.log"
echo "lane unit run passed"
