#!/usr/bin/env bash
# usage: tests/base_check/run_bad.sh WORK [KEPT]
# The base check on small files: equal files pass, a changed byte, a missing file and an
# empty sum list fail. With KEPT, the folder of release 3.0's kept database, it also passes
# on that folder and fails on a copy whose netlist differs in one byte.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$1
kept=${2:-}
rm -rf "$work" && mkdir -p "$work/good"
failures=0

expect() {
    local want=$1 name=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $want == pass && $status -ne 0 ]] || [[ $want == fail && $status -ne 1 ]]; then
        echo "FAIL $name: exit $status, expected $want"
        failures=$((failures + 1))
    else
        echo "ok   $name: $want"
    fi
}

# small cases
for name in final.odb final.def final.v final.gds; do echo "$name of the small case" > "$work/good/$name"; done
(cd "$work/good" && sha256sum final.odb final.def final.v final.gds) > "$work/good.sha256"
cp -r "$work/good" "$work/changed" && printf 'X' >> "$work/changed/final.v"
cp -r "$work/good" "$work/missing" && rm "$work/missing/final.gds"
: > "$work/empty.sha256"
expect pass small_equal bash scripts/check_base.sh "$work/good" "$work/good.sha256"
expect fail small_changed bash scripts/check_base.sh "$work/changed" "$work/good.sha256"
expect fail small_missing bash scripts/check_base.sh "$work/missing" "$work/good.sha256"
bash scripts/check_base.sh "$work/good" "$work/empty.sha256" > "$work/small_empty.log" 2>&1
if [[ $? -eq 2 ]]; then echo "ok   small_empty: cannot run"; else echo "FAIL small_empty"; failures=$((failures + 1)); fi

# release 3.0's kept database, and a copy with one byte of its netlist changed
if [[ -n $kept ]]; then
    expect pass kept_equal bash scripts/check_base.sh "$kept" eco/release-3.0.sha256
    mkdir -p "$work/kept_changed"
    for name in final.odb final.def final.gds; do ln -s "$(realpath "$kept/$name")" "$work/kept_changed/$name"; done
    cp "$kept/final.v" "$work/kept_changed/final.v"
    printf '\n' >> "$work/kept_changed/final.v"
    expect fail kept_changed bash scripts/check_base.sh "$work/kept_changed" eco/release-3.0.sha256
fi

[[ $failures -eq 0 ]] && echo "base check cases: all as expected" || { echo "base check cases: $failures unexpected"; exit 1; }
