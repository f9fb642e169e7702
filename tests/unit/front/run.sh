#!/usr/bin/env bash
# The clock gate cell has no simulation model in the kit, so a behavioural
# stand-in is written to the build folder for these runs only. Its latch is open
# while the clock is low, as in the cell, because the gated copy of the lockstep
# runs sees a clock that stops low for many cycles.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/fe/unit}
here=$root/tests/unit/front
mkdir -p "$out/cases"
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
  $rtl/lfr_front.sv
  $rtl/lfr_ingress.sv
  $rtl/lfr_sequencer.sv
  $rtl/lfr_dequant.sv
  $rtl/lfr_cfl.sv
  $rtl/lfr_smooth.sv
  $rtl/lfr_smooth_gap.sv
  $rtl/lfr_smooth_blend.sv
  $rtl/lfr_tilemap.sv
  $rtl/lfr_clock_gate.sv
  $rtl/lfr_sram_128x64.sv
  $rtl/lfr_sram_256x64.sv
  $rtl/models/fakeram7_128x64.sv
  $rtl/models/fakeram_256x64.sv
  "$out/icg_standin.sv"
)

verilator --cc --exe --build -j 4 -O2 --public-flat-rw -Wno-fatal -Wno-lint -Wno-style \
  --top-module lfr_front -Mdir "$out/verilator" -o tb_front \
  "${sources[@]}" "$here/tb_front.cpp" > "$out/verilator_build.log" 2>&1 \
  || { tail -20 "$out/verilator_build.log"; exit 1; }

# name, frames (WIDTHxHEIGHT:STYLE), testbench options
cases=(
  "w1        1x1:mixed,1x2:extreme                         +credit_max=6"
  "w2        2x2:smooth,2x3:mixed                          +lf_gap=0 +tf_gap=0"
  "w3        3x3:smooth,3x1:random                         +credit_max=40"
  "w12_h9    12x9:smooth,12x2:mixed                        +lf_gap=0 +tf_gap=0 +credit_min=1 +credit_max=2"
  "heights   12x1:smooth,12x2:smooth,12x3:mixed,12x9:smooth +credit_max=30"
  "extreme   7x6:extreme,5x4:extreme                       +lf_gap=50"
  "inner     524x3:smooth                                  +lf_gap=0 +tf_gap=0 +credit_max=12"
  "right1    257x2:smooth,513x2:mixed                      +credit_max=12"
  "right2    258x3:smooth,514x2:mixed                      +lf_gap=5"
  "right3    259x3:smooth,515x2:mixed                      +credit_max=12"
  "groups    12x265:smooth,20x257:mixed                    +lf_gap=0 +tf_gap=0 +credit_max=3"
  "late_map  12x9:smooth,30x17:mixed,12x9:smooth           +tf_hold=3000 +lf_gap=0"
  "slow      40x10:smooth                                  +credit_min=10 +credit_max=48"
  "quarter   40x10:smooth,12x9:mixed                       +lf_gap=98 +tf_gap=0 +credit_max=30"
  "zone      12x9:smooth,3x3:mixed,259x2:smooth            +zone_gap=40 +credit_max=30"
)

# the project's cases, as further inputs to the same reference
if [ -d tests/cases ]; then
  for dir in tests/cases/*/; do
    [ -f "$dir/meta.hex" ] && cases+=("case_$(basename "$dir") case:$dir +credit_max=30")
  done
  cases+=("case_h9_partial case:tests/cases/h9,case:tests/cases/partial +credit_min=100 +credit_max=2000")
fi

status=0
for entry in "${cases[@]}"; do
  read -r name frames options <<< "$entry"
  args=()
  for frame in ${frames//,/ }; do args+=(--frame "$frame"); done
  seed=$(( $(printf '%s' "$name" | cksum | cut -d' ' -f1) % 100000 ))
  python3 "$here/front_ref.py" --seed "$seed" "${args[@]}" --out "$out/cases/$name.txt"
  # shellcheck disable=SC2086
  if "$out/verilator/tb_front" +case="$out/cases/$name.txt" +seed="$seed" $options > "$out/$name.log" 2>&1; then
    echo "$name: pass, $(grep '^busy low' "$out/$name.log")"
  else
    echo "$name: FAIL (see $out/$name.log)"
    status=1
  fi
done

# four-state runs of single frames in Icarus
for frame in 12x9:smooth 259x4:mixed 1x1:smooth 2x3:extreme; do
  name=ivl_${frame%%:*}
  mkdir -p "$out/$name"
  python3 "$here/front_ref.py" --seed 7 --frame "$frame" --out "$out/$name/case.txt" --hex "$out/$name"
  read -r lf_beats tf_beats entries < "$out/$name/sizes.txt"
  iverilog -g2012 -s tb_front_ivl -o "$out/$name/tb.vvp" \
    -Ptb_front_ivl.LF_BEATS="$lf_beats" -Ptb_front_ivl.TF_BEATS="$tf_beats" \
    -Ptb_front_ivl.ENTRIES="$entries" -Ptb_front_ivl.DIR=\"$out/$name\" \
    "${sources[@]}" "$here/tb_front_ivl.sv" > "$out/$name/build.log" 2>&1 \
    || { echo "$name: FAIL (build, see $out/$name/build.log)"; status=1; continue; }
  vvp -n "$out/$name/tb.vvp" > "$out/$name.log" 2>&1 || true
  if grep -q "FRONT IVL PASS" "$out/$name.log"; then
    echo "$name: pass"
  else
    echo "$name: FAIL (see $out/$name.log)"
    status=1
  fi
done

# every check must fail on a bad expectation
for mutation in 1 2 3 4 5; do
  if "$out/verilator/tb_front" +case="$out/cases/w12_h9.txt" +mutate=$mutation +zone_gap=40 > "$out/mutate_$mutation.log" 2>&1; then
    echo "mutation $mutation: not detected"
    status=1
  else
    echo "mutation $mutation: detected"
  fi
done

# the lockstep check must fail when busy loses its credit term
if "$out/verilator/tb_front" +case="$out/cases/slow.txt" +credit_min=10 +credit_max=48 +drop_credit=1 > "$out/drop_credit.log" 2>&1; then
  echo "drop_credit: not detected"
  status=1
elif grep -q "lockstep:" "$out/drop_credit.log"; then
  echo "drop_credit: detected"
else
  echo "drop_credit: failed without a lockstep mismatch (see $out/drop_credit.log)"
  status=1
fi

# LF output queue, free and gated copies in lockstep
lf_out_sources=($rtl/lfr_lf_out.sv $rtl/lfr_clock_gate.sv "$out/icg_standin.sv" "$here/tb_lf_out.sv")
for run in "seed1 1 0" "seed2 2 0" "seed3 3 0" "drop_valid 1 1"; do
  read -r name seed drop <<< "$run"
  mkdir -p "$out/lf_out"
  iverilog -g2012 -s tb_lf_out -o "$out/lf_out/$name.vvp" -Ptb_lf_out.SEED="$seed" -Ptb_lf_out.DROP_VALID="$drop" \
    "${lf_out_sources[@]}" > "$out/lf_out/$name.build.log" 2>&1 \
    || { echo "lf_out $name: FAIL (build, see $out/lf_out/$name.build.log)"; status=1; continue; }
  vvp -n "$out/lf_out/$name.vvp" > "$out/lf_out/$name.log" 2>&1 || true
  if [ "$drop" = 0 ]; then
    if grep -q "LF OUT LOCKSTEP PASS" "$out/lf_out/$name.log"; then
      echo "lf_out $name: pass, $(grep 'busy low' "$out/lf_out/$name.log")"
    else
      echo "lf_out $name: FAIL (see $out/lf_out/$name.log)"
      status=1
    fi
  elif grep -q "LF OUT LOCKSTEP FAIL" "$out/lf_out/$name.log" && grep -q "lockstep:" "$out/lf_out/$name.log"; then
    echo "lf_out $name: detected"
  else
    echo "lf_out $name: not detected (see $out/lf_out/$name.log)"
    status=1
  fi
done

exit $status
