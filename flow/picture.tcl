# ----------------------------------------------------------------------
# picture.tcl         Layout picture of a database
# ----------------------------------------------------------------------

read_db $::env(PICTURE_DB)

set picture $::env(PICTURE_OUT)
set area    {}
set spares  [expr {[info exists ::env(PICTURE_SPARES)] && [string is true -strict $::env(PICTURE_SPARES)]}]

# ----------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------

# With PICTURE_SPARES set, the groups are marked on the picture afterwards
# by scripts/mark_spares.py from a list of their boxes, because the GUI's
# highlights and labels are not drawn off screen. The picture then covers
# exactly the die, so the boxes in um map to pixels.
if {$spares} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    file delete -force $::env(PICTURE_OUT)

    # The spare placement lists every spare and tie cell beside its
    # database. Each listed cell must still be in the database, so a lost
    # group fails the picture instead of going unmarked.
    set list_file [file join [file dirname $::env(PICTURE_DB)] 2_placed.cells]
    if {![file readable $list_file]} {
        error "picture: cannot read the spare list $list_file"
    }
    set listed [dict create]
    set file [open $list_file]
    foreach name [split [string trim [read $file]] \n] {
        if {![regexp {^spare(?:tie)?_(g[0-9]+)_[A-Za-z0-9_]+$} $name -> group]} {
            error "picture: $list_file: not a spare or tie cell name: '$name'"
        }
        dict lappend listed $group $name
    }
    close $file
    if {[dict size $listed] == 0} {
        error "picture: $list_file lists no spare cell"
    }

    foreach inst [$block getInsts] {
        if {[regexp {^spare(?:tie)?_(g[0-9]+)_} [$inst getName] -> group] && ![dict exists $listed $group]} {
            error "picture: [$inst getName] is in no group of $list_file"
        }
    }

    # Group boxes, with the groups numbered from g00 without a gap
    set boxes  [dict create]
    set number 0
    foreach group [lsort -dictionary [dict keys $listed]] {
        if {$group ne [format g%02d $number]} {
            error "picture: $list_file has no group [format g%02d $number]"
        }
        incr number
        set names [dict get $listed $group]
        set box   {}
        set lost  {}
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![$inst isPlaced]} {
                lappend lost $name
                continue
            }
            set cell [$inst getBBox]
            if {$box eq {}} {
                set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
            }
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                         [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
        }
        if {[llength $lost]} {
            error "picture: group $group has [llength $lost] of its [llength $names] cells missing or unplaced in\
                   $::env(PICTURE_DB): [lrange $lost 0 4]"
        }
        dict set boxes $group $box
    }

    # Group list
    set die [$block getDieArea]
    set um  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
    set groups_file [file rootname $::env(PICTURE_DB)]_picture_spares.txt
    set file [open $groups_file w]
    puts $file "# Spare groups of $::env(PICTURE_DB), boxes of their cells in um"
    puts $file [format "%-10s %9.3f %9.3f %9.3f %9.3f" area {*}$um]
    puts $file [format "%-10s %9s" resolution $::env(PICTURE_RESOLUTION)]
    dict for {group box} $boxes {
        puts $file [format "%-10s %9.3f %9.3f %9.3f %9.3f" $group {*}[lmap value $box {expr {$value / double($dbu)}}]]
    }
    close $file
    puts "picture: [dict size $boxes] spare groups written to $groups_file"

    set area    [list -area $um]
    set picture [file rootname $::env(PICTURE_OUT)]_unmarked.png
    file delete -force $picture
}

# ----------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------

# The image is drawn off screen, without the supply grid and the fill.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $picture

# Markers
if {$spares} {
    try {
        exec python3 scripts/mark_spares.py $picture $groups_file $::env(PICTURE_OUT) >@ stdout 2>@ stderr
    } finally {
        file delete -force $picture
    }
}
