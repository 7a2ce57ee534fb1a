# ----------------------------------------------------------------------
# spare_find.tcl      Nearest free spares of each type
# ----------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "spare_find: ERROR $message"
  exit 1
}

set database [setting SPARE_DB ""]
set names    [setting SPARE_CELLS ""]
set place    [setting SPARE_AT ""]
set count    [setting SPARE_COUNT 3]

if {$database eq "" || ![file readable $database]} {
  fail "cannot read database '$database'"
}
if {($names eq "") == ($place eq "")} {
  fail "set exactly one of SPARE_CELLS and SPARE_AT"
}
if {![string is integer -strict $count] || $count < 1} {
  fail "SPARE_COUNT '$count' is not a positive integer"
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------

# Names are split on white space and not read as a Tcl list, which would
# drop the backslashes of escaped names such as entries\[38\]. Each is
# looked up exactly, so that a misspelt cell is an error.
if {$names ne ""} {
  set names [regexp -all -inline {\S+} $names]
  if {[llength $names] == 0} {
    fail "SPARE_CELLS names no cell"
  }
  set sum_x 0
  set sum_y 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no cell '$name' in $database"
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $names]}]
  set y [expr {$sum_y / [llength $names]}]
  puts [format "spare_find: %d cells, mean centre (%.3f, %.3f) um" [llength $names] \
          [expr {$x / $dbu}] [expr {$y / $dbu}]]
} else {
  if {[llength $place] != 2 || ![string is double -strict [lindex $place 0]] \
        || ![string is double -strict [lindex $place 1]]} {
    fail "SPARE_AT '$place' is not 'x y' in um"
  }
  set x [expr {[lindex $place 0] * double($dbu)}]
  set y [expr {[lindex $place 1] * double($dbu)}]
  puts [format "spare_find: place (%.3f, %.3f) um" [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# ----------------------------------------------------------------------
# Spares in use
# ----------------------------------------------------------------------

# A spare is in use once a net on one of its outputs has a load, that is
# an input of another cell or a pin of the block.
proc spare_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ni {OUTPUT INOUT}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[[$other getMTerm] getIoType] in {INPUT INOUT}} {
        lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "pin [$bterm getName]"
    }
  }
  return $loads
}

set free  [dict create]
set used  [dict create]
set total [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(g[0-9]+)_(.+)_[0-9]+$} $name -> group type]} {
    if {[string match spare_* $name]} {
      puts "spare_find: $name does not follow the spare naming, left out"
    }
    continue
  }
  dict incr total $type
  set loads [spare_loads $inst]
  if {[llength $loads]} {
    dict lappend used $type [list $name $loads]
    continue
  }
  set box [$inst getBBox]
  set sx  [expr {([$box xMin] + [$box xMax]) / 2}]
  set sy  [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($sx - $x) + abs($sy - $y)}]
  dict lappend free $type [list $distance $name [[$inst getMaster] getName] $sx $sy]
}
if {[dict size $total] == 0} {
  fail "no spare cell in $database"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts "spare_find: nearest $count free spares of each type, centre and distance in um"
foreach type [lsort [dict keys $total]] {
  set in_use [expr {[dict exists $used $type] ? [llength [dict get $used $type]] : 0}]
  puts "spare_find: $type, [dict get $total $type] spares, $in_use in use"
  if {[dict exists $used $type]} {
    foreach item [dict get $used $type] {
      lassign $item name loads
      set shown [join [lrange $loads 0 2] {, }]
      if {[llength $loads] > 3} {
        append shown " and [expr {[llength $loads] - 3}] more"
      }
      puts "spare_find:   in use  $name, loads $shown"
    }
  }
  if {![dict exists $free $type]} {
    puts "spare_find:   none free"
    continue
  }
  foreach item [lrange [lsort -real -index 0 [dict get $free $type]] 0 [expr {$count - 1}]] {
    lassign $item distance name master sx sy
    puts [format "spare_find:   %-24s %-22s (%8.3f, %7.3f) um  %7.3f um" $name $master \
            [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] [expr {$distance / double($dbu)}]]
  }
}
