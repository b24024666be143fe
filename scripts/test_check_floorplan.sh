#!/bin/sh
# The floorplan check must pass the flow's database and fail each bad case
# in tests/cases/floorplan_*, with the message that the case expects.
set -u
placed=$1
floorplan=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

check() {
    PLACED_ODB=$1 FLOORPLAN_ODB=$floorplan SETTINGS=$2 LEGAL=${LEGAL:-1} \
        openroad -no_init -exit scripts/check_floorplan.tcl > "$work/log" 2>&1
}

if ! check "$placed" flow/config.mk; then
    echo "test_check_floorplan: the flow's own database fails"
    tail -20 "$work/log"
    status=1
fi

for case in tests/cases/floorplan_*; do
    expect=$(sed -n 's/^# expect: //p' "$case")
    settings=flow/config.mk
    database=$placed
    case $case in
        *.tcl)
            GOOD_ODB=$placed BAD_ODB=$work/bad.odb openroad -no_init -exit "$case" > "$work/edit.log" 2>&1 || {
                echo "test_check_floorplan: $case did not apply"; status=1; continue; }
            database=$work/bad.odb ;;
        *.sed)
            sed -f "$case" flow/config.mk > "$work/config.mk"
            if cmp -s flow/config.mk "$work/config.mk"; then
                echo "test_check_floorplan: $case changed nothing"; status=1; continue
            fi
            settings=$work/config.mk ;;
    esac
    if check "$database" "$settings"; then
        echo "test_check_floorplan: $case passed the check"
        status=1
    elif ! grep -qF "FAIL $expect" "$work/log"; then
        echo "test_check_floorplan: $case failed without '$expect'"
        grep FAIL "$work/log" | head -5
        status=1
    else
        echo "test_check_floorplan: $case fails as expected"
    fi
done
exit $status
