source flow/setup.tcl
open_design $build/synth.v

# core size from the synthesized area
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
set core_area [expr {($cell_area + $scan_area + $sram_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# Heights snap to 8 rows and widths to the common pitch of the sites and M5, so that
# macros, rows and tracks line up.
set row_step 2.16
set column_step 0.432
if {[llength $::env(CORE_SIZE)] == 2} {
    lassign $::env(CORE_SIZE) width height
} else {
    set width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
    set height [expr {ceil($width / $::env(CORE_ASPECT) / $row_step) * $row_step}]
    set width [expr {ceil($width / $column_step) * $column_step}]
}

set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

set out [open $reports/floorplan.txt w]
puts $out [format "cells             %10.1f um2" $cell_area]
puts $out [format "scan growth       %10.1f um2 (%d flops)" $scan_area $flops]
puts $out [format "sram              %10.1f um2" $sram_area]
puts $out [format "core at %d%%       %10.1f um2" $::env(CORE_UTILIZATION) $core_area]
puts $out [format "core              %10.3f x %.3f um" $width $height]
puts $out [format "utilization       %10.1f %%" [expr {100 * ($cell_area + $scan_area + $sram_area) / ($width * $height)}]]
close $out

write_db $build/floorplan.odb
