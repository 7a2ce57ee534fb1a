# ----------------------------------------------------------------------
# eco.tcl             Slew, capacitance and hold repair when routed
# ----------------------------------------------------------------------
# The last slew, capacitance and hold misses show only with extracted
# parasitics. They are repaired on the routed database, which is then
# routed again.

set build   $::env(BUILD)
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set ::env(CORNERS) "SS FF"

read_db $build/6_droute.odb
source flow/platform.tcl
set_thread_count $threads
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The chain inputs and scan_en are left free, as in the global-route
# stage. The functional constraints hold them, and the shift hold of each
# chain's first register moves with the route, so it is repaired here on
# the extracted parasitics as well. Sign-off takes the reference register
# of a chain input for each mode and corner, and this session one for the
# functional mode over SS and FF. The two differed by 9.2 ps at FF for
# scan_in[15], so the repair times the chain inputs 15 ps early.
set chain_input_margin 15
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival pclk] -$chain_input_margin [get_ports {scan_in[0]}]
for {set chain 1} {$chain < 16} {incr chain} {
    set_input_delay {*}[at_mean_arrival clk] -$chain_input_margin [get_ports "scan_in\[$chain\]"]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------

# Extracted in a session of its own (eco_extract.tcl) and read for each
# corner by name, since a session with several corners otherwise times the
# fast corner on the wrong parasitics.
read_spef -corner SS $build/6_eco_routed.spef
read_spef -corner FF $build/6_eco_routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# With setup met by its margin, every hold, slew and capacitance check met
# on the extracted parasitics, and the clock trunk's guides on M4 to M7
# (flow/clock_guides.tcl), the database is kept as routed, since the
# repair below routes the whole block again.
#
# Setup is repaired here to a margin of 20 ps at SS. With the SRAM setup
# time at 55 ps, run R30 left +5.3 ps on a table-macro address path after
# the global-route stage's 5 ps margin, and the closure loop of release
# 1.1 saw that path 1.6 ps short on its own extraction, where it may not
# change the path's cells.
source flow/clock_guides.tcl
set setup_margin 20
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
set electrical  [electrical_misses]
set low_trunk   [clock_guides_count [ord::get_db_block]]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew or capacitance misses, %d trunk nets with guides on M2 or M3" \
          [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $electrical $low_trunk]
if {$setup_slack * 1e12 >= $setup_margin && $hold_slack >= 0 && $electrical == 0 && $low_trunk == 0} {
    puts "eco: nothing to repair"
    write_db $build/6_eco.odb
    exit
}

set block [ord::get_db_block]
remove_fillers
set places  {}
set masters {}
foreach inst [$block getInsts] {
    dict set places  [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Slew and capacitance first, then setup, then hold, then slew and
# capacitance once more on the nets that the hold buffers lengthened. The
# margins allow for the new routes and for the difference between the
# extraction here and sign-off's.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin 5 -allow_setup_violations
repair_design -slew_margin 15 -cap_margin 15
source flow/off_macros.tcl

# Cells that kept their place and size are locked while the new and
# resized ones are legalized, so that no untouched cell moves away from
# the wires that the repair was timed on.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[dict get $places $name] ne [$inst getLocation]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: [llength $locked] cells held in place"

# Fill goes back before the reroute, as in the detailed-route stage.
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers

# Every signal and clock net is routed again from its guides, as in the
# detailed-route stage. The router's incremental mode, which keeps the
# untouched wires, stopped on DRT-1231 in runs R14, R15 and R17: a kept
# wire that ends on a pin inside a worker's box, where the box holds none
# of that pin's access points, is an error there.
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} { incr touched }
}
puts "eco: $touched new or moved cells besides fill"
set taken 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr taken
}
# The denser M7 straps leave a few gcells over capacity after the new
# buffers; the detailed router clears them.
global_route -end_incremental -allow_congestion
puts "eco: $taken nets to route again"

# ----------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
clock_guides_lift $block
detailed_route \
    -output_drc            $build/6_eco_drc.rpt \
    -droute_end_iter       40 \
    -or_seed               1 \
    -verbose               1

global_connect
check_placement

write_db $build/6_eco.odb
