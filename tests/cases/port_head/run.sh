#!/bin/bash
# Proves the core port's head invariant (port_head.sby) on the RTL, and checks
# that the proof fails on a copy whose next-slot select reads the head slot's
# own select. Exits non-zero unless the first passes and the second fails.
set -u
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../../rtl" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

prove() {
    local name=$1 source=$2
    mkdir -p "$work/$name"
    cp "$here/port_head.sby" "$work/$name/"
    cp "$source" "$work/$name/qm_core_port.v"
    sed -i "s|\.\./\.\./\.\./rtl/|$rtl/|" "$work/$name/port_head.sby"
    (cd "$work/$name" && timeout 600 sby -f port_head.sby > sby.log 2>&1)
    local code=$?
    tail -1 "$work/$name/sby.log"
    return $code
}

prove rtl "$rtl/qm_core_port.v"
if [ $? -eq 0 ]; then
    echo "PASS port_head: the head invariant holds"
else
    echo "FAIL port_head: the head invariant was not proved"
    status=1
fi

sed 's/next_select | ({4{head_onehot\[(n + SLOTS - 1) % SLOTS\]}} \& slot_select/next_select | ({4{head_onehot[n]}} \& slot_select/' \
    "$rtl/qm_core_port.v" > "$work/mutant.v"
if cmp -s "$work/mutant.v" "$rtl/qm_core_port.v"; then
    echo "FAIL port_head: the mutant could not be made"
    status=1
else
    # sby exits with 2 when it finds a counterexample; a pass, an error or a
    # time-out on the mutant fails this check.
    prove mutant "$work/mutant.v"
    code=$?
    if [ $code -eq 2 ]; then
        echo "PASS port_head: the proof finds a counterexample on the mutant"
    else
        echo "FAIL port_head: sby returned $code on the mutant, not a counterexample"
        status=1
    fi
fi
exit $status
