# A1 metal-only ECO
source [file join [file dirname [info script]] .. flow backend_common.tcl]
source $flow_dir/guides.tcl
source $flow_dir/antenna_lift.tcl

# Open A0's final database, with each cell's own access points from
# eco/a1_pin_access.py, and the flow's constraints
# A session that resumes the route after a stop (A1_RESUME set to 1, see
# route_eco below) opens the database and state that the stopped session
# wrote, and skips the edits.
set start_odb $::env(A1_START_ODB)
set resume_db $::env(FLOW_BUILD)/a1_resume.odb
set resume_state $::env(FLOW_BUILD)/a1_resume_state.tcl
set resume [expr {[info exists ::env(A1_RESUME)] && $::env(A1_RESUME)}]
if {$resume} {
    read_db $resume_db
} else {
    file delete -force $resume_db $resume_state
    read_db $::env(A1_ACCESS_ODB)
}
source $flow_dir/rc.tcl
set clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: read $start_odb"

# Record every instance's master, place and orientation
proc placement_record {} {
    set record {}
    foreach inst [$::block getInsts] {
        lassign [$inst getLocation] x y
        dict set record [$inst getName] \
            [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}
if {!$resume} {
    set a0_placement [placement_record]
}
if {!$resume} {
    puts "eco: [dict size $a0_placement] instances recorded"
}

# Stop on any instance that was added, removed, moved, turned or resized
proc check_placement_frozen {} {
    set now [placement_record]
    set differences {}
    dict for {name entry} $::a0_placement {
        if {![dict exists $now $name]} {
            lappend differences "$name removed"
        } elseif {[dict get $now $name] ne $entry} {
            lappend differences "$name was {$entry}, is {[dict get $now $name]}"
        }
    }
    dict for {name entry} $now {
        if {![dict exists $::a0_placement $name]} {
            lappend differences "$name added"
        }
    }
    if {[llength $differences] > 0} {
        foreach line [lrange $differences 0 19] {
            puts "eco: FAIL placement $line"
        }
        error "eco: [llength $differences] instances differ from A0"
    }
    puts "eco: placement check passed, [dict size $now] instances as in A0"
}

# Show the placement check failing on a moved fill cell
if {[info exists ::env(A1_ECO_SELFTEST)]} {
    foreach inst [$block getInsts] {
        if {[string match *__fill_* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 460}] $y
            puts "eco: selftest moved [$inst getName] by one site"
            break
        }
    }
    check_placement_frozen
    exit 0
}

# Via on li1 at each place: its net and its pad on li1
proc li1_vias {} {
    set vias [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
            } else {
                continue
            }
            if {[[$via getBottomLayer] getName] ne "li1"} {
                continue
            }
            lassign [$decoder getPoint] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "li1"} {
                    set pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            dict set vias [list $x $y] [list $net $pad]
        }
        rename $decoder ""
    }
    return $vias
}
if {!$resume} {
    set a0_vias [li1_vias]
    puts "eco: [dict size $a0_vias] vias on li1 in A0"
}

# Netlist queries
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}
proc is_storage {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {__(s|e|se)?df|__dl[xr]|__s?dlclkp} [$master getName]]}
}
proc is_diode {inst} {
    string match *__diode_* [master_of $inst]
}
proc location {inst} {
    $inst getLocation
}
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc centre {points} {
    set xs 0
    set ys 0
    foreach point $points {
        lassign $point x y
        incr xs $x
        incr ys $y
    }
    list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]
}

# A net and every net behind buffers on it
proc buffer_tree {net} {
    set nets [list $net]
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[is_buffer $inst]} {
            lappend nets {*}[buffer_tree [[$inst findITerm X] getNet]]
        }
    }
    return $nets
}

# Input pins of a tree's logic, leaving out buffers and diodes
proc leaf_loads {net} {
    set leaves {}
    foreach tree_net [buffer_tree $net] {
        foreach load [loads_of $tree_net] {
            set inst [$load getInst]
            if {![is_buffer $inst] && ![is_diode $inst]} {
                lappend leaves $load
            }
        }
    }
    return $leaves
}

# Logic cells in the fan-in of a pin, up to registers and macros
proc fanin_cone {iterm depth} {
    set cone {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return $cone
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return $cone
    }
    set inst [$driver getInst]
    if {[is_storage $inst]} {
        return $cone
    }
    lappend cone $inst
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            lappend cone {*}[fanin_cone $pin [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $cone]
}

# Registers and macros that a cell's output reaches
proc fanout_storage {inst} {
    set reached {}
    set seen [dict create]
    set front [list $inst]
    while {[llength $front] > 0} {
        set next {}
        foreach cell $front {
            foreach pin [$cell getITerms] {
                if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$pin getNet] getBTerms]] > 0} {
                    lappend reached "port [[$pin getNet] getName]"
                }
                foreach load [loads_of [$pin getNet]] {
                    set target [$load getInst]
                    if {[dict exists $seen [$target getName]]} {
                        continue
                    }
                    dict set seen [$target getName] 1
                    if {[is_storage $target]} {
                        lappend reached [$target getName]
                    } elseif {![is_diode $target]} {
                        lappend next $target
                    }
                }
            }
        }
        set front $next
    }
    lsort -unique $reached
}

# Stop unless a cell's output reaches exactly the named registers
proc expect_reach {inst registers} {
    set reached [fanout_storage $inst]
    if {$reached ne [lsort $registers]} {
        error "eco: [$inst getName] reaches {$reached}, expected {$registers}"
    }
}

# The net of a tree that comes nearest to a point. Nets whose driver has
# drive strength 1 are passed over while the tree has others: the wire to
# a spare grows such a net past its limits (on rel5's A1, place7292, a
# buf_1 on check_tile[3], carried 136 fF against 80 with a 2.5 ns slew).
proc drive_strength {net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {_(\d+)$} [master_of [$driver getInst]] -> strength]} {
        return 0
    }
    return $strength
}
proc nearest_net {nets point} {
    set strong {}
    foreach net $nets {
        if {[drive_strength $net] > 1} {
            lappend strong $net
        }
    }
    if {[llength $strong] > 0} {
        set nets $strong
    }
    set best ""
    set best_distance ""
    foreach net $nets {
        foreach pin [$net getITerms] {
            set gap [distance [location [$pin getInst]] $point]
            if {$best eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    return $best
}

# Spare gates: a gate is free while all its inputs sit on its island's tie
proc is_free_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {[$pin isInputSignal]} {
            if {$net eq "NULL" || ![string match *_tie_lo [$net getName]]} {
                return 0
            }
        } elseif {[$pin isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Places of a net's pins, leaving out some
proc pin_points {nets {skip {}}} {
    set points {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            if {[lsearch -exact $skip $pin] < 0} {
                lappend points [location [$pin getInst]]
            }
        }
    }
    return $points
}

# Take the free spare of a master that needs the least wire: the sum, over
# its connections, of the distance to the nearest point of each, the last
# connection (its loads) counted by the given weight. A spare of the
# preferred island is taken first while it lies within the reach.
set island_reach [expr {300 * $dbu}]
set taken {}
proc take_spare {master_name connections {preferred ""} {load_weight 1}} {
    set candidates {}
    foreach inst [$::block getInsts] {
        if {[master_of $inst] ne $master_name || [lsearch -exact $::taken $inst] >= 0 ||
            ![is_free_spare $inst]} {
            continue
        }
        set here [location $inst]
        set cost 0
        set weights [lreplace [lrepeat [llength $connections] 1] end end $load_weight]
        foreach points $connections weight $weights {
            set nearest ""
            foreach point $points {
                set gap [distance $here $point]
                if {$nearest eq "" || $gap < $nearest} {
                    set nearest $gap
                }
            }
            incr cost [expr {$weight * $nearest}]
        }
        set rank 1
        if {$preferred ne "" && [string match $preferred [$inst getName]] &&
            [distance $here [lindex $connections end 0]] <= $::island_reach} {
            set rank 0
        }
        lappend candidates [list $rank $cost $inst]
    }
    if {[llength $candidates] == 0} {
        error "eco: no free spare $master_name left"
    }
    set inst [lindex [lsort -index 0 -integer [lsort -index 1 -integer $candidates]] 0 2]
    lappend ::taken $inst
    return $inst
}

# Touched nets are rerouted
set touched {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

# Move a pin to another net
set moved_pins {}
proc move_pin {iterm net} {
    lappend ::moved_pins $iterm
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Wire a spare: its inputs from the given nets, its output to a new net.
# Its tie connections are removed and the spare stays dont_touch.
set used {}
proc wire_spare {inst change inputs output_name} {
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        move_pin $iterm $net
        $tie setDoNotTouch 1
    }
    set output [odb::dbNet_create $::block $output_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    touch $output
    $inst setDoNotTouch 1
    lassign [location $inst] x y
    lappend ::used [list $change [$inst getName] [master_of $inst] \
        [format %.1f [expr {$x / double($::dbu)}]] [format %.1f [expr {$y / double($::dbu)}]] $output_name]
    puts "eco: change $change uses [$inst getName] ([master_of $inst]) for $output_name"
    return $output
}

# Edit and route globally, unless this session resumes the route
if {!$resume} {

# Open incremental global routing with the settings of the flow's route
set_routing_layers -signal $routing_layers -clock $routing_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1
global_route -start_incremental

mark "incremental routing opened"

# Change 1: the near-full compare
# A0 flags w_new >= 480, bit 9 or bits 8 to 5 all set. A1 flags w_new >= 472,
# so the compare's bit 5 becomes bit5 | (bit4 & bit3). With h = nand(bit4,
# bit3), that is a mux2 of bit5 where h is high and bit4, which is then 1.
set near_full_reg [find_inst u_list_writer.near_full_reg]
set near_full_cone [fanin_cone [$near_full_reg findITerm D] 8]
set bit5 [find_net {u_list_writer.w_new\[5\]}]
set bit4 [find_net {u_list_writer.w_new\[4\]}]
set bit3 [find_net {u_list_writer.w_new\[3\]}]
set compare_pins {}
foreach load [loads_of $bit5] {
    if {[lsearch -exact $near_full_cone [$load getInst]] >= 0} {
        lappend compare_pins $load
    }
}
if {[llength $compare_pins] != 1} {
    error "eco: expected one pin of w_new\[5\] in the near-full compare, found [llength $compare_pins]"
}
set compare_pin [lindex $compare_pins 0]
set compare_cell [$compare_pin getInst]
expect_reach $compare_cell [list [$near_full_reg getName]]
puts "eco: near-full compare takes bit 5 at [$compare_cell getName]/[[$compare_pin getMTerm] getName]"

set compare_point [list [location $compare_cell]]
set nand [take_spare sky130_fd_sc_hd__nand2_1 [list [pin_points $bit4] [pin_points $bit3] $compare_point]]
set both_low [wire_spare $nand 1 [list A $bit4 B $bit3] a1_near_full_bit43_n]
set mux [take_spare sky130_fd_sc_hd__mux2_1 \
    [list [pin_points $bit4] [pin_points $bit5] [list [location $nand]] $compare_point]]
set bit5_or [wire_spare $mux 1 [list A0 $bit4 A1 $bit5 S $both_low] a1_near_full_bit5]
move_pin $compare_pin $bit5_or

# Change 2: the tile index in the seed
set seed_bits 9

# Folds: one XOR2 a bit for the sweep selects of both banks of both folds.
# Their clear_tile counters start together on clear_start and count alike,
# so both folds take the copy of the fold whose island is nearer. The gate
# goes on the net of clear_seed's buffer tree that is the last one common
# to the four selects.
proc subtree_holds {net pins} {
    set leaves [leaf_loads $net]
    foreach pin $pins {
        if {[lsearch -exact $leaves $pin] < 0} {
            return 0
        }
    }
    return 1
}
proc common_net {net pins} {
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[is_buffer $inst]} {
            set below [[$inst findITerm X] getNet]
            if {[subtree_holds $below $pins]} {
                return [common_net $below $pins]
            }
        }
    }
    return $net
}
proc island_centre {pattern} {
    set points {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend points [location $inst]
        }
    }
    centre $points
}
# Group the loads that one gate can drive. An xor2_1 drives about 40 fF at
# ss, and a load 130 um from the others took its slew to 1.85 ns against
# 1.49 (rel10's A1, a1_sweep_tile_seed_2). Loads farther than the reach
# from those nearest the fold's island get a second gate of their own,
# placed by the wire that it drives: a first trial that counted all its
# wires alike put it in the fold's island, 140 um from its load.
set group_reach [expr {60 * $dbu}]
set far_load_weight 4
proc load_groups {loads island} {
    set near {}
    set far {}
    set anchor ""
    foreach load [lsort -command [list closer_to $island] $loads] {
        set here [location [$load getInst]]
        if {$anchor eq ""} {
            set anchor $here
        }
        if {[distance $here $anchor] <= $::group_reach} {
            lappend near $load
        } else {
            lappend far $load
        }
    }
    if {[llength $far] == 0} {
        return [list $near]
    }
    list $near $far
}
proc closer_to {point a b} {
    expr {[distance [location [$a getInst]] $point] - [distance [location [$b getInst]] $point]}
}
for {set bit 0} {$bit < $seed_bits} {incr bit} {
    set seed [find_net "clear_seed\\\[$bit\\\]"]
    set pins {}
    foreach load [leaf_loads $seed] {
        if {[string match u_fold_?/* [[$load getInst] getName]]} {
            lappend pins $load
        }
    }
    if {[llength $pins] != 4 || [llength [leaf_loads $seed]] != 4} {
        error "eco: expected clear_seed\[$bit\] to feed the four sweep selects alone"
    }
    set common [common_net $seed $pins]
    set moved {}
    set points {}
    foreach load [loads_of $common] {
        if {![is_diode [$load getInst]]} {
            lappend moved $load
            lappend points [location [$load getInst]]
        }
    }
    set point [centre $points]
    set fold ""
    foreach candidate {u_fold_a u_fold_b} {
        set gap [distance [island_centre spare_${candidate}_sweep_xor_*] $point]
        if {$fold eq "" || $gap < $fold_gap} {
            set fold $candidate
            set fold_gap $gap
        }
    }
    set tile_reg [find_inst "$fold/clear_tile\\\[$bit\\\]_reg"]
    set tile_tree [buffer_tree [[$tile_reg findITerm Q] getNet]]
    set island [island_centre spare_${fold}_sweep_xor_*]
    set groups [load_groups $moved $island]
    set name a1_sweep_tile_seed_$bit
    foreach group $groups {
        set group_points {}
        foreach load $group {
            lappend group_points [location [$load getInst]]
        }
        set preferred spare_${fold}_sweep_xor_*
        set load_weight 1
        if {$group ne [lindex $groups 0]} {
            set preferred ""
            set load_weight $far_load_weight
        }
        set xor [take_spare sky130_fd_sc_hd__xor2_1 \
            [list [pin_points $common $moved] [pin_points $tile_tree] $group_points] $preferred $load_weight]
        set tile_net [nearest_net $tile_tree [location $xor]]
        set mixed [wire_spare $xor 2 [list A $common B $tile_net] $name]
        foreach load $group {
            move_pin $load $mixed
        }
        set name a1_sweep_tile_seed_${bit}_far
    }
}

# Checker: disp_seed exists only inside the check signature's select,
# which takes each bank's seed on a gate of its own. Each of the two
# gets an XOR2 with check_tile.
for {set bit 0} {$bit < $seed_bits} {incr bit} {
    set sig_reg [find_inst "u_checker.check_sig\\\[$bit\\\]_reg"]
    set cone [fanin_cone [$sig_reg findITerm D] 4]
    set tile_reg [find_inst "u_checker.check_tile\\\[$bit\\\]_reg"]
    foreach bank {0 1} {
        set copy_reg [find_inst "u_bank_ctrl.seed_copy$bank\\\[$bit\\\]_reg"]
        set pins {}
        foreach load [leaf_loads [[$copy_reg findITerm Q] getNet]] {
            if {[lsearch -exact $cone [$load getInst]] >= 0} {
                lappend pins $load
            }
        }
        if {[llength $pins] != 1} {
            error "eco: expected one pin of seed_copy$bank\[$bit\] before check_sig\[$bit\], found [llength $pins]"
        }
        set pin [lindex $pins 0]
        expect_reach [$pin getInst] [list [$sig_reg getName]]
        set tile_tree [buffer_tree [[$tile_reg findITerm Q] getNet]]
        set xor [take_spare sky130_fd_sc_hd__xor2_1 [list [pin_points [$pin getNet] [list $pin]] \
            [pin_points $tile_tree] [list [location [$pin getInst]]]] spare_u_checker_seed_xor_*]
        set tile_net [nearest_net $tile_tree [location $xor]]
        set mixed [wire_spare $xor 2 [list A [$pin getNet] B $tile_net] a1_check_tile_seed${bank}_$bit]
        move_pin $pin $mixed
    }
}

puts "eco: [llength $used] spares wired, [llength $touched] nets touched"
foreach change {1 2} {
    set count [llength [lsearch -all -index 0 $used $change]]
    puts "eco: change $change uses $count spare gates"
    if {$count > 30} {
        error "eco: change $change needs $count spare gates, more than 30"
    }
}
check_placement_frozen

mark "netlist edits"

# Reroute the touched nets: drop their wires, route them globally, then
# in detail. Only met1 and up are routing layers, so li1 keeps its shapes.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/a1_grt_congestion.rpt -verbose

mark "global route"

# Block one pin for the resume test
# Only make a1-resume-selftest sets A1_TEST_BLOCK_PIN to 1. The compare
# pin's own access points then go 1 um below the die, so the routing
# window that holds the pin holds none of them and the router stops on it
# with DRT-1231. eco/a1_pin_access.py makes a pin's own points in one run,
# so they follow its preferred point by id.
if {[info exists ::env(A1_TEST_BLOCK_PIN)] && $::env(A1_TEST_BLOCK_PIN) eq "1"} {
    set first [lindex [$compare_pin getPrefAccessPoints] 0]
    set access_pin [$first getMPin]
    set below [expr {[[$block getDieArea] yMin] - $dbu - [lindex [location $compare_cell] 1]}]
    set blocked 0
    for {set id [$first getId]} {1} {incr id} {
        set point [odb::dbAccessPoint_getAccessPoint $block $id]
        if {$point eq "NULL" || [$point getMPin] ne $access_pin} {
            break
        }
        $point setPoint [odb::new_Point [lindex [$point getPoint] 0] $below]
        incr blocked
    }
    puts "eco: test moved $blocked access points of [$compare_cell getName]/[[$compare_pin getMTerm] getName]\
        ([[$compare_pin getNet] getName]) below the die"
}

} else {
    # State of the stopped session: A0's placement and vias on li1, the
    # spares used, the touched nets and the moved pins
    source $resume_state
    set a0_vias [dict create]
    dict for {point entry} $a0_via_names {
        lassign $entry name pad
        dict set a0_vias $point [list [find_net $name] $pad]
    }
    set touched [lmap name $touched_names {find_net $name}]
    set moved_pins [lmap pin $moved_pin_names {[find_inst [lindex $pin 0]] findITerm [lindex $pin 1]}]
    puts "eco: resumed from $resume_db, [llength $used] spares, [llength $touched] nets touched"
}

# Route in detail and check antennas. No diode can be added, so the nets
# that break a rule are compared with A0's list from its detailed route.
# The router takes the access points stored in the database, so each pin
# is reached through A0's via.

# Route. The router can stop with DRT-1231 on a pin of a net that the
# ECO did not touch (seen on the A0 of rel5, u_prim_in.dropped[11]_reg's
# RESET_B, a pin on met1): that net's wires are destroyed too and the cell
# gets its class's access points back. Routing again in the same session
# then ended with 310 shorts between the seed nets that stayed through
# every iteration (rel5's A1), as the routed repair's second pass ended
# with 1,209 (trial tr4). So the session writes its database and state and
# ends with exit code 3, and make starts a session that resumes from them.
proc save_resume_state {} {
    set file [open $::resume_state w]
    puts $file "# State of a stopped A1 route session, written by eco/a1_eco.tcl"
    puts $file [list set a0_placement $::a0_placement]
    set names [dict create]
    dict for {point entry} $::a0_vias {
        lassign $entry net pad
        dict set names $point [list [$net getName] $pad]
    }
    puts $file [list set a0_via_names $names]
    puts $file [list set used $::used]
    puts $file [list set touched_names [lmap net $::touched {$net getName}]]
    puts $file [list set moved_pin_names [lmap iterm $::moved_pins \
        {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    close $file
}
proc route_eco {report} {
    utl::teeStringBegin
    set stopped [catch {detailed_route -no_pin_access -output_drc $report -drc_report_iter_step 10 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$stopped} {
        return
    }
    set pins [regexp -all -inline -line {DRT-1231\]\s+Pin\s+(\S+)\s+does not have access point} $log]
    if {[llength $pins] == 0} {
        error "eco: detailed route stopped: $message"
    }
    foreach {line pin} $pins {
        set cut [string last / $pin]
        set inst [find_inst [string range $pin 0 [expr {$cut - 1}]]]
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        # Give the cell its class's access points back, which A0's
        # router used
        set kept [odb::dbIntProperty_find $inst a0_pin_access_idx]
        if {$kept ne "NULL"} {
            $inst setPinAccessIdx [$kept getValue]
        }
        puts "eco: route stopped on $pin without access point (DRT-1231), [$net getName] unrouted,\
            [$inst getName] back on its class's access points"
    }
    write_db $::resume_db
    save_resume_state
    puts "eco: $::resume_db written, a new session resumes the route"
    exit 3
}

# A0's antenna nets, from the report of its antenna repair
set a0_antennas [antenna_list [file dirname $start_odb]/reports/8_ant2_antennas.rpt]
set violation_report $reports/a1_drt_violations.rpt
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    route_eco $violation_report
    set violations [drt::detailed_route_num_drvs]
    if {![design_is_routed]} {
        write_db $build/a1_failed.odb
        error "eco: the design is not fully routed; see $violation_report and a1_failed.odb"
    }
    set antenna_report $reports/a1_antennas_$round.rpt
    set antenna_nets [check_antennas -report_file $antenna_report]
    file copy -force $antenna_report $reports/a1_antennas.rpt
    set new_antennas {}
    foreach entry [antenna_list $antenna_report] {
        if {[lsearch -exact $a0_antennas $entry] < 0} {
            lappend new_antennas [string range $entry 5 end]
        }
    }
    puts "eco: route $round, $violations router violations, $antenna_nets antenna nets\
        ([llength $a0_antennas] in A0), new: $new_antennas"
    mark "detailed route $round"
    if {[llength $new_antennas] == 0 || $round == $antenna_rounds} {
        break
    }
    set broken_layers [antenna_layers $antenna_report]
    foreach name $new_antennas {
        set net [find_net $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set layers [dict get $broken_layers $name]
        lift_antenna_runs $net $layers

        # Lower the runs of the top layer, which has no layer above it. Two
        # layers down the side walls are two thirds as tall (rel10's A1,
        # clear_seed[6] on met5).
        set top [lindex [split $routing_layers -] end]
        if {$top in $layers} {
            set level [[[[ord::get_db] getTech] findLayer $top] getRoutingLevel]
            set below [[[[ord::get_db] getTech] findRoutingLayer [expr {$level - 2}]] getName]
            set runs [move_guide_runs $net $top $below]
            puts "antenna: [$net getName] breaks the rule on $top, guide runs from $top to $below: $runs"
        }
    }
}
if {$violations > 0} {
    puts "eco: WARNING $violations router violations after $round routes, see $violation_report"
}

mark "antenna check"

# Compare the vias on li1 with A0's. A via that moved or is new leaves
# li1 as it was only while its pad lies inside the cell's pin.
proc pin_li1 {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set width [$master getWidth]
    set height [$master getHeight]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "li1"} {
                continue
            }
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            if {[$inst getOrient] in {MX R180}} {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            if {[$inst getOrient] in {MY R180}} {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            lappend boxes [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
        }
    }
    return $boxes
}
proc outside_boxes {rects box} {
    lassign $box bx1 by1 bx2 by2
    set pieces {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1} {
            lappend pieces $rect
            continue
        }
        set low [expr {max($y1, $by1)}]
        set high [expr {min($y2, $by2)}]
        foreach {keep piece} [list [expr {$y1 < $by1}] [list $x1 $y1 $x2 $by1] \
                [expr {$y2 > $by2}] [list $x1 $by2 $x2 $y2] \
                [expr {$x1 < $bx1}] [list $x1 $low $bx1 $high] \
                [expr {$x2 > $bx2}] [list $bx2 $low $x2 $high]] {
            if {$keep} {
                lappend pieces $piece
            }
        }
    }
    return $pieces
}
proc pad_pin {net pad} {
    foreach iterm [concat [$net getITerms] $::moved_pins] {
        set rest [list $pad]
        foreach box [pin_li1 $iterm] {
            set rest [outside_boxes $rest $box]
        }
        if {$rest ne [list $pad]} {
            return [list $iterm [expr {[llength $rest] > 0}]]
        }
    }
    return [list NULL 1]
}

# Restore a pad of A0 that stood out of its pin and lost its via, as a
# patch on li1 alone on the net that holds the pin now. A pin that A0
# reached twice is reached once after a new route.
proc restore_pad {iterm point pad} {
    set wire [[$iterm getNet] getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create [$iterm getNet]]
    }
    lassign $point x y
    lassign $pad x1 y1 x2 y2
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath [[[ord::get_db] getTech] findLayer li1] ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    $encoder end
    rename $encoder ""
}

set a1_vias [li1_vias]
set vias_moved 0
set pads_restored 0
set pads_outside 0
foreach {change from to} [list removed $a0_vias $a1_vias added $a1_vias $a0_vias] {
    dict for {point entry} $from {
        if {[dict exists $to $point]} {
            continue
        }
        incr vias_moved
        lassign $entry net pad
        lassign [pad_pin $net $pad] iterm outside
        if {!$outside} {
            continue
        }
        set place "$point ([$net getName])"
        if {$iterm ne "NULL"} {
            set place "$point on [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([$net getName])"
        }
        if {$change eq "removed" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            restore_pad $iterm $point $pad
            incr pads_restored
            puts "eco: li1 pad of A0 restored at $place"
        } else {
            incr pads_outside
            puts "eco: FAIL li1 changes where a via was $change at $place"
        }
    }
}
puts "eco: $vias_moved vias on li1 removed or added, $pads_restored pads of A0 restored,\
    $pads_outside changes of li1 left"

mark "li1 check"

# Connect supplies and stop on any placement change
global_connect
check_placement
check_placement_frozen

# Write the final views. The DEF and database go out before extraction,
# which drops the router's patches.
set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
write_db $build/6_final.odb.tmp
file rename -force $build/6_final.odb.tmp $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build/6_final.v

mark "final views"

# Extract each corner with the kit's rules
set rules_dir $pdk/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build/6_final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final_$corner.spef
}

mark "extraction"

# Report the spares and the figures
set file [open $reports/a1_spares.txt w]
puts $file "change instance master x_um y_um output_net"
foreach entry $used {
    puts $file [join $entry " "]
}
close $file
report_paths a1_eco
set figures [corner_slack]
dict set figures spares_change1 [llength [lsearch -all -index 0 $used 1]]
dict set figures spares_change2 [llength [lsearch -all -index 0 $used 2]]
dict set figures nets_touched [llength $touched]
dict set figures router_violations $violations
dict set figures antenna_nets $antenna_nets
dict set figures antenna_nets_new [llength $new_antennas]
dict set figures li1_vias_moved $vias_moved
dict set figures li1_pads_restored $pads_restored
dict set figures li1_changes_left $pads_outside
write_figures a1_eco $figures
