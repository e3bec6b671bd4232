kind = "block"
kit = "asap7"
cells = 170000                         # a ceiling: twice the planned 85,000

# THE 1.6 GHz GRADE OF nbr
# The same block, function and outline as the 1.4 GHz grade, closed with the
# bridge PLL at 1.6 GHz. clk_ctl stays the PLL divided by two outside the
# block; the PCS and flash PHY clocks, the scan clock, the port budgets and
# every other limit are those of the 1.4 GHz grade.

[limits]
ir_drop_pct = 3                        # per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0 }   # per SRAM, for IR analysis

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.625                      # 1.6 GHz
uncertainty_ns = [0.008, 0.0188]       # hold 8 ps, setup 3% of the period, rounded up

[[timing.clock]]
name = ["clk_ctl"]
modes = ["func"]
period_ns = 1.25                       # 800 MHz, clk_core divided by two outside
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["clk_hrx"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["clk_htx"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["clk_nand"]
modes = ["func"]
period_ns = 1.666                      # 600 MHz
uncertainty_ns = [0.008, 0.05]

# SCAN SHIFT: one 100 MHz test clock on all five pins
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORT BUDGETS, FUNCTIONAL
[[timing.port]]
name = ["hrx_*"]
modes = ["func"]
input_ns = [0.0, 0.4]                  # PCS adjacent
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["htx_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["dp*"]
modes = ["func"]
input_ns = [0.0, 0.75]                 # PHY retiming
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.785]                # fabric across the die
output_ns = [0.0, 0.785]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["s_axi_*"]
load_ff = 10.0                         # the bus crosses the die

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY, FROM THE WORKLOAD BENCH
[[goal]]
figure = "bench_link_rx_busy_pct"
min = 100

[[goal]]
figure = "bench_link_tx_busy_pct"
min = 100

[[goal]]
figure = "bench_port_word_pct"
min = 100

[[goal]]
figure = "bench_ack_turnaround_ns"
max = 16

# OUTLINE, THE 1.4 GHz GRADE'S: 559.818 x 143.370 um, sized to the package
[[goal]]
figure = "die_area_um2"
min = 80260
max = 80262
