# ----------------------------------------------------------------------
# route_held.tcl      ECO routing with every other net held
# ----------------------------------------------------------------------

set in      $::env(ECO_IN)
set nets    $::env(ECO_NETS)
set out     $::env(ECO_OUT)
set threads $::env(ECO_THREADS)
set stem    [file rootname $out]

# ----------------------------------------------------------------------
# Patched database
# ----------------------------------------------------------------------

# The patched database is read into a database of its own and only the
# routed nets' wires are written into it, so every other wire stays as it
# was, bit for bit.
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $in
set patched [[$patched_db getChip] getBlock]
odb::write_def $patched ${stem}_patched.def

# Routed nets
set file [open $nets r]
set routed [split [string trim [read $file]] \n]
close $file
set taken_file ${stem}_taken.nets
if {[file exists $taken_file]} {
    set file [open $taken_file r]
    set taken [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] {}]
    close $file
    lappend routed {*}$taken
    puts "route_held: [llength $taken] held nets taken up by earlier attempts"
}
set file [open ${stem}_routed.nets w]
puts $file [join $routed \n]
close $file

# ----------------------------------------------------------------------
# Scratch design
# ----------------------------------------------------------------------

# Every net that is not routed becomes a special net whose wiring is its
# routed shapes. The router treats special wiring as fixed, so it neither
# reports the held wires' own spacing nor rips them up. The nets are made
# special in DEF text, so the patched database is never changed by it.
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set held_args [list $tech_lef ${stem}_patched.def ${stem}_routed.nets ${stem}_held.def]

# Held wires over a new or resized cell are routed again as well, since
# they would short its pins: those on M1 over every such cell, and those
# on M2 over a cell that has M2 shapes of its own (flops, clock gates and a
# few wide gates).
proc master_layers {master} {
    set layers {M1}
    foreach box [$master getObstructions] {
        lappend layers [[$box getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    return [lsort -unique [lsearch -all -inline -regexp $layers {^M[12]$}]]
}

if {[info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS) ne ""} {
    set file [open $::env(ECO_CELLS) r]
    set boxes [open ${stem}_cells.boxes w]
    foreach name [split [string trim [read $file]] \n] {
        if {$name eq ""} continue
        set inst [$patched findInst $name]
        if {$inst eq "NULL"} { error "route_held: no cell $name in $in" }
        set box [$inst getBBox]
        puts $boxes "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [master_layers [$inst getMaster]]"
    }
    close $boxes
    close $file
    lappend held_args ${stem}_cells.boxes ${stem}_covered.nets
}
exec python3 eco/held_def.py {*}$held_args >@ stdout
if {[file exists ${stem}_covered.nets]} {
    set file [open ${stem}_covered.nets r]
    set covered [split [string trim [read $file]] \n]
    close $file
    lappend routed {*}$covered
    puts "route_held: [llength $covered] held nets over new cells routed as well"
    set file [open ${stem}_routed.nets w]
    puts $file [join $routed \n]
    close $file
}

source flow/platform.tcl
read_def ${stem}_held.def
set_thread_count $threads
set block [ord::get_db_block]

# Keep-outs from the spacing check of earlier rounds (route_held_drc.tcl):
# the router does not check corner spacing against the held special
# wiring, so where an earlier route broke it against a held clock net,
# which is never routed again for spacing, the place is an obstruction.
set keepout_file [expr {[info exists ::env(ECO_KEEPOUT)] ? $::env(ECO_KEEPOUT) : ""}]
set keepout_lines {}
if {$keepout_file ne "" && [file exists $keepout_file]} {
    set tech [[ord::get_db] getTech]
    set file [open $keepout_file r]
    foreach line [split [string trim [read $file]] \n] {
        if {$line eq ""} continue
        lassign $line layer x1 y1 x2 y2 name
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
        lappend keepout_lines $line
    }
    close $file
    puts "route_held: [llength $keepout_lines] keep-outs from earlier rounds"
}

# The global router finds clock nets through the timing graph, which needs
# the clocks of the constraints.
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose

# The router does not check corner-to-corner spacing against special
# wiring, but it does against obstructions: with the held net3997 of run
# R22 as special wiring its checker found no corner spacing to the routed
# _00594_, with the same shapes as obstructions it found it. So every held
# shape on a routing layer within 0.1 um of a routed net's guide on that
# layer, or on the layer above or below it, gets an obstruction of the same
# box on top of its special wiring, which stays for the held net's own
# connections. A box that overlaps
# another of its net's boxes shows the router a corner where the merged
# shape has none, which can only keep a routed wire further off. This is
# done in the spacing rounds (ECO_HELD_COPIES=1), which route a few nets:
# over the first route's 515 nets it made 109,066 obstructions, and the
# router ran about 4 min an iteration with 49 violations open and had not
# ended its first attempt after 25 min.
set copy_held [expr {[info exists ::env(ECO_HELD_COPIES)] && $::env(ECO_HELD_COPIES)}]
proc bins_of {x1 y1 x2 y2} {
    set bins {}
    for {set bx [expr {$x1 / 2000}]} {$bx <= $x2 / 2000} {incr bx} {
        for {set by [expr {$y1 / 2000}]} {$by <= $y2 / 2000} {incr by} {
            lappend bins $bx,$by
        }
    }
    return $bins
}
set near [dict create]
foreach name [expr {$copy_held ? $routed : {}}] {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set level [[$guide getLayer] getRoutingLevel]
        set rect [list [expr {[$box xMin] - 100}] [expr {[$box yMin] - 100}] \
                       [expr {[$box xMax] + 100}] [expr {[$box yMax] + 100}]]
        # The layers above and below as well: with copies on the guide's
        # own layer alone each round of run R23 left spacings (11 after the
        # third); with these the same state came to none between a routed
        # and a held net in four rounds, and the sign-off check then found
        # 7 between two routed nets, which the spacing check now counts.
        foreach layer [list M[expr {$level - 1}] M$level M[expr {$level + 1}]] {
            foreach bin [bins_of {*}$rect] {
                dict lappend near $layer,$bin $rect
            }
        }
    }
}
proc near_guide {layer x1 y1 x2 y2} {
    global near
    foreach bin [bins_of $x1 $y1 $x2 $y2] {
        if {![dict exists $near $layer,$bin]} continue
        foreach rect [dict get $near $layer,$bin] {
            lassign $rect gx1 gy1 gx2 gy2
            if {$x1 < $gx2 && $gx1 < $x2 && $y1 < $gy2 && $gy1 < $y2} { return 1 }
        }
    }
    return 0
}
set copies {}
foreach net [expr {$copy_held ? [$block getNets] : {}}] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set boxes {}
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    lappend boxes [list $layer [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                                               [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
                }
            } else {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach entry $boxes {
                lassign $entry layer x1 y1 x2 y2
                if {[near_guide [$layer getName] $x1 $y1 $x2 $y2]} {
                    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
                    lappend copies [list [$layer getName] $x1 $y1 $x2 $y2 $name]
                }
            }
        }
    }
}
if {$copy_held} { puts "route_held: [llength $copies] held shapes near routed guides copied as obstructions" }

# A first attempt stops after 10 iterations, which is enough to name the
# held nets that the new routes run into. On the pol_inv patch the
# violations against held wires still open then were open at the 18th
# iteration too. Later attempts use the flow's 40. A spacing round stops
# after 10 in every attempt: with the copied shapes an iteration takes
# about a minute, and in the first round of the trial the violations
# fell to 5 by the 8th iteration and stayed there to the 11th.
set iterations [expr {$::env(ECO_ATTEMPT) > 1 && !$copy_held ? 40 : 10}]

utl::teeStringBegin
set failed [catch {
    detailed_route \
        -output_drc      ${stem}_drc.rpt \
        -droute_end_iter $iterations \
        -or_seed         1 \
        -verbose         1
} message]
set route_log [utl::teeStringEnd]

# Nets that another attempt takes up as well
proc take_up {names reason} {
    global taken_file
    set file [open $taken_file a]
    foreach name $names { puts $file $name }
    close $file
    puts "route_held: $reason, taking up [llength $names] more nets: $names"
    exit 3
}

# A held clock net in a violation is taken up as well, although routing it
# again moves the clock arrival of the registers behind it (run R22).
proc held_net {name} {
    global block routed
    set net [$block findNet $name]
    return [expr {$net ne "NULL" && $name ni $routed && [$net getSigType] ni {POWER GROUND}}]
}

# A held wire that blocks every access point of a pin stops the router
# with DRT-1231. The pin's net is taken up, if it is held.
if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$message ne "DRT-1231" || $pins eq ""} { error $message }
    set added {}
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ ""} $pin]] }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route_held: no net on pin $pin" }
        set name [[$iterm getNet] getName]
        if {![held_net $name]} { error "route_held: routed net $name has no access at $pin" }
        if {$name ni $added} { lappend added $name }
    }
    take_up $added "DRT-1231 at [lmap {match pin} $pins {set pin}]"
}

# The router cannot move a held wire, so a violation that it leaves between
# a held and a routed net is cleared by routing the held net again too.
set file [open ${stem}_drc.rpt r]
set report [read $file]
close $file
set violations [regexp -all -line {^violation type} $report]
puts "route_held: $violations violations in the router's report"
if {$violations > 0} {
    set added {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
        if {[held_net $name] && $name ni $added} { lappend added $name }
    }
    # A violation at an obstruction names the held net whose shape it
    # copies, or whose keep-out it is: that net is taken up, and a keep-out
    # that a routed net cannot avoid gives way.
    set pattern {srcs: [^\n]*obstruction:[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    set units [$block getDbUnitsPerMicron]
    set at_obstructions [regexp -all -inline $pattern $report]
    foreach copy $copies {
        lassign $copy layer x1 y1 x2 y2 name
        foreach {match bx1 by1 bx2 by2 blayer} $at_obstructions {
            if {$blayer eq $layer && round($bx1 * $units) <= $x2 && $x1 <= round($bx2 * $units) &&
                round($by1 * $units) <= $y2 && $y1 <= round($by2 * $units) && $name ni $added} {
                puts "route_held: held $name at an obstruction violation, taken up"
                lappend added $name
            }
        }
    }
    set kept {}
    foreach keepout $keepout_lines {
        lassign $keepout layer x1 y1 x2 y2 name
        set hit 0
        foreach {match bx1 by1 bx2 by2 blayer} $at_obstructions {
            if {$blayer eq $layer && round($bx1 * $units) <= $x2 && $x1 <= round($bx2 * $units) &&
                round($by1 * $units) <= $y2 && $y1 <= round($by2 * $units)} {
                set hit 1
            }
        }
        if {$hit} {
            puts "route_held: keep-out $keepout blocks a routed net, its clock net is taken up"
            if {$name ni $added} { lappend added $name }
        } else {
            lappend kept $keepout
        }
    }
    if {[llength $kept] != [llength $keepout_lines]} {
        set file [open $keepout_file w]
        foreach keepout $kept { puts $file $keepout }
        close $file
    }
    if {$added eq ""} { error "route_held: $violations violations left between routed nets" }
    take_up $added "$violations violations against held nets"
}

# ----------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------

set patched_tech [$patched_db getTech]

proc target_via {via} {
    global patched
    set target [$patched findVia [$via getName]]
    if {$target eq "NULL"} { error "route_held: via [$via getName] not in the patched database" }
    return $target
}

# Width rules of clock nets
proc target_rule {rule layer} {
    global patched
    set name [[$rule getNonDefaultRule] getName]
    set target [$patched findNonDefaultRule $name]
    if {$target eq "NULL"} { error "route_held: rule $name not in the patched database" }
    return [$target getLayerRule $layer]
}

set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]

# Copies one net's wire from the scratch design into the patched
# database, op by op, with layers, vias and junctions looked up there.
# RECT has no Tcl getter, so its four offsets are read from the raw wire.
proc copy_wire {source target_net} {
    global patched_tech decoder encoder
    set old [$target_net getWire]
    if {$old ne "NULL"} { odb::dbWire_destroy $old }
    set wire [odb::dbWire_create $target_net]
    $decoder begin $source
    $encoder begin $wire
    set junctions [dict create]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                set layer [$patched_tech findLayer [[$decoder getLayer] getName]]
                set start [list $layer [$decoder getWireType]]
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    lappend start [target_rule [$decoder getRule] $layer]
                }
                $encoder newPath {*}$start
            } \
            $odb::dbWireDecoder_JUNCTION {
                set layer [$patched_tech findLayer [[$decoder getLayer] getName]]
                set start [list [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]]
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    lappend start [target_rule [$decoder getRule] $layer]
                }
                $encoder newPath {*}$start
            } \
            $odb::dbWireDecoder_POINT {
                lassign [$decoder getPoint] x y
                dict set junctions $id [$encoder addPoint $x $y]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint_ext] x y ext
                dict set junctions $id [$encoder addPoint $x $y $ext]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                set via [$patched_tech findVia [[$decoder getTechVia] getName]]
                dict set junctions $id [$encoder addTechVia $via]
            } \
            $odb::dbWireDecoder_VIA {
                dict set junctions $id [$encoder addVia [target_via [$decoder getVia]]]
            } \
            $odb::dbWireDecoder_RECT {
                set offsets {}
                for {set index $id} {$index < $id + 4} {incr index} {
                    lappend offsets [$source getData $index]
                }
                $encoder addRect {*}$offsets
            } \
            default {
                error "route_held: wire op $op of [[$source getNet] getName] is not copied"
            }
    }
    $encoder end
}

set unrouted {}
foreach name $routed {
    set source_net [$block findNet $name]
    set target_net [$patched findNet $name]
    if {$target_net eq "NULL"} { error "route_held: no net $name in $in" }
    set source [$source_net getWire]
    if {$source eq "NULL"} {
        lappend unrouted $name
        continue
    }
    copy_wire $source $target_net
}
puts "route_held: [expr {[llength $routed] - [llength $unrouted]}] wires spliced, [llength $unrouted] nets without wire $unrouted"

odb::write_db $patched_db $out
