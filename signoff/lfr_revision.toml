# A trial metal-only change on the final database (make revision-trial): the ID register's
# revision byte set by moving each changed bit to the opposite tie of its pair. Only the
# logic, layout, decks and timing items that a metal-only change must pass are run on it
# (--only), since the bench and the equivalence check expect the released ID.
include = ["signoff/lfr.limits.toml"]
name = "lfr_revision"
design = "design.json"
patience = 3

[files]
synth = "build/lfr/synth_spares.v"
odb = "build/lfr_revision/final.odb"
gds = "build/lfr_revision/final.gds"

[frozen]
start = "build/lfr/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell, fill included, and the pins and outline; it changes signal wiring from M1 up, since each new V1 on a cell pin brings its own M1 pad"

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
