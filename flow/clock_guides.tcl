# ----------------------------------------------------------------------
# clock_guides.tcl    Route guides of the clock trunk kept on M4 to M7
# ----------------------------------------------------------------------
# Sourced by a stage with its database loaded; clock_guides_lift runs
# before the detailed route.
#
# The flow gives clock nets M4 to M7 (set_routing_layers -clock), but the
# global router leaves parts of a few trunk nets on M2 and M3: in run R29
# the net from the root buffer to the centre buffer had 13.1 um of guide on
# M2 and 24.5 um on M3, and the centre net and one repeater net had 9.7 um
# and 17.6 um there. The detailed route kept those layers, whose
# resistance gave the centre buffer's input a 67.6 ps edge at SS in run
# R30, against the clock report's 60 ps. The detailed router follows the
# guides, so this script moves every M2 guide of a trunk net to M4 and
# every M3 guide to M5, which keeps each segment's preferred direction, and
# gives each gcell where the route changes layer a via stack over the
# layers that the move put between its ends. A trunk net is one driven by
# a buffer of the clock trunk (flow/clock_trunk.tcl names them clock_*).
# Pin gcells keep their stack from M1, so the pins are reached as before.

# A trunk net is one driven by a buffer of the clock trunk.
proc clock_guides_trunk {net} {
    if {[$net getSigType] ne "CLOCK"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^clock_} [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

# Whether a trunk net has a guide on M2 or M3
proc clock_guides_low {net} {
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer eq [[$guide getViaLayer] getName] && $layer in {M2 M3}} { return 1 }
    }
    return 0
}

# The trunk nets with a guide on M2 or M3
proc clock_guides_count {block} {
    set count 0
    foreach net [$block getNets] {
        if {[clock_guides_trunk $net] && [clock_guides_low $net]} { incr count }
    }
    return $count
}

proc clock_guides_lift {block} {
    set tech [[ord::get_db] getTech]
    set lift {M2 M4 M3 M5}
    set nets_lifted 0
    set moved_um 0.0
    foreach net [$block getNets] {
        if {![clock_guides_trunk $net] || ![clock_guides_low $net]} continue
        set guides [$net getGuides]

        # The new guides, keyed so that each is made once
        set made {}
        foreach guide $guides {
            set layer [[$guide getLayer] getName]
            set via   [[$guide getViaLayer] getName]
            set box   [$guide getBox]
            set key_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set term  [$guide isConnectedToTerm]
            set new_layer [expr {[dict exists $lift $layer] ? [dict get $lift $layer] : $layer}]
            set new_via   [expr {[dict exists $lift $via]   ? [dict get $lift $via]   : $via}]
            if {$layer eq $via} {
                dict set made [list $new_layer $new_layer $key_box] $term
                if {$new_layer ne $layer} {
                    set moved_um [expr {$moved_um + max([$box dx], [$box dy]) / 1000.0}]
                }
                continue
            }
            # A via guide becomes a stack from the lower to the upper of
            # the two moved layers.
            set lo [expr {min([[$tech findLayer $new_layer] getRoutingLevel], [[$tech findLayer $new_via] getRoutingLevel])}]
            set hi [expr {max([[$tech findLayer $new_layer] getRoutingLevel], [[$tech findLayer $new_via] getRoutingLevel])}]
            if {$lo == $hi} {
                dict set made [list "M$lo" "M$lo" $key_box] $term
                continue
            }
            for {set level $lo} {$level < $hi} {incr level} {
                set key [list "M$level" "M[expr {$level + 1}]" $key_box]
                set old [expr {[dict exists $made $key] ? [dict get $made $key] : 0}]
                dict set made $key [expr {$old || ($term && $level == $lo)}]
            }
        }
        foreach guide $guides { odb::dbGuide_destroy $guide }
        dict for {key term} $made {
            lassign $key layer via key_box
            lassign $key_box x0 y0 x1 y1
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
                           [odb::new_Rect $x0 $y0 $x1 $y1] 0]
            if {$term} { $guide setIsConnectedToTerm 1 }
        }
        incr nets_lifted
        puts [format "clock_guides: %s moved to M4 and M5, %.1f um of guide boxes" [$net getName] $moved_um]
        set moved_um 0.0
    }
    puts "clock_guides: $nets_lifted trunk nets had guides on M2 or M3"
}
