source flow/setup.tcl
open_design $build/spares.odb
read_constraints constraints/func.sdc

if {![check_setup -verbose]} { error "check_setup is not clean" }

# global placement
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
# Spares and revision ties are fixed with one free site between them and a revision tie
# abuts its opposite, so they carry no padding of their own.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || [string match u_regs.u_revision.* [$inst getName]]} {
        dpl::set_padding_inst $inst 0 0
    }
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
# buffer_ports skips inputs under case analysis, so scan_en gets its buffer by hand
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[[[ord::get_db_block] findBTerm scan_en] getNet] getName] \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered
# Synthesis leaves tie cells that drive up to 200 pins of constant logic in the
# compressors, and repair_design leaves constant nets alone. Each load gets its own tie.
foreach {cell pin} $::env(TIE_CELLS) {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins $cell/$pin] 0]
}
repair_design
global_connect

# detailed placement
# No optimize_mirroring here or after the tree: its order among nets of equal wirelength
# follows the heap, so the same input gave two layouts.
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
set report_stage place
source flow/report.tcl

write_db $build/place.odb
write_def $build/place.def
