#!/bin/sh
# The scan shift check must fail each bad netlist that tests/cases/scan_*.py
# makes from a good one, with the message that the case expects.
set -u
netlist=$1
work=$2
status=0
mkdir -p "$work"

for case in tests/cases/scan_*.py; do
    name=$(basename "$case" .py)
    expect=$(sed -n 's/^# expect: //p' "$case")
    if ! python3 "$case" "$netlist" "$work/$name.v" > "$work/$name.edit.log" 2>&1; then
        echo "test_scan_shift: $case did not apply"
        cat "$work/$name.edit.log"
        status=1
        continue
    fi
    if python3 scripts/scan_shift.py "$work/$name.v" --work "$work/$name" ${PLATFORM_DIR:+--platform "$PLATFORM_DIR"} \
            > "$work/$name.log" 2>&1; then
        echo "test_scan_shift: $case passed the check"
        status=1
    elif ! grep -q "FAIL.*$expect" "$work/$name.log"; then
        echo "test_scan_shift: $case failed without '$expect'"
        grep FAIL "$work/$name.log" | head -5
        status=1
    else
        echo "test_scan_shift: $case fails as expected: $(grep -m1 FAIL "$work/$name.log")"
    fi
    rm -f "$work/$name.v"
done
exit $status
