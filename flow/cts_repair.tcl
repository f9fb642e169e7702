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

# the zone gates and their clones, whose outputs are the taps of the zone trees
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
# clock pin, fed from the nearest tap of its own zone, so that its large pin loads no
# register cluster. Fed from the tap rather than from a leaf, the SRAM is clocked a leaf
# buffer and a clock gate ahead of the registers that drive its inputs, which covers part
# of its 50 ps input hold. Its read data leaves earlier by as much.
set taps {}
foreach net $zone_roots {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    dict set taps [$net getName] [list $net [[$driver getInst] getBBox]]
}

set number 0
foreach entry $sram_clocks {
    lassign $entry inst original
    set pin_box [[$inst findITerm clk] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    # a clone's net carries its gate's net name with a _cloneN suffix
    dict for {name tap} $taps {
        if {[regsub {_clone[0-9]+$} $name {}] ne $original} continue
        lassign $tap net box
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
        if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best eq ""} { error "[$inst getName] has no tap on $original" }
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
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
set report_stage cts
source flow/report.tcl

write_db $build/cts.odb
