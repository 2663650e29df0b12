# Scan shift simulation
#
# Usage: tclsh scripts/scan_shift_sim.tcl NETLIST CHAINS WORK_DIR ?short?
# CHAINS is the chain listing of the scan stage. With "short", the second
# flop of chain 0 is bypassed in a copy of the netlist first, which the
# check must then fail on.

if {[llength $argv] < 3} {
    puts "scan sim: usage: scan_shift_sim.tcl NETLIST CHAINS WORK_DIR ?short?"
    exit 2
}
lassign $argv netlist chain_file work mutation
set script_dir [file dirname [file normalize [info script]]]
set kit_verilog [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd verilog]
set macro_model [file join $script_dir .. tb models sky130_sram_2kbyte_1rw1r_32x512_8.v]
file mkdir $work

proc fail {message} {
    puts "scan sim: FAIL, $message"
    exit 1
}

foreach file [list $netlist $chain_file $macro_model $kit_verilog/primitives.v $kit_verilog/sky130_fd_sc_hd.v] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# Read the chain listing
set file [open $chain_file]
set chain -1
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain input output length]} {
        set lengths($chain) $length
        set stages($chain) {}
    } elseif {[regexp {^(flop|lockup) (\S+) (\S+)$} $line -> kind name clock] && $chain >= 0} {
        lappend stages($chain) [list $kind $name]
    } elseif {$line ne "" && ![regexp {^(#|unscanned )} $line]} {
        fail "unread line in $chain_file: $line"
    }
}
close $file
set chain_count [array size lengths]
if {$chain_count == 0} {
    fail "no chains in $chain_file"
}
for {set index 0} {$index < $chain_count} {incr index} {
    if {![info exists lengths($index)]} {
        fail "chain $index is missing from $chain_file"
    }
    set flops [llength [lsearch -all -index 0 $stages($index) flop]]
    if {$flops != $lengths($index)} {
        fail "chain $index lists $flops flops but gives length $lengths($index)"
    }
    puts "scan sim: chain $index, $lengths($index) flops"
}

# Bypass one flop in a copy of the netlist
proc instance_text {text name} {
    set plain [string map {\\ ""} $name]
    foreach form [list "\\$plain " "$plain "] {
        set start [string first " $form" $text]
        if {$start >= 0} {
            set end [string first ");" $text $start]
            return [list $start $end]
        }
    }
    fail "instance $name not found in the netlist"
}
proc pin_net {body pin} {
    if {![regexp "\\.$pin\\((\[^()\]*)\\)" $body -> net]} {
        fail "no pin $pin in: [string range $body 0 80]"
    }
    return $net
}
if {$mutation eq "short"} {
    set file [open $netlist]
    set text [read $file]
    close $file
    lassign [lindex $stages(0) 0] first_kind first_name
    lassign [lindex $stages(0) 1] second_kind second_name
    if {$first_kind ne "flop" || $second_kind ne "flop"} {
        fail "chain 0 does not start with two flops"
    }
    lassign [instance_text $text $first_name] start end
    set source [pin_net [string range $text $start $end] SCD]
    lassign [instance_text $text $second_name] start end
    set body [string range $text $start $end]
    set net [pin_net $body SCD]
    set body [string map [list ".SCD($net)" ".SCD($source)"] $body]
    set text [string replace $text $start $end $body]
    set netlist [file join $work short_[file tail $netlist]]
    set file [open $netlist w]
    puts -nonewline $file $text
    close $file
    puts "scan sim: $second_name now shifts from the scan input of $first_name, in $netlist"
}

# Write the bench: both clocks from one source at 25 MHz, a random bit
# stream into every chain, and each output compared with its input
# delayed by the chain length
set longest 0
foreach index [array names lengths] {
    set longest [expr {max($longest, $lengths($index))}]
}
set cycles [expr {2 * $longest + 32}]
set bench [file join $work scan_shift_tb.v]
set file [open $bench w]
puts $file "`timescale 1ns / 1ps
module scan_shift_tb;
  localparam integer CHAINS = $chain_count;
  localparam integer CYCLES = $cycles;
  localparam integer LONGEST = $longest;
  integer length \[0:CHAINS-1\];
  initial begin"
for {set index 0} {$index < $chain_count} {incr index} {
    puts $file "    length\[$index\] = $lengths($index);"
}
puts $file {  end

  reg clk = 1'b0;
  always #20 clk = ~clk;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  reg sent [0:CHAINS-1][0:CYCLES-1];
  reg seen [0:CHAINS-1][0:CYCLES-1];

  tile_binner dut (
    .clk (clk), .ring_clk (clk), .rst_n (1'b1), .ring_rst_n (1'b1),
    .scan_en (1'b1), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .prim_valid (1'b0), .prim_data (128'd0), .rast_req_valid (1'b0), .rast_req_tile (9'd0),
    .rast_req_last (1'b0), .rast_disp_ready (1'b0), .list_wr_ready (1'b0), .list_wr_ack (1'b0),
    .list_rd_req_ready (1'b0), .list_rd_rsp_valid (1'b0), .list_rd_rsp_data (64'd0),
    .list_rd_rsp_last (1'b0), .ring_in_valid (1'b0), .ring_in_data (8'h00)
  );

  integer cycle;
  integer chain;
  integer lag;
  integer errors;
  integer unknown;
  integer failed = 0;
  integer seed = 1;
  reg match;

  initial begin
    $display("scan sim: shifting %0d cycles", CYCLES);
    // Drive scan_in at the falling edge and strobe scan_out 10 ns before
    // the next rising edge, where the shift SDC's output delay puts the
    // tester's strobe. A chain that ends in the ring domain passes a lockup
    // latch that opens at the falling edge.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[chain][cycle] = $random(seed);
        scan_in[chain] = sent[chain][cycle];
      end
      #10;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        seen[chain][cycle] = scan_out[chain];
    end

    // Compare each output with its input one chain length earlier
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = 0;
      unknown = 0;
      for (cycle = length[chain]; cycle < CYCLES; cycle = cycle + 1) begin
        if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1)
          unknown = unknown + 1;
        else if (seen[chain][cycle] !== sent[chain][cycle - length[chain]])
          errors = errors + 1;
      end
      if (errors == 0 && unknown == 0) begin
        $display("scan sim: chain %0d passes, %0d bits through %0d flops", chain, CYCLES - length[chain], length[chain]);
      end else begin
        failed = failed + 1;
        $display("scan sim: chain %0d FAILS, %0d wrong and %0d unknown bits of %0d", chain, errors, unknown, CYCLES - length[chain]);
        // Find the length at which the output does follow the input
        for (lag = 0; lag <= LONGEST + 16; lag = lag + 1) begin
          match = 1'b1;
          for (cycle = LONGEST + 16; cycle < CYCLES; cycle = cycle + 1)
            if (seen[chain][cycle] !== sent[chain][cycle - lag])
              match = 1'b0;
          if (match)
            $display("scan sim: chain %0d shifts as %0d flops, listed as %0d", chain, lag, length[chain]);
        end
      end
    end
    if (failed == 0)
      $display("scan sim: PASS, %0d chains", CHAINS);
    else
      $display("scan sim: FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end
endmodule}
close $file

# Compile with the kit's functional cell models
puts "scan sim: compiling $netlist"
set binary [file join $work scan_shift.vvp]
set compile_log [file join $work compile.log]
if {[catch {exec iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o $binary \
        $kit_verilog/primitives.v $kit_verilog/sky130_fd_sc_hd.v $macro_model $netlist $bench \
        >& $compile_log} message]} {
    fail "iverilog stopped ($message), see $compile_log"
}

# Simulate and read the verdict
set run_log [file join $work run.log]
catch {exec vvp -n $binary > $run_log 2>@1}
set file [open $run_log]
set output [read $file]
close $file
puts -nonewline $output
if {[regexp -line {^scan sim: PASS} $output]} {
    exit 0
}
if {![regexp -line {^scan sim: FAIL} $output]} {
    puts "scan sim: FAIL, the simulation gave no verdict, see $run_log"
}
exit 1
