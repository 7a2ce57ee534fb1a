# ----------------------------------------------------------------------
# shift.sdc           Scan shift mode constraints of tcon_pixel
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode: every flop takes SI, every clock gate is open and the
# resets come straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so they carry a further 10%: their
# delays are scaled by -cell_delay and their setup and hold times by
# -cell_check, which raises both to 55 ps. A hold requirement is scaled by
# the early check derate, so it is 1.10 as well.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Chains 1 to 15 hold the clk registers.
set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend clk_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$clk_outside -max 4000 $clk_scan_inputs
set_input_delay  {*}$clk_outside -min 0    $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0    $clk_scan_outputs

# DSI payload, frame memory and source drivers
set clk_inputs  [get_ports {dsi_valid dsi_data* dsi_sof dsi_sol fm_rd_valid fm_rd_data* fm_rd_sof fm_wr_ready}]
set clk_outputs [get_ports {dsi_ready fm_rd_ready fm_rd_restart fm_wr_valid fm_wr_data* fm_wr_sof sd_valid sd_data* sd_latch sd_pol}]

set_input_delay  {*}$clk_outside -max 4000 $clk_inputs
set_input_delay  {*}$clk_outside -min 0    $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0    $clk_outputs

# ----------------------------------------------------------------------
# pclk interfaces
# ----------------------------------------------------------------------

set pclk_outside [at_mean_arrival pclk]

# Chain 0 holds the pclk registers.
set pclk_scan_inputs  [get_ports {scan_in[0]}]
set pclk_scan_outputs [get_ports {scan_out[0]}]

set_input_delay  {*}$pclk_outside -max 4000 $pclk_scan_inputs
set_input_delay  {*}$pclk_outside -min 0    $pclk_scan_inputs
set_output_delay {*}$pclk_outside -max 4000 $pclk_scan_outputs
set_output_delay {*}$pclk_outside -min 0    $pclk_scan_outputs

# APB slave
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------

# Each chain holds registers of one clock, so no shift path crosses. The
# functional crossings keep the bound of the functional mode.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold has no meaning between unrelated clocks once the data is held.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# With scan_mode high both resets bypass their synchronizers and reach
# the logic of both domains, so the bound is a port budget here. Each is
# launched from its own clock so that the path is timed.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Reset bound equal to the port budgets
set_max_delay 4000 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The resets are held steady while the chains shift, so no hold applies.
set_false_path -hold -from [get_ports {rst_n presetn}]
