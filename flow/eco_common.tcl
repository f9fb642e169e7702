# markers in a router report
proc count_markers {report} {
    set count 0
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $in
    return $count
}

proc extract {database spef} {
    set ::env(EXTRACT_DB) $database
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_session.tcl >@ stdout 2>@ stderr
    unset ::env(EXTRACT_DB) ::env(EXTRACT_SPEF)
}

# The marker nets lose their wires and are routed again in a session of its own.
# The router can stop with DRT-1231 on a pin that lost its access point, on a net that was
# not touched (closure-1: a scan enable pin in an upsampler queue). That pin's net then
# loses its wires too, and the session starts again from the same database.
proc reroute {database names} {
    set ::env(REROUTE_DB) $database
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set ::env(REROUTE_NETS) $names
        set failed [catch { exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_session.tcl 2>@1 } output]
        puts $output
        if {!$failed} break
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin] || $attempt == 4} {
            error "reroute of [llength $names] nets failed"
        }
        puts "reroute: $pin has no access point, its net is routed again too"
        lappend names $pin
    }
    unset ::env(REROUTE_DB) ::env(REROUTE_NETS)
}

proc check_box {database box report} {
    set ::env(CHECK_DB) $database
    set ::env(CHECK_BOX) $box
    set ::env(CHECK_REPORT) $report
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_session.tcl >@ stdout 2>@ stderr
    unset ::env(CHECK_DB) ::env(CHECK_BOX) ::env(CHECK_REPORT)
    return [count_markers $report]
}

# One set of RC rules serves both corners, but each corner takes the parasitics only from
# its own read_spef. The port budgets follow the clock arrival, so the constraints are
# read again on the new parasitics.
proc load_parasitics {spef} {
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]
}

proc report_slack {stage} {
    set report $::reports/eco_$stage.rpt
    file delete $report
    set worst {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "%-6s %-4s setup %8.2f ps  hold %8.2f ps" $stage $corner $setup $hold]
        lappend worst $setup $hold
        report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 2 >> $report
        report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 2 >> $report
    }
    return $worst
}

# A miss left after the repair is reported and goes on to sign-off, which judges it.
proc check_slack {stage slack} {
    foreach {setup hold} $slack {
        if {$setup < 0 || $hold < 0} {
            puts [format "eco: timing is missed $stage the ECO: setup %.2f ps, hold %.2f ps" $setup $hold]
        }
    }
}
