include = ["signoff/lfr.limits.toml", "signoff/coverage.toml", "signoff/power_sources.toml", "signoff/lfr_eco1_faults.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/lfr_eco1/synth.v"
odb = "build/lfr_eco1/final.odb"
gds = "build/lfr_eco1/final.gds"

# Release 2.1 is a functional ECO on release 2.0's final database, which the chip has placed
# and planned around: the outline, pins, placement and clock tree of release 2.0 stay.
[frozen]
start = "build/lfr/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_067160_", "_099261_", "_099262_", "_099263_", "_099264_", "_099265_", "_099266_",
          "_099267_", "_099268_", "_099269_", "_099270_", "_099271_", "_099272_", "_099273_",
          "_099274_", "_099275_", "_099957_", "_099960_", "_099961_", "_099962_", "_099963_",
          "_099964_", "_099965_", "_099966_", "_099967_", "_099968_", "_099969_", "_099970_",
          "_099971_", "_099972_", "_099973_", "_099974_", "u_regs.cfg_skip_reg",
          "u_regs.skip_shadow_reg", "u_regs.smooth_strobe_reg"]
reason = "the 32 cells that fed only the four rewired flop inputs (the old read multiplexer and error cones of u_regs and one inverter on band2_edge) are removed, and the three new flops are sinks of their banks' gated clocks; the fill that gives way to the new cells is not counted by the placement item, so none is named"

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
workload = "+test=workload +cases=build/lfr_eco1/src/tests/cases"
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

# The ECO's own bounds: no release-2.0 cell moves, and the patch stays small enough to be
# placed into free sites near its loads.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "nets_rerouted"
