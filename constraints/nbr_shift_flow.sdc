source [file join [file dirname [info script]] nbr_shift.sdc]

# PORT HOLD
# Sign-off picks the reference register of the port budgets at each corner
# alone, where a session of three corners picks one register for all. That one
# sat 5.6 ps later at FF in shift mode, so the flow times port hold 10 ps harder.
set_input_delay {*}[at_mean_arrival clk_test] -min -10 $test_inputs
set_output_delay {*}[at_mean_arrival clk_test] -min -10 [all_outputs]
