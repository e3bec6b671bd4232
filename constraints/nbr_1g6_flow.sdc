source [file join [file dirname [info script]] nbr_1g6_func.sdc]

# The flow leaves scan_en free, so that hold repair also sees the shift paths
# and the clock gates' test enables.
unset_case_analysis [get_ports scan_en]

# PORT HOLD
# Sign-off picks the reference register of the port budgets at each corner
# alone, where a session of three corners picks one register for all, so the
# flow times port hold 10 ps harder, as in the 1.4 GHz grade.
set_input_delay {*}[at_mean_arrival clk_hrx] -min -10 $hrx_inputs
set_input_delay {*}[at_mean_arrival clk_nand] -min -10 $die_inputs
set_input_delay {*}[at_mean_arrival clk_ctl] -min -10 $axi_inputs
set_output_delay {*}[at_mean_arrival clk_htx] -min -10 $htx_outputs
set_output_delay {*}[at_mean_arrival clk_nand] -min -10 $die_outputs
set_output_delay {*}[at_mean_arrival clk_ctl] -min -10 $axi_outputs

# CLOCK PAIR WINDOW
# The chip may deliver clk_ctl up to 40 ps after and 9 ps before clk_core at
# the pins (the released window, kept by the grade). The flow closes the
# paths between the two against the window's worse end each way, on top of
# each capture clock's own uncertainty:
#   ctl to core setup: clk_ctl launches 40 ps late,  19 + 40 = 59 ps
#   core to ctl setup: clk_ctl captures 9 ps early,   38 + 9 = 47 ps
#   ctl to core hold:  clk_ctl launches 9 ps early,    8 + 9 = 17 ps
#   core to ctl hold:  clk_ctl captures 40 ps late,   8 + 40 = 48 ps
set_clock_uncertainty -setup 59 -from [get_clocks clk_ctl] -to [get_clocks clk_core]
set_clock_uncertainty -setup 47 -from [get_clocks clk_core] -to [get_clocks clk_ctl]
set_clock_uncertainty -hold 17 -from [get_clocks clk_ctl] -to [get_clocks clk_core]
set_clock_uncertainty -hold 48 -from [get_clocks clk_core] -to [get_clocks clk_ctl]
