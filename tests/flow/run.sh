#!/usr/bin/env bash
# The floorplan check must pass on a legal floorplan and fail on each broken copy of it.
set -uo pipefail
cd "$(dirname "$0")/../.."

here=tests/flow
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3
    shift 3
    local output
    output=$(python3 scripts/check_floorplan.py --reports "$here/$name" --config flow/config.mk "$@" 2>&1)
    local code=$?
    if [[ $status == pass && $code -eq 0 ]] || [[ $status == fail && $code -ne 0 && $output == *"$message"* ]]; then
        echo "ok: $name ($status)"
        passed=$((passed + 1))
    else
        echo "FAILED: $name should $status${message:+ with '$message'}"
        echo "$output" | tail -5
        failed=$((failed + 1))
    fi
}

expect legal pass ""
expect wrong_orientation fail "u_upsample.u_ram_y.u_macro orientation"
expect abutted fail "smoothing SRAMs stack in one column, one halo apart"
expect wrong_outline fail "die area"
expect wrong_ratio fail "die ratio"
expect part_row fail "core height in whole steps"
expect crowded fail "utilization at floorplan"
expect spares_assumed fail "spare area from the spare plan"
expect pins_swapped fail "west ports in the pin order"
expect missing fail "cannot run the floorplan check"
# a placement report read as a routed database's, whose signal layers start at M2
expect legal fail "routing layers in the database" --routed

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
