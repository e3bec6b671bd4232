# TEST CLOCK
# One 100 MHz test clock is muxed onto all five clock pins outside the block,
# so the pins share one clock and every domain is timed against the others.
create_clock -name clk_test -period 10000 -waveform {0 5000} [get_ports {clk_core clk_ctl clk_hrx clk_htx clk_nand}]

set_clock_uncertainty -setup 300 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Shift mode: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# The resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_ctl_n rst_hrx_n rst_htx_n rst_nand_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

source /opt/signoff/sdc.tcl

# PORTS
set test_inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival clk_test] -max 2000 $test_inputs
set_input_delay {*}[at_mean_arrival clk_test] -min 0 $test_inputs

set_output_delay {*}[at_mean_arrival clk_test] -max 2000 [all_outputs]
set_output_delay {*}[at_mean_arrival clk_test] -min 0 [all_outputs]
