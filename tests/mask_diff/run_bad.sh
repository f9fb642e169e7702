#!/usr/bin/env bash
# scripts/mask_diff.py on small cases: a change on M2 and V1 passes, a moved cell and a
# pad that leaves an M1 pin fail
set -u
out=${1:-build/checks/mask_diff_bad}
python=${PYTHON_EXE:?PYTHON_EXE names the Python with the klayout module}
properties=${PLATFORM_DIR:?PLATFORM_DIR names the ASAP7 platform}/KLayout/asap7.lyp
mkdir -p "$out"
"$python" tests/mask_diff/make_cases.py "$out" || exit 1

failures=0
for case in metal_only cell_moved m1_pad; do
    "$python" scripts/mask_diff.py --base "$out/base.gds" --changed "$out/$case.gds" --top top \
        --properties "$properties" --frozen Active Gate M1 > "$out/$case.log" 2>&1
    status=$?
    expected=1
    [[ $case == metal_only ]] && expected=0
    if [[ $status -eq $expected ]]; then
        echo "$case: exit $status as expected ($(tail -1 "$out/$case.log"))"
    else
        echo "$case: exit $status, expected $expected"
        cat "$out/$case.log"
        failures=$((failures + 1))
    fi
done
[[ $failures -eq 0 ]]
