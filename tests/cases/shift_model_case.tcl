# ----------------------------------------------------------------------
# shift_model_case.tcl  Timing and model of the gated register case
# ----------------------------------------------------------------------

set cases   [file dirname [file normalize [info script]]]
set liberty $::env(CASE_LIBERTY)
set model   $::env(CASE_MODEL)
set remedy  [expr {[info exists ::env(CASE_REMEDY)] ? $::env(CASE_REMEDY) : "none"}]

# OpenROAD links against the cell abstracts, the standalone timer does not.
if {[info commands ::ord::get_db] ne ""} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
}
read_liberty $liberty
read_verilog $cases/shift_model_case.v
link_design shift_model_case
read_sdc $cases/shift_model_case.sdc

if {$remedy eq "dont_care"} {
  set_logic_dc [get_pins gate/SE]
}

puts "case: tool [expr {[info commands ::ord::get_db] ne "" ? "openroad" : "sta"}], remedy $remedy, [file tail $liberty]"

# Clock to the gate output
report_edges -from [get_pins gate/CLK] -to [get_pins gate/GCLK]
report_disabled_edges
set clock_pin [get_pins register/CLK]
puts "case: clock at register/CLK, rise [get_property $clock_pin arrival_max_rise], fall [get_property $clock_pin arrival_max_fall]"

report_checks -from [get_ports scan_in] -path_delay max -format full_clock_expanded -unconstrained
report_checks -to [get_ports scan_out] -path_delay max -format full_clock_expanded -unconstrained

write_timing_model -library_name shift_model_case_model $model

# Arcs of the model, which the writer leaves loaded
if {[llength [get_libs -quiet shift_model_case_model]] == 0} {
  read_liberty $model
}
set arcs 0
foreach arc_set [[lindex [get_lib_cells shift_model_case_model/shift_model_case] 0] timing_arc_sets] {
  if {[$arc_set from] eq "NULL"} continue
  set from [[$arc_set from] name]
  set to   [[$arc_set to] name]
  if {$from in {scan_in scan_out} || $to in {scan_in scan_out}} {
    puts "case: model arc $from -> $to [$arc_set role]"
    incr arcs
  }
}
puts "case: $arcs model arcs on scan_in and scan_out"
