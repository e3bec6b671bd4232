source [file join [file dirname [info script]] nbr_func.sdc]

# The flow leaves scan_en free, so that hold repair also sees the shift paths
# and the clock gates' test enables.
unset_case_analysis [get_ports scan_en]

# PORT HOLD
# Sign-off picks the reference register of the port budgets at each corner
# alone, where a session of three corners picks one register for all. That one
# sat 5.6 ps later at FF in shift mode, so the flow times port hold 10 ps harder.
set_input_delay {*}[at_mean_arrival clk_hrx] -min -10 $hrx_inputs
set_input_delay {*}[at_mean_arrival clk_nand] -min -10 $die_inputs
set_input_delay {*}[at_mean_arrival clk_ctl] -min -10 $axi_inputs
set_output_delay {*}[at_mean_arrival clk_htx] -min -10 $htx_outputs
set_output_delay {*}[at_mean_arrival clk_nand] -min -10 $die_outputs
set_output_delay {*}[at_mean_arrival clk_ctl] -min -10 $axi_outputs
