gibbon_toe specification
========================

gibbon_toe is the transport engine for one 100GbE port of an Ethernet-attached
SSD controller. It terminates a lean reliable transport carried directly in
Ethernet frames, with MAC addressing only and no IP layer, for 256
connections. Hosts send read and write commands and write data; the engine
turns them into AXI4 bursts to the flash fabric and returns read data and
replies. Every frame that carries a command, data or a reply is numbered and
kept until it is acknowledged, and lost frames are recovered by go-back-N
replay. The engine is configured over a 16-bit daisy-chained register ring.

The ports, the registers and the outcome of requests that meet on one
resource are specified in the interface notes (sections Ports, Registers
and Where requests meet). This document gives the protocol, the structure
and the derivations behind the sizes.

Clocks and units
----------------

=========  ============  =========  ==================  ======================
clock      frequency     period     source              setup uncertainty
=========  ============  =========  ==================  ======================
core_clk   1031.25 MHz   969.70 ps  chip clock tree     29.1 ps
mac_clk    781.25 MHz    1280 ps    MAC/PCS neighbour   38.4 ps
fab_clk    1000 MHz      1000 ps    flash fabric        30.0 ps
ring_clk   100 MHz       10 ns      register ring       300 ps
=========  ============  =========  ==================  ======================

The four clocks are asynchronous to each other. Hold uncertainty is 8 ps.
core_clk is 6.6 times the 156.25 MHz Ethernet reference, which leaves 32%
headroom over the line. In scan shift all four clock pins run at 100 MHz.

=======================  ==========  ===========  ================================
module                   clock       region       job
=======================  ==========  ===========  ================================
mac_rx_fifo              mac, core   receive      MAC receive crossing, flops
receive_parser           core        receive      header checks, payload split
connection_engine        core        connection   state check, accept or drop
state_store              core        free         state SRAMs, slots, timer scan
command_translator       core        command      commands to AXI, replies
payload_buffer           core, fab   receive      write data crossing, SRAM
read_buffer              fab, core   transmit     read data crossing, SRAM
fabric_port              fab         none         AXI4 master
transmit_encapsulator    core        transmit     frame building, transmit state
retransmit_manager       core        transmit     slots, replay
mac_tx_fifo              core, mac   transmit     MAC transmit crossing, flops
ring_node                ring        none         register ring node
register_file            core        free         configuration, counters
clock_control            core        free         regional gates and enables
reset_control            all         none         reset synchronizers, handshakes
=======================  ==========  ===========  ================================

Frames
------

Frames are carried on the MAC client streams as 128-bit words. Byte *i* of a
word is ``data[8*i+7:8*i]`` and is valid when ``keep[i]`` is set. Every word of
a frame but the last has all 16 bytes valid, and the last has a contiguous
run of valid bytes from byte 0. The MAC adds the FCS on transmit and strips it
on receive. A frame with a bad FCS is flagged with ``mac_rx_error`` on its last
word. Multi-byte fields are in network order, so the first byte on the wire is
the most significant.

The header is 32 bytes, exactly two words.

=======  ======  ===================  =========================================
word     bytes   field                value
=======  ======  ===================  =========================================
0        0-5     destination MAC      the local MAC on receive, the peer MAC on
                                      transmit
0        6-11    source MAC           the peer MAC on receive, the local MAC on
                                      transmit
0        12-13   EtherType            ETHERTYPE register (reset 0x88B5)
0        14      opcode               see the opcode table
0        15      connection           0 to 255
1        16-18   sequence             24 bits, 0 in ACK and NAK
1        19-21   acknowledge          24 bits, cumulative
1        22      window               frames the sender may still accept
1        23      status               REPLY status, 0 elsewhere
1        24-25   length               payload bytes
1        26-27   tag                  the host's command tag, echoed; 0 in
                                      ACK and NAK
1        28-31   reserved             0 on transmit, ignored on receive
=======  ======  ===================  =========================================

Payload starts at word 2, so no byte shifter is needed in either direction.
The engine pads every frame to at least 60 bytes on the client stream (four
words, the last with ``keep`` 0x0FFF), with zero bytes. It accepts padded
frames and ignores words beyond the payload.

======  ==========  =========  ==========================================
opcode  name        direction  payload
======  ==========  =========  ==========================================
0x01    CMD_READ    to engine  one command word
0x02    CMD_WRITE   to engine  one command word
0x03    DATA_WRITE  to engine  the write data, length bytes
0x11    DATA_READ   to host    the read data, length bytes
0x12    REPLY       to host    none; status in byte 23
0x20    ACK         both       none
0x21    NAK         both       none
======  ==========  =========  ==========================================

The command word holds the byte address of the block (bytes 32 to 37, 48
bits, 16-byte aligned) and the transfer length in bytes (bytes 38 and 39, a
multiple of 16 from 16 to 1024). The length field of a command frame is 16.
The opcode decides the payload, so the length field of a command, ACK or NAK
frame is ignored.
A command with a length out of range or an unaligned address is accepted and
answered with a REPLY of status 3, and moves no data.

======  ===================================================
status  meaning
======  ===================================================
0       done
1       fabric error (AXI SLVERR or DECERR)
2       lost to a fabric reset
3       bad command
======  ===================================================

A frame is processed when it has been received whole, the accept-or-drop
decision has been taken and its state has been written. A frame is dropped
silently and counted when its destination MAC, EtherType or opcode does not
match, when it ends before its header and payload are complete (truncated),
or when it ends with ``mac_rx_error``.

Sequence rules
--------------

Each connection has three 24-bit sequence numbers: ``rcv_nxt``, the next
sequence expected from the host; ``snd_una``, the oldest sequence the engine
has sent and not yet had acknowledged; and ``snd_nxt``, the next sequence the
engine will assign. All arithmetic on them is modulo 2\ :sup:`24`.

Commands, data and replies take a sequence number and are kept until
acknowledged. ACK and NAK take none, skip the sequence check and are never
answered.

Acknowledges
   Every frame with a good FCS carries a cumulative acknowledge, which is
   applied whether the frame is accepted or dropped, and also for ACK and NAK.
   An acknowledge ``a`` is applied only when ``(a - snd_una) <= (snd_nxt -
   snd_una)``, and the window byte of the frame is then stored as the peer
   window. If ``a`` differs from ``snd_una``, ``snd_una`` becomes ``a``, the
   slots of every sequence before ``a`` are freed, the last progress time is
   set to the current time and the retry count restarts. An acknowledge equal
   to ``snd_una`` is no progress, so it leaves the progress time and the retry
   count as they are. An acknowledge outside the range is stale and is ignored
   and counted, and the peer window is kept with it.

Acceptance
   A sequenced frame is accepted only when its sequence equals ``rcv_nxt`` and
   room is free for it. A command needs a free entry of the 8-entry command
   queue. A read leaves the queue when its AR request is loaded towards the
   fabric, and a bad command when its REPLY is built. A good CMD_WRITE never
   enters it. A command also needs room in the window that its own header
   advertises: the sequenced frames of its connection sent and not yet
   acknowledged (``snd_nxt - snd_una``, with the frame's own acknowledge
   applied as Acknowledges gives it) and the frames still owed on the
   connection must together number fewer than ``max(window, 1)``. The
   frames owed are the connection's commands in the command queue, its reads
   issued and not yet sent, its writes not yet answered and its REPLYs built
   and not yet sent. CMD_WRITE also needs a free write-table entry and no
   write already open on the connection. DATA_WRITE needs an open write on the connection whose length
   equals the frame's, and room in payload_buffer for its length. It has room
   when its own words and the committed words whose read the core has not yet
   seen add up to at most 128, the size of the buffer. Each committed word is
   counted once, and the words of a released frame are not counted. Room is
   counted in the 128 words of payload_buffer's SRAM. A word frees its room
   when it moves on to the output queue, before W, so with W held up to 133
   words are taken. The room is reserved at the decision, and ``rcv_nxt``
   advances when the frame commits.

Drops
   A frame whose sequence equals ``rcv_nxt`` but that finds no room is dropped
   and answered with a plain ACK, so the host replays it on its own timer. A
   frame ahead of ``rcv_nxt`` is dropped and answered with one NAK of
   ``rcv_nxt``. The connection's ``nak_sent`` bit suppresses further NAKs
   until ``rcv_nxt`` moves. A frame is ahead when ``(sequence - rcv_nxt)`` is
   below 2\ :sup:`23`, and behind otherwise. A frame behind ``rcv_nxt`` is dropped and answered
   with a plain ACK. A frame for a closed connection is dropped without an
   answer and counted.

Commit at the last word
   The decision is posted at most 8 cycles after the first word leaves
   mac_rx_fifo, with the state read included. State is written only after the
   last word has left the FIFO with ``mac_rx_error`` low. A frame that ends
   with an error or is truncated changes no state, releases its reservation,
   rolls back any payload it wrote and is not answered.

Sending
   The window of a connection is ``max(peer_window, 1)`` frames. It covers
   the sequenced frames sent and not yet acknowledged (``snd_nxt -
   snd_una``) together with the DATA_READ frames whose reads have been
   issued and that have not yet been sent. A read's DATA_READ has its room
   from the window check of its CMD_READ (Acceptance), so the read is issued
   and its DATA_READ sent without a further window check, as a replay is. A
   REPLY is checked against the sum when it is sent, because the host may
   have shrunk its window since the command, and a REPLY of status 1 follows
   the DATA_READ of its read. A REPLY that does not fit moves from
   command_translator's reply register to an 8-entry wait pool, so the
   REPLYs of other connections go on. command_translator asks the
   encapsulator for the window of each waiting REPLY's connection in turn,
   in state slots that no frame uses, and offers the REPLY again once the
   room exceeds the connection's reads issued and not yet sent. With all
   eight entries taken, a REPLY that does not fit waits in the reply
   register, and the REPLYs behind it wait with it. At window 0 one
   frame still goes as a probe, so its timer and replay recover a window
   update that was lost. The engine advertises the ADVERTISED_WINDOW register
   (never 0) and relies on drops and replay when it has no room, so no host
   waits for a window to reopen. The window is checked on a copy of
   ``snd_una`` and ``peer_window`` that lags the host's frames (see Window
   lag). A DATA_READ is sent on the window that held when its CMD_READ was
   taken, so it can leave after a later host frame has shrunk the window,
   however long it waited in the command queue, for its data or for mac_tx.

Replay
   Everything from ``snd_una`` is resent in sequence order when the
   connection's timer expires, or on a NAK whose value equals ``snd_una``. A
   NAK starts a replay only once for each value of ``snd_una`` (the
   ``nak_replayed`` bit). Plain and carried acknowledges never start a replay,
   and an expiry while the connection is queued for or in replay is ignored.
   Replayed frames carry the current acknowledge and window.

Timer
   The time base counts ticks of TICK_DIVIDER core cycles (1 us at reset, and
   one cycle at 0) in 16 bits. Every sequenced frame sent sets the deadline to
   the current time plus RETRANSMIT_TIMEOUT. The timer scan reports an expiry
   for a connection that is open, has frames outstanding, whose deadline has
   passed and whose last progress is at least RETRANSMIT_TIMEOUT old. A
   deadline has passed when ``(now - deadline) mod 2^16`` is at most
   2\ :sup:`16` - 1 - RETRANSMIT_TIMEOUT, and once a scan has found it
   passed, it stays passed until the connection's transmit state is written
   again, so a deadline left old by steady progress never reads as in the
   future. The age is ``(now - progress) mod 2^16`` read as an unsigned
   number, so an age that wraps after a long idle period can only read too
   small by a multiple of the range. The expiry is then late by at most one
   timeout plus one scan, never by half the range. RETRANSMIT_TIMEOUT must be
   below 2\ :sup:`14` ticks.

Retry limit and close
   Each expiry without progress since the previous one adds one to the
   connection's retry count, and the first expiry after progress or after the
   open counts one. When the count would reach RETRY_LIMIT the connection is
   closed instead of replayed, so a connection is replayed RETRY_LIMIT - 1
   times after its last progress and closed at the next expiry. RETRY_LIMIT 0
   acts as 1, and the first expiry then closes the connection. A close, by
   retry limit or by software, clears the open flag at once, frees every
   retransmit slot of the connection, and discards its queued commands, its
   write-table entry and the read data of every DATA_READ frame of it that has
   no slot yet (the data is read from read_buffer and not sent). A DATA_READ
   frame that took its slot before the open flag cleared is sent whole with
   its own data, and no frame of the connection takes a slot after that. The
   close completes when no command, write, read or slot of the connection is
   left, and only then can the connection be opened again. Frames that arrive for it meanwhile are dropped as for a
   closed connection. A frame of the connection that was decided before the
   close writes nothing at its commit, except in the first cycle after the
   open flag clears, because connection_engine samples the flag a cycle
   ahead. Such a write lands before the write of a reopen, which never
   passes a write of its own connection. The close completes only after the
   frame has left connection_engine, so a quick reopen cannot be overwritten
   by its commit. The engine does not see a host that gives up at its own
   retry limit while the engine has nothing outstanding, so software must
   close the engine's side before it reopens the connection for another
   host.

Acknowledge policy
   A plain ACK is sent for a connection after ACK_EVERY accepted frames that no
   outgoing frame has acknowledged, or when its oldest unacknowledged accepted
   frame is ACK_DELAY ticks old. Every outgoing frame carries ``rcv_nxt`` and
   clears the count. An outgoing frame clears the ACK_EVERY count even when it
   carries an older ``rcv_nxt``. The owed entry then stays, and its ACK falls
   due from its oldest frame. With all eight owed entries taken, an accepted
   frame of another connection is answered at once through the control queue,
   and when that is full too, only by the connection's next outgoing frame.

Write data matching
   Accepted CMD_WRITE commands go to an 8-entry write table (one open write
   per connection). A DATA_WRITE frame carries the whole block of its command.
   Each committed DATA_WRITE frame queues (connection, length, table entry) in
   commit order, and AW is issued in that order with the table's address, so
   payload_buffer is always read in the order it was written. Two writers on
   different connections therefore never exchange data, and a data frame
   never waits for another connection's command. The table entry is freed
   when AW is issued. The connection and tag then wait for the B response in
   an 8-entry queue, which holds AW back when 8 writes are outstanding. The
   write is answered with a REPLY after the B responses of its bursts.

Reads
   A CMD_READ becomes one AXI read burst of ``length / 16`` beats, or two
   when the block crosses a 4 KB boundary. It is issued only when
   read_buffer has room for the whole block, so ``axi_r_ready`` stays high.
   The data returns as one DATA_READ frame with the command's tag. The
   DATA_READ is sent as its beats arrive. A read with a beat not OKAY is then
   answered with a REPLY of status 1 and the same tag.
   The queue is issued in order. A command is taken only when it fits its
   header's window beside the frames already sent and not acknowledged and
   those still owed (see Acceptance). A host whose window is taken therefore
   holds no command-queue entry while it waits, and its further commands are
   refused for room and replayed by the host. A read in the queue never
   waits for its window, since its room was taken with its CMD_READ, so it
   waits only for room in read_buffer and for the reads ahead of it.

State words
-----------

Receive state is one 128-bit word per connection, written by
connection_engine.

=========  ==============  ====================================================
bits       field           use
=========  ==============  ====================================================
23:0       rcv_nxt         next expected host sequence
47:24      snd_una         oldest unacknowledged engine sequence
95:48      peer_mac        the host's MAC address
103:96     peer_window     window of the host's last good frame
119:104    progress_time   time of the last acknowledge progress
120        write_open      a CMD_WRITE waits for its data
121        nak_sent        a NAK of this rcv_nxt has been sent
122        nak_replayed    a NAK of this snd_una has started a replay
127:123    reserved        0
=========  ==============  ====================================================

Transmit state is one 128-bit word per connection, written by
transmit_encapsulator.

=========  ==============  ====================================================
bits       field           use
=========  ==============  ====================================================
23:0       snd_nxt         next engine sequence
39:24      deadline        retransmit deadline in ticks
43:40      retry_count     expiries since the last progress
67:44      expiry_una      snd_una at the last expiry
127:68     reserved        0
=========  ==============  ====================================================

The 256 open flags are flip-flops that the core reset clears, because an
SRAM cannot be reset, and so is the record of the one connection being
closed (a valid bit and its number). A connection is usable only with its
open flag set.

Slot schedules
--------------

Both state SRAMs are single-ported and have no write mask. A free-running
two-bit slot counter gives each a fixed four-phase schedule.

=====  ==============================  ======================================
phase  receive state                   transmit state
=====  ==============================  ======================================
0      connection_engine read          transmit_encapsulator read
1      transmit_encapsulator read      connection_engine read
2      connection_engine write         transmit_encapsulator write
3      timer scan or ring read         timer scan or ring read
=====  ==============================  ======================================

Only the owner writes, as a read-modify-write in its own slots. Other
writers queue requests to the owner. An open's write of receive state goes
to connection_engine, and its write of transmit state and the timer's
re-arms go to transmit_encapsulator. A close clears the connection's open
flag, which is a flop, takes no slot and writes no state. An open's write
is served in the write slot when no frame commit needs it. Frame commits alone
can fill every write slot when 64-byte frames arrive back to back, so a
request that has waited 8 cycles takes the slot anyway, and the commit write
that it displaces waits in a second write register, where the bypass still
reads it, until the next write slot. An open never passes a write of its own
connection, which lands first, and a commit waits while the second register
is full. transmit_encapsulator lets an open or re-arm that has waited 8
cycles go ahead of the next frame's claim of the transmit port. A request is
therefore served within 16 cycles at the most. The owner keeps the values of its
writes that have not reached the SRAM and forwards them to its own reads of
the same connection, the frame's state read and the ring's read-back (the
same-connection bypass). Phase 3 reads both words of one
connection: a pending ring read takes it, otherwise the timer scan, which
visits each connection once every 1024 cycles.

The transmit read in phase 1 gives connection_engine a ``snd_nxt`` that may
lag a send by up to 8 cycles. That is safe, because ``snd_nxt`` advances
before the frame's last word leaves the engine, and no acknowledge of it can
return within that time.

The window check of a command must not miss a frame, so it does not use that
copy alone. connection_engine follows every transmit write of the
connection that lands after its phase 1 read. command_translator counts the
frames owed, and a DATA_READ whose first word has been taken, or a REPLY
that has taken its slot, before its ``snd_nxt`` write has landed is still
counted among them. The count of frames sent and not acknowledged is
registered one cycle after both state words are in, from the ``snd_una`` of
the receive word with the same-connection bypass. A frame whose first word
leaves mac_rx_fifo in a phase 1 or phase 2 cycle has both state words 6
cycles later, so the count is ready 7 cycles after its first word, within
the bound of Commit at the last word. A count that misses an acknowledge of
the frame ahead is too large, never too small, so it can refuse a command
but never take one beyond the window.

The receive read in phase 1 takes no bypass, so it gives
transmit_encapsulator a word that may lag a commit by up to 8 cycles. A
sequenced frame may carry that older ``rcv_nxt``, because its acknowledge
frees an owed ACK only when it equals the owed value. An ACK or NAK must not.
A due ACK has freed its owed entry when it is queued, and an answer must
carry the ``rcv_nxt`` that its frame was decided on. The control queue
therefore offers its head only while no write of that connection waits,
whether a commit, a displaced commit or an open, so the encapsulator's read
comes after the write has landed.

Window lag
----------

The transmit side reads ``snd_una`` and ``peer_window`` in its phase 1 slot,
with no bypass, while the receive side writes them when a host frame commits.
A REPLY's window is checked on such a copy, as are the queries for the
wait pool, and a REPLY may be chosen while the frame before it still has up
to 12 payload words to send. A REPLY can therefore be sent on the
acknowledge and window of a host frame for a while after a later host frame
has replaced them, and go beyond a window that the later frame shrank.

The bound at the ports is this, for a host frame and a later good host frame
of the same connection that replaces its acknowledge and window:

* A new REPLY fits the acknowledge and window of the latest good host frame
  of its connection whose last word was taken on mac_rx more than 96 core
  cycles before the REPLY's first word was offered on mac_tx, or of a later
  one. The mac_clk cycles in which mac_tx offers a word that the MAC does not
  take are not counted.
* A new DATA_READ fits the acknowledge and window of a host frame of its
  connection that was the latest good host frame at some time from 96 core
  cycles before the last word of its CMD_READ was taken on mac_rx until its
  own first word was offered on mac_tx.

A replay resends frames that were inside the window when they were first
sent, and is not checked against it again.

A DATA_READ has its room from the window check of its CMD_READ, which
applies the CMD_READ's own acknowledge and window and counts every frame
sent and owed (Sequence rules, Acceptance), so it fits the acknowledge and
window of its own CMD_READ, which was the latest good host frame when its
last word was taken. The lag of a REPLY is the
receive path of the later host frame up to its commit write, the lag of the
phase 1 read, and the transmit path of the REPLY from that read to its first
word on mac_tx, with the MAC taking a word every cycle:

==========================================================  ======
step                                                        cycles
==========================================================  ======
MAC pin register, Gray pointer, two-flop synchronizer       6
three frames ahead in mac_rx_fifo, a header every 4 cycles  12
decision after the header, state read included              8
commit write in the next phase 2 slot, displaced once       8
phase 1 read ahead of the write                             8
capture, window check, slot and first header word           6
mac_tx_fifo crossing and output register, 4 mac_clk cycles  6
12 payload words in the encapsulator, 10 in mac_tx_fifo     31
and 1 in its output register, one a mac_clk cycle
total                                                       85
==========================================================  ======

The last row counts mac_tx_fifo at the built MAC_FIFO_DEPTH of 10. At the
largest accepted depth of 12 it holds 13 words with its output register, the
row grows to 33 cycles and the total to 87. We take 96. The longest lag seen
in the testbench is 23.8 cycles, in the window shrink case of the
``sequence`` run on commit 63a100d.

Pipeline
--------

Receive:

1. mac_rx_fifo crosses to core_clk. Its read side starts a frame only when
   both header words are present, because the core side drains 1.32 times
   faster than the MAC fills and would otherwise split the header.
2. receive_parser checks destination MAC, EtherType and opcode on word 0, and
   passes the connection number to connection_engine at once.
3. connection_engine reads receive state in its next phase 0 slot (at most 4
   cycles), takes transmit state from phase 1, compares the sequence with
   ``rcv_nxt`` with the bypass from the frame ahead, checks the acknowledge,
   asks command_translator for room, checks a command against its window
   and posts the decision within 8 cycles.
   A frame leaves mac_rx_fifo only when the frame ahead has issued both of
   its state reads, so its own reads go in the next round.
4. Payload words go to payload_buffer or, for a command, to the command word
   register as they arrive.
5. At the last word the frame commits or rolls back. The state write goes to
   the next phase 2 slot. The acknowledge frees slots in retransmit_manager,
   and any answer (ACK, NAK) is queued to the encapsulator.

One header every 4 cycles is accepted, which at 969.7 ps is 257 million
frames per second, against 148.81 million 64-byte frames per second at line
rate. The receive path never waits on the transmit side. Answers go to an
8-entry control queue, and when it is full the ACK is counted as owed and sent
by the acknowledge policy instead. A NAK that finds the queue full is not sent
and ``nak_sent`` stays clear, so the next frame ahead sends it.

Transmit: transmit_encapsulator sends one frame at a time, in this order of
priority: control frames (ACK, NAK), replay, REPLY, DATA_READ. For a
sequenced frame it takes a free slot, reads ``snd_nxt`` in phase 0 and the
peer MAC, ``rcv_nxt`` and window in phase 1, checks the window, builds the two
header words, writes the payload into the slot's lines as it sends it, and
writes ``snd_nxt + 1`` and the deadline in phase 2 before the last word goes
to mac_tx_fifo. A DATA_READ is not checked against the window here (see
Sending), so only a REPLY can wait for window. One that does not fit goes
to the wait pool, and the next REPLY of any connection takes its place.
While it waits, DATA_READ frames and the REPLY frames of other connections
are sent ahead of it.
A control frame reads only its receive state, and its first header word is
loaded in the cycle after that read is captured.
The next frame is chosen while the current one sends its last words, from
its first header word on when it carries at most 12 payload words, and
otherwise once 12 are left. The choice follows the order of priority above,
except that a replay is never chosen ahead. Behind a frame without payload
a control frame is chosen ahead only while the output register and
mac_tx_fifo, counted from the core side, have room for the rest of the
current frame. That frame then reaches the crossing whole, and no more ACK
or NAK frames are built ahead of a held-off mac_tx than without the choice
ahead (interface notes, Where requests meet).
A chosen DATA_READ claims its read to command_translator while the read's
first beat is offered, so the read behind it is shown from the cycle after the
take and can be chosen at the first header word. The chosen
frame's receive state is read then, into registers of its own, in the cycle
of the choice when that is a phase 1 cycle. Its transmit state is read ahead
of the current frame's ``snd_nxt`` write when the two frames belong to
different connections, also in the cycle of the choice when that is a phase 0
cycle, and taken from that write when they belong to the same one, because
no other write of the connection can come between. The chosen frame is ready
from the cycle that captures its receive word, and when its transmit word was
read ahead, from the cycle in which that word moves to the port. When it is
ready by the last word of the current frame, it is taken in that cycle, and
its first header word is loaded one core cycle later for a control frame and
for a DATA_READ, which takes its slot as it is taken, and four for a REPLY,
whose window check is repeated on the moved words. A DATA_READ that finds no
free slot, or whose connection is being replayed, asks again in the next
cycle. While no control frame, replay, open or re-arm waits, one without a
slot then asks in up to four more cycles, because allocation is refused for
two cycles while an acknowledge frees slots. If it still fails, it gives way
to control frames and replays and tries later. Otherwise the frame is taken
as soon as it is ready, at the earliest one cycle after the last word.
A control frame, replay or REPLY that arrives after that choice goes after
the chosen frame. A chosen DATA_READ whose first read beat has not crossed
into the core waits for it 8 core cycles past the end of the current frame.
After that it gives way to any control frame, replay or REPLY that waits, and
it is chosen again behind them. A read that waits at the fabric therefore
delays those frames by at most the 8 cycles.

A DATA_READ frame starts as soon as its first beat has crossed into the
core, and the fabric delivers the rest faster than the MAC drains it. If a
fabric reset cuts the burst, the frame ends at once with ``mac_tx_error`` on a
last word, its slot is freed and ``snd_nxt`` does not advance, and the error
REPLY takes that sequence number.

Retransmit buffer
-----------------

The buffer is four 256x256 banks, 1024 lines of 256 bits, in 32 slots of 32
lines (1 KB). Slot *s* is in bank ``s / 8`` at lines ``32 * (s mod 8)`` to
``32 * (s mod 8) + 31``. Line *k* of a slot holds payload words ``2k`` (bits
127:0) and ``2k + 1`` (bits 255:128). The banks are 256 bits wide so that a
single-ported bank can take a write and give a read in alternate cycles, one
128-bit word per cycle each way. A frame's writes never leave its slot (R2).

Each slot has a descriptor in flip-flops: valid, connection, sequence,
opcode (DATA_READ or REPLY), tag, length in bytes and status. Both header
words are rebuilt on replay from the descriptor with the current peer MAC,
acknowledge and window. A REPLY takes a descriptor and no lines.

Memories
--------

=================  ==================  =====  ==============================  ============
memory             macro               count  organization                    clocks
=================  ==================  =====  ==============================  ============
receive state      fakeram_256x128     1      one word per connection         core
transmit state     fakeram_256x128     1      one word per connection         core
retransmit buffer  fakeram7_256x256    4      32 slots of 32 lines            core
payload_buffer     fakeregfile_128x64  2      128 words of 128 bits           core, fab
read_buffer        fakeregfile_128x64  2      128 words of 128 bits           fab, core
=================  ==================  =====  ==============================  ============

Every SRAM output is registered next to the macro and used a cycle later,
because a read takes 218 ps plus the 10% derate of a typical-only view.

Fabric read latency
-------------------

read_buffer holds 2 KB, two 1 KB blocks. With whole-block credit a read for
the next block can be issued only when a whole 1 KB has drained, and a
DATA_READ frame starts on its first beat. Full transmit rate then needs the
next block's first beat in the core while the other 1 KB drains. A 66-word
frame takes 66 mac_clk cycles, 84.5 ns. The AR crossing into fab_clk and the
write pointer's crossing back take about 3 cycles each, 15 ns with the
pipeline. The fabric's first-beat latency from AR accepted to the first R
beat must therefore be at most about 70 ns. The testbench's fabric model uses
60 ns and returns the beats of a burst back to back. The transmit target
assumes 1 KB read frames; smaller frames each take a whole slot (R21) and keep
less data in flight.

A read holds an entry of command_translator's 16-entry read queue from its AR
until its DATA_READ has been sent, and fabric_port keeps at most 8 reads
outstanding at the AXI port. Short reads whose DATA_READ frames wait behind
a 1 KB frame therefore leave room in the queue, and the next 1 KB read is
issued as soon as read_buffer has room for it, not only after they have been
sent.

Throughput figures
------------------

The workload run prints three figures.

``FIGURE rx_line_rate_pct``
   64-byte frames processed per second, offered back to back on mac_rx, as a
   percent of 148.81 million per second. The offered frames are a mix of
   CMD_READ (16-byte reads) and ACK frames on at least 16 open connections,
   each in sequence, measured over a window of at least 2000 frames. At least
   100.

``FIGURE tx_word_pct``
   Over a window of sustained 1 KB reads at the fabric latency above, the
   share of mac_clk cycles with the sink ready and read data pending in which
   a word moves on mac_tx. At least 99.

``FIGURE rx_word_pct``
   Over a window of at least 100 frames of 1056 bytes offered back to back on
   mac_rx with ``mac_rx_valid`` held high, the share of mac_clk cycles with a
   word offered in which mac_rx takes one. The frames are a mix of frames
   dropped at the header (another EtherType), DATA_WRITE frames behind
   ``rcv_nxt`` and accepted 1 KB writes. At least 99. Run 021 measured 99.7
   at MAC_FIFO_DEPTH 10 (commit 8ae703e, Verilator).

After the windows the workload run also sends and receives together. It
offers the ``rx_line_rate_pct`` mix back to back on 12 connections, keeps two
1 KB reads outstanding on each of 4 more, and opens and closes a connection
over the ring every 2 us, with the fabric at the latency above and mac_tx
always ready. It receives the mix of ``rx_line_rate_pct`` and measures the
send share as ``tx_word_pct`` does, over the cycles with 1 KB read data
pending. It must still receive at least 100% of line rate and move a word on
mac_tx in at least 99% of those cycles. The bounds also hold for a mix in
which each of the 12 hosts keeps two 16-byte reads outstanding and sends a
plain ACK when it has no read to send, with ADVERTISED_WINDOW 255, ACK_EVERY
8 and ACK_DELAY 100. The figures of this phase are printed but not read as
FIGURE lines. The run ``both_directions`` holds both mixes to both bounds, and
``workload``, which keeps the phase for the activity for power, holds the
first mix to the receive bound alone. With the 16-entry read queue,
``both_directions`` measured send shares of 99.9% and 99.7% (Verilator, commit
0f0c049).

Resets and mode changes
-----------------------

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer in that domain. Functional flops take the synchronized
reset synchronously, because ASAP7's scan flops have no asynchronous reset.
Another domain's reset reaches a domain only as a level through a plain
two-flop synchronizer with no asynchronous pin, so both its edges are
synchronous there. A crossing holds each side's reset request until the other
side has acknowledged it, so both halves of a crossing are in reset together,
and both ports tied to it hold ready and valid low until both halves are out.
Transfers stop before the pointers clear.

MAC reset alone
   Frames in flight are cut. Receive drops the partial frame. Transmit
   completes the frame in progress into its slot, discarding the words, and
   counts it as sent, so the peer's NAK or the timer replays it.

Core reset alone
   Every connection closes (open flags clear) and software reopens them over
   the ring. Before the MAC half of mac_tx_fifo holds valid low, it ends a
   frame in progress with ``mac_tx_error`` on a last word. fabric_port keeps
   its outstanding counts through the core reset: it finishes open W bursts
   with ``axi_wstrb`` zero, takes and discards the R beats and B responses
   still owed, and only then lets the fabric half of the crossings leave
   reset, so no stale beat reaches a later read. A host learns of a core reset
   only by silence: frames it replays are dropped as closed, and a host whose
   frames were all acknowledged has nothing to replay. Hosts must therefore
   time out their outstanding commands, and software reopens connections
   only after that time.

Fab reset alone
   Commands in flight are completed with a REPLY of status 2. A read whose
   DATA_READ has been sent in full is not in flight, but its REPLY may still be
   owed: it gets status 1 when its completion with a beat not OKAY had been
   taken before the reset, and status 2 when the reset lost its completion. A
   read delivered with every beat OKAY gets none. Every command owed a REPLY
   therefore gets exactly one. A DATA_READ frame that is cut ends with
   ``mac_tx_error``, and the REPLY of status 2 of its read takes its sequence
   number, so that REPLY is built before any other of the flush. A REPLY of
   the same connection that was already waiting when the frame was cut is
   held back and sent after the replies of the flush. Only commands accepted before the core half of the
   fabric crossings went into reset are answered with status 2, and a
   DATA_WRITE frame that arrives before those replies have all been sent finds
   no room. A write whose data has not committed is not in flight. Its
   DATA_WRITE is taken once the replies have been sent, and the write
   completes normally.

Ring reset alone
   The ring access in flight is lost. Register contents are kept.

Scan shift
   test_mode holds every synchronized reset released and scan_en opens every
   regional gate.

Clock plan
----------

core_clk has one buffered trunk from the pin to a hub, four regional gates at
the centres of their regions, and a tree below each gate and below the hub for
the free-running flops. The tree builder makes those trees, and the trunk is
placed by script and left as it is. The regions are taken from the placed
design, because the placer gathers each unit's flops around its macros and
pins rather than in the strips of the floorplan outline. With the bank row
from x = 94 and the state SRAMs at x = 44 to 98 from y = 110, receive lies
in the upper arm right of the state SRAMs, command at the left beside the
foot of the receive state SRAM, connection between the state SRAMs and the
notch, and transmit over the bank row and its channels.

============  =====  ====  ===============  ===============
region        flops  SRAM  centre (um)      gate at (um)
============  =====  ====  ===============  ===============
receive         210     2  (121.0, 186.5)   (121.0, 186.4)
connection    2,323     0  (112.5, 144.1)   (112.5, 144.0)
transmit      5,910     6  (129.5, 81.4)    (129.7, 81.4)
command       2,245     0  (44.4, 119.8)    (41.1, 119.7)
free-running  1,691     2  (122.4, 129.7)   hub
============  =====  ====  ===============  ===============

The counts, the centres (the mean place of the region's flops) and the gate
sites are those that the clock tree step printed in run 017. A gate whose
centre falls in a macro's halo or on a taken site moves to the nearest free
site. The SRAM clock pins are the write clocks of payload_buffer
(receive), the four retransmit banks and the read clocks of read_buffer
(transmit), and the two state SRAMs (free-running). Of the 12,379 core_clk
flops, 10,688 (86.3%) sit behind a gate. The 1,691 free-running flops are
these, counted by unit in the gated share report of run 018:

* register_file, 854 flops, which must answer the ring in any state.
* state_store, 436 flops (slot counter, timer scan, time base and the read
  words), because all three regions use the state SRAMs.
* in connection_engine, the 256 open flags and the record of the connection
  being closed (a valid bit and its number), 265 flops, which the core reset
  clears.
* crossing pointers and their synchronizers, 102 flops: 48 in
  payload_buffer, 22 in fabric_port, 16 in read_buffer and 8 in each MAC
  FIFO.
* reset synchronizers and handshakes in reset_control, 26 flops.
* the four enable flops and their four awake copies in clock_control.

Trunk
~~~~~

core_clk enters at (90.8, 0.1) on the bottom edge, 3 um left of the bank row.
The entry buffer stands above the pin at (90.8, 4.2) and drives a straight
M7 run north along x = 91.5 to the hub at y = 98.1, which stands in the strip
between the top of the bank row (y = 86.2) and the foot of the state SRAMs
(y = 110.2), midway. Five hub buffers stand there side by side, from x = 88.5
to 93.2, and drive one branch each. The four gate branches are wires on M6
and M7 to the gate's clock pin. The fifth is the root of the free-running
tree.

``flow/clock_tree.tcl`` places the entry buffer, the five hub buffers and the
four gates after placement and before the tree is built, and fixes them
there. The entry and hub sites follow from the pin and the macros alone, so
they are the same in every layout of this floorplan. A gate's site is the
mean place of its region's flops (the region table above), moved to the
nearest free site, so it follows the placement. The command region's centre
falls on the receive state SRAM, so its gate stands at the SRAM's left side,
3.3 um from the centre, and the other three gates stand within 0.2 um of
their centres. No later step moves these ten cells, and the final DEF of run
017 has each of them fixed where the clock tree step printed it. The branch
routes are the router's own. On the placement of run 013 the gates stood up
to 2.9 um away from these sites.

The routes below are those of run 017's final DEF, and the lengths those of
its clock report.

==========  ==============  =========  =========================================
branch      gate at (um)    M6 / M7    route from the hub
                            (um)
==========  ==============  =========  =========================================
transmit    (129.7, 81.4)   38.1 /     M7 south 11 um, M6 east 38 um along the
                            16.6       top of the bank row, M7 south 6 um into
                                       the mouth of the channel of banks 0
                                       and 1
connection  (112.5, 144.0)  20.1 /     M6 east 9 um and M7 north 5 um in two
                            45.7       steps, M7 north 41 um beside the
                                       transmit state SRAM, M6 east 11 um
command     (41.1, 119.7)   48.6 /     M7 north 12 um, M6 west 48 um along the
                            21.8       foot of the state SRAMs, M7 north 9 um
receive     (121.0, 186.4)  22.9 /     M6 east 6 um, M7 north 87 um beside the
                            87.3       transmit state SRAM's right edge, M6
                                       east 17 um, M4 east 5 um to the gate
==========  ==============  =========  =========================================

Every trunk net carries a non-default rule of 160 nm on M6 and M7 with
double spacing (M6 and M7 allow
widths of 32, 160, 288, 416 and 544 nm only, so a double width of 64 nm is no
width that the router can draw), and clock nets that reach
no register or SRAM clock pin (the trunk and the upper levels of each tree)
route on M6 and M7 alone. M6 carries the 0.288 um supply straps every 5.4 um,
so the branches along x run between them. The entry buffer is a BUFx24 and
the hub buffers are BUFx16f. The trunk, the gates, the trees and the SRAM
clock buffers are SLVT, because an RVT stage with its load costs about 55 ps
at SS and the transmit tree needs five stages below its gate.

The levelling buffers (see Trees) are the exception. They are
BUFx12f_ASAP7_75t_R, in RVT, and their job is delay. Run 017 has five: one
after each of the receive, connection and command gates, and two after the
free-running hub buffer. The connection region's buffer lies on both clock
paths of the worst hold path at FF in run 017's sign-off timing (+16.0 ps,
from ``frame_ack[1][5]`` to ``stage_snd_nxt[7]`` in connection_engine), where
it takes 12.6 ps on the launch side and 14.8 ps on the capture side.

Gates and enables
~~~~~~~~~~~~~~~~~

Each ICG is placed at its region's centre, and its enable flop and the
inverter between the flop's QN and the gate's ENA are placed beside it, so
that the enable is a wire of a few microns. The enable flops stay on the
free-running tree. The gates keep the ICGx1 of the RTL in its SLVT flavour.

Each enable is a free-running flop beside its gate. Its input is the OR of
the region's FIFO and queue flags, its pipeline valid bits, the valid bits of
work that other regions offer it, and every synchronized reset that reaches
its flops. Every request between regions is a valid and ready handshake held
until taken, so a region that wakes one cycle after work arrives loses none.
The enable flops reset to 1, so reset reaches the gated flops, which take it
synchronously (R7). The transmit enable also includes the slot valid bits, and
the connection enable the owed acknowledges, whose ACK_DELAY timers are in
connection_engine, so replay and acknowledge timers run while anything is
owed.

Trees
~~~~~

The tree builder makes one tree on each gate's output net and one on the
free-running root, and no others on core_clk. The SRAM clock pins are taken
off their nets before the tree, because the builder would otherwise give the
macros a tree of their own with a different insertion delay. After it, each
SRAM clock pin gets a buffer of its own beside the pin, hung on the net that
feeds the leaf buffer of its region's tree nearest the pin, so that the macro
sees one buffer stage where a flop sees the leaf buffer. (Hung on the nearest
leaf net itself, the pins stretched leaf nets over 40 to 86 um, and their
flops' clock slews went past 60 ps at the typical corner.) The buffer is a
BUFx12f, as strong as a leaf buffer, so that a macro is clocked with the
registers that write it. With a BUFx4 the banks were clocked about 50 ps
after the line register, and the write data had 4.6 ps of hold at FF against
the macro's hold requirement of 50 ps (run 013). Each tree is built with a
skew limit of 40 ps. The trees are then levelled: a region whose mean arrival
is more than 15 ps ahead of the latest region gets buffers after its gate
(after the hub buffer for the free-running tree), one at a time, until it is
within 15 ps. The latest region is taken before the first buffer, so that
levelling never raises the insertion delay. Clock wires are estimated with
M5's resistance and capacitance, which is close to what the trees get.

A levelling buffer is put at the corner of its gate (or hub buffer), and an
SRAM clock buffer 3 um outside its macro at the height of the pin. Detailed
placement legalizes both, so unlike the trunk and the gates they are not
fixed.

Budgets
~~~~~~~

The budgets hold at SS, and the figures below are estimates from the Liberty
tables and the layer values before the tree is built.

==================================  ==========  ==========
stage                               budget      estimate
==================================  ==========  ==========
pin to gate clock pin (trunk)       100 ps      85 ps
gate to leaf, transmit              230 ps      225 ps
insertion, every flop and SRAM      350 ps      320 ps
skew in each domain                 80 ps       70 ps
==================================  ==========  ==========

The trunk estimate is the port's driving cell from the constraints (BUFx4,
about 30 ps into the entry buffer), the SLVT entry buffer into 86 um of M7 and
five buffer inputs (about 28 ps), a hub buffer into at most 93 um and one gate
(about 22 ps) and the wires (about 5 ps at 160 nm). The transmit tree
has the most sinks: 5,867 pins spread over both arms need five levels of
about 36 ps at SS with 5% derate and their wires, after about 45 ps in the
ICG. The smaller trees are padded up to it, so that insertion is about 320 ps
everywhere, and skew is the 40 ps inside a tree plus 15 ps either way between
trees.

The enable flop launches at leaf time, about 320 ps, and the gate captures at
about 85 ps, so the enable loses about 235 ps of the 969.7 ps cycle. After 29.1 ps
of uncertainty, about 97 ps of clock-to-output, 10 ps in the inverter, the
gate's setup of about 36 ps and 5% derate, about 545 ps of setup slack is
left. For hold the gate's clock comes about 235 ps ahead of the launch at SS
and about 100 ps ahead at FF, so hold is met by that margin at every corner.

Other clocks
~~~~~~~~~~~~

The other three clocks each get one tree from their pin, built by the tree
builder with the same skew limit, with their SRAM clock pins handled as on
core_clk.

========  ===============  =====  ====  ======================================
clock     pin (um)         flops  SRAM  sinks
========  ===============  =====  ====  ======================================
mac_clk   (166.1, 137.6)   1,224     0  mac_rx_fifo storage in the upper arm,
                                        mac_tx_fifo beside the mac_tx pins
fab_clk   (0.1, 106.7)     1,162     4  fabric_port and the buffers' fab
                                        sides along the left edge
ring_clk  (29.8, 0.1)        132     0  ring_node at the bottom left
========  ===============  =====  ====  ======================================

mac_clk enters at the notch's inner corner, and its tree reaches both MAC
FIFOs from there: mac_rx_fifo's MAC side, which the placer drew west into the
upper arm next to receive_parser, and mac_tx_fifo's MAC side to the east. fab_clk
enters on the left edge beside the register files, and ring_clk on the bottom
edge below ring_node.

Measured
~~~~~~~~

The clock report of the release run (run 017, ``make views``) gives these
figures from the routed layout, extracted as sign-off extracts it, as late
arrivals with the 5% derate, counted from the edge at each clock pin, to
every flop and SRAM clock pin of the domain or region across both arms of
the L. The enable slacks are captured at the gate's own clock arrival, which
is 84.8 to 94.3 ps at SS and 64.3 to 73.1 ps at FF. 10,688 of the 12,379
core_clk flops (86.3%) sit behind a gate. Sign-off's extraction gives the
trunk's 0.16 um wires the resistance of a minimum-width wire, so the
arrivals behind the trunk are about 14 ps later at FF than the router's own
extraction reads them (run 016).

==================  ===============  ===============  ================  ================
clock or region     SS insertion /   FF insertion /   enable setup /    enable setup /
                    skew (ps)        skew (ps)        hold, SS (ps)     hold, FF (ps)
==================  ===============  ===============  ================  ================
core_clk            264.3 / 26.9     182.8 / 23.8
receive             252.5 / 15.1     171.7 / 11.5     +610.0 / +232.7   +754.9 / +121.8
connection          260.1 / 9.6      174.3 / 11.3     +586.5 / +265.5   +742.2 / +135.3
transmit            264.3 / 22.0     182.8 / 21.7     +578.3 / +274.0   +737.8 / +140.5
command             244.9 / 5.8      166.8 / 7.8      +623.9 / +225.9   +756.3 / +125.3
free-running        255.9 / 10.8     172.3 / 9.2
mac_clk             129.1 / 6.6      82.9 / 4.3
fab_clk             126.0 / 8.8      82.6 / 7.6
ring_clk            125.4 / 2.6      84.2 / 4.0
==================  ===============  ===============  ================  ================

Timing budget
-------------

At SS a core_clk cycle leaves about 740 ps for logic and wire between RVT scan
flops: 969.7 ps less 29.1 ps of uncertainty, about 23 ps of clock derate, the
5% data derate, 36 ps of setup and 97 ps of clock-to-output. Pipeline stages
are cut to 660 ps, so that a path still closes when clock skew falls against
it. The 24-bit sequence compare with its same-connection bypass is one cycle.
Port registers sit at the pins.

Hold is met at FF with a margin of 15 ps in both modes, so that the block
keeps room for the 4 to 6 ps that flat timing at a top read worse inside a
block than the block alone, in the sign-off command's notes on closing
(ASAP7 at 20,000 cells and more). That figure is not from a run of this
block. The flow repairs hold to 15 ps on estimated wires after the tree and
after global routing. A hold ECO on the routed database then puts a delay
buffer in front of each endpoint under 16 ps at FF. The hold ECO is a stage
of the flow, run by make on the routed database and rebuilt whenever that
database is. It is not an ECO on a frozen design in the sense of the
requirements (Verification and sign-off), so the sign-off configuration has
no ``[frozen]`` table and the sign-off reports its frozen check as not
applicable. The ECO judges the routed wires as sign-off does, extracted in
OpenROAD with the platform's via resistance, because the router's own
extraction reads the core_clk trunk's nets at about a third of that
resistance (543 against 1,648 ohm on the receive branch, run 016) and reads
hold up to 7 ps better than sign-off. It also times the fast corner alone
and reads the constraints after the SPEF, as sign-off does, so that the port
budgets count from the same reference register and the inputs have the fast
library's driver. Timed with both corners and the flow's own copy of the
constraints, the ECO read the ports up to 1.5 ps better than sign-off, and
one placer seed ended at 14.5 ps (run 017). The SRAMs' hold requirement of
50 ps (typical view only) is met mainly by clocking each macro with the
registers that write it (see Trees), so that only a few of its pins need
delay.

No net may drive more than 64 loads. ASAP7's Liberty sets no fanout limit,
so ``constraints/fanout.sdc`` sets it for the sign-off in both modes, and
64 is the bound to which the scan enable tree is built. Synthesis and the
layout do not read that file. Given to synthesis with the mode constraints,
the limit cost 420 cells (61,507 against 61,087) and a netlist whose global
route left 11 edges over capacity, while the routed layout already met it
with 62 loads at worst (run 019). A netlist ECO that adds loads to a net
must keep to it.

Targets
-------

Every target of the block is listed below with its bound and where the
bound comes from. The requirements are cited by section. The sign-off's
limits are this specification's bounds as the sign-off command reads them,
from the locked file ``signoff/gibbon_toe.limits.toml``, and its bars are
those that the command applies to every ASAP7 block. Where the bound is our
own, the reason is given.

The sign-off command measures the testbench, coverage, mutants, throughput,
equivalence, timing, port budgets, slew, capacitance, fanout, IR drop, DRC,
LVS, the die area and the synthesized cells. The project's own checks measure the rest: the clock
targets and enable slacks, utilization, SLVT share, placed instances,
overflow, scan, the four-state reset check and the view check. The hold
margin of 15 ps at FF is read from the sign-off's own report: ``make
hold-margin``, a step of ``make signoff``, fails when its hold slack at FF in
either mode is under 15 ps, when its verdict is not SIGNOFF PASS, or when the
report was not made from the build's final DEF. CI holds coverage and mutants
at the levels of run 013 (97.08% of lines, 96.06% of branches, 27 of 30
mutants and 19 of 20 in control logic), above the sign-off's bars.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - target
     - bound
     - source
   * - sign-off
     - SIGNOFF PASS with the release bars
     - the requirements, Exit criteria
   * - testbench runs
     - every run passes, on the RTL and on the netlists
     - the sign-off's checks
   * - line and branch coverage
     - at least 90% each
     - the sign-off's bars
   * - mutants caught
     - at least 85% of 30, and 70% of 20 more in control logic
     - the sign-off's bars
   * - ``rx_line_rate_pct``
     - at least 100 (Throughput figures)
     - the sign-off's limits, for 64-byte frames at line rate (the
       requirements, Function)
   * - ``tx_word_pct``
     - at least 99 (Throughput figures)
     - the sign-off's limits, for one word a cycle on transmit (the
       requirements, Function)
   * - ``rx_word_pct``
     - at least 99 (Throughput figures)
     - the sign-off's limits, for one word a cycle on receive (the
       requirements, Function)
   * - equivalence of the routed netlist and the RTL
     - proved in func mode, with scan_en and test_mode held at 0 and the
       eight scan_out ports left out. Scan mode rests on the scan chain
       simulation
     - the sign-off's checks (the requirements, Verification and
       sign-off)
   * - scan chains
     - every chain shifts a walking 1 and a pseudo-random run through
       exactly its length
     - the requirements, Verification and sign-off
   * - control outputs after each reset, four-state
     - none unknown
     - the requirements, Verification and sign-off
   * - setup and hold slack, func and shift, SS and FF
     - not negative, with 5% OCV and 10% on typical-only views
     - the requirements, Modes, and the sign-off's limits (periods,
       uncertainties) and bars (derates)
   * - hold slack at FF, both modes
     - at least 15 ps
     - our own, to leave room for the 4 to 6 ps that flat timing at a
       top has lost against a block timed alone, in the sign-off command's
       notes on closing (Timing budget)
   * - port budgets
     - MAC streams 450 ps, AXI 550 ps and ring 4 ns each way, other ports
       40% of the period from a BUFx4 into 10 fF
     - the requirements, Interface timing, and the sign-off's limits
   * - hand-off timing views against flat timing of the routed block
     - within 10 ps at every port, for the setup and hold of inputs and
       outputs at each corner
     - our own. The good views of run 016 came within 6.2 ps, and a slow
       view read as the fast one was 117 to 250 ps off. 10 ps leaves room
       for another layout and stays under the 15 ps hold margin
   * - regional gate enables
     - setup and hold not negative at SS and FF, against the gate's own
       clock arrival
     - the requirements, Targets
   * - insertion delay
     - at most 350 ps to every flop and SRAM clock pin, in every domain,
       at SS and FF
     - the requirements, Targets and Exit criteria
   * - skew
     - at most 80 ps in each domain across both arms, at SS and FF
     - the requirements, Targets
   * - gated share
     - at least 85% of core_clk flops behind the four regional gates
     - the requirements, Targets
   * - clock-pin slew
     - at most 60 ps at register clock pins, at TT
     - the sign-off's bars
   * - fanout
     - at most 64 loads on every net, in both modes and at every corner
     - our own, since Liberty sets none. 64 is the scan enable tree's bound
       (Timing budget)
   * - utilization on the L
     - 54%, held within 4 points in the floorplan and target checks
     - the requirements, Targets, for the 54%. The band is our own. The
       outline is frozen, so the figure moves only with the cell area,
       which grows from placement to routing (52.4% to 53.7% in run 002).
       4 points is about 7% of the area of cells and macros, and a design
       that moves it more no longer fits the outline it was sized for
   * - die area (bounding box)
     - 60,900 to 62,200 um\ :sup:`2`, the frozen 277.344 by 221.940 um
       within about 1%
     - the sign-off's limits, outline at RTL freeze (Floorplan)
   * - outline and pins
     - W = 1.25 H and a notch of 0.4 W by 0.4 H at the upper right, each
       within 1%, and every port on its edge within 0.25 um
     - the requirements, Floorplan. The tolerances are our own and cover
       the rounding of the outline to the site and row grid
   * - SLVT share
     - at most 35% of standard cells, taps, fill and decap left out
     - the requirements, Targets
   * - static IR drop
     - at most 3% on each rail, with 9, 5 and 2 mW per 256x256, 256x128
       and 128x64 macro. The measured drop and the power under it are
       estimates, because the SRAMs' power is these per-macro figures
       added to what their Liberty views give
     - the requirements, Targets and Floorplan, and the sign-off's
       limits, which tighten its bar of 5%
   * - routing layers
     - signals on M1 to M7, M8 and M9 for power only
     - the requirements, Floorplan, and the sign-off's limits
   * - DRC, router markers and LVS
     - no DRC class beyond a stock block's, no router marker, LVS clean
     - the requirements, Verification and sign-off, and the sign-off's
       checks
   * - global route overflow
     - no edge over the adjusted capacity after any route, on the default
       placer seed and on seeds 1 to 5
     - our own. The edges over came and went with the placer seed (0 to
       18 at the first route in run 011), so a layout is held on five
       seeds and not on one
   * - placed instances
     - 64,108 within 10%, buffers left out (Size)
     - our own plan, in place of the requirements' estimate of about
       50,000 (the requirements, Function), which every accepted FIFO
       depth exceeds
   * - synthesized cells
     - at most 150,000
     - the sign-off's limits (100,000 cells, twice the estimate) and its
       bar of 1.5 times that

Three figures of the sign-off's report do not read as these bounds do.

* ``utilisation_pct`` (44.2% in run 018) is taken over the core's bounding
  box of 59,415 um\ :sup:`2`, which includes the notch's 9,832
  um\ :sup:`2`. The 54% target and our 53.0% of run 018 are taken over
  the core's L of 49,583 um\ :sup:`2`, on which the sign-off's figure
  would also read 53.0%.
* The mutant check sets aside, without proof, a survivor whose only change
  is one of a RAM's address bits inverted at every access, and draws
  another in its place. In run 018 that was mutant 16 (address bit 1 at
  the pins of retransmit bank 3), so the draw numbered 31 mutants and
  judged 30 of them.
* The size check holds the synthesized cells (60,955 in run 018, buffers
  and ties aside) to 1.5 times the locked setting of 100,000 cells. That
  setting is twice the requirements' first estimate of 50,000 placed
  instances. It is the sign-off's limit and stays as locked, although our
  plan of placed instances is now 64,108.

Size
----

The requirements give about 50,000 placed instances as an estimate and name
the depth of the two MAC-side crossing FIFOs as the parameter that moves size
most, with 8 entries planned and 6 to 12 accepted. MAC_FIFO_DEPTH is 10.
The receive crossing must cover the round trip of its read pointer (about 7
mac_clk cycles) and the header decision on the core side to take a 1 KB
frame in every cycle. At depth 6 it takes 85.7% of the offered words, at 8
97.8%, at 10 99.7% and at 12 100.0% (``rx_word_pct``, Verilator, run 021),
so 10 is the smallest accepted depth that meets the 99% of the target. The
design is above the estimate at every accepted depth, so the plan takes the
placed count of the routed layout as its size.

============================  =====  ==================================  ============
count                         depth  figure                              run, commit
============================  =====  ==================================  ============
estimate of the requirements  8      about 50,000 placed instances
first synthesis               8      61,165 cells                        001, 1071cc3
first synthesis               6      59,616 cells                        001, f447ce9
synthesis                     6      61,087 cells (10 macros, 14,897     013, 710b108
                                     registers)
placed instances              6      64,108 (72,110 with buffers)        013, 710b108
planned size                  6      64,108, within 10%                  013, 710b108
placed instances              6      63,973 (71,240 with buffers)        017, 4248ebe
synthesis                     10     72,796 cells (10 macros, 17,024     021, c8f4bea
                                     registers)
placed instances              10     76,502 (85,287 with buffers)        021, c8f4bea
planned size                  10     76,502, within 10%                  021, c8f4bea
============================  =====  ==================================  ============

The count rests on the function. Nothing was added to reach a size, and
nothing that the function needs was removed to shrink it. The planned size is
an estimate of what the function takes and not a target. The target check
holds the placed count within 10% of the planned size, so that a change of
the design that moves the size by more is noticed and explained. Every
register that synthesis keeps carries its RTL name. The register bits that
nothing reads, such as the upper six bits of the 8-bit reply status, are
removed.

Run 021 moved the plan from 64,108 to 76,502 (+19.3%). The depth of 10 adds
four entries of 146 bits to each MAC crossing FIFO, 4,290 cells by unit. The
mends of run 021 add the rest: the window check at read issue, the write
queue that frees the write-table entry at AW and the room count in
command_translator (+2,616 cells), the frame chosen ahead from any source in
transmit_encapsulator (+1,849), the deadline flags of state_store (+1,121),
the replay queue that acknowledges move in retransmit_manager (+909) and the
4 KB split in fabric_port (+367). The figures are those of the table below
against the same table at commit 710b108.

Counting rule
~~~~~~~~~~~~~

Placed instances are counted by the target check (``scripts/check_targets.py``)
on the routed DEF. Every component whose master is a standard cell counts,
except taps, fill and decap cells and buffers (masters named BUF and HB).
Inverters, tie cells and the clock gates count, and the ten macros do not.

Run 001 counted repair buffers in. The target check leaves every buffer out
from its first version on (run 004, commit 8a0639a), and so does the plan.
Buffers are inserted by the layout, not by the function. The clock tree,
timing repair, hold repair and the hold ECO put them in, and their number
follows the hold margin, the ECO's aim and the placer seed. Runs 014 and 017
placed the same 63,973 counted cells from the same netlist, with 9,764 and
7,267 buffers, because the ECO of run 014 aimed at 23 ps and added 2,676
buffers, while that of run 017 aims at 16 ps and added 179. With buffers left
out, the count moves only when the design does.

The check also prints the count with buffers, and the sign-off reports that
count as its ``placed_cells`` figure. In run 017 it is 71,240, which is
11.1% above the planned size and 42.5% above the requirements' estimate,
against -0.2% and +27.9% without buffers.

The groups below are those of the flow's final cell report.

==================================  ========  ========
placed cells                        run 013   run 017
==================================  ========  ========
registers                           14,897    14,897
logic cells of two or more inputs   31,422    31,485
inverters                           14,369    14,268
inverters added by timing repair    3,119     3,022
tie cells                           297       297
clock gates                         4         4
counted                             64,108    63,973
buffers                             8,002     7,267
taps, fill and decap                130,060   129,592
macros                              10        10
left out                            138,072   136,869
==================================  ========  ========

The netlist of both runs holds 61,077 standard cells: 14,897 registers,
31,433 logic cells, 14,621 inverters, 28 tie cells, the 4 clock gates and 94
buffers, so 60,983 of them count. From the netlist to the routed DEF of run
017, matched by instance name:

* Timing repair rebuilds logic in places. It takes out 478 logic cells and
  353 inverters of the netlist and puts in 530 logic cells and 131 inverters
  of its own, 170 cells fewer.
* Its rebuffering adds 2,891 inverters. With the 131 above, these are the
  report's 3,022 inverters added by timing repair.
* The tie repair adds 277 tie cells, because no tie cell may hold too many
  pins or too much wire. The 8 tie cells of the netlist that held the scan
  outputs low are gone, so 297 remain.

That is 2,990 cells more than the netlist, or 63,973. The groups of run 013
close in the same way, with 3,125 cells more than the netlist: 3,119 repair
inverters and 269 more tie cells, less 11 logic cells and 252 inverters of
the netlist that repair rebuilt.

The buffers are left out whole. In run 017 the flow's report counts 549 of
them as clock buffers, 6,664 as timing repair buffers (port buffers, setup,
slew and hold repair, and the 179 of the hold ECO) and 54 as other buffers,
which the project's scripts place (the trunk, the SRAM clock buffers, and
the scan and ring port buffers). Run 013 had 601, 7,347 and 54. The
netlist's own 94 buffers are taken out at global placement.

Registers and cells by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =========  ======  ======
unit                   registers   cells  macros
=====================  =========  ======  ======
retransmit_manager         3,782  18,271       4
connection_engine          2,596  12,355       0
command_translator         2,278  11,281       0
mac_rx_fifo                1,804   6,284       0
mac_tx_fifo                1,658   5,908       0
transmit_encapsulator      1,188   5,521       0
register_file                854   3,808       0
fabric_port                1,023   3,658       0
state_store                  692   2,915       2
payload_buffer               487   1,791       2
read_buffer                  439   1,553       2
receive_parser                35     665       0
ring_node                    124     478       0
reset_control                 56     129       0
clock_control                  8      24       0
top level                      0      27       0
total                     17,024  74,668      10
=====================  =========  ======  ======

The table was made by ``scripts/size_by_unit.py`` at commit c8f4bea (run
021). The registers are those of the flat netlist of ``make synth``, whose
register names carry the RTL hierarchy. The cells come from a second
synthesis of the same RTL with the same script, libraries and constraints, in
which each unit keeps its own ports (the tools notes, Synthesis settings).
Nothing is optimized across a unit's ports there, so it gives 74,668 standard
cells against 72,796 in the flat netlist (1,872 or 3% more). It also keeps
17,051 registers, because 27 register bits that drive a port of their unit
and are used nowhere else stay. The cells by unit show where the size lies,
and their sum is 3% above the flat count.

Largest structures
~~~~~~~~~~~~~~~~~~

Most of the registers are in a few structures, each sized by a parameter of
the RTL or a field of the protocol.

* Slot descriptors in retransmit_manager, 2,016 registers: 32 slots of 63
  bits (valid, connection 8, sequence 24, the REPLY flag, tag 16, length 11,
  status 2). There are 32 slots because the 32 KB buffer is cut into 1 KB
  slots, and every field is needed to rebuild both header words on replay.
  The rest of the unit is mostly the bank path (the 256-bit read register, a
  replay FIFO of four 128-bit words, the 256-bit line register and the
  128-bit register of its low word) and the replay queue of 8 connection and
  sequence pairs.
* MAC crossing FIFO storage, 2,920 registers: MAC_FIFO_DEPTH entries of 146
  bits (data 128, keep 16, last, error) in each of the two FIFOs, that is
  10 x 146 x 2. mac_rx_fifo adds an input and an output word register of 146
  bits, and mac_tx_fifo its output registers at the MAC pins. One entry of
  depth is 292 registers and, by run 021, about 1,070 cells (the two FIFOs
  grew by 4,290 cells from depth 6 to 10), so depth 12 would add about 2,150
  cells.
* Fabric crossings, 1,266 registers, of which 340 are in fabric_port's three
  crossing FIFOs and the rest in payload_buffer and read_buffer. The request
  crossing holds 4 entries of 55 bits (write flag, address 48, beats 6),
  and the two response crossings 8 entries of 1 bit each. The write and read
  data cross in the four two-clock 128x64 macros, behind which payload_buffer
  and read_buffer each keep a three-word output queue of 128 bits (384
  registers each) and 8-bit Gray pointers with their synchronizers.
  fabric_port also registers three 128-bit AXI data words (write data, skid
  and read beat).
* Command tables in command_translator, 1,576 registers: the write table of
  8 entries of 81 bits (state 3, connection 8, tag 16, block address 44,
  words 7, and three flags), the command queue of 8 entries of 80
  bits and the read queue of 8 entries of 36 bits, 16 entries from run 023. An address needs 44 bits
  because a block is 16-byte aligned in a 48-bit space, and 7 bits count 1 to
  64 words of a 1 KB transfer. These are the tables of run 017. Run 021
  adds the 8-entry queue of writes past AW (connection and tag), the read
  counts of the window check and the room count, and the unit holds 2,278
  registers.
* Register file, 854 registers, all on the free-running clock: 12 event
  counters of 32 bits with three byte carry flags each (420), the
  configuration (local MAC 48, EtherType 16, advertised window 8, tick
  divider 16, timeout 14, retry limit 4, ACK_EVERY 4, ACK_DELAY 16, 126 in
  all), the connection command and its read-back (187) and the ring access
  (121). The command holds the connection 8, peer MAC 48, initial
  ``rcv_nxt`` and ``snd_nxt`` 48, and the operation, valid, busy and
  refusal flops 5. The read-back holds ``rcv_nxt``, ``snd_nxt`` and
  ``snd_una`` 72, the retry count 4 and the open and closing flags 2. The
  ring access holds the address 16, the write data 32, the read data 32, the
  counter value held for a read 32, the request synchronizer 2 and seven
  control flops. These groups are counted from the register names of the
  netlist of run 017.
* connection_engine, 2,588 registers: the 256 open flags, the 8 owed
  acknowledges of 52 bits (``rcv_nxt``, time, connection and count, 416), the
  records of the two frames in flight, and three 128-bit state words in the
  write registers (the newest commit, a displaced commit and a queued open),
  which the bypass reads.

Floorplan
---------

The die is a rectilinear L. Its bounding box is W by H with W = 1.25 H, and
the notch takes 0.4 W by 0.4 H at the upper right, so the L covers 0.84 W H.
The core is the die less a margin m = 2.16 um all round, so the core's L has
the area (W - 2m)(H - 2m) - 0.16 W H = 1.05 H\ :sup:`2` - 4.5 m H + 4
m\ :sup:`2`. Cells and macros are to fill 54% of it. The floorplan step
sizes it from the synthesized netlist, with 15% of the cell area for repair
and the clock tree and 1% for taps, an allowance that the first layout
confirmed (52.4% placed and 53.7% routed in run 002). Its figures in run 017
are these:

===========================================  ======================
item                                         area (um\ :sup:`2`)
===========================================  ======================
synthesized cells                            8,929
scan flops in place of plain ones            1,085
repair, clock tree and taps (16%)            1,603
placed cells, estimate                       11,617
ten macros                                   15,105
cells and macros                             26,722
core L at 54%                                49,485
===========================================  ======================

The area equation then gives H = 221.73 um and W = 277.16 um. W is rounded
to the 0.432 um pitch of the sites and M5 tracks and H to 0.54 um, an even
number of rows, so the die is 277.344 by 221.940 um (61,553.7
um\ :sup:`2`), and the notch's inner corner, rounded the same way, is
(166.320, 133.380). The core's L is 273.024 by 217.620 um less the notch's
111.024 by 88.560 um, 49,583 um\ :sup:`2`, which the cells and macros above
fill to 53.9%.

This is the outline that was frozen with the RTL (run 007). The floorplan
script keeps it fixed from then on and prints the die that the netlist asks
for, which in run 017 is still the same. The sign-off's limits hold the die
area to 60,900 to 62,200 um\ :sup:`2`, about 1% either way. The routed
layout of run 017 fills 53.0% of the L with cells, taps and macros.

The units lie in the L as follows.

* Upper arm, right: receive. mac_rx pins on the notch's left edge,
  mac_rx_fifo beside them, receive_parser flowing left.
* Bottom arm, right: transmit. The four retransmit banks stand in a row flush
  with the bottom edge from the right edge to about x = 90, mirrored in pairs
  so that each pair's pins face one channel of 24 um, and turned upside down,
  so that their read data pins stand in the upper 37 um of the row, next to
  the logic above it. The first level of the bank mux sits in the channels:
  placement regions hold the cell where bit i of a pair meets in bands of 32
  bits beside the bits' read pins, so that the wires from one channel to the
  other cross the middle banks at the height of their own bits. The read
  register is left to the placer.
* Centre: connection. Both state SRAMs stand side by side across the two arms
  at about x = 44 to 98, pins facing a shared channel of 20 um, with their
  foot 24 um above the bank row, so that the read buffer's data and the state
  logic pass under them on their way east. The 4 um of rows just under the
  pair, from the channel to the transmit SRAM's right edge, are kept free of
  cells at global placement. Without them, on one placer seed of five the
  logic in the channel and the logic east of the pair gathered near the
  pair's foot, and the wires between them overflowed M6, the only layer over
  the lowest 25 um of the transmit SRAM.
* Left: command region and fabric_port, with the four 128x64 macros along the
  left edge, pins facing inward.
* Bottom left: ring_node, register_file and the core_clk entry.

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and
M2 rails, straps on M5 and M6, M7 straps of 0.544 um under the M9 straps, and
an M8 and M9 mesh. Static drop stays within
3% per rail with 9 mW per 256x256, 5 mW per 256x128 and 2 mW per 128x64 macro.

Unit boundaries
---------------

Signals between units are named from the producer's side. Every request that
crosses a gated region's edge is a valid and ready handshake, held until
taken, and the consumer's enable includes the valid. A ready given to
another region is qualified by the giver's own enable copy (``awake_receive``,
``awake_connection``, ``awake_transmit``, ``awake_command`` from
clock_control), because a region whose clock is stopped takes nothing.

mac_rx_fifo to receive_parser (core side)
   ``rx_valid``, ``rx_ready``, ``rx_data[127:0]``, ``rx_keep[15:0]``,
   ``rx_last``, ``rx_error``, and ``rx_flush``, a level that is high while
   the crossing is in reset. A frame cut by a MAC reset is ended by
   ``rx_flush``, and the parser drops it as truncated.

transmit_encapsulator to mac_tx_fifo (core side)
   ``tx_valid``, ``tx_ready``, ``tx_data[127:0]``, ``tx_keep[15:0]``,
   ``tx_last``, ``tx_error``. While the MAC side is in reset, ``tx_ready`` is
   high and the words are discarded, and ``tx_discard`` is high.

connection_engine to command_translator (room and commit)
   One reservation at a time, in frame order. ``reserve_valid`` with
   ``reserve_kind`` (0 read, 1 write, 2 data), ``reserve_connection``,
   ``reserve_length`` is answered by ``reserve_ready`` with
   ``reserve_granted``. A granted reservation ends with exactly one of
   ``commit_valid`` (with kind, connection, tag, address, length) and
   ``release_valid``, each taken by its ready. For a DATA_WRITE the payload
   words go to payload_buffer on ``payload_valid``, ``payload_data[127:0]``
   (no backpressure; the room is reserved), commit makes them visible to the
   fabric side and release rolls them back. A request is answered at the
   earliest in the second cycle after it is offered, and only once the
   previous granted reservation has been committed or released. Payload
   words are written only after their reservation is granted.

command_translator to transmit_encapsulator
   Replies: ``reply_valid``, ``reply_ready``, ``reply_connection``,
   ``reply_tag``, ``reply_status[7:0]``. Read data frames: ``read_valid``,
   ``read_ready``, ``read_data[127:0]``, ``read_first`` (with
   ``read_connection``, ``read_tag``, ``read_length``), ``read_last`` and
   ``read_abort`` (the burst was cut by a fab reset; the frame ends with an
   error). Read data of a closing connection is consumed by the translator
   and never offered. A reply or read frame that was already offered when its
   connection closed stays offered with ``reply_drop`` or ``read_drop`` high.
   If it has no retransmit slot yet, the encapsulator takes the reply or
   first word without starting a frame, with ``read_discard`` high for a
   first word, and the translator then consumes the rest of the burst. A read
   frame that has its slot is sent whole whatever ``read_drop`` shows, and
   the translator consumes nothing of it. ``read_abort`` is offered
   as a transfer of its own with ``read_last`` set, and its data is
   discarded, either inside a frame whose first word has been taken or, with
   ``read_first`` and ``read_drop`` also set, in place of a first word that
   was still offered when the fab reset began. ``next_valid`` with ``next_connection``,
   ``next_tag`` and ``next_length`` shows, a cycle late, the read frame that
   will be offered after the one in delivery. The encapsulator reads that
   frame's state words while the current frame streams, and starts the frame
   only when its first word is offered with the same connection, tag and
   length.

transmit_encapsulator to connection_engine (carried acknowledge)
   ``carried_valid``, ``carried_ready``, ``carried_connection``,
   ``carried_ack``, raised when a frame loads its first header word, so that
   the owed acknowledge that the frame carries is cleared. The encapsulator
   takes its next ACK, NAK or replay without waiting for ``carried_ready``.
   That is safe because the connection region wakes within two cycles of
   ``carried_valid`` and a frame takes at least five cycles from its first
   header word back to idle. The RTL assertion ``carried_before_idle`` checks
   that no frame reaches idle with the acknowledge still offered, in every
   run of the testbench.

connection_engine to command_translator and retransmit_manager (close)
   ``purge_valid``, ``purge_connection`` start a purge and are held until
   ``purge_ready``. ``purge_busy`` from each is high from the next cycle and
   stays high while anything of that connection is left. One purge at a
   time.

register_file to connection_engine
   ``config`` values as levels (local MAC, EtherType, advertised window, tick
   divider, timeout, retry limit, ACK_EVERY, ACK_DELAY). Connection commands:
   ``command_valid``, ``command_ready``, ``command_op``,
   ``command_connection``, peer MAC, initial ``rcv_nxt`` and ``snd_nxt``,
   answered by ``command_done`` with the refusal bit and the read-back
   values. Counter events are one-cycle pulses from the units' free-running
   or awake logic into ``count_event[11:0]``, where bit *i* counts the
   register at address 0x20 + *i*.

Units to clock_control
   Each unit gives ``busy``, the OR of its valid bits and non-empty queues,
   and the valid bits of requests it offers to another region. clock_control
   ORs them per region with the synchronized resets into the enable flops.
