source flow/setup.tcl
open_design $build/spares.odb
read_constraints constraints/func.sdc

if {![check_setup -verbose]} { error "check_setup is not clean" }

# port cells at their pins
# Every data port is registered at the edge, and the placer pulls such flops toward the logic
# behind them (lf_out_data up to 90 um in from its pins). Each flop that a signal pin drives
# or that drives a signal pin is therefore put at its pin and held there through global
# placement, so that the logic behind it is placed toward the edge, and legalization then
# spreads the flops along it. The cells between an output flop and its pin and the gate
# that drives the flop's D pin alone (its load mux) go with it, and a pin's cells abut
# one another inward from the core edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    set excluded 0
    foreach pattern $::env(PORT_FLOP_EXCLUDE) {
        if {[string match $pattern [$bterm getName]]} { set excluded 1 }
    }
    if {$excluded} continue

    set cells {}
    if {[$bterm getIoType] eq "OUTPUT"} {
        for {set depth 0} {$depth < 4} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            lappend cells $driver
            if {[[$driver getMaster] isSequential]} break
            if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} { set cells {}; break }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        }
        if {![llength $cells] || ![[[lindex $cells end] getMaster] isSequential]} continue
        set d_net [[[lindex $cells end] findITerm D] getNet]
        if {$d_net ne "NULL" && [llength [$d_net getITerms]] == 2} {
            foreach iterm [$d_net getITerms] {
                if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} { lappend cells [$iterm getInst] }
            }
        }
    } else {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} { lappend cells $inst }
        }
    }

    # inward from the pin's edge
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    # The pin lies in the die margin, so the first cell starts at the core edge and on a
    # row, and each next one abuts it further in.
    set west [expr {$x <= [$core xMin]}]
    set east [expr {$x >= [$core xMax]}]
    set south [expr {$y <= [$core yMin]}]
    set north [expr {$y >= [$core yMax]}]
    set y [expr {[$core yMin] + ((min(max($y, [$core yMin]), [$core yMax] - $row_height) - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    if {$north} { set y [$core yMax] }
    foreach inst $cells {
        set master [$inst getMaster]
        set width [$master getWidth]
        if {$east} { set x [expr {$x - $width}] }
        if {$north} { set y [expr {$y - $row_height}] }
        $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
            [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
        $inst setPlacementStatus FIRM
        lappend port_cells $inst
        if {$west} { set x [expr {$x + $width}] }
        if {$south} { set y [expr {$y + $row_height}] }
    }
}
puts "port cells held at their pins: [llength $port_cells]"

# The east copy of the reset pin register drives only the gates of lf_out_valid and
# pv_out_valid, so it starts at the east core edge between those two pins.
set valid_pins [lmap name {lf_out_valid pv_out_valid} { [[lindex [[$block findBTerm $name] getBPins] 0] getBBox] yCenter }]
set y [expr {([lindex $valid_pins 0] + [lindex $valid_pins 1]) / 2}]
set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
set copies [lmap inst [$block getInsts] {
    if {![string match $::env(RESET_COPY_EAST) [$inst getName]]} continue
    set inst
}]
if {[llength $copies] != 1} { error "expected one cell matching $::env(RESET_COPY_EAST), found [llength $copies]" }
set copy [lindex $copies 0]
$copy setLocation [expr {[$core xMax] - [[$copy getMaster] getWidth]}] $y
$copy setPlacementStatus FIRM
lappend port_cells $copy

# global placement
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
# Spares and revision ties are fixed with one free site between them and a revision tie
# abuts its opposite, so they carry no padding of their own.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || [string match u_regs.u_revision.* [$inst getName]]} {
        dpl::set_padding_inst $inst 0 0
    }
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
foreach inst $port_cells { $inst setPlacementStatus PLACED }

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
# buffer_ports skips inputs under case analysis, so scan_en gets its buffer by hand
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[[[ord::get_db_block] findBTerm scan_en] getNet] getName] \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered
# Synthesis leaves tie cells that drive up to 200 pins of constant logic in the
# compressors, and repair_design leaves constant nets alone. Each load gets its own tie.
foreach {cell pin} $::env(TIE_CELLS) {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins $cell/$pin] 0]
}
repair_design
global_connect

# detailed placement
# No optimize_mirroring here or after the tree: its order among nets of equal wirelength
# follows the heap, so the same input gave two layouts.
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
set report_stage place
source flow/report.tcl

write_db $build/place.odb
write_def $build/place.def
