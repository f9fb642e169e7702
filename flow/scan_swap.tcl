source flow/setup.tcl
open_design $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set plain_master [$db findMaster $::env(PLAIN_FLOP)]
set scan_en [[$block findBTerm scan_en] getNet]

# SDFHx1 has the pins of DFFHQNx1 plus SE and SI, so each flop is rebuilt under its own
# name. SE goes to scan_en. SI takes the flop's own QN until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $plain_master} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    if {[dict get $nets QN] eq "NULL"} { dict set nets QN [odb::dbNet_create $block ${name}_qn] }
    dict set nets SE $scan_en
    dict set nets SI [dict get $nets QN]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    incr swapped
}
global_connect
check_supplies

# no flop may be left without a scan twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && $master ne $scan_master} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "swapped $swapped flops to [$scan_master getName]"

set report_stage floorplan
source flow/report.tcl

write_db $build/scan.odb
