package require json::write

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc json_list {items} { return [json::write array {*}$items] }
proc json_numbers {values} { return [json_list [lmap value $values { format %.4f $value }]] }
proc json_text {value} { return [json::write string $value] }

# cells and macros
set cell_count 0
set plain_flops 0
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros [json::write object name [json_text [$inst getName]] master [json_text [$master getName]] \
            orient [json_text [$inst getOrient]] box [json_numbers [box_um $box]] \
            pin_edge [json_text [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]]]
        continue
    }
    incr cell_count
    if {[$master isSequential] && ![string match ICG* [$master getName]] && [$master getName] ne $::env(SCAN_FLOP)} {
        incr plain_flops
    }
    set cell_area [expr {$cell_area + $area}]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

set blockages {}
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend blockages [json::write object box [json_numbers [box_um $box]] soft [expr {[$blockage isSoft] ? "true" : "false"}]]
}

# placeable area and cell area per zone
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set zones {}
set zone_table {}
foreach name {west centre north east} {
    set zone [zone_box $name]
    set free 0.0
    foreach row $rows { set free [expr {$free + [overlap $row $zone]}] }
    foreach box $blocked { set free [expr {$free - [overlap $box $zone]}] }
    set used 0.0
    foreach box $cells { set used [expr {$used + [overlap $box $zone]}] }
    set density [expr {$free > 0 ? 100 * $used / $free : 0}]
    lappend zones [json::write object name [json_text $name] box [json_numbers [lmap value $zone { expr {$value / $dbu} }]] \
        cell_area [format %.2f [expr {$used / $dbu / $dbu}]] free_area [format %.2f [expr {$free / $dbu / $dbu}]] \
        density [format %.2f $density]]
    lappend zone_table [format "%-8s %10.1f %10.1f %7.1f %%" $name [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] $density]
}

# ports
set ports {}
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins]} continue
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    lappend ports [json::write object name [json_text [$bterm getName]] box [json_numbers [box_um $box]] \
        layer [json_text $layer] signal [json_text [$bterm getSigType]]]
}

# supply wiring by layer
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $supply_layers} { lappend supply_layers $layer }
        }
    }
}

set summary [list \
    stage [json_text $report_stage] \
    die [json_numbers [box_um $die]] \
    core [json_numbers [box_um $core]] \
    utilization [format %.2f $utilization] \
    cell_count $cell_count \
    plain_flops $plain_flops \
    cell_area [format %.2f [expr {$cell_area / $dbu / $dbu}]] \
    macro_area [format %.2f [expr {$macro_area / $dbu / $dbu}]] \
    routing_layers [json_list [lmap level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
        json_text [[[ord::get_db_tech] findRoutingLayer $level] getName] }]] \
    supply_layers [json_list [lmap layer [lsort $supply_layers] { json_text $layer }]] \
    macros [json_list $macros] \
    blockages [json_list $blockages] \
    zones [json_list $zones] \
    ports [json_list $ports]]

if {$report_stage ne "floorplan"} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    lappend summary wns_ps [format %.1f $wns] tns_ps [format %.1f $tns] hold_ps [format %.1f $hold]

    set out [open $reports/$report_stage.txt w]
    puts $out [format "wns               %10.1f ps (worst corner, 5%% derates)" $wns]
    puts $out [format "tns               %10.1f ps" $tns]
    puts $out [format "hold              %10.1f ps" $hold]
    puts $out [format "utilization       %10.1f %%" $utilization]
    puts $out [format "cells             %10d" $cell_count]
    puts $out [format "cell area         %10.1f um2" [expr {$cell_area / $dbu / $dbu}]]
    puts $out [format "sram area         %10.1f um2" [expr {$macro_area / $dbu / $dbu}]]
    puts $out ""
    puts $out [format "%-8s %10s %10s %9s" zone cells_um2 free_um2 density]
    puts $out [join $zone_table \n]
    puts $out ""
    close $out
    report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $reports/$report_stage.txt
}

set out [open $reports/$report_stage.json w]
puts $out [json::write object {*}$summary]
close $out

if {$report_stage ne "floorplan"} {
    source flow/paths.tcl
}
