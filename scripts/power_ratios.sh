#!/usr/bin/env bash
# usage: scripts/power_ratios.sh [--build DIR] [--odb F] [--netlist F|-] [--spef F|-] [--out DIR] [--work DIR]
#                               [--full-window FROM:TO] [--windows "full quarter idle"] [--gates-open]
#                               [--sources DIR]   (a copy holding rtl/, tb/ and tests/cases, such as a patched one)
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

build=${BUILD_DIR:-build/lfr}
odb=""
netlist=""
spef=""
out=""
work=""
full_window=""
windows="full quarter idle"
gates_open=0
src=""
while [[ $# -gt 0 ]]; do
    case $1 in
        --build) build=$2; shift 2 ;;
        --odb) odb=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --spef) spef=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --full-window) full_window=$2; shift 2 ;;
        --windows) windows=$2; shift 2 ;;
        --gates-open) gates_open=1; shift ;;
        --sources) src=${2%/}/; shift 2 ;;
        *) echo "power_ratios: unknown option $1"; exit 2 ;;
    esac
done
odb=${odb:-$build/final.odb}
netlist=${netlist:-$build/final.v}
spef=${spef:-$build/final.spef}
out=${out:-$build/checks/power}
work=${work:-$build/checks/power_work}

fail() {
    echo "CANNOT RUN the power check: $*"
    exit 2
}

started=$(date +%s)
stage() {
    echo "power_ratios: $* ($(( $(date +%s) - started )) s)"
}

export TMPDIR=/tmp
if [[ -z ${PLATFORM_DIR:-} ]]; then
    [[ -n ${FLOW_HOME:-} ]] || fail "neither PLATFORM_DIR nor FLOW_HOME is set"
    export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
fi
[[ -d $PLATFORM_DIR ]] || fail "no platform $PLATFORM_DIR"
nldm=$PLATFORM_DIR/lib/NLDM
sram_libs="$nldm/fakeram7_128x64.lib $nldm/fakeram_256x64.lib"
for tool in verilator openroad yosys python3 c++; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[[ -f $odb ]] || fail "no database $odb"
[[ $spef == - || -f $spef ]] || fail "no parasitics $spef (give --spef - to estimate them from placement)"
[[ $netlist == - || -f $netlist ]] || fail "no netlist $netlist (give --netlist - to write it from the database)"
odb=$(realpath "$odb")
[[ $spef == - ]] || spef=$(realpath "$spef")
mkdir -p "$out" "$work"
out=$(realpath "$out")
work=$(realpath "$work")

# a step reruns only when the md5 of its inputs changes
fresh() {
    local stamp=$1; shift
    local now
    now=$(md5sum "$@" | md5sum)
    [[ -f $stamp && $(cat "$stamp") == "$now" ]] && return 0
    echo "$now" > "$stamp.next"
    return 1
}
seal() { mv "$1.next" "$1"; }

# libraries
for corner in TT SS; do
    folder=$work/lib/${corner,,}
    mkdir -p "$folder"
    for source in "$nldm"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,SLVT}_${corner}_*.lib*; do
        name=$(basename "$source" .gz)
        [[ -f $folder/$name ]] && continue
        if [[ $source == *.gz ]]; then zcat "$source" > "$folder/$name"; else cp "$source" "$folder/$name"; fi
    done
    [[ $(ls "$folder"/*.lib | wc -l) -eq 10 ]] || fail "expected 10 $corner libraries in $folder"
done

# netlist
if [[ $netlist == - ]]; then
    netlist=$work/netlist.v
    if ! fresh "$work/netlist.md5" "$odb"; then
        echo "read_db $odb; write_verilog $netlist" > "$work/write_netlist.tcl"
        openroad -no_init -no_splash -exit -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || fail "writing the netlist failed, see $work/write_netlist.log"
        seal "$work/netlist.md5"
    fi
fi
netlist=$(realpath "$netlist")
stage "netlist $netlist"

# cell models and the sampled netlist
python3 scripts/power_sim.py models --libs "$work/lib/tt" --netlist "$netlist" --out "$work/models" \
    || fail "no cell models"
python3 scripts/power_sim.py instrument --netlist "$netlist" --out "$work/gl_src" || fail "netlist not instrumented"

verilate() {
    local folder=$1; shift
    local library=()
    for file in "${models[@]}"; do library+=(-v "$file"); done
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j 4 --threads 1 \
        -Mdir "$folder" --prefix Vbench "$@" "${library[@]}" > "$folder.log" 2>&1
}

# RTL bench, for the windows
sources=("${src}tb/lfr_tb.sv" "${src}"rtl/*.sv "$work/models/own_cells.sv")
# the revision ties are kit cells, so the RTL takes the Liberty models too
models=("${src}rtl/models/fakeram7_128x64.sv" "${src}rtl/models/fakeram_256x64.sv" "$work/models/liberty_cells.v")
if ! fresh "$work/rtl.md5" "${sources[@]}" "${models[@]}" || [[ ! -x $work/rtl/Vbench ]]; then
    stage "building the RTL bench"
    rm -rf "$work/rtl"
    verilate "$work/rtl" --top-module lfr_tb "${sources[@]}" || fail "the RTL bench does not build, see $work/rtl.log"
    seal "$work/rtl.md5"
fi

declare -A test_of=([full]=workload [quarter]=quarter [idle]=idle)
for window in $windows; do
    folder=$out/$window
    mkdir -p "$folder"
    rm -f "$folder"/{window.txt,gl.log,counts.txt,activity.saif,saif.log} "$folder"/{power,annotation}_*
    "$work/rtl/Vbench" +test=${test_of[$window]} +period_ns=0.833 +cases=${src}tests/cases > "$folder/rtl.log" 2>&1 || true
    grep -q "BENCH PASS" "$folder/rtl.log" || fail "the RTL run for $window does not pass, see $folder/rtl.log"
    if [[ $window == full && -n $full_window ]]; then
        [[ $full_window =~ ^[0-9.]+:[0-9.]+$ ]] || fail "--full-window takes FROM:TO in ns"
        echo "${full_window%:*} ${full_window#*:} chosen" > "$folder/window.txt"
    else
        if ! range=$(python3 scripts/power_judge.py window --log "$folder/rtl.log" --name "$window"); then
            echo "$range"
            exit 2
        fi
        echo "$range bench" > "$folder/window.txt"
    fi
    stage "$window window $(cat "$folder/window.txt")"
done

# gate-level bench
sources=("${src}tb/lfr_tb.sv" "$work/gl_src/netlist.sv" "$work/gl_src/power_count.cpp" "$work/models/own_cells.sv")
models=("$work/models/liberty_cells.v" "${src}rtl/models/fakeram7_128x64.sv" "${src}rtl/models/fakeram_256x64.sv")
if ! fresh "$work/gl.md5" "${sources[@]}" "${models[@]}" || [[ ! -x $work/gl/Vbench ]]; then
    stage "building the gate-level bench"
    rm -rf "$work/gl"
    verilate "$work/gl" --top-module lfr_tb "${sources[@]}" \
        || fail "the gate-level bench does not build, see $work/gl.log"
    seal "$work/gl.md5"
fi

# one single-threaded run for each window, side by side
extra=()
[[ $gates_open -eq 1 ]] && extra+=(+power_gates_open)
pids=()
for window in $windows; do
    folder=$out/$window
    read -r start end _ < "$folder/window.txt"
    ( cd "$root" && exec "$work/gl/Vbench" +test=${test_of[$window]} +period_ns=0.833 +cases=${src}tests/cases \
        +power_from_ns=$start +power_to_ns=$end +power_counts="$folder/counts.txt" "${extra[@]}" ) \
        > "$folder/gl.log" 2>&1 &
    pids+=($!)
done
stage "gate-level runs started"
for pid in "${pids[@]}"; do wait "$pid" || true; done
for window in $windows; do
    folder=$out/$window
    [[ -f $folder/counts.txt ]] || fail "the gate-level run for $window left no counts, see $folder/gl.log"
    python3 scripts/power_sim.py saif --netlist "$netlist" --nets "$work/gl_src/nets.txt" --counts "$folder/counts.txt" \
        --output "$folder/activity.saif" > "$folder/saif.log" || fail "no SAIF for $window, see $folder/saif.log"
done
stage "gate-level runs done"

# power at the typical corner, and at the slow one for information
pids=()
for corner in tt ss; do
    POWER_OUT=$out POWER_CORNER=$corner POWER_THREADS=2 POWER_ODB=$odb POWER_LIB_DIR=$work/lib/$corner \
    POWER_SRAM_LIBS=$sram_libs POWER_SDC=$root/constraints/func.sdc POWER_SPEF=${spef/#-/} POWER_WINDOWS=$windows \
        openroad -no_init -no_splash -exit -threads 2 scripts/power_report.tcl > "$out/openroad_$corner.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
[[ $status -eq 0 ]] || fail "report_power failed, see $out/openroad_tt.log and $out/openroad_ss.log"
stage "power reported"

echo "database $odb"
echo "netlist $netlist"
echo "parasitics ${spef/#-/estimated from placement}"
set +e
python3 scripts/power_judge.py verdict --dir "$out" --corner tt --info ss --summary "$out/summary.json" | tee "$out/verdict.txt"
result=${PIPESTATUS[0]}
echo "power_ratios: total $(( $(date +%s) - started )) s" | tee -a "$out/verdict.txt"
exit "$result"
