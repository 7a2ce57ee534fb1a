# ----------------------------------------------------------------------
# sram_check_time.tcl  SRAM setup and hold times carry the 10% derate
# ----------------------------------------------------------------------
# The SRAM views are typical only, so the constraints of both modes add
# 10% to the SRAM delays and to their setup and hold times (Pixel Path
# Specification, section 9). This check reads, at FF, the library hold
# and setup times that timing reports at a data and an address input of
# one SRAM of each kind, with the mode's constraints and again with every
# derate removed, and fails unless each reported time is at least 1.10
# times the view's own. A pin without a timed path, or a report line that
# is not found, fails too.
#
# SRAM_CHECK_DB    database (a placed one is enough)
# SRAM_CHECK_MODE  func or shift, one mode a session
# SRAM_CHECK_SDC   directory holding func.sdc and shift.sdc (constraints)

set database $::env(SRAM_CHECK_DB)
set mode     $::env(SRAM_CHECK_MODE)
set sdc_dir  [expr {[info exists ::env(SRAM_CHECK_SDC)] ? $::env(SRAM_CHECK_SDC) : "constraints"}]
set work     [file dirname $database]

set ::env(CORNERS) FF
read_db $database
source flow/platform.tcl

set ratio     1.10
set tolerance 0.01
set failures  0

proc fail {message} {
  global failures
  puts "SRAM FAIL $message"
  incr failures
}

# The library time of one kind ("hold" or "setup") at a pin, from the
# worst path's report; "" when the pin has no path or no such line. The
# check and its probe run side by side on one database in CI, so each
# session writes a report file of its own. With one file per mode, the
# check in a CI run of ed48eec read two of the probe's 50 ps times.
proc library_time {pin kind} {
  global work
  set delay [expr {$kind eq "hold" ? "min" : "max"}]
  set file $work/sram_check_time_$::mode.[pid].rpt
  report_checks -path_delay $delay -to $pin -format full -digits 3 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+library $kind time\\s*$" $line -> incr path]} {
      return [expr {abs($incr)}]
    }
  }
  return ""
}

# One instance of each SRAM kind, and its first data and address pins
set pins {}
foreach macro $macro_names {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $macro" *]
  if {[llength $cells] == 0} {
    fail "no instance of $macro in $database"
    continue
  }
  set cell [lindex [lsort -command {apply {{a b} {
    string compare [get_full_name $a] [get_full_name $b]}}} $cells] 0]
  foreach port {wd_in[0] addr_in[0]} {
    set found ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq $port} { set found $pin }
    }
    if {$found eq ""} {
      fail "$mode: no pin $port on [get_full_name $cell]"
    } else {
      lappend pins $found
    }
  }
}

set sdc $sdc_dir/$mode.sdc
if {![file exists $sdc]} {
  fail "$sdc not found"
} else {
  read_sdc $sdc

  # The kit's clock gate passes its rising edge only through a timing group
  # without a condition, which the timer drops once SE is held at 1, so SE
  # of each such gate is marked don't-care, as in the clock report, to give
  # the write-data registers behind the gates a clock in the shift mode.
  set open_gates {}
  foreach gate_pin [get_pins -hierarchical */SE] {
    if {[string match ICG* [get_property [get_cells -of_objects $gate_pin] ref_name]]
        && [sta::pin_sim_logic_value $gate_pin] eq "1"} {
      lappend open_gates $gate_pin
    }
  }
  if {[llength $open_gates]} {
    suppress_message STA 1521
    set_logic_dc $open_gates
  }

  set derated {}
  foreach pin $pins {
    foreach kind {hold setup} {
      lappend derated [list $pin $kind [library_time $pin $kind]]
    }
  }
  # The same pins with every derate removed give the view's own times.
  unset_timing_derate
  foreach item $derated {
    lassign $item pin kind value
    set name [get_full_name $pin]
    set own [library_time $pin $kind]
    if {$value eq "" || $own eq ""} {
      fail "$mode: no library $kind time at $name (no timed path or no report line)"
      continue
    }
    if {$own <= 0} {
      fail "$mode: the view's $kind time at $name is $own ps"
      continue
    }
    set needed [expr {$ratio * $own}]
    set line [format "%s: %s library %s time %.2f ps, view %.2f ps, needed %.2f ps" \
                $mode $name $kind $value $own $needed]
    if {$value < $needed - $tolerance} {
      fail $line
    } else {
      puts "SRAM PASS $line"
    }
  }
}

if {$failures} {
  puts "SRAM FAIL $mode: $failures SRAM check times without the 10% derate or not read"
  exit 1
}
puts "SRAM PASS $mode: every SRAM setup and hold time checked carries the 10% derate"
exit 0
