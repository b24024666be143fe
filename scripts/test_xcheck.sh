#!/bin/sh
# The four-state check must fail each bad case in tests/cases/xcheck_*.sv,
# with the message that the case expects.
set -u
work=$1
status=0
mkdir -p "$work"

for case in tests/cases/xcheck_*.sv; do
    name=$(basename "$case" .sv)
    expect=$(sed -n 's,^// expect: ,,p' "$case")
    if sh scripts/xcheck.sh "$work/$name" "$case" > "$work/$name.log" 2>&1; then
        echo "test_xcheck: $case passed the check"
        status=1
    elif ! grep -q "FAIL $expect" "$work/$name.log"; then
        echo "test_xcheck: $case failed without '$expect'"
        grep FAIL "$work/$name.log" | head -5
        status=1
    else
        echo "test_xcheck: $case fails as expected: $(grep -m1 FAIL "$work/$name.log")"
    fi
done
exit $status
