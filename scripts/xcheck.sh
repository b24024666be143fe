#!/bin/sh
# Four-state RTL simulation in Icarus: no control output of mvbf may be
# unknown after reset. Further sources (a bad case from tests/cases/) are
# compiled in as extra top modules named after their files.
set -u
work=$1
shift
mkdir -p "$work"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
    echo "xcheck: FAIL the RTL file list in design.json is not read"; exit 1; }
tops="-s mvbf_xcheck"
for extra in "$@"; do
    tops="$tops -s $(basename "$extra" .sv)"
done

if ! iverilog -g2012 -o "$work/xcheck.vvp" $tops $files rtl/macros/*.sv tb/mvbf_icg_model.sv \
        tb/mvbf_xcheck.sv "$@" > "$work/iverilog.log" 2>&1; then
    echo "xcheck: FAIL iverilog did not compile the RTL"
    grep -v "sorry: constant selects" "$work/iverilog.log" | head -20
    exit 1
fi
echo "xcheck: compiled, $(grep -c 'sorry: constant selects' "$work/iverilog.log") notes on constant selects in always_* processes"

timeout 600 vvp -n "$work/xcheck.vvp" ${PLUSARGS:-} > "$work/vvp.log" 2>&1
status=$?
cat "$work/vvp.log"
if [ $status -ne 0 ]; then
    echo "xcheck: FAIL vvp ended with status $status"
    exit 1
fi
grep -q "^mvbf_xcheck: PASS" "$work/vvp.log" || exit 1
