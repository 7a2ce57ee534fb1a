# ----------------------------------------------------------------------
# spare_drop_group.tcl  Copy of a database without one spare group
# ----------------------------------------------------------------------

proc fail {message} {
  puts "spare_drop_group: FAIL $message"
  exit 1
}

foreach name {SPARE_DB SPARE_GROUP SPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(SPARE_DB)
set group    $::env(SPARE_GROUP)
set output   $::env(SPARE_OUT)

if {![regexp {^g[0-9]+$} $group]} {
  fail "SPARE_GROUP '$group' is not a group name"
}
if {![file readable $database]} {
  fail "cannot read database '$database'"
}
if {[file normalize $output] eq [file normalize $database]} {
  fail "SPARE_OUT is the database itself"
}

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Spares and ties of the group
# ----------------------------------------------------------------------

set spares {}
set ties   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^spare_${group}_.+_\[0-9\]+\$" $name]} {
    lappend spares $inst
  } elseif {[regexp "^sparetie_${group}_\[0-9\]+\$" $name]} {
    lappend ties $inst
  }
}
if {[llength $spares] == 0 && [llength $ties] == 0} {
  fail "no spare or tie of group $group in $database"
}

set nets [dict create]
foreach inst [concat $spares $ties] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}

# ----------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------

foreach inst [concat $spares $ties] {
  odb::dbInst_destroy $inst
}

# A net that still reaches another cell or a pin is kept, so that the
# copy differs from the database by the group alone.
set removed 0
dict for {name net} $nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed
  } else {
    puts "spare_drop_group: net $name of group $group reaches other cells, kept"
  }
}

write_db $output
puts "spare_drop_group: removed [llength $spares] spares, [llength $ties] ties and $removed nets\
      of group $group, wrote $output"
