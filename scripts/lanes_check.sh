#!/usr/bin/env bash
# Elaborates lfr at LANES = 15, 25 and 30 in Verilator and in Yosys (read_slang).
# Exits non-zero if any of the six elaborations fails.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/lanes}
platform=${PLATFORM:-${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}}
lanes=${LANES_LIST:-15 25 30}
mkdir -p "$out"
cd "$root"

rtl=$(echo rtl/*.sv)
models=$(echo rtl/models/*.sv)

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

failed=0

for count in $lanes; do
  log=$out/verilator_$count.log
  if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module lfr -GLANES="$count" \
      $rtl $models "$out/icg_standin.sv" > "$log" 2>&1; then
    echo "verilator LANES=$count: elaborated"
  else
    echo "verilator LANES=$count: FAILED (see $log)"
    failed=1
  fi

  log=$out/yosys_$count.log
  if yosys -q -l "$log" -p "
      read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
      read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
      read_liberty -lib $platform/lib/NLDM/fakeram7_128x64.lib
      read_liberty -lib $platform/lib/NLDM/fakeram_256x64.lib
      read_slang --top lfr -G LANES=$count $rtl
      hierarchy -check -top lfr
    " > /dev/null 2>&1; then
    echo "yosys LANES=$count: elaborated"
  else
    echo "yosys LANES=$count: FAILED (see $log)"
    failed=1
  fi
done

exit $failed
