#!/bin/bash
# Shows the sign-off electrical check failing on a slice input pin above the
# top's 320 ps slew limit, in every mode. A copy of the top's sign-off
# configuration reads the top database given as $1 (default: the route stage's)
# and the SDC given as $2 (default: constraints/qm_top.sdc) with bad_load.sdc
# after it in every mode, and runs only the electrical check. Exits 0 when that
# check fails and its slew report of every mode and corner holds u_slice0/cfg_write
# over the 320 ps limit, 1 otherwise. The check reads a copy of the database in
# which the pin's net has a wire (one_wire.tcl adds one where it has none), since
# extraction needs a routed net. Give a database with its clock tree, or the
# unbuffered clock fails the check too.
#
# usage: tests/cases/slice_pin_slew/run.sh [TOP.odb] [TOP.sdc]
# Run from the project's root; results go to $WORK (default build/slice_pin_slew/).
set -u
odb=${1:-build/qm_top/9_global_route.odb}
sdc=${2:-constraints/qm_top.sdc}
here=tests/cases/slice_pin_slew
work=${WORK:-build/slice_pin_slew}
mkdir -p "$work"
for f in "$odb" "$sdc" signoff/qm_top.toml; do
    [ -f "$f" ] || { echo "FAIL slice_pin_slew: $f is missing"; exit 1; }
done

IN_DB=$odb OUT_DB=$work/top.odb PIN=u_slice0/cfg_write \
    openroad -no_init -no_splash -exit $here/one_wire.tcl > "$work/one_wire.log" 2>&1 \
    || { echo "FAIL slice_pin_slew: one_wire.tcl failed; see $work/one_wire.log"; exit 1; }
grep "^one wire" "$work/one_wire.log"

# The configuration differs from signoff/qm_top.toml in its database and in the
# SDC list of each mode.
python3 - "$work/top.odb" "$sdc" "$here/bad_load.sdc" signoff/qm_top.toml "$work/qm_top.toml" <<'PY' || exit 1
import re, sys
odb, sdc, bad, src, dst = sys.argv[1:]
text = open(src).read()
text, n_odb = re.subn(r'^odb = ".*"$', f'odb = "{odb}"', text, flags=re.M)
text, n_sdc = re.subn(r'^sdc = \["constraints/qm_top.sdc"\]$', f'sdc = ["{sdc}", "{bad}"]', text, flags=re.M)
if n_odb != 1 or n_sdc < 3:
    sys.exit(f"FAIL slice_pin_slew: {n_odb} odb and {n_sdc} mode lines replaced in {src}")
open(dst, "w").write(text)
PY

signoff run "$work/qm_top.toml" --only electrical --out "$work/signoff" > "$work/signoff.log" 2>&1
code=$?
grep -E "^(PASS|FAIL|ERROR) +electrical|^SIGNOFF" "$work/signoff.log"
if [ $code -ne 1 ] || ! grep -q "^FAIL *electrical" "$work/signoff.log"; then
    echo "FAIL slice_pin_slew: the electrical check did not fail (exit $code; see $work/signoff.log)"
    exit 1
fi
status=0
for mode in func shift bist; do
    for corner in SS TT FF; do
        report=$work/signoff/timing/$mode/$corner/max_slew.rpt
        line=$(grep -E "^u_slice0/cfg_write +0\.320000 .*VIOLATED" "$report" 2>/dev/null | head -1)
        if [ -n "$line" ]; then
            echo "$mode $corner: $line"
        else
            echo "FAIL slice_pin_slew: $mode $corner: no slew violation at u_slice0/cfg_write in $report"
            status=1
        fi
    done
done
[ $status -eq 0 ] && echo "PASS slice_pin_slew: the electrical check fails on u_slice0/cfg_write in every mode and corner"
exit $status
