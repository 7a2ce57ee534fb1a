# ----------------------------------------------------------------------
# legalize.tcl        ECO cells legalized with every other cell held
# ----------------------------------------------------------------------

proc is_fill {master_name} {
    return [regexp {^(FILLER|DECAP)} $master_name]
}

# Held clock wiring on M1 and M2 over a new cell, or within a site of it,
# takes the access of the cell's pins, and routing that clock net again
# moves the clock arrival of every register behind it (run R22: the
# repeater net of the clock trunk, routed again, clocked an SRAM 10 ps
# later and broke hold at FF). So the new cells are legalized with hard
# placement blockages over that wiring, widened by a site on either side,
# and the held route never needs to take up a clock net for them.
set ::clock_keep_layers {M1 M2}

proc clock_wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $boxes }
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set item     [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set bounds [$via getBBox]
                set dx [expr {[$shape xMin] - [$bounds xMin]}]
                set dy [expr {[$shape yMin] - [$bounds yMin]}]
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] ni $::clock_keep_layers} continue
                    lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                }
            } elseif {[[odb::dbWirePathShape_layer_get $item] getName] in $::clock_keep_layers} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

# Boxes over held clock wiring, widened by a site on either side
proc clock_keep_boxes {block} {
    set margin [[[lindex [$block getRows] 0] getSite] getWidth]
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach box [clock_wire_boxes $net] {
            lassign $box x1 y1 x2 y2
            lappend boxes [list [expr {$x1 - $margin}] $y1 [expr {$x2 + $margin}] $y2]
        }
    }
    return $boxes
}

proc clock_wire_over {inst boxes} {
    set cell [$inst getBBox]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 < [$cell xMax] && [$cell xMin] < $x2 && $y1 < [$cell yMax] && [$cell yMin] < $y2} {
            return 1
        }
    }
    return 0
}

# Legalizes the given cells with every other cell locked in place, and
# returns the number of fill cells that gave way to them.
proc eco_legalize {new_insts fill_prefix} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    # Fill is taken out and put back where the new cells leave room, with
    # the old names and places elsewhere.
    set fill {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![is_fill $master]} continue
        lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_insts $inst] >= 0} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set keep [clock_keep_boxes $block]
    set blockages [lmap box $keep { odb::dbBlockage_create $block {*}$box }]
    puts "eco_legalize: [llength $blockages] placement blockages over held clock wiring on $::clock_keep_layers"
    detailed_placement
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $new_insts {
        if {[clock_wire_over $inst $keep]} {
            error "eco_legalize: [$inst getName] stands under held clock wiring"
        }
    }

    set moved_fill 0
    foreach entry $fill {
        lassign $entry name master x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        set box [$inst getBBox]
        set overlap 0
        foreach new_inst $new_insts {
            set other [$new_inst getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
                [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                set overlap 1
                break
            }
        }
        if {$overlap} {
            odb::dbInst_destroy $inst
            incr moved_fill
            continue
        }
        $inst setPlacementStatus PLACED
    }
    # The placer's grid still holds the state before the fill went back, so
    # a pass with every cell locked reads it again before the gaps are filled.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set fillers {}
    foreach flavour {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement -prefix $fill_prefix $fillers
    return $moved_fill
}
