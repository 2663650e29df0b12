# Clock pin slew at one corner

if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) build/flow
}
if {![info exists ::env(PDK_ROOT)]} {
    set ::env(PDK_ROOT) /opt/pdk
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/config.tcl

proc stop {message} {
    puts "clock slew: FAIL $message"
    exit 1
}

# Read the settings
foreach name {SLEW_SIGNOFF SLEW_CORNER SLEW_REPORT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set signoff_dir [file normalize $::env(SLEW_SIGNOFF)]
set corner $::env(SLEW_CORNER)
set mode [expr {[info exists ::env(SLEW_MODE)] ? $::env(SLEW_MODE) : "func"}]
set count [expr {[info exists ::env(SLEW_COUNT)] ? $::env(SLEW_COUNT) : 10}]
# Remove an earlier report, so that a failed run leaves none behind
file delete $::env(SLEW_REPORT)

# Load one corner, as the sign-off times it
source $root/scripts/signoff_corner.tcl
set odb [load_signoff_corner $signoff_dir $corner $mode $root/constraints/$mode.sdc]
puts "clock slew: $corner $mode, layout $odb, parasitics $spef"

# List the drivers that have no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "cannot read report_parasitic_annotation"
}
set bare {}
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        dict set bare [string map {\\ {}} $name] 1
    }
}
if {[dict size $bare] != $unannotated} {
    stop "read [dict size $bare] of $unannotated unannotated drivers"
}

# Collect register and macro clock pins, and clock gate inputs
set pins {}
foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    lappend pins [list $pin [expr {[$master isBlock] ? "macro" : "register"}]]
}
foreach gate [get_cells * -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"] {
    foreach pin [get_pins -of_objects $gate] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            lappend pins [list $pin gate]
        }
    }
}
set totals {register 0 macro 0 gate 0}
foreach item $pins {
    dict incr totals [lindex $item 1]
}
dict for {kind total} $totals {
    if {$total == 0} {
        stop "no $kind clock pins found"
    }
}
puts "clock slew: [llength $pins] clock pins: [dict get $totals register] register, [dict get $totals macro] macro, [dict get $totals gate] clock gate"

# Find the net, driver and fanout of a clock pin
proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    if {[llength $net] != 1} {
        stop "[get_full_name $pin] is on [llength $net] nets"
    }
    set drivers {}
    set loads 0
    foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            lappend drivers [get_full_name $other] [get_property [$other instance] ref_name]
        } else {
            incr loads
        }
    }
    foreach port [get_ports -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            lappend drivers [get_full_name $port] port
        } else {
            incr loads
        }
    }
    if {[llength $drivers] != 2} {
        stop "net [get_full_name $net] of [get_full_name $pin] has [expr {[llength $drivers] / 2}] drivers"
    }
    if {[dict exists $::bare [string map {\\ {}} [lindex $drivers 0]]]} {
        stop "net [get_full_name $net] of [get_full_name $pin] has no parasitics"
    }
    concat [get_full_name $net] $drivers $loads
}

# Time every pin, in ns
set_cmd_units -time ns
sta::worst_slack_cmd max
set rows {}
set unclocked 0
set clock_nets {}
foreach item $pins {
    lassign $item pin kind
    if {[llength [get_property $pin clocks]] == 0} {
        incr unclocked
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $clock_nets $net]} {
        dict set clock_nets $net [driver_of $pin]
    }
    lappend rows [list [expr {max($rise, $fall)}] [get_full_name $pin] $kind $rise $fall $net]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "clock slew: [dict size $clock_nets] clock nets, each with parasitics"

# Write the worst pins, overall and by kind
file mkdir [file dirname $::env(SLEW_REPORT)]
set report [open $::env(SLEW_REPORT) w]
puts $report "corner\t$corner"
puts $report "mode\t$mode"
puts $report "layout\t$odb"
puts $report "parasitics\t$spef"
puts $report "pins\t[llength $pins]\t[dict get $totals register]\t[dict get $totals macro]\t[dict get $totals gate]"
puts $report "unclocked\t$unclocked"
puts $report "columns\trank\tpin\tkind\trise_ns\tfall_ns\tnet\tdriver\tdriver_cell\tfanout"
foreach kind {all register macro gate} {
    set rank 0
    foreach row $rows {
        lassign $row worst name pin_kind rise fall net
        if {$kind ne "all" && $pin_kind ne $kind} {
            continue
        }
        lassign [dict get $clock_nets $net] net driver cell loads
        incr rank
        puts $report [format "%s\t%d\t%s\t%s\t%.6f\t%.6f\t%s\t%s\t%s\t%d" \
            $kind $rank $name $pin_kind $rise $fall $net $driver $cell $loads]
        if {$rank == $count} {
            break
        }
    }
}
puts $report "end"
close $report

lassign [lindex $rows 0] worst name kind rise fall net
puts [format "clock slew: %s %s worst %.2f ps (rise %.2f, fall %.2f) at %s (%s) on %s" \
    $corner $mode [expr {$worst * 1e3}] [expr {$rise * 1e3}] [expr {$fall * 1e3}] $name $kind $net]
puts "clock slew: $unclocked clock pins without a clock"
puts "clock slew: report in $::env(SLEW_REPORT)"
