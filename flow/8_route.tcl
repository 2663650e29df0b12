# Routed repair: detailed route and antenna repair of a routed repair pass
#
# Run by flow/8_eco.tcl in a session of its own, on the database that the
# pass wrote after its global route (stage ECO_STAGE_route). Writes the
# pass's stage, and for the first pass its extraction.
source [file join [file dirname [info script]] backend_common.tcl]
source $flow_dir/routed_repair.tcl
source $flow_dir/antenna_lift.tcl
source $flow_dir/drt_access.tcl
set eco_stage $::env(ECO_STAGE)
set eco_pass $::env(ECO_PASS)
set session $::env(ROUTE_SESSION)
set drt_resume_stage ${eco_stage}_route
open_stage $drt_resume_stage 1
set renamed_diodes [rename_diodes $::env(ECO_DIODE_PREFIX)]

# Figures of the repair before the route
set figures [dict create]
set file [open $reports/${eco_stage}_repair_figures.txt]
foreach line [split [string trim [read $file]] \n] {
    dict set figures repair_[lindex $line 0] [lindex $line 1]
}
close $file
dict set figures route_sessions $session

# Route, then repair antennas until none is left
set violation_report $reports/${eco_stage}_violations.rpt
set route_args [list -output_drc $violation_report -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
set max_antenna_rounds 4
set antenna_counts [route_antenna_rounds $eco_stage $route_args $max_antenna_rounds]

# A net that the diode rounds leave over the ratio is routed again with
# its runs on the broken layer moved two layers up. On rel5 the diodes
# that each round added to net6452 joined its met1 run only above met1,
# and the run into place6451/A stayed at 476 of 400 after four rounds.
set max_lift_rounds 2
set lift_round 0
set antenna_report $reports/${eco_stage}_antennas.rpt
while {[lindex $antenna_counts end] > 0 && $lift_round < $max_lift_rounds} {
    incr lift_round
    dict for {name layers} [antenna_layers $antenna_report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: antenna report names no net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lift_antenna_runs $net $layers
    }
    detailed_route {*}$route_args
    lappend antenna_counts [check_antennas -report_file $antenna_report]
    puts "$eco_stage: lift round $lift_round leaves [lindex $antenna_counts end] antenna nets,\
        [drt::detailed_route_num_drvs] router violations"
}
dict set figures antenna_lift_rounds $lift_round
set violations [drt::detailed_route_num_drvs]
set routed [design_is_routed]

mark "detailed route"

# Report
dict set figures router_violations $violations
dict set figures renamed_diodes_in_route $renamed_diodes
dict set figures routed $routed
dict set figures antenna_rounds [expr {[llength $antenna_counts] - 1}]
dict set figures antenna_nets [lindex $antenna_counts end]
dict set figures antenna_nets_by_round [join $antenna_counts /]
write_figures $eco_stage $figures

# Stop unless routing is complete and clean
if {!$routed || $violations > 0} {
    write_db $build/${eco_stage}_failed.odb
    error "eco: $violations router violations, routed $routed; see $violation_report and ${eco_stage}_failed.odb"
}
if {[lindex $antenna_counts end] > 0} {
    puts "eco: WARNING [lindex $antenna_counts end] antenna nets remain after $max_antenna_rounds rounds"
}

write_stage $eco_stage

# Extract each corner for the second pass. The database is written first:
# extraction leaves wires that the router can't read again (DRT-1010).
if {$eco_pass == 1} {
    extract_corners $eco_stage
}
