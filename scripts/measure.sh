#!/usr/bin/env bash
# Usage: scripts/measure.sh DATABASE [SPEF]
# Runs the clock tree, SLVT share and gated flop share checks on one database. ZONE_GATES
# (patterns of instance names) adds the zone gates' enable slack to the clock tree check.
set -uo pipefail
cd "$(dirname "$0")/.."

if [[ $# -lt 1 || $# -gt 2 ]]; then
    echo "usage: scripts/measure.sh DATABASE [SPEF]"
    exit 2
fi
export INPUT=$1
if [[ $# -eq 2 ]]; then export SPEF=$2; fi

failed=0
for check in clock_tree vt_share gated_share; do
    echo "== $check"
    openroad -no_init -no_splash -exit -threads 4 scripts/$check.tcl 2>&1 | grep -v '^\[INFO'
    [[ ${PIPESTATUS[0]} -eq 0 ]] || failed=1
    echo
done
exit $failed
