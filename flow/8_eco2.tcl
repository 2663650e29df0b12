# Routed repair, second pass: flow/8_eco.tcl on the first pass's routes,
# timed on their extraction
set eco_pass 2
set from_stage 8_eco
set eco_stage 8_eco2
set diode_prefix eco2_diode
set buffer_suffix input_buffer2

# Setup margin twice the first pass's: on rel5 rerouting after the first
# pass took 0.128 ns off a fold read path that it had left at +0.105 ns on
# extracted wires (run signoff_rel5)
set setup_margin 0.1
set design_margin 20

source [file join [file dirname [info script]] 8_eco.tcl]
