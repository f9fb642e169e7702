#!/usr/bin/env bash
# scripts/mask_diff.py on small cases: a change on M2 and V1 passes, a moved cell and a
# pad that leaves an M1 pin fail. With release 3.1's list, which also holds V5 to M7, the
# M2 and V1 change passes with those layers in its table, and a wire on M6 or a via on V5
# with a wire on M7 fails.
set -u
out=${1:-build/checks/mask_diff_bad}
python=${PYTHON_EXE:?PYTHON_EXE names the Python with the klayout module}
properties=${PLATFORM_DIR:?PLATFORM_DIR names the ASAP7 platform}/KLayout/asap7.lyp
mkdir -p "$out"
"$python" tests/mask_diff/make_cases.py "$out" || exit 1

upper=(well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT V5 M6 V6 M7)

failures=0
compare() {
    local case=$1 log=$out/$2.log expected=$3
    shift 3
    "$python" scripts/mask_diff.py --base "$out/base.gds" --changed "$out/$case.gds" --top top \
        --properties "$properties" --frozen "$@" > "$log" 2>&1
    local status=$?
    if [[ $status -eq $expected ]]; then
        echo "$(basename "$log" .log): exit $status as expected ($(tail -1 "$log"))"
    else
        echo "$(basename "$log" .log): exit $status, expected $expected"
        cat "$log"
        failures=$((failures + 1))
    fi
}

compare metal_only metal_only 0 Active Gate M1
compare cell_moved cell_moved 1 Active Gate M1
compare m1_pad m1_pad 1 Active Gate M1
compare metal_only metal_only_upper 0 "${upper[@]}"
compare m6_wire m6_wire 1 "${upper[@]}"
compare v5_m7 v5_m7 1 "${upper[@]}"

# upper frozen layers in the table of the passing case
for layer in V5 M6 V6 M7; do
    if ! grep -Eq "^$layer +[0-9]+/0 .* 0\.0000 +0$" "$out/metal_only_upper.log"; then
        echo "metal_only_upper: no unchanged $layer row in the table"
        failures=$((failures + 1))
    fi
done
[[ $failures -eq 0 ]]
