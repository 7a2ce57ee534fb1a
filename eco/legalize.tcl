# ----------------------------------------------------------------------
# legalize.tcl        ECO cells legalized with every other cell held
# ----------------------------------------------------------------------

proc is_fill {master_name} {
    return [regexp {^(FILLER|DECAP)} $master_name]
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
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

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
