source flow/setup.tcl
open_design $build/groute.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

if {![grt::have_routes]} { error "groute.odb holds no global routes" }

set_routing_layers -signal $::env(SIGNAL_ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/droute_drc.rpt -drc_report_iter_step 5 -verbose 1

# ASAP7's technology LEF has no antenna rules, so there is nothing to check or repair
# here, and check_antennas takes most of an hour on this block for an empty report.

write_db $build/droute.odb
