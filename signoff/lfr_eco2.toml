include = ["signoff/lfr.limits.toml", "signoff/coverage.toml", "signoff/power_sources.toml", "signoff/lfr_eco2_faults.toml"]
design = "eco/design.json"
patience = 3

# The reference is the patched RTL's synthesis with the spare cells that the ECO left
# unused, added as the spares and clock gates stages add them (scripts/spare_reference.py).
[files]
synth = "build/lfr_eco2/synth_spares.v"
odb = "build/lfr_eco2/final.odb"
gds = "build/lfr_eco2/final.gds"

# Release 3.1 is a metal-only change of release 3.0's final database as released, which
# make copies to build/lfr_eco2/base after checking its SHA-256 sums.
[frozen]
start = "build/lfr_eco2/base/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7"]
reason = "a metal-only change keeps every cell, fill included, in its place and size, the pins, the outline and the clock tree, and the chip keeps the masks of V5 to M7 (supply straps and clock trunk); it rewires spare cells and the revision tie on M1 to M5"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it"

[power]
workload = "+test=workload +cases=build/lfr_eco2/src/tests/cases"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_reg"]
reason = "APB request level, synchronized into clk by u_bridge.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_reg"]
reason = "acknowledge level, synchronized into pclk by u_bridge.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.acc_write_reg", "u_bridge.acc_addr*", "u_bridge.acc_wdata*"]
reason = "held from the start of a request until the synchronized acknowledge falls, and read by the core only after req_sync rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.result_rdata*", "u_bridge.result_err_reg"]
reason = "held while the acknowledge is high, and loaded into apb_prdata only once ack_sync has risen"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
         "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "lf_in_flags[0]",
         "lf_in_flags[2]"]
reason = "no register field lies above bit 15 (Interface, Registers), and the block follows rows and strips from the last-sample flags, so it reads neither the row-first nor the strip-first flag"

# The chip pays for area and power four times, and the ECO adds no cell, so the bounds
# stay release 3.0's.
[[goal]]
figure = "cell_area_um2"
max = 13945.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 23.66

[[goal]]
figure = "die_area_um2"
max = 32000.0

# The ECO adds no hold buffer, so every hold path at FF keeps 10 ps in both modes, as in
# release 3.0.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# No cell is added, removed, moved or resized.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
