# ----------------------------------------------------------------------
# place_spares.tcl    Spare groups and tie cells on free sites
# ----------------------------------------------------------------------

set start $::env(SPARES_START)
set spef  $::env(SPARES_SPEF)
set out   $::env(SPARES_OUT)
set stem  [file rootname $out]

read_db $start
source flow/platform.tcl

# Timing of the release at SS, to keep the flops off nets near a limit
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_fill {master} { return [regexp {^(FILLER|DECAP)} [$master getName]] }
proc is_tap  {master} { return [regexp {^TAPCELL} [$master getName]] }

# ----------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------

# Every group holds one of each type. Logic is RVT and the flop and tie
# cells LVT, as synthesis maps them. The flop is the block's scan flop with
# its clock pin tied, so no clock leaf or chain changes until a fix uses it.
set spare_masters {
    INVx1    INVx1_ASAP7_75t_R
    BUFx2    BUFx2_ASAP7_75t_R
    NAND2x1  NAND2x1_ASAP7_75t_R
    NOR2x1   NOR2x1_ASAP7_75t_R
    AOI21x1  AOI21x1_ASAP7_75t_R
    OAI21x1  OAI21x1_ASAP7_75t_R
    AO21x1   AO21x1_ASAP7_75t_R
    OA211x2  OA211x2_ASAP7_75t_R
    XOR2x2   XOR2x2_ASAP7_75t_R
    SDFHx1   SDFHx1_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_L

# The spares are 1.5% of the logic cells, or the base set in every group
# if that is more. Cells beyond the base sets go to the groups in
# proportion to the logic nearest to each, in this order, which is that of
# how often the release 1.1 patch and its repair used each function; NOR2
# counts the 20 OR gates of the patch, which a fix builds from NOR2 and INV.
set extra_order {BUFx2 INVx1 NOR2x1 SDFHx1 XOR2x2 NAND2x1 OA211x2 AO21x1 OAI21x1 AOI21x1}
set spare_share 0.015

# Inputs on one tie cell, at most
set tie_fanout 16

# ----------------------------------------------------------------------
# Logic of the release database
# ----------------------------------------------------------------------

# Cells and fill are counted in 1 um bins.
set bin $units
set logic_cells 0
set logic_points {}
set logic_bins [dict create]
set fill_bins  [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_tap $master]} continue
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    if {[is_fill $master]} {
        dict incr fill_bins $key [expr {[$box getDX] * [$box getDY]}]
        continue
    }
    incr logic_cells
    dict incr logic_bins $key
    lappend logic_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "place_spares: $logic_cells logic cells in [dict size $logic_bins] bins"

# ----------------------------------------------------------------------
# Room on the rows
# ----------------------------------------------------------------------

# A spare goes on sites that hold only fill, outside every placement
# blockage, and under no held wire that the held route would have to take
# up for it (eco/held_def.py): wires on M1 and vias to M1 over any spare,
# and on M2 and vias to M2 over a flop, whose M2 shapes reach the cell's
# pins. Clock wiring on M1 and M2 is kept off every spare, because routing
# a clock net again moves its registers' clock arrival. Boxes are widened
# by the held route's margin of 60 nm.
set margin 60
set window_x [expr {14 * $units}]
set window_y [expr {8 * $units}]

# Boxes kept off every spare, and held M2 shapes with their nets, which a
# flop may stand under at the cost of routing those nets again. The M2
# shapes of clock nets and of nets to an SRAM pin are kept off as well:
# the SRAM data and address inputs have the least hold margin in the block
# (a few ps at FF), and a new route would change their delay. So are those
# of nets with less than 100 ps of setup or 30 ps of hold slack at SS: in
# run R27 a flop in the channel took up the reset fan-out net net2340 on
# the worst setup path, whose new route cost it 10.5 ps.
set setup_margin 100.0
set hold_margin  30.0
proc near_limit {net} {
    global setup_margin hold_margin
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { lappend drivers [get_pins [$iterm getName]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers [get_ports [$bterm getName]] }
    }
    if {[llength $drivers] != 1} { return 1 }
    set setup [get_property [lindex $drivers 0] slack_max]
    set hold  [get_property [lindex $drivers 0] slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} { return 1 }
    return [expr {$setup < $setup_margin || $hold < $hold_margin}]
}
set near_limit_nets 0
set keep_boxes {}
set m2_boxes {}
proc widened {x1 y1 x2 y2} {
    global margin
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

set iterator [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set item     [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set clock 1 }
    }
    if {!$clock && [near_limit $net]} {
        set clock 1
        incr near_limit_nets
    }
    set name [$net getName]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            set box [widened [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[odb::dbWirePathShape_layer_get $item] getName]
            }
            if {$layer eq "M1" || ($layer eq "M2" && $clock)} {
                lappend keep_boxes $box
            } elseif {$layer eq "M2"} {
                lappend m2_boxes [concat $box [list $name]]
            }
        }
    }
}
puts "place_spares: [llength $keep_boxes] held shapes kept off every spare, [llength $m2_boxes] held M2 shapes"
puts "place_spares: $near_limit_nets nets within $setup_margin ps of setup or $hold_margin ps of hold kept off"

# Taken intervals of each row, by class, as x pairs. Rows are indexed by
# their place on the row grid.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
set rows_at [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set width [expr {[$row getSiteCount] * [$row getSpacing]}]
    set entry [list $row $rx $ry [expr {$rx + $width}] [expr {$ry + $row_height}] [$row getSpacing] [$row getOrient]]
    lappend rows $entry
    dict lappend rows_at [expr {$ry / $row_height}] $entry
}
set row_taken [dict create]
proc take {class x1 y1 x2 y2 {value {}}} {
    global rows_at row_taken row_height
    for {set index [expr {$y1 / $row_height}]} {$index <= $y2 / $row_height} {incr index} {
        if {![dict exists $rows_at $index]} continue
        foreach entry [dict get $rows_at $index] {
            lassign $entry row rx1 ry1 rx2 ry2
            if {$y1 < $ry2 && $ry1 < $y2 && $x1 < $rx2 && $rx1 < $x2} {
                dict lappend row_taken $row,$class [list $x1 $x2 {*}$value]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} continue
    set box [$inst getBBox]
    take cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box $keep_boxes { take cell {*}$box }
foreach box $m2_boxes { take m2 {*}[lrange $box 0 3] [lindex $box 4] }

# Free intervals of a row for a class, in site steps, as x pairs
proc free_intervals {entry class} {
    global row_taken
    lassign $entry row rx1 ry1 rx2 ry2 step
    set taken [expr {[dict exists $row_taken $row,$class] ? [dict get $row_taken $row,$class] : {}}]
    set free {}
    set free_start $rx1
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list $rx2 $rx2]]] {
        lassign $interval tx1 tx2
        set first [expr {$rx1 + (($free_start - $rx1 + $step - 1) / $step) * $step}]
        set last  [expr {$rx1 + ((min($tx1, $rx2) - $rx1) / $step) * $step}]
        if {$last > $first} { lappend free [list $first $last] }
        set free_start [expr {max($free_start, $tx2)}]
    }
    return $free
}

# Free intervals of a row, in site steps, as x pairs
proc free_intervals {entry class} {
    global row_taken
    lassign $entry row rx1 ry1 rx2 ry2 step
    set taken [expr {[dict exists $row_taken $row,$class] ? [dict get $row_taken $row,$class] : {}}]
    set free {}
    set free_start $rx1
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list $rx2 $rx2]]] {
        lassign $interval tx1 tx2
        set first [expr {$rx1 + (($free_start - $rx1 + $step - 1) / $step) * $step}]
        set last  [expr {$rx1 + ((min($tx1, $rx2) - $rx1) / $step) * $step}]
        if {$last > $first} { lappend free [list $first $last] }
        set free_start [expr {max($free_start, $tx2)}]
    }
    return $free
}

# Held nets whose M2 shapes lie over x1 to x2 of a row
proc m2_nets {entry x1 x2} {
    global row_taken
    set row [lindex $entry 0]
    if {![dict exists $row_taken $row,m2]} { return {} }
    set nets {}
    foreach box [dict get $row_taken $row,m2] {
        lassign $box bx1 bx2 name
        if {$bx1 < $x2 && $x1 < $bx2 && $name ni $nets} { lappend nets $name }
    }
    return $nets
}

# The best place near (cx, cy) for a cell of the given width, as
# {score row x nets}, or {} if no row in the window has room. The score is
# the Manhattan distance to the centre. A cell with M2 shapes (a flop)
# adds a cost for each held net over it, which must then be routed again:
# 4 um in the base set, which looks within a smaller window first, and
# 40 um for an extra flop, which need not stand near the centre. A flop
# further out leaves logic beyond the rule, which a later round covers.
set net_cost [expr {4 * $units}]
proc nearest_place {width cx cy m2 base {wide 0}} {
    global rows_at row_height window_x window_y net_cost units
    set reach_x [expr {$m2 && $base && !$wide ? 4 * $units : $window_x}]
    set reach_y [expr {$m2 && $base && !$wide ? 4 * $units : $window_y}]
    set cost    [expr {$base ? $net_cost : 10 * $net_cost}]
    set best {}
    set low  [expr {($cy - $reach_y) / $row_height}]
    set high [expr {($cy + $reach_y) / $row_height}]
    for {set index $low} {$index <= $high} {incr index} {
        if {![dict exists $rows_at $index]} continue
        foreach entry [dict get $rows_at $index] {
            lassign $entry row rx1 ry1 rx2 ry2 step
            set dy [expr {abs($ry1 + $row_height / 2 - $cy)}]
            set row_first [expr {$rx1 + (($cx - $reach_x - $rx1 + $step - 1) / $step) * $step}]
            foreach interval [free_intervals $entry cell] {
                lassign $interval first last
                set first [expr {max($first, $row_first)}]
                set last  [expr {min($last, $cx + $reach_x) - $width}]
                set last  [expr {$rx1 + (($last - $rx1) / $step) * $step}]
                if {$last < $first} continue
                if {!$m2} {
                    set want [expr {$rx1 + round(double($cx - $width / 2 - $rx1) / $step) * $step}]
                    set x [expr {min(max($want, $first), $last)}]
                    set score [expr {abs($x + $width / 2 - $cx) + $dy}]
                    if {$best eq {} || $score < [lindex $best 0]} { set best [list $score $entry $x {}] }
                    continue
                }
                for {set x $first} {$x <= $last} {incr x $step} {
                    set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
                    if {$best ne {} && $distance >= [lindex $best 0]} continue
                    set nets [m2_nets $entry $x [expr {$x + $width}]]
                    set score [expr {$distance + $cost * [llength $nets]}]
                    if {$best eq {} || $score < [lindex $best 0]} { set best [list $score $entry $x $nets] }
                }
            }
        }
    }
    if {$best eq {} && $m2 && $base && !$wide} { return [nearest_place $width $cx $cy $m2 $base 1] }
    return $best
}

# ----------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------

# A greedy cover: each new group goes where it covers the most logic not
# yet within reach of a group, among places on a 2 um grid with room for
# a group around them. Reach is 22 um between bin centres, which leaves
# 3 um of the 25 um rule for the bin and the spread of a group's cells.
# A group whose logic is all within reach of others is dropped after.
# Among places that cover as much, the one nearest to that logic is taken,
# and a place that holds a group already is not taken again: a later round
# covers cells that an earlier group's spread left beyond the rule, and in
# run R31 the first place of equal cover lay 20 um from them in each round.
set reach [expr {22 * $units}]
set room  [expr {3.0 * $units * $units}]
proc bin_centre {key} {
    global bin
    lassign [split $key ,] bx by
    return [list [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]]
}

# Each candidate lists the logic bins within its reach.
set reach_bins [expr {$reach / $bin}]
set candidates [dict create]
set candidate_distances [dict create]
set used_places [dict create]
foreach key [lsort -unique [concat [dict keys $logic_bins] [dict keys $fill_bins]]] {
    lassign [split $key ,] bx by
    if {$bx % 2 || $by % 2} continue
    set free 0
    for {set dx -2} {$dx <= 2} {incr dx} {
        for {set dy -2} {$dy <= 2} {incr dy} {
            set near [expr {$bx + $dx}],[expr {$by + $dy}]
            if {[dict exists $fill_bins $near]} { incr free [dict get $fill_bins $near] }
        }
    }
    if {$free < $room} continue
    set within {}
    set distances {}
    for {set dx -$reach_bins} {$dx <= $reach_bins} {incr dx} {
        set span [expr {$reach_bins - abs($dx)}]
        for {set dy -$span} {$dy <= $span} {incr dy} {
            set near [expr {$bx + $dx}],[expr {$by + $dy}]
            if {[dict exists $logic_bins $near]} {
                lappend within $near
                lappend distances [expr {abs($dx) + abs($dy)}]
            }
        }
    }
    dict set candidates $key $within
    dict set candidate_distances $key $distances
}

# Cells not yet covered within a place's reach, and their summed distance
proc uncovered_count {key} {
    global candidates candidate_distances uncovered
    set count 0
    set cost  0
    foreach near [dict get $candidates $key] distance [dict get $candidate_distances $key] {
        if {![dict exists $uncovered $near]} continue
        set cells [dict get $uncovered $near]
        incr count $cells
        incr cost [expr {$cells * $distance}]
    }
    return [list $count $cost]
}

# Places that cover the given bins (a dict of bin and cell count). Counts
# only fall as places are chosen, so a candidate whose count is still its
# last one after a recount is the best.
proc cover {targets} {
    global candidates uncovered used_places
    set uncovered $targets
    set counts {}
    foreach key [lsort [dict keys $candidates]] {
        if {[dict exists $used_places $key]} continue
        lappend counts [list {*}[uncovered_count $key] $key]
    }
    set chosen {}
    while {[dict size $uncovered] > 0} {
        set counts [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $counts]]
        lassign [lindex $counts 0] count cost key
        if {$count == 0} {
            error "place_spares: logic out of reach of any group place: [lmap key [dict keys $uncovered] {bin_centre $key}]"
        }
        lassign [uncovered_count $key] fresh fresh_cost
        if {$fresh < $count} {
            lset counts 0 [list $fresh $fresh_cost $key]
            continue
        }
        lappend chosen $key
        foreach near [dict get $candidates $key] { dict unset uncovered $near }
        set counts [lrange $counts 1 end]
    }

    set covers [dict create]
    set by_count {}
    foreach key $chosen {
        set count 0
        foreach near [dict get $candidates $key] {
            if {![dict exists $targets $near]} continue
            dict incr covers $near
            incr count [dict get $targets $near]
        }
        lappend by_count [list $count $key]
    }
    foreach entry [lsort -integer -index 0 $by_count] {
        set key [lindex $entry 1]
        set needed 0
        foreach near [dict get $candidates $key] {
            if {[dict exists $covers $near] && [dict get $covers $near] < 2} { set needed 1; break }
        }
        if {$needed} continue
        foreach near [dict get $candidates $key] {
            if {[dict exists $covers $near]} { dict incr covers $near -1 }
        }
        set chosen [lsearch -all -inline -not -exact $chosen $key]
    }
    foreach key $chosen { dict set used_places $key 1 }
    return [lmap key $chosen {bin_centre $key}]
}

# The cells nearer to each place than to any other
proc nearest_counts {targets places} {
    set counts [lrepeat [llength $places] 0]
    dict for {key cells} $targets {
        lassign [bin_centre $key] ox oy
        set nearest 0
        set nearest_distance {}
        for {set index 0} {$index < [llength $places]} {incr index} {
            lassign [lindex $places $index] cx cy
            set distance [expr {abs($ox - $cx) + abs($oy - $cy)}]
            if {$nearest_distance eq {} || $distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        lset counts $nearest [expr {[lindex $counts $nearest] + $cells}]
    }
    return $counts
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# A group holds the base set, the flop ahead of the wider gates, then its
# extras and its tie cells, each on the best free place near its centre.
# Each spare's inputs go on the nearest tie cell with room for them all.
set types [dict keys $spare_masters]
set groups {}
set m2_taken {}
proc place_group {cx cy logic extras} {
    global db block types spare_masters extra_order spare_share tie_master tie_fanout groups m2_taken units
    set group [format t%02d [llength $groups]]
    set cells {}
    foreach type $types {
        lappend cells $type
    }
    for {set index 0} {$index < $extras} {incr index} {
        lappend cells [lindex $extra_order [expr {$index % [llength $extra_order]}]]
    }
    set order {}
    foreach part [list [lrange $cells 0 [expr {[llength $types] - 1}]] [lrange $cells [llength $types] end]] {
        set sized {}
        foreach type $part {
            set master [$db findMaster [dict get $spare_masters $type]]
            if {$master eq "NULL"} { error "place_spares: no master for $type" }
            lappend sized [list $type $master [$master getWidth]]
        }
        lappend order {*}[lsearch -all -inline -index 0 -exact $sized SDFHx1]
        lappend order {*}[lsort -integer -decreasing -index 2 [lsearch -all -inline -index 0 -not -exact $sized SDFHx1]]
    }
    set inputs 0
    foreach cell $order {
        foreach mterm [[lindex $cell 1] getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr inputs }
        }
    }
    set master [$db findMaster $tie_master]
    for {set index 0} {$index < ($inputs + $tie_fanout - 1) / $tie_fanout} {incr index} {
        lappend order [list tie $master [$master getWidth]]
    }

    set numbers [dict create]
    set spares {}
    set ties {}
    set points [dict create]
    set group_m2 {}
    foreach cell $order {
        lassign $cell type master width
        set base [expr {[llength $spares] < [llength $types]}]
        set place [nearest_place $width $cx $cy [expr {$type eq "SDFHx1"}] $base]
        if {$place eq {}} { error "place_spares: no room for $type of group $group near ($cx, $cy)" }
        lassign $place score entry x nets
        lassign $entry row rx1 ry1 rx2 ry2 step orient
        if {$type eq "tie"} {
            set name sparetie_${group}_[llength $ties]
        } else {
            set number [expr {[dict exists $numbers $type] ? [dict get $numbers $type] : 0}]
            dict set numbers $type [expr {$number + 1}]
            set name spare_${group}_${type}_$number
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $ry1
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        take cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        foreach net $nets {
            if {$net ni $m2_taken} { lappend m2_taken $net }
            if {$net ni $group_m2} { lappend group_m2 $net }
        }
        if {$type eq "tie"} {
            lappend ties $inst
        } else {
            lappend spares $inst
            dict lappend points $type [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }

    # A tie net is named after its cell and pin, since a netlist cannot
    # hold a net and a cell of the same name.
    set load [dict create]
    foreach tie $ties {
        set net [odb::dbNet_create $block [$tie getName]_L]
        [$tie findITerm L] connect $net
        dict set load $tie 0
    }
    foreach inst $spares {
        set pins {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { lappend pins $iterm }
        }
        lassign [$inst getLocation] ix iy
        set chosen {}
        foreach tie $ties {
            if {[dict get $load $tie] + [llength $pins] > $tie_fanout} continue
            lassign [$tie getLocation] tx ty
            set distance [expr {abs($tx - $ix) + abs($ty - $iy)}]
            if {$chosen eq {} || $distance < [lindex $chosen 0]} { set chosen [list $distance $tie] }
        }
        if {$chosen eq {}} { error "place_spares: no tie cell of group $group has room for [$inst getName]" }
        set tie [lindex $chosen 1]
        foreach iterm $pins { $iterm connect [$block findNet [$tie getName]_L] }
        dict incr load $tie [llength $pins]
    }
    lappend groups [dict create name $group centre [list $cx $cy] spares $spares ties $ties points $points logic $logic m2 $group_m2]
}

# Distance of a point to a group: the largest, over the types, of the
# distance to the nearest spare of that type in the group
proc group_distance {x y group} {
    set worst 0
    dict for {type points} [dict get $group points] {
        set nearest {}
        foreach point $points {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$nearest eq {} || $distance < $nearest} { set nearest $distance }
        }
        set worst [expr {max($worst, $nearest)}]
    }
    return $worst
}

# Logic cells beyond the rule's 25 um of every group, as bins
set limit [expr {25 * $units}]
proc beyond_rule {} {
    global logic_points groups limit bin
    set beyond [dict create]
    foreach point $logic_points {
        lassign $point x y
        set best {}
        foreach group $groups {
            lassign [dict get $group centre] cx cy
            if {abs($cx - $x) + abs($cy - $y) > 2 * $limit} continue
            set distance [group_distance $x $y $group]
            if {$best eq {} || $distance < $best} { set best $distance }
            if {$best <= $limit} break
        }
        if {$best eq {} || $best > $limit} { dict incr beyond [expr {$x / $bin}],[expr {$y / $bin}] }
    }
    return $beyond
}

# Groups cover all logic first. Where a group's spread leaves cells beyond
# the rule, further groups with the base set cover them.
set targets $logic_bins
for {set round 1} {$round <= 4} {incr round} {
    set places [cover $targets]
    set counts [nearest_counts $targets $places]
    set extras [lrepeat [llength $places] 0]
    if {$round == 1} {
        set extra_total [expr {max(0, round($spare_share * $logic_cells) - [llength $places] * [llength $types])}]
        set shares {}
        set given 0
        foreach count $counts {
            set exact [expr {double($extra_total) * $count / $logic_cells}]
            lappend shares [list [llength $shares] [expr {$exact - int($exact)}]]
            incr given [expr {int($exact)}]
            lset extras [expr {[llength $shares] - 1}] [expr {int($exact)}]
        }
        foreach share [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$extra_total - $given - 1}]] {
            set index [lindex $share 0]
            lset extras $index [expr {[lindex $extras $index] + 1}]
        }
    }
    foreach place $places count $counts extra $extras {
        place_group {*}$place [expr {$round == 1 ? $count : 0}] $extra
    }
    set targets [beyond_rule]
    set beyond 0
    dict for {key count} $targets { incr beyond $count }
    puts "place_spares: round $round, [llength $places] groups placed, $beyond logic cells beyond 25 um"
    if {$beyond == 0} break
}
if {$beyond > 0} { error "place_spares: $beyond logic cells beyond 25 um of a whole group after four rounds" }

# Groups are numbered from left to right.
set order {}
foreach group $groups { lappend order [list {*}[dict get $group centre] $group] }
set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]
set spares {}
set ties {}
set index 0
foreach entry $order {
    set group [lindex $entry 2]
    set old [dict get $group name]
    set new [format g%02d $index]
    incr index
    foreach inst [concat [dict get $group spares] [dict get $group ties]] {
        set name [string map [list _${old}_ _${new}_] [$inst getName]]
        $inst rename $name
    }
    foreach tie [dict get $group ties] {
        [[$tie findITerm L] getNet] rename [$tie getName]_L
    }
    lappend spares {*}[dict get $group spares]
    lappend ties [dict get $group ties]
    set spread 0
    dict for {type points} [dict get $group points] {
        lassign [dict get $group centre] cx cy
        set nearest {}
        foreach point $points {
            lassign $point px py
            set distance [expr {abs($px - $cx) + abs($py - $cy)}]
            if {$nearest eq {} || $distance < $nearest} { set nearest $distance }
        }
        set spread [expr {max($spread, $nearest)}]
    }
    lassign [dict get $group centre] cx cy
    puts [format "place_spares: %s at (%.1f, %.1f) um, %d logic cells nearest, %d spares, base set within %.2f um, %d ties, %d held nets under flops" \
              $new [expr {$cx / double($units)}] [expr {$cy / double($units)}] [dict get $group logic] \
              [llength [dict get $group spares]] [expr {$spread / double($units)}] [llength [dict get $group ties]] \
              [llength [dict get $group m2]]]
}
set group_count [llength $groups]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Fill gives way only where a spare or tie cell stands; the gaps it leaves
# beside them are filled again.
set new_insts [concat $spares {*}$ties]
set new_rows [dict create]
foreach inst $new_insts { dict lappend new_rows [[$inst getBBox] yMin] $inst }
set removed 0
foreach inst [$block getInsts] {
    if {![is_fill [$inst getMaster]]} continue
    set box [$inst getBBox]
    if {![dict exists $new_rows [$box yMin]]} continue
    foreach new_inst [dict get $new_rows [$box yMin]] {
        set other [$new_inst getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix SPARES_FILL_ $fillers
puts "place_spares: $removed fill cells gave way"

global_connect
check_placement -verbose

# Every spare input, the clock pin included, on a tie net and every output
# without one
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match sparetie_* [$net getName]])} {
            error "place_spares: [$inst getName]/[$mterm getName] is not on a tie net"
        }
        if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
            error "place_spares: [$inst getName]/[$mterm getName] drives [$net getName]"
        }
    }
}

# ----------------------------------------------------------------------
# Lists for the held route
# ----------------------------------------------------------------------

set file [open $stem.cells w]
foreach inst $new_insts { puts $file [$inst getName] }
close $file
set file [open $stem.nets w]
foreach group_ties $ties {
    foreach tie $group_ties { puts $file [[[$tie findITerm L] getNet] getName] }
}
close $file
puts "place_spares: [llength $spares] spares and [llength [concat {*}$ties]] tie cells in $group_count groups"
puts "place_spares: [llength $m2_taken] held nets under flops: $m2_taken"

write_db $out
