#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../../rtl" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

prove() {
    local name=$1 source=$2
    mkdir -p "$work/$name"
    cp "$here/allocator_bound.sby" "$here/allocator_bound.sv" "$work/$name/"
    cp "$source" "$work/$name/qm_allocator.v"
    local start=$SECONDS
    (cd "$work/$name" && timeout 600 sby -f allocator_bound.sby > sby.log 2>&1)
    local code=$?
    grep 'failed assertion' "$work/$name/sby.log"
    echo "$(tail -1 "$work/$name/sby.log") in $((SECONDS - start)) s"
    return $code
}

# CURRENT ALLOCATOR
prove rtl "$rtl/qm_allocator.v"
if [ $? -eq 0 ]; then
    echo "PASS allocator_bound: every head is popped within eight open cycles"
else
    echo "FAIL allocator_bound: the bound was not proved"
    status=1
fi

# POINTER THAT SKIPS EXCLUDED HEADS
# The mutant moves each pointer on every grant, so a head that the other side's bank excluded
# can be passed over.
sed 's/ & (\(west\|east\)_grant == \1_free);/;/' "$rtl/qm_allocator.v" > "$work/mutant.v"
changed=$(diff "$rtl/qm_allocator.v" "$work/mutant.v" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
    echo "FAIL allocator_bound: the mutant changed $changed lines, not the two pointer updates"
    status=1
else
    # sby exits with 2 on a counterexample. A pass, an error, a time-out or a counterexample to
    # other properties alone fails this check.
    prove mutant "$work/mutant.v"
    code=$?
    if [ $code -eq 2 ] && grep -q 'failed assertion allocator_bound\.bound ' "$work/mutant/sby.log"; then
        echo "PASS allocator_bound: the proof finds a head waiting too long on the mutant"
    else
        echo "FAIL allocator_bound: sby returned $code on the mutant, not a counterexample to the bound"
        status=1
    fi
fi
exit $status
