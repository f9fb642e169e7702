# clocks, both from the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Until the tree is built, the setup uncertainty also carries the 80 ps skew budget.
set skew_budget 80
if {[info exists ::clock_tree_built] && $::clock_tree_built == 1} { set skew_budget 0 }
set_clock_uncertainty -setup [expr {30 + $skew_budget}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup [expr {150 + $skew_budget}] [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their derate is doubled.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The tester holds scan_en high for the whole shift, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# scan, chains 0 to 14 on clk and chain 15 on pclk
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} { lappend core_chains $chain }
set core_scan_in [get_ports [concat scan_en [lmap chain $core_chains { string cat scan_in\[$chain\] }]]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set_input_delay {*}$core_clock -max 4000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 4000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# core ports
set core_in [get_ports {rst_n lf_in_valid lf_in_data[*] lf_in_flags[*] tf_in_valid tf_in_data[*] lf_out_ready
    pv_out_ready}]
set core_out [get_ports {lf_in_ready tf_in_ready lf_out_valid lf_out_data[*] lf_out_tile[*] lf_out_flags[*]
    pv_out_valid pv_out_data[*] pv_out_chan[*] pv_out_phase[*] pv_out_flags[*]}]
set_input_delay {*}$core_clock -max 4000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 4000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# apb ports
set apb_in [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 4000 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# apb bridge crossing
# The tester runs both clocks, but the bridge still joins them only through its
# synchronizers and qualified hold registers, so its paths keep the functional bound of
# one core period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The tester gives the two clocks no fixed phase, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
