# ----------------------------------------------------------------------
# port_paths.tcl      Output arrival spread and port paths to SRAMs
# ----------------------------------------------------------------------

proc fail {message} {
  puts "PORT FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner  [setting PORT_CORNER SS]
set sdc     [setting PORT_SDC constraints/func.sdc]
set timing  [setting PORT_TIMING model]
set netlist [setting PORT_NETLIST ""]

# Clock, reset and scan inputs, which may reach an SRAM directly
set control_inputs [setting PORT_CONTROL_INPUTS {clk pclk rst_n presetn scan_*}]

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set ::env(CORNERS) $corner

# A small netlist, for the test case, is read without a database or SPEF.
if {$netlist ne ""} {
  set top [setting PORT_TOP ""]
  foreach file [list $netlist $sdc] {
    if {![file readable $file]} { fail "cannot read $file" }
  }
  source flow/platform.tcl
  read_verilog $netlist
  link_design $top
  source flow/platform.tcl
  puts "port_paths: netlist $netlist, $corner"
} else {
  set database [setting PORT_DB ""]
  set spef     [setting PORT_SPEF ""]
  foreach file [list $database $spef $sdc] {
    if {$file eq "" || ![file readable $file]} { fail "cannot read '$file'" }
  }
  read_db $database
  source flow/platform.tcl
  puts "port_paths: database $database, parasitics $spef, $corner"
}

# By default the arrivals are taken as the timing models are written,
# without the board driver and the OCV derates, so that the late arrival
# is the model's clock-to-output. PORT_TIMING=sdc keeps both.
if {$timing ni {model sdc}} {
  fail "PORT_TIMING is '$timing', model or sdc expected"
}
if {$timing eq "model"} {
  set ::views_without_driver 1
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$timing eq "model"} {
  unset_timing_derate
}
if {$netlist eq ""} {
  read_spef $spef
}
suppress_message STA 1010
puts "port_paths: $sdc, timing as $timing"

set misses 0

# ----------------------------------------------------------------------
# Early and late arrival at the outputs
# ----------------------------------------------------------------------

# Both arrivals count from the launching edge of the same cycle, the
# clock insertion included. Each is taken for a rising and a falling
# output, so that the spread can be given on the same transition, as the
# model's rise and fall tables are read, and over both.
proc arrival {port min_max transition} {
  set ends [find_timing_paths -${transition}_to $port -path_delay $min_max -group_path_count 1]
  if {[llength $ends] != 1} { return {} }
  set end [lindex $ends 0]
  if {[$end is_unconstrained] || [get_property $end startpoint_clock] eq ""} { return {} }
  return [list [expr {[$end data_arrival_time] * 1e12}] \
            [get_full_name [get_property $end startpoint]] \
            [get_name [get_property $end startpoint_clock]]]
}

set spreads  {}
set constant {}
set missing  {}
set outputs [lmap port [all_outputs] {list [get_full_name $port] $port}]
foreach entry [lsort -dictionary -index 0 $outputs] {
  lassign $entry name port
  set times {}
  set starts {}
  set clocks {}
  foreach transition {rise fall} {
    foreach min_max {min max} {
      set found [arrival $port $min_max $transition]
      if {$found eq ""} break
      lassign $found time start clock
      dict set times $transition $min_max $time
      dict set starts $min_max $start
      dict set clocks $clock 1
    }
  }
  set complete [expr {[dict size $clocks] == 1}]
  foreach transition {rise fall} {
    if {![dict exists $times $transition] || [dict size [dict get $times $transition]] != 2} {
      set complete 0
    }
  }
  if {!$complete} {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend constant "$name=$value"
    } else {
      lappend missing $name
    }
    continue
  }

  set early [expr {min([dict get $times rise min], [dict get $times fall min])}]
  set late  [expr {max([dict get $times rise max], [dict get $times fall max])}]
  set spread [expr {$late - $early}]
  set same [expr {max([dict get $times rise max] - [dict get $times rise min],
                      [dict get $times fall max] - [dict get $times fall min])}]
  if {![regexp {^[a-z]+_} $name prefix]} { set prefix $name }
  dict lappend spreads $prefix [list $spread $same $name]
  puts [format "PORT %-3s %-18s %-4s early %7.1f  late %7.1f  spread %5.1f  same transition %5.1f ps  from %s / %s" \
    $corner $name [dict keys $clocks] $early $late $spread $same [dict get $starts min] [dict get $starts max]]
}

# Worst spread by interface
proc worst {entries index} {
  return [lindex [lsort -real -decreasing -index $index $entries] 0]
}
set all {}
foreach prefix [lsort [dict keys $spreads]] {
  set entries [dict get $spreads $prefix]
  lappend all {*}$entries
  set over [worst $entries 0]
  set same [worst $entries 1]
  puts [format "PORT %-3s worst %-6s spread %5.1f ps at %-16s same transition %5.1f ps at %-16s %3d outputs" \
    $corner $prefix [lindex $over 0] [lindex $over 2] [lindex $same 1] [lindex $same 2] [llength $entries]]
}
if {[llength $all]} {
  set over [worst $all 0]
  set same [worst $all 1]
  puts [format "PORT %-3s worst %-6s spread %5.1f ps at %-16s same transition %5.1f ps at %-16s %3d outputs" \
    $corner all [lindex $over 0] [lindex $over 2] [lindex $same 1] [lindex $same 2] [llength $all]]
}

if {[llength $constant]} {
  puts "PORT $corner constant outputs without a path: [join $constant {, }]"
}
if {![dict size $spreads]} {
  puts "PORT FAIL arrivals: no output has a timed path"
  incr misses
} elseif {[llength $missing]} {
  puts "PORT FAIL arrivals: [llength $missing] outputs without a timed path, first [lindex $missing 0]"
  incr misses
} else {
  puts "PORT PASS arrivals: [llength $all] outputs timed"
}

# ----------------------------------------------------------------------
# Data inputs to SRAM pins
# ----------------------------------------------------------------------

set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set control 0
  foreach pattern $control_inputs {
    if {[string match $pattern $name]} { set control 1 }
  }
  if {!$control} { lappend data_inputs $port }
}

set sram_pins {}
foreach instance [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "input"} { dict set sram_pins $pin 1 }
  }
}
puts "port_paths: [llength $data_inputs] data inputs, [dict size $sram_pins] SRAM input pins"

# Timing paths, constrained or not
set timed {}
if {[llength $data_inputs] && [dict size $sram_pins]} {
  set timed [find_timing_paths -from $data_inputs -to [dict keys $sram_pins] \
               -path_delay min_max -unconstrained -group_path_count 100]
}
foreach end [lrange $timed 0 9] {
  puts "PORT $corner timed path [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
}

# Cones traced along wires and combinational arcs from the port pins.
# Case analysis is ignored, so a path held off only by a constant counts.
set passing {wire combinational "tristate enable" "tristate disable" "Latch D to Q" "Reg Set/Clr"}
set origin  {}
set queue   {}
foreach port $data_inputs {
  set pin [sta::get_port_pin $port]
  dict set origin $pin [get_full_name $port]
  lappend queue $pin
}
set reached {}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set pin [lindex $queue $next]
  if {[dict exists $sram_pins $pin]} {
    lappend reached [list [dict get $origin $pin] [get_full_name $pin]]
    continue
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni $passing} continue
      set to [[$edge to] pin]
      if {[dict exists $origin $to]} continue
      dict set origin $to [dict get $origin $pin]
      lappend queue $to
    }
    $edges finish
  }
}
foreach entry [lrange $reached 0 9] {
  puts "PORT $corner cone [lindex $entry 0] -> [lindex $entry 1]"
}
puts "port_paths: cones of the data inputs hold [llength $queue] pins"

if {![llength $data_inputs] || ![dict size $sram_pins]} {
  puts "PORT FAIL sram: nothing to check"
  incr misses
} elseif {[llength $timed] || [llength $reached]} {
  puts "PORT FAIL sram: [llength $timed] timed paths from data inputs to SRAM pins, [llength $reached] SRAM pins in their cones"
  incr misses
} else {
  puts "PORT PASS sram: no path from [llength $data_inputs] data inputs reaches [dict size $sram_pins] SRAM pins"
}

if {$misses} {
  puts "PORT FAIL $corner $misses"
  exit 1
}
puts "PORT PASS $corner"
