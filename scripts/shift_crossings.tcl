# Crossing slacks between core_clk and ring_clk in scan shift, at one corner
#
# Reads a sign-off run's own layout and parasitics for the corner, and an
# SDC of the shift mode (SHIFT_SDC, constraints/shift.sdc unless given),
# as sign-off reads them. For each direction and each side it lists every
# crossing endpoint with its worst path, writes them to SHIFT_REPORT and
# prints the worst. A direction with no timed endpoint on either side,
# a missing file or parasitics missing on a clock net fail.

if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) build/flow
}
if {![info exists ::env(PDK_ROOT)]} {
    set ::env(PDK_ROOT) /opt/pdk
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/config.tcl

proc stop {message} {
    puts "shift crossings: FAIL $message"
    exit 1
}

foreach name {CROSS_SIGNOFF CROSS_CORNER CROSS_REPORT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set signoff_dir [file normalize $::env(CROSS_SIGNOFF)]
set corner $::env(CROSS_CORNER)
set sdc [file normalize [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$root/constraints/shift.sdc"}]]
file delete $::env(CROSS_REPORT)

suppress_message STA 1212
source $root/scripts/signoff_corner.tcl
set odb [load_signoff_corner $signoff_dir $corner shift $sdc]
sta::set_analysis_type_cmd on_chip_variation
load_signoff_parasitics
puts "shift crossings: $corner, layout $odb, parasitics $spef, constraints $sdc"

# Every clock net must have parasitics, or its arrivals are guesses
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "cannot read report_parasitic_annotation"
}
set bare_clock 0
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet [string map {\\ {}} $name]]
        if {[llength $pin] != 1} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"
                && [[$iterm getNet] getSigType] eq "CLOCK"} {
            incr bare_clock
        }
    }
}
if {$bare_clock > 0} {
    stop "$bare_clock clock net drivers have no parasitics"
}

set report [open $::env(CROSS_REPORT) w]
puts $report "corner\t$corner"
puts $report "constraints\t$sdc"
puts $report "columns\tfrom\tto\tside\tslack_ns\tstart\tend"
foreach {from to} {ring_clk core_clk core_clk ring_clk} {
    set timed 0
    foreach side {max min} {
        set label [expr {$side eq "max" ? "setup" : "hold"}]
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        incr timed [llength $ends]
        foreach end $ends {
            puts $report [format "%s\t%s\t%s\t%.4f\t%s\t%s" $from $to $label [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        if {[llength $ends] == 0} {
            puts "shift crossings: $corner $from to $to $label: no timed endpoint"
            continue
        }
        set worst [lindex $ends 0]
        set negative [llength [lmap end $ends {expr {[get_property $end slack] < 0 ? 1 : [continue]}}]]
        puts [format "shift crossings: %s %s to %s %s worst %+.3f ns, %s to %s; %d endpoints, %d negative" \
            $corner $from $to $label [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]] [llength $ends] $negative]
    }
    if {$timed == 0} {
        close $report
        file delete $::env(CROSS_REPORT)
        stop "no crossing from $from to $to is timed at $corner"
    }
}
close $report
puts "shift crossings: $corner done"
