#!/usr/bin/env bash
# usage: scripts/four_state.sh [build_dir], with RTL=folder to check another copy of rtl/
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "${1:-$root/build/four_state}" && cd "${1:-$root/build/four_state}" && pwd) || exit 1
rtl=$(cd "${RTL:-$root/rtl}" && pwd) || { echo "FOUR-STATE FAIL: no RTL folder ${RTL:-}"; exit 1; }

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "FOUR-STATE FAIL: $tool not found"; exit 1; }
done

shopt -s nullglob
sources=("$rtl"/*.sv)
models=("$rtl"/models/*.sv)
shopt -u nullglob
if [ ${#sources[@]} -eq 0 ] || [ ${#models[@]} -eq 0 ]; then
  echo "FOUR-STATE FAIL: no RTL or SRAM models in $rtl"
  exit 1
fi

# the kit has no Verilog for the clock gate and tie cells
cat > "$out/icg_standin.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
module TIEHIx1_ASAP7_75t_L (
  output logic H
);
  assign H = 1'b1;
endmodule
module TIELOx1_ASAP7_75t_L (
  output logic L
);
  assign L = 1'b0;
endmodule
MODEL

# the bench goes first so that its timescale covers the RTL
rm -f "$out/four_state.vvp"
iverilog -g2012 -s lfr_four_state_tb -o "$out/four_state.vvp" \
  "$root/tests/four_state/lfr_four_state_tb.sv" "${sources[@]}" "${models[@]}" "$out/icg_standin.sv" \
  > "$out/compile.log" 2>&1
status=$?

# Icarus widens the sensitivity of always_* blocks that use constant part selects
# and says so with a "sorry". That notice is harmless, and any other one is not.
known='sorry: constant selects in always_\* processes are not fully supported'
widened=$(grep -c "$known" "$out/compile.log")
unexpected=$(grep -E ": (error|syntax error|sorry)|I give up" "$out/compile.log" | grep -v "$known")
if [ $status -ne 0 ] || [ -n "$unexpected" ] || [ ! -s "$out/four_state.vvp" ]; then
  echo "$unexpected" | head -20
  echo "FOUR-STATE FAIL: Icarus did not read the RTL (exit $status, see $out/compile.log)"
  exit 1
fi
echo "icarus: ${#sources[@]} RTL files and ${#models[@]} models read, $widened always_* sensitivity notices"

timeout 600 vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1
status=$?
grep -v "finish called" "$out/sim.log"
result=$(grep "^FOUR-STATE " "$out/sim.log" | tail -n 1)
asserts=$(grep -cE "^(ERROR|FATAL)" "$out/sim.log")
if [ "$asserts" -gt 0 ]; then
  echo "FOUR-STATE FAIL: $asserts assertion messages in $out/sim.log"
  exit 1
fi
if [ $status -ne 0 ] || [[ $result != "FOUR-STATE PASS"* ]]; then
  [ -z "$result" ] && echo "FOUR-STATE FAIL: no result line (vvp exit $status, see $out/sim.log)"
  exit 1
fi
exit 0
