# ----------------------------------------------------------------------
# route_held_check.tcl  Held wires unchanged, routed nets connected
# ----------------------------------------------------------------------

set in     $::env(ECO_IN)
set out    $::env(ECO_OUT)
set routed_file [file rootname $out]_routed.nets

proc read_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

set before [read_block $in]
set after  [read_block $out]

set file [open $routed_file r]
set routed [split [string trim [read $file]] \n]
close $file

set failures 0
proc fail {message} {
    global failures
    incr failures
    if {$failures <= 20} { puts "route_held_check: $message" }
}

# ----------------------------------------------------------------------
# Placement and tables
# ----------------------------------------------------------------------

proc placement {block} {
    set places {}
    foreach inst [$block getInsts] {
        lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
    return [lsort $places]
}

if {[placement $before] ne [placement $after]} { fail "instances differ" }
if {[lmap via [$before getVias] {$via getName}] ne [lmap via [$after getVias] {$via getName}]} {
    fail "block vias differ"
}
if {[llength [$before getNets]] != [llength [$after getNets]]} { fail "net count differs" }

# ----------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------

# Opcodes and operands of a wire, which hold every point, extension, via
# and patch. Vias are block or tech table indices, equal in both files
# while the via tables are equal.
proc raw_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set raw {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        lappend raw [$wire getOpcode $index] [$wire getData $index]
    }
    return $raw
}

proc special_wires {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            lappend boxes "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
        }
    }
    return $boxes
}

set held 0
set changed 0
foreach net [$before getNets] {
    set name [$net getName]
    set other [$after findNet $name]
    if {$other eq "NULL"} {
        fail "net $name missing"
        continue
    }
    if {$name in $routed} continue
    incr held
    if {[raw_wire $net] ne [raw_wire $other] || [special_wires $net] ne [special_wires $other]} {
        incr changed
        fail "held net $name changed"
    }
}
puts "route_held_check: $held held nets compared, $changed changed"

# ----------------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------------

# Every terminal of a routed net must be joined to one tree of its wire
# shapes. Shapes join where they touch on one layer, and a via joins its
# own boxes.
proc shapes_of_wire {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set item     [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {[$shape isVia]} {
                # The via's boxes are placed by the offset of its bounding box.
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set bounds [$via getBBox]
                set dx [expr {[$shape xMin] - [$bounds xMin]}]
                set dy [expr {[$shape yMin] - [$bounds yMin]}]
                set group {}
                foreach box [$via getBoxes] {
                    lappend group [list [[$box getTechLayer] getName] \
                        [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                }
                lappend shapes $group
            } else {
                set layer [odb::dbWirePathShape_layer_get $item]
                lappend shapes [list [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
        }
    }
    return $shapes
}

proc terminal_shapes {net} {
    set terminals {}
    foreach iterm [$net getITerms] {
        set group {}
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            lappend group [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend terminals $group
    }
    foreach bterm [$net getBTerms] {
        set group {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend group [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend terminals $group
    }
    return $terminals
}

proc root_of {parents node} {
    upvar $parents parent
    while {$parent($node) != $node} { set node $parent($node) }
    return $node
}

# Number of separate trees that the terminals fall into, and the count of
# wire groups joined to none of them
proc connectivity {net} {
    set terminals [terminal_shapes $net]
    set groups [concat $terminals [shapes_of_wire [$net getWire]]]
    set boxes {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set parent($index) $index
        foreach box [lindex $groups $index] { lappend boxes [list $index {*}$box] }
    }
    foreach first $boxes {
        lassign $first group_a layer_a ax1 ay1 ax2 ay2
        foreach second $boxes {
            lassign $second group_b layer_b bx1 by1 bx2 by2
            if {$group_b <= $group_a || $layer_a ne $layer_b} continue
            if {$ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} continue
            set root_a [root_of parent $group_a]
            set root_b [root_of parent $group_b]
            if {$root_a != $root_b} { set parent($root_a) $root_b }
        }
    }
    set roots {}
    for {set index 0} {$index < [llength $terminals]} {incr index} {
        set root [root_of parent $index]
        if {$root ni $roots} { lappend roots $root }
    }
    set floating 0
    for {set index [llength $terminals]} {$index < [llength $groups]} {incr index} {
        if {[root_of parent $index] ni $roots} { incr floating }
    }
    return [list [llength $roots] $floating]
}

set open 0
set connected 0
foreach name $routed {
    set net [$after findNet $name]
    if {$net eq "NULL"} {
        fail "routed net $name missing"
        continue
    }
    set terminal_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminal_count < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr open
        fail "routed net $name has no wire"
        continue
    }
    lassign [connectivity $net] trees floating
    if {$trees != 1 || $floating != 0} {
        incr open
        fail "routed net $name: $terminal_count terminals in $trees trees, $floating loose wire pieces"
    } else {
        incr connected
    }
}
puts "route_held_check: [llength $routed] routed nets, $connected connected, $open open"

if {$failures > 0} {
    puts "route_held_check: FAIL ($failures)"
    exit 1
}
puts "route_held_check: PASS"
