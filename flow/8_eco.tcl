# Routed repair, in two passes
#
# The first pass (stage 8_eco) repairs the detailed routes of stage 8_drt
# on their extracted parasitics. Its changed nets are timed on Steiner
# estimates and routed again, and some come out longer than estimated: on
# rel5 the first pass left 42 slew pins and one capacitance pin over their
# limits and one setup endpoint at -0.023 ns at ss, all on nets that it
# had changed or rerouted (run signoff_rel5). The second pass (stage
# 8_eco2) repairs the first pass's routes again on their extraction, which
# the first pass writes at its end. flow/8_eco2.tcl sets the second pass's
# settings below before it sources this script.
source [file join [file dirname [info script]] backend_common.tcl]
source $flow_dir/routed_repair.tcl
source $flow_dir/macro_clock.tcl
set eco_defaults {
    eco_pass 1
    from_stage 8_drt
    eco_stage 8_eco
    diode_prefix eco_diode
    buffer_suffix input_buffer
    setup_margin 0.05
    design_margin 20
}
dict for {name value} $eco_defaults {
    if {![info exists $name]} {
        set $name $value
    }
}
open_stage $from_stage 1

# Time on the parasitics that the stage before extracted. Extraction in
# this session would leave wires that the router can't read again
# (DRT-1010). The diodes are renamed only once the parasitics, which name
# their pins, are read.
foreach corner {slow fast} {
    read_spef -corner $corner $build/${from_stage}_$corner.spef
}
set renamed_diodes [rename_diodes $diode_prefix]
report_paths ${eco_stage}_before
set figures [dict create]
dict for {name value} [dict merge [corner_slack] [electrical_figures]] {
    dict set figures extracted_before_$name $value
}

mark "parasitics"

# Time each net that the repairs change on its Steiner tree, while the
# others keep their extracted parasitics. The global routes read back from
# the database don't reach every pin, so a resizer that times changed nets
# on them stops (RSZ-0074), and global_route leaves routed nets alone.
est::set_parasitics_src placement
set places [instance_places]

# Bring the core tree's leaves within reach of the register mean, and
# then the macro clock pins to the specification's offsets, on the
# extracted routes (flow/macro_clock.tcl), ahead of the repairs, so that
# these time the registers and macros as they are then clocked
set figures [dict merge $figures [balance_register_leaves $eco_pass]]
set figures [dict merge $figures [retap_macro_clocks $eco_pass]]

mark "macro clock pins"

# Keep npc.2 between abutted cells
set replaced_cells [replace_npc_cells]
dict set figures replaced_cells $replaced_cells

# Give each macro input that the routed wires leave within 30% of the
# macro view's 0.5 ns transition limit, or over it, a buffer of its own
# beside the pin. Such a pin often shares its driver with a pin of the
# macro above or below (the signature macros' write data), and the wire
# runs 500 um round the macro on met1 and met2: repair_design times the
# changed net on a Steiner tree through the macro and left the upper
# macros' data pins at up to 0.64 ns (run rel4). The repairs below and
# the rerouting after them raised pins left alone at 0.39 to 0.45 ns to
# 0.51 to 0.58 ns (trial tr2, with a 10% margin), hence the 30%. The
# buffer stands outside the macro's edge at the pin and is legalized with
# the other changed cells. A pin that such a buffer drives already is left
# to repair_design.
set macro_pin_limit 0.5
set macro_pin_target [expr {0.7 * $macro_pin_limit}]
proc buffer_macro_inputs {target suffix} {
    set added 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [driver_of [$iterm getNet]]
            if {$driver ne "" && [string match *_input_buffer* [[$driver getInst] getName]]} {
                continue
            }
            set pin [get_pins [$inst getName]/[$mterm getName]]
            set slew_ns [get_property $pin slew_max]
            if {![string is double -strict $slew_ns] || $slew_ns <= $target} {
                continue
            }
            lassign [lrange [$iterm getAvgXY] 1 2] x y
            set gap [expr {round(2.0 * $::dbu)}]
            set sides [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
                [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
            set side [lindex [lsort -real -index 0 -stride 2 $sides] 1]
            switch $side {
                bottom {set y [expr {[$box yMin] - $gap - 2720}]}
                top {set y [expr {[$box yMax] + $gap}]}
                left {set x [expr {[$box xMin] - $gap - 5000}]}
                right {set x [expr {[$box xMax] + $gap}]}
            }
            set label [regsub -all {[^A-Za-z0-9]+} [$inst getName]_[$mterm getName] _]
            set buffer [add_cell ${label}_$suffix sky130_fd_sc_hd__buf_4 $x $y]
            set net [$iterm getNet]
            set feed [odb::dbNet_create $::block ${label}_input]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $feed
            $iterm disconnect
            $iterm connect $feed
            puts [format "eco: %s/%s at %.3f ns, buffered on its %s side" [$inst getName] [$mterm getName] $slew_ns $side]
            incr added
        }
    }
    return $added
}
dict set figures macro_input_buffers [buffer_macro_inputs $macro_pin_target $buffer_suffix]

# Repair slew, capacitance and fanout at both corners, with a margin for
# the difference between the flow's extraction and estimates and
# sign-off's extraction. At 10% two drivers stayed over their capacitance
# limit and output buffers behind diode-laden nets over the slew limit at
# sign-off (run signoff_rel2b), by up to 8%.
repair_design -slew_margin $design_margin -cap_margin $design_margin

mark "repair_design"

# Unroute the nets that changed so far. Once the design is routed no more,
# repair_timing keeps the Steiner estimates. If nothing changed, it would
# time on the global routes, so it only sizes and swaps pins then.
set unrouted [unroute_changed $places]
set timing_moves {}
if {[design_is_routed]} {
    set timing_moves -skip_buffering
}

# Repair setup, then hold with delay cells alone
# The hold margin covers the typical corner, which the flow doesn't time:
# there sign-off found a path 5 ps worse than at the fast corner (run
# signoff_rel2b), and rerouting took up to 50 ps off the estimate here.
set hold_margin 0.1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 50 {*}$timing_moves
set plain_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__bufbuf_* */sky130_fd_sc_hd__clkbuf_*}]
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__clkdlybuf4s*}]
set_dont_use $plain_buffers
unset_dont_use $delay_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$timing_moves

# Repair hold in scan shift as well. Its SDC times the crossings with the
# specification's 1.5 ns between the two clock pins, which the functional
# SDC leaves without a hold check, and otherwise only the tree stage
# repairs them, on placement estimates. The functional bounds on the
# crossings stay, so that the delay cells keep within them.
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
read_sdc [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
set_propagated_clock [all_clocks]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$timing_moves
dict for {name value} [corner_slack] {
    dict set figures estimated_shift_$name $value
}

# Read the functional SDC back, without the shift SDC's skew between the
# clocks and its held resets
unset_clock_uncertainty -setup -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_clock_uncertainty -setup -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
unset_case_analysis [get_ports {rst_n ring_rst_n}]
read_flow_constraints

unset_dont_use $plain_buffers
set_dont_use $dont_use_cells
report_paths ${eco_stage}_repair
dict for {name value} [dict merge [corner_slack] [electrical_figures]] {
    dict set figures estimated_after_$name $value
}

mark "repair_timing"

# Legalize new and changed cells and the cells in a window around each,
# 20 um on a side. The others are LOCKED for the placer and get their
# status back after it. With every unchanged cell LOCKED, upsized cells
# in the packed channels moved up to 270 um. Changed cells are PLACED for
# it, even those that an antenna repair left FIRM, and tie cells too, so
# that their padding can be met. Taps stay LOCKED: the legalizer moved
# them by up to 11 um. Returns the furthest move in um.
proc legalize_changed {places} {
    set window [expr {round(20.0 * $::dbu)}]
    set busy [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [instance_state $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                dict set busy [expr {$x / $window + $dx}],[expr {$y / $window + $dy}] 1
            }
        }
    }
    set statuses [placement_statuses]
    set free_places [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] in {FIXED COVER} || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[master_of $inst] ne $::tap_cell && ([dict exists $busy [expr {$x / $window}],[expr {$y / $window}]]
                || [master_of $inst] eq $::tie_cell)} {
            $inst setPlacementStatus PLACED
            dict set free_places $name [list $x $y]
        } else {
            $inst setPlacementStatus LOCKED
        }
    }
    puts "eco: [dict size $free_places] cells free to move"
    pad_cells
    detailed_placement

    # List the cells that moved furthest
    set moves {}
    dict for {name place} $free_places {
        lassign $place x0 y0
        lassign [[$::block findInst $name] getLocation] x y
        lappend moves [list [expr {(abs($x - $x0) + abs($y - $y0)) / double($::dbu)}] $name]
    }
    set moves [lsort -real -decreasing -index 0 $moves]
    foreach move [lrange $moves 0 4] {
        puts [format "eco: %s moved %.1f um" [lindex $move 1] [lindex $move 0]]
    }

    restore_statuses $statuses

    # Legalize once more with every cell free that was, where cells still
    # overlap or miss their padding
    if {[catch {check_placement -verbose} message]} {
        puts "eco: $message after legalizing the changed cells alone, legalizing again"
        detailed_placement
        check_placement
    }
    return [format %.1f [lindex $moves 0 0]]
}
dict set figures legalization_max_move_um [legalize_changed $places]

# Repair setup and hold again on the legal places, and legalize what that
# changed
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 50 {*}$timing_moves
set_dont_use $plain_buffers
unset_dont_use $delay_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$timing_moves

# Repair hold in scan shift as well. Its SDC times the crossings with the
# specification's 1.5 ns between the two clock pins, which the functional
# SDC leaves without a hold check, and otherwise only the tree stage
# repairs them, on placement estimates. The functional bounds on the
# crossings stay, so that the delay cells keep within them.
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
read_sdc [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
set_propagated_clock [all_clocks]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$timing_moves
dict for {name value} [corner_slack] {
    dict set figures estimated_shift_$name $value
}

# Read the functional SDC back, without the shift SDC's skew between the
# clocks and its held resets
unset_clock_uncertainty -setup -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_clock_uncertainty -setup -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
unset_case_analysis [get_ports {rst_n ring_rst_n}]
read_flow_constraints

unset_dont_use $plain_buffers
set_dont_use $dont_use_cells
dict set figures second_legalization_max_move_um [legalize_changed $places]
report_paths ${eco_stage}_legal
dict for {name value} [dict merge [corner_slack] [electrical_figures]] {
    dict set figures estimated_legal_$name $value
}

mark "legalization"

# Unroute every net whose pins changed or moved, then route those again
# globally. The incremental mode serves no better here: open during
# repair_timing, it stops on a removed buffer (GRT-0703), and it would
# route only the nets that legalization moved.
incr unrouted [unroute_changed $places]
puts "eco: $unrouted nets unrouted, $::left_nets_unrouted of them only because a pin left them"
route_unrouted_nets
dict set figures unrouted_nets $unrouted
dict set figures left_nets_unrouted $::left_nets_unrouted

mark "global route"

# Route in detail in a session of its own, flow/8_route.tcl, which repairs
# antennas too and writes the stage. A session that stops on a pin without
# access point (DRT-1231) moves that pin's cell, writes the database and
# exits with code 3 (flow/drt_access.tcl), and a new session goes on from
# there.
dict set figures renamed_diodes $renamed_diodes
write_figures ${eco_stage}_repair $figures
write_stage ${eco_stage}_route
set ::env(ECO_STAGE) $eco_stage
set ::env(ECO_PASS) $eco_pass
set ::env(ECO_DIODE_PREFIX) $diode_prefix
set max_route_sessions 4
for {set session 1} {1} {incr session} {
    set ::env(ROUTE_SESSION) $session
    set status 0
    if {[catch {exec openroad -no_init -no_splash -exit $flow_dir/8_route.tcl >@ stdout 2>@ stderr} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} {
            error "eco: route session $session failed: $message"
        }
        set status [lindex $code 2]
    }
    if {$status == 0} {
        break
    }
    if {$status != 3 || $session == $max_route_sessions} {
        error "eco: route session $session ended with exit code $status"
    }
    puts "eco: route session $session moved a cell, session [expr {$session + 1}] goes on"
}
