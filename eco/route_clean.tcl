# ----------------------------------------------------------------------
# route_clean.tcl     Detailed route of the whole ECO database in place
# ----------------------------------------------------------------------

set in      $::env(ECO_IN)
set out     $::env(ECO_OUT)
set take_up $::env(ECO_TAKE_UP)
set threads $::env(ECO_THREADS)

read_db $in
source flow/platform.tcl
set_thread_count $threads
set block [ord::get_db_block]

# The held route of route_held.tcl sees the held wires as special wiring,
# against which the router skips some rules (corner spacing on M2 and M3,
# end-of-line keep-out). With every net routed, the router's own pass
# checks every rule and routes again only the nets in a violation.
#
# A kept wire that ends on a pin whose access points all lie outside a
# worker's box stops the router with DRT-1231. The wire of that pin's net
# is taken up in the next attempt, so that the net is routed again from
# its guides.
set taken 0
if {[file exists $take_up]} {
    set file [open $take_up r]
    foreach pin [split [string trim [read $file]] \n] {
        if {$pin eq ""} continue
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route_clean: no net on pin $pin" }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr taken
        }
    }
    close $file
}
puts "route_clean: $taken nets taken up after DRT-1231"

set_routing_layers -signal M2-M7 -clock M4-M7
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -output_drc      [file rootname $out]_drc.rpt \
        -droute_end_iter 40 \
        -or_seed         1 \
        -verbose         1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$message ne "DRT-1231" || $pins eq ""} { error $message }
    set file [open $take_up a]
    foreach {match pin} $pins { puts $file $pin }
    close $file
    puts "route_clean: DRT-1231 at [lmap {match pin} $pins {set pin}]"
    exit 3
}

global_connect
write_db $out
