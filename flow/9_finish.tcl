# Finish
source [file join [file dirname [info script]] backend_common.tcl]
source $flow_dir/routed_repair.tcl
open_stage 8_ant2 1

# Fill the rows
set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
global_connect
check_placement

# Rename every net that shares its name with an instance. The clock tree's
# tap buffers and their output nets have one name, which a Verilog reader
# refuses within one module.
set renamed_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed_nets
    }
}
puts "finish: $renamed_nets nets renamed apart from their instances"

# Write the final views. The DEF and database go out before extraction,
# which drops the router's patches.
write_db $build/6_final.odb.tmp
file rename -force $build/6_final.odb.tmp $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build/6_final.v

mark "final views"

# Extract each corner with the kit's rules
extract_corners 6_final

mark "extraction"

# Report
report_paths 9_finish
report_clock_skew -setup > $reports/9_finish_skew.rpt
report_clock_skew -hold >> $reports/9_finish_skew.rpt
report_design_area
set figures [dict merge [corner_slack] [electrical_figures]]
write_figures 9_finish $figures
