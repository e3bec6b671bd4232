# The 1.6 GHz grade (nbr_1g6): release 1.4's functional constraints with
# clk_core at 625 ps and clk_ctl, clk_core divided by two outside with rising
# edges aligned, at 1,250 ps. Setup uncertainty is 3% of each period, rounded
# up to a whole ps; every bound written in clk_core or clk_ctl periods follows
# them. Ports, drivers, loads, derates and the other clocks are the 1.4 GHz
# grade's.
# CLOCKS
create_clock -name clk_core -period 625 -waveform {0 312.5} [get_ports clk_core]
create_clock -name clk_ctl -period 1250 -waveform {0 625} [get_ports clk_ctl]
create_clock -name clk_hrx -period 1000 -waveform {0 500} [get_ports clk_hrx]
create_clock -name clk_htx -period 1000 -waveform {0 500} [get_ports clk_htx]
create_clock -name clk_nand -period 1666 -waveform {0 833} [get_ports clk_nand]

set_clock_uncertainty -setup 19 [get_clocks clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_ctl]
set_clock_uncertainty -setup 30 [get_clocks {clk_hrx clk_htx}]
set_clock_uncertainty -setup 50 [get_clocks clk_nand]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Functional mode: the scan flops take D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

source /opt/signoff/sdc.tcl

# HOST LINK
set hrx_inputs [get_ports {hrx_data[*] hrx_valid}]
set_input_delay {*}[at_mean_arrival clk_hrx] -max 400 $hrx_inputs
set_input_delay {*}[at_mean_arrival clk_hrx] -min 0 $hrx_inputs

set htx_outputs [get_ports {htx_data[*] htx_valid}]
set_output_delay {*}[at_mean_arrival clk_htx] -max 400 $htx_outputs
set_output_delay {*}[at_mean_arrival clk_htx] -min 0 $htx_outputs

# DIE PORTS
set die_inputs [get_ports {dp*_in_data[*] dp*_in_valid dp*_rb_n[*]}]
set_input_delay {*}[at_mean_arrival clk_nand] -max 750 $die_inputs
set_input_delay {*}[at_mean_arrival clk_nand] -min 0 $die_inputs

set die_outputs [get_ports {dp*_out_type[*] dp*_out_data[*] dp*_die dp*_read}]
set_output_delay {*}[at_mean_arrival clk_nand] -max 750 $die_outputs
set_output_delay {*}[at_mean_arrival clk_nand] -min 0 $die_outputs

# REGISTERS
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}[at_mean_arrival clk_ctl] -max 785 $axi_inputs
set_input_delay {*}[at_mean_arrival clk_ctl] -min 0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}[at_mean_arrival clk_ctl] -max 785 $axi_outputs
set_output_delay {*}[at_mean_arrival clk_ctl] -min 0 $axi_outputs

# RESETS
# Each reset pin is asserted asynchronously and only reaches reset synchronizers.
# The path to them is bounded by the period of the pin's own domain, with no hold check.
set_max_delay -ignore_clock_latency 625 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_ctl_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_hrx_n rst_htx_n}]
set_max_delay -ignore_clock_latency 1666 -from [get_ports rst_nand_n]
# Asynchronous reset pins have no hold relation to any clock.
set_false_path -hold -from [get_ports rst_*_n]

# SCAN
# The chains are idle in functional mode, so their ports only need a bound
# (one core period) and no hold check.
set_max_delay -ignore_clock_latency 625 -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
# Chain ends are read only in shift mode: bound them, no hold check.
set_max_delay -ignore_clock_latency 625 -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]

# CROSSINGS
# Every pair below is asynchronous. Each crossing carries Gray counts, toggles
# with held data or FIFO pointers with held entries, so it is bounded by the
# source clock's period and has no hold check. A FIFO entry is read two reader
# cycles after the first synchronizer stage can catch its pointer, so where
# two reader periods less the 60 ps skew limit are shorter than the source
# period (nand to core), that is the bound.

# hrx to core: receive FIFO write pointer and entries
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_hrx] -to [get_clocks clk_core]
# hrx to core: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_hrx] -to [get_clocks clk_core]

# core to hrx: receive FIFO read pointer
set_max_delay -ignore_clock_latency 625 -from [get_clocks clk_core] -to [get_clocks clk_hrx]
# core to hrx: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hrx]

# hrx to htx: acknowledgment counts and NAK toggles
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_hrx] -to [get_clocks clk_htx]
# hrx to htx: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_hrx] -to [get_clocks clk_htx]

# hrx to ctl: error counts and link state for the registers
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_hrx] -to [get_clocks clk_ctl]
# hrx to ctl: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_hrx] -to [get_clocks clk_ctl]

# ctl to hrx: session number and its settle flag
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_ctl] -to [get_clocks clk_hrx]
# ctl to hrx: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_hrx]

# ctl to htx: session number and its settle flag
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_ctl] -to [get_clocks clk_htx]
# ctl to htx: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_htx]

# core to htx: transmit FIFO write pointer and entries, credit counts
set_max_delay -ignore_clock_latency 625 -from [get_clocks clk_core] -to [get_clocks clk_htx]
# core to htx: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_htx]

# htx to core: transmit FIFO read pointer
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_htx] -to [get_clocks clk_core]
# htx to core: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_htx] -to [get_clocks clk_core]

# core to nand: port FIFOs and timing load toggles
set_max_delay -ignore_clock_latency 625 -from [get_clocks clk_core] -to [get_clocks clk_nand]
# core to nand: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_nand]

# nand to core: port FIFOs and load acknowledgments, 2 x 625 - 60
set_max_delay -ignore_clock_latency 1190 -from [get_clocks clk_nand] -to [get_clocks clk_core]
# nand to core: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_nand] -to [get_clocks clk_core]
