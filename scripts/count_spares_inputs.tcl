# Stand-in and bad A1 databases

# Run in openroad:
#   COUNT_A0=A0.odb COUNT_CASE=standin|bad COUNT_OUT=out.odb openroad -no_init -no_splash -exit scripts/count_spares_inputs.tcl
# Both are made from A0 by connections and placement alone, without routing.
# The stand-in puts one spare XOR, as a buffer, in front of the near-full
# register and one in front of a fold's seed input, so the logic is unchanged.
# The bad database also moves, resizes, re-masters, adds and removes a cell, and uses
# 31 spares for the seed change.

foreach name {COUNT_A0 COUNT_CASE COUNT_OUT} {
    if {![info exists ::env($name)]} {
        puts "inputs: ERROR $name is not set"
        exit 1
    }
}
set case $::env(COUNT_CASE)
if {$case ni {standin bad}} {
    puts "inputs: ERROR unknown case $case"
    exit 1
}
read_db $::env(COUNT_A0)
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        puts "inputs: ERROR no instance $name"
        exit 1
    }
    return $inst
}

# Lift the spare's and its tie net's dont_touch, as an ECO must
proc free_spare {name} {
    set spare [find_inst $name]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
    return $spare
}

# Put a spare XOR between a net and one of its loads; its other input
# stays tied low, so it passes the net on
proc insert_spare {spare_name net load new_net_name} {
    set spare [free_spare $spare_name]
    set new_net [odb::dbNet_create $::block $new_net_name]
    set load_inst [$load getInst]
    set load_pin [[$load getMTerm] getName]
    $load disconnect
    [$load_inst findITerm $load_pin] connect $new_net
    [$spare findITerm A] disconnect
    [$spare findITerm A] connect $net
    [$spare findITerm X] connect $new_net
    puts "inputs: $spare_name now drives [$load_inst getName]/$load_pin from [$net getName]"
}

# Change 1: the near-full register's data input
set register [find_inst u_list_writer.near_full_reg]
set data [$register findITerm D]
insert_spare spare_u_list_writer_near_full_xor_0 [$data getNet] $data eco_near_full_next

# Change 2: seed bits into the folds and the checker, outside the scan path
set seed_loads {}
foreach net [$block getNets] {
    if {![string match {*seed*} [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set load_name [[$iterm getInst] getName]
        if {[regexp {^u_(fold_a|fold_b|checker)} $load_name] && [$iterm isInputSignal] &&
            [[$iterm getMTerm] getName] ni {SCD SCE}} {
            lappend seed_loads [list $net $iterm]
            break
        }
    }
}
if {[llength $seed_loads] == 0} {
    puts "inputs: ERROR no seed bit reaches a fold or the checker"
    exit 1
}
set seed_spares [expr {$case eq "bad" ? 31 : 1}]
set islands {spare_u_fold_a_sweep spare_u_fold_b_sweep spare_u_checker_seed}
for {set index 0} {$index < $seed_spares} {incr index} {
    set island [lindex $islands [expr {$index / 12}]]
    lassign [lindex $seed_loads [expr {$index % [llength $seed_loads]}]] net load
    if {$index >= [llength $seed_loads]} {
        # Reuse a seed bit: the spare then drives no load
        set spare [free_spare ${island}_xor_[expr {$index % 12}]]
        [$spare findITerm A] disconnect
        [$spare findITerm A] connect $net
        [$spare findITerm X] connect [odb::dbNet_create $block eco_seed_spare_$index]
        continue
    }
    insert_spare ${island}_xor_[expr {$index % 12}] $net $load eco_seed_$index
}

if {$case eq "bad"} {
    set dbu [$block getDbUnitsPerMicron]
    set site [expr {round(0.46 * $dbu)}]

    # Move a logic cell by two sites
    set moved [find_inst _12447_]
    lassign [$moved getLocation] x y
    $moved setLocation [expr {$x + 2 * $site}] $y
    puts "inputs: moved _12447_ by two sites"

    # Resize a logic cell
    set resized [find_inst _12567_]
    $resized swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nor2b_2]
    puts "inputs: resized _12567_ to nor2b_2"

    # Give another logic cell a different function of the same pins
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__nand2_1" && ![string match spare_* [$inst getName]]} {
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nor2_1]
            puts "inputs: re-mastered [$inst getName] to nor2_1"
            break
        }
    }

    # Add a buffer and remove a fill cell
    set added [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1] eco_added_buffer]
    $added setLocation $x $y
    $added setPlacementStatus PLACED
    puts "inputs: added eco_added_buffer"
    foreach inst [$block getInsts] {
        if {[string match *__fill_* [[$inst getMaster] getName]]} {
            puts "inputs: removed [$inst getName]"
            odb::dbInst_destroy $inst
            break
        }
    }
}

write_db $::env(COUNT_OUT)
puts "inputs: wrote $::env(COUNT_OUT)"
