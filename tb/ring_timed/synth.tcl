# Ring node in generic gates
yosys -import
set build $::env(RING_TIMED_BUILD)
set kit_verilog $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Read the clock gate cell as a black box, then the ring node
read_verilog -lib $kit_verilog/sky130_fd_sc_hd__blackbox.v
foreach file $::env(RING_TIMED_RTL) {
    read_verilog $file
}
hierarchy -check -top tbin_ring

# Map to two-input gates, multiplexers and three kinds of flip-flop
synth -flatten -top tbin_ring
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
delete t:\$scopeinfo
opt_clean
tee -q -o $build/cells.txt stat
write_verilog -noexpr -noattr $build/ring_gates.v
