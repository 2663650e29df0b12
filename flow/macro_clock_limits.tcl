# Macro clock offsets and tolerances

# Each row holds an instance pattern, a clock pin, the offset ahead of the
# core registers' mean, how far the pin's rising edge may come early and
# late of that offset, and the latest its falling edge may come after the
# rising target plus half the period. Values are in seconds. The first row
# that matches a pin binds it, and a pin without a row is an error.
#
# The figures are derived by hand in the specification (Clock trees, macro
# clock tolerances) from run rel7's sign-off timing, less a margin of
# 0.10 ns at ss and 0.05 ns at ff, and less what the SDC's macro derate
# of 2.1 at ss takes beyond rel7's 2.0 (0.06 ns from each read setup, 0.12
# ns from each setup into a macro). No tolerance is taken above 1.0 ns at
# ss or 0.4 ns at ff, even where the budget allows more, so that a pin on
# the wrong branch of the tree still fails.
set macro_clock_limits {slow {} fast {}}

# Slow corner: the fold reads on clk1 bind the signature pins' late side
# and their falling edges (rel7, u_sig_a1 dout1[10] to u_fold_a/w_data[13]
# at +0.229 ns)
dict lappend macro_clock_limits slow \
    {u_sig_a0* clk1 1.0e-9 1.0e-9 0.17e-9 -0.02e-9} \
    {u_sig_a1* clk1 1.0e-9 1.0e-9 0.09e-9 -0.09e-9} \
    {u_sig_b0* clk1 1.0e-9 1.0e-9 0.23e-9 0.13e-9} \
    {u_sig_b1* clk1 1.0e-9 1.0e-9 0.18e-9 0.06e-9}

# Slow corner: the signature write ports keep over 1.9 ns of setup and
# hold into the macro in rel7, so the 1.0 ns limit binds. Nothing launches
# on their falling edge, which only the macro's minimum pulse width holds.
dict lappend macro_clock_limits slow \
    {u_sig_* clk0 1.0e-9 1.0e-9 1.0e-9 4.46e-9}

# Slow corner: the write into u_list1 (rel7, din0[26] at +0.865 ns) binds
# its clk0 early side, and the list reads bind the falling edges of clk1
dict lappend macro_clock_limits slow \
    {u_list0* clk0 0.0 1.0e-9 1.0e-9 4.46e-9} \
    {u_list0* clk1 0.0 1.0e-9 1.0e-9 2.00e-9} \
    {u_list1* clk0 0.0 0.66e-9 1.0e-9 4.46e-9} \
    {u_list1* clk1 0.0 1.0e-9 1.0e-9 1.52e-9}

# Fast corner: hold into u_list0 (rel7, din0[27] at +0.450 ns) binds its
# clk0 late side, and the 0.4 ns limit every other rising edge
dict lappend macro_clock_limits fast \
    {u_list0* clk0 0.0 0.4e-9 0.36e-9 4.51e-9} \
    {u_list* clk0 0.0 0.4e-9 0.4e-9 4.51e-9} \
    {u_list* clk1 0.0 0.4e-9 0.4e-9 3.87e-9}

# Fast corner: the fold reads keep over 3.4 ns of setup in rel7, so the
# falling edges of the signature read clocks are held loosely
dict lappend macro_clock_limits fast \
    {u_sig_* clk1 0.4e-9 0.4e-9 0.4e-9 3.40e-9} \
    {u_sig_* clk0 0.4e-9 0.4e-9 0.4e-9 4.51e-9}
