source flow/setup.tcl
open_design $build/place.odb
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

# The tree starts at the clk port in the southwest corner. Every net below each clock
# gate is listed, so that each gets a tree of its own.
set clock_nets [list [[[$block findBTerm clk] getNet] getName] [[[$block findBTerm pclk] getNet] getName]]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend clock_nets [$net getName]; incr gates }
}
puts "clock nets: [llength $clock_nets], clock gates: $gates"

set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $::env(CLOCK_ROOT_CELL) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -repair_clock_nets

# The trunk from the port to the first branch gets double width and spacing.
create_ndr -name clock_trunk -width {M5:M7 0.144} -spacing {M5:M7 0.144}
set net [[$block findBTerm clk] getNet]
set trunk {}
while {1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
}
puts "trunk: [join $trunk { }]"

# the SRAMs and their clock nets wait in a file for the next stage
set out [open $build/sram_clocks.txt w]
foreach entry $sram_clocks { puts $out "[[lindex $entry 0] getName] [lindex $entry 1]" }
close $out

write_db $build/tree.odb
