001 First synthesis and the MAC FIFO depth
==========================================

The first synthesis of the whole RTL (commit 1071cc3, MAC_FIFO_DEPTH 8) at the
slow corner, with registers kept under their RTL names, gave 61,165 cells, of
which 14,646 are registers, and 23,658 um2 of cell area. The plan's estimate
was about 50,000 placed instances and 8,000 um2 of cells.

Each MAC FIFO entry is 146 bits in each of two FIFOs, so one entry of depth is
about 775 cells. The accepted range is 6 to 12, and the count is above 50,000
at every depth, so the depth nearest 50,000 is 6. Resynthesized at depth 6:

==================  ==========  ==========
figure              depth 8     depth 6
==================  ==========  ==========
cells               61,165      59,616
registers           14,646      14,390
cell area (um2)     23,658      23,465
estimated WNS (ps)  +6          -25
==================  ==========  ==========

The WNS row is the synthesis tool's estimate of the layout, not a placed
figure. The difference between the two depths is noise in the estimate; the
worst path at depth 6 runs inside connection_engine, from the staged header
word to the next ``rcv_nxt``.

Registers by unit at depth 6: retransmit_manager 3,781 (32 slot descriptors
and the bank read registers), connection_engine 2,339, command_translator
1,957, mac_rx_fifo 1,216, mac_tx_fifo 1,068, fabric_port 1,004,
register_file 854, transmit_encapsulator 810, payload_buffer 487,
read_buffer 455, state_store 441, ring_node 124.

The design is about 20% over the plan's instance estimate. Nothing was added
to reach a size, and nothing that the function needs was removed to shrink
it. The outline is sized from the real cell area instead (see the floorplan
runs). Counting rule for placed instances: standard-cell instances after
placement, repair buffers included, taps, fill and the ten macros excluded.

At depth 6, mac_rx_ready is low in about 12% of cycles when 64-byte frames
arrive back to back at one word per mac_clk cycle, because the core side
starts a frame only when both header words are in. That still passes 171
million frames per second against 148.81 million at line rate.
