source flow/setup.tcl
source flow/eco_common.tcl

open_design $build/eco.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
load_parasitics $build/eco.spef

# Hold at FF and SS on each scan_in path, from the port to its chain's first flop. The
# functional constraints stand for shift: both modes give scan_in the same input delays and
# the SI check does not depend on scan_en, and OpenSTA finds no scan_in path under
# shift.sdc, where the clock gates' SE is held high.
proc scan_in_hold {} {
    set hold {}
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        set port "scan_in\[$chain\]"
        foreach corner {fast slow} {
            set paths [find_timing_paths -from [get_ports $port] -path_delay min -scenes $corner]
            if {![llength $paths]} { error "scan_hold: no hold path from $port at the $corner corner" }
            dict set hold $port $corner [get_property [lindex $paths 0] slack]
            dict set hold $port endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
        }
    }
    return $hold
}

set before [scan_in_hold]
dict for {port values} $before {
    puts [format "scan_hold: %-12s %7.2f ps at FF, %7.2f ps at SS, to %s" $port \
        [dict get $values fast] [dict get $values slow] [dict get $values endpoint]]
}

set_routing_layers -signal $::env(SIGNAL_ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Buffers go in between the port and its port buffer, one at a time until the estimate
# reaches the margin. The buffers and the port buffer are the same cell side by side, so the
# chain times as it would behind the port buffer, but the port buffer keeps its long extracted
# wire to the chain head and no router touches it. That wire is what the ECO's router shortened
# on scan_in[5] in release 1.1 and on scan_in[6] in release 2.0.
set master [[ord::get_db] findMaster $::env(SCAN_HOLD_BUFFER)]
set added {}
set count {}
dict for {port values} $before {
    dict set count $port 0
    if {[dict get $values fast] >= $::env(SCAN_HOLD_MARGIN)} continue
    set port_net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$port_net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; set iterm }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "scan_hold: $port does not drive exactly one buffer"
    }
    set first [lindex $loads 0]
    set place [[$first getInst] getLocation]
    regexp {\[(\d+)\]} $port -> chain
    for {set index 0} {$index < 4} {incr index} {
        set name scan_hold_${chain}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block scan_hold_net_${chain}_$index]
        $first disconnect
        $first connect $net
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        set first [$buffer findITerm A]
        dict incr count $port
        set slack [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay min -scenes fast] 0] slack]
        puts [format "scan_hold: %s with %d buffers, %.2f ps at FF before routing" $port [dict get $count $port] $slack]
        if {$slack >= $::env(SCAN_HOLD_MARGIN)} break
    }
}

proc write_report {after rerouted} {
    set out [open $::reports/scan_hold.txt w]
    puts $out [format "%-12s %8s %8s %8s %8s %8s  %s" port ff_ps ss_ps buffers ff_after ss_after endpoint]
    dict for {port values} $::before {
        puts $out [format "%-12s %8.2f %8.2f %8d %8.2f %8.2f  %s" $port [dict get $values fast] [dict get $values slow] \
            [dict get $::count $port] [dict get $after $port fast] [dict get $after $port slow] [dict get $after $port endpoint]]
    }
    puts $out ""
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $out [format "%-4s setup %8.2f ps  hold %8.2f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    puts $out "nets routed again without an edit: [llength $rerouted]"
    foreach name $rerouted { puts $out "  $name" }
    close $out
}

proc check_floor {after} {
    set low {}
    dict for {port values} $after {
        if {[dict get $values fast] < $::env(SCAN_HOLD_FLOOR)} { lappend low [format "%s %.2f ps" $port [dict get $values fast]] }
    }
    if {[llength $low]} { error "scan_hold: hold at FF below $::env(SCAN_HOLD_FLOOR) ps on [join $low {, }]" }
}

# nothing below the margin: the ECO's database goes on as it is
if {![llength $added]} {
    file copy -force $build/eco.odb $build/scan_hold.odb
    file copy -force $build/eco.spef $build/scan_hold.spef
    # a copy keeps the ECO's date, which make would take for an output older than its stamp
    file mtime $build/scan_hold.odb [clock seconds]
    write_report $before {}
    check_floor $before
    exit
}

# Only the new buffers move: every other cell, spare cells among them, is locked.
set locked {}
set places {}
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    lappend locked $inst
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $locked {
    if {[dict get $places [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        error "[$inst getName] moved while locked"
    }
}
check_placement -verbose
global_connect
check_supplies
foreach buffer $added {
    lassign [$buffer getLocation] x y
    puts [format "scan_hold: %s at %.3f %.3f um" [$buffer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# the port nets and the new nets
set touched {}
foreach buffer $added {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "scan_hold: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $reports/congestion_scan_hold.rpt

# The router can stop with DRT-1231 on the pin of a net that was not touched, whose wires
# block the new access points. Such nets lose their wires too, and routing starts again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $reports/scan_hold_drc.rpt -verbose 1 } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == 3} { error "detailed_route: $message" }
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 on $pin, which has no net" }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "scan_hold: wires of [[$iterm getNet] getName] removed for $pin"
    }
}
# kept for a look at the markers, and renamed to scan_hold.odb only when the stage passes
write_db $build/scan_hold_routed.odb
set violations [count_markers $reports/scan_hold_drc.rpt]
set eco_violations [count_markers $reports/eco_drc.rpt]
puts "scan_hold: $violations routing violations, $eco_violations after the ECO"
if {$violations > $eco_violations} { error "the scan_hold route leaves $violations violations" }

proc same_wire {a b} {
    if {$a eq "NULL" || $b eq "NULL"} { return [expr {$a eq $b}] }
    if {[$a count] != [$b count]} { return 0 }
    for {set index 0} {$index < [$a count]} {incr index} {
        if {[$a getOpcode $index] != [$b getOpcode $index] || [$a getData $index] != [$b getData $index]} { return 0 }
    }
    return 1
}

# Nets that the router changed without an edit are counted against the ECO's database. One
# with a non-default rule gets that database's wiring back, since release 2.1's ECO route
# left the clock port net clk open after rerouting it unasked (run eco1-2).
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $build/eco.odb
set base_block [[$base_db getChip] getBlock]
set rerouted {}
set restored {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set base_net [$base_block findNet [$net getName]]
    if {$base_net eq "NULL"} { error "scan_hold: net [$net getName] is not in the ECO's database" }
    if {[same_wire [$net getWire] [$base_net getWire]]} continue
    lappend rerouted [$net getName]
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[$base_net getWire] ne "NULL"} { [odb::dbWire_create $net] append [$base_net getWire] }
    lappend restored [$net getName]
}
odb::dbDatabase_destroy $base_db
puts "scan_hold: [llength $rerouted] nets routed again without an edit: [join $rerouted { }]"
puts "scan_hold: [llength $restored] of them with a non-default rule, wiring restored: [join $restored { }]"

write_db $build/scan_hold_routed.odb

# The router's check around the pins of the routed and restored nets must find no more
# markers than in the ECO's database. A restored wire has not been checked by the router.
set xs {}
set ys {}
foreach name [concat [dict keys $touched] $restored] {
    set net [$block findNet $name]
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set rect [$term getBBox]
        lappend xs [$rect xMin] [$rect xMax]
        lappend ys [$rect yMin] [$rect yMax]
    }
}
set box [list [expr {max(0, [tcl::mathfunc::min {*}$xs] / double($dbu) - 5)}] [expr {max(0, [tcl::mathfunc::min {*}$ys] / double($dbu) - 5)}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 5}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + 5}]]
set markers [check_box $build/scan_hold_routed.odb $box $reports/scan_hold_box_drc.rpt]
set eco_markers [check_box $build/eco.odb $box $reports/scan_hold_eco_box_drc.rpt]
puts [format "scan_hold: %d markers of the router's check in %.2f %.2f %.2f %.2f um, %d in the ECO's database" \
    $markers {*}$box $eco_markers]
if {$markers > $eco_markers} { error "scan_hold: $markers markers around the rerouted nets, $eco_markers before" }

extract $build/scan_hold_routed.odb $build/scan_hold.spef
load_parasitics $build/scan_hold.spef
set after [scan_in_hold]
dict for {port values} $after {
    puts [format "scan_hold: %-12s %7.2f ps at FF, %7.2f ps at SS after routing" $port [dict get $values fast] [dict get $values slow]]
}
write_report $after $rerouted
report_slack scan_hold
file delete $reports/scan_hold_paths.rpt
foreach port [dict keys $before] {
    report_checks -from [get_ports $port] -path_delay min -scenes fast -fields {cap slew} -digits 2 >> $reports/scan_hold_paths.rpt
}
check_floor $after

file rename -force $build/scan_hold_routed.odb $build/scan_hold.odb
