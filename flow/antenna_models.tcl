# Antenna models of the diode and the macros

# Correct the antenna models before any antenna check. The kit's LEF gives
# the diode's pin a gate area as well as its diffusion, so check_antennas
# counts every diode as a gate and divides the ratio by it: a net that a
# diode seems to mend can still break the rule in the layout. The macro
# LEF has no gate area at all, and a net into a macro would go unchecked:
# its inputs take the gate area of the run-time LEF copy.
proc set_antenna_models {diode_name sram_name antenna_lef} {
    set db [ord::get_db]
    set diode [$db findMaster $diode_name]
    if {$diode eq "NULL"} {
        error "antenna models: no master $diode_name"
    }
    [$diode findMTerm DIODE] createDefaultAntennaModel

    # Read the gate areas of the macro copy
    set file [open $antenna_lef]
    set pin ""
    set gate_area {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
            dict set gate_area $pin $area
        }
    }
    close $file
    if {[dict size $gate_area] == 0} {
        error "antenna models: $antenna_lef gives no gate area"
    }

    # Give the macro inputs that gate area
    set sram [$db findMaster $sram_name]
    if {$sram eq "NULL"} {
        error "antenna models: no master $sram_name"
    }
    set added 0
    dict for {name area} $gate_area {
        set mterm [$sram findMTerm $name]
        if {$mterm eq "NULL"} {
            error "antenna models: $sram_name has no pin $name"
        }
        if {![$mterm hasDefaultAntennaModel]} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry $area
            incr added
        }
    }
    puts "antenna models: $diode_name without gate area, gate area on $added of [dict size $gate_area] macro inputs"
}

# Broken ratios of a check_antennas report, each as net, pin, master,
# layer, kind, ratio and limit. A line that no rule reads is an error.
proc read_antenna_report {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set items {}
    set net ""
    set pin ""
    set master ""
    set layer ""
    set value ""
    foreach line $lines {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Net: (\S+)$} $line -> net]} {
            set pin ""
            set layer ""
        } elseif {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)$} $line -> pin master]} {
            set layer ""
        } elseif {[regexp {^\s+Layer: (\S+)$} $line -> layer]} {
            set value ""
        } elseif {[regexp {^\s+(Partial|Cumulative) area ratio:\s+(\S+)$} $line -> kind value]} {
        } elseif {[regexp {^\s+Required ratio:\s+(\S+) \(([A-Za-z ]+)\)\s*(\(VIOLATED\))?$} \
                $line -> required what violated]} {
            if {$net eq "" || $pin eq "" || $layer eq "" || ![string is double -strict $value]
                    || ![string is double -strict $required]} {
                error "antenna report: ratio line without its net, pin, layer or value: $line"
            }
            if {$violated ne ""} {
                lappend items [list $net $pin $master $layer [string tolower $what] $value $required]
            }
        } else {
            error "antenna report: cannot parse line: $line"
        }
    }
    return $items
}
