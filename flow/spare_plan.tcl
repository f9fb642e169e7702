# spare cells for metal-only changes, as {kind master count}

# Every standard-cell site must lie within spare_reach of a group's centre, the centre of
# the bounding box of the group's cells (ties included). The grid is laid out for
# spare_grid_reach, so that a group moved off a macro, halo or channel still reaches.
set spare_reach 30
set spare_grid_reach 25

# grid groups
set spare_group_cells [list \
    [list flop   $::env(SCAN_FLOP)      2] \
    [list nand2  NAND2x1_ASAP7_75t_L    2] \
    [list nand2  NAND2x2_ASAP7_75t_L    1] \
    [list nor2   NOR2x1_ASAP7_75t_L     2] \
    [list nor2   NOR2x2_ASAP7_75t_L     1] \
    [list inv    INVx1_ASAP7_75t_L      1] \
    [list inv    INVx2_ASAP7_75t_L      1] \
    [list inv    INVx4_ASAP7_75t_L      1] \
    [list and3   AND3x1_ASAP7_75t_L     2] \
    [list oa21   OA21x2_ASAP7_75t_L     2] \
    [list oa22   OA22x2_ASAP7_75t_L     2] \
    [list aoi22  AOI22x1_ASAP7_75t_L    2] \
    [list xor2   XOR2x2_ASAP7_75t_L     2] \
    [list buf    BUFx2_ASAP7_75t_L      1] \
    [list buf    BUFx4f_ASAP7_75t_L     2]]

# bank cluster beside the register bank's strobe and active gates, whose flops are clock
# sinks of those two gates
set spare_bank_cells [list \
    [list strobe_flop $::env(SCAN_FLOP) 4] \
    [list active_flop $::env(SCAN_FLOP) 4] \
    [list oa222  OA222x2_ASAP7_75t_L   22] \
    [list oa22   OA22x2_ASAP7_75t_L    13] \
    [list oa21   OA21x2_ASAP7_75t_L    11] \
    [list and5   AND5x1_ASAP7_75t_L    11] \
    [list and4   AND4x1_ASAP7_75t_L     9] \
    [list and3   AND3x1_ASAP7_75t_L     6] \
    [list nand2  NAND2x1_ASAP7_75t_L    6] \
    [list nor2   NOR2x1_ASAP7_75t_L     6] \
    [list inv    INVx1_ASAP7_75t_L      6] \
    [list buf    BUFx2_ASAP7_75t_L      4] \
    [list oai21  OAI21x1_ASAP7_75t_L    2] \
    [list oa211  OA211x2_ASAP7_75t_L    2] \
    [list or3    OR3x1_ASAP7_75t_L      2]]

# one tie pair for each group, and one for each started block of this many bank cells
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low  TIELOx1_ASAP7_75t_L
set spare_bank_tie_block 8

# release 2.1's change, which the bank cluster must cover within spare_reach of the gates
set spare_bank_need {flop 3 oa222 12 oa22 7 oa21 6 and5 6 and4 5 and3 3 nand2 3 nor2 3 inv 3 oai21 1 oa211 1 or3 1}

# revision bits, each with a tie of the opposite value beside it
set spare_revision_bits 8

# grid columns and rows over the core, pitch no larger than the square inscribed in a
# circle of spare_grid_reach
proc spare_grid {core_width core_height} {
    set pitch [expr {sqrt(2.0) * $::spare_grid_reach}]
    return [list [expr {int(ceil($core_width / $pitch))}] [expr {int(ceil($core_height / $pitch))}]]
}

proc spare_count {cells} {
    set count 0
    foreach entry $cells { incr count [lindex $entry 2] }
    return $count
}

proc spare_master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spare master $name is not in the libraries" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc spare_cells_area {cells} {
    set area 0.0
    foreach entry $cells {
        lassign $entry - master count
        set area [expr {$area + $count * [spare_master_area $master]}]
    }
    return $area
}

# area in um2 of every cell the spare stage adds for a core of this size
proc spare_area {core_width core_height} {
    lassign [spare_grid $core_width $core_height] columns rows
    set groups [expr {$columns * $rows}]
    set tie_pair [expr {[spare_master_area $::spare_tie_high] + [spare_master_area $::spare_tie_low]}]
    set bank_ties [expr {int(ceil(double([spare_count $::spare_bank_cells]) / $::spare_bank_tie_block))}]
    set revision_tie [expr {max([spare_master_area $::spare_tie_high], [spare_master_area $::spare_tie_low])}]
    return [expr {$groups * ([spare_cells_area $::spare_group_cells] + $tie_pair)
                  + [spare_cells_area $::spare_bank_cells] + $bank_ties * $tie_pair
                  + $::spare_revision_bits * $revision_tie}]
}

# number of cells, on the same terms
proc spare_cell_total {core_width core_height} {
    lassign [spare_grid $core_width $core_height] columns rows
    set bank [spare_count $::spare_bank_cells]
    return [expr {$columns * $rows * ([spare_count $::spare_group_cells] + 2)
                  + $bank + 2 * int(ceil(double($bank) / $::spare_bank_tie_block))
                  + $::spare_revision_bits}]
}
