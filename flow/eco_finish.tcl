source flow/setup.tcl
source flow/eco_common.tcl

# no more routing violations than the full route left
#
# A rerouted net can end with spacing markers that the router's passes in its own session
# do not clear. In route-7, two M5 spacing markers on the trunk net clk_quadrant_1_out came
# back after its wires were removed and routed again twice in the ECO's session; the same
# step in a new session, from the written database, left none. So the nets that the
# markers name lose their wires and are routed again in a new session, up to twice.
set routed_violations [count_markers $reports/droute_drc.rpt]
set violations [count_markers $reports/eco_drc.rpt]
for {set round 1} {$round <= 2 && $violations > $routed_violations} {incr round} {
    set in [open $reports/eco_drc.rpt]
    set names [lsort -unique [lmap name [regexp -all -inline -- {net:[^ \t\n]+} [read $in]] { string range $name 4 end }]]
    close $in
    if {![llength $names]} { error "the ECO route leaves markers that name no net" }
    puts "eco: round $round, wires of [llength $names] nets removed and routed again: [join $names { }]"
    reroute $build/eco_routed.odb $names
    set violations [count_markers $reports/eco_drc.rpt]
}
puts "eco: $violations routing violations, $routed_violations after the full route"
# eco_routed.odb is kept for a look at the markers, and renamed to eco.odb only when the stage passes
if {$violations > $routed_violations} { error "the ECO route leaves $violations violations" }

open_design $build/eco_routed.odb
set ::clock_tree_built 1
extract $build/eco_routed.odb $build/eco.spef
load_parasitics $build/eco.spef
check_slack after [report_slack after]
set report_stage eco
source flow/report.tcl

file rename -force $build/eco_routed.odb $build/eco.odb
