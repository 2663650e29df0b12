# Tile binner, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 12.307 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 1.5 [get_clocks ring_clk]

# The macros launch read data on the falling edge of clk. The integration notes allow a high time of
# up to 55% of the period, so the fall can come 0.615 ns after mid-period: add that to the setup
# uncertainty of every path from a falling edge to the next rising edge.
set_clock_uncertainty -setup 0.966 -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk]

# Test controls held off
# The scan enable and the scan mode are static at 0 in functional operation.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only. At the slow corner their arcs and their setup checks are taken
# late at 2.1 times the typical value, the top of the kit cells' ss-to-tt ratio of 1.5 to 2.1, and
# elsewhere at 10%. Their hold checks stay at the typical value: it is negative, so a slower corner only
# makes it more negative, and the holds into the macros at ff keep far more than a faster macro takes.
set macro_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set macro_late 2.1
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "slow"} {
    set macro_late 1.10
}
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late $macro_late -cell_delay $macro_cells
set_timing_derate -late $macro_late -cell_check $macro_cells

# Core clock ports
set core_ref [at_mean_arrival core_clk]

# Primitive link, west edge
set_input_delay {*}$core_ref -max 4.9 [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$core_ref -min 0.0 [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$core_ref -max 4.9 [get_ports prim_ready]
set_output_delay {*}$core_ref -min 0.0 [get_ports prim_ready]

# Rasterizer request, dispatch stream and verdict, east edge
set rast_in [get_ports {rast_req_valid rast_req_tile[*] rast_req_last rast_disp_ready}]
set rast_out [get_ports {rast_req_ready rast_disp_valid rast_disp_data[*] rast_disp_tile[*] rast_disp_last rast_verdict_* rast_frame_*}]
set_input_delay {*}$core_ref -max 5.5 $rast_in
set_input_delay {*}$core_ref -min 0.0 $rast_in
set_output_delay {*}$core_ref -max 5.5 $rast_out
set_output_delay {*}$core_ref -min 0.0 $rast_out

# List write and read streams, south edge
set list_in [get_ports {list_wr_ready list_wr_ack list_rd_req_ready list_rd_rsp_valid list_rd_rsp_data[*] list_rd_rsp_last}]
set list_out [get_ports {list_wr_valid list_wr_addr[*] list_wr_data[*] list_rd_req_valid list_rd_req_addr[*] list_rd_req_beats[*] list_rd_rsp_ready}]
set_input_delay {*}$core_ref -max 6.4 $list_in
set_input_delay {*}$core_ref -min 0.0 $list_in
set_output_delay {*}$core_ref -max 6.4 $list_out
set_output_delay {*}$core_ref -min 0.0 $list_out

# Blank mask and error flag, notch edges
set_output_delay {*}$core_ref -max 4.3 [get_ports {vt_blank[*] vt_error}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {vt_blank[*] vt_error}]

# Scan data, held to half the period in this mode as well
set_input_delay {*}$core_ref -max 6.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_ref -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_ref -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {scan_out[*]}]

# Ring clock ports, west edge
set ring_ref [at_mean_arrival ring_clk]
set_input_delay {*}$ring_ref -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_ref -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_ref -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_ref -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Crossings between the ring and core domains
# The two clocks are asynchronous. Every crossing goes through a two-flop synchroniser or is data held
# stable under a synchronised toggle, so each path is bounded by one core period and has no hold check.
set_max_delay 12.307 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 12.307 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check across the asynchronous boundary, for the reason above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check across the asynchronous boundary, for the reason above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Asynchronous resets
# Both resets are asserted asynchronously and released through two-flop synchronisers, so the pins are
# bounded by one core period and have no hold check.
set_max_delay 12.307 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on the asynchronous reset pins, for the reason above.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
