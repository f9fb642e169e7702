source flow/setup.tcl

# Extraction rewrites every wire and drops the router's patches, so each database is
# extracted in a session of its own and the wiring of the calling one is never extracted.
if {[info exists ::env(EXTRACT_DB)]} {
    open_design $::env(EXTRACT_DB)
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(EXTRACT_SPEF)
    exit
}

# The nets named in REROUTE_NETS lose their wires and are routed again, in a session of its
# own, from the guides kept in the database.
if {[info exists ::env(REROUTE_DB)]} {
    open_design $::env(REROUTE_DB)
    set block [ord::get_db_block]
    set_routing_layers -signal $::env(SIGNAL_ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
    foreach name $::env(REROUTE_NETS) {
        # a pin stands for its net
        if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "no instance $inst_name" }
            set net [[$inst findITerm $pin_name] getNet]
        } else {
            set net [$block findNet $name]
        }
        if {$net eq "NULL"} { error "marker on net $name, which the database does not have" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    write_db $::env(REROUTE_DB)
    exit
}

# The router's own check in the box CHECK_BOX (um), for a count of its markers.
if {[info exists ::env(CHECK_DB)]} {
    open_design $::env(CHECK_DB)
    set_routing_layers -signal $::env(SIGNAL_ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
    drt::check_drc -box [lmap value $::env(CHECK_BOX) { um $value }] -output_file $::env(CHECK_REPORT)
    exit
}

error "flow/eco_session.tcl: none of EXTRACT_DB, REROUTE_DB and CHECK_DB is set"
