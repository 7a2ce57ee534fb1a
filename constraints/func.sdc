# ----------------------------------------------------------------------
# func.sdc            Functional mode constraints of tcon_pixel
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period 941   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: clock gates follow their enables and the reset
# synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The tester holds the chain inputs low outside shift.
set_case_analysis 0 [get_ports scan_in*]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# Hand-off timing views leave the board driver to the level above, since
# a timing model would count it into every arc.
if {![info exists ::views_without_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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

# DSI payload
set dsi_inputs  [get_ports {dsi_valid dsi_data* dsi_sof dsi_sol}]
set dsi_outputs [get_ports {dsi_ready}]

set_input_delay  {*}$clk_outside -max 380 $dsi_inputs
set_input_delay  {*}$clk_outside -min 0   $dsi_inputs
set_output_delay {*}$clk_outside -max 380 $dsi_outputs
set_output_delay {*}$clk_outside -min 0   $dsi_outputs

# Frame memory read and write
set fm_inputs  [get_ports {fm_rd_valid fm_rd_data* fm_rd_sof fm_wr_ready}]
set fm_outputs [get_ports {fm_rd_ready fm_rd_restart fm_wr_valid fm_wr_data* fm_wr_sof}]

set_input_delay  {*}$clk_outside -max 420 $fm_inputs
set_input_delay  {*}$clk_outside -min 0   $fm_inputs
set_output_delay {*}$clk_outside -max 420 $fm_outputs
set_output_delay {*}$clk_outside -min 0   $fm_outputs

# Source drivers
set sd_outputs [get_ports {sd_valid sd_data* sd_latch sd_pol}]

set_output_delay {*}$clk_outside -max 470 $sd_outputs
set_output_delay {*}$clk_outside -min 0   $sd_outputs

# Scan chain ends
# Outside shift they carry functional register values that no receiver
# samples. Each keeps the clock of its chain and a 100 ps budget, so that
# the ports stay constrained in this mode too.
set clk_scan_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_output_delay {*}$clk_outside -max 100 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0   $clk_scan_outputs

# ----------------------------------------------------------------------
# pclk interfaces
# ----------------------------------------------------------------------

set pclk_outside [at_mean_arrival pclk]

# APB slave
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# Scan chain end of the pclk registers
set pclk_scan_outputs [get_ports {scan_out[0]}]

set_output_delay {*}$pclk_outside -max 100 $pclk_scan_outputs
set_output_delay {*}$pclk_outside -min 0   $pclk_scan_outputs

# ----------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------

# The settings, table and status words cross under a synchronized
# handshake and are held until it completes. The data path is bounded to
# one clk period so that every bit has settled when the qualifier arrives.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold has no meaning between unrelated clocks once the data is held.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Both resets enter only the first stages of their synchronizers in each
# domain. Each is launched from its own clock so that the path is timed.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Reset wire bound of one clk period
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The synchronizers take either level at any time, so no hold applies.
set_false_path -hold -from [get_ports {rst_n presetn}]
