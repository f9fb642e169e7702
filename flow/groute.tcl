source flow/setup.tcl
open_design $build/cts.odb
read_constraints constraints/func.sdc
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# The router takes a net's rule off where it cannot route it with the rule, but keeps the
# rule in the database, so an incremental route that rips that net up later takes more
# usage off the edges than it put on, and stops with usage wrapped below zero (GRT-0228).
# The tree builder's rules on the short root nets below the taps are taken off here, and
# every cell on a trunk net is held in place, so that no trunk net is ripped up.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    if {[string match CTS_NDR* [$rule getName]]} {
        $net setNonDefaultRule NULL
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
    }
}

# signal and clock layers, with room left on the lower layers for pin access
set_routing_layers -signal $::env(SIGNAL_ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow left after a round of extra iterations sits on rule nets of the clock, and the
# router takes the rule off such a net only between rounds. Rounds of 50 iterations ran for
# 25 minutes on route-5's tree without ending; rounds of three ended without overflow.
pin_access
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 3 -verbose

# repair with global-route parasitics, then route the changed nets again
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [lsearch -all -inline -not -exact $::env(FLOW_DONT_USE) *_ASAP7_75t_SL]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 10 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
set report_stage groute
source flow/report.tcl

write_db $build/groute.odb
