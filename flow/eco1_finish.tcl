source flow/setup.tcl
source flow/eco_common.tcl
source flow/eco1_common.tcl
package require json

# no more routing violations than release 2.0's database had
set base_violations [count_markers $::env(ECO_BASE_DRC)]
set violations [count_markers $reports/eco1_drc.rpt]
for {set round 1} {$round <= 2 && $violations > $base_violations} {incr round} {
    set report [expr {$round == 1 ? "$reports/eco1_drc.rpt" : "$reports/eco_drc.rpt"}]
    set in [open $report]
    set names [lsort -unique [lmap name [regexp -all -inline -- {net:[^ \t\n]+} [read $in]] { string range $name 4 end }]]
    close $in
    if {![llength $names]} { error "the ECO route leaves markers that name no net" }
    puts "eco1: round $round, wires of [llength $names] nets removed and routed again: [join $names { }]"
    reroute $build/eco_routed.odb $names
    set violations [count_markers $reports/eco_drc.rpt]
}
puts "eco1: $violations routing violations, $base_violations in release 2.0's database"
if {$violations > $base_violations} { error "the ECO route leaves $violations violations" }

open_design $build/eco_routed.odb
set ::clock_tree_built 1
extract $build/eco_routed.odb $build/eco.spef
load_parasitics $build/eco.spef
check_slack after [report_slack after]

# Hold on the changed paths is repaired on the ECO's own extraction: a buffer at each endpoint
# below the margin, placed into a free site, and its nets routed again. No other path is touched.
proc hold_slack {pin} {
    set worst {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -to [get_pins $pin] -path_delay min -scenes $corner] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "eco1: no hold path ends at $pin" }
    return $worst
}

set in [open $build/eco1_endpoints.txt]
set endpoints [lsort -unique [split [string trim [read $in]] \n]]
close $in
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffers 0
for {set round 1} {$round <= 3} {incr round} {
    set low {}
    foreach pin $endpoints {
        set slack [hold_slack $pin]
        puts [format "eco1: round %d, hold %7.2f ps at %s" $round $slack $pin]
        if {$slack < $::env(ECO1_HOLD_MARGIN)} { lappend low $pin }
    }
    if {![llength $low]} break
    if {$round == 3} {
        puts "eco1: hold below $::env(ECO1_HOLD_MARGIN) ps after two repairs at [join $low {, }]"
        break
    }
    lassign [snapshot] cells_before nets_before
    start_routing
    set added {}
    foreach pin $low {
        set inst [[$block findITerm $pin] getInst]
        lassign [centre_of $inst] x y
        set name eco1_hold_$buffers
        insert_buffer -buffer_cell $::env(ECO1_HOLD_BUFFER) -load_pins [get_pins $pin] -buffer_name $name \
            -net_name eco1_hold_net_$buffers -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        lappend added [$block findInst $name]
        incr buffers
    }
    place_new $added $cells_before
    restore_clock_nets [route_changes $added $nets_before $reports/eco1_drc.rpt]
    write_db $build/eco_routed.odb
    if {[count_markers $reports/eco1_drc.rpt] > $base_violations} { error "the hold repair's route leaves violations" }
    extract $build/eco_routed.odb $build/eco.spef
    load_parasitics $build/eco.spef
}
puts "eco1: $buffers hold buffers on the changed paths"
check_slack repair [report_slack repair]

# the changed paths, at both corners
set report $reports/eco1_paths.rpt
file delete $report
set in [open $::env(ECO_EDITS)]
set edits [json::json2dict [read $in]]
close $in
foreach endpoint [dict get $edits changed] {
    set name [dict get $endpoint inst]/[dict get $endpoint pin]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} { set pin [get_pins $name] }
    foreach corner {slow fast} {
        foreach delay {max min} {
            report_checks -to $pin -path_delay $delay -scenes $corner -digits 2 -format full_clock_expanded >> $report
        }
    }
}

# the placed design without fill, as the floorplan check reads it after placement
set report_stage place
source flow/report.tcl

# fill back in every gap, named by row and site as before
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef

set report_stage final
source flow/report.tcl
