name,figure,value
nbr,bench_ack_turnaround_ns,8.861
nbr,bench_link_rx_busy_pct,100
nbr,bench_link_tx_busy_pct,100
nbr,bench_port_word_pct,100
nbr,cell_area_um2,18878.5
nbr,core_area_um2,77242
nbr,die_area_um2,80261.1
nbr,excepted_endpoints,7672
nbr,exceptions,32
nbr,hold_slack_ns,0.014281
nbr,max_delays_ns,4.808
nbr,period_ns,0.714
nbr,power_mw,210.071
nbr,setup_slack_ns,0.025493
nbr,synth_cells,86391
nbr,timed_endpoints,129904
nbr,wire_length_um,1.04291e+06
