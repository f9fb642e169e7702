#!/usr/bin/env bash
# usage: tests/spares/run_bad.sh [work_dir]
# The committed case must pass the spare check. Copies of it with one grid group
# removed, eleven bank OA222 removed, one revision tie's opposite moved a site away, or a
# spare flop at the end of its chain must each fail on the rule they break.
# After a metal-only change (--after-eco), the committed case passes with no spare used and
# revision 0x02, and a change that uses four spares and sets revision 0x03 passes. The same
# change with a used NAND2 input left open, with the used flop taken off its chain, with
# both ties of revision bit 0 connected, or judged against revision 0x02 must fail.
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

# after a metal-only change
eco() {
  local name=$1 def=$2 revision=$3 expect=$4 want=$5
  python3 scripts/check_spares.py --def "$def" --chains "$case_dir/case_chains.tsv" --after-eco --revision "$revision" \
    > "$out/check_$name.log" 2>&1
  local status=$?
  grep '^used spares\|^FAIL\|^SPARES' "$out/check_$name.log"
  if [ $status -eq "$want" ] && grep -Eq "$expect" "$out/check_$name.log"; then
    echo "$name: exit $status as expected"
  else
    echo "$name: exit $status, expected $want with '$expect'"
    failed=1
  fi
}

eco eco_none "$case_dir/case.def" 0x02 '^used spares: 0 ' 0
for mode in good open unchained both; do
  if ! python3 "$case_dir/make_case.py" eco "$case_dir/case.def" "$out/eco_$mode.def" --mode $mode > "$out/make_eco_$mode.log" 2>&1; then
    cat "$out/make_eco_$mode.log"
    echo "eco_$mode: no changed copy could be made"
    failed=1
  fi
done
eco eco_good "$out/eco_good.def" 0x03 '^ok   revision byte from the ties: 0x03, expected 0x03' 0
eco eco_open "$out/eco_open.def" 0x03 "^FAIL used spare inputs on a spare tie or a driven net: 9 of 10 \['spare_g13_nand2_00/B open'\]" 1
eco eco_unchained "$out/eco_unchained.def" 0x03 "^FAIL used spare flops stitched, SI and SE connected: 0 of 1 \['spare_bank_strobe_flop_00'\]" 1
eco eco_both "$out/eco_both.def" 0x03 '^FAIL revision ties beside their opposites: 7 of 8, bit 0: 2 ties of the pair connected' 1
eco eco_byte "$out/eco_good.def" 0x02 '^FAIL revision byte from the ties: 0x03, expected 0x02' 1

if [ $failed -eq 0 ]; then
  echo "BAD-INPUT TEST PASS: every broken copy failed the check"
else
  echo "BAD-INPUT TEST FAIL"
fi
exit $failed
