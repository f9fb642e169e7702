source flow/setup.tcl
open_design $build/synth.v

# netlist area, each flop at the size of its scan twin
set db [ord::get_db]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set plain_master [$db findMaster $::env(PLAIN_FLOP)]
set scan_growth [expr {[$scan_master getArea] - [$plain_master getArea]}]
set cell_area 0
set sram_area 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [$master getArea]}]
        continue
    }
    set cell_area [expr {$cell_area + [$master getArea]}]
    if {$master eq $plain_master} { incr flops }
}
set dbu2 [expr {double([$db getDbuPerMicron]) ** 2}]
set cell_area [expr {$cell_area / $dbu2}]
set sram_area [expr {$sram_area / $dbu2}]
set scan_area [expr {$flops * $scan_growth / $dbu2}]

# spare cells
source flow/spare_plan.tcl
set spare_plan flow/spare_plan.tcl

# The height steps by single rows and the width by 0.432 um, the common pitch of the
# sites (0.054 um) and of M5 (0.048 um). The ratio is taken on the die, margins included.
set row_height 0.27
set column_pitch 0.432
set margin $::env(CORE_MARGIN)
set ratio $::env(DIE_ASPECT)
set ratio_tolerance $::env(DIE_ASPECT_TOLERANCE)
set lowest $::env(CORE_UTILIZATION)
set highest $::env(CORE_UTILIZATION_MAX)

# From a core too large for the lowest utilization, take one row off at a time with the
# column count nearest the ratio. The first core whose ratio and utilization both lie in
# range is the one nearest the lowest utilization.
proc search_outline {used} {
    global row_height column_pitch margin ratio ratio_tolerance lowest highest
    set rows [expr {int(sqrt($used * 100.0 / $lowest / $ratio) / $row_height) + 20}]
    while {1} {
        incr rows -1
        set die_height [expr {$rows * $row_height + 2 * $margin}]
        set columns [expr {round(($ratio * $die_height - 2 * $margin) / $column_pitch)}]
        set die_width [expr {$columns * $column_pitch + 2 * $margin}]
        set utilization [expr {100.0 * $used / ($rows * $row_height * $columns * $column_pitch)}]
        if {$utilization < $lowest} continue
        if {$utilization > $highest} {
            error "no outline between $lowest% and $highest% at a die ratio of $ratio, last tried $rows rows"
        }
        if {abs($die_width / $die_height - $ratio) <= $ratio_tolerance} { return [list $rows $columns] }
    }
}

# The spare grid follows the core, so the search repeats until the outline holds still.
set used [expr {$cell_area + $scan_area + $sram_area}]
set spare_area 0.0
set passes 0
if {[llength $::env(CORE_SIZE)] == 2} {
    lassign $::env(CORE_SIZE) width height
    set rows [expr {round($height / $row_height)}]
    set columns [expr {round($width / $column_pitch)}]
    set spare_area [spare_area $width $height]
} else {
    set outline {}
    while {1} {
        incr passes
        if {$passes > 10} { error "the outline does not settle with the spare plan: $outline" }
        set next [search_outline [expr {$used + $spare_area}]]
        if {$next eq $outline} break
        set outline $next
        lassign $outline rows columns
        set spare_area [spare_area [expr {$columns * $column_pitch}] [expr {$rows * $row_height}]]
    }
}
set width [expr {$columns * $column_pitch}]
set height [expr {$rows * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set utilization [expr {100 * ($used + $spare_area) / ($width * $height)}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# derivation
set out [open $reports/floorplan.txt w]
puts $out [format "cells             %10.1f um2" $cell_area]
puts $out [format "scan growth       %10.1f um2 (%d flops)" $scan_area $flops]
puts $out [format "sram              %10.1f um2" $sram_area]
puts $out [format "spare cells       %10.1f um2 (%s)" $spare_area $spare_plan]
puts $out [format "total             %10.1f um2" [expr {$used + $spare_area}]]
puts $out [format "rows x columns    %10d x %d" $rows $columns]
puts $out [format "core              %10.3f x %.3f um" $width $height]
puts $out [format "die               %10.3f x %.3f um" $die_width $die_height]
puts $out [format "die ratio         %10.4f" [expr {$die_width / $die_height}]]
puts $out [format "die area          %10.1f um2" [expr {$die_width * $die_height}]]
puts $out [format "utilization       %10.2f %%" $utilization]
puts $out [format "passes            %10d" $passes]
close $out

package require json::write
set out [open $reports/outline.json w]
puts $out [json::write object \
    cell_area [format %.3f $cell_area] \
    scan_growth [format %.3f $scan_area] \
    scan_flops $flops \
    sram_area [format %.3f $sram_area] \
    spare_area [format %.3f $spare_area] \
    spare_plan [json::write string $spare_plan] \
    rows $rows \
    columns $columns \
    core [json::write array [format %.3f $width] [format %.3f $height]] \
    die [json::write array [format %.3f $die_width] [format %.3f $die_height]] \
    utilization [format %.3f $utilization]]
close $out

write_db $build/floorplan.odb
