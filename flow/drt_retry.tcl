# Detailed route that goes on past a pin without access point
#
# A detailed route in a session that opens an already routed database can
# stop with DRT-1231 on a pin of a net that the session didn't touch. On
# rel5 the second routed repair pass stopped so on
# u_prim_in.dropped[11]_reg/RESET_B, as the A1 ECO had on rel5's first A0.
# The remedy is to destroy that net's wires, route it again globally and
# run the detailed route again. Sourced after the router's commands exist,
# this wraps detailed_route, so the routes inside the antenna rounds of
# flow/routed_repair.tcl are covered too.
set drt_retry_limit 4
set drt_retried_pins {}
if {[info commands detailed_route_once] eq ""} {
    rename detailed_route detailed_route_once
}
proc detailed_route {args} {
    for {set try 1} {$try <= $::drt_retry_limit} {incr try} {
        utl::teeStringBegin
        set stopped [catch {uplevel 1 [list detailed_route_once {*}$args]} message]
        set log [utl::teeStringEnd]
        if {!$stopped} {
            return
        }
        set pins [regexp -all -inline -line {DRT-1231\]\s+Pin\s+(\S+)\s+does not have access point} $log]
        if {[llength $pins] == 0} {
            error "detailed route stopped: $message"
        }
        foreach {line pin} $pins {
            set cut [string last / $pin]
            set inst [$::block findInst [string range $pin 0 [expr {$cut - 1}]]]
            if {$inst eq "NULL"} {
                error "detailed route: DRT-1231 names no instance of $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend ::drt_retried_pins $pin
            puts "route: stopped on $pin without access point (DRT-1231), [$net getName] unrouted, try [expr {$try + 1}]"
        }
        route_unrouted_nets
    }
    error "detailed route stopped with DRT-1231 $::drt_retry_limit times"
}
