#!/bin/sh
# Each bad view in tests/cases/handoff_* (a sed or awk script on one view)
# must fail the read-back with the message that the case expects.
set -u
views=$HANDOFF_DIR
work=${WORK:?WORK is not set}/cases
rm -rf "$work"
mkdir -p "$work"
status=0

cases=0
for case in tests/cases/handoff_*.sed tests/cases/handoff_*.awk; do
    [ -e "$case" ] || continue
    cases=$((cases + 1))
    name=$(basename "${case%.*}")
    view=$(sed -n 's/^# view: //p' "$case")
    part=$(sed -n 's/^# part: //p' "$case")
    expect=$(sed -n 's/^# expect: //p' "$case")
    if [ -z "$view" ] || [ -z "$part" ] || [ -z "$expect" ]; then
        echo "test_handoff_readback: $case lacks its view, part or expected failure"; status=1; continue
    fi
    copy=$work/$name
    mkdir -p "$copy"
    for file in "$views"/*; do ln -s "$file" "$copy/$(basename "$file")"; done
    rm "$copy/$view"
    case $case in
        *.awk) awk -f "$case" "$views/$view" > "$copy/$view" ;;
        *) sed -f "$case" "$views/$view" > "$copy/$view" ;;
    esac
    if cmp -s "$views/$view" "$copy/$view"; then
        echo "test_handoff_readback: $case changed nothing"; status=1; continue
    fi

    # the part must pass on the view as delivered, and fail on the bad copy
    if ! HANDOFF_DIR=$views PARTS=$part WORK=$work/$name.good openroad -no_init -threads 2 -exit \
        scripts/handoff_readback.tcl > "$work/$name.good.log" 2>&1; then
        echo "test_handoff_readback: $case: part $part fails on the delivered views"
        grep '^FAIL' "$work/$name.good.log" | head -3
        status=1
        continue
    fi
    if HANDOFF_DIR=$copy PARTS=$part WORK=$work/$name.bad openroad -no_init -threads 2 -exit \
        scripts/handoff_readback.tcl > "$work/$name.log" 2>&1; then
        echo "test_handoff_readback: $case passed the read-back"
        status=1
    elif ! grep -qF "FAIL $expect" "$work/$name.log"; then
        echo "test_handoff_readback: $case failed without '$expect'"
        grep '^FAIL' "$work/$name.log" | head -3
        status=1
    else
        echo "test_handoff_readback: $case fails as expected"
        grep -F "FAIL $expect" "$work/$name.log" | head -1
    fi
done
if [ "$cases" -eq 0 ]; then
    echo "test_handoff_readback: no case in tests/cases"
    exit 1
fi
exit $status
