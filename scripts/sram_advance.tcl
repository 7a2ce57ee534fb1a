# ----------------------------------------------------------------------
# sram_advance.tcl    SRAM clock advance over the launch registers
# ----------------------------------------------------------------------
# Prints, for each SRAM, the clock arrival at its own buffer and at its
# clock pin, and the advance of the pin over the earliest and the latest of
# its launch registers (the clk registers whose outputs reach an SRAM input
# through logic alone). All arrivals are late rising arrivals in the
# functional mode at SS; ADVANCE_DERATES=0 leaves the derates out.

set build $::env(BUILD)
set ::env(CORNERS) SS

read_db $build/6_final.odb
source flow/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
if {[info exists ::env(ADVANCE_DERATES)] && !$::env(ADVANCE_DERATES)} {
    unset_timing_derate
}

# Arrivals are searched on demand, so one full search comes first.
sta::worst_slack_cmd max

proc rise_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "sram_advance: no pin $name" }
    set vertex [lindex [$pin vertices] 0]
    set paths  [$vertex path_iterator rise max]
    set worst  ""
    while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$worst eq "" || $arrival > $worst} { set worst $arrival }
    }
    $paths finish
    if {$worst eq ""} { error "sram_advance: no clock arrival at $name" }
    return [sta::time_sta_ui $worst]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers that drive a net through logic alone
proc launch_registers {net} {
    set found {}
    set seen  [dict create]
    set stack [list $net]
    while {[llength $stack]} {
        set net   [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                lappend found $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set upper [$input getNet]
                if {$upper ne "NULL" && [$upper getSigType] eq "SIGNAL"} { lappend stack $upper }
            }
        }
    }
    return [lsort -unique $found]
}

set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set name [$inst getName]

    set clock_net [[$inst findITerm clk] getNet]
    set buffer ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    set buffer_in  [rise_arrival "[$buffer getName]/A"]
    set sram_pin   [rise_arrival "$name/clk"]

    set registers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked]} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend registers {*}[launch_registers $net]
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} { error "sram_advance: no launch register for $name" }

    set advances {}
    foreach register $registers {
        lappend advances [expr {[rise_arrival "[$register getName]/CLK"] - $sram_pin}]
    }
    set advances [lsort -real $advances]
    lappend rows [list [string map {\\ ""} $name] $buffer_in $sram_pin [llength $registers] [lindex $advances 0] [lindex $advances end]]
}

foreach row [lsort -index 0 $rows] {
    lassign $row name buffer_in sram_pin count earliest latest
    puts [format "ADVANCE %-50s %8.1f %8.1f %4d %8.1f / %.1f" $name $buffer_in $sram_pin $count $earliest $latest]
}
