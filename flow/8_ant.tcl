# Antenna repair on the routed database
source [file join [file dirname [info script]] backend_common.tcl]
source $flow_dir/routed_repair.tcl
source $flow_dir/antenna_models.tcl
set from_stage $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
open_stage $from_stage 1
foreach corner {slow fast} {
    read_spef -corner $corner $build/${from_stage}_$corner.spef
}
set_antenna_models $diode_master $sram_master $build/views/${sram_master}_antenna.lef
set renamed_diodes [rename_diodes $::env(ECO_DIODE_PREFIX)]
set figures [dict create renamed_diodes $renamed_diodes]
set places [instance_places]
proc slack_value {value} {
    expr {[string is double -strict $value] ? $value : 1e9}
}

# Read the gate areas of the kit's cells and of the macro copy
proc lef_gate_areas {path} {
    set areas [dict create]
    set file [open $path]
    set master ""
    set pin ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
            set pin ""
        } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s+ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
            dict set areas $master/$pin $area
        }
    }
    close $file
    return $areas
}
set gate_areas [dict merge [lef_gate_areas $cell_lef] \
    [lef_gate_areas $build/views/${sram_master}_antenna.lef]]
proc gate_area {iterm} {
    set key [master_of [$iterm getInst]]/[[$iterm getMTerm] getName]
    if {[string match *__diode_* $key] || ![dict exists $::gate_areas $key]} {
        return 0.0
    }
    dict get $::gate_areas $key
}

# Find the ratios over the limit
set before_report $reports/${eco_stage}_before_antennas.rpt
set before [check_antennas -report_file $before_report]
set items [read_antenna_report $before_report]
dict set figures antenna_nets_before $before
set excess [dict create]
foreach item $items {
    lassign $item net_name pin master layer kind value required
    set ratio [expr {$value / $required}]
    if {![dict exists $excess $pin] || [dict get $excess $pin] < $ratio} {
        dict set excess $pin $ratio
    }
}

mark "antenna check"

# Put a buffer in front of each signal input over the limit, next to the
# pin. The long wire then ends at the buffer's input, whose gate area is
# the pin's times its excess over 70% of the limit. Every gate that a run
# reaches shows the same ratio, so with each of them buffered the run's
# ratio comes to 70% of its limit. A diode raises the limit by only 174
# for its 0.43 um2 of diffusion, so diodes alone can't mend a ratio twice
# its limit. A macro input's buffer stands just outside the macro's
# keep-out, and its short stub to the pin stays under the limit. Pins
# within the setup floor of a miss at ss are left to the route's diode and
# lift rounds.
set buffer_masters {
    sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}
set clock_masters {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set target_fraction 0.7
set setup_floor 0.4
set keepouts [macro_keepouts]
set buffered 0
set resized 0
set left_pins {}
proc smallest_master {masters needed} {
    foreach name $masters {
        if {[dict get $::gate_areas $name/A] >= $needed} {
            return $name
        }
    }
    lindex $masters end
}
dict for {pin ratio} [lsort -stride 2 -index 1 -real -decreasing $excess] {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "ant: the antenna report names no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    set net [$iterm getNet]
    set needed [expr {$ratio * [gate_area $iterm] / $target_fraction}]

    # Upsize a clock buffer at the end of a long tree net. Its input
    # gate grows with its drive, and the tree keeps its shape.
    if {[$net getSigType] eq "CLOCK"} {
        set old [master_of $inst]
        if {$old in $clock_masters && [dict get $gate_areas $old/A] < $needed} {
            set master [smallest_master $clock_masters $needed]
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr resized
            puts [format "ant: %s on %s, %.2f times its limit: %s to %s (gate %.3f um2, %.3f needed)" \
                $pin [$net getName] $ratio $old $master [dict get $gate_areas $master/A] $needed]
        } else {
            puts [format "ant: %s on clock net %s, %.2f times its limit, left" $pin [$net getName] $ratio]
            lappend left_pins $pin
        }
        continue
    }
    set slack [slack_value [get_property [get_pins $pin] slack_max]]
    if {$slack < $setup_floor} {
        puts [format "ant: %s on %s, %.2f times its limit, left (setup slack %.3f ns)" \
            $pin [$net getName] $ratio $slack]
        lappend left_pins $pin
        continue
    }
    set master [smallest_master $buffer_masters $needed]

    # Insert it, for a macro pin just outside the macro's keep-out
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    if {[[$inst getMaster] isBlock]} {
        set point [beside_macro_pin $iterm $keepouts]
        if {[llength $point] != 2} {
            puts [format "ant: %s on %s, %.2f times its limit, left (no free place beside the macro)" \
                $pin [$net getName] $ratio]
            lappend left_pins $pin
            continue
        }
        lassign $point x y
    }
    set label [regsub -all {[^A-Za-z0-9_]+} $pin _]_antenna
    set buffer [add_cell $label $master $x $y]
    set feed [odb::dbNet_create $block ${label}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed
    $iterm disconnect
    $iterm connect $feed
    incr buffered
    puts [format "ant: %s on %s, %.2f times its limit, setup slack %.3f ns: %s (gate %.3f um2, %.3f needed)" \
        $pin [$net getName] $ratio $slack $master [dict get $gate_areas $master/A] $needed]
}
dict set figures antenna_buffers $buffered
dict set figures antenna_clock_buffers_resized $resized
dict set figures antenna_pins_left [llength $left_pins]

mark "antenna buffers"

# Legalize the new and resized cells alone, every other cell held
set statuses [placement_statuses]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 3] eq [master_of $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        $inst setPlacementStatus PLACED
    }
}
pad_cells
detailed_placement
restore_statuses $statuses
check_placement

# Route the changed nets globally; make routes them in detail
set unrouted [unroute_changed $places]
route_unrouted_nets
dict set figures unrouted_nets $unrouted
write_figures ${eco_stage}_repair $figures
write_stage ${eco_stage}_route

mark "global route"
