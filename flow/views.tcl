# ----------------------------------------------------------------------
# views.tcl           Hand-off views of the final block
# ----------------------------------------------------------------------

set build        $::env(BUILD)
set views        $::env(VIEWS)
set view_mode    [expr {[info exists ::env(VIEW_MODE)]   ? $::env(VIEW_MODE)   : ""}]
set view_corner  [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set view_corners {SS TT FF}
file mkdir $views

# A session writes the physical views (no mode), the constraints of one
# mode with every corner loaded, or the timing model of one mode at one
# corner. A model session must hold that corner alone, since with
# several corners loaded every model gets the slow clock-to-output.
if {$view_mode eq ""} {
  set ::env(CORNERS) SS
} elseif {$view_corner eq ""} {
  set ::env(CORNERS) $view_corners
} else {
  set ::env(CORNERS) $view_corner
}

read_db $build/6_final.odb
source flow/platform.tcl
set ::clock_tree_built 1

# ----------------------------------------------------------------------
# Layout, abstract, netlist and parasitics
# ----------------------------------------------------------------------

# The build folder may hold links, so the contents are copied.
proc copy_contents {source target} {
  set in  [open $source rb]
  set out [open $target wb]
  fcopy $in $out
  close $in
  close $out
}

if {$view_mode eq ""} {
  copy_contents $build/6_final.gds $views/tcon_pixel.gds
  write_abstract_lef -bloat_occupied_layers $views/tcon_pixel.lef

  # Taps, fill and decap have no signal pin and no Liberty view.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/tcon_pixel.v

  # The kit has one extraction rules file with a single process corner,
  # so the three corners share one extraction.
  foreach corner $view_corners {
    copy_contents $build/6_final.spef $views/tcon_pixel_$corner.spef
  }
  exit
}

# ----------------------------------------------------------------------
# Constraints and reference edge
# ----------------------------------------------------------------------

if {$view_corner eq ""} {
  read_sdc constraints/$view_mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/tcon_pixel_$view_mode.sdc

  # The budgets count from the clock edge at one register per clock. Its
  # latency is taken midway between the early and the late edge, as the
  # constraints take it.
  set file [open $views/tcon_pixel_$view_mode.sdc r]
  set text [read $file]
  close $file
  set pattern {-clock \[get_clocks \{(\S+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]}
  set references [dict create]
  foreach {match clock pin} [regexp -all -inline -- $pattern $text] {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      error "views: $clock budgets count from two registers"
    }
    dict set references $clock $pin
  }

  foreach corner $view_corners {
    read_spef -corner $corner $views/tcon_pixel_$corner.spef
  }

  set file [open $views/tcon_pixel_${view_mode}_reference.csv w]
  puts $file "clock,pin,corner,early_ps,late_ps,mean_ps"
  dict for {clock pin} $references {
    set register [get_cells -of_objects [get_pins $pin]]
    foreach corner $view_corners {
      set early [[lindex [find_timing_paths -to $register -path_delay max -corner $corner] 0] target_clk_delay]
      set late  [[lindex [find_timing_paths -to $register -path_delay min -corner $corner] 0] target_clk_delay]
      set early [sta::time_sta_ui $early]
      set late  [sta::time_sta_ui $late]
      puts $file [format "%s,%s,%s,%.1f,%.1f,%.1f" $clock $pin $corner $early $late [expr {($early + $late) / 2}]]
    }
  }
  close $file
  exit
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# The chip level drives the inputs itself, and write_timing_model would
# count the board driver into every arc. shift.sdc has no switch for the
# driver, so the command is set aside while that file is read.
set ::views_without_driver 1
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc constraints/$view_mode.sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
read_spef $views/tcon_pixel_$view_corner.spef

# Clock gates held open by their test enable
#
# The kit's ICG has its CLK to GCLK rise only in a timing group without a
# condition. Two fall groups beside it carry the conditions
# (ENA) + (!ENA * SE) and (!ENA * !SE). The timer drops a group without a
# condition once a conditional group between the same pins is known true,
# and SE at 1 makes the first condition true. No rising edge then leaves
# the gate, and the registers behind it get no arc in the model. SE of
# such a gate is marked don't-care, which keeps the rise group. The rise
# delay is the same as in sign-off, and the fall delay is the worst of the
# three groups. Only the shift mode holds SE at 1, so the functional
# models do not change.
set open_gates {}
foreach pin [get_pins -hierarchical */SE] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
      && [sta::pin_sim_logic_value $pin] eq "1"} {
    lappend open_gates $pin
  }
}

# The timer warns for each marked pin that scan_en still drives it to 1.
if {[llength $open_gates]} {
  suppress_message STA 1521
  set_logic_dc $open_gates
  puts "views: SE marked don't-care on [llength $open_gates] clock gates"
}

# Once timing has been updated with the port load of the constraints,
# write_timing_model counts that load into the clock-to-output tables,
# and the chip level adds its own load again. The load is taken off.
set_load 0 [all_outputs]

write_timing_model -library_name tcon_pixel_${view_mode}_$view_corner $views/tcon_pixel_${view_mode}_$view_corner.lib
