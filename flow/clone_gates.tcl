source flow/setup.tcl
open_design $build/place.odb
read_constraints constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set cluster_size $::env(GATE_CLUSTER_SIZE)
set cluster_load $::env(GATE_CLUSTER_LOAD)
set cluster_span [um $::env(GATE_CLUSTER_SPAN)]

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Load of a cluster in fF: the flops' clock pins and a wire of 0.9 times the spanning tree
# at the clock wire capacitance. Each item is {x y iterm}.
proc cluster_load {items} {
    set count [llength $items]
    set length 0
    set distance [lrepeat $count inf]
    lset distance 0 0
    set open [lsearch -all $distance *]
    while {[llength $open]} {
        set best [lindex $open 0]
        foreach i $open { if {[lindex $distance $i] < [lindex $distance $best]} { set best $i } }
        set length [expr {$length + [lindex $distance $best]}]
        set open [lsearch -all -inline -not -exact $open $best]
        lassign [lindex $items $best] bx by
        foreach i $open {
            lassign [lindex $items $i] x y
            set d [expr {abs($x - $bx) + abs($y - $by)}]
            if {$d < [lindex $distance $i]} { lset distance $i $d }
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {0.46 * $count + 0.172 * 0.9 * $length / $dbu}]
}

# Loads are cut across the longer side of their box until each part is small, tight and
# light enough. An oversized group is cut in proportion, so that its parts come out near
# full.
proc split_loads {items size span limit} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($width, $height) <= $span && [cluster_load $items] <= $limit} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set parts [expr {max(2, ([llength $items] + $size - 1) / $size)}]
    set cut [expr {round(double([llength $items]) * ($parts / 2) / $parts)}]
    return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $size $span $limit] \
                   [split_loads [lrange $sorted $cut end] $size $span $limit]]
}

# gate strength by load, so that the gates' delays stay close
proc gate_master {load} {
    foreach {limit size} {4 ICGx2 7 ICGx3 11 ICGx4} {
        if {$load <= $limit} { return ${size}_ASAP7_75t_$::env(CLOCK_CELL_VT) }
    }
    return ICGx5_ASAP7_75t_$::env(CLOCK_CELL_VT)
}

proc centroid {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc place_at {inst point} {
    set box [$inst getBBox]
    $inst setLocation [expr {[lindex $point 0] - [$box getDX] / 2}] [expr {[lindex $point 1] - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
}

# the zone gates are cloned at the taps of the tree, not here
set zone_gates {}
foreach name $::env(ZONE_GATES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no zone gate $name" }
    lappend zone_gates $inst
}
set gates {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $zone_gates $inst] >= 0} continue
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

# Each grid spare flop moves from clk to the gate of the nearest gated flop in the clk
# domain, so that the cloning below puts it in that flop's cluster.
set clk_nets [list [[$block findBTerm clk] getNet]]
foreach gate $zone_gates { lappend clk_nets [[$gate findITerm GCLK] getNet] }
set gated {}
foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL" || [lsearch -exact $clk_nets [[$gate findITerm CLK] getNet]] < 0} continue
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
            lappend gated [list {*}[pin_centre $iterm] $gclk]
        }
    }
}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    lassign [pin_centre $clock] x y
    set best {}
    foreach item $gated {
        set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance [lindex $item 2]] }
    }
    if {![llength $best]} { error "no gated flop for [$inst getName]" }
    $clock disconnect
    $clock connect [lindex $best 1]
    incr spare_flops
}
puts "spare flops moved to a clock gate: $spare_flops"

# clone every gate per cluster of its flops
set clones 0
set sizes {}
foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set items {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal]} { lappend items [list {*}[pin_centre $iterm] $iterm] }
    }
    if {![llength $items]} continue
    set clusters [split_loads $items $cluster_size $cluster_span $cluster_load]

    # the original keeps the cluster nearest to it
    lassign [pin_centre [$gate findITerm GCLK]] gx gy
    set nearest 0
    set best -1
    set index 0
    foreach cluster $clusters {
        lassign [centroid $cluster] cx cy
        set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
        if {$best < 0 || $distance < $best} { set best $distance; set nearest $index }
        incr index
    }

    set index 0
    set number 0
    foreach cluster $clusters {
        set master [$db findMaster [gate_master [cluster_load $cluster]]]
        if {$index == $nearest} {
            $gate swapMaster $master
            place_at $gate [centroid $cluster]
        } else {
            incr number
            set clone [odb::dbInst_create $block $master "[$gate getName]_clone$number"]
            foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block "[$gclk getName]_clone$number"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach item $cluster {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            place_at $clone [centroid $cluster]
            incr clones
        }
        dict incr sizes [$master getName]
        incr index
    }
}
puts "gates: [llength $gates], clones: $clones"
dict for {master count} $sizes { puts "  $master $count" }

# every clone as its original: same clock, enable and scan enable
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> name]} continue
    set original [$block findInst $name]
    if {$original eq "NULL"} { error "[$inst getName] has no original" }
    foreach pin {CLK ENA SE} {
        if {[[$inst findITerm $pin] getNet] ne [[$original findITerm $pin] getNet]} {
            error "[$inst getName]/$pin differs from $name/$pin"
        }
    }
}

# The registers that no bank gate drives hang on the clk net or on a zone gate's net in
# clusters behind a buffer of their own, so that every register on the tree sits one cell below a leaf, as the gated
# ones do, and the tree balances gated and free registers alike.
proc buffer_master {load} {
    foreach {limit size} {4 BUFx2 7 BUFx3 11 BUFx4f} {
        if {$load <= $limit} { return ${size}_ASAP7_75t_$::env(CLOCK_CELL_VT) }
    }
    return BUFx6f_ASAP7_75t_$::env(CLOCK_CELL_VT)
}

set number 0
set sizes {}
set clock_nets [list [[$block findBTerm clk] getNet]]
foreach gate $zone_gates { lappend clock_nets [[$gate findITerm GCLK] getNet] }
foreach clock_net $clock_nets {
    set items {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        lappend items [list {*}[pin_centre $iterm] $iterm]
    }
    set first $number
    foreach cluster [split_loads $items $cluster_size $cluster_span $cluster_load] {
        set master [$db findMaster [buffer_master [cluster_load $cluster]]]
        set buffer [odb::dbInst_create $block $master clk_cluster_$number]
        set net [odb::dbNet_create $block clk_cluster_${number}_out]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm Y] connect $net
        foreach item $cluster {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        place_at $buffer [centroid $cluster]
        dict incr sizes [$master getName]
        incr number
    }
    puts "free registers on [$clock_net getName]: [llength $items] in [expr {$number - $first}] clusters"
}
dict for {master count} $sizes { puts "  $master $count" }

# the enable nets now reach several gates
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/gates.odb
