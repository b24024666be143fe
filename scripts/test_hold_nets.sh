#!/bin/sh
# Each bad case in tests/cases/hold_nets_*.sed edits the DEF that the ECO's
# held shapes come from, and must make scripts/check_hold_nets.tcl fail with
# the message that the case expects.
set -u
database=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
trap 'exit 1' INT TERM
status=0
found=0
for case in tests/cases/hold_nets_*.sed; do
    [ -e "$case" ] || continue
    found=1
    expect=$(sed -n 's/^# expect: //p' "$case")
    if [ -z "$expect" ]; then
        echo "test_hold_nets: $case states no expected failure"; status=1; continue
    fi
    ODB=$database WORK=$work DEF_EDIT=$case openroad -no_init -exit scripts/check_hold_nets.tcl > "$work/case.log" 2>&1
    if [ $? -eq 0 ]; then
        echo "test_hold_nets: $case passed the check"; status=1
    elif ! grep 'FAIL check_hold_nets:' "$work/case.log" | grep -qF "$expect"; then
        echo "test_hold_nets: $case failed without '$expect'"
        grep 'FAIL' "$work/case.log" | head -5
        status=1
    else
        echo "test_hold_nets: $case fails as expected"
        grep 'FAIL check_hold_nets:' "$work/case.log" | grep -F "$expect" | head -1
    fi
done
if [ $found -eq 0 ]; then
    echo "test_hold_nets: no case in tests/cases"; status=1
fi
exit $status
