source flow/setup.tcl
source flow/eco1_common.tcl
package require json

# Release 2.1 on release 2.0's final database: the patch that scripts/eco_patch.py found is
# applied to the netlist, the new cells go into free sites near their pins with every
# release-2.0 cell locked, the new flops join a scan chain, and only the changed nets are
# routed again.

proc net_of {spec} {
    if {[dict exists $spec net]} { return [find_net [dict get $spec net]] }
    if {[dict exists $spec new]} { return [dict get $::new_nets [dict get $spec new]] }
    error "eco1: net spec $spec"
}

open_design $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set in [open $::env(ECO_EDITS)]
set edits [json::json2dict [read $in]]
close $in

lassign [snapshot] cells_before nets_before

start_routing

# Fill is taken out and put back by filler_placement, which names each filler by its row and
# site, so only the fill where new cells now stand changes.
set fill_removed 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco1: $fill_removed fill cells taken out"

# new nets, cells and flops
set new_nets {}
set added {}
foreach cell [dict get $edits new_cells] {
    foreach {pin spec} [dict get $cell pins] {
        if {[dict exists $spec new] && ![dict exists $new_nets [dict get $spec new]]} {
            dict set new_nets [dict get $spec new] [odb::dbNet_create $block [dict get $spec new]]
        }
    }
}
foreach flop [dict get $edits new_flops] {
    foreach {pin spec} [dict get $flop pins] {
        if {[dict exists $spec new] && ![dict exists $new_nets [dict get $spec new]]} {
            dict set new_nets [dict get $spec new] [odb::dbNet_create $block [dict get $spec new]]
        }
    }
}
foreach rewire [dict get $edits rewires] {
    set spec [dict get $rewire to]
    if {[dict exists $spec new] && ![dict exists $new_nets [dict get $spec new]]} {
        error "eco1: [dict get $rewire inst] is rewired to a net that no new cell drives"
    }
}

foreach cell [dict get $edits new_cells] {
    set inst [odb::dbInst_create $block [find_master [dict get $cell master]] [dict get $cell name]]
    foreach {pin spec} [dict get $cell pins] {
        [$inst findITerm $pin] connect [net_of $spec]
    }
    lappend added $inst
}

# The new flops are scan flops from the start, clocked by the copy of their bank's gate
# that stands nearest to their data pins.
set scan_master [find_master $::env(SCAN_FLOP)]
set new_flops {}
foreach flop [dict get $edits new_flops] {
    set inst [odb::dbInst_create $block $scan_master [dict get $flop name]]
    set clock {}
    foreach {pin spec} [dict get $flop pins] {
        if {[dict exists $spec clock_of]} {
            set clock [dict get $spec clock_of]
            continue
        }
        [$inst findITerm $pin] connect [net_of $spec]
    }
    if {$clock eq ""} { error "eco1: [dict get $flop name] has no clock" }
    lappend new_flops [list $inst $clock]
    lappend added $inst
}

# rewired flop inputs, and the logic that they leave without loads
set orphans {}
foreach rewire [dict get $edits rewires] {
    set inst [find_inst [dict get $rewire inst]]
    set iterm [$inst findITerm [dict get $rewire pin]]
    lappend orphans [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [net_of [dict get $rewire to]]
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

# nets go by name, since a net that fed two removed cells is queued twice and destroyed once
set removed {}
while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    foreach iterm $drivers {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend orphans [[$input getNet] getName] }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts "eco1: [llength $added] cells added, [llength $removed] removed"
foreach entry $removed { puts "eco1: removed $entry" }

# first places: the centre of the pins on each new cell's nets, settled over a few rounds
proc pin_centre {inst placed {with_clock 0}} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {!$with_clock && ([$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK")} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $placed [$peer getName]]} {
                lappend points [dict get $placed [$peer getName]]
            } elseif {![$peer isPlaced]} {
                continue
            } else {
                lappend points [centre_of $peer]
            }
        }
    }
    if {![llength $points]} { return {} }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set placed {}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set point [pin_centre $inst $placed]
        if {[llength $point]} { dict set placed [$inst getName] $point }
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} { error "eco1: [$inst getName] has no placed neighbour" }
}

# Each flop is clocked by the copy of its bank's gate nearest to its data pins, and stands
# among that copy's flops, so the clock tree gains a sink where it already has its loads.
set flop_insts {}
foreach entry $new_flops {
    lassign $entry inst gate
    lappend flop_insts $inst
    set point [dict get $placed [$inst getName]]
    set best {}
    foreach candidate [$block getInsts] {
        set name [$candidate getName]
        if {$name ne $gate && ![string match "${gate}_clone*" $name]} continue
        lassign [centre_of $candidate] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {![llength $best] || $distance < [lindex $best 1]} { set best [list $candidate $distance] }
    }
    if {![llength $best]} { error "eco1: no gate $gate for [$inst getName]" }
    set gclk [[lindex $best 0] findITerm GCLK]
    [$inst findITerm CLK] connect [$gclk getNet]
    dict set placed [$inst getName] [pin_centre $inst $placed 1]
    puts [format "eco1: %s clocked by %s, %.1f um from its data pins" [$inst getName] [[lindex $best 0] getName] \
        [expr {[lindex $best 1] / double($dbu)}]]
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        if {[lsearch -exact $flop_insts $inst] >= 0} continue
        dict set placed [$inst getName] [pin_centre $inst $placed]
    }
}

# Each new flop goes into a chain ahead of the nearest chain flop on its own clock leaf, so the
# chains keep to their leaves as release 2.0 stitched them, and takes that flop's scan enable.
set chains {}
set in [open $::env(ECO_BASE_CHAINS)]
gets $in header
while {[gets $in line] >= 0} {
    lassign [split $line \t] chain position name clock
    dict lappend chains $chain [list $name $clock]
}
close $in

foreach entry $new_flops {
    set inst [lindex $entry 0]
    set leaf [[$inst findITerm CLK] getNet]
    lassign [dict get $placed [$inst getName]] fx fy
    set best {}
    dict for {chain rows} $chains {
        set index 0
        foreach row $rows {
            set flop [$block findInst [lindex $row 0]]
            if {$flop ne "NULL" && [[$flop findITerm CLK] getNet] eq $leaf} {
                lassign [centre_of $flop] x y
                set distance [expr {abs($x - $fx) + abs($y - $fy)}]
                if {![llength $best] || $distance < [lindex $best 3]} { set best [list $chain $index $flop $distance] }
            }
            incr index
        }
    }
    if {![llength $best]} { error "eco1: no chain flop on the clock leaf [$leaf getName] of [$inst getName]" }
    lassign $best chain index next distance
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    dict set chains $chain [linsert [dict get $chains $chain] $index [list [$inst getName] clk]]
    puts [format "eco1: %s stitched into chain %s ahead of %s (position %d), %.1f um away, on leaf %s" \
        [$inst getName] $chain [$next getName] $index [expr {$distance / double($dbu)}] [$leaf getName]]
}

# the chains as they now are, for the scan shift check
set out [open $build/scan_chains.tsv w]
puts $out $header
dict for {chain rows} $chains {
    set position 0
    foreach row $rows {
        puts $out [join [list $chain $position {*}$row] \t]
        incr position
    }
}
close $out

# the new cells at their first places, then into free sites with every other cell locked
foreach inst $added {
    lassign [dict get $placed [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
place_new $added $cells_before
foreach inst $added {
    lassign [dict get $placed [$inst getName]] x y
    lassign [centre_of $inst] px py
    puts [format "eco1: %-40s %-22s at %7.2f %7.2f, %5.2f um from its first place" [$inst getName] \
        [[$inst getMaster] getName] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
        [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]]
}

# the changed paths' endpoints, for the repair on the ECO's extraction
set out [open $build/eco1_endpoints.txt w]
foreach rewire [dict get $edits rewires] {
    puts $out "[[find_inst [dict get $rewire inst]] getName]/[dict get $rewire pin]"
}
foreach entry $new_flops {
    set inst [lindex $entry 0]
    puts $out "[$inst getName]/D"
    puts $out "[$inst getName]/SI"
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { puts $out "[[$iterm getInst] getName]/SI" }
    }
}
close $out

set touched [route_changes $added $nets_before $reports/eco1_drc.rpt]
restore_clock_nets $touched
write_db $build/eco_routed.odb
