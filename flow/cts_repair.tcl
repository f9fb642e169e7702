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

# true for a net reached from the clk port through buffers alone
proc below_root {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $root} { return 1 }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![string match *BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set root_net [[$block findBTerm clk] getNet]

set sram_clocks {}
set in [open $build/sram_clocks.txt]
foreach line [split [string trim [read $in]] \n] { lappend sram_clocks [list [$block findInst [lindex $line 0]] [lindex $line 1]] }
close $in

# SRAM clock pins on the register tree: each joins the nearest leaf net of the ungated
# root tree, so that the macro is clocked with the registers around it.
estimate_parasitics -placement
foreach entry $sram_clocks {
    lassign $entry inst original
    set pin_box [[$inst findITerm clk] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match *BUF* [[[$driver getInst] getMaster] getName]]} continue
        set flops 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::env(SCAN_FLOP)} { incr flops }
        }
        if {!$flops} continue
        if {![below_root $net $root_net]} continue
        set box [[$driver getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
        if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best eq ""} { error "no register leaf for [$inst getName]" }
    [$inst findITerm clk] connect $best
    puts "[$inst getName]/clk on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# Early leaves get a pad buffer ahead of their registers, pass by pass, until they sit
# within the pad window of the latest sink. Nets that also feed clock gates are left as
# they are, since a pad there would delay a whole gated branch.
estimate_parasitics -placement
for {set pass 0} {$pass < $::env(CLOCK_PAD_PASSES)} {incr pass} {
    set leaves {}
    set latest 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set arrival 0
        set sinks 0
        set other 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::env(SCAN_FLOP) && [[$iterm getMTerm] getName] eq "CLK" || [[$inst getMaster] isBlock]} {
                set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
                set time [get_property $pin arrival_max_rise]
                set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
                if {$time eq "" || $clocks ne "clk"} { set other 1; continue }
                set arrival [expr {max($arrival, $time)}]
                incr sinks
            } else {
                set other 1
            }
        }
        if {!$sinks} continue
        set latest [expr {max($latest, $arrival)}]
        if {!$other} { lappend leaves [list $net $arrival] }
    }
    set padded 0
    foreach leaf $leaves {
        lassign $leaf net arrival
        if {$arrival >= $latest - $::env(CLOCK_PAD_WINDOW)} continue
        insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -net [$net getName] -buffer_name clock_pad -net_name clock_pad_net
        incr padded
    }
    puts "pad pass $pass: latest sink [format %.1f $latest] ps, [llength $leaves] leaves, $padded padded"
    if {!$padded} break
    estimate_parasitics -placement
}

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
