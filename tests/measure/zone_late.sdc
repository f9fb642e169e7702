# small.sdc with the enable arriving too late for the clock gates' setup check
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_input_delay -clock clk 200 [get_ports {d scan_en}]
set_input_delay -clock clk 1100 [get_ports enable]
set_output_delay -clock clk 200 [get_ports q*]
