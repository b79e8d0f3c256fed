/set_output_delay .*\[get_ports mac_rx_ready\]/d
