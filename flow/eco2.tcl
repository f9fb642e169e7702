source flow/setup.tcl
source flow/eco_common.tcl
source flow/hold_buffers.tcl

open_design $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco2: no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco2: no cell $name" }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco2: $inst_name/$pin is not connected" }
    return [$iterm getNet]
}

# A net's source through buffers, as {cell pin}
proc source_of {net} {
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "eco2: net [$net getName] has no driver" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [list [$inst getName] [[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# highest routing level that a net's wiring reaches, 0 for none
proc wire_top_level {wire} {
    if {$wire eq "NULL"} { return 0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set top 0
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { set top [$layer getRoutingLevel] }
    }
    return $top
}

# the registers in a net's fan-in cone
proc cone_registers {net {seen {}}} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} { return [list [$inst getName]] }
        if {[dict exists $seen [$inst getName]]} { return {} }
        dict set seen [$inst getName] 1
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            lappend registers {*}[cone_registers [$input getNet] $seen]
        }
    }
    return [lsort -unique $registers]
}

proc expect_source {net inst_name pin} {
    set source [source_of $net]
    if {$source ne [list $inst_name $pin]} {
        error "eco2: net [$net getName] comes from [join $source /], not $inst_name/$pin"
    }
}

# design nets that the new logic reads
# The register bank's flops hold their values with QN, so the bridge's hold registers give
# the inverted write flag and write data, and the reset copy the inverted reset.
set valid       [find_net acc_valid]
set valid_n     [pin_net u_bridge.acc_valid_reg QN]
set write_n     [pin_net u_bridge.acc_write_reg QN]
set clear_n     [pin_net {u_bridge.acc_wdata\[1\]_reg} QN]
set refused     [pin_net u_regs.acc_err_reg D]
set read_bit    [pin_net {u_regs.acc_rdata\[4\]_reg} D]
foreach iterm [$valid getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] findITerm A] getNet] ne $valid_n} {
        error "eco2: acc_valid is not the inverted QN of u_bridge.acc_valid_reg"
    }
}

# The bank's own decodes, shared: the inverted CTRL hit is the NAND2 in front of the start
# strobe, and the inverted STATUS hit the NAND2 that gates bits 1 to 3 of STATUS into the read
# data. Both must be decodes of the held address alone; equivalence proves the rest.
set ctrl_hit_n   [pin_net _099153_ Y]
set status_hit_n [pin_net _099509_ Y]
set address {}
for {set bit 0} {$bit < 12} {incr bit} { lappend address "u_bridge.acc_addr\\\[$bit\\\]_reg" }
foreach net [list $ctrl_hit_n $status_hit_n] {
    if {[cone_registers $net] ne [lsort $address]} {
        error "eco2: [$net getName] is not a decode of acc_addr alone: [cone_registers $net]"
    }
}
if {[$read_bit getName] ne {u_regs.read_data[4]}} { error "eco2: acc_rdata\[4\] is on [$read_bit getName]" }
if {[$refused getName] ne "u_regs.refused"} { error "eco2: acc_err is on [$refused getName]" }

set_routing_layers -signal $::env(ECO2_ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Spare cells: the nearest unused bank cell of each master to the pins that the new cell
# joins. A spare is unused while its output is open and every input is on a tie.
set used {}
proc spare_free {inst} {
    if {[dict exists $::used [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ![string match "*_qn" [$net getName]]} { return 0 }
        } elseif {$pin ni {CLK SE SI} && ($net eq "NULL" || ![string match spare_*_low* [$net getName]])} {
            return 0
        }
    }
    return 1
}

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc take_spare {pattern near} {
    lassign $near px py
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]] || ![spare_free $inst]} continue
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $px, ([$box yMin] + [$box yMax]) / 2.0 - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco2: no free spare $pattern" }
    dict set ::used [$best getName] [format "%s at (%.3f, %.3f), %.2f um from its pins" [[$best getMaster] getName] \
        [expr {[[$best getBBox] xMin] / double($::dbu)}] [expr {[[$best getBBox] yMin] / double($::dbu)}] \
        [expr {$best_distance / $::dbu}]]
    return $best
}

set touched {}
proc touch {net} { dict set ::touched [$net getName] $net }

# Spare cells, their tie nets and the revision ties are dont_touch against the flow's
# repairs, and OpenDB refuses to rewire them (ODB-0370), so each edit lifts the flag and
# puts it back. The net that a pin leaves is routed again with the one it joins.
proc rewire {iterm net} {
    set old [$iterm getNet]
    set objects [list [$iterm getInst] $net]
    if {$old ne "NULL"} { lappend objects $old }
    set flags [lmap object $objects { $object isDoNotTouch }]
    foreach object $objects { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    foreach object $objects flag $flags { $object setDoNotTouch $flag }
}

# a used spare input, which must leave a tie
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match spare_*_low* [$old getName]]} {
        error "eco2: [$inst getName]/$pin is not on a tie"
    }
    rewire $iterm $net
}

proc drive {inst pin net} { rewire [$inst findITerm $pin] $net }

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco2: net $name exists" }
    $net setSigType SIGNAL
    return $net
}

# the REFUSED flop, a bank flop on the strobe gate
# The flop holds REFUSED inverted, so that QN gives REFUSED and reset loads 0. Its D is
#   reset_n & ~(acc_valid & refused) & ~(REFUSED & (~acc_valid | ~clear))
# with ~clear = ~write | ~ctrl_hit | ~wdata[1]. A refused access that writes CLEAR sets it.
set flop [take_spare spare_bank_strobe_flop_* [centre [concat [$refused getITerms] [$valid getITerms]]]]
set flag [[$flop findITerm QN] getNet]
if {$flag eq "NULL"} { error "eco2: [$flop getName]/QN is not on its chain" }

# The inverted reset comes from the copy of the reset register's QN nearest the flop whose
# wiring stays on the ECO's layers, since routing a net again moves all of its wiring.
set top_level [[[ord::get_db_tech] findLayer [lindex [split $::env(ECO2_ROUTE_LAYERS) -] 1]] getRoutingLevel]
lassign [centre [list [$flop findITerm D]]] flop_x flop_y
set reset_n ""
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driven 1 }
    }
    if {!$driven || [catch { source_of $net } source] || $source ne {u_reset.rst_bridge_reg QN}} continue
    if {[wire_top_level [$net getWire]] > $top_level} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [list $iterm]] x y
        set distance [expr {hypot($x - $flop_x, $y - $flop_y)}]
        if {$reset_n eq "" || $distance < $reset_distance} {
            set reset_n $net
            set reset_distance $distance
        }
    }
}
if {$reset_n eq ""} { error "eco2: no copy of the inverted reset on $::env(ECO2_ROUTE_LAYERS)" }
puts [format "eco2: inverted reset from %s, a load %.2f um from the flop" [$reset_n getName] [expr {$reset_distance / $dbu}]]

set clear_gate [take_spare spare_bank_or3_* [centre [concat [$write_n getITerms] [$ctrl_hit_n getITerms]]]]
set clear_net [new_net eco2_clear_n]
hook $clear_gate A $write_n
hook $clear_gate B $ctrl_hit_n
hook $clear_gate C $clear_n
drive $clear_gate Y $clear_net

set hold_gate [take_spare spare_bank_oai21_* [centre [$flop getITerms]]]
set hold_net [new_net eco2_hold_n]
hook $hold_gate A1 $valid_n
hook $hold_gate A2 $clear_net
hook $hold_gate B $flag
drive $hold_gate Y $hold_net

set set_gate [take_spare spare_bank_nand2_* [centre [$refused getITerms]]]
set set_net [new_net eco2_set_n]
hook $set_gate A $valid
hook $set_gate B $refused
drive $set_gate Y $set_net

set next_gate [take_spare spare_bank_and3_* [centre [$flop getITerms]]]
set next_net [new_net eco2_refused_next_n]
hook $next_gate A $reset_n
hook $next_gate B $set_net
hook $next_gate C $hold_net
drive $next_gate Y $next_net
hook $flop D $next_net

# STATUS bit 4: read_data[4] | (REFUSED & status_hit) into acc_rdata[4]
set read_flop [find_inst {u_regs.acc_rdata\[4\]_reg}]
set flag_inv [take_spare spare_bank_inv_* [centre [$flop getITerms]]]
set flag_n [new_net eco2_refused_n]
hook $flag_inv A $flag
drive $flag_inv Y $flag_n

set status_gate [take_spare spare_bank_nor2_* [centre [$status_hit_n getITerms]]]
set status_net [new_net eco2_status_refused]
hook $status_gate A $flag_n
hook $status_gate B $status_hit_n
drive $status_gate Y $status_net

set read_gate [take_spare spare_bank_or3_* [centre [$read_flop getITerms]]]
set read_net [new_net eco2_read_data_4]
hook $read_gate A $read_bit
hook $read_gate B $status_net
drive $read_gate Y $read_net
drive $read_flop D $read_net

# ID revision bit 0 to its opposite tie: 0x02 to 0x03
set revision_tie [find_inst {u_regs.u_revision.g_bit\[0\].g_tie.u_tie}]
set opposite [find_inst spare_revision_0]
if {![string match TIELO* [[$revision_tie getMaster] getName]] || ![string match TIEHI* [[$opposite getMaster] getName]]} {
    error "eco2: revision bit 0 is not a TIELO with a TIEHI beside it"
}
set revision_net [[$revision_tie findITerm L] getNet]
if {$revision_net eq "NULL"} { error "eco2: revision bit 0 is not on its tie" }
set flags [lmap object [list $revision_tie $revision_net] { $object isDoNotTouch }]
foreach object [list $revision_tie $revision_net] { $object setDoNotTouch 0 }
[$revision_tie findITerm L] disconnect
foreach object [list $revision_tie $revision_net] flag $flags { $object setDoNotTouch $flag }
drive $opposite H $revision_net

# Every touched net is routed again from its pins. A net whose base wiring reaches above
# the ECO's layers would change those masks, so none may be touched.
dict for {name net} $touched {
    if {[wire_top_level [$net getWire]] > $top_level} {
        error "eco2: net $name is wired above $::env(ECO2_ROUTE_LAYERS) in the base"
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco2.rpt

# The detailed router takes its layer range from the same setting and stops on the other
# nets' guides above M5 (DRT-0155), so it gets the flow's range back. The new guides keep the
# changed nets on M2 to M5, and the check after routing holds them there.
set_routing_layers -signal $::env(SIGNAL_ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)

# The router can stop with DRT-1231 on the pin of a net that was not touched, whose wires
# block the new access points. Such nets lose their wires too, and routing starts again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $reports/eco2_drc.rpt -verbose 1 } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == 3} { error "detailed_route: $message" }
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 on $pin, which has no net" }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "eco2: wires of [[$iterm getNet] getName] removed for $pin"
    }
}
set violations [count_markers $reports/eco2_drc.rpt]
puts "eco2: $violations routing violations"
if {$violations} { error "the ECO route leaves $violations violations" }

proc same_wire {a b} {
    if {$a eq "NULL" || $b eq "NULL"} { return [expr {$a eq $b}] }
    if {[$a count] != [$b count]} { return 0 }
    for {set index 0} {$index < [$a count]} {incr index} {
        if {[$a getOpcode $index] != [$b getOpcode $index] || [$a getData $index] != [$b getData $index]} { return 0 }
    }
    return 1
}

# A net that the router changed without an edit gets the base's wiring back where it carries
# a non-default rule (the clock) or where either wiring reaches above the ECO's layers, so
# that V5 to M7 stay as they are. Any other such net is listed.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
set base_block [[$base_db getChip] getBlock]
set rerouted {}
set restored {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set base_net [$base_block findNet [$net getName]]
    if {$base_net eq "NULL"} { error "eco2: net [$net getName] is not in the base" }
    if {[same_wire [$net getWire] [$base_net getWire]]} continue
    lappend rerouted [$net getName]
    if {[$net getNonDefaultRule] eq "NULL" && [wire_top_level [$net getWire]] <= $top_level
        && [wire_top_level [$base_net getWire]] <= $top_level} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[$base_net getWire] ne "NULL"} { [odb::dbWire_create $net] append [$base_net getWire] }
    lappend restored [$net getName]
}
odb::dbDatabase_destroy $base_db

# the changed nets stay on the ECO's layers, M1 only for the pads of new vias
set high {}
dict for {name net} $touched {
    if {[wire_top_level [$net getWire]] > $top_level} { lappend high $name }
}
if {[llength $high]} { error "eco2: nets routed above $::env(ECO2_ROUTE_LAYERS): $high" }

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_hold_buffers $reports/hold_buffers.txt

# edit list
set out [open $reports/eco2_edits.txt w]
puts $out "spare cells used"
dict for {name where} $used { puts $out "  $name $where" }
puts $out "revision bit 0: [$revision_net getName] from [$revision_tie getName] to [$opposite getName]"
puts $out "nets changed: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $out "  $name" }
puts $out "nets routed again without an edit: [llength $rerouted] ([join $rerouted { }])"
puts $out "of them with a non-default rule, wiring restored: [llength $restored] ([join $restored { }])"
close $out

# timing on the new wiring
extract $build/final.odb $build/final.spef
load_parasitics $build/final.spef
set out [open $reports/eco2_timing.txt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $out [format "%-4s setup %8.2f ps  hold %8.2f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $out
set fast_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$fast_hold < 10.0} { puts [format "eco2: hold at FF is %.2f ps, under the 10 ps floor" $fast_hold] }
foreach corner {slow fast} {
    foreach pin [list [$flop getName]/D [$read_flop getName]/D] {
        report_checks -to [get_pins $pin] -path_delay max -scenes $corner -digits 2 >> $reports/eco2_timing.txt
        report_checks -to [get_pins $pin] -path_delay min -scenes $corner -digits 2 >> $reports/eco2_timing.txt
    }
}
set report_stage final
source flow/report.tcl

# the design without fill, as the floorplan check reads it after placement; the database
# is written already
remove_fillers
set report_stage place
source flow/report.tcl

puts [exec cat $reports/eco2_edits.txt]
