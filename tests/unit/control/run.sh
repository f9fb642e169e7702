#!/usr/bin/env bash
# The kit has no simulation model of the clock gate and tie cells, so behavioural
# stand-ins are written to the build folder for these runs only.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit_control}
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

rtl=${RTL:-rtl}
sources=(
  $rtl/lfr_sync.sv
  $rtl/lfr_clock_gate.sv
  $rtl/lfr_reset_dist.sv
  $rtl/lfr_reset_pin.sv
  $rtl/lfr_apb_bridge.sv
  $rtl/lfr_regs.sv
  $rtl/lfr_revision.sv
  $rtl/lfr_sram_128x64.sv
  $rtl/lfr_sram_256x64.sv
  ${MODELS:-$rtl/models/fakeram7_128x64.sv $rtl/models/fakeram_256x64.sv}
  "$out/icg_standin.sv"
  tests/unit/control/lfr_ctl_tb.sv
)

status=0

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lfr_ctl_tb -Mdir "$out/verilator" -o lfr_ctl_tb "${sources[@]}" > "$out/verilator_build.log" 2>&1
"$out/verilator/lfr_ctl_tb" > "$out/verilator.log" 2>&1 || true
if grep -v "^- " "$out/verilator.log" | tail -n 1 | grep -q "CONTROL UNIT PASS"; then
  echo "verilator: pass"
else
  echo "verilator: FAIL (see $out/verilator.log)"
  status=1
fi

iverilog -g2012 -s lfr_ctl_tb -o "$out/lfr_ctl_tb.vvp" "${sources[@]}" > "$out/icarus_build.log" 2>&1
vvp -n "$out/lfr_ctl_tb.vvp" > "$out/icarus.log" 2>&1 || true
if grep -v "^VCD\|finish called" "$out/icarus.log" | tail -n 1 | grep -q "CONTROL UNIT PASS"; then
  echo "icarus: pass"
else
  echo "icarus: FAIL (see $out/icarus.log)"
  status=1
fi

exit $status
