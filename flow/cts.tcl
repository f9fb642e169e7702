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
lappend clock_nets [$net getName]

# Each clock gate drives a small cluster of flops, so the gated nets need no tree of their
# own and are not listed. The tree from each port ends at the gates and the ungated flops.
# The fanout limit makes the tree one level deeper, with leaf nets of at most eight
# gates, which keeps the gates' clock arrivals within about 25 ps.
set_max_fanout $::env(CLOCK_MAX_FANOUT) [current_design]

# Dummy loads changed no figure of the tree here, so none are added. Obstruction
# awareness is off because it detoured the tree around the SRAM row. The few buffers
# that land on a macro are moved off it by the legalization below.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $::env(CLOCK_ROOT_CELL) \
    -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_buffer $::env(CLOCK_LEAF_CELL) \
    -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CLOCK_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CLOCK_GATE_CLUSTER_DIAMETER) \
    -repair_clock_nets -dont_use_dummy_load -no_obstruction_aware
report_cts

# The tree ignores the SRAMs as obstructions, so buffers that land on a macro are moved
# off it now.
detailed_placement
check_placement -verbose
global_connect
check_supplies

# The trunk from the port to the first branch gets double width and spacing.
create_ndr -name clock_trunk -width {M5:M7 0.144} -spacing {M5:M7 0.144}
set net [$port getNet]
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
