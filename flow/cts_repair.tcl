source flow/setup.tcl
open_design $build/stitch.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# true for a net reached from one of the roots through buffers alone
proc below_root {net roots} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[lsearch -exact $roots $net] >= 0} { return 1 }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![string match *BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# The SRAMs belong to the zone units, so their leaf nets lie below the zone gates and their
# clones.
set zone_roots {}
foreach inst [$block getInsts] {
    foreach gate $::env(ZONE_GATES) {
        if {[$inst getName] eq $gate || [string match "${gate}_clone*" [$inst getName]]} {
            lappend zone_roots [[$inst findITerm GCLK] getNet]
        }
    }
}
if {![llength $zone_roots]} { error "no zone gate of $::env(ZONE_GATES)" }

set sram_clocks {}
set in [open $build/sram_clocks.txt]
foreach line [split [string trim [read $in]] \n] { lappend sram_clocks [list [$block findInst [lindex $line 0]] [lindex $line 1]] }
close $in

# SRAM clock pins on the register tree. Each macro gets a buffer of its own beside its
# clock pin, fed from the nearest leaf net of the tree, so that it sits at the depth of the
# clock gates and cluster buffers around it and its large pin loads no register cluster.
set leaf_loads {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
        lappend leaf_loads [$inst findITerm CLK]
    } elseif {[string match clk_cluster_* [$inst getName]]} {
        lappend leaf_loads [$inst findITerm A]
    }
}
set leaves {}
foreach iterm $leaf_loads {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![below_root $net $zone_roots]} continue
    dict set leaves [$net getName] [list $net [[$driver getInst] getBBox]]
}
if {![dict size $leaves]} { error "the zone has no leaf nets" }

set number 0
foreach entry $sram_clocks {
    lassign $entry inst original
    set pin_box [[$inst findITerm clk] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf net box
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
        if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_SRAM_CELL)] clk_sram_$number]
    set net [odb::dbNet_create $block clk_sram_${number}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    puts "[$inst getName]/clk behind clk_sram_$number on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
    incr number
}
global_connect
detailed_placement

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay min_max -group_path_count 5 > $reports/cts_pre_repair.rpt

# timing repair with SLVT allowed from here on
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [lsearch -all -inline -not -exact $::env(FLOW_DONT_USE) *_ASAP7_75t_SL]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 10 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
set report_stage cts
source flow/report.tcl

write_db $build/cts.odb
