source flow/setup.tcl
open_design $build/gates.odb
read_constraints constraints/func.sdc

set block [ord::get_db_block]

# The SRAMs would get a macro tree of their own, clocked far ahead of the registers that
# capture their data. Their clock pins leave the net now and join the register tree later.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
}

# A strong buffer next to the clk port drives the trunk in place of the port's weak
# driver. clock_tree_synthesis moves a driving buffer to the root of its tree unless the
# buffer is fixed.
set clock_nets [list [[[$block findBTerm pclk] getNet] getName]]
set port [$block findBTerm clk]
set net [$port getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PORT_CELL)] clk_port_buffer]
set port_buffer $buffer
set trunk [odb::dbNet_create $block clk_port_buffered]
$trunk setSigType CLOCK
foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
}
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $trunk
set box [$port getBBox]
$buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [[$block getCoreArea] yMin]
$buffer setPlacementStatus PLACED
global_connect
detailed_placement
$buffer setPlacementStatus FIRM
set net $trunk

# The top of the clk tree is built here rather than by the tree builder, which spends one
# buffer level on every two-way branch. From the port buffer a centre buffer drives four
# quadrant buffers and each of those four taps, every cell at the centroid of the sinks
# below it. Each tap's share of the sinks comes from cutting the sink set at the median
# across its longer side, so the taps carry equal numbers of sinks and their subtrees
# come out equally deep.
proc cut_sinks {sinks} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

proc quarter_sinks {sinks} {
    set quarters {}
    foreach half [cut_sinks $sinks] { lappend quarters {*}[cut_sinks $half] }
    return $quarters
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc place_centred {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc move_sinks {sinks net} {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# a buffer at the centroid of its loads, driving them on a net of its own
proc drive_sinks {name master sinks} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    move_sinks $sinks $net
    [$buffer findITerm Y] connect $net
    lassign [centroid $sinks] x y
    place_centred $buffer $x $y
    return [list [$buffer findITerm A] $x $y $buffer]
}

proc sinks_on {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

# The zone gates stop the clock of the front end, and of the upsampler with the LF output
# queue, while they have no work. Both zones' sinks are cut into sixteen taps by place, and
# each tap gets a clone of the gate of each zone that has sinks there, so that at idle only
# the top of the tree switches. The clones share their gate's clock, enable and scan enable.
set zone_gates {}
set zone_sinks {}
set zone_clocks {}
foreach name $::env(ZONE_GATES) {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} { error "no zone gate $name" }
    $gate swapMaster [[ord::get_db] findMaster $::env(ZONE_GATE_CELL)]
    lappend zone_gates $gate
    lappend zone_clocks [$gate findITerm CLK]
    foreach sink [sinks_on [[$gate findITerm GCLK] getNet]] { lappend zone_sinks [list {*}$sink $gate] }
}
set zone_clones [dict create]

# the gates at one tap: the original gate where its zone first appears, clones after that
proc zone_taps {sinks} {
    global block zone_gates zone_clones
    set taps {}
    foreach zone_gate $zone_gates {
        set own [lsearch -all -inline -exact -index 3 $sinks $zone_gate]
        if {![llength $own]} continue
        if {![dict exists $zone_clones $zone_gate]} {
            dict set zone_clones $zone_gate 0
            set gate $zone_gate
        } else {
            dict incr zone_clones $zone_gate
            set number [dict get $zone_clones $zone_gate]
            set gate [odb::dbInst_create $block [$zone_gate getMaster] "[$zone_gate getName]_clone$number"]
            foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$zone_gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block "[[[$zone_gate findITerm GCLK] getNet] getName]_clone$number"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            move_sinks $own $net
        }
        lassign [centroid $own] x y
        place_centred $gate $x $y
        lappend taps [list [$gate findITerm CLK] $x $y $gate]
    }
    return $taps
}

# The free-running registers (the register file, the APB bridge's clk side, the reset
# distribution and the zone register) get taps of their own in each quadrant, at the
# centroid of those nearest to that quadrant's sinks. A quadrant's share is cut in two when
# it is large, so that no subtree spans much more than a zone tap's.
set island_sinks {}
foreach sink [sinks_on $net] {
    if {[lsearch -exact $zone_clocks [lindex $sink 0]] < 0} { lappend island_sinks $sink }
}
set quarters [quarter_sinks $zone_sinks]
set quarter_centres [lmap quarter $quarters { centroid $quarter }]
set island_parts [lrepeat 4 {}]
foreach sink $island_sinks {
    set nearest 0
    set best -1
    for {set index 0} {$index < 4} {incr index} {
        lassign [lindex $quarter_centres $index] x y
        set distance [expr {abs($x - [lindex $sink 1]) + abs($y - [lindex $sink 2])}]
        if {$best < 0 || $distance < $best} { set best $distance; set nearest $index }
    }
    lset island_parts $nearest [concat [lindex $island_parts $nearest] [list $sink]]
}

set top_buffers {}
set taps {}
set island_taps {}
set zone_gate_taps {}
set quadrants {}
set number 0
foreach quarter $quarters {
    set quadrant [llength $quadrants]
    set tap_inputs {}
    foreach part [quarter_sinks $quarter] {
        foreach tap [zone_taps $part] {
            lappend tap_inputs $tap
            lappend taps [[[lindex $tap 3] findITerm GCLK] getNet]
            lappend top_buffers [lindex $tap 3]
            lappend zone_gate_taps [lindex $tap 3]
            incr number
        }
    }
    set part [lindex $island_parts $quadrant]
    set parts [expr {[llength $part] > $::env(ISLAND_TAP_SINKS) ? [cut_sinks $part] : [list $part]}]
    foreach part $parts {
        if {![llength $part]} continue
        set island [drive_sinks clk_tap_island_[llength $island_taps] $::env(CLOCK_TAP_CELL) $part]
        lappend tap_inputs $island
        lappend taps [[[lindex $island 3] findITerm Y] getNet]
        lappend top_buffers [lindex $island 3]
        lappend island_taps [lindex $island 3]
    }
    set driver [drive_sinks clk_quadrant_$quadrant $::env(CLOCK_TOP_CELL) $tap_inputs]
    lappend quadrants $driver
    lappend top_buffers [lindex $driver 3]
}
set centre [drive_sinks clk_centre $::env(CLOCK_TOP_CELL) $quadrants]
lappend top_buffers [lindex $centre 3]
[lindex $centre 0] connect $net
if {[llength [sinks_on $net]] != 1} { error "the trunk still has [llength [sinks_on $net]] loads" }
global_connect
detailed_placement
foreach buffer $top_buffers { $buffer setPlacementStatus FIRM }
puts "clock top: [llength $top_buffers] cells, [llength $taps] taps, $number zone gates, [llength $zone_sinks] zone sinks, [llength $island_sinks] free-running sinks"

# half perimeter of the box around a set of sinks
proc span {sinks} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Parts of a tap's sinks, cut at the median until each holds at most the given count and
# spans at most the given distance.
proc split_sinks {sinks count distance} {
    set parts [list $sinks]
    set done 0
    while {!$done} {
        set done 1
        set next {}
        foreach part $parts {
            if {[llength $part] > $count || ([llength $part] > 1 && [span $part] > [um $distance])} {
                lappend next {*}[cut_sinks $part]
                set done 0
            } else {
                lappend next $part
            }
        }
        set parts $next
    }
    return $parts
}

# Below each tap, every cluster of sinks gets a leaf buffer at its centroid. A tap with more
# leaves than its fanout drives them through branch buffers, one for each group of leaves.
set leaves 0
set branches 0
foreach tap $taps {
    set inputs {}
    foreach part [split_sinks [sinks_on $tap] $::env(CLOCK_LEAF_SINKS) $::env(CLOCK_LEAF_SPAN)] {
        lappend inputs [drive_sinks clk_leaf_$leaves $::env(CLOCK_LEAF_CELL) $part]
        incr leaves
    }
    if {[llength $inputs] > $::env(CLOCK_TAP_FANOUT)} {
        set groups [list $inputs]
        while {[tcl::mathfunc::max {*}[lmap group $groups { llength $group }]] > $::env(CLOCK_TAP_FANOUT)} {
            set next {}
            foreach group $groups { lappend next {*}[cut_sinks $group] }
            set groups $next
        }
        set inputs [lmap group $groups {
            set branch [drive_sinks clk_branch_$branches $::env(CLOCK_BRANCH_CELL) $group]
            incr branches
            set branch
        }]
    }
    foreach input $inputs { [lindex $input 0] connect $tap }
}
puts "clock leaves: $leaves, branches: $branches"

# pclk's few registers get a stock tree
set_max_fanout $::env(CLOCK_MAX_FANOUT) [current_design]
unset_dont_use [concat $::env(CLOCK_BUFFERS) $::env(CLOCK_ROOT_CELL)]
set_wire_rc -clock -layer M6
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $::env(CLOCK_ROOT_CELL) \
    -buf_list $::env(CLOCK_BUFFERS) -repair_clock_nets -dont_use_dummy_load -no_obstruction_aware
report_cts

# The free-running taps carry far fewer sinks than the zone taps, so their subtrees can
# come out shallower, and so can a zone gate that serves only a corner of a part where
# both zones have sinks (route-6: one front-end register 51.6 ps ahead of the mean, over
# the port skew limit). Each tap whose registers arrive early on average is padded with
# buffers ahead of it.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the database escapes brackets in names and the timer does not
proc clock_arrival {inst} {
    return [get_property [sta::find_pin [string map {\\ {}} [$inst getName]]/CLK] arrival_max_rise]
}

# a tap's clock input and output: a zone gate's, or a buffer's
proc tap_pin {tap side} {
    set gate [string match ICG* [[$tap getMaster] getName]]
    return [dict get [expr {$gate ? {input CLK output GCLK} : {input A output Y}}] $side]
}

proc mean_arrival {tap} {
    set total 0.0
    set count 0
    set queue [list [[$tap findITerm [tap_pin $tap output]] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                set total [expr {$total + [clock_arrival $inst]}]
                incr count
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return [expr {$total / $count}]
}

set zone_total 0.0
set zone_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set name [$inst getName]
    if {[string match u_front.* $name] || [string match u_upsample.* $name] || [string match u_lf_out.* $name]} {
        set zone_total [expr {$zone_total + [clock_arrival $inst]}]
        incr zone_count
    }
}
set zone_mean [expr {$zone_total / $zone_count}]
puts [format "zone registers: %d, mean arrival %.1f ps" $zone_count $zone_mean]
# every tap's mean first, then the padding, so that no pad sways another tap's figure
set means {}
foreach tap [concat $island_taps $zone_gate_taps] { lappend means $tap [mean_arrival $tap] }
set padding 0
set padded 0
foreach {tap mean} $means {
    set count [expr {int(round(($zone_mean - $mean) / $::env(ISLAND_PAD_PS)))}]
    puts [format "%s: mean arrival %.1f ps, %d padding buffers" [$tap getName] $mean [expr {max($count, 0)}]]
    if {$count > 0} { incr padded }
    set input [$tap findITerm [tap_pin $tap input]]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ISLAND_PAD_CELL)] clk_tap_pad_$padding]
        set net [odb::dbNet_create $block clk_tap_pad_${padding}_out]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $net
        [$buffer findITerm Y] connect $net
        lassign [$tap getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        incr padding
    }
}
puts "tap padding: $padding buffers ahead of $padded of [expr {[llength $means] / 2}] taps"

# The tree ignores the SRAMs as obstructions, so buffers that land on a macro are moved
# off it now.
detailed_placement
check_placement -verbose
global_connect
check_supplies

# The nets of the built top get a wide rule. Each layer's width comes from its width
# table, which has no even multiple of the minimum width (M5.W.3): 0.12 um on M5 and
# 0.16 um on M6 and M7.
create_ndr -name clock_trunk -width {M5 0.12 M6:M7 0.16} -spacing {M5:M7 0.144}
set trunk [list [[$port getNet] getName]]
foreach buffer [concat $port_buffer $top_buffers] {
    foreach iterm [$buffer getITerms] {
        if {![$iterm isOutputSignal] || [lsearch -exact $taps [$iterm getNet]] >= 0} continue
        lappend trunk [[$iterm getNet] getName]
    }
}
foreach name $trunk { assign_ndr -ndr clock_trunk -net $name }
puts "trunk: [join $trunk { }]"

# the SRAMs and their clock nets wait in a file for the next stage
set out [open $build/sram_clocks.txt w]
foreach entry $sram_clocks { puts $out "[[lindex $entry 0] getName] [lindex $entry 1]" }
close $out

write_db $build/tree.odb
