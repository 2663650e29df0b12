# Final targeted ECO on the routed database
#
# The two routed repair passes time every net that they change on its
# Steiner estimate, and the estimate can miss a long net by more than the
# repairs' 20% margin. In rel7 net7718, which runs 1.3 mm from _16432_ to
# the output buffer of list_wr_addr[8] with eleven antenna diodes at its
# far end, stood at 1.579 ns at ss after both passes, over the 1.5 ns
# limit: each pass resized its driver (clkbuf_4, then buf_4), met the
# limit on the estimate, and the net came back from routing as slow as
# before (8_eco2, 9_finish and sign-off's electrical check of rel7). The
# same build left one spare flop, spare_x1_y17_dff, 0.502 ns after the
# register mean at ss, where the own clock check allows 0.5 ns; the
# top-left leaves of the tree are its latest. This stage times the second
# pass's
# extraction, splits each long net that is over its slew or capacitance
# limit with a buffer, moves each spare flop at the clock window's late
# edge to a nearby leaf where that brings it nearer the mean,
# legalizes the new cells alone and routes the changed nets again.
# Detailed routing runs in sessions of flow/8_route.tcl, which make
# starts.
source [file join [file dirname [info script]] backend_common.tcl]
source $flow_dir/routed_repair.tcl
source $flow_dir/macro_clock.tcl
set from_stage 8_eco2
set eco_stage 8_eco3
open_stage $from_stage 1
foreach corner {slow fast} {
    read_spef -corner $corner $build/${from_stage}_$corner.spef
}
set renamed_diodes [rename_diodes eco3_diode]
report_paths ${eco_stage}_before
set figures [dict create renamed_diodes $renamed_diodes]
dict for {name value} [dict merge [corner_slack] [electrical_figures]] {
    dict set figures extracted_before_$name $value
}
est::set_parasitics_src placement
set places [instance_places]

mark "parasitics"

# Nets with a pin over its slew or capacitance limit, from the checks'
# report of violators. Every violator that the count gives must be read.
proc violating_nets {} {
    sta::with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    set nets [dict create]
    set pins 0
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
            continue
        }
        incr pins
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "eco3: the violator report names no pin $name"
        }
        set net [$iterm getNet]
        dict set nets [$net getName] $net
    }
    set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$pins < $counted} {
        error "eco3: $counted violators counted, $pins read from the report"
    }
    return [dict values $nets]
}

# Split a net between its driver and its far loads: the loads further
# from the driver than half the farthest go to a buffer halfway between
# the driver and their centre. A net shorter than the minimum is left.
set split_master sky130_fd_sc_hd__buf_8
set split_min_um 300.0
proc split_net {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        puts "eco3: [$net getName] has no driver, left"
        return 0
    }
    lassign [lrange [$driver getAvgXY] 1 2] dx dy
    set loads {}
    set far 0
    foreach iterm [loads_of $net] {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        lappend loads [list $iterm $distance $x $y]
        set far [expr {max($far, $distance)}]
    }
    if {$far < $::split_min_um * $::dbu} {
        puts [format "eco3: %s reaches %.0f um only, left" [$net getName] [expr {$far / double($::dbu)}]]
        return 0
    }
    set group [lmap load $loads {if {[lindex $load 1] > $far / 2} {set load} else {continue}}]
    set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / double([llength $group])}]
    set name [regsub -all {[^A-Za-z0-9]+} [$net getName] _]_split
    set buffer [add_cell $name $::split_master [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]]
    set feed [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed
    foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $feed
    }
    puts [format "eco3: %s, %.0f um long, split by %s: %d of its %d loads moved" [$net getName] \
        [expr {$far / double($::dbu)}] $name [llength $group] [llength $loads]]
    return 1
}
set split 0
foreach net [violating_nets] {
    incr split [split_net $net]
}
dict set figures split_nets $split

mark "long nets split"

# Spare flops more than 0.40 ns late of the core registers' mean at ss:
# the clock pin goes to the leaf net within 400 um that brings the flop
# nearest the mean. The own clock check's and sign-off's window is 0.5 ns,
# and the release keeps 0.45 ns. In rel8 the spares on the top edge stood
# 0.58 to 0.83 ns late behind the routed leaf step's buffers for far
# pins, and within 300 um no leaf brought two of them below +0.60 ns. On
# rel7 the leaves near spare_x1_y17_dff were its own (+0.497 ns) and one
# 259 um away (+0.449 ns on the estimate). The other two spares on its
# leaf, at +0.491 and +0.493 ns, were left, since each would add such a
# branch to the other leaf and make its registers later, while the one
# moved takes its branch off its own leaf. Only spares are moved: they
# drive nothing, so no hold path changes with their clock, while a
# functional register clocked earlier would lose hold on its fanout,
# which this stage doesn't repair. A first version hung such registers
# one tree level higher: on rel7 that took u_checker.near_sig_a[16]_reg's
# fanout to +0.015 ns of hold at ff, and the spares' long branches on the
# trunk net clknet_7_43 to 1.66 ns of slew at ss.
set window 0.5e-9
set guard 0.40e-9
set leaf_reach_um 400.0
set leaf_tries 10
sta::worst_slack_cmd max
set means [register_clock_means $macro_clock_name]
set mean [dict get $means slow]
proc leaf_nets {} {
    set leaves {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "" && [regexp {__clkbuf_\d+$} [master_of [$driver getInst]]]} {
            lappend leaves [list [$net getName] {*}[lrange [$driver getAvgXY] 1 2]]
        }
    }
    return $leaves
}
set leaves [leaf_nets]

# Take away the buffers that drove a moved spare alone, up the chain of
# nets left without a load, as the routed leaf step's buffers for a far
# spare do (rel8: the near buffers of leaves 369 and 379)
proc prune_clock_chain {net} {
    while {[llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {__clkbuf_\d+$} [master_of [$driver getInst]]]} {
            return
        }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set moved_spares 0
set late 0
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [get_full_name $pin]
    set time [scene_clock_arrival $pin $macro_clock_name slow]
    if {$time eq "" || $time - $mean <= $guard} {
        continue
    }
    incr late
    if {![string match spare_* [[$iterm getInst] getName]]} {
        puts [format "eco3: %s is %+.3f ns from the register mean, not a spare, left" $name [expr {($time - $mean) * 1e9}]]
        continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set near {}
    foreach leaf $leaves {
        lassign $leaf net_name lx ly
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance <= $leaf_reach_um * $dbu && $net ne [$iterm getNet]} {
            lappend near [list $distance $net]
        }
    }
    set home [$iterm getNet]
    set best [list [expr {abs($time - $mean)}] $home]
    foreach candidate [lrange [lsort -integer -index 0 $near] 0 [expr {$leaf_tries - 1}]] {
        reconnect_input $iterm [lindex $candidate 1]
        sta::worst_slack_cmd max
        set trial [scene_clock_arrival $pin $macro_clock_name slow]
        if {$trial ne "" && abs($trial - $mean) < [lindex $best 0]} {
            set best [list [expr {abs($trial - $mean)}] [lindex $candidate 1] $trial]
        }
    }
    reconnect_input $iterm [lindex $best 1]
    sta::worst_slack_cmd max
    if {[lindex $best 1] eq $home} {
        puts [format "eco3: %s left at %+.3f ns, no leaf within %.0f um brings it nearer" $name \
            [expr {($time - $mean) * 1e9}] $leaf_reach_um]
    } else {
        # The leaf left behind keeps a wire to this pin, which the
        # router does not see as a short (on rel7 sign-off found it on li1
        # and met1): route that leaf again too
        set wire [$home getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        prune_clock_chain $home
        incr moved_spares
        puts [format "eco3: %s from %+.3f to %+.3f ns of the register mean, on %s" $name \
            [expr {($time - $mean) * 1e9}] [expr {([lindex $best 2] - $mean) * 1e9}] [[lindex $best 1] getName]]
    }
}
check_clock_loads
dict set figures late_registers $late
dict set figures moved_spares $moved_spares

mark "late registers"

# Legalize the new cells alone, every other cell held
set statuses [placement_statuses]
set new_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        $inst setPlacementStatus PLACED
        incr new_cells
    }
}
pad_cells
detailed_placement
restore_statuses $statuses
check_placement
dict set figures new_cells $new_cells

report_paths ${eco_stage}_repair
dict for {name value} [dict merge [corner_slack] [electrical_figures]] {
    dict set figures estimated_after_$name $value
}

# Route the changed nets globally; make routes them in detail
set unrouted [unroute_changed $places]
puts "eco: $unrouted nets unrouted, $::left_nets_unrouted of them only because a pin left them"
route_unrouted_nets
dict set figures unrouted_nets $unrouted
dict set figures left_nets_unrouted $::left_nets_unrouted
write_figures ${eco_stage}_repair $figures
write_stage ${eco_stage}_route

mark "global route"
