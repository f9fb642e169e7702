# one corner a session, so that each timing model holds only its own corner's delays
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [lsort [glob $::env(LIB_DIR)/$corner/*.lib]] { read_liberty $lib }
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The driving cell on the clock ports would count into every arc of the model, so they
# get an ideal edge instead.
set_input_transition 0 [get_ports {clk pclk}]

write_timing_model -library_name lfr_$corner $::env(BUILD_DIR)/views/lfr_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/lfr.lef
}
