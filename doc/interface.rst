gibbon_toe interface
====================

gibbon_toe has four asynchronous clock inputs, one active-low reset for each,
two MAC client streams, an AXI4 master, a register ring node and scan ports.
Every port is registered at the pin in its own clock domain. The frame
format, the sequence rules and the state words are in the specification.

Ports
-----

Clocks, resets and test:

==============  ===  =====  ========  =============================================
port            dir  width  clock     function
==============  ===  =====  ========  =============================================
core_clk        in   1      \-        engine clock, 969.7 ps
mac_clk         in   1      \-        MAC stream clock, 1280 ps
fab_clk         in   1      \-        fabric clock, 1000 ps
ring_clk        in   1      \-        ring clock, 10 ns
rst_core_n      in   1      async     core reset, active low
rst_mac_n       in   1      async     MAC-side reset, active low
rst_fab_n       in   1      async     fabric-side reset, active low
rst_ring_n      in   1      async     ring reset, active low
test_mode       in   1      static    1 holds every reset released (scan)
scan_en         in   1      static    1 shifts the scan chains, opens the gates
scan_in         in   8      various   chain inputs: 0-4 core, 5 mac, 6 fab, 7 ring
scan_out        out  8      various   chain outputs, same order
==============  ===  =====  ========  =============================================

MAC receive stream (from the MAC, mac_clk):

==============  ===  =====  =============================================
port            dir  width  function
==============  ===  =====  =============================================
mac_rx_valid    in   1      a word is offered
mac_rx_ready    out  1      the engine takes the word
mac_rx_data     in   128    byte i in bits 8i+7:8i
mac_rx_keep     in   16     byte valid
mac_rx_last     in   1      last word of the frame
mac_rx_error    in   1      with last: bad FCS or a MAC fault
==============  ===  =====  =============================================

MAC transmit stream (to the MAC, mac_clk):

==============  ===  =====  =============================================
port            dir  width  function
==============  ===  =====  =============================================
mac_tx_valid    out  1      a word is offered
mac_tx_ready    in   1      the MAC takes the word
mac_tx_data     out  128    byte i in bits 8i+7:8i
mac_tx_keep     out  16     byte valid
mac_tx_last     out  1      last word of the frame
mac_tx_error    out  1      with last: the MAC must send a bad FCS
==============  ===  =====  =============================================

A word moves on a rising mac_clk edge with valid and ready both high. Valid
may fall between the words of a frame (the neighbour buffers a frame before
it starts to send it), and the engine never takes back a word it offered. The
engine holds mac_rx_ready low while the receive crossing is in reset, and it
keeps it high otherwise unless mac_rx_fifo is full.

AXI4 master (fab_clk): the write address, write data, write response, read
address and read data channels with these signals, and no others.

==============  ===  =====  =============================================
port            dir  width  value
==============  ===  =====  =============================================
axi_awid        out  4      0
axi_awaddr      out  48     the block address, or its 4 KB boundary
axi_awlen       out  8      beats of the burst - 1
axi_awsize      out  3      4 (16 bytes)
axi_awburst     out  2      1 (INCR)
axi_awvalid     out  1
axi_awready     in   1
axi_wdata       out  128
axi_wstrb       out  16     all ones, or zero while a core reset drains
axi_wlast       out  1
axi_wvalid      out  1
axi_wready      in   1
axi_bid         in   4      ignored
axi_bresp       in   2      OKAY or EXOKAY done, else status 1
axi_bvalid      in   1
axi_bready      out  1      always 1 out of reset
axi_arid        out  4      0
axi_araddr      out  48     the block address, or its 4 KB boundary
axi_arlen       out  8      beats of the burst - 1
axi_arsize      out  3      4
axi_arburst     out  2      1 (INCR)
axi_arvalid     out  1
axi_arready     in   1
axi_rid         in   4      ignored
axi_rdata       in   128
axi_rresp       in   2      any beat not OKAY makes the read status 1
axi_rlast       in   1
axi_rvalid      in   1
axi_rready      out  1      1 out of reset, since AR waits for room
==============  ===  =====  =============================================

A command's block is moved in one burst of ``length / 16`` beats, or in two
bursts when it crosses a 4 KB boundary (AMBA AXI4, A3.4.1). The first burst
then ends at the boundary, and the second starts there with the remaining
beats. The beats of both bursts of a read fill one DATA_READ frame in order.
A write is answered by one REPLY after the B responses of both bursts.

Every read and write uses ID 0, so responses return in order. The engine
issues at most 8 read bursts and 8 write bursts outstanding, and never more
read beats than read_buffer has room for. A burst's W beats follow its AW in
order, and the next AW may go before the previous burst's B response.

Register ring (ring_clk):

==============  ===  =====  =============================================
port            dir  width  function
==============  ===  =====  =============================================
ring_in_valid   in   1      a flit arrives
ring_in_data    in   16     the flit
ring_out_valid  out  1      a flit leaves
ring_out_data   out  16     the flit
==============  ===  =====  =============================================

Ring protocol
-------------

The ring master keeps at most one message on the ring. A message is four
flits, each marked by valid, and may have idle cycles between its flits.

====  ======  =====================================================
flit  bits    field
====  ======  =====================================================
0     15      write (1) or read (0)
0     14      done: set by the node that executed the access
0     13      error: no such register, or the engine is in reset
0     12:8    0
0     7:0     hop count: the node addressed is the one that sees 0
1     15:0    register address
2     15:0    data bits 31:16 (read data on return)
3     15:0    data bits 15:0
====  ======  =====================================================

A node that receives a message with done clear and a hop count above zero
forwards it with the count one lower. A node that receives done clear and a
hop count of zero executes it, then sends it on with done set, the read data
or the write data in flits 2 and 3, and the error bit of its own access,
whatever the master sent. A message with done set is forwarded unchanged. A
node sends the flits of a message that it executes in consecutive cycles, and
forwards other messages flit by flit, with the gaps they came with. It holds a
message for as long as its access takes (a connection command waits for the
state write). A ring reset alone loses the message in flight. A message
addressed to this node that reaches it while the core is in reset returns with
error set, and other messages are forwarded as usual.

Registers
---------

Registers are 32 bits, word addressed, and reset by the core reset. Bits not
listed read 0 and ignore writes. A write to a read-only register or to an
unlisted address returns error.

=======  ====================  ====  ===========  ======================================
address  name                  type  reset        function
=======  ====================  ====  ===========  ======================================
0x00     ID                    RO    0x67740001   block identifier and revision
0x02     LOCAL_MAC_HIGH        RW    0            15:0, local MAC bits 47:32
0x03     LOCAL_MAC_LOW         RW    0            31:0, local MAC bits 31:0
0x04     ETHERTYPE             RW    0x88B5       15:0
0x05     ADVERTISED_WINDOW     RW    8            7:0, a write of 0 is taken as 1
0x06     TICK_DIVIDER          RW    1031         15:0, core cycles per tick, 0 as 1
0x07     RETRANSMIT_TIMEOUT    RW    100          13:0, ticks
0x08     RETRY_LIMIT           RW    8            3:0, 0 as 1
0x09     ACK_EVERY             RW    4            3:0, accepted frames per ACK, 0 as 1
0x0A     ACK_DELAY             RW    10           15:0, ticks
0x10     CONN_SELECT           RW    0            7:0, the connection of 0x15-0x1A
0x11     CONN_PEER_MAC_HIGH    RW    0            15:0
0x12     CONN_PEER_MAC_LOW     RW    0            31:0
0x13     CONN_RCV_NXT          RW    0            23:0, first sequence expected
0x14     CONN_SND_NXT          RW    0            23:0, first sequence to send
0x15     CONN_COMMAND          WO    \-           1 open, 2 close, 3 read state
0x16     CONN_STATUS           RO    0            see below
0x17     CONN_STATE_RCV_NXT    RO    0            23:0, from the last read state
0x18     CONN_STATE_SND_UNA    RO    0            23:0
0x19     CONN_STATE_SND_NXT    RO    0            23:0
0x1A     CONN_STATE_RETRY      RO    0            3:0
0x20     RX_ACCEPTED           RO    0            sequenced frames accepted
0x21     RX_DROPPED_SEQUENCE   RO    0            frames ahead of or behind rcv_nxt
0x22     RX_DROPPED_CLOSED     RO    0            frames for a closed connection
0x23     RX_BAD_FCS            RO    0            frames ended with mac_rx_error
0x24     RX_TRUNCATED          RO    0            frames shorter than their length
0x25     RX_NOT_FOR_US         RO    0            MAC, EtherType or opcode mismatch
0x26     RX_NO_ROOM            RO    0            in-sequence frames without room
0x27     RX_STALE_ACK          RO    0            acknowledges outside the range
0x28     TX_FRAMES             RO    0            frames built, ACK and NAK included
0x29     TX_REPLAYED           RO    0            frames sent again
0x2A     TX_ABORTED            RO    0            frames ended with mac_tx_error
0x2B     CLOSED_BY_RETRY       RO    0            connections closed at the limit
=======  ====================  ====  ===========  ======================================

A write of 0 to ADVERTISED_WINDOW is stored as 1, so it reads back 1.
TICK_DIVIDER, RETRY_LIMIT and ACK_EVERY keep a written 0, which reads back 0
and acts as 1. A read of CONN_COMMAND returns 0 without error and starts no
command. A write of another value than 1, 2 or 3 returns error and starts no
command. CONN_PEER_MAC_HIGH to CONN_SND_NXT (0x11 to 0x14) are one set of
registers for all connections, which an open copies. A register write under
traffic takes effect at once. A deadline or owed acknowledge that is already
running may end by the old value or the new one.

Counters count by one per event, wrap at 2\ :sup:`32` and clear on the core
reset. RX_ACCEPTED counts CMD_READ, CMD_WRITE and DATA_WRITE frames as they
are accepted, so a host frame counts once, and a copy that a host replays
behind ``rcv_nxt`` counts in RX_DROPPED_SEQUENCE. ACK and NAK frames never
count in RX_ACCEPTED. They count only where they are dropped (RX_BAD_FCS,
RX_TRUNCATED, RX_NOT_FOR_US, RX_DROPPED_CLOSED) or where their acknowledge
is stale (RX_STALE_ACK). A frame counts in one counter: RX_NOT_FOR_US before
RX_BAD_FCS before RX_TRUNCATED. A frame that ends before its opcode byte
counts in RX_NOT_FOR_US. A DATA_WRITE frame released by a close counts in
RX_ACCEPTED when its write goes to the fabric, and in RX_DROPPED_CLOSED
otherwise. TX_FRAMES counts every frame that the engine builds
and does not end with mac_tx_error, ACK and NAK frames and replays included,
and TX_REPLAYED counts the replays among them. A frame ended with
mac_tx_error counts in TX_ABORTED alone. A frame counts in TX_FRAMES once it
is built, which can be before its last word has left on mac_tx.

ACK_DELAY is counted in whole ticks from the tick in which the oldest
unacknowledged accepted frame committed, so its owed acknowledge falls due up
to one tick before ACK_DELAY ticks have passed since that commit, and never
after. The engine checks the age of its eight owed entries one per core
cycle, and an age that reaches the top of its 16 bits stays there, so an
entry is queued at most 9 cycles after it falls due for every ACK_DELAY up
to 0xFFFF. With mac_tx ready and no other frame queued or under way, the
ACK's first word is offered on mac_tx no earlier than ACK_DELAY - 1 ticks
and no later than ACK_DELAY ticks plus 48 core cycles after the last word
of that frame was taken on mac_rx.

CONN_STATUS bits: 0 busy (a connection command is in progress), 1 the
selected connection is open, 2 the selected connection is closing, 3 the last
command was refused.

A connection command applies to CONN_SELECT and takes effect before the ring
message returns. Open writes receive state (``rcv_nxt`` from CONN_RCV_NXT,
``snd_una`` from CONN_SND_NXT, the peer MAC, peer window 1, progress time
now, the flags clear) and transmit state (``snd_nxt`` from CONN_SND_NXT,
retry count 0), then sets the open flag. Open of a connection that is open or
closing is refused. Close of a closed or closing connection is refused. Read
state loads CONN_STATE_* from the two state words and the connection's retry
count.

Where requests meet
-------------------

Two frames of one connection back to back
   The second frame's state read sees the first frame's commit through the
   bypass, so both are judged against the right ``rcv_nxt``. If the first
   frame ends with an error, the second is judged against the unchanged
   ``rcv_nxt``.

A ring command to a connection under traffic
   The command is queued to the owner and applied in its write slot between
   frame commits. A frame whose decision was taken before the open flag
   cleared on a close is released at its last word and writes nothing, and
   the close completes after it. Frames whose decision comes after the close
   are dropped as closed.

A close while ACK or NAK frames are queued
   The close drops the connection's owed acknowledges but leaves the control
   queue as it is. Up to 8 ACK or NAK frames queued before the close, and
   those built ahead of a held-off mac_tx (see below), are still sent,
   also after the close has completed, each with the ``rcv_nxt`` that the
   connection's receive state holds when the frame is built. A frame that
   commits as the close takes effect, in the cycle in which the owed
   acknowledges are dropped or in the first cycle after the open flag clears
   (the specification, Sequence rules, Retry limit and close), makes a new
   owed entry that the close does not drop. That entry is sent as one plain
   ACK when ACK_EVERY or ACK_DELAY makes it due, also after the close has
   completed, and it too carries the ``rcv_nxt`` that the receive state holds
   when it is built. A host must ignore an ACK or NAK for a connection that
   it has closed. Once the connection is reopened, such a frame waits for the
   open's state write and carries the new ``rcv_nxt``.

   While mac_tx is held off, the encapsulator's output register, the
   MAC_FIFO_DEPTH entries of mac_tx_fifo and its MAC output register hold
   MAC_FIFO_DEPTH + 2 words. An ACK or NAK frame is 4 words, so
   floor((MAC_FIFO_DEPTH + 2) / 4) of them fit there whole when mac_tx stops
   between frames, and one more is in progress in the encapsulator with its
   ``rcv_nxt`` already read. The encapsulator chooses an ACK or NAK ahead of
   a frame without payload only while the rest of that frame fits in its
   output register and mac_tx_fifo, so the frame chosen ahead is that one.
   When mac_tx stops inside a frame, that frame's unsent words hold part of
   the space, and up to
   max(ceil((MAC_FIFO_DEPTH + 2) / 4) + 1, floor(MAC_FIFO_DEPTH / 4) + 2)
   frames are built ahead. Only these frames can still carry the old
   ``rcv_nxt`` after a reopen. With the 8 queued and the 1 owed, they bound
   the ACK and NAK frames of a closed connection:

   ==============  ===========  ===========
   MAC_FIFO_DEPTH  built ahead  after close
   ==============  ===========  ===========
   6               3            12
   7 to 10         4            13
   11 and 12       5            14
   ==============  ===========  ===========

   The testbench stops mac_tx between frames and checks the bound at the
   built depth of 10 alone.

A close during the connection's own replay
   The replay stops at the close, and the close does not wait for it. A
   replayed frame that the engine has begun to build when the open flag
   clears is sent whole. The replay chooses its next frame in the cycle after
   it has read the previous one, and the close frees the connection's slots
   two cycles after the flag clears. A frame chosen in the first cycle after
   the flag clears is therefore sent as well, and no frame chosen later. At
   most one replayed frame of the connection is chosen after the close has
   taken effect, and it is the next sequence of the replay. With nothing else
   of the connection left, the close completes within 8 core cycles of the
   open flag clearing, also while mac_tx is held off, so CONN_STATUS can read
   closed while replayed frames of the connection still wait for mac_tx.
   They are sent once mac_tx takes words again, also after the close has
   completed, and a host must ignore them as it ignores an ACK or NAK of a
   closed connection. Whether such a frame can still wait when software
   reopens the connection at once was not shown. To keep it outside the new
   host's window in any case, software should give the reopen sequences
   apart from the closed connection's by more than the window.

A command while its host waits for its window
   A CMD_READ or CMD_WRITE is dropped for room, counted in RX_NO_ROOM and
   answered with a plain ACK when the frames sent on its connection and not
   acknowledged, after its own acknowledge, and the frames still owed on the
   connection fill the window of its header (the specification, Sequence
   rules, Acceptance). The host replays it on its own timer, and the command
   queue stays free for the other connections.

REPLYs while their hosts wait for their windows
   A REPLY that does not fit its connection's window waits in the wait pool
   (the specification, Sequence rules, Sending), and the REPLYs, reads and
   bad-command REPLYs of other connections go on. A waiting REPLY is sent
   once a window query finds room for it, so it leaves some time after the
   acknowledge or window update that opened the room (106 ns in the
   testbench's case, Verilator), and REPLYs of one connection need not leave
   in the order of their commands. With eight REPLYs waiting, a ninth that does not fit waits in
   the reply register, and every REPLY behind it waits too.

A read whose window shrank
   A read that its CMD_READ's window check took is issued and sent even when
   a later host frame has shrunk the window, because its room was taken with
   the command. It waits in the command queue only for read_buffer and for
   the reads ahead of it.

A replay and a new frame on one connection
   A new frame waits while its connection is in replay, and goes after the
   last replayed frame, so frames leave in sequence order.

A commit while a due ACK of its connection is queued
   A frame that commits while a due ACK of its connection waits in the
   control queue can draw a second ACK of the same value.

A timer expiry during a replay
   Ignored. The replay re-arms the deadline with its first frame.

An acknowledge during a replay
   Applied, also to a replay that still waits in the queue. A replay that
   has not reached the acknowledge goes on from it, so every frame from the
   new ``snd_una`` is sent in order, though a frame below it that the replay
   had already chosen may still go. The replay ends at the first sequence
   at or past ``snd_nxt``.

A NAK equal to snd_una during a replay
   A NAK is compared with ``snd_una`` after its own acknowledge has been
   applied. A NAK whose connection is queued for or in a replay, timer or
   NAK, starts no second replay. It is ignored if a NAK of this ``snd_una``
   has started a replay already (``nak_replayed`` is set). Otherwise the
   replay, running or queued, goes on from the NAK's value, back or forward,
   and resends everything from there in order. A NAK that finds the replay queue full, with eight other
   connections waiting, is dropped with ``nak_replayed`` set, and the timer
   recovers.

AXI requests to one address
   The engine keeps the order of the host's commands on one connection in
   its AXI bursts, and issues reads and writes on their own channels. A read
   and a write to one address from different commands can pass each other on
   the fabric, so their order is free unless the host waits for the write's
   REPLY before it sends the read.

Two connections' write data
   Data frames are matched to their own connection's command in the write
   table, and AW follows the order of data commits, so each block goes to its
   own address whatever the order of arrival.

A ring access during a core reset
   Returns with error set, and changes nothing.

Corner cases
------------

==================================  ===========================================
case                                what the ports show
==================================  ===========================================
a frame shorter than 60 bytes that  taken like a padded frame (an ACK of 32
holds its header and payload        bytes, a CMD_READ of 48 bytes)
two such frames back to back       the second waits in mac_rx_fifo until
                                    the first has issued its state reads,
                                    so their first words leave it at most 4
                                    core cycles apart, and each decision
                                    keeps the 8-cycle bound
DATA_READ or REPLY arriving at the  dropped and counted in RX_NOT_FOR_US, and
engine                              its acknowledge and window are not applied
CMD_WRITE with a bad length or      answered with a REPLY of status 3, and no
address                             write is opened
DATA_WRITE sent for a bad           finds no open write, so it is dropped for
CMD_WRITE                           lack of room and answered with a plain ACK
                                    of its own sequence, each time it is sent
acknowledge equal to ``snd_una``    window stored, progress time and retry
                                    count unchanged
first expiry after progress         retry count 1, so RETRY_LIMIT 3 gives two
                                    replays and a close at the third expiry
RETRY_LIMIT 0                       acts as 1: the first expiry closes the
                                    connection, with no replay
TICK_DIVIDER 0                      acts as 1: one tick per core cycle
sequence field of an ACK or NAK     ignored. A NAK's value is its acknowledge
from the host                       field, and the engine's own ACK and NAK
                                    frames carry ``rcv_nxt`` there and 0 in
                                    the sequence field
a host that gives up at its retry   not seen: the connection stays open, a
limit while the engine has nothing  frame behind ``rcv_nxt`` still draws a
outstanding                         plain ACK and nothing else is sent,
                                    CLOSED_BY_RETRY is unchanged, an open for
                                    the next host is refused (CONN_STATUS
                                    0xA), and it succeeds once software has
                                    closed the connection
==================================  ===========================================

A host must not send the DATA_WRITE of a command that it has made bad. Once
sent, that frame holds ``rcv_nxt``, and every later frame of the connection is
dropped behind it until software closes the connection.

The first cycle after a reset ends
   mac_rx_ready, the AXI valid signals and ring_out_valid are low in the
   first cycle after their domain's reset is released, and the first transfer
   offered after that is taken normally. A frame for a connection in the first
   cycle after a core reset is dropped as closed.

   The ring has no ready, so its reset release is fixed in time instead. The
   ring node leaves reset on the second rising ring_clk edge after rst_ring_n
   rises, and takes flits from the third edge on, which is the first cycle
   after the ring reset ends. The ring master sends no flit before that edge,
   because a flit sent earlier is ignored and the rest of its message would be
   framed wrongly.
