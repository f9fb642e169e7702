create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_input_delay -clock clk 200 [get_ports {d enable scan_en}]
set_output_delay -clock clk 200 [get_ports q*]
