source flow/setup.tcl

# Extraction rewrites every wire and drops the router's patches, so each database is
# extracted in a session of its own and the wiring of this one is never extracted.
if {[info exists ::env(EXTRACT_DB)]} {
    open_design $::env(EXTRACT_DB)
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(EXTRACT_SPEF)
    exit
}

# The nets named in REROUTE_NETS lose their wires and are routed again, in a session of its
# own, from the guides kept in the database.
if {[info exists ::env(REROUTE_DB)]} {
    open_design $::env(REROUTE_DB)
    set block [ord::get_db_block]
    set_routing_layers -signal $::env(SIGNAL_ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
    foreach name $::env(REROUTE_NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "marker on net $name, which the database does not have" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    write_db $::env(REROUTE_DB)
    exit
}

# markers in a router report
proc count_markers {report} {
    set count 0
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $in
    return $count
}

proc extract {database spef} {
    set ::env(EXTRACT_DB) $database
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco.tcl >@ stdout 2>@ stderr
    unset ::env(EXTRACT_DB) ::env(EXTRACT_SPEF)
}

# One set of RC rules serves both corners, but each corner takes the parasitics only from
# its own read_spef. The port budgets follow the clock arrival, so the constraints are
# read again on the new parasitics.
proc load_parasitics {spef} {
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]
}

proc report_slack {stage} {
    set report $::reports/eco_$stage.rpt
    file delete $report
    set worst {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "%-6s %-4s setup %8.2f ps  hold %8.2f ps" $stage $corner $setup $hold]
        lappend worst $setup $hold
        report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 2 >> $report
        report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 2 >> $report
    }
    return $worst
}

# A miss left after the repair is reported and goes on to sign-off, which judges it.
proc check_slack {stage slack} {
    foreach {setup hold} $slack {
        if {$setup < 0 || $hold < 0} {
            puts [format "eco: timing is missed $stage the ECO: setup %.2f ps, hold %.2f ps" $setup $hold]
        }
    }
}

# cell masters and places, and the pins on each net
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

open_design $build/droute.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The functional constraints stand for shift too. The scan flops' checks don't depend on
# scan_en, so shift has the same hold paths, and its setup has a 10 ns period. In shift,
# OpenSTA also passes no edge through a clock gate whose SE is held high, and the two
# sets of port budgets can't share one session.
extract $build/droute.odb $build/droute.spef
load_parasitics $build/droute.spef
set slack_before [report_slack before]

lassign [snapshot] cells_before nets_before

set_routing_layers -signal $::env(SIGNAL_ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# repair on extracted parasitics
# Slew is repaired here too: a long wire from a chain's last flop to its scan_out buffer
# passed at placement and read 338 ps against 320 on the extracted wire (route-2). A margin
# is kept because this extraction and sign-off's differ slightly (route-6: three pins at
# 320.1 ps in sign-off after a repair to the limit here).
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [lsearch -all -inline -not -exact $::env(FLOW_DONT_USE) *_ASAP7_75t_SL]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin 0 -max_passes 10 -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# new and resized cells
set changed {}
set resized 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
set removed 0
dict for {name cell} $cells_before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: [expr {[llength $changed] - $resized}] cells inserted, $resized resized, $removed removed"

if {![llength $changed] && !$removed} {
    check_slack before $slack_before
    set report_stage eco
    source flow/report.tcl
    file copy -force $build/droute.odb $build/eco.odb
    exit
}

# Only new and resized cells move: the rest are locked while the placer runs.
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $locked {
    if {[lrange [dict get $cells_before [$inst getName]] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        error "[$inst getName] moved while locked"
    }
}
check_placement -verbose
global_connect
check_supplies

# nets whose pins changed or moved
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set nets_after [lindex [snapshot] 1]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name [$block findNet $name]
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# The router can stop with DRT-1231 on the pin of a net that was not touched, whose wires
# block the new access points. Such nets lose their wires too, and routing starts again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == 3} { error "detailed_route: $message" }
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 on $pin, which has no net" }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "eco: wires of [[$iterm getNet] getName] removed for $pin"
    }
}

# no more routing violations than the full route left
set routed_violations [count_markers $reports/droute_drc.rpt]

# A rerouted net can end with spacing markers that the router's passes in this session do
# not clear. In route-7, two M5 spacing markers on the trunk net clk_quadrant_1_out came back
# after its wires were removed and routed again twice in this session; the same step in a
# session of its own, from the written database, left none. So the nets that the markers name
# lose their wires and are routed again in a new session, up to twice. The rest of this
# session reads no signal wiring: extraction reads the written database, and the stage report
# counts cells and supply wires.
write_db $build/eco_routed.odb
set violations [drt::detailed_route_num_drvs]
for {set round 1} {$round <= 2 && $violations > $routed_violations} {incr round} {
    set in [open $reports/eco_drc.rpt]
    set names [lsort -unique [lmap name [regexp -all -inline -- {net:[^ \t\n]+} [read $in]] { string range $name 4 end }]]
    close $in
    if {![llength $names]} { error "the ECO route leaves markers that name no net" }
    puts "eco: round $round, wires of [llength $names] nets removed and routed again in a new session: [join $names { }]"
    set ::env(REROUTE_DB) $build/eco_routed.odb
    set ::env(REROUTE_NETS) $names
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco.tcl >@ stdout 2>@ stderr
    unset ::env(REROUTE_DB) ::env(REROUTE_NETS)
    set violations [count_markers $reports/eco_drc.rpt]
}
puts "eco: $violations routing violations, $routed_violations after the full route"
# eco_routed.odb is kept for a look at the markers, and renamed to eco.odb only when the stage passes
if {$violations > $routed_violations} { error "the ECO route leaves $violations violations" }

extract $build/eco_routed.odb $build/eco.spef
load_parasitics $build/eco.spef
check_slack after [report_slack after]
set report_stage eco
source flow/report.tcl

file rename -force $build/eco_routed.odb $build/eco.odb
