source flow/setup.tcl
source flow/hold_buffers.tcl
open_design $build/scan_hold.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# fill every gap in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_hold_buffers $reports/hold_buffers.txt

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef

set report_stage final
source flow/report.tcl
