#!/usr/bin/env bash
# The power verdict must pass on the reports measured on the placed database and fail on each
# broken copy of them. The reports measured after clock tree synthesis miss the idle limit.
set -uo pipefail
cd "$(dirname "$0")/../.."

here=tests/power
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3
    local output code
    output=$(python3 scripts/power_judge.py verdict --dir "$here/$name" --corner tt --info ss 2>&1)
    code=$?
    if [[ $status == pass && $code -eq 0 ]] || [[ $status == fail && $code -ne 0 && $output == *"$message"* ]]; then
        echo "ok: $name ($status)"
        passed=$((passed + 1))
    else
        echo "FAILED: $name should $status${message:+ with '$message'}"
        echo "$output" | tail -5
        failed=$((failed + 1))
    fi
}

expect placed pass ""
expect clock_tree fail "FAIL idle/full"
expect idle_gates_open fail "did not pass the bench"
expect idle_mislabeled fail "prints no FIGURE idle_start_ns"
expect quarter_over_limit fail "FAIL quarter/full"
expect full_over_limit fail "FAIL full "
expect idle_over_limit fail "FAIL idle/full"
expect missing_figure fail "prints no FIGURE quarter_end_ns"
expect low_annotation fail "of the pins have activity from the run"
expect gate_mismatch fail "prints other figures than the RTL"
expect missing_report fail "power_tt.json is missing"

# the window step alone, as the driver calls it
output=$(python3 scripts/power_judge.py window --log "$here/missing_figure/quarter/rtl.log" --name quarter 2>&1)
if [[ $? -ne 0 && $output == *"prints no FIGURE quarter_end_ns"* ]]; then
    echo "ok: window without its figure (fail)"
    passed=$((passed + 1))
else
    echo "FAILED: window without its figure should fail"
    failed=$((failed + 1))
fi

# the driver stops before any build when an input is missing
driver() {
    local name=$1 message=$2
    shift 2
    local output
    output=$(scripts/power_ratios.sh --out "$scratch/$name" --work "$scratch/work" "$@" 2>&1)
    if [[ $? -ne 0 && $output == *"$message"* ]]; then
        echo "ok: driver $name (fail)"
        passed=$((passed + 1))
    else
        echo "FAILED: driver $name should fail with '$message'"
        echo "$output" | tail -3
        failed=$((failed + 1))
    fi
}
scratch=$(mktemp -d)
driver missing_database "no database" --odb "$scratch/none.odb"
driver missing_parasitics "no parasitics" --odb "$here/run.sh" --spef "$scratch/none.spef"
rm -rf "$scratch"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
