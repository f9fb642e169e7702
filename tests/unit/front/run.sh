#!/usr/bin/env bash
# The clock gate cell has no simulation model in the kit, so a behavioural
# stand-in is written to the build folder for these runs only.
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
  always @(negedge CLK) open_q <= ENA | SE;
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
    echo "$name: pass"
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
for mutation in 1 2 3; do
  if "$out/verilator/tb_front" +case="$out/cases/w12_h9.txt" +mutate=$mutation > "$out/mutate_$mutation.log" 2>&1; then
    echo "mutation $mutation: not detected"
    status=1
  else
    echo "mutation $mutation: detected"
  fi
done

exit $status
