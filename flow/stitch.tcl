source flow/setup.tcl
open_design $build/tree.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set chains $::env(SCAN_CHAINS)

# clock source of a sink net, through clock gates, buffers and inverters
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet]; break }
            }
        }
        if {$net eq "" || $net eq "NULL"} { return "" }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $scan_master} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} { error "[$inst getName] is clocked from '$port', not clk or pclk" }
    dict lappend flops $port $inst
}

# Flops that share a clock leaf net are stitched one after another, so that the hold
# check from one flop to the next sees almost no skew. A synchronizer's stages stay
# together, first stage ahead of the second, so that no chain ends on a first stage and
# the first stage feeds only the stage after it.
proc groups {insts} {
    set second {}
    foreach inst $insts {
        if {[string match *_sync.q* [$inst getName]]} { dict set second [string map {_sync.q _sync.meta} [$inst getName]] $inst }
    }
    set groups {}
    foreach inst $insts {
        set name [$inst getName]
        if {[string match *_sync.q* $name]} continue
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {[dict exists $second $name]} {
            dict set groups $name [list $inst [dict get $second $name]]
            dict unset second $name
        } else {
            dict lappend groups $leaf $inst
        }
    }
    if {[dict size $second]} { error "synchronizer stages without their first stage: [dict keys $second]" }
    return [dict values $groups]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# flops of a group in rows from south to north, a synchronizer pair kept in order
proc group_order {insts} {
    if {[string match *_sync.* [[lindex $insts 0] getName]]} { return $insts }
    return [lmap item [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [centre $inst] 1] }]] { lindex $item 0 }]
}

# Each chain starts at the south end of its slab, runs north along the west half and
# returns south along the east half, so both ends sit near the scan ports.
proc order {groups} {
    if {![llength $groups]} { return {} }
    set placed [lmap group $groups { list [centroid $group] $group }]
    set xs [lsort -integer [lmap item $placed { lindex $item 0 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach item $placed {
        if {[lindex $item 0 0] < $middle} { lappend west $item } else { lappend east $item }
    }
    set insts {}
    foreach item [concat [lsort -integer -increasing -index {0 1} $west] [lsort -integer -decreasing -index {0 1} $east]] {
        lappend insts {*}[group_order [lindex $item 1]]
    }
    return $insts
}

# core chains: groups from west to east, cut into slabs of equal length, and each slab
# ordered as above
set core_groups [lmap item [lsort -integer -index {0 0} [lmap group [groups [dict get $flops clk]] {
    list [centroid $group] $group }]] { lindex $item 1 }]
set core_flops [llength [dict get $flops clk]]
set core_chains [expr {$chains - 1}]
set plan {}
set chain 0
set slab {}
set count 0
foreach group $core_groups {
    while {[llength $group]} {
        set target [expr {round(double($core_flops) * ($chain + 1) / $core_chains)}]
        set take [expr {min([llength $group], $target - $count)}]
        # a synchronizer pair is never cut
        if {$take == 1 && [llength $group] == 2 && [string match *_sync.* [[lindex $group 0] getName]]} { set take 2 }
        lappend slab [lrange $group 0 [expr {$take - 1}]]
        set group [lrange $group $take end]
        incr count $take
        if {$count >= $target} {
            dict set plan $chain [order $slab]
            incr chain
            set slab {}
        }
    }
}
if {[llength $slab]} { error "core flops left over after the last chain" }
if {$chain != $core_chains} { error "only $chain core chains were filled" }

# pclk chain
dict set plan [expr {$chains - 1}] [order [groups [dict get $flops pclk]]]

# A spare flop on a gate without a reset term holds an unknown value after reset, so no
# chain ends on a spare flop and every scan_out is known. Spares at the end of a chain go
# ahead of its last flop, or ahead of its last synchronizer pair.
dict for {chain insts} $plan {
    set tail {}
    while {[llength $insts] && [string match spare_* [[lindex $insts end] getName]]} {
        set tail [linsert $tail 0 [lindex $insts end]]
        set insts [lrange $insts 0 end-1]
    }
    if {![llength $tail]} continue
    if {![llength $insts]} { error "chain $chain holds only spare flops" }
    set cut [expr {[llength $insts] - 1}]
    if {[string match *_sync.q* [[lindex $insts end] getName]]} { incr cut -1 }
    dict set plan $chain [concat [lrange $insts 0 $cut-1] $tail [lrange $insts $cut end]]
    puts "chain $chain: [llength $tail] spare flops moved off its end"
}

# net of a port, and the cell that buffers it
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

# The RTL ties scan_out low. Its port buffer keeps driving the port, now from the
# chain's last flop, and the tie cell goes.
proc connect_scan_out {name net} {
    set port_net [port_net $name]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "$name has no driver" }
    set buffer [$driver getInst]
    set input ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "$name is driven by [[$buffer getMaster] getName], not a port buffer"
    }
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {$old ne "NULL"} {
        set loads 0
        set tie ""
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
        }
        if {!$loads && $tie ne "" && [string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }
}

# stitch
set table [open $build/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < $chains} {incr chain} {
    set insts [dict get $plan $chain]
    if {![llength $insts]} { error "chain $chain is empty" }
    set clock [expr {$chain == $chains - 1 ? "pclk" : "clk"}]
    set previous [port_net "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in_$chain]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set position 0
    foreach inst $insts {
        set si [$inst findITerm SI]
        set own [$si getNet]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_qn]
            $qn connect $previous
        }
        puts $table "$chain\t$position\t[$inst getName]\t$clock"
        incr position
    }
    connect_scan_out "scan_out\[$chain\]" $previous
    puts "chain $chain: [llength $insts] flops on $clock"
}
close $table

# every flop on one chain, no SI left on its own output
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $scan_master} continue
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { error "[$inst getName] is not stitched" }
}

# scan_in ports that the RTL left unread get their buffers now
read_constraints constraints/func.sdc
estimate_parasitics -placement
foreach chain [lsort -integer [dict keys $plan]] {
    set net [port_net "scan_in\[$chain\]"]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
            -buffer_name scan_in_${chain}_port_buffer -net_name scan_in_${chain}_buffered
    }
}

# The new wires may be long, so repair and legalize again. scan_en is held by case
# analysis in both modes, so repair_design would leave its 15,000 loads on one net. The
# case analysis is lifted, and a fanout limit set, while that net gets its buffer tree.
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(SCAN_ENABLE_FANOUT) [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
set report_stage stitch
source flow/report.tcl

write_db $build/stitch.odb
write_def $build/stitch.def
