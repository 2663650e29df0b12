# Tile binner, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock ports at 25 MHz from one source, so the two clocks are timed together.
create_clock -name core_clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 1.5 [get_clocks ring_clk]

# Skew between the clock pins
# The chip may bring either clock pin up to 1.5 ns ahead of the other, the specification's bound in
# shift, so each crossing takes that bound in place of its capturing clock's own uncertainty.
# Ring to core, setup
set_clock_uncertainty -setup 1.5 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring to core, hold
set_clock_uncertainty -hold 1.5 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring, setup
set_clock_uncertainty -setup 1.5 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Core to ring, hold
set_clock_uncertainty -hold 1.5 -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Test controls held on
# The tester holds scan mode and scan enable at 1 for the whole shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Functional captures across the clocks
# With scan_en at 1 every register but the spares loads its scan input, a spare's D is tied, and every clock
# gate passes its clock, so no D or GATE pin captures in shift. The cells' checks on D and GATE hold whatever
# the scan enable, so the functional crossings come off the hold check in shift. Delay for the 1.5 ns skew on
# them would not fit within their functional 12.307 ns bound. Scan paths, lockup latches and ports keep it.
set core_captures [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "lib_pin_name==D"]
set ring_captures [get_pins -of_objects [all_registers -clock ring_clk -edge_triggered] -filter "lib_pin_name==D"]
set gate_enables [get_pins -of_objects [get_cells *u_icg] -filter "lib_pin_name==GATE"]
set_false_path -hold -from [get_clocks ring_clk] -to [concat $core_captures $gate_enables]
set_false_path -hold -from [get_clocks core_clk] -to [concat $ring_captures $gate_enables]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, derated as in the functional mode.
set macro_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set macro_late 2.1
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "slow"} {
    set macro_late 1.10
}
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late $macro_late -cell_delay $macro_cells
set_timing_derate -late $macro_late -cell_check $macro_cells

# Scan chains
set core_ref [at_mean_arrival core_clk]
set_input_delay {*}$core_ref -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_ref -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_ref -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# Outputs keep the functional budgets against the shift clock; inputs reach only scan-bypassed logic.
set core_in [get_ports {prim_valid prim_data[*] rast_req_valid rast_req_tile[*] rast_req_last rast_disp_ready list_wr_ready list_wr_ack list_rd_req_ready list_rd_rsp_valid list_rd_rsp_data[*] list_rd_rsp_last}]
set_input_delay {*}$core_ref -max 6.4 $core_in
set_input_delay {*}$core_ref -min 0.0 $core_in
set core_out [get_ports {prim_ready rast_req_ready rast_disp_valid rast_disp_data[*] rast_disp_tile[*] rast_disp_last rast_verdict_* rast_frame_* list_wr_valid list_wr_addr[*] list_wr_data[*] list_rd_req_valid list_rd_req_addr[*] list_rd_req_beats[*] list_rd_rsp_ready vt_blank[*] vt_error}]
set_output_delay {*}$core_ref -max 6.4 $core_out
set_output_delay {*}$core_ref -min 0.0 $core_out

set ring_ref [at_mean_arrival ring_clk]
set_input_delay {*}$ring_ref -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_ref -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_ref -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_ref -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Resets
# In scan mode the reset synchronisers pass the reset pins straight through, and the tester holds them
# inactive for the whole shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]
