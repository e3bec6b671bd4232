name,figure,value
nbr,bench_ack_turnaround_ns,8.861
nbr,bench_link_rx_busy_pct,100
nbr,bench_link_tx_busy_pct,100
nbr,bench_port_word_pct,100
nbr,cell_area_um2,18046.5
nbr,core_area_um2,77242
nbr,die_area_um2,80261.1
nbr,excepted_endpoints,7674
nbr,exceptions,32
nbr,hold_slack_ns,0.008057
nbr,max_delays_ns,6.176
nbr,period_ns,0.714
nbr,power_mw,209.901
nbr,setup_slack_ns,0.059666
nbr,synth_cells,86343
nbr,timed_endpoints,129904
nbr,wire_length_um,1.00196e+06
nbr-eco1,bench_ack_turnaround_ns,8.861
nbr-eco1,bench_link_rx_busy_pct,100
nbr-eco1,bench_link_tx_busy_pct,100
nbr-eco1,bench_port_word_pct,100
nbr-eco1,cell_area_um2,18054.1
nbr-eco1,core_area_um2,77242
nbr-eco1,die_area_um2,80261.1
nbr-eco1,excepted_endpoints,7674
nbr-eco1,exceptions,32
nbr-eco1,hold_slack_ns,0.008057
nbr-eco1,max_delays_ns,6.176
nbr-eco1,period_ns,0.714
nbr-eco1,power_mw,209.902
nbr-eco1,setup_slack_ns,0.059345
nbr-eco1,synth_cells,86518
nbr-eco1,timed_endpoints,129904
nbr-eco1,wire_length_um,1.00235e+06
nbr-eco2,bench_ack_turnaround_ns,8.861
nbr-eco2,bench_link_rx_busy_pct,100
nbr-eco2,bench_link_tx_busy_pct,100
nbr-eco2,bench_port_word_pct,100
nbr-eco2,cell_area_um2,18281.2
nbr-eco2,core_area_um2,77242
nbr-eco2,die_area_um2,80261.1
nbr-eco2,excepted_endpoints,7674
nbr-eco2,exceptions,32
nbr-eco2,hold_slack_ns,0.008036
nbr-eco2,max_delays_ns,6.176
nbr-eco2,period_ns,0.714
nbr-eco2,power_mw,209.907
nbr-eco2,setup_slack_ns,0.059601
nbr-eco2,synth_cells,86398
nbr-eco2,timed_endpoints,129906
nbr-eco2,wire_length_um,1.00412e+06
nbr-eco3,bench_ack_turnaround_ns,8.861
nbr-eco3,bench_link_rx_busy_pct,100
nbr-eco3,bench_link_tx_busy_pct,100
nbr-eco3,bench_port_word_pct,100
nbr-eco3,cell_area_um2,18281.2
nbr-eco3,core_area_um2,77242
nbr-eco3,die_area_um2,80261.1
nbr-eco3,excepted_endpoints,7674
nbr-eco3,exceptions,32
nbr-eco3,hold_slack_ns,0.008036
nbr-eco3,max_delays_ns,6.176
nbr-eco3,period_ns,0.714
nbr-eco3,power_mw,209.908
nbr-eco3,setup_slack_ns,0.059527
nbr-eco3,synth_cells,86494
nbr-eco3,timed_endpoints,129906
nbr-eco3,wire_length_um,1.00407e+06
nbr-spares,bench_ack_turnaround_ns,8.861
nbr-spares,bench_link_rx_busy_pct,100
nbr-spares,bench_link_tx_busy_pct,100
nbr-spares,bench_port_word_pct,100
nbr-spares,cell_area_um2,18281.2
nbr-spares,core_area_um2,77242
nbr-spares,die_area_um2,80261.1
nbr-spares,excepted_endpoints,7674
nbr-spares,exceptions,32
nbr-spares,hold_slack_ns,0.008035
nbr-spares,max_delays_ns,6.176
nbr-spares,period_ns,0.714
nbr-spares,power_mw,209.904
nbr-spares,setup_slack_ns,0.059345
nbr-spares,synth_cells,86518
nbr-spares,timed_endpoints,129904
nbr-spares,wire_length_um,1.00404e+06
nbr_1g6,bench_ack_turnaround_ns,8.933
nbr_1g6,bench_clk_core_period_ps,625
nbr_1g6,bench_clk_ctl_period_ps,1250
nbr_1g6,bench_link_rx_busy_pct,100
nbr_1g6,bench_link_tx_busy_pct,100
nbr_1g6,bench_port_word_pct,100
nbr_1g6,cell_area_um2,17986.4
nbr_1g6,core_area_um2,77242
nbr_1g6,die_area_um2,80261.1
nbr_1g6,excepted_endpoints,7674
nbr_1g6,exceptions,32
nbr_1g6,hold_slack_ns,0.008034
nbr_1g6,max_delays_ns,5.731
nbr_1g6,period_ns,0.625
nbr_1g6,power_mw,222.007
nbr_1g6,setup_slack_ns,0.069664
nbr_1g6,synth_cells,86760
nbr_1g6,timed_endpoints,129908
nbr_1g6,wire_length_um,1.00061e+06
