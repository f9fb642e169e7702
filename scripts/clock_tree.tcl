set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lfr/lib/slow"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "lfr"}]

# limits, which the environment may only tighten
set limits {insertion 350 skew 80}
foreach {name variable} {insertion MAX_INSERTION_PS skew MAX_SKEW_PS} {
    if {![info exists ::env($variable)]} continue
    if {![string is double -strict $::env($variable)] || $::env($variable) > [dict get $limits $name]} {
        puts "FAIL: $variable=$::env($variable) is not a number at most [dict get $limits $name]"
        exit 2
    }
    dict set limits $name $::env($variable)
}

# worst latency of each clock at a pin, in ps from that clock's edge at its source
proc latencies {vertex edge side} {
    set found {}
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
        if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}

proc active_edge {vertex} {
    set active rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} { set active [[lindex [$edge timing_arcs] 0] from_edge_name] }
    }
    $edges finish
    return $active
}

set failed [catch {
    if {![info exists ::env(INPUT)]} { error "INPUT names no database or netlist" }
    set input $::env(INPUT)
    if {![file readable $input]} { error "cannot read $input" }

    # slow corner libraries
    source $platform/liberty_suppressions.tcl
    set libs [lsort [glob -nocomplain $lib_dir/*.lib]]
    if {![llength $libs]} { error "no Liberty in $lib_dir" }
    foreach lib $libs { read_liberty $lib }
    foreach master {fakeram7_128x64 fakeram_256x64} { read_liberty $platform/lib/NLDM/$master.lib }

    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_128x64 fakeram_256x64} {
            read_lef $platform/lef/$lef.lef
        }
        read_verilog $input
        link_design $top
    }
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M6

    # Constraints as built, with every warning turned into an error because a pattern
    # that matches nothing only warns.
    set ::clock_tree_built 1
    set ::constraint_warnings {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        lappend ::constraint_warnings "STA-$id $message"
        ::sta::sta_warn_plain $id $message
    }
    set sdc_failed [catch { read_sdc $sdc } sdc_message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$sdc_failed} { error "$sdc: $sdc_message" }
    if {[llength $::constraint_warnings]} { error "$sdc: [join $::constraint_warnings {; }]" }
    if {[sta::find_clock clk] eq "NULL"} { error "$sdc defines no clock clk" }
    set_propagated_clock [all_clocks]

    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
        set parasitics "read_spef $::env(SPEF)"
    } else {
        set mode [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
        if {$mode ni {placement global_routing}} { error "PARASITICS=$mode is neither placement nor global_routing" }
        estimate_parasitics -$mode
        set parasitics "estimate_parasitics -$mode"
    }
    sta::worst_slack_cmd max

    # register and macro clock pins, each with its clocks' late and early latency
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set edge [active_edge $vertex]
        dict set sinks [get_full_name $pin] [list \
            macro [[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock] \
            late [latencies $vertex $edge max] early [latencies $vertex $edge min]]
    }

    # The clock network in the database, from each port through buffers, inverters and
    # clock gates. The database escapes brackets in names and the timer does not.
    set block [ord::get_db_block]
    set passing {}
    foreach cell [get_lib_cells *] {
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { dict set passing [get_name $cell] 1 }
    }
    set traced {}
    set tree {}
    set stray {}
    foreach clock {clk pclk} {
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
        set queue [list [list [$port getNet] 0]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net buffers
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
                if {[dict exists $sinks $name]} {
                    dict set traced $clock $name $buffers
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set next [[$inst findITerm GCLK] getNet]
                    if {$next ne "NULL"} { lappend queue [list $next $buffers] }
                } elseif {[dict exists $passing $master]} {
                    dict incr tree $clock
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [list [$output getNet] [expr {$buffers + 1}]]
                        }
                    }
                } else {
                    lappend stray $clock $name
                }
            }
        }
    }

    set problems {}
    foreach clock {clk pclk} {
        set times {}
        set early {}
        set missing {}
        set off_tree {}
        set macros 0
        set register_times {}
        set macro_times {}
        set source 0.0
        if {[llength [get_ports -quiet $clock]]} {
            set port_latency [latencies [lindex [[sta::get_port_pin [get_ports $clock]] vertices] 0] rise max]
            if {[dict exists $port_latency $clock]} { set source [dict get $port_latency $clock] }
        }
        set expected [expr {[dict exists $traced $clock] ? [dict get $traced $clock] : {}}]
        dict for {name buffers} $expected {
            set late [dict get $sinks $name late]
            if {![dict exists $late $clock]} {
                lappend missing $name
                continue
            }
            lappend times [list [expr {[dict get $late $clock] - $source}] $name]
            if {[dict get $sinks $name macro]} {
                lappend macro_times [list [expr {[dict get $late $clock] - $source}] $name]
            } else {
                lappend register_times [list [expr {[dict get $late $clock] - $source}] $name]
            }
            lappend early [expr {[dict get $sinks $name early $clock] - $source}]
            if {$buffers == 0} { lappend off_tree $name }
            incr macros [dict get $sinks $name macro]
        }

        # sinks that the timer clocks but the trace does not reach
        set extra {}
        dict for {name sink} $sinks {
            if {[dict exists [dict get $sink late] $clock] && ![dict exists $expected $name]} { lappend extra $name }
        }

        set buffers [expr {[dict exists $tree $clock] ? [dict get $tree $clock] : 0}]
        puts "clock $clock, slow corner, late arrivals, $parasitics"
        puts [format "  sinks            %7d (registers %d, macros %d)" [llength $times] [expr {[llength $times] - $macros}] $macros]
        puts [format "  traced sinks     %7d" [dict size $expected]]
        puts [format "  tree cells       %7d buffers and inverters" $buffers]
        # The SRAM clock pins hang at the taps, ahead of the registers that drive them, to
        # cover their input hold. They count towards insertion and not towards skew.
        if {[llength $times]} {
            set sorted [lsort -real -index 0 $times]
            set latest [lindex $sorted end 0]
            set earliest [lindex $sorted 0 0]
            set mean [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 0 }]] / [llength $times]}]
            set skew 0.0
            if {[llength $register_times]} {
                set registers [lsort -real -index 0 $register_times]
                set skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
            }
            puts [format "  port arrival     %7.1f ps" $source]
            puts [format "  insertion max    %7.1f ps" $latest]
            puts [format "  insertion min    %7.1f ps" $earliest]
            puts [format "  insertion mean   %7.1f ps" $mean]
            puts [format "  skew             %7.1f ps (registers)" $skew]
            puts [format "  skew, all sinks  %7.1f ps" [expr {$latest - $earliest}]]
            foreach time [lsort -real -index 0 $macro_times] {
                puts [format "  macro            %7.1f ps  %s" {*}$time]
            }
            puts [format "  early min        %7.1f ps (late max minus early min %.1f ps)" \
                [tcl::mathfunc::min {*}$early] [expr {$latest - [tcl::mathfunc::min {*}$early]}]]
            puts "  latest sinks"
            foreach time [lrange [lreverse $sorted] 0 4] { puts [format "    %7.1f ps  %s" {*}$time] }
            puts "  earliest sinks"
            foreach time [lrange $sorted 0 4] { puts [format "    %7.1f ps  %s" {*}$time] }
        }
        foreach {label names} [list "have no propagated arrival" $missing "have no buffer above them" $off_tree \
                                   "are clocked through cells that the trace does not pass" $extra] {
            if {![llength $names]} continue
            puts "  [llength $names] sinks $label, for example [join [lrange $names 0 4] {, }]"
        }
        puts ""
        if {$clock ne "clk"} continue

        if {![llength $times]} {
            lappend problems "clk reaches no sink"
            continue
        }
        if {$buffers == 0} { lappend problems "clk has no tree" }
        if {$latest <= 0} { lappend problems "clk has no insertion delay" }
        if {[llength $missing]} { lappend problems "[llength $missing] clk sinks have no propagated arrival" }
        if {[llength $off_tree]} { lappend problems "[llength $off_tree] clk sinks are not on the tree" }
        if {[llength $extra]} { lappend problems "[llength $extra] clk sinks are reached only through logic" }
        if {$latest > [dict get $limits insertion]} {
            lappend problems [format "insertion %.1f ps is over %s ps" $latest [dict get $limits insertion]]
        }
        if {$skew > [dict get $limits skew]} {
            lappend problems [format "skew %.1f ps is over %s ps" $skew [dict get $limits skew]]
        }
        set verdict [format "clk insertion %.1f ps (limit %s), skew %.1f ps (limit %s), %d sinks" \
            $latest [dict get $limits insertion] $skew [dict get $limits skew] [llength $times]]
    }

    # The zone gates' enables. ZONE_GATES holds patterns of the zone gates' instance names
    # (clones included); each gate's ENA is timed with the propagated latencies of the gate
    # and of the zone register. A pattern that matches no gate, an untimed enable or a
    # negative slack fails.
    if {[info exists ::env(ZONE_GATES)] && $::env(ZONE_GATES) ne ""} {
        set enables {}
        foreach pattern $::env(ZONE_GATES) {
            set found [get_pins -quiet $pattern/ENA]
            if {![llength $found]} { lappend problems "no zone gate enable matches $pattern" }
            lappend enables {*}$found
        }
        set worst [dict create max {} min {}]
        foreach pin $enables {
            foreach side {max min} {
                set slack [get_property $pin slack_$side]
                if {![string is double -strict $slack] || abs($slack) > 1e9} {
                    lappend problems "zone enable [get_full_name $pin] is not timed ($side)"
                    continue
                }
                if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
                    dict set worst $side [list $slack [get_full_name $pin]]
                }
            }
        }
        puts "zone gate enables: [llength $enables] pins"
        foreach {side label} {max setup min hold} {
            if {[dict get $worst $side] eq ""} continue
            lassign [dict get $worst $side] slack name
            puts [format "  worst %-5s slack %7.1f ps  %s" $label $slack $name]
            if {$slack < 0} { lappend problems [format "zone enable %s slack %.1f ps at %s" $label $slack $name] }
        }
        puts ""
    }

    # every register and macro must hang on one of the two clocks
    set unclocked {}
    dict for {name sink} $sinks {
        if {![dict size [dict get $sink late]]} { lappend unclocked $name }
    }
    puts "register and macro clock pins in the block: [dict size $sinks], [llength $unclocked] of them with no clock"
    if {[llength $unclocked]} {
        puts "[llength $unclocked] sinks have no clock, for example [join [lrange $unclocked 0 4] {, }]"
        lappend problems "[llength $unclocked] sinks have no clock"
    }
    if {[llength $stray]} {
        puts "clock loads that are neither sinks, gates nor buffers: [llength $stray]"
        foreach {clock name} [lrange $stray 0 9] { puts "  $clock $name" }
    }
} message]
if {$failed} {
    puts "FAIL: $message"
    exit 2
}

if {[llength $problems]} {
    puts "FAIL: [join $problems {; }]"
    exit 1
}
puts "PASS: $verdict"
