#!/bin/sh
# Formal proofs of the mutants that the sign-off mutant check leaves alive.
#   sh scripts/mutant_proofs.sh WORK [CASE.sed ...]         each formal/mutant_*.sed must prove
#   sh scripts/mutant_proofs.sh --bad WORK [CASE.sed ...]   each tests/cases/mutant_*.sed must fail
set -u
mode=prove
if [ "${1:-}" = "--bad" ]; then
    mode=bad
    shift
fi
work=${1:?usage: mutant_proofs.sh [--bad] WORK [CASE.sed ...]}
shift
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)

if [ $# -gt 0 ]; then
    cases=$(for case in "$@"; do echo "$(cd "$(dirname "$case")" && pwd)/$(basename "$case")"; done)
elif [ $mode = prove ]; then
    cases=$(ls "$root"/formal/mutant_*.sed)
else
    cases=$(ls "$root"/tests/cases/mutant_*.sed)
fi
[ -n "$cases" ] || { echo "mutant_proofs: FAIL no mutation to run"; exit 1; }

status=0
for case in $cases; do
    name=$(basename "$case" .sed)
    file=$(sed -n 's,^# file: ,,p' "$case")
    proof=$(sed -n 's,^# proof: ,,p' "$case")
    expect=$(sed -n 's,^# expect: ,,p' "$case")
    module=$(basename "$file" .sv)
    sby_file=$root/formal/mutant_$proof.sby
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    if [ ! -f "$root/$file" ] || [ ! -f "$sby_file" ]; then
        echo "mutant_proofs: FAIL $case names a file or proof that does not exist"
        status=1
        continue
    fi

    # mutant copy: the module renamed, then the one change
    sed "s/^module $module\\b/module ${module}_mutant/" "$root/$file" > "$dir/renamed.sv"
    sed -f "$case" "$dir/renamed.sv" > "$dir/${module}_mutant.sv"
    changed=$(diff "$dir/renamed.sv" "$dir/${module}_mutant.sv" | grep -c '^>')
    if ! grep -q "^module ${module}_mutant\\b" "$dir/${module}_mutant.sv" || [ "$changed" != 1 ]; then
        echo "mutant_proofs: FAIL $case must change exactly one line of $file, changed $changed"
        status=1
        continue
    fi

    # The SBY file reads rtl/, tb/ and formal/ relative to its own folder.
    cp "$sby_file" "$dir/mutant_$proof.sby"
    for folder in rtl tb formal; do
        ln -s "$root/$folder" "$dir/$folder"
    done

    # state list of the original module, flattened with the same units cut
    sources=$(sed -n '/^\[files\]/,/^\[/p' "$sby_file" | grep -E '^(rtl|tb)/' | sed "s,^,$dir/,")
    boxes=$(grep -o -- '--blackboxed-module [a-z_0-9]*' "$sby_file" | tr '\n' ' ')
    if ! yosys -q -l "$dir/state.log" -p "read_slang -j 1 --top $module $boxes $(echo $sources);
            hierarchy -top $module; proc; flatten; write_json $dir/original.json" > /dev/null 2>&1 \
        || ! python3 "$root/formal/state_names.py" "$dir/original.json" "$module" \
            "$root/formal/mutant_$proof.sv" > "$dir/mutant_${proof}_state.svh" 2> "$dir/state_names.log"; then
        echo "mutant_proofs: FAIL $name: no state list, see $dir/state.log and $dir/state_names.log"
        status=1
        continue
    fi

    start=$(date +%s)
    (cd "$dir" && sby -j 2 -f "mutant_$proof.sby" > sby.log 2>&1)
    result=$?
    seconds=$(( $(date +%s) - start ))
    summary=$(grep -m1 -o 'DONE (.*' "$dir/sby.log" || echo "no summary")
    failed=$(grep 'summary: *failed assertion' "$dir/sby.log" | sed 's/.*summary: *//' | sort -u | head -5)

    if [ $mode = prove ]; then
        if [ $result -eq 0 ] && grep -q 'DONE (PASS' "$dir/sby.log"; then
            echo "mutant_proofs: $name proved in ${seconds} s ($summary)"
        else
            echo "mutant_proofs: FAIL $name not proved in ${seconds} s ($summary), see $dir/sby.log"
            [ -n "$failed" ] && echo "$failed"
            status=1
        fi
    else
        if [ $result -eq 0 ]; then
            echo "mutant_proofs: FAIL $case was proved"
            status=1
        elif [ -z "$expect" ] || ! grep -q 'DONE (FAIL' "$dir/sby.log" \
                || ! echo "$failed" | grep -q "$expect"; then
            echo "mutant_proofs: FAIL $case ends in ${seconds} s ($summary) without a failed '$expect', see $dir/sby.log"
            status=1
        else
            echo "mutant_proofs: $case fails as expected in ${seconds} s ($summary)"
            echo "$failed"
        fi
    fi
done
exit $status
