source flow/setup.tcl
source flow/eco_common.tcl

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

# Slew at the loads on the extracted wires
#
# repair_design judges a net here by its driver's slew on a wire load model
# (EST-0027), so a weak driver whose loads lie a long wire away passes it: in route-8 a
# BUFx2 at 293.5 ps fed twelve scan enable pins at up to 322.9 ps (limit 320). Drivers
# of loads within the margin of the limit are sized up, one step a round.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc slew_report {args} {
    sta::redirect_string_begin
    report_check_types -max_slew -digits 2 {*}$args
    return [sta::redirect_string_end]
}

proc size_up_slew_drivers {margin} {
    if {![regexp -line {^\S+\s+([\d.]+)\s+[\d.]+\s+-?[\d.]+} [slew_report] -> limit]} {
        error "no slew limit in report_check_types"
    }
    set_max_transition [expr {$limit * (1 - $margin / 100.0)}] [current_design]
    set sized {}
    for {set round 1} {$round <= 6} {incr round} {
        set drivers {}
        foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [slew_report -violators]] {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        if {![dict size $drivers]} break
        set count 0
        foreach name [dict keys $drivers] {
            set inst [[ord::get_db_block] findInst $name]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUFx\w+?)_(ASAP7_75t_\w+)$} $master -> size flavor]} {
                puts "eco: slew driver $name ($master) is not a buffer and is left as it is"
                continue
            }
            set step [lsearch -exact $::buffer_sizes $size]
            if {$step < 0 || $step == [llength $::buffer_sizes] - 1} continue
            set next [lindex $::buffer_sizes [expr {$step + 1}]]_$flavor
            replace_cell $name $next
            dict set sized $name $next
            incr count
        }
        puts "eco: slew round $round, [dict size $drivers] drivers, $count sized up"
        if {!$count} break
    }
    dict for {name master} $sized { puts "eco: $name sized up to $master" }
    return [dict size $sized]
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
# passed at placement and read 338 ps against 320 on the extracted wire (route-2).
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [lsearch -all -inline -not -exact $::env(FLOW_DONT_USE) *_ASAP7_75t_SL]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
size_up_slew_drivers $::env(ECO_SLEW_MARGIN)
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

# nothing to route: the full route goes on to the finishing step as it is
if {![llength $changed] && !$removed} {
    file copy -force $build/droute.odb $build/eco_routed.odb
    file copy -force $reports/droute_drc.rpt $reports/eco_drc.rpt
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

# Markers, extraction and the slack after the ECO are taken by flow/eco_finish.tcl in a
# new session, since a reroute in a second session beside this one's router ran out of
# memory (route-8, 47 GB).
write_db $build/eco_routed.odb
