#!/usr/bin/env bash
# Runs the upsampler unit testbench in Verilator for LANES = 25, 15, 18, 22 and 30.
# Every run also checks a copy of the upsampler clocked only while its busy
# output is high against the free-running one, cycle by cycle.
# The clock gate cell has no simulation model in the kit, so a behavioural
# stand-in is written to the build folder for these runs only. It is a
# latch, as in the cell, because gates under the stopped clock of the gated
# copy must still follow their enables.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/upsample
out=${OUT:-$root/build/unit_upsample}
mkdir -p "$out"
cd "$root"

cat > "$out/icg_standin.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic open_q;
  always_latch begin
    if (!CLK) open_q = ENA | SE;
  end
  assign GCLK = CLK & open_q;
endmodule
MODEL

rtl=${RTL:-rtl}
sources=(
  $rtl/lfr_clock_gate.sv
  $rtl/lfr_sram_256x64.sv
  ${MODELS:-$rtl/models/fakeram_256x64.sv}
  $rtl/lfr_upsample_adder.sv
  $rtl/lfr_upsample_compress.sv
  $rtl/lfr_mac_lane.sv
  $rtl/lfr_upsample_column.sv
  $rtl/lfr_upsample_queue.sv
  $rtl/lfr_upsample_feed.sv
  $rtl/lfr_upsample_window.sv
  $rtl/lfr_upsample_tree.sv
  $rtl/lfr_upsample_preview.sv
  $rtl/lfr_upsample.sv
  $rtl/lfr_lf_out.sv
  "$out/icg_standin.sv"
  $here/upsample_bench.sv
)

build() {
  local lanes=$1 name=${2:-lanes$1}
  shift $(( $# < 2 ? $# : 2 ))
  verilator --cc --exe --build --assert -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style "$@" \
    -GLANES="$lanes" --top-module upsample_bench -Mdir "$out/$name" -o upsample_tb \
    "${sources[@]}" "$here/tb_upsample.cpp" > "$out/build_$name.log" 2>&1
}

cases() {
  python3 "$here/upsample_cases.py" --out "$out/$1" --seed "$2" --frames "$3"
}

status=0

# bad-input runs, which must fail with the given message
expect_failure() {
  local name=$1 message=$2 lanes=$3
  shift 3
  if "$out/lanes$lanes/upsample_tb" --lanes "$lanes" "$@" > "$out/$name.log" 2>&1; then
    echo "$name: FAIL (passed on a bad input, see $out/$name.log)"
    status=1
  elif grep -q "$message" "$out/$name.log"; then
    echo "$name: pass (failed as expected: $message)"
  else
    echo "$name: FAIL (ended without \"$message\", see $out/$name.log)"
    status=1
  fi
}

run() {
  local name=$1 lanes=$2
  shift 2
  if "$out/${BENCH:-lanes$lanes}/upsample_tb" --lanes "$lanes" "$@" > "$out/$name.log" 2>&1 && tail -n 1 "$out/$name.log" | grep -q "UPSAMPLE UNIT PASS"; then
    echo "$name: pass, $(grep "^busy low" "$out/$name.log")"
  else
    echo "$name: FAIL (see $out/$name.log)"
    grep "^cycle" "$out/$name.log" | head -n 4 | sed 's/^/  /' || true
    status=1
  fi
  grep "^latency:\|^rate:" "$out/$name.log" | sed 's/^/  /' || true
}

build 25
build 15
build 18
build 30
build 15 random15 --x-assign unique --x-initial unique
build 22 random22 --x-assign unique --x-initial unique

# image edge strips, small heights, random back-pressure on both outputs
cases edge 11 "1x1:random,2x2:random,3x5:extreme,12x5:random,1x5:random,2x1:extreme,3x2:random,12x1:random,12x2:extreme,1x2:random,2x5,12x5"
run edge 25 --case "$out/edge" --pv-ready 60 --lf-ready 70 --gap 6 --seed 3

# strips with overlap columns: one right overlap column, both sides, short last strips
cases inner 12 "515x5:random,257x2:extreme,258x5:random,259x1:random"
run inner 25 --case "$out/inner" --pv-ready 75 --lf-ready 60 --gap 3 --seed 4

# long stretches with either output stopped, so the LF credits run out and X waits
run stall 25 --case "$out/inner" --pv-ready 80 --lf-ready 80 --gap 1 --seed 9 --stall 1500
run stall_edge 25 --case "$out/edge" --pv-ready 80 --lf-ready 80 --gap 1 --seed 10 --stall 1500

# both readies high and a source that keeps up: exact latency, whole rows at the slot length,
# no idle cycle in the inner strip from 25 lanes
cases sustained 13 "600x5:random"
run sustained 25 --case "$out/sustained" --sustain
cases rate 15 "600x7:random"
run sustained15 15 --case "$out/rate" --sustain
run sustained18 18 --case "$out/rate" --sustain
run sustained30 30 --case "$out/rate" --sustain

cases lanes 14 "3x5:random,12x2:extreme,258x2:random"
run lanes15 15 --case "$out/lanes" --pv-ready 70 --lf-ready 70 --gap 2 --seed 5 --stall 400
run lanes18 18 --case "$out/lanes" --pv-ready 70 --lf-ready 70 --gap 2 --seed 7 --stall 400
run lanes30 30 --case "$out/lanes" --pv-ready 70 --lf-ready 70 --gap 2 --seed 6

# Packed schedules built with undefined values randomized: pv_out_ready low for 24 cycles
# in every 101, so that slots with early work end while the preview queue has no room
cases stop 16 "12x6:random,12x6:random,12x6:random,12x6:extreme"
for lanes in 15 22; do
  for seed in 1 2 3 4 5 6 7 8; do
    BENCH=random$lanes run stop${lanes}_seed$seed "$lanes" --case "$out/stop" --gap 1 --seed "$seed" \
      --pv-stop 24 --pv-stop-period 101 +lockstep_qualified +verilator+seed+$seed +verilator+rand+reset+2
  done
done

# quarter load: one stream entry every 48 cycles, both readies high
run quarter 25 --case "$out/edge" --period 48

# The gated copy must drift from the free one when a busy term is left out of
# its clock enable. Terms 1 and 2 are st_valid and lfq_credit.
expect_failure drop_st_valid "lockstep mismatch" 25 --case "$out/edge" --pv-ready 60 --lf-ready 70 --gap 6 --seed 3 +drop_busy_term=1
expect_failure drop_lfq_credit "lockstep mismatch" 25 --case "$out/edge" --pv-ready 80 --lf-ready 80 --gap 1 --seed 10 --stall 1500 +drop_busy_term=2

# the check of st_credit_next must fail when it takes st_credit as the announcement
expect_failure announce_late "st_credit differs from st_credit_next" 25 --case "$out/edge" --pv-ready 60 --lf-ready 70 --gap 6 --seed 3 +announce_late

# outputs never taken, so busy must stay high through the idle stretch
expect_failure hold_outputs "busy does not settle low at idle" 25 --case "$out/edge" --gap 1 --seed 3 --hold-outputs

# stream entries 3 cycles apart, one closer than the column write back allows
expect_failure close_entries "stream entry less than 4 cycles after the one before" 25 --case "$out/edge" --spacing 3

exit $status
