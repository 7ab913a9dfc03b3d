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

    for stalls in 0 60; do
        echo "running $lanes lanes with $stalls% result stalls"
        "$lane_dir/Vcombine_tb" +stalls=$stalls > "$lane_dir/run_$stalls.log" 2>&1 || true
        grep "done after" "$lane_dir/run_$stalls.log" | sed 's/^/  /'
        grep "BENCH" "$lane_dir/run_$stalls.log"
        grep -q "^BENCH PASS" "$lane_dir/run_$stalls.log"
    done
done

echo "running in the four-state simulator"
poppy sim -f tests/unit/combine.f --top combine_tb --seed 7 +stalls=30 \
    > "$build_dir/poppy.log" 2>&1 || { tail -5 "$build_dir/poppy.log"; exit 1; }
grep "BENCH" "$build_dir/poppy.log"
grep -q "^BENCH PASS" "$build_dir/poppy.log"
echo "lane unit run passed"
