#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/bist
mkdir -p "$work"

engine_rtl="$root/rtl/qm_mbist_march.v $root/rtl/qm_mbist_compare.v $root/rtl/qm_slice_mbist.v $root/rtl/qm_top_mbist.v"
wrappers="$root/rtl/qm_sram_sp_256x64.v $root/rtl/qm_sram_2p_128x64.v $root/rtl/qm_sram_2p_64x64.v"
faulty_models="$root/tests/cases/bist/bist_fault_array.v $root/tests/cases/bist/faulty_fakeram_256x64.v $root/tests/cases/bist/faulty_fakeregfile_128x64.v $root/tests/cases/bist/faulty_fakeregfile_64x64.v"

# BUILD
# Icarus by default, Verilator with the argument verilator.
simulator=${1:-icarus}
case $simulator in
  icarus)
    iverilog -g2012 -o "$work/clean.vvp" "$root/tests/cases/bist/bist_tb.v" $engine_rtl $wrappers $root/model/macros/*.v || exit 1
    iverilog -g2012 -DFAULTY_MACROS -o "$work/faulty.vvp" "$root/tests/cases/bist/bist_tb.v" $engine_rtl $wrappers $faulty_models || exit 1
    simulate() { local image=$1; shift; vvp -n "$work/$image.vvp" "$@"; }
    ;;
  verilator)
    for image in clean faulty; do
      if [ $image = clean ]; then models="$root/model/macros/*.v"; defines=; else models=$faulty_models; defines=-DFAULTY_MACROS; fi
      verilator --binary -j 2 --timing -Wno-fatal -Wno-lint -Wno-style $defines --top-module bist_tb -Mdir "$work/verilator_$image" \
        "$root/tests/cases/bist/bist_tb.v" $engine_rtl $wrappers $models > "$work/verilator_$image.log" 2>&1 || { echo "verilator build of $image failed"; exit 1; }
    done
    simulate() { local image=$1; shift; "$work/verilator_$image/Vbist_tb" "$@"; }
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 1
    ;;
esac

passed=0
failed=0

report() {
  local name=$1 verdict=$2 ok=$3
  printf '%-60s %s\n' "$name" "$verdict"
  if [ "$ok" = yes ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# CLEAN MACROS
for run in "clean march, macro models|clean|" "clean march, faulty models without a fault|faulty|" "abort and restart, macro models|clean|+abort_cycle=700"; do
  IFS='|' read -r name image args <<< "$run"
  result=$(simulate $image $args | grep '^BIST')
  if [ "$result" = "${result#BIST CLEAN PASS}" ]; then
    report "$name" "failed ($result)" no
  else
    report "$name" "passed" yes
  fi
done

# FAULTS
# Aggressor rows lie below and above the victim row. Column 63 is 0 in every background, so
# coupling within it must be found by the march elements alone. The intra-word bit pairs differ
# only in column bit 5 or bit 4, so only one non-solid background separates them.
run_fault() {
  local macro=$1 type=$2 index=$3 fault=$4 where=$5 victim_row=$6 victim_bit=$7 aggressor_row=$8 aggressor_bit=$9
  local result
  result=$(simulate faulty +fault_type=$type +fault_index=$index +fault=$fault \
    +victim_row=$victim_row +victim_bit=$victim_bit +aggressor_row=$aggressor_row +aggressor_bit=$aggressor_bit | grep '^BIST')
  case $result in
    "BIST DETECTED"*) report "$macro[$index] $fault $where" detected yes ;;
    *)                report "$macro[$index] $fault $where" "missed ($result)" no ;;
  esac
}

for macro_spec in "token_256x64 1 8 90 37 200" "state_128x64 2 4 90 37 117" "wake_64x64 3 2 42 9 57"; do
  read -r macro type count victim low high <<< "$macro_spec"
  index=0
  next() { index=$(( (index + 1) % count )); }

  for fault in stuck_at_0 stuck_at_1 transition_up transition_down; do
    run_fault $macro $type $index $fault "cell" $victim 37 0 0
    next
  done

  for fault in coupling_up_0 coupling_up_1 coupling_down_0 coupling_down_1 coupling_up_invert coupling_down_invert; do
    run_fault $macro $type $index $fault "other word, column 63, aggressor below" $victim 63 $low 63
    next
    run_fault $macro $type $index $fault "other word, column 63, aggressor above" $victim 63 $high 63
    next
    run_fault $macro $type $index $fault "other word, aggressor bit 12 below" $victim 37 $low 12
    next
    run_fault $macro $type $index $fault "other word, aggressor bit 12 above" $victim 37 $high 12
    next
    run_fault $macro $type $index $fault "same word, aggressor bit 5" $victim 37 $victim 5
    next
    run_fault $macro $type $index $fault "same word, aggressor bit 53" $victim 37 $victim 53
    next
  done

  run_fault $macro $type $index address_none "no cell" $victim 0 0 0
  next
  for fault in address_wrong address_multi_and address_multi_or; do
    run_fault $macro $type $index $fault "other row below" $victim 0 $low 0
    next
    run_fault $macro $type $index $fault "other row above" $victim 0 $high 0
    next
  done

  if [ "$type" != 1 ]; then
    run_fault $macro $type $index write_none "write port, no cell" $victim 0 0 0
    next
    run_fault $macro $type $index read_none "read port, no cell" $victim 0 0 0
    next
    for fault in write_wrong write_multi read_wrong read_multi_and read_multi_or; do
      run_fault $macro $type $index $fault "other row below" $victim 0 $low 0
      next
      run_fault $macro $type $index $fault "other row above" $victim 0 $high 0
      next
    done
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
