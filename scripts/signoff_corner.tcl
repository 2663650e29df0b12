# Load one corner of a sign-off run as the sign-off times it: the kit's
# Liberty of the corner and the SRAM's, the sign-off's own layout and its
# parasitics for the corner, then the mode's SDC with the sign-off's corner
# settings and the parasitics once more, since the SDC's arrival queries
# keep each net's reduced model from before its loads were set.
#
# The caller defines a proc stop {message}, which must not return, and
# sources flow/config.tcl first. Sets ::divider and ::spef.

set signoff_roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}

proc load_signoff_parasitics {} {
    sta::set_path_divider $::divider
    read_spef $::spef
    sta::set_path_divider /
}

proc load_signoff_corner {signoff_dir corner mode sdc} {
    if {![dict exists $::signoff_roles $corner]} {
        stop "corner $corner is none of [dict keys $::signoff_roles]"
    }
    set odb $signoff_dir/layout/final.odb
    set ::spef $signoff_dir/parasitics/$corner.spef
    set cell_lib $::cell_lib_dir/lib/sky130_fd_sc_hd__$corner.lib
    foreach file [list $odb $::spef $cell_lib $::sram_lib $sdc] {
        if {![file exists $file]} {
            stop "no file $file"
        }
    }

    # Take the hierarchy divider from the SPEF header
    set channel [open $::spef]
    set ::divider ""
    while {[gets $channel line] >= 0 && $::divider eq ""} {
        regexp {^\*DIVIDER\s+(\S)} $line -> ::divider
        if {[regexp {^\*D_NET} $line]} {
            break
        }
    }
    close $channel
    if {$::divider eq ""} {
        stop "no *DIVIDER in the header of $::spef"
    }

    read_liberty $cell_lib
    read_liberty $::sram_lib
    read_db $odb
    load_signoff_parasitics

    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE) [dict get $::signoff_roles $corner]
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    set here [pwd]
    cd $::root
    source $sdc
    cd $here
    set_propagated_clock [all_clocks]
    load_signoff_parasitics
    return $odb
}
