# Antenna repair: detailed route
source [file join [file dirname [info script]] backend_common.tcl]
source $flow_dir/routed_repair.tcl
source $flow_dir/antenna_lift.tcl
source $flow_dir/antenna_models.tcl
source $flow_dir/drt_access.tcl
set eco_stage $::env(ECO_STAGE)
set session $::env(ROUTE_SESSION)
set drt_resume_stage ${eco_stage}_route
open_stage $drt_resume_stage 1
set_antenna_models $diode_master $sram_master $build/views/${sram_master}_antenna.lef
set renamed_diodes [rename_diodes $::env(ECO_DIODE_PREFIX)]

# Figures of the edits before the route
set figures [dict create]
set file [open $reports/${eco_stage}_repair_figures.txt]
foreach line [split [string trim [read $file]] \n] {
    dict set figures repair_[lindex $line 0] [lindex $line 1]
}
close $file
dict set figures route_sessions $session

# Route, then add diodes where a ratio is still over
set violation_report $reports/${eco_stage}_violations.rpt
set route_args [list -output_drc $violation_report -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
set max_antenna_rounds 3
set antenna_counts [route_antenna_rounds $eco_stage $route_args $max_antenna_rounds]

# Lift the runs on a layer that no driver or diode joins yet. Where the
# driver is joined, the higher layer's taller side walls would only raise
# the ratio, so those nets stay as they are.
set no_diffusion_ratio 400.0
set antenna_report $reports/${eco_stage}_antennas.rpt
set lift_round 0
set max_lift_rounds 2
while {[lindex $antenna_counts end] > 0 && $lift_round < $max_lift_rounds} {
    set lifts [dict create]
    foreach item [read_antenna_report $antenna_report] {
        lassign $item name pin master layer kind value required
        if {$required <= $no_diffusion_ratio} {
            dict lappend lifts $name $layer
        }
    }
    if {[dict size $lifts] == 0} {
        break
    }
    incr lift_round
    dict for {name layers} $lifts {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lift_antenna_runs $net [lsort -unique $layers]
    }
    detailed_route {*}$route_args
    lappend antenna_counts [check_antennas -report_file $antenna_report]
    puts "$eco_stage: lift round $lift_round leaves [lindex $antenna_counts end] antenna nets,\
        [drt::detailed_route_num_drvs] router violations"
}
set violations [drt::detailed_route_num_drvs]
set routed [design_is_routed]

mark "detailed route"

# List what is left
foreach item [read_antenna_report $antenna_report] {
    lassign $item name pin master layer kind value required
    puts [format "$eco_stage: left %s on %s, %s %.1f against %.1f" $pin $name $layer $value $required]
}
dict set figures router_violations $violations
dict set figures renamed_diodes_in_route $renamed_diodes
dict set figures routed $routed
dict set figures antenna_rounds [expr {[llength $antenna_counts] - 1}]
dict set figures antenna_lift_rounds $lift_round
dict set figures antenna_nets [lindex $antenna_counts end]
dict set figures antenna_nets_by_round [join $antenna_counts /]
write_figures $eco_stage $figures

# Stop unless routing is complete and clean
if {!$routed || $violations > 0} {
    write_db $build/${eco_stage}_failed.odb
    error "ant: $violations router violations, routed $routed; see $violation_report and ${eco_stage}_failed.odb"
}
if {[lindex $antenna_counts end] > 0} {
    puts "ant: WARNING [lindex $antenna_counts end] antenna nets remain"
}
write_stage $eco_stage
