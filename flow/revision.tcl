source flow/setup.tcl
source flow/eco_common.tcl

open_design $::env(REVISION_BASE)
set ::clock_tree_built 1
set block [ord::get_db_block]
set revision [expr {$::env(REVISION)}]
if {$revision < 0 || $revision > 255} { error "revision: $::env(REVISION) is not a byte" }

set_routing_layers -signal $::env(SIGNAL_ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the output pin of a tie cell, and the value it drives
proc tie_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match TIEHI* $master]} { return [list [$inst findITerm H] 1] }
    if {[string match TIELO* $master]} { return [list [$inst findITerm L] 0] }
    error "revision: [$inst getName] is a $master, not a tie cell"
}

# Each bit's net moves from one tie of its pair to the other. No cell is added, removed,
# resized or moved.
set touched {}
for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach name [list "u_regs.u_revision.g_bit\\\[$bit\\\].g_tie.u_tie" spare_revision_$bit] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "revision: no cell $name" }
        lappend pair {*}[tie_output $inst]
    }
    if {[lindex $pair 1] == [lindex $pair 3]} { error "revision: both ties of bit $bit drive [lindex $pair 1]" }

    # the bit's net is on one tie of the pair, the revision tie in the base
    if {[[lindex $pair 0] getNet] ne "NULL" && [[lindex $pair 2] getNet] eq "NULL"} {
        lassign $pair tie tie_value opposite opposite_value
    } elseif {[[lindex $pair 0] getNet] eq "NULL" && [[lindex $pair 2] getNet] ne "NULL"} {
        lassign $pair opposite opposite_value tie tie_value
    } else {
        error "revision: bit $bit is not on exactly one tie of its pair"
    }
    set net [$tie getNet]
    if {$tie_value == (($revision >> $bit) & 1)} continue

    # The pair and the net are dont_touch against the flow's repairs, and keep it after the edit.
    foreach object [list [$tie getInst] [$opposite getInst] $net] { $object setDoNotTouch 0 }
    $tie disconnect
    $opposite connect $net
    foreach object [list [$tie getInst] [$opposite getInst] $net] { $object setDoNotTouch 1 }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set touched [$net getName] $net
    puts "revision: bit $bit from $tie_value to $opposite_value, net [$net getName] on [[$opposite getInst] getName]"
}
if {![dict size $touched]} { error "revision: the database already holds [format 0x%02X $revision]" }
global_route -end_incremental -congestion_report_file $reports/congestion_revision.rpt

# The router can stop with DRT-1231 on the pin of a net that was not touched, whose wires
# block the new access points. Such nets lose their wires too, and routing starts again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $reports/revision_drc.rpt -verbose 1 } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == 3} { error "detailed_route: $message" }
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 on $pin, which has no net" }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "revision: wires of [[$iterm getNet] getName] removed for $pin"
    }
}
set violations [count_markers $reports/revision_drc.rpt]
puts "revision: $violations routing violations"
if {$violations} { error "the revision route leaves $violations violations" }

proc same_wire {a b} {
    if {$a eq "NULL" || $b eq "NULL"} { return [expr {$a eq $b}] }
    if {[$a count] != [$b count]} { return 0 }
    for {set index 0} {$index < [$a count]} {incr index} {
        if {[$a getOpcode $index] != [$b getOpcode $index] || [$a getData $index] != [$b getData $index]} { return 0 }
    }
    return 1
}

# Nets that the router changed without an edit are counted against the base. One with a
# non-default rule gets the base's wiring back, as in the scan_hold stage.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(REVISION_BASE)
set base_block [[$base_db getChip] getBlock]
set rerouted {}
set restored {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set base_net [$base_block findNet [$net getName]]
    if {$base_net eq "NULL"} { error "revision: net [$net getName] is not in the base" }
    if {[same_wire [$net getWire] [$base_net getWire]]} continue
    lappend rerouted [$net getName]
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[$base_net getWire] ne "NULL"} { [odb::dbWire_create $net] append [$base_net getWire] }
    lappend restored [$net getName]
}
odb::dbDatabase_destroy $base_db
puts "revision: [llength $rerouted] nets routed again without an edit: [join $rerouted { }]"
puts "revision: [llength $restored] of them with a non-default rule, wiring restored: [join $restored { }]"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing on the new wiring
extract $build/final.odb $build/final.spef
load_parasitics $build/final.spef
set out [open $reports/revision.txt w]
puts $out [format "revision %s, %d nets edited, %d routed again without an edit, %d restored" \
    [format 0x%02X $revision] [dict size $touched] [llength $rerouted] [llength $restored]]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $out [format "%-4s setup %8.2f ps  hold %8.2f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $out
