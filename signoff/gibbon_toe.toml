include = "signoff/gibbon_toe.limits.toml"
design = "design.json"

# CI builds in its own folder and passes -D build=build/ci.
[vars]
build = "build/gibbon_toe"

[files]
synth = "$build/synth/gibbon_toe.v"
def = "$build/results/asap7/gibbon_toe/base/6_final.def"
gds = "$build/results/asap7/gibbon_toe/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/fanout.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/fanout.sdc"]

[timing]
max_fanout = 64

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# The Makefile's run-time copy of the kit's view, with the supply bars clear of the pins.
[[macro]]
name = "fakeregfile_128x64"
lef = "$build/views/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched in the layout database after synthesis, and the RTL ties scan_out low and leaves scan_in unread"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mac_n", "rst_fab_n", "rst_ring_n"]
reason = "each reset pin is asserted asynchronously and released through the reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_mac_rx_fifo.u_fifo.write_gray", "u_mac_rx_fifo.u_fifo.read_gray",
  "u_mac_tx_fifo.u_fifo.write_gray", "u_mac_tx_fifo.u_fifo.read_gray",
  "u_fabric_port.u_request_crossing.write_gray", "u_fabric_port.u_request_crossing.read_gray",
  "u_fabric_port.u_read_response_crossing.write_gray", "u_fabric_port.u_read_response_crossing.read_gray",
  "u_fabric_port.u_write_response_crossing.write_gray", "u_fabric_port.u_write_response_crossing.read_gray",
  "u_payload_buffer.visible_gray", "u_payload_buffer.read_gray",
  "u_read_buffer.write_gray",
]
reason = "Gray pointers of the crossing FIFOs and SRAM buffers, each bit into the first stage of a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_reset_control.u_rx_handshake.near_request_out", "u_reset_control.u_rx_handshake.far_request_out",
  "u_reset_control.u_rx_handshake.u_near_acknowledge.stage2", "u_reset_control.u_rx_handshake.u_far_acknowledge.stage2",
  "u_reset_control.u_tx_handshake.near_request_out", "u_reset_control.u_tx_handshake.far_request_out",
  "u_reset_control.u_tx_handshake.u_near_acknowledge.stage2", "u_reset_control.u_tx_handshake.u_far_acknowledge.stage2",
  "u_reset_control.u_fabric_handshake.near_request_out", "u_reset_control.u_fabric_handshake.far_request_out",
  "u_reset_control.u_fabric_handshake.u_near_acknowledge.stage2", "u_reset_control.u_fabric_handshake.u_far_acknowledge.stage2",
  "u_reset_control.u_access_handshake.near_request_out", "u_reset_control.u_access_handshake.far_request_out",
  "u_reset_control.u_access_handshake.u_near_acknowledge.stage2", "u_reset_control.u_access_handshake.u_far_acknowledge.stage2",
]
reason = "request and acknowledge levels of the crossing reset handshakes, each into the first stage of a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request", "u_register_file.access_done"]
reason = "request and done levels of the register ring access, each into the first stage of a sync_2ff"

[[crossing]]
scheme = "qualified"
from = [
  "u_mac_rx_fifo.u_fifo.storage", "u_mac_tx_fifo.u_fifo.storage",
  "u_fabric_port.u_request_crossing.storage", "u_fabric_port.u_read_response_crossing.storage",
  "u_fabric_port.u_write_response_crossing.storage",
]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = [
  "u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.access_write_data",
  "u_register_file.access_read_data", "u_register_file.access_error",
]
reason = "register access words, held steady from the request until the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_arid", "axi_awid", "axi_arsize", "axi_awsize", "axi_arburst", "axi_awburst"]
reason = "the interface fixes them: every burst uses ID 0, 16-byte beats and INCR bursts"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid", "axi_bresp[0]"]
reason = "every burst uses ID 0, so responses return in order and need no ID, and OKAY and EXOKAY both count as done"
