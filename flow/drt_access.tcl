# Detailed route that moves a cell whose pin the router can't reach
#
# The first detailed route of a session that opens an already routed
# database can stop with DRT-1231, a pin without access point. On rel5 the
# second routed repair pass stopped so on u_prim_in.dropped[11]_reg/RESET_B,
# as the A1 ECO had on rel5's first A0, although no cell near it had moved
# and a pin access analysis of the whole design found an access point on
# every pin (#stdCellPinNoAp = 0, trial tr4). The router raises the error
# where a routing window holds a pin but none of its access points: this
# cell's class keeps one point for RESET_B.
#
# Routing again in the same session after the stop is no remedy: with that
# pin's net unrouted, the next route on rel5 ended with 1,209 shorts and
# spacing violations between nets far from the pin through 64 iterations
# (trial tr4), as the A1 ECO had ended with 310. So the cell is moved
# along its row to the nearest legal place a cell's width or more away,
# its nets are unrouted and routed again globally, the database is written
# for a new session, and this session ends with exit code 3 (flow/8_route.tcl
# and its caller). Sourced after the router's commands exist, this wraps
# detailed_route, so the routes inside the antenna rounds of
# flow/routed_repair.tcl are covered too. ::drt_resume_stage names the
# stage to write; without it a stop is an error.
set drt_moved_cells {}
if {[info commands detailed_route_alone] eq ""} {
    rename detailed_route detailed_route_alone
}
proc detailed_route {args} {
    utl::teeStringBegin
    set stopped [catch {uplevel 1 [list detailed_route_alone {*}$args]} message]
    set log [utl::teeStringEnd]
    if {!$stopped} {
        return
    }
    set pins [regexp -all -inline -line {DRT-1231\]\s+Pin\s+(\S+)\s+does not have access point} $log]
    if {[llength $pins] == 0 || ![info exists ::drt_resume_stage]} {
        error "detailed route stopped: $message"
    }
    foreach {line pin} $pins {
        set cut [string last / $pin]
        set inst [$::block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            error "detailed route: DRT-1231 names no instance of $pin"
        }
        set from [$inst getLocation]
        move_along_row $inst
        set unrouted [unroute_instance_nets $inst]
        puts "route: stopped on $pin without access point (DRT-1231); [$inst getName] moved from $from\
            to [$inst getLocation], $unrouted nets unrouted"
    }
    route_unrouted_nets
    write_stage $::drt_resume_stage
    puts "route: $::drt_resume_stage written for a new session"
    exit 3
}

# Move a cell along its row to the nearest legal place at least its width
# away, right first, with every other cell held
proc move_along_row {inst} {
    set statuses [placement_statuses]
    foreach other [$::block getInsts] {
        if {[$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
        }
    }
    lassign [$inst getLocation] x y
    set step [expr {[[$inst getMaster] getWidth] + round($::site_width * $::dbu)}]
    foreach offset [list $step [expr {-$step}] [expr {2 * $step}] [expr {-2 * $step}]] {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $offset}] $y
        pad_cells
        detailed_placement
        if {[$inst getLocation] ne [list $x $y]} {
            break
        }
    }

    # In a packed row the legalizer puts the cell back in its own place
    # from every offset, since that is the nearest hole (rel7's first pass,
    # u_ring.staging[9]_reg). Then a locked stand-in of the same master
    # holds that place while the cell is legalized, and goes again after.
    if {[$inst getLocation] eq [list $x $y]} {
        set blocker [odb::dbInst_create $::block [$inst getMaster] drt_access_blocker]
        $blocker setOrient [$inst getOrient]
        $blocker setLocation $x $y
        $blocker setPlacementStatus LOCKED
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $step}] $y
        pad_cells
        detailed_placement
        odb::dbInst_destroy $blocker
        puts "route: [$inst getName] legalized with its own place held"
    }
    restore_statuses $statuses
    check_placement
    if {[$inst getLocation] eq [list $x $y]} {
        error "route: no other legal place for [$inst getName] near $x $y"
    }
}

# Destroy the wires of every signal net on a cell
proc unroute_instance_nets {inst} {
    set unrouted 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    return $unrouted
}
