#!/usr/bin/env bash
# usage: tests/scan_shift/run_bad.sh [build_dir] or NETLIST CHAINS build_dir
# One chain is broken twice, by swapping two SI connections and by tying one SI
# to 0, and both the chain trace and the shift comparison must report it. A net
# named like an instance must fail the trace as well.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
case $# in
  0|1) netlist=$root/tests/scan_shift/small.v; chains=$root/tests/scan_shift/small_chains.tsv; dir=${1:-} ;;
  3) netlist=$1; chains=$2; dir=$3 ;;
  *) echo "usage: $0 [build_dir] or $0 NETLIST CHAINS build_dir"; exit 1 ;;
esac
out=$(mkdir -p "${dir:-$root/build/scan_shift_bad}" && cd "${dir:-$root/build/scan_shift_bad}" && pwd) || exit 1

failed=0
for mode in swap tie clash; do
  broken=$out/broken_$mode.v
  rm -f "$broken"
  if ! /usr/bin/python3 "$root/tests/scan_shift/scan_check.py" break "$netlist" "$chains" "$broken" --mode "$mode" \
      > "$out/break_$mode.log" 2>&1; then
    cat "$out/break_$mode.log"
    echo "BAD-INPUT TEST BROKEN: no $mode copy could be made"
    failed=1
    continue
  fi
  echo "$mode: $(cat "$out/break_$mode.log")"

  bash "$root/scripts/scan_shift.sh" "$broken" "$chains" "$out/run_$mode" > "$out/check_$mode.log" 2>&1
  status=$?
  grep "^structure:\|mismatch\|^SCAN-SHIFT" "$out/check_$mode.log"

  if [ "$mode" = clash ]; then
    grep -q "^structure: .* instance names are also net names" "$out/check_$mode.log"
    reported=$?
    what="the name clash"
  else
    chain=$(sed -n 's/^chain \([0-9]*\): .*/\1/p' "$out/break_$mode.log")
    grep -q "^structure: chain $chain:" "$out/check_$mode.log" \
      && grep -Eq "^chain +$chain: .* mismatches" "$out/check_$mode.log"
    reported=$?
    what="chain $chain in both the trace and the shift"
  fi
  if [ $status -ne 0 ] && [ $reported -eq 0 ] && grep -q "^SCAN-SHIFT FAIL" "$out/check_$mode.log"; then
    echo "$mode: failed as expected on $what"
  else
    echo "$mode: the check did not report $what (exit $status)"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "BAD-INPUT TEST PASS: every broken copy failed the check"
else
  echo "BAD-INPUT TEST FAIL"
fi
exit $failed
