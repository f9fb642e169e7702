#!/usr/bin/env bash
# usage: tests/four_state/run_bad.sh [build_dir]
# The lf_out queue's valid register loses its reset in a copy of the RTL. It then
# stays X, so the check must fail and name lf_out_valid. (A write pointer without reset
# no longer serves: the LF output queue's zone clock stops after reset, so the pointer's X
# never reaches lf_out_valid while the block is idle.)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "${1:-$root/build/four_state_bad}" && cd "${1:-$root/build/four_state_bad}" && pwd) || exit 1

# patched copy
rm -rf "$out/rtl"
mkdir -p "$out/rtl/models"
cp "$root"/rtl/*.sv "$out/rtl/" && cp "$root"/rtl/models/*.sv "$out/rtl/models/" || exit 1
target=$out/rtl/lfr_lf_out.sv
line="      lf_out_valid <= 1'b0;"
if [ "$(grep -cxF "$line" "$target")" -ne 1 ]; then
  echo "BAD-INPUT TEST BROKEN: the reset line of lf_out_valid was not found once in lfr_lf_out.sv"
  exit 1
fi
grep -vxF "$line" "$root/rtl/lfr_lf_out.sv" > "$target"
if [ "$(diff "$root/rtl/lfr_lf_out.sv" "$target" | grep -c '^<')" -ne 1 ]; then
  echo "BAD-INPUT TEST BROKEN: the patch did not remove exactly one line"
  exit 1
fi

RTL=$out/rtl bash "$root/scripts/four_state.sh" "$out/run" > "$out/check.log" 2>&1
status=$?
cat "$out/check.log"

if [ $status -ne 0 ] && grep -q "^FOUR-STATE FAIL" "$out/check.log" \
    && grep -q "^lf_out_valid: X or Z" "$out/check.log"; then
  echo "BAD-INPUT TEST PASS: the check failed on lf_out_valid as expected"
  exit 0
fi
echo "BAD-INPUT TEST FAIL: the check did not report lf_out_valid as unknown (exit $status)"
exit 1
