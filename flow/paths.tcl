# setup paths at the slow corner by group, the endpoint slack histogram and the named port
# and zone paths

proc path_class {pin} {
    if {[$pin is_top_level_port]} { return "port [regsub {\[\d+\]$} [get_full_name $pin] {[*]}]" }
    set inst [$pin instance]
    set cell [[$inst liberty_cell] name]
    if {[string match fakeram* $cell]} { return "sram [regsub {\.[^.]*$} [get_full_name $inst] {}]" }
    if {[string match ICG* $cell]} { return "gate enable" }
    set name [regsub -all {\[\d+\]} [get_full_name $inst] {[*]}]
    set parts [split $name .]
    if {[llength $parts] == 1} { return "reg top" }
    return "reg [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]"
}


set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
set groups {}
set histogram {}
set bin_ps 20
foreach path_end $ends {
    if {[$path_end is_unconstrained]} continue
    set slack [sta::time_sta_ui [$path_end slack]]
    set bin [expr {int(floor($slack / $bin_ps)) * $bin_ps}]
    dict incr histogram $bin
    if {$slack >= 0} continue
    set key "[path_class [get_property $path_end startpoint]] -> [path_class [get_property $path_end endpoint]]"
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
        set key "crossing $key"
    }
    if {![dict exists $groups $key]} { dict set groups $key [list 0 0.0 0.0] }
    lassign [dict get $groups $key] count worst total
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

set out [open $reports/$report_stage.paths.txt w]
puts $out "failing endpoints by group, setup at the slow corner (ps)"
puts $out [format "%-72s %6s %8s %10s" group count worst tns]
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::groups $a] 1] < [lindex [dict get $::groups $b] 1] ? -1 : 1}
}}} [dict keys $groups]] {
    lassign [dict get $groups $key] count worst total
    puts $out [format "%-72s %6d %8.1f %10.1f" $key $count $worst $total]
}
puts $out ""
puts $out "endpoint slack histogram, setup at the slow corner, bins of $bin_ps ps"
foreach bin [lsort -integer [dict keys $histogram]] {
    if {$bin >= 200} continue
    puts $out [format "%6d .. %6d %7d" $bin [expr {$bin + $bin_ps}] [dict get $histogram $bin]]
}
set above [tcl::mathop::+ 0 {*}[lmap bin [dict keys $histogram] { expr {$bin >= 200 ? [dict get $histogram $bin] : 0} }]]
puts $out [format "%6d and up    %7d" 200 $above]
puts $out ""

# named paths of the port and zone plan
puts $out "named paths, setup at the slow corner (ps)"
set named {
    "lf_in_valid to any"   {-from [get_ports lf_in_valid]}
    "tf_in_valid to any"   {-from [get_ports tf_in_valid]}
    "lf_out_ready to any"  {-from [get_ports lf_out_ready]}
    "pv_out_ready to any"  {-from [get_ports pv_out_ready]}
    "any to lf_in_ready"   {-to [get_ports lf_in_ready]}
    "any to tf_in_ready"   {-to [get_ports tf_in_ready]}
    "any to lf_out_valid"  {-to [get_ports lf_out_valid]}
    "any to pv_out_valid"  {-to [get_ports pv_out_valid]}
    "any to zone_front"    {-to [get_cells -hierarchical *zone_front_*_q*]}
    "any to zone_back_q"   {-to [get_cells -hierarchical *zone_back_q*]}
}
foreach {name selection} $named {
    lassign [subst $selection] side objects
    if {![llength $objects]} {
        puts $out [format "%-22s no such object" $name]
        continue
    }
    set found [find_timing_paths -path_delay max -corner slow $side $objects -group_path_count 1]
    if {![llength $found]} {
        puts $out [format "%-22s no path" $name]
        continue
    }
    set path_end [lindex $found 0]
    puts $out [format "%-22s %8.1f  %s -> %s" $name [sta::time_sta_ui [$path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# distance from each output pin to the flop behind it, through buffers
proc port_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} { return $inst }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
    }
    return ""
}

puts $out ""
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts $out "output pins and the cell behind each, through buffers (um, Manhattan), worst of each port"
set port_distance {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set source [port_source [$bterm getNet]]
    if {$source eq ""} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [$source getLocation] x y
    set distance [expr {(abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])) / $dbu}]
    set port [regsub {\[\d+\]$} [$bterm getName] {[*]}]
    if {![dict exists $port_distance $port] || [lindex [dict get $port_distance $port] 0] < $distance} {
        dict set port_distance $port [list $distance [$source getName] [[$source getMaster] getName]]
    }
}
foreach port [lsort [dict keys $port_distance]] {
    lassign [dict get $port_distance $port] distance name master
    puts $out [format "%-18s %7.1f  %s (%s)" $port $distance $name $master]
}
close $out
