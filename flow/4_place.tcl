# Placement
source [file join [file dirname [info script]] load.tcl]
read_design 3_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# Keep tie cells one site away from their neighbours
set_placement_padding -masters $tie_cell -left 1 -right 1

# Place globally, driven by timing
global_placement -density $place_density \
    -timing_driven -timing_driven_net_reweight_overflow $place_timing_overflow

mark "global placement"

# Buffer every macro read output next to its pin, just outside the halo.
# A dout bit of a signature macro feeds about 16 fold trees, and the macro
# would otherwise drive their whole wire through its own weak output. This
# follows global placement, whose timing repair removes buffers.
set read_buffer sky130_fd_sc_hd__buf_8
set read_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set box [$inst getBBox]
        set reach [expr {round(($macro_halo + 1.0) * $dbu)}]
        if {$y >= [$box yMax] - $reach} {
            set y [expr {[$box yMax] + $reach}]
        } elseif {$y <= [$box yMin] + $reach} {
            set y [expr {[$box yMin] - $reach}]
        } elseif {$x <= [$box xMin] + $reach} {
            set x [expr {[$box xMin] - $reach}]
        } else {
            set x [expr {[$box xMax] + $reach}]
        }
        set name [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_[[$iterm getMTerm] getName]" _]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $read_buffer] read_buffer_$name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set inner [odb::dbNet_create $block ${name}_read]
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                set load_inst [$load getInst]
                set pin [[$load getMTerm] getName]
                $load disconnect
                [$load_inst findITerm $pin] connect $inner
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
        incr read_buffers
    }
}
puts "place: $read_buffers macro read outputs buffered"

# Buffer the ports and spread the tie cells
buffer_ports -buffer_cell $port_buffer
repair_tie_fanout -separation 1 $tie_cell/LO
repair_tie_fanout -separation 1 $tie_cell/HI

mark "port buffers"

# Collect the placed standard cells by window
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [$inst isPlaced]}
}
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
set logic_area 0.0
foreach inst [$block getInsts] {
    if {[is_logic $inst]} {
        set logic_area [expr {$logic_area + [cell_area $inst]}]
    }
}

# Find every window that holds rows, and the middle of its row segments.
# A segment shorter than an island is left out, and blocked below.
set window_size [expr {round($spare_window * $dbu)}]
set spare_segment_min 10.0
set short_segments {}
foreach db_row [$block getRows] {
    set box [$db_row getBBox]
    for {set x0 [expr {[$box xMin] / $window_size * $window_size}]} {$x0 < [$box xMax]} {incr x0 $window_size} {
        set low [expr {max($x0, [$box xMin])}]
        set high [expr {min($x0 + $window_size, [$box xMax])}]
        set key [expr {$x0 / $window_size}],[expr {[$box yMin] / $window_size}]
        if {$high - $low < round($spare_segment_min * $dbu)} {
            lappend short_segments [list $key $low [$box yMin] $high [$box yMax]]
            continue
        }
        lappend window_x($key) [expr {($low + $high) / 2}]
        lappend window_y($key) [$box yMin]
    }
}

# Block the short segments in windows without an island, beside their
# taps, so that no later cell lands in a window that has no spares
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set blocked_segments 0
foreach segment $short_segments {
    lassign $segment key x0 y0 x1 y1
    if {[info exists window_x($key)]} {
        continue
    }
    set cursor $x0
    set row_taps [expr {[dict exists $taps $y0] ? [dict get $taps $y0] : {}}]
    foreach tap [lsort -integer -index 0 $row_taps] {
        lassign $tap tap_x0 tap_x1
        if {$tap_x1 <= $x0 || $tap_x0 >= $x1} {
            continue
        }
        if {$tap_x0 > $cursor} {
            odb::dbBlockage_create $block $cursor $y0 $tap_x0 $y1
        }
        set cursor [expr {max($cursor, $tap_x1)}]
    }
    if {$cursor < $x1} {
        odb::dbBlockage_create $block $cursor $y0 $x1 $y1
    }
    incr blocked_segments
}
puts "place: [array size window_x] windows with rows, $blocked_segments short row segments blocked"

# Spare cells are tied through their own tie cell and kept by dont_touch,
# except the flop, whose clock pin must stay free for the tree builder
proc add_spare {name master_name x y tie_net} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
        }
    }
    return $inst
}
proc add_tie {name x y} {
    set tie [add_spare ${name}_tie $::tie_cell $x $y NULL]
    set net [odb::dbNet_create $::block ${name}_tie_lo]
    [$tie findITerm LO] connect $net
    lappend ::dont_touch_cells ${name}_tie
    lappend ::dont_touch_nets ${name}_tie_lo
    return $net
}
proc centre {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Size the islands so that spares hold their share of the cell area
set gate_area 0.0
foreach master_name $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    set gate_area [expr {$gate_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set flop_master [[ord::get_db] findMaster $spare_flop]
set flop_area [expr {[$flop_master getWidth] * [$flop_master getHeight] / double($dbu * $dbu)}]
set windows [array names window_x]
set sets_per_island [expr {max(1, int(ceil(($spare_area_min_fraction * $logic_area / [llength $windows] - $flop_area) / $gate_area)))}]

# Add one island in every window that holds rows
set clock_net [$block findNet $core_clock_net]
if {$clock_net eq "NULL"} {
    error "place: no clock net $core_clock_net"
}
set dont_touch_cells {}
set dont_touch_nets {}
set spare_insts {}
proc add_island {name x y} {
    set tie_net [add_tie $name $x $y]
    for {set copy 0} {$copy < $::sets_per_island} {incr copy} {
        foreach master_name $::spare_cells {
            regexp {__(\w+?)_\d+$} $master_name -> kind
            set inst [add_spare ${name}_${kind}_$copy $master_name $x $y $tie_net]
            lappend ::spare_insts $inst
            lappend ::dont_touch_cells [$inst getName]
        }
    }
    set flop [add_spare ${name}_dff $::spare_flop $x $y $tie_net]
    [$flop findITerm CLK] connect $::clock_net
    lappend ::spare_insts $flop
}
foreach key [lsort $windows] {
    lassign [split $key ,] column row
    add_island spare_x${column}_y${row} [centre $window_x($key)] [centre $window_y($key)]
}

# Add the XOR islands, each at the centre of its anchor cells. A net's
# cells are those behind the buffers on it too: at this point global
# placement's repair has buffered clear_seed on its way to fold A.
proc leaf_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
            lappend cells {*}[leaf_cells [[$inst findITerm X] getNet]]
        } else {
            lappend cells $inst
        }
    }
    return $cells
}
proc anchor_cells {cell_pattern net_pattern} {
    set cells {}
    if {$net_pattern eq ""} {
        foreach inst [$::block getInsts] {
            if {[regexp $cell_pattern [$inst getName]]} {
                lappend cells $inst
            }
        }
        return $cells
    }
    foreach net [$::block getNets] {
        if {[regexp $net_pattern [$net getName]]} {
            foreach inst [leaf_cells $net] {
                if {[regexp $cell_pattern [$inst getName]]} {
                    lappend cells $inst
                }
            }
        }
    }
    return [lsort -unique $cells]
}
foreach {island cell_pattern net_pattern count} $xor_islands {
    set xs {}
    set ys {}
    foreach inst [anchor_cells $cell_pattern $net_pattern] {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} {
        error "place: no cell matches {$cell_pattern} {$net_pattern} for the XOR island $island"
    }
    set name spare_$island
    set tie_net [add_tie $name [centre $xs] [centre $ys]]
    for {set index 0} {$index < $count} {incr index} {
        set inst [add_spare ${name}_xor_$index $spare_xor [centre $xs] [centre $ys] $tie_net]
        lappend spare_insts $inst
        lappend dont_touch_cells [$inst getName]
    }
    puts [format "place: XOR island %s of %d at (%.1f, %.1f) um, the centre of %d cells" $island $count \
        [expr {[centre $xs] / $dbu}] [expr {[centre $ys] / $dbu}] [llength $xs]]
}
global_connect
set_dont_touch [get_cells $dont_touch_cells]
set_dont_touch [get_nets $dont_touch_nets]

set spare_area 0.0
foreach inst $spare_insts {
    set spare_area [expr {$spare_area + [cell_area $inst]}]
}
puts [format "place: %d spare islands of %d gate sets, %.0f um2 of spares, %.2f%% of %.0f um2" \
    [llength $windows] $sets_per_island $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]

mark "spare cells"

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
mark "repair_design"
detailed_placement

# Add an island to each window that repair or legalization left without one
proc window_of {inst} {
    lassign [$inst getLocation] x y
    return [expr {int($x / ($::spare_window * $::dbu))}],[expr {int($y / ($::spare_window * $::dbu))}]
}
# Find the first free run of sites in a window's rows that fits a master,
# with a site of space on each side
proc free_site {key master} {
    lassign [split $key ,] column row
    set window [expr {round($::spare_window * $::dbu)}]
    set window_x0 [expr {$column * $window}]
    set window_y0 [expr {$row * $window}]
    set need [expr {[$master getWidth]}]
    foreach db_row [$::block getRows] {
        set box [$db_row getBBox]
        set row_y [$box yMin]
        if {$row_y < $window_y0 || $row_y >= $window_y0 + $window} {
            continue
        }
        set site [[$db_row getSite] getWidth]
        set low [expr {max([$box xMin], $window_x0)}]
        set high [expr {min([$box xMax], $window_x0 + $window)}]
        if {$high - $low < $need + 2 * $site} {
            continue
        }
        set taken {}
        foreach inst [$::block getInsts] {
            set bbox [$inst getBBox]
            if {[$bbox yMax] <= $row_y || [$bbox yMin] >= [$box yMax] ||
                [$bbox xMax] <= $low || [$bbox xMin] >= $high} {
                continue
            }
            lappend taken [list [$bbox xMin] [$bbox xMax]]
        }
        foreach blockage [$::block getBlockages] {
            set bbox [$blockage getBBox]
            if {[$bbox yMax] <= $row_y || [$bbox yMin] >= [$box yMax] ||
                [$bbox xMax] <= $low || [$bbox xMin] >= $high} {
                continue
            }
            lappend taken [list [$bbox xMin] [$bbox xMax]]
        }
        set cursor [expr {[$box xMin] + int(ceil(($low - [$box xMin]) / double($site))) * $site}]
        foreach interval [lsort -integer -index 0 $taken] {
            lassign $interval taken_low taken_high
            if {$taken_low - $cursor >= $need + 2 * $site} {
                return [list [expr {$cursor + $site}] $row_y [$db_row getOrient]]
            }
            if {$taken_high > $cursor} {
                set cursor [expr {[$box xMin] + int(ceil(($taken_high - [$box xMin]) / double($site))) * $site}]
            }
        }
        if {$high - $cursor >= $need + 2 * $site} {
            return [list [expr {$cursor + $site}] $row_y [$db_row getOrient]]
        }
    }
    return ""
}
for {set round 1} {$round <= 3} {incr round} {
    set islands {}
    foreach inst [$block getInsts] {
        if {[string match spare_*_dff [$inst getName]]} {
            dict set islands [window_of $inst] 1
        }
    }
    set bare {}
    foreach key [array names window_x] {
        if {![dict exists $islands $key]} {
            lappend bare $key
        }
    }
    puts "place: round $round, [llength $bare] windows with rows without a spare island"
    if {[llength $bare] == 0} {
        break
    }
    # Put each new island's flop in a free gap of a row inside the window.
    # In a packed channel the legalizer would otherwise push the flop over
    # the window's edge.
    set first [llength $dont_touch_cells]
    foreach key [lsort $bare] {
        lassign [split $key ,] column row
        set name spare_x${column}_y${row}_r$round
        add_island $name [centre $window_x($key)] [centre $window_y($key)]
        set gap [free_site $key [[$block findInst ${name}_dff] getMaster]]
        if {$gap ne ""} {
            lassign $gap gap_x gap_y orient
            set flop [$block findInst ${name}_dff]
            $flop setOrient $orient
            $flop setLocation $gap_x $gap_y
        }
    }
    global_connect
    set_dont_touch [get_cells [lrange $dont_touch_cells $first end]]
    set_dont_touch [get_nets $dont_touch_nets]
    detailed_placement
}
set spare_area 0.0
foreach inst $spare_insts {
    set spare_area [expr {$spare_area + [cell_area $inst]}]
}
set island_count 0
foreach inst $spare_insts {
    if {[string match spare_*_dff [$inst getName]]} {
        incr island_count
    }
}
optimize_mirroring
check_placement -verbose

# Fix the islands before the tree, so that no later legalization moves one
# out of its window
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

mark "detailed placement"

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > $reports/place_setup_slow.rpt
report_tns > $reports/place_tns.rpt
set wns_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
report_design_area

mark "timing reports"

# Measure utilization over the L
set cell_total 0.0
set macro_total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_total [expr {$macro_total + [cell_area $inst]}]
    } else {
        set cell_total [expr {$cell_total + [cell_area $inst]}]
    }
}
set die [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "met5"} {
        set notch_area [expr {[$box getDX] * [$box getDY] / double($dbu * $dbu)}]
    }
}
set l_area [expr {$die_area - $notch_area}]
set utilization [expr {100.0 * ($cell_total + $macro_total) / $l_area}]
set place_seconds [expr {[clock seconds] - $start}]

# Estimate congestion by global routing
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*?(\d+)\s*$} $route_log -> overflow]} {
    error "place: no overflow total in the global routing report"
}
if {![regexp {Total wirelength: ([\d.]+) um} $route_log -> route_length]} {
    error "place: no wirelength in the global routing report"
}

mark "global routing"

# Write the figures
set file [open $reports/place_figures.txt w]
puts $file [format "stdcell_area_um2 %.0f" $cell_total]
puts $file [format "spare_area_um2 %.0f" $spare_area]
puts $file [format "spare_pct %.2f" [expr {100.0 * $spare_area / $logic_area}]]
puts $file [format "spare_islands %d" $island_count]
puts $file [format "macro_area_um2 %.0f" $macro_total]
puts $file [format "l_area_um2 %.0f" $l_area]
puts $file [format "utilization_l_pct %.2f" $utilization]
puts $file [format "setup_wns_slow_ns %.3f" $wns_slow]
puts $file [format "instances %d" [llength [$block getInsts]]]
puts $file "global_route_overflow $overflow"
puts $file "global_route_wirelength_um $route_length"
puts $file [format "place_seconds %d" $place_seconds]
close $file
puts "place: utilization over the L [format %.2f $utilization]%, slow-corner WNS [format %.3f $wns_slow] ns, overflow $overflow"

write_def $build/4_place.def
write_stage 4_place
