#!/usr/bin/env bash
# usage: tests/spares/run_bad.sh [work_dir]
# The committed case must pass the spare check. Copies of it with one grid group
# removed, eleven bank OA222 removed, one revision tie's opposite moved a site away, or a
# spare flop at the end of its chain must each fail on the rule they break.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir=$root/tests/spares
out=$(mkdir -p "${1:-$root/build/spares_bad}" && cd "${1:-$root/build/spares_bad}" && pwd) || exit 1
cd "$root"

check() {
  python3 scripts/check_spares.py --def "$1" --chains "$case_dir/case_chains.tsv"
}

failed=0
check "$case_dir/case.def" > "$out/good.log" 2>&1
status=$?
tail -1 "$out/good.log"
if [ $status -ne 0 ]; then
  echo "good: the committed case does not pass (exit $status)"
  failed=1
fi

for mode in group bank revision; do
  case $mode in
    group) expect='^FAIL grid groups: 27, plan 28' ;;
    bank) expect="^FAIL bank cluster: 97 cells \\(plan 108\\), short of release 2.1's kinds: oa222 11 of 12" ;;
    revision) expect='^FAIL revision ties beside their opposites: 7 of 8, bit 3: not abutted' ;;
  esac
  broken=$out/broken_$mode.def
  if ! python3 "$case_dir/make_case.py" break "$case_dir/case.def" "$broken" --mode $mode > "$out/break_$mode.log" 2>&1; then
    cat "$out/break_$mode.log"
    echo "$mode: no broken copy could be made"
    failed=1
    continue
  fi
  check "$broken" > "$out/check_$mode.log" 2>&1
  status=$?
  grep '^FAIL\|^SPARES' "$out/check_$mode.log"
  if [ $status -eq 1 ] && grep -Eq "$expect" "$out/check_$mode.log"; then
    echo "$mode: failed as expected"
  else
    echo "$mode: the check did not report the broken rule (exit $status)"
    failed=1
  fi
done

# a chain table whose first spare flop is moved to the end of its chain
awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && !moved && $3 ~ /^spare_/ { $2 = 99999; moved = 1 } { print }' \
  "$case_dir/case_chains.tsv" > "$out/broken_tail.tsv"
python3 scripts/check_spares.py --def "$case_dir/case.def" --chains "$out/broken_tail.tsv" > "$out/check_tail.log" 2>&1
status=$?
grep '^FAIL\|^SPARES' "$out/check_tail.log"
if [ $status -eq 1 ] && grep -Eq '^FAIL chains ending on a spare flop: 1' "$out/check_tail.log"; then
  echo "tail: failed as expected"
else
  echo "tail: the check did not report the broken rule (exit $status)"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "BAD-INPUT TEST PASS: every broken copy failed the check"
else
  echo "BAD-INPUT TEST FAIL"
fi
exit $failed
