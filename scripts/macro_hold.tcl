# Hold into the macro input pins at one corner

if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) build/flow
}
if {![info exists ::env(PDK_ROOT)]} {
    set ::env(PDK_ROOT) /opt/pdk
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/config.tcl

proc stop {message} {
    puts "macro hold: FAIL $message"
    exit 1
}

foreach name {HOLD_SIGNOFF HOLD_CORNER} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set corner $::env(HOLD_CORNER)
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]

# Load one corner, as the sign-off times it
source $root/scripts/signoff_corner.tcl
set odb [load_signoff_corner [file normalize $::env(HOLD_SIGNOFF)] $corner $mode $root/constraints/$mode.sdc]
puts "macro hold: $corner $mode, layout $odb, parasitics $spef"

# Find the macros' timed inputs
set pins {}
foreach macro [get_cells * -filter "ref_name == $sram_master"] {
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] eq "input" && [regexp {^(din0|addr[01]|csb[01]|web0|wmask0)} $name]} {
            lappend pins $pin
        }
    }
}
if {[llength $pins] == 0} {
    stop "no macro input pins found"
}
puts "macro hold: [llength $pins] macro input pins"

# Report the worst hold slacks
set_cmd_units -time ns
report_checks -path_delay min -to $pins -format end -group_path_count 5
set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1]
if {[llength $paths] == 0} {
    stop "no hold check reaches the macro input pins"
}
set worst [get_property [lindex $paths 0] slack]
set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
if {![string is double -strict $worst]} {
    stop "cannot read the slack at $endpoint"
}
puts [format "macro hold: %s %s worst %.3f ns at %s" $corner $mode $worst $endpoint]
