# Repair on routed wires
source [file join [file dirname [info script]] guides.tcl]

set diode_master sky130_fd_sc_hd__diode_2

# Keep tie cells a site from their neighbours, and replace and2_0 by
# and2_1 of the same size. Abutted, either one's npc shapes come closer to
# some neighbours' than npc.2 allows (o21ai_0, and3_1 and a21boi_2 right
# of a tie cell; o21ai_0, a21boi_0 and buf_1 left of and2_0), found by
# checking each pair of the design's masters in the kit's layouts.
proc pad_cells {} {
    set_placement_padding -masters $::tie_cell -left 1 -right 1
}
proc replace_npc_cells {} {
    set_dont_use sky130_fd_sc_hd__and2_0
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
    set replaced 0
    foreach inst [$::block getInsts] {
        if {[master_of $inst] eq "sky130_fd_sc_hd__and2_0"} {
            $inst swapMaster $master
            incr replaced
        }
    }
    return $replaced
}

# Routing layers. The clock trees' trunk nets, those that drive clock
# buffers and gates, route on met3 to met5, the layer on which the tree
# stage estimated them (rc.tcl). The global router gives the clock range
# to those nets alone; leaf nets, which reach the registers' clock pins,
# keep the signal range, as their estimate did. On the signal range the
# router had run level-7 trunk nets 2 mm along met1, at five times met3's
# resistance, and the routed tree spread 1.53 ns at ss against the 0.84
# ns estimated (release run rel2).
set clock_routing_layers met3-met5
proc set_flow_routing_layers {} {
    set_routing_layers -signal $::routing_layers -clock $::clock_routing_layers
}

# Extract each corner with the kit's rules, write the parasitics and time
# on them
proc extract_corners {name} {
    set rules_dir $::pdk/libs.tech/openlane
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::build/${name}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/${name}_$corner.spef
    }
}

# Count the slew, capacitance and fanout violators
proc electrical_figures {} {
    dict create slew_violators [sta::max_slew_violation_count] \
        capacitance_violators [sta::max_capacitance_violation_count] \
        fanout_violators [sta::max_fanout_violation_count]
}

# Rename the diodes of earlier sessions' repairs. Each session's antenna
# repair numbers its diodes from ANTENNA_1 again, and crashes in
# setDiodeLoc when the name is taken. Rename before the session's first
# detailed route: the router later looks its cells up by the old name
# (DRT-0297).
proc rename_diodes {prefix} {
    set renamed 0
    foreach inst [$::block getInsts] {
        if {[string match ANTENNA_* [$inst getName]]} {
            while {[$::block findInst ${prefix}_$::diode_serial] ne "NULL"} {
                incr ::diode_serial
            }
            $inst rename ${prefix}_$::diode_serial
            incr renamed
        }
    }
    return $renamed
}
set diode_serial 0

# Record each instance's place, orientation, master and nets
proc instance_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [instance_state $inst]
    }
    return $places
}
proc instance_state {inst} {
    set state [concat [$inst getLocation] [$inst getOrient] [master_of $inst]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend state [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $state
}

# Remove the wires of every signal net on an instance that moved, changed
# its master or its nets, or is new since the places were taken, and of
# every net that such an instance, or a removed one, was on before. The
# router keeps a wire that no longer reaches its pin and then stops with
# DRT-1231, and it leaves a new pin on a routed net unconnected. A net
# that a pin has left keeps a wire to where the pin was: on rel7 the
# final ECO's sign-off found a short from such a clock wire.
proc unroute_changed {places} {
    set nets [dict create]
    set left [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set state [instance_state $inst]
        if {[dict exists $places $name] && [dict get $places $name] eq $state} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
        if {[dict exists $places $name]} {
            foreach net_name [state_nets [dict get $places $name]] {
                if {$net_name ni [state_nets $state]} {
                    dict set left $net_name 1
                }
            }
        }
    }
    dict for {name state} $places {
        if {[$::block findInst $name] eq "NULL"} {
            foreach net_name [state_nets $state] {
                dict set left $net_name 1
            }
        }
    }
    set left_routed 0
    foreach net_name [dict keys $left] {
        set net [$::block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            if {![dict exists $nets $net_name] && [$net getWire] ne "NULL"} {
                incr left_routed
            }
            dict set nets $net_name $net
        }
    }
    set unrouted 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    puts "unroute: $unrouted nets unrouted, $left_routed of them only because a pin left them"
    set ::left_nets_unrouted [expr {$::left_nets_unrouted + $left_routed}]
    return $unrouted
}
set left_nets_unrouted 0

# Net names of an instance's recorded state, after place, orientation
# and master
proc state_nets {state} {
    set names {}
    foreach {pin net_name} [lrange $state 4 end] {
        lappend names $net_name
    }
    return $names
}

# Route globally the nets without wires, with the layer settings of the
# global route stage. On a routed database global_route routes only those
# and keeps the other nets' guides.
proc route_unrouted_nets {} {
    set_flow_routing_layers
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3-met5 0.1
    global_route -allow_congestion -verbose
    lassign [lift_trunk_guides] nets runs length
    puts "route: guide runs of $nets trunk nets lifted from met1 and met2: $runs runs, $length um"
}

# Record every cell's placement status, and give it back, new cells
# PLACED
proc placement_statuses {} {
    set statuses [dict create]
    foreach inst [$::block getInsts] {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
    }
    return $statuses
}
proc restore_statuses {statuses} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $statuses $name]} {
            $inst setPlacementStatus [dict get $statuses $name]
        } else {
            $inst setPlacementStatus PLACED
        }
    }
}

# Keep-out boxes around the macros, a little wider than their halo. A
# diode that the antenna repair puts at a macro pin lands inside the halo,
# where legalization reaches no row (DPL-0036).
proc macro_keepouts {} {
    set reach [expr {round(($::macro_halo + 2.0) * $::dbu)}]
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    return $boxes
}

# Move a diode that protects a macro pin beside that pin, outside the
# keep-out. The repair puts it at the pin, inside the halo or even outside
# the core, where legalization reaches no row.
proc move_beside_macro {diode keepouts} {
    set net [[$diode findITerm DIODE] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock] && [$iterm isInputSignal]} {
            set point [beside_macro_pin $iterm $keepouts]
            if {[llength $point] == 2} {
                $diode setLocation {*}$point
                return 1
            }
        }
    }
    return 0
}

# The free point nearest a macro pin, on the keep-out's edge
proc beside_macro_pin {iterm keepouts} {
    set reach [expr {round(($::macro_halo + 2.0) * $::dbu)}]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set options {}
    foreach point [list [list $x [expr {[$box yMin] - $reach}]] [list $x [expr {[$box yMax] + $reach}]] \
            [list [expr {[$box xMin] - $reach}] $y] [list [expr {[$box xMax] + $reach}] $y]] {
        lassign $point px py
        if {[in_free_core $px $py $keepouts]} {
            lappend options [list [expr {abs($px - $x) + abs($py - $y)}] $px $py]
        }
    }
    if {[llength $options] == 0} {
        return {}
    }
    lrange [lindex [lsort -real -index 0 $options] 0] 1 2
}
proc in_free_core {x y keepouts} {
    if {$x < [$::core xMin] || $x > [$::core xMax] || $y < [$::core yMin] || $y > [$::core yMax]} {
        return 0
    }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# Repair antennas. The repair legalizes its diodes alone, with the other
# cells FIRM, so all cells get their status back and are legalized again,
# which also meets the padding. Diodes that legalization can't place
# (DPL-0036) are moved beside the macro pin that they protect and tried
# again, and those that still fail are removed. With global routes, give
# the command that routes the changed nets again after legalization.
# Returns whether the repair stopped, the diodes removed and the nets of
# the diodes that had no legal place.
proc repair_and_legalize {repair_args {reroute ""}} {
    set statuses [placement_statuses]
    utl::teeStringBegin
    set stopped [catch {repair_antennas $::diode_master {*}$repair_args} message]
    set log [utl::teeStringEnd]
    restore_statuses $statuses
    if {$reroute ne ""} {
        global_route -start_incremental
    }
    set failed_nets {}
    if {$stopped} {
        set failed [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $log]
        if {[llength $failed] == 0} {
            error "antenna repair stopped: $message"
        }
        set keepouts [macro_keepouts]
        set moved 0
        foreach {line name} $failed {
            set inst [$::block findInst $name]
            set net [[[$inst findITerm DIODE] getNet] getName]
            puts "antenna repair: no legal place for $name at [$inst getLocation] on $net"
            lappend failed_nets $net
            incr moved [move_beside_macro $inst $keepouts]
        }
        puts "antenna repair stopped on [expr {[llength $failed] / 2}] diodes,\
            $moved moved beside their macro pin"
    }
    pad_cells
    utl::teeStringBegin
    set stopped_again [catch {detailed_placement} message]
    set log [utl::teeStringEnd]
    set dropped 0
    if {$stopped_again} {
        foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $log] {
            odb::dbInst_destroy [$::block findInst $name]
            incr dropped
        }
        if {$dropped == 0} {
            error "legalization after the antenna repair stopped: $message"
        }
        puts "antenna repair: $dropped diodes without a legal place removed"
        detailed_placement
    }
    check_placement
    if {$reroute ne ""} {
        uplevel #0 $reroute
    }
    return [list $stopped $dropped [lsort -unique $failed_nets]]
}

# Repair antennas and route again until none is left, or a round adds
# no diode. Each round unroutes the nets that got a diode or whose cells
# legalization moved, and routes every net without wires: after a
# detailed route in the same session, the repair itself left some 550
# nets without wires, clock nets among them. Returns the antenna nets found after
# each routing, the first before any repair.
proc route_antenna_rounds {stage route_args max_rounds} {
    pad_cells
    set report $::reports/${stage}_antennas.rpt
    set counts [list [check_antennas -report_file $report]]
    set round 0
    while {[lindex $counts end] > 0 && $round < $max_rounds} {
        incr round
        set places [instance_places]
        lassign [repair_and_legalize {-ratio_margin 10}] stopped dropped failed_nets
        set unrouted [unroute_changed $places]
        puts "$stage: antenna round $round, $dropped diodes dropped, $unrouted nets unrouted"
        if {$unrouted == 0 && [design_is_routed]} {
            puts "$stage: antenna round $round changed nothing, [lindex $counts end] nets left"
            break
        }
        route_unrouted_nets
        detailed_route {*}$route_args
        lappend counts [check_antennas -report_file $report]
        puts "$stage: antenna round $round leaves [lindex $counts end] nets,\
            [drt::detailed_route_num_drvs] router violations"
    }
    return $counts
}
