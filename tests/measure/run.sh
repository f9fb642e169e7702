#!/usr/bin/env bash
# The clock tree, SLVT share and gated flop share checks must pass on a sound netlist and
# fail on each broken one. PLACE_ODB and CTS_ODB add the cases on the block's own databases.
set -uo pipefail
cd "$(dirname "$0")/../.."

here=tests/measure
out=${OUT:-build/measure}
mkdir -p "$out"
openroad="openroad -no_init -no_splash -exit -threads 4"
# make exports the flow's ZONE_GATES; the cases below set it where they test it
unset ZONE_GATES
passed=0
failed=0

# expect NAME pass|fail MESSAGE SCRIPT VAR=VALUE...
expect() {
    local name=$1 status=$2 message=$3 script=$4
    shift 4
    local output code
    output=$(env "$@" $openroad "scripts/$script.tcl" 2>&1)
    code=$?
    echo "$output" > "$out/$name.log"
    if [[ $status == pass && $code -eq 0 && $output == *PASS* ]] ||
       [[ $status == fail && $code -ne 0 && $output == *FAIL* && $output == *"$message"* ]]; then
        echo "ok: $name ($status)"
        passed=$((passed + 1))
    else
        echo "FAILED: $name should $status${message:+ with '$message'} (exit $code, see $out/$name.log)"
        echo "$output" | grep -E 'FAIL|PASS|Error' | tail -3
        failed=$((failed + 1))
    fi
}

small="SDC=$here/small.sdc"

# clock tree
expect tree pass "" clock_tree INPUT=$here/tree.v $small
expect no_tree fail "clk has no tree" clock_tree INPUT=$here/no_tree.v $small
expect off_tree fail "clk sinks are not on the tree" clock_tree INPUT=$here/off_tree.v $small
expect unclocked fail "sinks have no clock" clock_tree INPUT=$here/unclocked.v $small
expect insertion_limit fail "insertion" clock_tree INPUT=$here/tree.v $small MAX_INSERTION_PS=50
expect skew_limit fail "skew" clock_tree INPUT=$here/tree.v $small MAX_SKEW_PS=0.5
expect looser_limit fail "at most 80" clock_tree INPUT=$here/tree.v $small MAX_SKEW_PS=100
expect clock_missing fail "cannot read" clock_tree INPUT=$here/absent.v $small
expect spef_missing fail "cannot read" clock_tree INPUT=$here/tree.v $small SPEF=$here/absent.spef

# zone gate enables: found and timed, missing, and late
expect zone_enable pass "" clock_tree INPUT=$here/tree.v $small ZONE_GATES="gate_a gate_b"
expect zone_missing fail "no zone gate enable" clock_tree INPUT=$here/tree.v $small ZONE_GATES="gate_a absent_gate"
expect zone_late fail "zone enable setup slack" clock_tree INPUT=$here/tree.v SDC=$here/zone_late.sdc ZONE_GATES=gate_a

# slvt share
expect vt pass "" vt_share INPUT=$here/tree.v
expect vt_slvt fail "SLVT share" vt_share INPUT=$here/slvt.v
expect vt_missing fail "cannot read" vt_share INPUT=$here/absent.v

# gated flop share
expect gated pass "" gated_share INPUT=$here/tree.v
expect gated_ungated fail "gated flop share" gated_share INPUT=$here/ungated.v
expect gated_missing fail "cannot read" gated_share INPUT=$here/absent.v

# the placed database has no tree, and a copy with SLVT swapped in
if [[ -n ${PLACE_ODB:-} ]]; then
    expect place_tree fail "clk has no tree" clock_tree INPUT=$PLACE_ODB
    if INPUT=$PLACE_ODB OUTPUT=$out/slvt.odb $openroad $here/swap_slvt.tcl > "$out/swap_slvt.log" 2>&1; then
        expect place_slvt fail "SLVT share" vt_share INPUT=$out/slvt.odb
    else
        echo "FAILED: could not swap cells in $PLACE_ODB (see $out/swap_slvt.log)"
        failed=$((failed + 1))
    fi
else
    echo "note: PLACE_ODB is not set, so the placed database cases did not run"
fi

# the built tree under tighter limits, and with one sink taken off it
if [[ -n ${CTS_ODB:-} ]]; then
    expect cts_insertion_limit fail "insertion" clock_tree INPUT=$CTS_ODB MAX_INSERTION_PS=1
    expect cts_skew_limit fail "skew" clock_tree INPUT=$CTS_ODB MAX_SKEW_PS=1
    if INPUT=$CTS_ODB OUTPUT=$out/moved_sink.odb $openroad $here/move_sink.tcl > "$out/move_sink.log" 2>&1; then
        expect cts_moved_sink fail "clk sinks are not on the tree" clock_tree INPUT=$out/moved_sink.odb
    else
        echo "FAILED: could not move a sink in $CTS_ODB (see $out/move_sink.log)"
        failed=$((failed + 1))
    fi
else
    echo "note: CTS_ODB is not set, so the clock tree database cases did not run"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
