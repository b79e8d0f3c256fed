# CLOCKS
set core_period 969.7
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 29.1 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set mac_period 1280
create_clock -name mac_clk -period $mac_period [get_ports mac_clk]
set_clock_uncertainty -setup 38.4 [get_clocks mac_clk]
set_clock_uncertainty -hold 8 [get_clocks mac_clk]

set fab_period 1000
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 30.0 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays take 10% both ways at every corner.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# MODE
# Functional mode holds test_mode low, so every reset synchronizer drives its domain.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so the regional gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# CORE_CLK PORTS
set outside [at_mean_arrival core_clk]

# scan chains 0 to 4
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# MAC_CLK PORTS
set outside [at_mean_arrival mac_clk]

# receive stream
set mac_rx_inputs [get_ports mac_rx_* -filter "direction == input"]
set_input_delay {*}$outside -max 450 $mac_rx_inputs
set_input_delay {*}$outside -min 0 $mac_rx_inputs
set_output_delay {*}$outside -max 450 [get_ports mac_rx_ready]
set_output_delay {*}$outside -min 0 [get_ports mac_rx_ready]

# transmit stream
set mac_tx_outputs [get_ports mac_tx_* -filter "direction == output"]
set_output_delay {*}$outside -max 450 $mac_tx_outputs
set_output_delay {*}$outside -min 0 $mac_tx_outputs
set_input_delay {*}$outside -max 450 [get_ports mac_tx_ready]
set_input_delay {*}$outside -min 0 [get_ports mac_tx_ready]

# scan chain 5
set_input_delay {*}$outside -max [expr {0.4 * $mac_period}] [get_ports {scan_in[5]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$outside -max [expr {0.4 * $mac_period}] [get_ports {scan_out[5]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[5]}]

# FAB_CLK PORTS
set outside [at_mean_arrival fab_clk]

# AXI4 master
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 550 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 550 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# scan chain 6
set_input_delay {*}$outside -max [expr {0.4 * $fab_period}] [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max [expr {0.4 * $fab_period}] [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[6]}]

# RING_CLK PORTS
set outside [at_mean_arrival ring_clk]

# register ring
set_input_delay {*}$outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# scan chain 7
set_input_delay {*}$outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_core_n is asserted asynchronously and reaches only its own reset synchronizer.
# Its wire is bounded to one core_clk cycle rather than timed to an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
# rst_core_n has no hold check, because the synchronizer retimes its release.
set_false_path -hold -from [get_ports rst_core_n]

# rst_mac_n is asserted asynchronously and reaches only its own reset synchronizer.
# Its wire is bounded to one mac_clk cycle rather than timed to an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_mac_n] $mac_period
# rst_mac_n has no hold check, because the synchronizer retimes its release.
set_false_path -hold -from [get_ports rst_mac_n]

# rst_fab_n is asserted asynchronously and reaches only its own reset synchronizer.
# Its wire is bounded to one fab_clk cycle rather than timed to an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n] $fab_period
# rst_fab_n has no hold check, because the synchronizer retimes its release.
set_false_path -hold -from [get_ports rst_fab_n]

# rst_ring_n is asserted asynchronously and reaches only its own reset synchronizer.
# Its wire is bounded to one ring_clk cycle rather than timed to an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] $ring_period
# rst_ring_n has no hold check, because the synchronizer retimes its release.
set_false_path -hold -from [get_ports rst_ring_n]

# CROSSINGS
# The four clocks are asynchronous, and every crossing lands on a two-flop synchronizer or on a word that a
# synchronized pointer or handshake qualifies. Each direction is bounded to the period of the faster clock of
# the pair, so that the bits of a Gray pointer arrive within one cycle of either side and a qualified word is
# stable before its pointer is seen. Hold is not checked, because the edges have no fixed phase.

# mac_clk to core_clk carries the mac_rx_fifo words and write pointer, the mac_tx_fifo read pointer and the
# reset handshakes. It is bounded to one core_clk cycle.
set_max_delay -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk] $core_period
# mac_clk to core_clk has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]

# core_clk to mac_clk carries the mac_tx_fifo words and write pointer, the mac_rx_fifo read pointer and the
# reset handshakes. It is bounded to one core_clk cycle.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk] $core_period
# core_clk to mac_clk has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]

# fab_clk to core_clk carries the AXI response words and pointers, the read_buffer write pointer and the reset
# handshake. It is bounded to one core_clk cycle.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] $core_period
# fab_clk to core_clk has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# core_clk to fab_clk carries the AXI request words and pointers, the payload_buffer write pointer and the
# reset handshake. It is bounded to one core_clk cycle.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] $core_period
# core_clk to fab_clk has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# ring_clk to core_clk carries the register ring request, address and write data, and the reset handshake. It
# is bounded to one core_clk cycle.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# ring_clk to core_clk has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core_clk to ring_clk carries the register ring done, read data and error, and the reset handshake. It is
# bounded to one core_clk cycle.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# core_clk to ring_clk has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
