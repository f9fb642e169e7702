# Names of cells with brackets are escaped in the database, bus bits of nets are not.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco1: no cell $name in the base database" }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "eco1: no net $name in the base database" }
    return $net
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "eco1: no master $name" }
    return $master
}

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

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_fill {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[lsearch -exact $::env(FILL_CELLS) $name] >= 0}]
}

# Only the new cells move: every other cell is locked while the placer runs.
proc place_new {added cells_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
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
}

# The nets whose pins changed or moved lose their wires and are routed again. The router can
# stop with DRT-1231 on the pin of a net that was not touched, whose wires block the new
# access points: such nets lose their wires too, and routing starts again.
proc route_changes {added nets_before drc_report} {
    set block [ord::get_db_block]
    set touched {}
    foreach inst $added {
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
    puts "eco1: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
    global_route -end_incremental -congestion_report_file $::reports/congestion_eco1.rpt

    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {![llength $pins] || $attempt == 3} { error "detailed_route: $message" }
        foreach {match pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 on $pin, which has no net" }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "eco1: wires of [[$iterm getNet] getName] removed for $pin"
        }
    }
    return $touched
}

proc same_wire {a b} {
    if {$a eq "NULL" || $b eq "NULL"} { return [expr {$a eq $b}] }
    if {[$a count] != [$b count]} { return 0 }
    for {set index 0} {$index < [$a count]} {incr index} {
        if {[$a getOpcode $index] != [$b getOpcode $index] || [$a getData $index] != [$b getData $index]} { return 0 }
    }
    return 1
}

# The clock tree is frozen, but the router rerouted the clock port net clk, which no edit
# touched and which carries the trunk rule, and left it open (run eco1-2). A net with a
# non-default rule that the router changed without an edit therefore gets release 2.0's
# wiring back from the base database. Leaf clock nets that the router moved aside for new
# wires stayed connected in eco1-2 and keep their new wiring.
proc restore_clock_nets {touched} {
    set block [ord::get_db_block]
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(ECO_BASE)
    set base_block [[$base_db getChip] getBlock]
    set restored {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]]} continue
        set base_net [$base_block findNet [$net getName]]
        if {$base_net eq "NULL" || [same_wire [$net getWire] [$base_net getWire]]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {[$base_net getWire] ne "NULL"} { [odb::dbWire_create $net] append [$base_net getWire] }
        lappend restored [$net getName]
    }
    odb::dbDatabase_destroy $base_db
    puts "eco1: [llength $restored] rule nets changed by the router without an edit, wiring restored: [join $restored { }]"
}

proc start_routing {} {
    set_routing_layers -signal $::env(SIGNAL_ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
    foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}
