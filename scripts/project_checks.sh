#!/usr/bin/env bash
# usage: scripts/project_checks.sh BUILD_DIR [SOURCES], where SOURCES is a patched copy of rtl/, tb/ and tests/cases
# for an ECO build, whose placement report comes from its routed database; SPARE_OPTIONS adds options
# to the spare check, such as the after-ECO mode
set -uo pipefail
cd "$(dirname "$0")/.."
build=${1:-build/lfr}
sources=${2:-}
out=$build/checks
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

run() {
    local name=$1
    shift
    local start=$(date +%s)
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    local verdict=PASS
    [[ $status -eq 0 ]] || verdict=FAIL
    printf '%-14s %s  %4d s  %s\n' "$name" "$verdict" $(( $(date +%s) - start )) "$out/$name.log" | tee -a "$summary"
}

run floorplan python3 scripts/check_floorplan.py --reports "$build/reports" --config flow/config.mk ${sources:+--routed}
run spares python3 scripts/check_spares.py --def "$build/final.def" --chains "$build/scan_chains.tsv" ${SPARE_OPTIONS:-}
run hold_buffers python3 scripts/check_hold_buffers.py --report "$build/reports/hold_buffers.txt" --config flow/config.mk
run scan_shift bash scripts/scan_shift.sh "$build/final.v" "$build/scan_chains.tsv" "$out/scan_shift"
run four_state env ${sources:+RTL=$sources/rtl} bash scripts/four_state.sh "$out/four_state"
run measure env LIB_DIR="${LIB_DIR:-$build/lib}/slow" ZONE_GATES="u_zone_front_gate.u_icg* u_zone_back_gate.u_icg*" bash scripts/measure.sh "$build/final.odb" "$build/final.spef"
run power bash scripts/power_ratios.sh --odb "$build/final.odb" --netlist "$build/final.v" --spef "$build/final.spef" \
    --out "$out/power" --work "$out/power_work" ${sources:+--sources "$sources"}

! grep -q ' FAIL ' "$summary"
