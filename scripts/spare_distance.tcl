# ----------------------------------------------------------------------
# spare_distance.tcl  Distance from logic cells to spare groups
# ----------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "spare_distance: FAIL $message"
  exit 1
}

set database [setting SPARE_DB ""]
set limit    [setting SPARE_LIMIT_UM 25]

if {$database eq "" || ![file readable $database]} {
  fail "cannot read database '$database'"
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "SPARE_LIMIT_UM '$limit' is not a positive number"
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "spare_distance: database $database"

# ----------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------

set cells    {}
set unplaced 0
set ties     0
set spares   [dict create]
set left_out {}

foreach inst [$block getInsts] {
  set master      [$inst getMaster]
  set master_name [$master getName]
  set name        [$inst getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name] || [$master isBlock]} continue

  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]

  if {[string match sparetie_* $name]} {
    incr ties
    continue
  }

  # A spare that breaks the naming or is not placed would be left out of
  # the groups unseen, so it fails the check.
  if {[string match spare_* $name]} {
    if {![regexp {^spare_(g[0-9]+)_(.+)_[0-9]+$} $name -> group type]} {
      lappend left_out "$name does not follow the spare naming"
      continue
    }
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
    if {$base ne $type} {
      lappend left_out "$name is a $master_name"
      continue
    }
    if {![$inst isPlaced]} {
      lappend left_out "$name is not placed"
      continue
    }
    dict lappend spares $group $type $x $y
    continue
  }

  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  lappend cells [list $name $x $y]
}

if {[llength $cells] == 0} {
  fail "no placed logic cell in the database"
}
foreach problem [lrange $left_out 0 19] {
  puts "spare_distance: $problem"
}
if {[dict size $spares] == 0} {
  fail "no spare cell in the database"
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

set types {}
dict for {group list} $spares {
  foreach {type x y} $list {
    lappend types $type
  }
}
set types [lsort -unique $types]

# The mix of the specification, section 18.1, which every group must hold
set required {AO21x1 AOI21x1 BUFx2 INVx1 NAND2x1 NOR2x1 OA211x2 OAI21x1 SDFHx1 XOR2x2}
foreach type $required {
  if {$type ni $types} {
    fail "no spare of the type $type in the database"
  }
}

# Each counting group keeps its spares' box, for the bound, and one flat
# list of centres a type.
set counting   {}
set incomplete {}
set boxes      [dict create]
set members    [dict create]
foreach group [lsort -dictionary [dict keys $spares]] {
  set by_type [dict create]
  set x0 {}
  foreach {type x y} [dict get $spares $group] {
    dict lappend by_type $type $x $y
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set missing {}
  foreach type $types {
    if {![dict exists $by_type $type]} {
      lappend missing $type
    }
  }
  if {[llength $missing]} {
    puts "spare_distance: group $group lacks [join $missing {, }] and does not count"
    lappend incomplete $group
    continue
  }
  lappend counting $group
  dict set boxes $group [list $x0 $y0 $x1 $y1]
  set lists {}
  foreach type $types {
    lappend lists [dict get $by_type $type]
  }
  dict set members $group $lists
}

set spare_count 0
dict for {group list} $spares {
  incr spare_count [expr {[llength $list] / 3}]
}
puts "spare_distance: [llength $cells] logic cells ($unplaced not placed, left out),\
      [dict size $spares] groups ([llength $counting] complete), $spare_count spares, $ties ties"
puts "spare_distance: types [join $types { }]"

if {[llength $counting] == 0} {
  fail "no group holds every type"
}

# ----------------------------------------------------------------------
# Distance of each cell
# ----------------------------------------------------------------------

# Largest over types of the distance to the type's nearest spare
proc group_distance {lists x y} {
  set distance 0
  foreach list $lists {
    set nearest {}
    foreach {sx sy} $list {
      set d [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > $distance} {
      set distance $nearest
    }
  }
  return $distance
}

# Groups are tried in the order of the distance to their box, which no
# spare of the group is nearer than, and the search stops once that bound
# reaches the best distance found.
set limit_dbu  [expr {$limit * $dbu}]
set over       {}
set worst      -1
set start      [clock milliseconds]
foreach cell $cells {
  lassign $cell name x y
  set bounds {}
  foreach group $counting {
    lassign [dict get $boxes $group] x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    lappend bounds [list [expr {$dx + $dy}] $group]
  }
  set best {}
  foreach item [lsort -integer -index 0 $bounds] {
    lassign $item bound group
    if {$best ne "" && $bound >= $best} break
    set distance [group_distance [dict get $members $group] $x $y]
    if {$best eq "" || $distance < $best} {
      set best    $distance
      set nearest $group
    }
  }
  if {$best > $worst} {
    set worst       $best
    set worst_cell  [list $name $x $y $nearest]
  }
  if {$best > $limit_dbu} {
    lappend over [list $best $name $x $y $nearest]
  }
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

lassign $worst_cell name x y nearest
puts [format "spare_distance: worst cell %s at (%.3f, %.3f) um, %.3f um from group %s" \
        $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$worst / double($dbu)}] $nearest]
puts [format "spare_distance: %d cells over %.1f um (search %.1f s)" [llength $over] $limit $seconds]
foreach item [lrange [lsort -integer -decreasing -index 0 $over] 0 9] {
  lassign $item distance name x y nearest
  puts [format "spare_distance:   %8.3f um  %-8s (%.3f, %.3f)  %s" [expr {$distance / double($dbu)}] \
          $nearest [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name]
}

set failures {}
if {[llength $over]} {
  lappend failures [format "%d cells over %.1f um" [llength $over] $limit]
}
if {[llength $incomplete]} {
  lappend failures "incomplete groups [join $incomplete { }]"
}
if {[llength $left_out]} {
  lappend failures "[llength $left_out] spares left out"
}
set summary [format "worst %.3f um, limit %.1f um, %d cells, %d of %d groups complete" \
               [expr {$worst / double($dbu)}] $limit [llength $cells] [llength $counting] [dict size $spares]]
if {[llength $failures]} {
  fail "[join $failures {, }] ($summary)"
}
puts "spare_distance: PASS $summary"
