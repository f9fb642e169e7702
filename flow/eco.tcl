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
# of loads within the margin of the limit are sized up, one step a round, to the next
# drive of the same cell and Vt. A cell name gives its drive after the x (xp5 is 0.5,
# x1p5 is 1.5), and an f variant follows the plain one of the same drive.
proc drive_of {master} {
    if {![regexp {^([A-Z][A-Za-z0-9]*?)x(p?)(\d+)(p\d+)?(f?)_(ASAP7_75t_\w+)$} $master -> family below whole part fast flavor]} {
        return {}
    }
    set drive [expr {$below eq "p" ? double("0.$whole") : double("$whole[string map {p .} $part]")}]
    return [list $family $flavor $drive [expr {$fast eq "f"}]]
}

proc dont_use {name} {
    foreach pattern $::eco_dont_use {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc pin_names {master} {
    return [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
}

proc next_drive {master_name} {
    set current [drive_of $master_name]
    if {![llength $current]} { return {} }
    lassign $current family flavor drive fast
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || [$master isSequential]} { return {} }
    set best {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            set other [drive_of $name]
            if {![llength $other] || [lrange $other 0 1] ne [list $family $flavor]} continue
            if {[dont_use $name]} continue
            if {[pin_names $candidate] ne [pin_names $master]} continue
            set key [lrange $other 2 3]
            if {[lindex $key 0] < $drive || ([lindex $key 0] == $drive && [lindex $key 1] <= $fast)} continue
            if {![llength $best] || [lindex $key 0] < [lindex $best 1] ||
                ([lindex $key 0] == [lindex $best 1] && [lindex $key 1] < [lindex $best 2])} {
                set best [list $name {*}$key]
            }
        }
    }
    return [lindex $best 0]
}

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
    set buffered {}
    for {set round 1} {$round <= 6} {incr round} {
        set drivers {}
        foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [slew_report -violators]] {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                dict set drivers [get_full_name $cell] $cell
            }
        }
        if {![dict size $drivers]} break
        set count 0
        # by object, since the reported name of a cell in a bus escapes its brackets
        dict for {name cell} $drivers {
            set inst [sta::sta_to_db_inst $cell]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            # spare cells and any other dont_touch cell keep their master
            if {[$inst isDoNotTouch]} {
                puts "eco: slew round $round, $name ($master) is dont_touch and left"
                continue
            }
            set next [next_drive $master]
            # A flop has no stronger drive, so a buffer beside it takes over the long wire.
            if {$next eq ""} {
                set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                set box [$inst getBBox]
                set dbu [[ord::get_db_block] getDbUnitsPerMicron]
                set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
                # The driver keeps its extracted wire until the next extraction, so it is
                # buffered once and not judged again in this session.
                if {$name in $buffered} continue
                set index [llength $buffered]
                insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net -location $location \
                    -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
                lappend buffered $name
                puts "eco: slew round $round, $name ($master) has no stronger drive, $::env(ECO_SLEW_BUFFER) inserted on its net"
                incr count
                continue
            }
            puts "eco: slew round $round, $name $master -> $next"
            replace_cell $name $next
            dict set sized $name $next
            incr count
        }
        puts "eco: slew round $round, [dict size $drivers] drivers, $count sized up"
        if {!$count} break
    }
    dict for {name master} $sized { puts "eco: $name sized up to $master" }
    foreach name $buffered { puts "eco: $name buffered" }
    return [expr {[dict size $sized] + [llength $buffered]}]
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
set eco_dont_use [lsearch -all -inline -not -exact $::env(FLOW_DONT_USE) *_ASAP7_75t_SL]
set_dont_use $eco_dont_use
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
