#!/bin/sh
# Each bad case in tests/cases/layout_* must make the layout report fail
# with the message that the case expects.
# Cases run on placement estimates, since an edited copy of the database
# no longer matches the SPEF of the original.
set -u
database=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
trap 'exit 1' INT TERM
status=0
unset SPEF_SLOW SPEF_FAST

report() {
    ODB=$1 openroad -no_init -threads 2 -exit scripts/report_layout.tcl > "$2" 2>&1
}

report "$database" "$work/good.log"
grep '^FAIL' "$work/good.log" > "$work/good.fail"
if [ -s "$work/good.fail" ]; then
    echo "test_report_layout: the flow's own database misses these already:"
    cat "$work/good.fail"
fi

for case in tests/cases/layout_*.tcl tests/cases/layout_*.env; do
    [ -e "$case" ] || continue
    expect=$(sed -n 's/^# expect: //p' "$case")
    if [ -z "$expect" ]; then
        echo "test_report_layout: $case states no expected failure"; status=1; continue
    fi
    case $case in
        *.tcl)
            GOOD_ODB=$database BAD_ODB=$work/bad.odb openroad -no_init -threads 2 -exit "$case" > "$work/edit.log" 2>&1 || {
                echo "test_report_layout: $case did not apply"; tail -5 "$work/edit.log"; status=1; continue; }
            report "$work/bad.odb" "$work/case.log"
            result=$? ;;
        *.env)
            (
                while IFS= read -r line; do
                    case $line in '#'*|'') continue ;; esac
                    export "${line%%=*}=${line#*=}"
                done < "$case"
                report "$database" "$work/case.log"
            )
            result=$? ;;
    esac
    if [ $result -eq 0 ]; then
        echo "test_report_layout: $case passed the report"
        status=1
    elif ! grep -qF "FAIL $expect" "$work/case.log"; then
        echo "test_report_layout: $case failed without '$expect'"
        grep '^FAIL' "$work/case.log" | head -5
        status=1
    elif grep -qF "FAIL $expect" "$work/good.fail"; then
        echo "test_report_layout: $case fails as expected, but so does the flow's own database"
    else
        echo "test_report_layout: $case fails as expected"
        grep -F "FAIL $expect" "$work/case.log" | head -1
    fi
done
exit $status
