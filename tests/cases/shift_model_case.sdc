# ----------------------------------------------------------------------
# shift_model_case.sdc  Shift constraints of the gated register case
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [all_clocks]

set_case_analysis 1 [get_ports scan_en]

set_input_delay  -clock clk -max 4000 [get_ports scan_in]
set_input_delay  -clock clk -min 0    [get_ports scan_in]
set_output_delay -clock clk -max 4000 [get_ports scan_out]
set_output_delay -clock clk -min 0    [get_ports scan_out]
