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
# top-left leaves of the tree are its latest. This stage times the
# extraction of the stage before, brings late register leaves back
# towards the mean, sizes and swaps on paths near a setup miss, sizes
# clock buffers over their slew, splits each long net that is
# over its slew or capacitance limit with a buffer, moves each spare flop
# at the clock window's late edge to a nearby leaf where that brings it
# nearer the mean, legalizes the new cells alone and routes the changed
# nets again. Detailed routing runs in sessions of flow/8_route.tcl, which
# make starts.
#
# It runs twice: as 8_eco3 on the second pass's extraction, and as 8_eco4
# on the extraction of 8_eco3, since a swap is timed without the wires
# of its nets. The second round swaps no input and moves no leaf, branch
# or spare flop.
source [file join [file dirname [info script]] backend_common.tcl]
source $flow_dir/routed_repair.tcl
source $flow_dir/macro_clock.tcl
set from_stage $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
set first_round [expr {$::env(ECO_ROUND) == 1}]
open_stage $from_stage 1
foreach corner {slow fast} {
    read_spef -corner $corner $build/${from_stage}_$corner.spef
}
set renamed_diodes [rename_diodes $::env(ECO_DIODE_PREFIX)]
report_paths ${eco_stage}_before
set figures [dict create renamed_diodes $renamed_diodes]
dict for {name value} [dict merge [corner_slack] [electrical_figures]] {
    dict set figures extracted_before_$name $value
}
set places [instance_places]

# Worst setup slack at ss and hold slack at ff
proc slack_pair {} {
    set figures [corner_slack]
    list [dict get $figures setup_wns_slow_ns] [dict get $figures hold_wns_fast_ns]
}

# Bring late register leaves back towards the mean at ss, on the
# extraction, in the first round. The routed leaf step times its raises on
# Steiner estimates: on rel10's A0 it hung the checker's leaves 339 to 343
# from a trunk net 1,000 um away and then added a clkbuf_2 after the hung
# buffer, which the estimate wanted, and the routes put those registers
# +0.42 to +0.58 ns late (own clock check, 17 registers over 0.5 ns). On
# b0_rel10b the latest registers sat behind clock gate copies fed by a
# slow leaf net, up to +0.70 ns. A leaf more than 0.40 ns late loses the
# delay buffers that the routed leaf step put ahead of it. A leaf still
# late has its branch moved to an earlier net of the ungated tree within
# 150 um: the clock gate above it, or the buffer that feeds that gate
# alone, or for an ungated leaf the highest buffer that drives its branch
# alone. The new arrival is read off the extraction before the change: at
# the delay buffer's input for a bypass, and at the new net's load nearest
# the moved pin for a move, since a trial edit loses the touched nets'
# parasitics and times the rest of the stage on wires too short (a first
# form that tried each edit and undid it then read leaves that it had left
# at +0.43 ns as +0.16 ns).
# A change is made only where the registers that it shifts come nearer the
# mean, aiming at 0.15 ns late, and where setup into them at ss and hold
# out of them at ff, less the shift, keep at least the lesser of the worst
# slack and 0.05 ns. Registers clocked earlier move the register mean, and
# every macro clock pin comes that much later against it, so changes are
# made from the largest gain down only while the mean's shift leaves the
# macro pins 0.02 ns of their late room: b0_rel10b's fold read pin
# u_sig_a0 clk1 had 0.005 ns left on its falling edge, and a trial that
# also split the five slowest gate-feeding nets moved the mean 0.032 ns
# and failed it. A net takes at most one moved branch, and hold into the
# registers below it must keep 0.02 ns over the bar, since the branch adds
# a load to it: in b0_rel11's first pass seven gates moved onto
# delaynet_32_core_clk (20 to 27 loads), the registers below it came
# later, and scan paths into them missed hold at ff by 0.027 ns.
set late_leaf_limit 0.40e-9
set branch_aim 0.15e-9
set branch_reach_um 150.0
set branch_tries 12
proc clock_gate_inst {inst} {
    regexp {__s?dlclkp_\d+$} [master_of $inst]
}
proc clock_buffer_inst {inst} {
    regexp {__clkbuf_\d+$} [master_of $inst]
}

# Register clock pins and the nets below a cell of the tree
proc tree_below {inst} {
    set pins {}
    set nets [dict create]
    set pending [list $inst]
    while {[llength $pending] > 0} {
        set cell [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin {X GCLK} {
            set output [$cell findITerm $pin]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            dict set nets [[$output getNet] getName] 1
            foreach iterm [loads_of [$output getNet]] {
                set load [$iterm getInst]
                if {[clock_buffer_inst $load] || [clock_gate_inst $load]} {
                    lappend pending $load
                } elseif {![[$load getMaster] isBlock] && [[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N}} {
                    lappend pins [get_pins [iterm_name $iterm]]
                }
            }
        }
    }
    list $pins $nets
}
# Earliest and latest offset from the mean of a set of clock pins at ss
proc pin_offsets {pins mean} {
    set early 1.0
    set late -1.0
    foreach pin $pins {
        set time [scene_clock_arrival $pin $::macro_clock_name slow]
        if {$time eq ""} {
            continue
        }
        set early [expr {min($early, $time - $mean)}]
        set late [expr {max($late, $time - $mean)}]
    }
    list $early $late
}
proc offset_cost {offsets} {
    lassign $offsets early late
    expr {max($late - $::branch_aim, -$early)}
}

# Nets of the ungated core tree that may take a branch, with their
# drivers' places and arrivals: driven by a clock buffer of drive 8 or
# more, with no macro on them
proc ungated_taps {} {
    set taps {}
    set pending [list [[$::block findBTerm clk] getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set macro 0
        foreach iterm [loads_of $net] {
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                set macro 1
            } elseif {[clock_buffer_inst $load]} {
                set output [[$load findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
        set driver [driver_of $net]
        if {$macro || $driver eq "" || ![regexp {__clkbuf_(8|16)$} [master_of [$driver getInst]]]} {
            continue
        }
        set time [scene_clock_arrival [get_pins [iterm_name $driver]] $::macro_clock_name slow]
        if {$time ne ""} {
            lappend taps [list $net [lrange [$driver getAvgXY] 1 2] $time]
        }
    }
    return $taps
}

# The cell whose clock input moves for a leaf: the gate above the leaf,
# if any, and then up through buffers that drive the branch alone
proc branch_head {buffer} {
    set head $buffer
    set cell $buffer
    while {1} {
        set driver [driver_of [[clock_input $cell] getNet]]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[clock_gate_inst $cell]} {
            set head $cell
            break
        }
        if {![clock_buffer_inst $cell]} {
            break
        }
    }
    while {1} {
        set net [[clock_input $head] getNet]
        set others [lmap iterm [loads_of $net] {
            if {[string match *diode* [master_of [$iterm getInst]]] || [$iterm getInst] eq $head} {continue}
            set iterm
        }]
        set driver [driver_of $net]
        if {[llength $others] > 0 || $driver eq "" || ![clock_buffer_inst [$driver getInst]]} {
            break
        }
        set head [$driver getInst]
    }
    return $head
}
proc leaf_delay_ahead {buffer} {
    set feed [[clock_input $buffer] getNet]
    set driver [driver_of $feed]
    if {$driver eq "" || [llength [loads_of $feed]] != 1 ||
            ![regexp {_leaf\d+(_raised)?_\d+$} [[$driver getInst] getName]]} {
        return ""
    }
    return [$driver getInst]
}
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
proc slack_value {value} {
    expr {[string is double -strict $value] ? $value : 1e9}
}

# Worst setup slack into, hold slack out of and hold slack into the
# registers of some clock pins
proc register_slacks {pins} {
    set setup 1e9
    set hold 1e9
    set hold_in 1e9
    foreach pin $pins {
        foreach data [get_pins -of_objects [$pin instance]] {
            set direction [get_property $data direction]
            if {$direction eq "input" && [get_property $data lib_pin_name] ni {CLK CLK_N GATE GATE_N}} {
                set setup [expr {min($setup, [slack_value [get_property $data slack_max]])}]
                set hold_in [expr {min($hold_in, [slack_value [get_property $data slack_min]])}]
            } elseif {$direction eq "output"} {
                set hold [expr {min($hold, [slack_value [get_property $data slack_min]])}]
            }
        }
    }
    list $setup $hold $hold_in
}

# A change that moves some registers' clock earlier by a shift at each
# scene, judged on the extraction: the offsets it would give, or nothing
# where it would bring them no nearer the mean or take setup or hold
# below the bar
proc judge_shift {pins offsets slow_shift fast_shift} {
    lassign $offsets early late
    set after [list [expr {$early - $slow_shift}] [expr {$late - $slow_shift}]]
    if {[offset_cost $after] >= [offset_cost $offsets] - 0.02e-9} {
        return ""
    }
    lassign [register_slacks $pins] setup hold
    if {$setup - $slow_shift * 1e9 < min($::setup_wns, 0.05) || $hold - $fast_shift * 1e9 < min($::hold_wns, 0.05)} {
        return ""
    }
    return $after
}
proc arrival_pair {pin} {
    list [scene_clock_arrival $pin $::macro_clock_name slow] [scene_clock_arrival $pin $::macro_clock_name fast]
}

# Least room that the macro clock pins have left under their late
# tolerance and falling-edge limit at a scene, as the own clock check
# measures it. A change that clocks registers earlier moves their mean
# earlier, and every macro pin comes that much later against it.
proc falling_arrival {pin scene} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator fall max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ (\S+) \S+ (\S+) v \(clock prop\)} [$path tag] -> name clock_name] ||
                $name ne $scene || $clock_name ne $::macro_clock_name} {
            continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock $clock_name] time fall]}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}
proc macro_late_room {means scene} {
    set room 1.0
    foreach iterm [macro_clock_iterms] {
        lassign [macro_clock_row $iterm $scene] offset early late fall
        set pin [get_pins [iterm_name $iterm]]
        set rise [scene_clock_arrival $pin $::macro_clock_name $scene]
        set falling [falling_arrival $pin $scene]
        if {$rise eq "" || $falling eq ""} {
            error "eco3: no clock arrival at [iterm_name $iterm] at $scene"
        }
        set mean [dict get $means $scene]
        set room [expr {min($room, $late - ($rise - $mean + $offset), $fall - ($falling - $mean + $offset))}]
    }
    return $room
}

set bypassed 0
set moved_branches 0
if {$first_round} {
    sta::worst_slack_cmd max
    set means [register_clock_means $macro_clock_name]
    set mean [dict get $means slow]
    lassign [slack_pair] setup_wns hold_wns
    set taps [ungated_taps]
    set registers [expr {[llength [all_registers -clock_pins]] - [llength [macro_clock_iterms]]}]
    set rooms [dict create]
    foreach scene {slow fast} {
        dict set rooms $scene [macro_late_room $means $scene]
    }
    puts [format "eco3: macro clock pins' late room %.3f ns at ss, %.3f ns at ff" \
        [expr {[dict get $rooms slow] * 1e9}] [expr {[dict get $rooms fast] * 1e9}]]

    # Choose every change on the untouched extraction first: bypass or
    # move, the cell, the net, the registers shifted, their offsets before
    # and after, and the shift at each scene
    set changes {}
    set heads_done {}
    set targets {}
    foreach leaf [register_leaves] {
        lassign $leaf buffer iterms
        set pins [lmap iterm $iterms {get_pins [iterm_name $iterm]}]
        set offsets [pin_offsets $pins $mean]
        if {[lindex $offsets 1] <= $late_leaf_limit} {
            continue
        }

        # The routed leaf step's delay buffer ahead of the leaf
        set delay [leaf_delay_ahead $buffer]
        if {$delay ne ""} {
            lassign [arrival_pair [get_pins [iterm_name [clock_input $buffer]]]] slow_now fast_now
            lassign [arrival_pair [get_pins [iterm_name [$delay findITerm A]]]] slow_then fast_then
            set shifts [list [expr {$slow_now - $slow_then}] [expr {$fast_now - $fast_then}]]
            set after [judge_shift $pins $offsets {*}$shifts]
            if {$after ne ""} {
                lappend changes [list bypass $buffer $delay [llength $pins] $offsets $after {*}$shifts]
                continue
            }
        }

        # The branch on an earlier net nearby
        set head [branch_head $buffer]
        if {[$head getName] in $heads_done} {
            continue
        }
        lappend heads_done [$head getName]
        set input [clock_input $head]
        set home [$input getNet]
        lassign [arrival_pair [get_pins [iterm_name $input]]] slow_now fast_now
        lassign [tree_below $head] shifted below
        set offsets [pin_offsets $shifted $mean]
        set place [lrange [$input getAvgXY] 1 2]
        set options {}
        foreach tap $taps {
            lassign $tap net where time
            if {$net eq $home || [dict exists $below [$net getName]] || $time >= $slow_now ||
                    [distance_um $where $place] > $branch_reach_um} {
                continue
            }
            set nearest ""
            foreach iterm [loads_of $net] {
                set distance [distance_um [lrange [$iterm getAvgXY] 1 2] $place]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $iterm]
                }
            }
            if {$nearest eq ""} {
                continue
            }
            lassign [arrival_pair [get_pins [iterm_name [lindex $nearest 1]]]] slow_then fast_then
            if {$slow_then eq "" || $fast_then eq ""} {
                continue
            }
            set shifts [list [expr {$slow_now - $slow_then}] [expr {$fast_now - $fast_then}]]
            set after [judge_shift $shifted $offsets {*}$shifts]
            if {$after ne ""} {
                lappend options [list [offset_cost $after] $net $after {*}$shifts]
            }
        }
        set best ""
        foreach option [lsort -real -index 0 $options] {
            lassign $option cost net after slow_shift fast_shift
            if {[$net getName] in $targets} {
                continue
            }
            lassign [register_slacks [lindex [tree_below [[driver_of $net] getInst]] 0]] setup hold hold_in
            if {$hold_in >= min($hold_wns, 0.05) + 0.02} {
                set best [list $net $after $slow_shift $fast_shift]
                lappend targets [$net getName]
                break
            }
        }
        if {$best eq ""} {
            puts [format "eco3: %s left at %+.3f ns late at most, no earlier net within %.0f um brings its\
                registers nearer" [$head getName] [expr {[lindex $offsets 1] * 1e9}] $branch_reach_um]
            continue
        }
        lassign $best net after slow_shift fast_shift
        lappend changes [list move $head $net [llength $shifted] $offsets $after $slow_shift $fast_shift]
    }

    # Make them, the largest gain first, while the register mean's shift
    # leaves the macro pins 0.02 ns of their room
    set changes [lsort -decreasing -command {apply {{a b} {
        set gain_a [expr {[offset_cost [lindex $a 4]] - [offset_cost [lindex $a 5]]}]
        set gain_b [expr {[offset_cost [lindex $b 4]] - [offset_cost [lindex $b 5]]}]
        expr {$gain_a < $gain_b ? -1 : $gain_a > $gain_b ? 1 : 0}
    }}} $changes]
    set mean_shift [dict create slow 0.0 fast 0.0]
    set kept {}
    foreach change $changes {
        lassign $change kind cell target count offsets after slow_shift fast_shift
        set trial [dict create slow [expr {[dict get $mean_shift slow] + $slow_shift * $count / $registers}] \
            fast [expr {[dict get $mean_shift fast] + $fast_shift * $count / $registers}]]
        if {[dict get $trial slow] > [dict get $rooms slow] - 0.02e-9 ||
                [dict get $trial fast] > [dict get $rooms fast] - 0.02e-9} {
            puts [format "eco3: %s left at %+.3f ns late at most, the macro pins have no room for its shift" \
                [$cell getName] [expr {[lindex $offsets 1] * 1e9}]]
            continue
        }
        set mean_shift $trial
        lappend kept $change
    }
    puts [format "eco3: register mean %.3f ns earlier at ss, %.3f ns at ff, on the estimate" \
        [expr {[dict get $mean_shift slow] * 1e9}] [expr {[dict get $mean_shift fast] * 1e9}]]
    dict set figures mean_shift_slow_ns [format %.3f [expr {[dict get $mean_shift slow] * 1e9}]]

    foreach change $kept {
        lassign $change kind cell target count offsets after
        if {$kind eq "move"} {
            continue
        }
        set buffer $cell
        set delay $target
        set input [clock_input $buffer]
        set feed [$input getNet]
        reconnect_input $input [[$delay findITerm A] getNet]
        puts [format "eco3: %s bypassed for %s, %+.3f..%+.3f to %+.3f..%+.3f ns of the mean" [$delay getName] \
            [$buffer getName] {*}[lmap value [concat $offsets $after] {expr {$value * 1e9}}]]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $feed
        incr bypassed
    }
    foreach change $kept {
        lassign $change kind head net count offsets after
        if {$kind ne "move"} {
            continue
        }
        set input [clock_input $head]
        set home [$input getNet]
        reconnect_input $input $net
        puts [format "eco3: %s (%d registers) from %s to %s, %+.3f..%+.3f to %+.3f..%+.3f ns of the mean" \
            [$head getName] $count [$home getName] [$net getName] \
            {*}[lmap value [concat $offsets $after] {expr {$value * 1e9}}]]
        if {[llength [loads_of $home]] == 0} {
            prune_clock_chain $home
        }
        incr moved_branches
    }
    check_clock_loads
}
dict set figures bypassed_leaf_delays $bypassed
dict set figures moved_branches $moved_branches

mark "late leaves"

# Time the extraction of the stage before and size up cells of paths
# within 0.05 ns of missing setup at ss, which covers the moves of the sized
# cells and the new routes of their nets. Each data cell of the worst
# path is tried at every larger drive of its function, and the change
# that gains its endpoint the most is kept, while the worst slack at ss
# doesn't fall and hold at ff keeps at least the lesser of its slack
# before and 0.05 ns. An endpoint that no change helps is left. The routed
# repairs size on Steiner estimates, which on b0_rel10 put the fold read
# net of u_fold_b/place4595 (buf_12, 228 fF) 0.3 ns early.
set size_limit 40
set size_margin 0.05
proc larger_masters {inst} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [master_of $inst] -> base drive]} {
        return {}
    }
    set sizes [dict create]
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set name [get_name $cell]
        if {![regexp "^${base}_(\\d+)\$" $name -> size] || $size <= $drive} {
            continue
        }
        set barred 0
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            dict set sizes $size $name
        }
    }
    lmap size [lsort -integer [dict keys $sizes]] {dict get $sizes $size}
}
proc path_cells {path} {
    set cells {}
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [$pin instance]
        if {$cell eq "NULL" || $cell eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
            continue
        }
        if {[$inst getName] ni $names} {
            lappend names [$inst getName]
            lappend cells [list $cell $inst]
        }
    }
    return $cells
}

set resized {}
set exhausted {}
lassign [slack_pair] setup_wns hold_wns
while {[llength $resized] < $size_limit} {
    set path ""
    foreach candidate [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 \
            -endpoint_path_count 1 -corner slow] {
        if {[get_property $candidate slack] >= $size_margin} {
            break
        }
        if {[get_full_name [get_property $candidate endpoint]] ni $exhausted} {
            set path $candidate
            break
        }
    }
    if {$path eq ""} {
        break
    }
    set endpoint [get_property $path endpoint]
    set own [get_property $endpoint slack_max]
    set best {}
    foreach pair [path_cells $path] {
        lassign $pair cell inst
        set original [master_of $inst]
        foreach master [larger_masters $inst] {
            replace_cell $cell $master
            lassign [slack_pair] setup hold
            set trial [get_property $endpoint slack_max]
            if {$trial > $own + 0.001 && $setup >= $setup_wns && $hold >= min($hold_wns, 0.05) &&
                ($best eq "" || $trial > [lindex $best 3])} {
                set best [list $cell $inst $master $trial $setup $hold $original]
            }
        }
        replace_cell $cell $original
    }
    if {$best eq ""} {
        lappend exhausted [get_full_name $endpoint]
        continue
    }
    lassign $best cell inst master trial setup hold original
    replace_cell $cell $master
    puts [format "eco3: %s from %s to %s, setup at ss %.3f to %.3f ns at %s, worst %.3f ns" \
        [$inst getName] $original $master $own $trial [get_full_name $endpoint] $setup]
    set setup_wns $setup
    set hold_wns $hold
    lappend resized [$inst getName]
}
dict set figures resized_for_setup [llength $resized]

mark "cells sized"

# Give the latest net of each XOR or XNOR on a path that still misses
# setup at ss the cell's fastest input. The inputs are interchangeable,
# but the first is the slowest, up to 0.4 ns in xnor3, and synthesis
# picks them without the macros' late read data: on b0 the fold read
# u_sig_b1 dout1[3] came to u_fold_b/_2295_/A and the path missed by 0.24
# to 0.61 ns (runs b0_rel10a and b0_rel10). A swap is kept only where the
# setup slack at ss rises and hold at ff keeps at least the lesser of its
# slack before and 0.05 ns. A swapped pin is no node of its new net's
# extracted network, so it is timed without that net's wire, and the gain
# is only an estimate: on b0_rel10 the swap stood at +0.074 ns and the
# routed design at -0.105 ns. The second round times it on its own routes
# and swaps nothing, since on b0_rel10b it swapped the same pins back on
# the same false gain. The changed nets are routed again below with the
# rest.
proc swap_nets {inst first second} {
    set a [$inst findITerm $first]
    set b [$inst findITerm $second]
    set net_a [$a getNet]
    set net_b [$b getNet]
    $a disconnect
    $b disconnect
    $a connect $net_b
    $b connect $net_a
}
set swapped 0
set tried {}
lassign [slack_pair] setup_wns hold_wns
while {$first_round && $setup_wns < 0} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 \
        -corner slow] 0]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin instance] eq "NULL" || [$pin instance] eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {__x(n)?or[23]_} $master] && [$inst getName] ni $tried && [$inst getName] ni $cells} {
            lappend cells [$inst getName]
        }
    }
    if {[llength $cells] == 0} {
        break
    }
    foreach name $cells {
        lappend tried $name
        set inst [$::block findInst $name]
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {[$iterm getMTerm] getName} else {continue}
        }]
        set best {}
        foreach first $inputs {
            foreach second $inputs {
                if {$first >= $second} {
                    continue
                }
                swap_nets $inst $first $second
                lassign [slack_pair] setup hold
                if {$setup > $setup_wns && $hold >= min($hold_wns, 0.05) &&
                    ($best eq "" || $setup > [lindex $best 2])} {
                    set best [list $first $second $setup $hold]
                }
                swap_nets $inst $first $second
            }
        }
        if {$best ne ""} {
            lassign $best first second setup hold
            swap_nets $inst $first $second
            puts [format "eco3: %s inputs %s and %s swapped, setup at ss %.3f to %.3f ns" \
                $name $first $second $setup_wns $setup]
            set setup_wns $setup
            set hold_wns $hold
            incr swapped
        }
    }
}
dict set figures swapped_inputs $swapped

mark "inputs swapped"

# Give a clock buffer whose register or gate clock pins' slew at ss is
# over 0.20 ns the next larger clock buffer that brings them under it.
# Sign-off takes clock pin slew at tt, 150 ps at most, and these leaves
# come to about 0.62 of their slew at ss there (b0_rel10: the ring leaf
# of u_ring.in_data, a clkbuf_4 with 15 registers from the tree stage's
# leaf split, at 0.287 ns at ss and 177 ps at tt). A0's worst clock pin
# of rel10 is at 0.169 ns at ss. Hold keeps the sizing's rule, and setup
# at ss must not fall below zero or its value before.
set clock_slew_limit 0.20
proc pin_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
proc clock_sinks {} {
    set pins [all_registers -clock_pins]
    foreach gate [get_cells -quiet * -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"] {
        foreach pin [get_pins -of_objects $gate] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}
proc clock_drivers {} {
    set drivers [dict create]
    foreach pin [clock_sinks] {
        set slew [pin_slew $pin]
        if {$slew <= $::clock_slew_limit} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [[lindex $driver 0] instance]
        set inst [sta::sta_to_db_inst $cell]
        if {![regexp {__clkbuf_\d+$} [master_of $inst]]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 2] < $slew} {
            dict set drivers $name [list $cell $inst $slew [get_nets -of_objects $pin]]
        }
    }
    return $drivers
}
proc worst_sink_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [pin_slew $pin])}]
    }
    return $worst
}
set clock_resized 0
set clock_left {}
dict for {name entry} [clock_drivers] {
    lassign $entry cell inst slew net
    set original [master_of $inst]
    set chosen ""
    foreach master [larger_masters $inst] {
        replace_cell $cell $master
        set trial [worst_sink_slew $net]
        lassign [slack_pair] setup hold
        if {$trial <= $clock_slew_limit && $hold >= min($hold_wns, 0.05) && $setup >= min($setup_wns, 0.0)} {
            set chosen $master
            break
        }
    }
    if {$chosen eq ""} {
        replace_cell $cell $original
        lappend clock_left [format "%s %.3f" $name $slew]
        continue
    }
    puts [format "eco3: clock buffer %s from %s to %s, pins from %.3f to %.3f ns at ss" $name $original \
        $chosen $slew $trial]
    lappend resized $name
    incr clock_resized
    set setup_wns $setup
    set hold_wns $hold
}
dict set figures resized_clock_buffers $clock_resized
dict set figures clock_buffers_left [llength $clock_left]
if {[llength $clock_left] > 0} {
    set worst [lindex [lsort -real -decreasing -index 1 $clock_left] 0]
    puts "eco3: [llength $clock_left] clock buffers over the slew left at their largest size,\
        worst [lindex $worst 0] at [lindex $worst 1] ns at ss"
}

mark "clock buffers sized"

# Split each XOR3 or XNOR3 on a path that still misses setup at ss into
# an XOR2 of its other two inputs and a 2-input gate of the same drive
# that takes the path's input last. The xnor3 on b0's fold read took 1.39
# ns at ss from that input after the first round's swap and sizing, where
# an xnor2 takes about 0.3 ns (8_eco4 of b0_rel10b, -0.041 ns after
# sizing). Each split is kept without a trial, since the new pins have no
# extracted wire to be timed on. The routes show its gain.
proc split_xor3 {inst late} {
    regexp {__x(n?)or3_(\d+)$} [master_of $inst] -> inverted drive
    set others [lsearch -all -inline -not -exact {A B C} $late]
    lassign [$inst getLocation] x y
    set name [$inst getName]
    set kind [expr {$inverted eq "n" ? "xnor2" : "xor2"}]
    set pair [add_cell ${name}_pair sky130_fd_sc_hd__xor2_1 $x $y]
    set last [add_cell ${name}_last sky130_fd_sc_hd__${kind}_$drive $x $y]
    set pair_net [odb::dbNet_create $::block ${name}_pair]
    [$pair findITerm A] connect [[$inst findITerm [lindex $others 0]] getNet]
    [$pair findITerm B] connect [[$inst findITerm [lindex $others 1]] getNet]
    [$pair findITerm X] connect $pair_net
    [$last findITerm A] connect [[$inst findITerm $late] getNet]
    [$last findITerm B] connect $pair_net
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    [$last findITerm [expr {$inverted eq "n" ? "Y" : "X"}]] connect $output
    puts [format "eco3: %s split, %s last in %s" $name $late [master_of $last]]
}
set late_inputs [dict create]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 \
        -endpoint_path_count 1 -corner slow] {
    if {[get_property $path slack] >= 0} {
        break
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [$pin instance]
        if {$cell eq "NULL" || $cell eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && $inst ne "" && [regexp {__xn?or3_\d+$} [master_of $inst]] &&
            ![dict exists $late_inputs [$inst getName]]} {
            dict set late_inputs [$inst getName] [get_property $pin lib_pin_name]
        }
    }
}
dict for {name late} $late_inputs {
    split_xor3 [$block findInst $name] $late
}
dict set figures split_xor3 [dict size $late_inputs]

mark "xor3 split"

est::set_parasitics_src placement

mark "parasitics"

# Buffer the data pins that have come within 0.03 ns of a hold miss at ff,
# one buf_1 at a time beside the pin, up to three, while the pin's setup
# slack at ss stays over 1.0 ns. The clock moves above are judged on the
# extraction before any edit: in b0_rel11 a gate moved 0.28 ns earlier at
# ss took the scan paths out of its registers (Q to SCD of the next,
# 0.20 ns of data delay) from over 0.15 ns of hold at ff to -0.013 ns on the
# routes.
set hold_floor 0.03
set hold_buffers 0
proc hold_endpoints {} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 \
            -endpoint_path_count 1 -corner fast] {
        if {[get_property $path slack] >= $::hold_floor} {
            break
        }
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] eq "input" && [$pin instance] ne "NULL"} {
            lappend pins $pin
        }
    }
    return $pins
}
foreach pin [hold_endpoints] {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set before [slack_value [get_property $pin slack_min]]
    for {set count 0} {$count < 3} {incr count} {
        if {[slack_value [get_property $pin slack_min]] >= $hold_floor ||
                [slack_value [get_property $pin slack_max]] < 1.0} {
            break
        }
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        set label [regsub -all {[^A-Za-z0-9_]+} $name _]_hold$count
        if {[$block findInst $label] ne "NULL"} {
            set label ${label}_$eco_stage
        }
        set buffer [add_cell $label sky130_fd_sc_hd__buf_1 $x $y]
        set feed [odb::dbNet_create $block ${label}_net]
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm X] connect $feed
        reconnect_input $iterm $feed
        incr hold_buffers
    }
    puts [format "eco3: %s hold at ff %.3f to %.3f ns with %d buffers" $name $before \
        [slack_value [get_property $pin slack_min]] $count]
}
dict set figures hold_buffers $hold_buffers

mark "hold buffers"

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
#
# The leaf is chosen by its span as well. In rel8 the first form took the
# leaf that brought each spare nearest the mean, so three spares 245 to
# 282 um apart joined clknet_leaf_370, whose pins then spanned 567 um
# (half-perimeter of their box), and its pins were the worst clock pins
# of sign-off at 133.8 ps at tt; the next two were the other two leaves
# that took spares (474 um, 121.6 ps; 443 um, 113.1 ps). Leaves of 235 to
# 320 um stood at 94 to 107 ps. So a spare goes to the leaf of least span
# among those that bring it within 0.30 ns of the mean and keep the span
# within 350 um; failing that, to the leaf of least span among those that
# bring it within the 0.40 ns guard, whatever their span; and only failing
# both, to the one nearest the mean. The window comes first: a trial that
# chose by span before the guard left three top-edge spares of rel8 at
# +0.60 ns, past the window, on leaves of 209 to 214 um. The last two
# cases are counted and printed.
set window 0.5e-9
set guard [expr {$first_round ? 0.40e-9 : 1.0}]
set leaf_aim 0.30e-9
set leaf_span_um 350.0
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

# Half-perimeter of the box of a net's pins and one more point
proc pin_span {net x y} {
    set xs [list $x]
    set ys [list $y]
    foreach iterm [$net getITerms] {
        lassign [lrange [$iterm getAvgXY] 1 2] px py
        lappend xs $px
        lappend ys $py
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set moved_spares 0
set over_span_spares 0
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
    set offset [expr {abs($time - $mean)}]
    # Each trial: offset from the mean, span with the spare, net, arrival
    set trials {}
    foreach candidate [lrange [lsort -integer -index 0 $near] 0 [expr {$leaf_tries - 1}]] {
        set net [lindex $candidate 1]
        set span [pin_span $net $x $y]
        reconnect_input $iterm $net
        sta::worst_slack_cmd max
        set trial [scene_clock_arrival $pin $macro_clock_name slow]
        if {$trial ne "" && abs($trial - $mean) < $offset} {
            lappend trials [list [expr {abs($trial - $mean)}] $span $net $trial]
        }
    }
    set span_limit [expr {$leaf_span_um * $dbu}]
    set aimed {}
    set guarded {}
    foreach trial $trials {
        if {[lindex $trial 0] <= $guard} {
            lappend guarded $trial
            if {[lindex $trial 0] <= $leaf_aim && [lindex $trial 1] <= $span_limit} {
                lappend aimed $trial
            }
        }
    }
    set best [list $offset 0 $home $time]
    set rule ""
    if {[llength $aimed] > 0} {
        set best [lindex [lsort -integer -index 1 $aimed] 0]
        set rule "least span within [format %.2f [expr {$leaf_aim * 1e9}]] ns"
    } elseif {[llength $guarded] > 0} {
        set best [lindex [lsort -integer -index 1 $guarded] 0]
        set rule "least span within the guard"
    } elseif {[llength $trials] > 0} {
        set best [lindex [lsort -real -index 0 $trials] 0]
        set rule "nearest the mean, none within the guard"
    }
    if {[lindex $best 1] > $span_limit} {
        incr over_span_spares
        append rule [format ", OVER the span of %.0f um" $leaf_span_um]
    }
    reconnect_input $iterm [lindex $best 2]
    sta::worst_slack_cmd max
    if {[lindex $best 2] eq $home} {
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
        puts [format "eco3: %s from %+.3f to %+.3f ns of the register mean, on %s (span %.0f um; %s)" $name \
            [expr {($time - $mean) * 1e9}] [expr {([lindex $best 3] - $mean) * 1e9}] [[lindex $best 2] getName] \
            [expr {[lindex $best 1] / double($dbu)}] $rule]
    }
}
check_clock_loads
dict set figures late_registers $late
dict set figures moved_spares $moved_spares
dict set figures over_span_spares $over_span_spares

mark "late registers"

# Legalize the new cells alone, every other cell held
set statuses [placement_statuses]
set new_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getName] ni $resized} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        $inst setPlacementStatus PLACED
        if {![dict exists $places [$inst getName]]} {
            incr new_cells
        }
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
