# hold buffers by path class, from the open database
#
# repair_timing names its hold buffers holdN and the scan_hold stage scan_hold_N_M. A buffer
# is classed by the pins at the end of its chain of hold buffers and by what drives the
# chain, found back through buffers and inverters. The chain passes through a port buffer,
# since the scan_hold stage puts its buffers ahead of one. The classes are an SRAM input, a
# scan input from a flop (scan) or from a scan_in port (scan_in), a port at either end
# (port), and a register or clock gate input fed from a register or logic (register). A
# chain that also feeds logic is classed by its endpoint pins alone, since the path through
# the logic is the longer one, and endpoints of more than one class leave the buffer
# undetermined.
set hold_buffer_names {^(hold[0-9]+|scan_hold_[0-9]+_[0-9]+)$}

proc is_hold_buffer {inst} {
    return [regexp $::hold_buffer_names [$inst getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

# pins at the end of the buffer's chain: {kind name}, kind port, sram, scan, data or logic
proc chain_loads {inst} {
    set loads {}
    set iterm [output_iterm $inst]
    if {$iterm eq "NULL"} { return {} }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
    }
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set other [$load getInst]
        set master [$other getMaster]
        set name [$other getName]/[[$load getMTerm] getName]
        if {[is_hold_buffer $other] || [regexp {_port_buffer[0-9]*$} [$other getName]]} {
            lappend loads {*}[chain_loads $other]
        } elseif {[$master isBlock]} {
            lappend loads [list sram $name]
        } elseif {[$master isSequential]} {
            lappend loads [list [expr {[[$load getMTerm] getName] eq "SI" ? "scan" : "data"}] $name]
        } else {
            lappend loads [list logic $name]
        }
    }
    return $loads
}

# what drives the chain: {kind name}, kind port, register, logic or none
proc chain_source {inst} {
    for {set steps 0} {$steps < 100} {incr steps} {
        set input [input_iterm $inst]
        if {$input eq "NULL"} { return {none {}} }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return {none {}} }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} { return [list register [$inst getName]] }
        if {![is_hold_buffer $inst] && ![regexp {^(BUF|INV|HB)} [$master getName]]} { return [list logic [$inst getName]] }
    }
    return {none {}}
}

proc hold_class {inst} {
    lassign [chain_source $inst] source_kind source
    if {$source_kind eq "none"} { return undetermined }
    set from_port [expr {$source_kind eq "port"}]
    set classes {}
    foreach load [chain_loads $inst] {
        switch [lindex $load 0] {
            port { set class port }
            sram { set class sram }
            scan { set class [expr {$from_port && [string match scan_in* $source] ? "scan_in" : "scan"}] }
            data { set class [expr {$from_port ? "port" : "register"}] }
            default continue
        }
        if {$class ni $classes} { lappend classes $class }
    }
    if {![llength $classes]} { return [expr {$from_port ? "port" : "register"}] }
    if {[llength $classes] > 1} { return undetermined }
    return [lindex $classes 0]
}

proc write_hold_buffers {path} {
    set classes {scan scan_in sram register port undetermined}
    foreach class $classes { set count($class) 0 }
    set undetermined {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_hold_buffer $inst]} continue
        set class [hold_class $inst]
        incr count($class)
        if {$class eq "undetermined"} { lappend undetermined [$inst getName] }
    }
    set total 0
    set out [open $path w]
    puts $out [format "%-14s %8s" class buffers]
    foreach class $classes {
        puts $out [format "%-14s %8d" $class $count($class)]
        incr total $count($class)
    }
    puts $out [format "%-14s %8d" total $total]
    foreach name $undetermined { puts $out "undetermined $name" }
    close $out
    return $total
}
