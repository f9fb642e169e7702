#!/usr/bin/env bash
# The hold buffer check must pass on release 2.0's counts, as flow/hold_buffers.tcl wrote
# them for its final database, and fail on each broken copy.
set -uo pipefail
cd "$(dirname "$0")/../.."

here=tests/hold_buffers
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3
    local output
    output=$(python3 scripts/check_hold_buffers.py --report "$here/$name/hold_buffers.txt" --config flow/config.mk 2>&1)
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
expect over_limit fail "1895 hold buffers, more than the limit of 1894"
expect undetermined fail "1 hold buffers of no class: hold8821"
expect truncated fail "no line for port"
expect wrong_total fail "the classes add up to 1894, the report's total is 1800"
expect missing fail "cannot run the hold buffer check"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
