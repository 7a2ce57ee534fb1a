# ----------------------------------------------------------------------
# clock_report.tcl          Clock skew, insertion and slew per mode and corner
# ----------------------------------------------------------------------
# Runs in one session per corner and mode (CLOCK_CORNER, CLOCK_MODE) on
# the final database with its SPEF, and fails where a clock's register
# skew, insertion delay or tree slew passes the specification's limit.

set build  $::env(BUILD)
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
set ::env(CORNERS) $corner

read_db $build/6_final.odb
source flow/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# The kit's clock gate passes its rising edge only through a timing group
# without a condition, which the timer drops once SE is held at 1. SE of
# each such gate is marked don't-care, as in the view sessions, so that
# the registers behind the gates have a clock in the shift mode too.
set open_gates {}
foreach pin [get_pins -hierarchical */SE] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
        && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend open_gates $pin
    }
}
if {[llength $open_gates]} {
    suppress_message STA 1521
    set_logic_dc $open_gates
}

# Limits in ps, from the specification's clock section
set skew_limit      {clk 94 pclk 100}
set insertion_limit {clk 470 pclk 470}
set slew_limit      60

# ----------------------------------------------------------------------
# Latency at every register clock pin
# ----------------------------------------------------------------------

# Clock and latest rising arrival at a clock pin; the clock's name is read
# from the path's tag.
proc rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set paths  [$vertex path_iterator rise max]
    set found  {}
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} continue
        set arrival [$path arrival]
        if {![dict exists $found $clock] || $arrival > [dict get $found $clock]} {
            dict set found $clock $arrival
        }
    }
    $paths finish
    return $found
}

# A spare flop of release 1.2 has its clock pin tied and no clock. It
# counts as one only by its name and with the pin on a spare tie cell.
proc tied_spare {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match spare_* [$inst getName]]} { return 0 }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
    foreach other [[$iterm getNet] getITerms] {
        set driver [$other getInst]
        if {[[$other getMTerm] getIoType] eq "OUTPUT" && [string match sparetie_* [$driver getName]] &&
            [string match TIELO* [[$driver getMaster] getName]]} { return 1 }
    }
    return 0
}

sta::worst_slack_cmd max
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set spares 0
set latencies {}
set places    {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {[string match "fakeram*" $cell]} continue
    if {[tied_spare $pin]} {
        incr spares
        continue
    }
    set found [rise_arrival $pin]
    if {[dict size $found] != 1} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    dict for {clock time} $found {
        dict lappend latencies $clock [expr {$time * 1e12}]
        dict lappend places $clock [list $x [expr {$time * 1e12}]]
    }
}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# Followed from the clock's port along wires and combinational arcs, so
# that every cell on the way is found by its connections and not by its
# name. Each pin keeps its number of cells from the port.
proc trace_tree {clock} {
    set depths {}
    set queue  {}
    foreach source [$clock sources] { lappend queue [list $source 0] }
    for {set next 0} {$next < [llength $queue]} {incr next} {
        lassign [lindex $queue $next] pin depth
        if {[dict exists $depths $pin]} continue
        dict set depths $pin $depth
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                switch -- [$edge role] {
                    wire          { lappend queue [list [[$edge to] pin] $depth] }
                    combinational { lappend queue [list [[$edge to] pin] [expr {$depth + 1}]] }
                }
            }
            $edges finish
        }
    }
    return $depths
}

# Branch ends: register, latch and SRAM clock pins, or anything else
proc pin_role {pin} {
    set through 0
    set clocked 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            switch -- [[$edges next] role] {
                wire - combinational  { set through 1 }
                "Reg Clk to Q" -
                "Latch En to Q"       { set clocked 1 }
            }
        }
        $edges finish
    }
    if {$through} { return tree }
    if {!$clocked} { return end }
    if {[get_property [$pin instance] is_memory]} { return sram }
    return register
}

# Latest slew in ps, or "" where no vertex has one
proc pin_slew {pin} {
    set worst ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [expr {[$vertex slew $edge max] * 1e12}]
            if {$slew <= 0 || $slew > 1e6} continue
            if {$worst eq "" || $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

set scene    [sta::cmd_scene]
set trees    {}
set on_trees {}
foreach clock [all_clocks] {
    set name   [get_name $clock]
    set depths [trace_tree $clock]
    set cells  {}
    set tree   [dict create pins 0 slews {} unread {} bare {} registers 0 srams 0 ends 0 depths {}]
    dict for {pin depth} $depths {
        dict set on_trees $pin 1
        dict incr tree pins
        set slew [pin_slew $pin]
        if {$slew eq ""} {
            dict lappend tree unread [get_full_name $pin]
        } elseif {[$pin is_top_level_port]} {
            dict lappend tree slews [list $slew [get_full_name $pin] port]
        } else {
            dict lappend tree slews [list $slew [get_full_name $pin] [get_property [$pin instance] ref_name]]
        }

        # Drivers whose net has no parasitics would give an optimistic slew
        if {[$pin is_driver] && ![sta::parasitics_annotated $pin $scene]} {
            dict lappend tree bare [get_full_name $pin]
        }

        if {[$pin is_top_level_port]} continue
        set instance [$pin instance]
        switch [pin_role $pin] {
            tree {
                if {[$pin is_load]} { dict set cells [get_full_name $instance] $instance }
            }
            register {
                dict incr tree registers
                dict lappend tree depths $depth
            }
            sram {
                dict incr tree srams
                dict lappend tree depths $depth
            }
            end { dict incr tree ends }
        }
    }

    # Cells on the tree by kind, from their library views
    foreach kind {buffers inverters gates other} { dict set tree $kind 0 }
    dict for {cell instance} $cells {
        if {[get_property $instance is_buffer]} {
            dict incr tree buffers
        } elseif {[get_property $instance is_inverter]} {
            dict incr tree inverters
        } elseif {[get_property $instance is_clock_gate]} {
            dict incr tree gates
        } else {
            dict incr tree other
        }
    }
    dict set trees $name $tree
}

# Register clock pins that no clock port reaches
set stray {}
foreach pin [sta::all_registers -clock_pins] {
    if {![dict exists $on_trees $pin] && ![tied_spare $pin]} { lappend stray [get_full_name $pin] }
}
if {$spares} {
    puts "CLOCK $mode $corner $spares spare flops with the clock pin tied, left out"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set misses 0
foreach clock {clk pclk} {
    if {![dict exists $latencies $clock]} {
        puts "CLOCK MISS $mode $corner $clock reaches no register"
        incr misses
        continue
    }
    set values [dict get $latencies $clock]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    puts [format "CLOCK %-5s %-4s %-3s registers %5d  insertion %6.1f to %6.1f ps, mean %6.1f  skew %5.1f ps" \
        $mode $clock $corner [llength $values] $low $high $mean $skew]
    if {$skew > [dict get $skew_limit $clock]} {
        puts "CLOCK MISS $mode $corner $clock skew [format %.1f $skew] ps over [dict get $skew_limit $clock]"
        incr misses
    }
    if {$high > [dict get $insertion_limit $clock]} {
        puts "CLOCK MISS $mode $corner $clock insertion [format %.1f $high] ps over [dict get $insertion_limit $clock]"
        incr misses
    }
}

# Tree slew and shape
foreach clock {clk pclk} {
    if {![dict exists $trees $clock]} {
        puts "CLOCK MISS $mode $corner $clock has no tree"
        incr misses
        continue
    }
    set tree   [dict get $trees $clock]
    set slews  [lsort -real -decreasing -index 0 [dict get $tree slews]]
    set unread [dict get $tree unread]
    set bare   [dict get $tree bare]
    set over   0
    foreach entry $slews {
        if {[lindex $entry 0] > $slew_limit} { incr over }
    }
    set worst [expr {[llength $slews] ? [lindex $slews 0 0] : 0}]
    puts [format "CLOCK %-5s %-4s %-3s slew      pins %5d, read %5d, over %g ps %4d, worst %5.1f ps" \
        $mode $clock $corner [dict get $tree pins] [llength $slews] $slew_limit $over $worst]
    foreach entry [lrange $slews 0 4] {
        lassign $entry slew pin cell
        puts [format "CLOCK %-5s %-4s %-3s slew    %6.1f ps  %s (%s)" $mode $clock $corner $slew $pin $cell]
    }

    set depths [dict get $tree depths]
    set shallow [expr {[llength $depths] ? [tcl::mathfunc::min {*}$depths] : 0}]
    set deep    [expr {[llength $depths] ? [tcl::mathfunc::max {*}$depths] : 0}]
    puts [format "CLOCK %-5s %-4s %-3s tree      buffers %4d  inverters %3d  gates %3d  other %3d  registers %5d  srams %2d  ends %3d  depth %d to %d" \
        $mode $clock $corner [dict get $tree buffers] [dict get $tree inverters] [dict get $tree gates] \
        [dict get $tree other] [dict get $tree registers] [dict get $tree srams] [dict get $tree ends] $shallow $deep]

    if {$over} {
        puts "CLOCK MISS $mode $corner $clock slew over $slew_limit ps at $over pins, worst [format %.1f $worst] ps at [lindex $slews 0 1]"
        incr misses
    }
    if {[llength $unread]} {
        puts "CLOCK MISS $mode $corner $clock slew unread at [llength $unread] pins, first [lindex $unread 0]"
        incr misses
    }
    if {[llength $bare]} {
        puts "CLOCK MISS $mode $corner $clock no parasitics on [llength $bare] tree nets, first driven by [lindex $bare 0]"
        incr misses
    }
    if {[dict get $tree registers] == 0} {
        puts "CLOCK MISS $mode $corner $clock tree reaches no register"
        incr misses
    }
}
if {[llength $stray]} {
    puts "CLOCK MISS $mode $corner [llength $stray] register clock pins on no tree, first [lindex $stray 0]"
    incr misses
}
if {[llength $unclocked]} {
    puts "CLOCK MISS $mode $corner [llength $unclocked] register clock pins without one rising clock arrival, first [lindex $unclocked 0]"
    incr misses
}

# Register arrival along the strip
set bin_width 40
foreach clock {clk pclk} {
    if {![dict exists $places $clock]} continue
    set bins {}
    foreach entry [dict get $places $clock] {
        lassign $entry x time
        dict lappend bins [expr {int($x / $bin_width)}] $time
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        set values [dict get $bins $bin]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "CLOCK %-5s %-4s %-3s region  %4d to %4d um  registers %5d  arrival %6.1f to %6.1f ps, mean %6.1f" \
            $mode $clock $corner [expr {$bin * $bin_width}] [expr {($bin + 1) * $bin_width}] [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    }
}
if {$misses} {
    puts "CLOCK FAIL $misses"
    exit 1
}
puts "CLOCK PASS $mode $corner"
