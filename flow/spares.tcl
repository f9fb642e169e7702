source flow/setup.tcl
source flow/spare_plan.tcl
open_design $build/scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [um $::env(MACRO_HALO)]

# rows, and what already stands in them
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set rows [lsort -integer -index 1 $rows]
set taken [lrepeat [llength $rows] {}]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
set row_base [lindex $rows 0 1]
set rows_at {}
set index 0
foreach row $rows {
    dict lappend rows_at [lindex $row 1] $index
    incr index
}

proc take {x0 y0 x1 y1} {
    set y [expr {$::row_base + (($y0 - $::row_base) / $::row_height) * $::row_height}]
    for {} {$y < $y1} {incr y $::row_height} {
        if {![dict exists $::rows_at $y]} continue
        foreach index [dict get $::rows_at $y] {
            lassign [lindex $::rows $index] rx0 ry0 rx1 ry1
            if {$ry0 < $y1 && $y0 < $ry1 && $rx0 < $x1 && $x0 < $rx1} {
                lset ::taken $index [concat [lindex $::taken $index] [list [list $x0 $x1]]]
            }
        }
    }
}

# Spares stay two halos clear of a macro's pin edge, where the SRAM nets fan out. A wider
# keep-out would shut them out of the channel between upsampler x and y, which is 16.2 um
# wide and 42 um deep, and only a group inside it reaches its south end.
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set west [expr {[$box xMin] - $halo}]
        set east [expr {[$box xMax] + $halo}]
        if {[$inst getOrient] eq "MY"} { set east [expr {$east + $halo}] } else { set west [expr {$west - $halo}] }
        take $west [expr {[$box yMin] - $halo}] $east [expr {[$box yMax] + $halo}]
    } elseif {[$inst isPlaced]} {
        # taps keep the placement padding of one site on each side
        take [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free start for a cell of this width to a point, over the rows within reach in
# y. Returns {row x distance} or {}.
proc free_spot {width px py reach} {
    set best {}
    set index -1
    foreach row $::rows {
        incr index
        lassign $row rx0 ry0 rx1 ry1
        set dy [expr {($ry0 + $ry1) / 2 - $py}]
        if {abs($dy) > $reach} continue
        set low $rx0
        foreach span [lsort -integer -index 0 [concat [lindex $::taken $index] [list [list $rx1 $rx1]]]] {
            lassign $span from to
            set first [expr {$rx0 + (($low - $rx0 + $::site_width - 1) / $::site_width) * $::site_width}]
            set last [expr {$rx0 + (($from - $width - $rx0) / $::site_width) * $::site_width}]
            if {$last >= $first} {
                set x [expr {$rx0 + ((($px - $width / 2) - $rx0) / $::site_width) * $::site_width}]
                set x [expr {min(max($x, $first), $last)}]
                set distance [expr {hypot($x + $width / 2 - $px, $dy)}]
                if {![llength $best] || $distance < [lindex $best 2]} { set best [list $index $x $distance] }
            }
            set low [expr {max($low, $to)}]
        }
    }
    return $best
}

# A spare keeps one free site on its east side for pin access.
proc put {inst px py reach {gap 1}} {
    set width [[$inst getMaster] getWidth]
    set spot [free_spot [expr {$width + $gap * $::site_width}] $px $py $reach]
    if {![llength $spot]} { error "no free site for [$inst getName] within [expr {$reach / $::dbu}] um" }
    lassign $spot index x
    lassign [lindex $::rows $index] - y - - orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset ::taken $index [concat [lindex $::taken $index] [list [list $x [expr {$x + $width + $gap * $::site_width}]]]]
}

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    return $master
}

proc inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# Gates are tied low and their outputs left open. A flop takes D low, SE from scan_en and
# its own QN on SI until the chains are stitched.
set scan_en [[$block findBTerm scan_en] getNet]
proc make_spares {prefix cells low clock_of} {
    set made {}
    foreach entry $cells {
        lassign $entry kind name count
        for {set i 0} {$i < $count} {incr i} {
            set index [expr {[dict exists $::spare_index $prefix.$kind] ? [dict get $::spare_index $prefix.$kind] : 0}]
            dict set ::spare_index $prefix.$kind [expr {$index + 1}]
            set inst [odb::dbInst_create $::block [master $name] [format "%s_%s_%02d" $prefix $kind $index]]
            if {[[$inst getMaster] isSequential]} {
                if {$low ne "NULL"} { [$inst findITerm D] connect $low }
                [$inst findITerm SE] connect $::scan_en
                set qn [odb::dbNet_create $::block [$inst getName]_qn]
                [$inst findITerm QN] connect $qn
                [$inst findITerm SI] connect $qn
                [$inst findITerm CLK] connect [{*}$clock_of $kind]
            } elseif {$low ne "NULL"} {
                foreach iterm [inputs $inst] { $iterm connect $low }
            }
            lappend made $inst
        }
    }
    return $made
}

proc make_ties {prefix suffix} {
    set high [odb::dbInst_create $::block [master $::spare_tie_high] ${prefix}_tiehi$suffix]
    set low [odb::dbInst_create $::block [master $::spare_tie_low] ${prefix}_tielo$suffix]
    set net [odb::dbNet_create $::block ${prefix}_low$suffix]
    [$low findITerm L] connect $net
    return [list $high $low $net]
}

# Grid flops wait on clk until the clock gates stage moves each to the gate of its nearest
# gated flop. Bank flops go on the bank's strobe and active gates now.
set clk [[$block findBTerm clk] getNet]
proc grid_clock {kind} { return $::clk }
proc bank_clock {kind} {
    set gate [dict get {strobe_flop u_regs.u_strobe_gate.u_icg active_flop u_regs.u_active_gate.u_icg} $kind]
    set inst [$::block findInst $gate]
    if {$inst eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} { error "no clock gate $gate" }
    return [[$inst findITerm GCLK] getNet]
}

set spare_index {}
set protected {}

# bank cluster, centred between release 2.0's strobe gate copies on the reference core
set scale_x [expr {double([$core dx]) / [um $::env(REFERENCE_WIDTH)]}]
set scale_y [expr {double([$core dy]) / [um $::env(REFERENCE_HEIGHT)]}]
lassign $::env(SPARE_BANK_AT) bank_x bank_y
set bank_x [expr {[$core xMin] + round([um $bank_x] * $scale_x)}]
set bank_y [expr {[$core yMin] + round([um $bank_y] * $scale_y)}]

# Revision ties go first, nearest the bank's centre, each abutting a tie of the opposite
# value on its east side so that the two output pins sit side by side.
for {set bit 0} {$bit < $spare_revision_bits} {incr bit} {
    set tie [$block findInst "u_regs.u_revision.g_bit\\\[$bit\\\].g_tie.u_tie"]
    if {$tie eq "NULL"} { error "no revision tie for bit $bit" }
    set value [string match TIEHI* [[$tie getMaster] getName]]
    set opposite [odb::dbInst_create $block [master [expr {$value ? $spare_tie_low : $spare_tie_high}]] spare_revision_$bit]
    put $tie $bank_x $bank_y [um 10] 4
    set box [$tie getBBox]
    $opposite setOrient [$tie getOrient]
    $opposite setLocation [$box xMax] [$box yMin]
    $opposite setPlacementStatus FIRM
    lappend protected $tie $opposite
}

# bank cells in blocks, each block with its own ties
set bank [make_spares spare_bank $spare_bank_cells NULL bank_clock]
set block_index 0
for {set first 0} {$first < [llength $bank]} {incr first $spare_bank_tie_block} {
    lassign [make_ties spare_bank _$block_index] high low net
    foreach inst [lrange $bank $first [expr {$first + $spare_bank_tie_block - 1}]] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { $iterm connect $net }
        }
    }
    put $high $bank_x $bank_y [um 15]
    put $low $bank_x $bank_y [um 15]
    lappend protected $high $low
    incr block_index
}
# Bank cells keep two free sites between them, so that a metal-only change can reach
# their pins beside the tie wires.
foreach inst $bank { put $inst $bank_x $bank_y [um 15] 2 }

# grid groups, column by column from the southwest
lassign [spare_grid [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] columns grid_rows
set group 0
set moved {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $grid_rows} {incr row} {
        set gx [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set gy [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $grid_rows)}]

        # a point on a macro, halo or channel moves to the nearest free stretch of row
        set spot [free_spot [um 4] $gx $gy [$core dy]]
        if {![llength $spot]} { error "no free row for spare group $group" }
        lassign $spot index x distance
        if {$distance > [um 2]} {
            lappend moved [format "g%02d %.1f um" $group [expr {$distance / $dbu}]]
            lassign [lindex $rows $index] - y0 - y1
            set gx [expr {$x + [um 2]}]
            set gy [expr {($y0 + $y1) / 2}]
        }

        set prefix [format spare_g%02d $group]
        lassign [make_ties $prefix ""] high low net
        set cells [make_spares $prefix $spare_group_cells $net grid_clock]
        foreach inst [concat [list $high $low] $cells] { put $inst $gx $gy [um 12] }
        lappend protected $high $low
        foreach inst $cells {
            if {![[$inst getMaster] isSequential]} { lappend protected $inst }
        }
        incr group
    }
}
foreach inst $bank {
    if {![[$inst getMaster] isSequential]} { lappend protected $inst }
}
if {[llength $moved]} { puts "spare groups moved off macros and channels: [join $moved {, }]" }

global_connect

# Gates and ties may not be sized, moved or rewired by any later stage, nor the tie nets
# buffered. Flops stay free, since the clock gates stage, the tree and the stitching rewire
# their pins and OpenDB refuses to rewire a dont_touch cell (ODB-0370). No later stage can
# size them, because every scan flop master is dont_use, and their places are firm.
foreach inst $protected {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { $net setDoNotTouch 1 }
    }
}
check_supplies

# count and area
set count 0
set area 0.0
set kinds {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr count
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}
set planned [spare_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "spares: %d cells, %.2f um2 (planned %.2f um2), %d groups of %d columns by %d rows, bank cluster at %.1f %.1f um" \
    $count $area $planned $group $columns $grid_rows [expr {double($bank_x) / $dbu}] [expr {double($bank_y) / $dbu}]]
if {abs($area - $planned) > 0.01} { error "spare area differs from the plan" }

write_db $build/spares.odb
