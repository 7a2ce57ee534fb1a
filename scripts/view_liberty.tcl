# ----------------------------------------------------------------------
# view_liberty.tcl    Timing model against the block's own timing
# ----------------------------------------------------------------------

set build  $::env(BUILD)
set views  $::env(VIEWS)
set checks $::env(CHECKS)
set side   $::env(VIEW_SIDE)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set stem   $checks/liberty_${mode}_$corner

# Tolerance in ps. A clock to output may also differ by the delay of
# the port net, which the model lumps into the load of its driver.
set tolerance 0.01

# Clocks without a common period, which every crossing reports
suppress_msg 1010

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Setup and hold requirement at the clock pin, and clock to output with
# the delay of the port net, from the worst path of each kind. Every
# value leaves out the external delay, the clock uncertainty and the
# derates, as the model does.
proc port_timing {inputs outputs} {
  set values [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach delay {max min} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $delay \
                       -group_path_count 100000 -endpoint_path_count 1] {
          if {[$end is_output_delay]} {
            error "view_liberty: $name reaches [get_full_name [$end pin]] in the same cycle"
          }
          if {[$end target_clk] eq "NULL"} {
            puts "view_liberty: no clock at [get_full_name [$end pin]] from $name"
            continue
          }
          set path  [$end path]
          set data  [ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
          set clock [ps [$end target_clk_delay]]
          set check [ps [$end margin]]
          if {$delay eq "max"} {
            set key   [list $name [get_name [$end target_clk]] setup $rf]
            set value [expr {$data - $clock + $check}]
          } else {
            set key   [list $name [get_name [$end target_clk]] hold $rf]
            set value [expr {$clock - $data + $check}]
          }
          if {![dict exists $values $key] || $value > [lindex [dict get $values $key] 0]} {
            dict set values $key [list $value 0.0]
          }
        }
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach rf {rise fall} {
        set end [lindex [find_timing_paths -from $clock -${rf}_to $port -path_delay max] 0]
        if {$end eq ""} continue
        set arrival [ps [$end data_arrival_time]]
        set driver  [lindex [[$end path] pins] 1]
        set wire    [expr {$arrival - [get_property $driver arrival_max_$rf]}]
        dict set values [list $name [get_name $clock] output $rf] [list $arrival $wire]
      }
    }
  }
  return $values
}

# ----------------------------------------------------------------------
# Block side, routed database with its parasitics
# ----------------------------------------------------------------------

if {$side eq "block"} {
  set ::env(CORNERS) $corner
  read_db $build/6_final.odb
  source flow/platform.tcl
  set ::clock_tree_built 1

  # Drivers out, as in the model sessions of flow/views.tcl
  set ::views_without_driver 1
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc constraints/$mode.sdc
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
  unset_timing_derate

  # Clock gates held open by SE marked don't-care, as in the model
  # sessions of flow/views.tcl
  set open_gates {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
        && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend open_gates $pin
    }
  }
  if {[llength $open_gates]} {
    suppress_message STA 1521
    set_logic_dc $open_gates
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set values [port_timing $inputs [all_outputs]]

  set file [open $stem.block.csv w]
  dict for {key value} $values {
    puts $file [join [concat $key [format "%.4f %.4f" {*}$value]] ,]
  }
  close $file

  # Small top with one instance of the model, for the model side
  set buses [dict create]
  set directions [dict create]
  set block [ord::get_db_block]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
    set base $name
    set bit  ""
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    dict set directions $base [get_property $port direction]
    if {$bit ne ""} {
      dict lappend buses $base $bit
    } else {
      dict set buses $base {}
    }
  }
  set file [open $checks/liberty_top.v w]
  puts $file "module views_top ([join [dict keys $buses] {, }]);"
  dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    set direction [expr {[dict get $directions $base] eq "input" ? "input" : "output"}]
    puts $file "  $direction $range$base;"
  }
  set connections {}
  foreach base [dict keys $buses] {
    lappend connections ".$base\($base\)"
  }
  puts $file "  tcon_pixel u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  exit
}

# ----------------------------------------------------------------------
# Model side, the timing model in a small top
# ----------------------------------------------------------------------

read_liberty $views/tcon_pixel_${mode}_$corner.lib
read_verilog $checks/liberty_top.v
link_design views_top

# Clocks and output loads of the hand-off constraints
set file [open $views/tcon_pixel_$mode.sdc r]
while {[gets $file line] >= 0} {
  if {[regexp {^(create_clock|set_load|set_propagated_clock) } $line]} {
    eval $line
  }
}
close $file

set clock_of_port [dict create]
foreach clock [all_clocks] {
  dict set clock_of_port [get_full_name [get_property $clock sources]] $clock
}

# Arcs of the model by role. Insertion arcs describe the internal tree
# and have no counterpart at a port.
set model [lindex [get_lib_cells */tcon_pixel] 0]
set inputs  {}
set outputs {}
foreach arcs [$model timing_arc_sets] {
  set role [$arcs role]
  if {[string match "* clock tree path" $role]} continue
  set to   [[$arcs to] name]
  set from [[$arcs from] name]
  if {$role in {setup hold}} {
    dict set inputs $to [dict get $clock_of_port $from] 1
  } elseif {$role eq "Reg Clk to Q"} {
    dict set outputs $to [dict get $clock_of_port $from] 1
  } else {
    error "view_liberty: arc $from -> $to with role $role"
  }
}

# Scan ports without an arc
#
# In the shift mode every chain must be timed at the chip level, so each
# scan input needs its setup and hold arcs and each scan output its clock
# to output, whether or not the block side finds them.
set scan_misses 0
if {$mode eq "shift"} {
  set roles [dict create]
  foreach arcs [$model timing_arc_sets] {
    if {[$arcs from] eq "NULL"} continue
    dict set roles [[$arcs to] name] [$arcs role] 1
  }
  set scan_ports [concat [get_ports -quiet scan_in*] [get_ports -quiet scan_out*]]
  if {[llength $scan_ports] == 0} {
    error "view_liberty: no scan ports in liberty_top.v"
  }
  set scan_timed 0
  foreach port $scan_ports {
    set name [get_full_name $port]
    set needed [expr {[get_property $port direction] eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
    set timed 1
    foreach role $needed {
      if {![dict exists $roles $name $role]} {
        puts "view_liberty: $mode $corner $name has no $role arc in the model"
        incr scan_misses
        set timed 0
      }
    }
    incr scan_timed $timed
  }
}

dict for {port clocks} $inputs {
  foreach clock [dict keys $clocks] {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}
dict for {port clocks} $outputs {
  foreach clock [dict keys $clocks] {
    set_output_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}
set model_values [port_timing [get_ports [dict keys $inputs]] [get_ports [dict keys $outputs]]]

set file [open $stem.model.csv w]
dict for {key value} $model_values {
  puts $file [join [concat $key [format %.4f [lindex $value 0]]] ,]
}
close $file

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

set block_values [dict create]
set file [open $stem.block.csv r]
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  dict set block_values [lrange $fields 0 3] [lrange $fields 4 5]
}
close $file

set misses 0
set worst  [dict create setup 0.0 hold 0.0 output 0.0]
dict for {key value} $block_values {
  lassign $key port clock kind rf
  lassign $value block wire
  if {![dict exists $model_values $key]} {
    puts "view_liberty: $mode $corner $port $kind $rf to $clock missing in the model"
    incr misses
    continue
  }
  set model [lindex [dict get $model_values $key] 0]
  set difference [expr {$model - $block}]
  if {abs($difference) > abs([dict get $worst $kind])} {
    dict set worst $kind $difference
  }
  if {abs($difference) > $tolerance + abs($wire)} {
    puts [format "view_liberty: %s %s %s %s %s %s block %.3f model %.3f port net %.2f ps" \
      $mode $corner $port $clock $kind $rf $block $model $wire]
    incr misses
  }
}
dict for {key value} $model_values {
  if {![dict exists $block_values $key]} {
    puts "view_liberty: $mode $corner [join $key { }] only in the model"
    incr misses
  }
}

set summary [format "%d arcs, setup and hold within %.3f ps, clock to output within %.2f ps" \
  [dict size $block_values] [expr {max(abs([dict get $worst setup]), abs([dict get $worst hold]))}] \
  [expr {abs([dict get $worst output])}]]
if {$mode eq "shift"} {
  append summary ", $scan_timed of [llength $scan_ports] scan ports with arcs"
}
set misses [expr {$misses + $scan_misses}]
if {$misses == 0 && [dict size $block_values] > 0} {
  puts "PASS view_liberty $mode $corner: $summary"
} else {
  puts "FAIL view_liberty $mode $corner: $misses differences, $summary"
  exit 1
}
