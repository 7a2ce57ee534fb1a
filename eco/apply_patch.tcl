# ----------------------------------------------------------------------
# apply_patch.tcl     Functional patch into a copy of the release database
# ----------------------------------------------------------------------

set start  $::env(ECO_START)
set patch  $::env(ECO_PATCH)
set out    $::env(ECO_OUT)
set prefix $::env(ECO_PREFIX)

read_db $start
source flow/platform.tcl
source $patch
source eco/legalize.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Terminals of every net before the patch, to find the nets whose pins
# change
proc net_terminals {net} {
    set terminals {}
    foreach iterm [$net getITerms] {
        lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend terminals [$bterm getName]
    }
    return [lsort $terminals]
}

set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_terminals $net]
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

proc eco_fail {message} {
    puts "apply_patch: FAIL $message"
    exit 1
}

# The database keeps the brackets of a register's name escaped, as the
# netlist reader does for a name that is not a bus bit.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { eco_fail "no instance $name" }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { eco_fail "no pin $pin on $inst_name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { eco_fail "pin $inst_name/$pin has no net" }
    return $net
}

# ----------------------------------------------------------------------
# New registers and gates
# ----------------------------------------------------------------------

set new_insts {}
set register_output {}
set index 0
set file [open [file rootname $out].registers w]
foreach register $eco_registers {
    lassign $register name master state
    if {$state ne "new"} continue
    puts $file $name
    if {[$block findInst [db_name $name]] ne "NULL"} { eco_fail "register $name exists already" }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    set net  [odb::dbNet_create $block ${prefix}_q[incr index]]
    [$inst findITerm QN] connect $net
    dict set register_output $name $net
    lappend new_insts $inst
}
close $file

proc net_of {ref} {
    global block register_output
    lassign $ref kind name pin
    switch -- $kind {
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { eco_fail "no port $name" }
            set net [$bterm getNet]

            # Logic hangs behind the port's own input buffer.
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return [$output getNet] }
                }
            }
            return $net
        }
        pin {
            return [pin_net $name $pin]
        }
        new_register {
            return [dict get $register_output $name]
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
    }
    eco_fail "unknown reference $ref"
}

foreach gate $eco_gates {
    lassign $gate name master pins
    if {[$block findInst $name] ne "NULL"} { eco_fail "gate $name exists already" }
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} { eco_fail "no master $master" }
    set inst [odb::dbInst_create $block $lib_master $name]
    foreach {pin ref} $pins {
        [$inst findITerm $pin] connect [net_of $ref]
    }
    lappend new_insts $inst
}

# ----------------------------------------------------------------------
# Next-state inputs, and the gates that the old ones leave dead
# ----------------------------------------------------------------------

set old_d_nets {}
foreach register $eco_registers {
    lassign $register name master state d_ref
    set inst [find_inst $name]
    set d [$inst findITerm D]
    if {$state eq "changed"} {
        lappend old_d_nets [$d getNet]
        $d disconnect
    }
    $d connect [net_of $d_ref]
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# A gate is dead when none of its outputs has a load. Registers, clock
# gates, macros and the tree are never taken out here.
set removed {}
set work $old_d_nets
while {[llength $work] > 0} {
    set net  [lindex $work 0]
    set work [lrange $work 1 end]
    if {[net_loads $net] > 0} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} { set live 1 }
        }
        if {$live} continue
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL" && [$iterm isInputSignal]} { lappend work $input_net }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "apply_patch: [llength $new_insts] cells added, [llength $removed] removed"
foreach line $removed { puts "apply_patch: removed $line" }

# ----------------------------------------------------------------------
# Placement beside the logic served
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that it connects
# to; cells that connect only to new ones take the mean of those once
# they are placed. The legalizer then moves only the new cells.
proc neighbour_mean {inst placed} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed $other_inst]} continue
            if {[[$other_inst getMaster] isBlock]} continue
            set box [$other_inst getBBox]
            incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
            incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
                incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set placed $inst 1 }
}

# A new register goes beside the kept register nearest to its logic that
# shares its clock, whose leaf it will take, so that the leaf stays short.
proc nearest_sibling {point siblings} {
    global block
    set nearest {}
    set best 0
    foreach sibling $siblings {
        set other [$block findInst [db_name $sibling]]
        if {$other eq "NULL"} continue
        set location [$other getLocation]
        set span [expr {abs([lindex $location 0] - [lindex $point 0]) + abs([lindex $location 1] - [lindex $point 1])}]
        if {$nearest eq {} || $span < $best} {
            set nearest $other
            set best $span
        }
    }
    return $nearest
}

set clock_sibling {}
foreach register $eco_registers {
    lassign $register name master state d_ref siblings
    if {$state ne "new"} continue
    set inst [find_inst $name]
    set point [neighbour_mean $inst $placed]
    if {$point eq {}} {
        set point [[find_inst [lindex $siblings 0]] getLocation]
    }
    set sibling [nearest_sibling $point $siblings]
    if {$sibling eq {}} { eco_fail "no placed register shares the clock of $name" }
    dict set clock_sibling $name $sibling
    $inst setLocation {*}[$sibling getLocation]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
}

set waiting {}
foreach inst $new_insts {
    if {![dict exists $placed $inst]} { lappend waiting $inst }
}
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
    set next {}
    foreach inst $waiting {
        set point [neighbour_mean $inst $placed]
        if {$point eq {}} { lappend next $inst; continue }
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
    set waiting $next
}
if {[llength $waiting] > 0} { eco_fail "[llength $waiting] new cells have no placed neighbour" }

set moved_fill [eco_legalize $new_insts ${prefix}_FILL_]
set file [open [file rootname $out].cells w]
foreach inst $new_insts { puts $file [$inst getName] }
close $file
puts "apply_patch: $moved_fill fill cells gave way to new cells"

# ----------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------

# A new register takes the clock leaf of its nearest register on the same
# clock, and is stitched into the chain just ahead of it.
proc distance {a b} {
    set pa [$a getLocation]
    set pb [$b getLocation]
    return [expr {abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1])}]
}

foreach register $eco_registers {
    lassign $register name master state d_ref siblings
    if {$state ne "new"} continue
    set inst [find_inst $name]
    set nearest [dict get $clock_sibling $name]
    set best [distance $inst $nearest]
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$inst findITerm SE]  connect [[$nearest findITerm SE] getNet]
    set si [$nearest findITerm SI]
    set chain_net [$si getNet]
    $si disconnect
    $si connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $chain_net
    puts [format "apply_patch: %s clocked and stitched beside %s, %.1f um" $name [$nearest getName] [expr {$best / 1000.0}]]
}

global_connect
check_placement

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------

# Only nets whose pins changed, or whose cells moved, lose their wires.
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set terminals [net_terminals $net]
    if {![dict exists $before $name] || [dict get $before $name] ne $terminals} {
        lappend changed_nets $net
    }
}
set file [open [file rootname $out].nets w]
foreach net $changed_nets {
    puts $file [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $file
puts "apply_patch: [llength $changed_nets] nets to route again"
global_route -end_incremental -allow_congestion

write_db $out
