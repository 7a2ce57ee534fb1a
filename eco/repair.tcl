# ----------------------------------------------------------------------
# repair.tcl          Slew, capacitance and timing repair on ECO nets
# ----------------------------------------------------------------------

set in      $::env(ECO_IN)
set out     $::env(ECO_OUT)
set spef    $::env(ECO_SPEF)
set eco_net_files $::env(ECO_NETS)
set prefix  $::env(ECO_PREFIX)
set ::env(CORNERS) "SS FF"

read_db $in
source flow/platform.tcl
source eco/legalize.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------

# Functional and shift paths together, as in the global-route stage: the
# chain inputs and scan_en are left free, so that the new chain links are
# timed as well.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports {scan_in[0]}]
for {set chain 1} {$chain < 16} {incr chain} {
    set_input_delay {*}[at_mean_arrival clk] 0 [get_ports "scan_in\[$chain\]"]
}
set_propagated_clock [all_clocks]

# Read for each corner by name, since a session with several corners
# otherwise times the fast corner on the wrong parasitics.
read_spef -corner SS $spef
read_spef -corner FF $spef

# ----------------------------------------------------------------------
# The ECO's nets
# ----------------------------------------------------------------------

set eco_nets {}
foreach file_name [split $eco_net_files] {
    if {![file exists $file_name]} continue
    set file [open $file_name r]
    foreach name [split [string trim [read $file]] \n] {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL"} { dict set eco_nets $name $net }
    }
    close $file
}
puts "repair: [dict size $eco_nets] ECO nets"

# The cells that the repair may change are those on the ECO's nets, its
# own cells, their drivers and their loads. A load is left free only
# because the resizer will not put a buffer ahead of a held load
# (RSZ-3006); every other net is held, so a load can gain a buffer but no
# other net changes. Everything else is held.
set free_insts {}
dict for {name net} $eco_nets {
    foreach iterm [$net getITerms] {
        dict set free_insts [[$iterm getInst] getName] 1
    }
}

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set slew  [sta::max_slew_violation_count]
set cap   [sta::max_capacitance_violation_count]
puts [format "repair: before, worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses" \
          [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $cap]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

if {$setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0} {
    puts "repair: nothing to repair"
    foreach suffix {nets cells} {
        set file [open [file rootname $out].$suffix w]
        close $file
    }
    write_db $out
    exit
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set held_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} continue
    set_dont_touch [sta::find_net [$net getName]]
    incr held_nets
}
set held_insts 0
foreach inst [$block getInsts] {
    if {[dict exists $free_insts [$inst getName]] || [is_fill [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set_dont_touch [sta::find_instance [$inst getName]]
    incr held_insts
}
puts "repair: $held_nets nets and $held_insts cells held"

proc net_terminals {net} {
    set terminals {}
    foreach iterm [$net getITerms] {
        lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $terminals]
}
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_terminals $net]
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Once the timing repair has changed cells, the resizer builds buffer
# trees from the incremental global routes, and in pass 2 of run R29 it
# stopped with RSZ-0074 on net after net whose route missed some of its
# pins. A step that stops so is left, with a line in the log, and the next
# pass repairs on fresh extraction what it left; the last pass leaves it to
# sign-off. The last slew repair runs only when a step before it changed a
# cell.
proc repair_step {args} {
    utl::teeStringBegin
    set failed [catch {{*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} { return }
    if {![regexp {RSZ-0074[^\n]*net '([^']+)'} $output -> net_name]} { error $message }
    puts "repair: [lindex $args 0] stopped on RSZ-0074 at net $net_name, left to the next pass"
}

proc changed_cells {block masters} {
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} { incr count }
    }
    return $count
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_step repair_design -slew_margin 15 -cap_margin 15
repair_step repair_timing -setup -setup_margin 5 -skip_buffer_removal
repair_step repair_timing -hold -hold_margin 5 -allow_setup_violations
if {[changed_cells $block $masters] > 0} {
    repair_step repair_design -slew_margin 15 -cap_margin 15
}

# New and resized cells are legalized with every other cell held.
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill [[$inst getMaster] getName]]} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed_insts $inst
    }
}
puts "repair: [llength $changed_insts] cells added or resized"
set moved_fill [eco_legalize $changed_insts ${prefix}_REPAIR_FILL_]
set file [open [file rootname $out].cells w]
foreach inst $changed_insts { puts $file [$inst getName] }
close $file
puts "repair: $moved_fill fill cells gave way"

# A resized cell keeps its nets but not its pin shapes, so its nets are
# routed again as well.
set resized_nets {}
foreach inst $changed_insts {
    if {![dict exists $masters [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        dict set resized_nets [$net getName] 1
    }
}
puts "repair: [dict size $resized_nets] nets of resized cells"

set file [open [file rootname $out].nets w]
set taken 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_terminals $net]
        && ![dict exists $resized_nets $name]} continue
    puts $file $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr taken
}
close $file
global_route -end_incremental -allow_congestion
puts "repair: $taken nets to route again"

global_connect
check_placement
write_db $out
