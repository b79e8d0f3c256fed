name,figure,value
gibbon_toe,bench_rx_line_rate_pct,131.1
gibbon_toe,bench_rx_word_pct,99.7
gibbon_toe,bench_tx_word_pct,100
gibbon_toe,cell_area_um2,13351.9
gibbon_toe,core_area_um2,59415.5
gibbon_toe,die_area_um2,61553.7
gibbon_toe,excepted_endpoints,2184
gibbon_toe,exceptions,44
gibbon_toe,hold_slack_ns,0.015923
gibbon_toe,max_delays_ns,13.2497
gibbon_toe,period_ns,0.9697
gibbon_toe,power_mw,107.926
gibbon_toe,setup_slack_ns,0.041662
gibbon_toe,synth_cells,76415
gibbon_toe,timed_endpoints,74490
gibbon_toe,wire_length_um,784043
