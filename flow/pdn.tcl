source flow/setup.tcl
open_design $build/pins.odb

# taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins $::env(TOP_SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between the M6 and M7 straps get a wider cut pitch, since pdngen's default
# arrays break the cut spacing rule of V6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 supply pins meet the M5 straps
define_pdn_grid -name sram -voltage_domains Core -macro -default -halo "$::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies

write_db $build/pdn.odb
