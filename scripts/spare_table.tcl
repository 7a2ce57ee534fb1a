# ----------------------------------------------------------------------
# spare_table.tcl     Table of the spare cells and ties
# ----------------------------------------------------------------------

proc fail {message} {
  puts "spare_table: FAIL $message"
  exit 1
}

foreach name {SPARE_DB SPARE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(SPARE_DB)
set table    $::env(SPARE_TABLE)
if {![file readable $database]} {
  fail "cannot read database '$database'"
}

set ::env(CORNERS) TT
read_db $database
source flow/platform.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------
# Spares and ties
# ----------------------------------------------------------------------

# Each entry is name, master, group, kind, type, box and orientation.
set entries  {}
set types    {}
set leakage  [dict create spare 0.0 tie 0.0]
set members  [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(g[0-9]+)_(.+)_[0-9]+$} $name -> group type]} {
    set kind spare
    lappend types $type
    dict lappend members $group [list spare $type]
  } elseif {[regexp {^sparetie_(g[0-9]+)_[0-9]+$} $name -> group]} {
    set kind tie
    set type {}
    dict lappend members $group [list tie {}]
  } elseif {[string match spare* $name]} {
    fail "$name does not follow the spare naming"
  } else {
    continue
  }

  set master [[$inst getMaster] getName]
  if {![$inst isPlaced]} {
    fail "$name is not placed"
  }

  # A cell without a timing view would add nothing to the sum unseen.
  set sta_inst [sta::find_instance $name]
  if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
    fail "no TT timing view for $name ($master)"
  }
  set power [lindex [sta::instance_power $sta_inst $scene] 2]
  if {![string is double -strict $power]} {
    fail "no leakage for $name ($master)"
  }
  dict set leakage $kind [expr {[dict get $leakage $kind] + $power}]

  set box [$inst getBBox]
  lappend entries [list $name $master $group $kind $type \
                     [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
}
if {[lsearch -index 3 $entries spare] < 0} {
  fail "no spare cell in $database"
}

# Stuck-at faults, two on every signal pin of a standard cell, uncollapsed
proc signal_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { incr count }
  }
  return $count
}
set faults [dict create spare 0 tie 0 logic 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set name [$inst getName]
  set kind [expr {[string match sparetie_* $name] ? "tie" : [string match spare_* $name] ? "spare" : "logic"}]
  dict incr faults $kind [expr {2 * [signal_pins $inst]}]
}
set types [lsort -unique $types]

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

# Simple table with each column as wide as its widest cell
proc rst_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Groups
set group_rows {}
foreach group [lsort -dictionary [dict keys $members]] {
  set x0 {}
  foreach entry $entries {
    lassign $entry name master entry_group kind type xmin ymin xmax ymax
    if {$entry_group ne $group} continue
    if {$x0 eq ""} {
      lassign [list $xmin $ymin $xmax $ymax] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $xmin)}]
    set y0 [expr {min($y0, $ymin)}]
    set x1 [expr {max($x1, $xmax)}]
    set y1 [expr {max($y1, $ymax)}]
  }
  set spares 0
  set ties   0
  set found  {}
  foreach member [dict get $members $group] {
    lassign $member kind type
    if {$kind eq "spare"} {
      incr spares
      lappend found $type
    } else {
      incr ties
    }
  }
  set complete [expr {[llength [lsort -unique $found]] == [llength $types] ? "yes" : "no"}]
  lappend group_rows [list $group [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]] \
                        $spares $ties $complete]
}

# Totals by type
set type_rows {}
set spare_total 0
set tie_total 0
foreach type $types {
  set masters {}
  set count 0
  foreach entry $entries {
    lassign $entry name master group kind entry_type
    if {$entry_type eq $type} {
      lappend masters $master
      incr count
    }
  }
  lappend type_rows [list $type [join [lsort -unique $masters] ", "] $count]
  incr spare_total $count
}
foreach entry $entries {
  if {[lindex $entry 3] eq "tie"} {
    incr tie_total
  }
}
lappend type_rows [list Total "" $spare_total]

set nanowatt [expr {1e9}]
set power_rows [list \
  [list Spares $spare_total [format %.3f [expr {[dict get $leakage spare] * $nanowatt}]]] \
  [list Ties   $tie_total   [format %.3f [expr {[dict get $leakage tie] * $nanowatt}]]] \
  [list Total  [expr {$spare_total + $tie_total}] \
     [format %.3f [expr {([dict get $leakage spare] + [dict get $leakage tie]) * $nanowatt}]]]]

# Every cell
set cell_rows {}
foreach entry $entries {
  lassign $entry name master group kind type xmin ymin xmax ymax orient
  lappend cell_rows [list "``$name``" $master $group [um $xmin] [um $ymin] $orient]
}
set cell_rows [lsort -dictionary -index 2 [lsort -dictionary -index 0 $cell_rows]]

# ----------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------

set rule [string repeat - 70]
set file [open $table w]
puts $file ".. $rule
   [format %-19s [file tail $table]] Spare cells and ties of tcon_pixel
   $rule

======================
tcon_pixel Spare Cells
======================

This file is generated by scripts/spare_table.tcl from the database
``$database`` and must not be edited by hand.

1 Groups
========

The spare cells are placed in [dict size $members] groups. The table gives each
group with the centre of the box around its spares and ties, and whether it
holds every one of the [llength $types] spare types.

[rst_table {Group {x (um)} {y (um)} Spares Ties {Types complete}} $group_rows]

2 Totals
========

The spares of each type are counted below, with the masters they use.

[rst_table {Type Masters Spares} $type_rows]

The leakage of the spares and ties is summed below. It is leakage only, at
the TT corner, from OpenSTA with the liberty views of the flow and no
activity file. OpenSTA takes every input on a tie net at 0.

[rst_table {Cells Count {Leakage at TT (nW)}} $power_rows]

3 Test
======

The spares are out of the scan chains. Every input is tied low and every
output is unconnected, so no stuck-at fault on a spare or tie cell can be
observed, and each is untestable. The faults are counted below as two on
every signal pin, before collapsing, against those of the logic cells of
release 1.1. Fault coverage over all faults falls by the spares' share;
test coverage, which leaves untestable faults out, does not change.

[rst_table {Cells Faults {Share of all faults}} [list \
  [list "Logic of release 1.1" [dict get $faults logic] [format %.2f%% [expr {100.0 * [dict get $faults logic] / ([dict get $faults logic] + [dict get $faults spare] + [dict get $faults tie])}]]] \
  [list "Spares, untestable" [dict get $faults spare] [format %.2f%% [expr {100.0 * [dict get $faults spare] / ([dict get $faults logic] + [dict get $faults spare] + [dict get $faults tie])}]]] \
  [list "Ties, untestable" [dict get $faults tie] [format %.2f%% [expr {100.0 * [dict get $faults tie] / ([dict get $faults logic] + [dict get $faults spare] + [dict get $faults tie])}]]]]]

4 Cells
=======

Every spare and tie is listed below by group and name, with its master,
the lower-left corner of its placement and its orientation.

[rst_table {Name Cell Group {x (um)} {y (um)} Orientation} $cell_rows]"
close $file

puts "spare_table: [llength $entries] cells in [dict size $members] groups, wrote $table"
