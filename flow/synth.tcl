yosys -import
package require json

set top $::env(DESIGN)
set reports $::env(REPORT_DIR)
# abc runs in a scratch folder, so library paths must be absolute
set cell_libs [lmap lib [lsort [glob $::env(LIB_DIR)/synth/*.lib]] { file normalize $lib }]
set seq_lib [lsearch -inline $cell_libs *_SEQ_*]

set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) { lappend dont_use_args -dont_use $pattern }
set flop_dont_use_args {}
foreach pattern $::env(FLOP_DONT_USE) { lappend flop_dont_use_args -dont_use $pattern }

# cells and macros as black boxes
foreach lib $cell_libs { read_liberty -lib $lib }
foreach lib $::env(SRAM_LIBS) { read_liberty -lib $lib }

read_slang --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

synth -top $top -run :coarse
yosys proc
# Arrays of registers become flops word by word before a memory pass can merge or
# narrow the words, so that each flop keeps the name of its RTL bit.
memory_collect
memory_map
opt_expr
opt_clean
wreduce

# multipliers, as elaborated
tee -q -o $reports/synth_multipliers.list select -list t:\$mul
set out [open $reports/synth_multipliers.txt w]
puts $out [format "%-48s %5s %5s %5s %6s" multiplier a b y signed]
foreach entry [split [string trim [read [open $reports/synth_multipliers.list]]] \n] {
    set cut [string last / $entry]
    set module [string range $entry 0 $cut-1]
    set cell [string range $entry $cut+1 end]
    set widths [lmap param {A_WIDTH B_WIDTH Y_WIDTH A_SIGNED} { rtlil::get_param -uint $module $cell $param }]
    regexp {^[^$]+\$?(.*)$} $module -> path
    puts $out [format "%-48s %5d %5d %5d %6d" $path {*}$widths]
}
close $out
file delete $reports/synth_multipliers.list

# booth multipliers, no adder map, mapping by abc for delay
synth -top $top -booth -noabc -run coarse:fine
# Carry chains get a Kogge-Stone prefix, since the default ripple carry is too slow
# for the wide adders at 1 GHz.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -noabc -run fine:
opt_clean -purge

# every flop must have a scan twin, so only DFFHQNx1 is left to dfflibmap
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $seq_lib {*}$flop_dont_use_args

# Flattened before abc, since a constant at a unit's ports reaches its logic only across the
# hierarchy. The flops are library cells by now, and opt merges none of them.
flatten -scopename
tee -q -o $reports/synth_scopes.list select -list t:\$scopeinfo
set units [dict create "" $top]
foreach line [split [string trim [read [open $reports/synth_scopes.list]]] \n] {
    set cell [string range $line [string first / $line]+1 end]
    regexp {^\\?([^$]+)} [rtlil::get_attr -string $top $cell module] -> unit
    dict set units [join [rtlil::get_attr -string $top $cell hdlname] .] $unit
}
file delete $reports/synth_scopes.list
delete t:\$scopeinfo
opt -full

# gates by instance, for the cells by unit
tee -q -o $reports/synth_gates.list select -list t:\$_*
set gates {}
foreach line [split [string trim [read [open $reports/synth_gates.list]]] \n] {
    set cell [string range $line [string first / $line]+1 end]
    set scope ""
    if {[rtlil::has_attr $top $cell scopename]} { set scope [join [rtlil::get_attr -string $top $cell scopename] .] }
    dict incr gates $scope
}
file delete $reports/synth_gates.list

abc -D $::env(ABC_DELAY_PS) {*}$liberty_args {*}$dont_use_args
# prefix nets are kept only for mapping, and unread ones, mostly constant, go here
setattr -unset keep w:*
opt_clean -purge

setundef -zero
hilomap -singleton -hicell {*}[lrange $::env(TIE_CELLS) 0 1] -locell {*}[lrange $::env(TIE_CELLS) 2 3]
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge
check -assert -noinit
select -assert-none t:\$*
tee -q -o $reports/synth_flat.txt stat {*}$liberty_args
tee -q -o $reports/synth_stat.json stat -json -hierarchy {*}$liberty_args

# Cells by unit. Flops, clock gates and macros count in their own instance, and every other
# cell is shared out by each instance's part of the gates before mapping.
set stat [json::json2dict [read [open $reports/synth_stat.json]]]
set cells {}
set spread_count 0
set spread_area 0.0
dict for {type entry} [dict get $stat design num_cells_by_type] {
    set size [expr {[dict get $entry area] / [dict get $entry count]}]
    tee -q -o $reports/synth_type.list select -list t:$type
    foreach line [split [string trim [read [open $reports/synth_type.list]]] \n] {
        set cell [string range $line [string first / $line]+1 end]
        if {[string index $cell 0] eq "\$"} {
            incr spread_count
            set spread_area [expr {$spread_area + $size}]
            continue
        }
        set scope ""
        if {[rtlil::has_attr $top $cell hdlname]} { set scope [lrange [rtlil::get_attr -string $top $cell hdlname] 0 end-1] }
        # a cell in a generate block counts in the instance around it
        while {[llength $scope] && ![dict exists $units [join $scope .]]} { set scope [lrange $scope 0 end-1] }
        set scope [join $scope .]
        lassign [expr {[dict exists $cells $scope] ? [dict get $cells $scope] : {0 0.0}}] count area
        dict set cells $scope [list [incr count] [expr {$area + $size}]]
    }
}
file delete $reports/synth_type.list

foreach scope [concat [dict keys $gates] [dict keys $cells]] {
    if {![dict exists $units $scope]} { error "cells in $scope, which is no instance" }
}
set all_gates [tcl::mathop::+ {*}[dict values $gates]]
set by_unit {}
set by_block {}
dict for {scope unit} $units {
    lassign [expr {[dict exists $cells $scope] ? [dict get $cells $scope] : {0 0.0}}] count area
    set part [expr {[dict exists $gates $scope] ? double([dict get $gates $scope]) / $all_gates : 0.0}]
    set count [expr {$count + $part * $spread_count}]
    set area [expr {$area + $part * $spread_area}]
    lassign [expr {[dict exists $by_unit $unit] ? [dict get $by_unit $unit] : {0 0 0.0}}] sum_instances sum_count sum_area
    dict set by_unit $unit [list [incr sum_instances] [expr {$sum_count + $count}] [expr {$sum_area + $area}]]
    if {$scope ne ""} {
        set block [lindex [split $scope .] 0]
        lassign [expr {[dict exists $by_block $block] ? [dict get $by_block $block] : {0 0.0}}] sum_count sum_area
        dict set by_block $block [list [expr {$sum_count + $count}] [expr {$sum_area + $area}]]
    }
}
set total [dict get $stat design num_cells]

set out [open $reports/synth_cells.txt w]
puts $out [format "%-20s %9s %8s %10s" unit instances cells area_um2]
foreach {unit entry} [lsort -stride 2 -index {1 1} -real -decreasing $by_unit] {
    puts $out [format "%-20s %9d %8.0f %10.1f" $unit {*}$entry]
}
puts $out [format "%-20s %9s %8d %10.1f" total "" [dict get $total count] [dict get $total area]]
puts $out ""
puts $out [format "%-20s %-20s %8s %10s" instance unit cells area_um2]
foreach {block entry} [lsort -stride 2 $by_block] {
    puts $out [format "%-20s %-20s %8.0f %10.1f" $block [dict get $units $block] {*}$entry]
}
close $out

# The netlist takes its name only once its constant inputs are counted, so that a count
# that fails leaves no new synth.v behind.
set netlist $::env(BUILD_DIR)/synth.v
write_verilog -noattr -noexpr -nohex -nodec $netlist.part
exec python3 flow/constant_inputs.py --netlist $netlist.part --liberty {*}$cell_libs {*}$::env(SRAM_LIBS) \
    --ties {*}$::env(TIE_CELLS) --output $reports/synth_constants.txt >@ stdout 2>@ stderr
file rename -force $netlist.part $netlist
