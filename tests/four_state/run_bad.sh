#!/usr/bin/env bash
# usage: tests/four_state/run_bad.sh [build_dir]
# Each case takes one reset out of a copy of the RTL, so the check must fail and name the
# signal or register read that is left unknown.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "${1:-$root/build/four_state_bad}" && cd "${1:-$root/build/four_state_bad}" && pwd) || exit 1

failed=0
passed=0

copy_rtl() {
  local from=$1 name=$2
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name/rtl/models"
  cp "$from"/*.sv "$out/$name/rtl/" && cp "$from"/models/*.sv "$out/$name/rtl/models/"
}

# removed and added line counts of the patched file against its source
patch_matches() {
  local source=$1 target=$2 removed=$3 added=$4
  [ "$(diff "$source" "$target" | grep -c '^<')" -eq "$removed" ] \
    && [ "$(diff "$source" "$target" | grep -c '^>')" -eq "$added" ]
}

run_case() {
  local name=$1 pattern=$2 what=$3
  RTL=$out/$name/rtl bash "$root/scripts/four_state.sh" "$out/$name/run" > "$out/$name/check.log" 2>&1
  local status=$?
  cat "$out/$name/check.log"
  if [ $status -ne 0 ] && grep -q "^FOUR-STATE FAIL" "$out/$name/check.log" \
      && grep -q "$pattern" "$out/$name/check.log"; then
    echo "BAD-INPUT TEST PASS ($name): the check failed on $what as expected"
    passed=$((passed + 1))
  else
    echo "BAD-INPUT TEST FAIL ($name): the check did not report $what as unknown (exit $status)"
    failed=1
  fi
}

broken() {
  echo "BAD-INPUT TEST BROKEN ($1): $2"
  exit 1
}

# lf_out_valid's flop without reset
# A write pointer without reset no longer serves: the LF output queue's zone clock stops
# after reset, so the pointer's X never reaches lf_out_valid while the block is idle.
copy_rtl "$root/rtl" lf_out_valid || broken lf_out_valid "the RTL could not be copied"
source=$root/rtl/lfr_lf_out.sv
target=$out/lf_out_valid/rtl/lfr_lf_out.sv
line="      valid_q <= 1'b0;"
[ "$(grep -cxF "$line" "$source")" -eq 1 ] \
  || broken lf_out_valid "the reset line of valid_q was not found once in lfr_lf_out.sv"
grep -vxF "$line" "$source" > "$target"
patch_matches "$source" "$target" 1 0 || broken lf_out_valid "the patch did not remove exactly one line"
run_case lf_out_valid "lf_out_valid\(: X or Z\|=x\)" lf_out_valid

# pending without reset, seen as STATUS bit 1
copy_rtl "$root/rtl" pending || broken pending "the RTL could not be copied"
source=$root/rtl/lfr_regs.sv
target=$out/pending/rtl/lfr_regs.sv
line="      pending <= 1'b0;"
[ "$(grep -cxF "$line" "$source")" -eq 1 ] \
  || broken pending "the reset line of pending was not found once in lfr_regs.sv"
grep -vxF "$line" "$source" > "$target"
patch_matches "$source" "$target" 1 0 || broken pending "the patch did not remove exactly one line"
run_case pending "^apb read of STATUS: X or Z.*unknown bits 0x00000002$" "STATUS bit 1"

# refused_flag without reset, seen as STATUS bit 4
copy_rtl "$root/rtl" refused_flag || broken refused_flag "the RTL could not be copied"
source=$root/rtl/lfr_regs.sv
target=$out/refused_flag/rtl/lfr_regs.sv
sed -e "/^    if (rst)\$/{N;N;s/^    if (rst)\n      refused_flag <= 1'b1;\n    else if (acc_valid \&\& refused)\$/    if (acc_valid \&\& refused)/}" \
  "$source" > "$target"
patch_matches "$source" "$target" 3 1 \
  || broken refused_flag "the reset arm of refused_flag was not replaced exactly once in lfr_regs.sv"
run_case refused_flag "^apb read of STATUS: X or Z.*unknown bits 0x00000010$" "STATUS bit 4"

# tf_in_ready opened by the reset one cycle ahead, seen after rst_n rises
copy_rtl "$root/rtl" tf_in_ready || broken tf_in_ready "the RTL could not be copied"
source=$root/rtl/lfr_ingress.sv
target=$out/tf_in_ready/rtl/lfr_ingress.sv
line="  assign tf_in_ready = tf_ready_q & zone_open & !rst_port;"
[ "$(grep -cxF "$line" "$source")" -eq 1 ] \
  || broken tf_in_ready "the tf_in_ready line was not found once in lfr_ingress.sv"
sed -e "s/^  assign tf_in_ready = tf_ready_q & zone_open & !rst_port;\$/  assign tf_in_ready = (tf_ready_q | rst_ahead) \& zone_open \& !rst_port;/" "$source" > "$target"
patch_matches "$source" "$target" 1 1 || broken tf_in_ready "the patch did not change exactly one line"
run_case tf_in_ready "core reset: lf_in_ready=0 tf_in_ready=1" "tf_in_ready after rst_n rises"

if [ $failed -ne 0 ]; then
  echo "BAD-INPUT TEST FAIL: not every bad input failed the check"
  exit 1
fi
echo "BAD-INPUT TEST PASS: $passed bad inputs failed the check as expected"
exit 0
