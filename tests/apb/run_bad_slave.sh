#!/bin/sh
# APB monitor bad-input runs
set -e

cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/apb_bad}
test_name=${TEST_NAME:-held_results}
failed=0

for case_dir in tests/apb/*/; do
    name=$(basename "$case_dir")
    copy="$build_dir/$name"
    file=$(cat "$case_dir/file")

    # copy the RTL and apply the edit, which must change the file
    echo "$name: editing $file"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    sed -i -f "$case_dir/edit.sed" "$copy/$file"
    if cmp -s "$file" "$copy/$file"; then
        echo "$name: the edit changed nothing"
        failed=1
        continue
    fi

    # build the top-level testbench on the edited copy
    echo "$name: building the testbench"
    if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +libext+.sv \
            -y "$copy/rtl" -y tb/models "$copy/rtl/pucch_pkg.sv" tb/pucch_rx_tb.sv \
            --top-module pucch_rx_tb --Mdir "$copy/obj" -o bench > "$copy/build.log" 2>&1; then
        tail -20 "$copy/build.log"
        echo "$name: the build failed"
        failed=1
        continue
    fi

    # run, which must fail with every expected line
    echo "$name: running +test=$test_name"
    status=0
    "$copy/obj/bench" +test="$test_name" > "$copy/run.log" 2>&1 || status=$?
    grep -E "^BENCH|%Error" "$copy/run.log" | sed 's/^/  /' | head -3
    if [ $status -eq 0 ] && ! grep -q "^BENCH FAIL" "$copy/run.log"; then
        echo "$name: the bad input passed"
        failed=1
        continue
    fi
    while read -r expected; do
        case "$expected" in ''|'#'*) continue ;; esac
        if ! grep -qF "$expected" "$copy/run.log"; then
            echo "$name: no '$expected' in $copy/run.log"
            failed=1
        fi
    done < "$case_dir/expected_failures.txt"
done

if [ $failed -ne 0 ]; then
    echo "APB bad-input runs failed"
    exit 1
fi
echo "APB bad-input runs failed as expected"
