# ----------------------------------------------------------------------
# route_held_drc.tcl  Spacing of routed against held wires, after a route
# ----------------------------------------------------------------------
#
# In the scratch design the held wires are special wiring, and the router
# does not check corner-to-corner spacing against special wiring: on the
# routed database of run R22 the router's checker found the corner
# spacing between _00594_ (routed) and net3997 (held) at 224.63 22.08 um,
# and in the scratch design, the same wires with net3997 special, it found
# none; with net3997 a regular net there it found it again. So after the
# route the routed database, where every net is regular, is checked by the
# router's checker over the area of the routed nets. Each violation
# between a routed and a held net names the nets of the next round: the
# routed net, and the held net if it is a signal net. A violation between
# two routed nets names both: a round holds the nets of earlier routes and
# rounds as special wiring, so its router did not see it (run R23). A held clock net is
# not routed again, since that moves the clock arrival of its registers
# (run R22); the violation's box becomes a keep-out instead, an
# obstruction on its layer in the next round's scratch design. Violations
# that name one net alone, or two held nets, are left to the sign-off
# check: on this database the checker reads such artifacts in kept wires
# of the release database (run R22, 13 corner spacings between two held
# nets and 139 one-net markers, none of them in the sign-off check).
#
# Environment: ECO_OUT the routed database, ECO_ROUTED the nets routed so
# far, ECO_FIX the nets of the next round (written), ECO_KEEPOUT the
# keep-outs (appended), ECO_LAST 1 in the last round, which only reports.
# Exit status: 0 when no violation between a routed and a held net is
# left or in the last round, 3 when another round is needed, 1 on error.

set out $::env(ECO_OUT)
set stem [file rootname $::env(ECO_FIX)]
set last [expr {$::env(ECO_LAST) == 1}]

if {[catch {
    source flow/platform.tcl
    read_db $out
    set block [ord::get_db_block]

    proc plain {name} { string map {\\ ""} $name }

    set file [open $::env(ECO_ROUTED) r]
    set routed [dict create]
    foreach name [split [string trim [read $file]] \n] {
        if {$name ne ""} { dict set routed [plain $name] $name }
    }
    close $file

    # Area: the routed nets' terminals, widened by 5 um for detours
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set first 1
    dict for {_ name} $routed {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no net $name in $out" }
        set box [$net getTermBBox]
        if {$first} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            set first 0
        } else {
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
    set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    drt::check_drc -box $area -output_file ${stem}_spacing.rpt -marker_name eco_spacing
    puts "route_held_drc: [[$block findMarkerCategory eco_spacing] getMarkerCount] markers in $area"

    set file [open ${stem}_spacing.rpt r]
    set report [read $file]
    close $file
    set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    set markers [regexp -all -inline $pattern $report]
    if {[llength $markers] / 8 != [regexp -all {violation type:} $report]} {
        error "unparsed markers in ${stem}_spacing.rpt"
    }
    set units [$block getDbUnitsPerMicron]
    set fix {}
    set keepouts {}
    set found 0
    foreach {match type sources bx1 by1 bx2 by2 layer} $markers {
        set nets [lmap {m name} [regexp -all -inline {net:(\S+)} $sources] { plain $name }]
        if {[llength $nets] != 2} continue
        set routed_nets {}
        set held_names {}
        foreach name $nets {
            if {[dict exists $routed $name]} { lappend routed_nets $name } else { lappend held_names $name }
        }
        if {[llength $routed_nets] == 0} continue
        # Two routed nets: one of them was held as special wiring while a
        # later round routed the other, so both are routed again.
        if {[llength $routed_nets] == 2} {
            incr found
            foreach name $routed_nets {
                set db_name [dict get $routed $name]
                if {$db_name ni $fix} { lappend fix $db_name }
            }
            puts "route_held_drc:   $type on $layer at $bx1 $by1 um, routed [join $routed_nets { and }]: both routed again"
            continue
        }
        set held_name [lindex $held_names 0]
        set routed_name [dict get $routed [lindex $routed_nets 0]]
        set held [$block findNet $held_name]
        if {$held eq "NULL"} { set held [$block findNet [string map {[ \\[ ] \\]} $held_name]] }
        if {$held eq "NULL"} { error "no net $held_name in $out" }
        incr found
        if {$routed_name ni $fix} { lappend fix $routed_name }
        if {[$held getSigType] eq "CLOCK"} {
            set box [list $layer [expr {round($bx1 * $units)}] [expr {round($by1 * $units)}] \
                                 [expr {round($bx2 * $units)}] [expr {round($by2 * $units)}] [$held getName]]
            lappend keepouts $box
            set action "keep-out [lrange $box 1 4]"
        } else {
            if {[$held getName] ni $fix} { lappend fix [$held getName] }
            set action "both routed again"
        }
        puts "route_held_drc:   $type on $layer at $bx1 $by1 um, routed $routed_name, held [$held getName]: $action"
    }
    puts "route_held_drc: $found violations between a routed net and a held or earlier routed net"
    if {$found > 0 && $last} {
        puts "route_held_drc: last round, $found violations left to the sign-off check"
    } elseif {$found > 0} {
        set file [open $::env(ECO_KEEPOUT) a]
        foreach box $keepouts { puts $file $box }
        close $file
        set file [open $::env(ECO_FIX) w]
        puts $file [join $fix \n]
        close $file
        puts "route_held_drc: next round routes [llength $fix] nets, [llength $keepouts] keep-outs added"
        exit 3
    }
} message]} {
    puts "route_held_drc: ERROR $message"
    exit 1
}
exit 0
