name,figure,value
gibbon_toe,bench_rx_line_rate_pct,115.3
gibbon_toe,bench_tx_word_pct,99.8
gibbon_toe,cell_area_um2,10954.8
gibbon_toe,core_area_um2,59415.5
gibbon_toe,die_area_um2,61553.7
gibbon_toe,excepted_endpoints,2108
gibbon_toe,exceptions,44
gibbon_toe,hold_slack_ns,0.01598
gibbon_toe,max_delays_ns,13.2497
gibbon_toe,period_ns,0.9697
gibbon_toe,power_mw,105.344
gibbon_toe,setup_slack_ns,0.056201
gibbon_toe,synth_cells,61077
gibbon_toe,timed_endpoints,63426
gibbon_toe,wire_length_um,641890
