# Clock skew and insertion delay
#
# Run in openroad on a routed database, one corner a session:
#   CHECK_ODB=build/flow/6_final.odb CHECK_SPEF=build/flow/6_final_slow.spef CHECK_CORNER=slow \
#       openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl
# The self-test mutations (CHECK_MUTATE), each of which the check must
# fail on:
#   macro_on_root    one macro clock pin moved to the clock's root net,
#                    with parasitics estimated from placement
#   macro_late       the rising and falling edge of the macro clock pin
#                    with the least late room made late past its tolerance
#   macro_fall_late  the falling edge alone of the pin with the least room
#                    under its falling-edge limit made late past it

if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) build/flow
}
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/config.tcl

# Every register's clock arrival must lie within the larger of the two
# figures of the clock's mean, as sign-off holds port registers in a block
# with macros
set register_share 0.03
set register_window_ns 0.5

# Every macro clock pin's rising edge must lie its offset ahead of the
# core registers' mean, within its early and late tolerance, and its
# falling edge no later than its limit, from the table that the tree stage
# and the routed repair share
source $flow_dir/macro_clock_limits.tcl

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "pass $message"
}
foreach name {CHECK_ODB CHECK_CORNER} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
set check_corner $corner
set mutation [expr {[info exists ::env(CHECK_MUTATE)] ? $::env(CHECK_MUTATE) : ""}]
if {$check_corner ni {slow fast}} {
    puts "FAIL corner $check_corner is neither slow nor fast"
    exit 1
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "FAIL no database $::env(CHECK_ODB)"
    exit 1
}

# Load one corner only, so that no latency mixes corners
define_corners $check_corner
read_liberty [set ${corner}_lib]
read_liberty $sram_lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Take the wire parasitics of this corner alone from the flow's table
foreach command {set_layer_rc set_wire_rc} {
    rename $command flow_$command
    proc $command {args} "
        set index \[lsearch -exact \$args -corner\]
        if {\[lindex \$args \[expr {\$index + 1}\]\] eq \$::check_corner} {
            flow_$command {*}\$args
        }
    "
}
source $flow_dir/rc.tcl

# Move one macro clock pin to the root, for the self-test
if {$mutation eq "macro_on_root"} {
    set root [[$block findBTerm clk] getNet]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set iterm [$inst findITerm clk0]
            $iterm disconnect
            $iterm connect $root
            puts "check: [$inst getName]/clk0 moved to net [$root getName]"
            break
        }
    }
} elseif {$mutation ni {"" macro_late macro_fall_late}} {
    puts "FAIL unknown mutation $mutation"
    exit 1
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {$mutation ne "macro_on_root" && [info exists ::env(CHECK_SPEF)]} {
    if {![file exists $::env(CHECK_SPEF)]} {
        puts "FAIL no parasitics $::env(CHECK_SPEF)"
        exit 1
    }
    read_spef $::env(CHECK_SPEF)
    puts "check: parasitics from $::env(CHECK_SPEF)"
} else {
    estimate_parasitics -placement
    puts "check: parasitics estimated from placement"
}

# Latest arrival at a clock pin of each clock's rising or falling edge,
# read from the path tags, which name the clock and its edge. The edge's
# own time in the waveform is taken off, so a falling edge counts from
# half the period.
proc arrivals {pin {edge rise}} {
    set found {}
    set symbol [dict get {rise ^ fall v} $edge]
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {(\S+) (\^|v) \(clock (prop|ideal)\)} [$path tag] -> name tag_edge] || $tag_edge ne $symbol} {
            continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock $name] time $edge]}]
        if {![dict exists $found $name] || $time > [dict get $found $name]} {
            dict set found $name $time
        }
    }
    $paths finish
    return $found
}

# Collect register and macro clock pins
sta::worst_slack_cmd max
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[regexp {^clk\d+$} [[$iterm getMTerm] getName]]} {
                lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact $macro_pins $pin] < 0} {
        lappend register_pins $pin
    }
}
if {[llength $macro_pins] == 0 || [llength $register_pins] == 0} {
    fail "[llength $register_pins] register and [llength $macro_pins] macro clock pins found"
}

set unclocked 0
foreach pin $register_pins {
    set times [arrivals $pin]
    if {[dict size $times] == 0} {
        incr unclocked
        continue
    }
    dict for {clock time} $times {
        lappend register_times($clock) [list $time [get_full_name $pin]]
    }
}
if {$unclocked > 0} {
    fail "$unclocked register clock pins have no clock arrival"
} else {
    pass "every register clock pin has a clock arrival"
}

# Limits of a macro clock pin at this corner in ns: offset ahead of the
# mean, early and late tolerance, falling-edge limit. The first row that
# matches binds.
proc macro_limits {pin} {
    set instance [get_full_name [$pin instance]]
    set pin_name [lindex [split [get_full_name $pin] /] end]
    foreach row [dict get $::macro_clock_limits $::check_corner] {
        if {[llength $row] != 6} {
            error "macro clock limits: row \"$row\" does not have six fields"
        }
        if {[string match [lindex $row 0] $instance] && [lindex $row 1] eq $pin_name} {
            return [lmap value [lrange $row 2 end] {expr {$value * 1e9}}]
        }
    }
    return ""
}

# Room left to a macro pin's rising edge under its late tolerance, or to
# its falling edge under its limit, in ns
proc macro_room {pin edge mean} {
    set limits [macro_limits $pin]
    set times [arrivals $pin $edge]
    if {$limits eq "" || ![dict exists $times core_clk]} {
        return ""
    }
    lassign $limits ahead early late fall_limit
    set lateness [expr {([dict get $times core_clk] - $mean) * 1e9 + $ahead}]
    return [expr {($edge eq "rise" ? $late : $fall_limit) - $lateness}]
}

# Make the pin with the least room late past its limit, for the
# self-test. Its own clock buffer's arc gets an assigned delay, so that
# the edge is late in the timing graph with the extracted parasitics
# kept. Only the falling output transition is touched for macro_fall_late.
if {$mutation in {macro_late macro_fall_late}} {
    set values [lmap item $register_times(core_clk) {lindex $item 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set edge [expr {$mutation eq "macro_late" ? "rise" : "fall"}]
    set target ""
    foreach pin $macro_pins {
        set room [macro_room $pin $edge $mean]
        if {$room ne "" && ($target eq "" || $room < $least)} {
            set target $pin
            set least $room
        }
    }
    if {$target eq ""} {
        puts "FAIL no macro clock pin to make late"
        exit 1
    }
    set iterm [[$block findInst [get_full_name [$target instance]]] findITerm \
        [lindex [split [get_full_name $target] /] end]]
    set net [$iterm getNet]
    set driver ""
    set loads 0
    foreach item [$net getITerms] {
        if {[$item isOutputSignal]} {
            set driver $item
        } elseif {![string match *__diode_* [[[$item getInst] getMaster] getName]]} {
            incr loads
        }
    }
    if {$driver eq "" || $loads != 1} {
        puts "FAIL [get_full_name $target] has no clock buffer of its own"
        exit 1
    }
    set buffer [[$driver getInst] getName]
    set output [get_pins $buffer/[[$driver getMTerm] getName]]
    set input [get_pins $buffer/A]
    set shift [expr {$least + 0.1}]
    foreach transition [expr {$edge eq "rise" ? {rise fall} : {fall}}] {
        set delay [expr {([dict get [arrivals $output $transition] core_clk] \
            - [dict get [arrivals $input $transition] core_clk]) * 1e9}]
        set_assigned_delay -cell -$transition -from $input -to $output [expr {$delay + $shift}]
    }
    sta::worst_slack_cmd max
    puts [format "check: %s %s %.3f ns later through %s, 0.1 ns past its limit" \
        [get_full_name $target] [expr {$edge eq "rise" ? "both edges" : "falling edge"}] $shift $buffer]
}

# Compare each clock's registers and macros with the registers' mean
puts [format "%-10s %-6s %8s %9s %9s %9s %9s" clock corner sinks min_ns mean_ns max_ns skew_ns]
foreach clock [lsort [array names register_times]] {
    set period [get_property [get_clocks $clock] period]
    set register_limit [expr {max($register_share * $period, $register_window_ns)}]
    set times [lsort -real -index 0 $register_times($clock)]
    set values [lmap item $times {lindex $item 0}]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-10s %-6s %8d %9.3f %9.3f %9.3f %9.3f" $clock $check_corner [llength $values] \
        [expr {$low * 1e9}] [expr {$mean * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
    puts [format "figure %s_%s_insertion_ns %.3f" $clock $check_corner [expr {$mean * 1e9}]]
    puts [format "figure %s_%s_skew_ns %.3f" $clock $check_corner [expr {($high - $low) * 1e9}]]
    # The register farthest from the mean, either side: the figure that
    # the register window is held to
    set far [lindex [lsort -real -decreasing -index 0 [lmap item $times {
        list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1] [expr {[lindex $item 0] - $mean}]}]] 0]
    puts [format "figure %s_%s_window_ns %.3f" $clock $check_corner [expr {[lindex $far 0] * 1e9}]]
    puts [format "clock check: %s farthest register from the mean %s at %+.3f ns" $clock [lindex $far 1] \
        [expr {[lindex $far 2] * 1e9}]]

    set outliers {}
    foreach item $times {
        lassign $item time name
        if {abs($time - $mean) * 1e9 > $register_limit} {
            lappend outliers $item
        }
    }
    if {[llength $outliers] > 0} {
        set worst [lindex [lsort -real -decreasing -index 0 [lmap item $outliers {
            list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]}]] 0]
        fail [format "%s: %d registers off the mean by more than %.3f ns, the worst %s by %.3f ns" \
            $clock [llength $outliers] $register_limit [lindex $worst 1] [expr {[lindex $worst 0] * 1e9}]]
    } else {
        pass [format "%s: every register within %.3f ns of the mean" $clock $register_limit]
    }

    set rise_rooms {}
    set fall_rooms {}
    foreach pin $macro_pins {
        set macro_times [arrivals $pin]
        if {![dict exists $macro_times $clock]} {
            continue
        }
        set name [get_full_name $pin]
        set rise [dict get $macro_times $clock]
        set offset [expr {($rise - $mean) * 1e9}]
        set message [format "%s: macro pin %s rising edge at %.3f ns, %+.3f ns from the register mean" \
            $clock $name [expr {$rise * 1e9}] $offset]
        set limits [macro_limits $pin]
        if {$limits eq ""} {
            fail "$message, no limits given for this pin at $check_corner"
            set seen_macro($pin) 1
            continue
        }
        lassign $limits ahead early late fall_limit
        set error [expr {$offset + $ahead}]
        set wanted [format "wanted %+.3f ns within %.3f early and %.3f late" [expr {-$ahead}] $early $late]
        if {$error < -$early || $error > $late} {
            fail [format "%s, %s, off by %+.3f ns" $message $wanted $error]
        } else {
            pass [format "%s, %s" $message $wanted]
        }
        lappend rise_rooms [expr {min($early + $error, $late - $error)}]

        # The falling edge, against the rising target and half the period
        set falls [arrivals $pin fall]
        if {![dict exists $falls $clock]} {
            fail "$clock: macro pin $name falling edge has no arrival"
        } else {
            set fall_late [expr {([dict get $falls $clock] - $mean) * 1e9 + $ahead}]
            set message [format "%s: macro pin %s falling edge %+.3f ns after its rising target and half the period" \
                $clock $name $fall_late]
            if {$fall_late > $fall_limit} {
                fail [format "%s, limit %+.3f ns" $message $fall_limit]
            } else {
                pass [format "%s, limit %+.3f ns" $message $fall_limit]
            }
            lappend fall_rooms [expr {$fall_limit - $fall_late}]
        }
        set seen_macro($pin) 1
    }
    if {[llength $rise_rooms] > 0} {
        puts [format "figure %s_%s_macro_rise_room_ns %.3f" $clock $check_corner [tcl::mathfunc::min {*}$rise_rooms]]
    }
    if {[llength $fall_rooms] > 0} {
        puts [format "figure %s_%s_macro_fall_room_ns %.3f" $clock $check_corner [tcl::mathfunc::min {*}$fall_rooms]]
    }
}
foreach pin $macro_pins {
    if {![info exists seen_macro($pin)]} {
        fail "macro pin [get_full_name $pin] has no clock arrival"
    }
}

# Tool's own skew report, and the worst slacks with this corner alone,
# to hold against the flow's figures from both corners in one session
report_clock_skew -setup -digits 3
foreach {kind side} {setup max hold min} {
    puts [format "figure %s_wns_%s_ns %.3f" $kind $check_corner [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}

if {$failures > 0} {
    puts "clock check: $failures failures at the $check_corner corner"
    exit 1
}
puts "clock check: every limit met at the $check_corner corner"
