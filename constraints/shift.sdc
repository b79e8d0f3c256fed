# CLOCKS
# The tester runs all four clock pins at 100 MHz in shift.
set shift_period 10000
foreach clock {core_clk mac_clk fab_clk ring_clk} {
  create_clock -name $clock -period $shift_period [get_ports $clock]
  set_clock_uncertainty -setup 300 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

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
# Shift holds test_mode high, so every synchronized reset stays released while the chains load.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so the flops take their scan inputs and every regional gate is open.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

set port_budget [expr {0.4 * $shift_period}]

# CORE_CLK PORTS
set outside [at_mean_arrival core_clk]

# scan chains 0 to 4
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$outside -max $port_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $port_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# MAC_CLK PORTS
set outside [at_mean_arrival mac_clk]

# receive stream
set mac_rx_inputs [get_ports mac_rx_* -filter "direction == input"]
set_input_delay {*}$outside -max $port_budget $mac_rx_inputs
set_input_delay {*}$outside -min 0 $mac_rx_inputs
set_output_delay {*}$outside -max $port_budget [get_ports mac_rx_ready]
set_output_delay {*}$outside -min 0 [get_ports mac_rx_ready]

# transmit stream
set mac_tx_outputs [get_ports mac_tx_* -filter "direction == output"]
set_output_delay {*}$outside -max $port_budget $mac_tx_outputs
set_output_delay {*}$outside -min 0 $mac_tx_outputs
set_input_delay {*}$outside -max $port_budget [get_ports mac_tx_ready]
set_input_delay {*}$outside -min 0 [get_ports mac_tx_ready]

# scan chain 5
set_input_delay {*}$outside -max $port_budget [get_ports {scan_in[5]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[5]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[5]}]

# FAB_CLK PORTS
set outside [at_mean_arrival fab_clk]

# AXI4 master
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max $port_budget $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $port_budget $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# scan chain 6
set_input_delay {*}$outside -max $port_budget [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[6]}]

# RING_CLK PORTS
set outside [at_mean_arrival ring_clk]

# register ring
set_input_delay {*}$outside -max $port_budget [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max $port_budget [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# scan chain 7
set_input_delay {*}$outside -max $port_budget [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_core_n is asserted asynchronously and reaches only its own reset synchronizer.
# Its wire is bounded to one shift cycle rather than timed to an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $shift_period
# rst_core_n has no hold check, because the synchronizer retimes its release.
set_false_path -hold -from [get_ports rst_core_n]

# rst_mac_n is asserted asynchronously and reaches only its own reset synchronizer.
# Its wire is bounded to one shift cycle rather than timed to an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_mac_n] $shift_period
# rst_mac_n has no hold check, because the synchronizer retimes its release.
set_false_path -hold -from [get_ports rst_mac_n]

# rst_fab_n is asserted asynchronously and reaches only its own reset synchronizer.
# Its wire is bounded to one shift cycle rather than timed to an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n] $shift_period
# rst_fab_n has no hold check, because the synchronizer retimes its release.
set_false_path -hold -from [get_ports rst_fab_n]

# rst_ring_n is asserted asynchronously and reaches only its own reset synchronizer.
# Its wire is bounded to one shift cycle rather than timed to an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] $shift_period
# rst_ring_n has no hold check, because the synchronizer retimes its release.
set_false_path -hold -from [get_ports rst_ring_n]

# CROSSINGS
# The four clocks stay asynchronous in shift and no chain leaves its domain, so every path between clocks is a
# functional one that the flops ignore while scan_en is high. Each direction is still bounded to one shift cycle,
# so that none is left untimed, and has no hold check, because the edges have no fixed phase.

# mac_clk to core_clk, bounded to one shift cycle.
set_max_delay -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk] $shift_period
# mac_clk to core_clk has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]

# core_clk to mac_clk, bounded to one shift cycle.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk] $shift_period
# core_clk to mac_clk has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]

# fab_clk to core_clk, bounded to one shift cycle.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] $shift_period
# fab_clk to core_clk has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# core_clk to fab_clk, bounded to one shift cycle.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] $shift_period
# core_clk to fab_clk has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# ring_clk to core_clk, bounded to one shift cycle.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $shift_period
# ring_clk to core_clk has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core_clk to ring_clk, bounded to one shift cycle.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $shift_period
# core_clk to ring_clk has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
