#!/bin/sh
# The testbench must fail on each bad RTL that a tests/cases/bench_*.sed makes,
# in the run that the case names and with the message that it expects.
set -u
work=$1
jobs=${JOBS:-2}
status=0
mkdir -p "$work"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
    echo "test_bench_faults: FAIL the RTL file list in design.json is not read"; exit 1; }

for case in tests/cases/bench_*.sed; do
    name=$(basename "$case" .sed)
    file=$(sed -n 's,^# file: ,,p' "$case")
    run=$(sed -n 's,^# run: ,,p' "$case")
    expect=$(sed -n 's,^# expect: ,,p' "$case")
    mkdir -p "$work/$name"

    # bad copy of one file
    if ! sed -f "$case" "$file" > "$work/$name/$(basename "$file")" \
            || cmp -s "$file" "$work/$name/$(basename "$file")"; then
        echo "test_bench_faults: FAIL $case changes nothing in $file"
        status=1
        continue
    fi
    sources=$(echo "$files" | sed "s,$file,$work/$name/$(basename "$file"),")

    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -j "$jobs" \
            --Mdir "$work/$name/obj" --top-module mvbf_tb -o bench \
            $sources rtl/macros/*.sv tb/mvbf_icg_model.sv tb/mvbf_tb.sv \
            > "$work/$name/build.log" 2>&1; then
        echo "test_bench_faults: FAIL $case does not build, see $work/$name/build.log"
        status=1
        continue
    fi

    timeout 300 "$work/$name/obj/bench" $run +period_ns=1 > "$work/$name/run.log" 2>&1
    if tail -n 20 "$work/$name/run.log" | grep -q "^BENCH PASS"; then
        echo "test_bench_faults: FAIL $case passes $run"
        status=1
    elif ! grep -q "BENCH FAIL.*$expect" "$work/$name/run.log"; then
        echo "test_bench_faults: FAIL $case fails $run without '$expect'"
        grep -m5 "BENCH FAIL" "$work/$name/run.log"
        status=1
    else
        echo "test_bench_faults: $case fails $run as expected: $(grep -m1 'BENCH FAIL' "$work/$name/run.log")"
    fi
done
exit $status
