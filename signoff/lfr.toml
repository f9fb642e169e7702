include = ["signoff/lfr.limits.toml", "signoff/coverage.toml", "signoff/power_sources.toml", "signoff/faults.toml"]
design = "design.json"
patience = 3

[files]
# The spare cells come after synthesis, and a spare flop on a gate that stays shut through
# reset holds an unknown value that no register of synth.v matches. The reference is
# therefore synth.v with the spare cells added as the flow adds them.
synth = "build/lfr/synth_spares.v"
odb = "build/lfr/final.odb"
gds = "build/lfr/final.gds"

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
workload = "test=workload"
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

# The chip pays for area and power four times. Cell area, spare cells included, stays within
# 5% under release 1.0's 14,679.6 um2, and standard-cell power at the workload within 8%
# under release 1.0's 25.72 mW, as release 1.1 set them. At the same activity per cycle,
# power rises with the clock, so the 1.2 GHz grade's bound is 23.66 mW times 1.2.
[[goal]]
figure = "cell_area_um2"
max = 13945.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.4

# The die that 54% starting utilization gives for release 4.0's frozen netlist with its
# spare cells, at 1.600 to 1 (221.184 by 138.240 um), since the chip pays for it four times.
[[goal]]
figure = "die_area_um2"
max = 30576.6

# A metal-only change cannot add hold buffers where it needs them, so every hold path at FF
# keeps 10 ps in both modes after the last stage that changes wiring.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
