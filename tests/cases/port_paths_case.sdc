# ----------------------------------------------------------------------
# port_paths_case.sdc  Constraints of the SRAM port path case
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

create_clock -name clk -period 941 [get_ports clk]

set_input_delay  -clock clk -max 420 [get_ports {data_in enable_in}]
set_input_delay  -clock clk -min 0   [get_ports {data_in enable_in}]
set_output_delay -clock clk -max 420 [get_ports data_out]
set_output_delay -clock clk -min 0   [get_ports data_out]
set_load 10 [get_ports data_out]
