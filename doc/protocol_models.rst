Protocol models
===============

The ordering and replay rules of the transport are checked by two Murphi
models in ``model/``. ``messages.m`` holds a host and the engine exchanging frames over a lossy
link. ``pipeline.m`` holds the connection-state pipeline cycle by cycle,
with both state SRAMs and their slot schedule. ``make model`` generates each
verifier with rumur (Debian package ``rumur``), compiles it with ``cc -O2
-mcx16`` and runs it with 4 threads for at most 300 s. A time-out, a crash or
a result other than the expected one fails the target. The models run
outside CI.

The models came after the RTL. The history has the RTL of every unit in
commit 1071cc3, the testbench and its reference model in 3445c5e and the
models in 269276d, all on 20 December, and holds no earlier draft of the
models. Every rule that the models check was in the RTL before 269276d: both
close rules from 1071cc3 on, and the request that displaces a commit write
from 9780bbb on. The models therefore led to no change of the RTL. What they
changed is the specification (see below) and the directed cases of the
``protocol`` run, which passed on the RTL of 9780bbb. The RTL fixes since
then (32652c2, 4eddfb4, aaddce9) came from the testbench, and the pipeline
model was brought in line with the RTL twice, for the displaced commit write
(6eed1ca) and for the close (50f9b4c).

Each model also has switches that bring back a rule of an earlier draft.
For every switch, make builds that variant and fails unless the checker
reports the counterexample that the switch is known for, so every check is
seen to fail on a bad rule. The two close rules of the pipeline are the
exception. Either one alone keeps the checks, so their variant turns both
off, and each is also run alone and must pass.

Message model
-------------

A host and the engine share one connection and one link each way. The link
loses frames but never reorders them. A frame with a bad FCS is treated as
lost, because nothing of it is applied. The host follows the same transport
rules as the engine: it accepts only ``rcv_nxt``, sends one NAK per gap,
replays from ``snd_una`` on its timer or on a NAK of ``snd_una`` (once per
value), and closes at the retry limit. Its replays resend the frame as it
was first sent, with the acknowledge and window of that time, so stale
acknowledges reach the engine.

The engine holds, for the connection, ``rcv_nxt``, ``snd_una``,
``snd_nxt``, ``nak_sent``, ``nak_replayed``, the peer window, the retry
count, the replay position and ``write_open``, and shares these tables with
every connection: retransmit slots, the command queue, the write table, the
queue of committed writes, payload_buffer room, the fabric's outstanding
transfers with the core's list of issued ones, and read_buffer and reply
room. A command is taken only when a queue entry is free, a write also
needs a free write-table entry and no open write, and the command must fit
the window of its own header. The frames sent and not acknowledged, after
the command's own acknowledge, and the frames still owed on the connection
must number fewer than ``max(window, 1)``. The frames owed are the reads
queued, issued or waiting to be sent, the writes open, committed or at the
fabric, and the REPLYs waiting. A write command stays in the queue only
until the translator takes it, and its write-table entry already counts it.
A read is issued once room is reserved for its data, with no second window
check, because the command's own check counted it among the frames owed.
A write is issued only after its data has committed. A DATA_READ is sent
without a window check, and a REPLY only when it fits the window, counting
the frames sent and the reads issued and not yet sent. The fabric returns transfers in issue order. Core resets and
software closes are budgeted, so that every run ends in a stretch where
only the protocol moves and the deadlock check can see a stuck connection.

Three configurations are run.

=======================  ================  ======================  ======================
size                     messages          messages_two_commands   messages_small_window
=======================  ================  ======================  ======================
sequence space           3 bits            3 bits                  3 bits
ADVERTISED_WINDOW        2                 2                       2
host receive room        1 (window 0, 1)   2 (window 0 to 2)       1 (window 0, 1)
commands in flight       1                 2                       2
command types            read, write       read                    read
retransmit slots         2                 2                       2
command queue            1                 2                       2
write table              1                 1                       1
link depth each way      1                 1                       1
RETRY_LIMIT              2                 2                       2
core reset or close      1 per run         none                    none
=======================  ================  ======================  ======================

The first covers writes, window 0, the retry limit, close and core reset. The
second has two commands in flight, which is the smallest case in which a
replayed host frame carries an acknowledge older than ``snd_una``. The third
has two commands in flight against a window of 1, so the host's second
command finds its window taken and is dropped for room. In the first
configuration the command's window check never refuses anything, because
the host sends a command only when its last one has been answered, and the
command's own acknowledge leaves nothing sent and unacknowledged. All three
start two sequences below the wrap and reopen at other values, so both
sequence spaces wrap.

Checks:

- A message that its receiver does not expect is an error: a response for
  no pending command or of the wrong kind, write data with no open write or
  for another command, a frame ahead of ``rcv_nxt`` by the window or more, a
  fabric completion with nothing issued or for another command, and a replay
  of a sequence with no slot.
- Data and order: each response is matched to its command by tag and kind
  and is taken once. Commands and data are accepted only at ``rcv_nxt``.
- Ownership: every outstanding sequence has exactly one slot, every valid
  slot belongs to one outstanding frame of an open connection, a connection
  has at most one open write, and a closed connection owns no slot, queue
  entry, write, transfer or response.
- ``snd_una`` never moves backwards: the peer's ``rcv_nxt`` always lies in
  ``[snd_una, snd_nxt]``, for each direction.
- Window: the frames of a connection sent and not acknowledged and the
  frames still owed on it together never exceed the largest window the host
  can advertise (at least 1), so a host that waits for its window holds no
  more of the engine than that window.
- Deadlock: rumur's check for a state from which no rule changes anything.
- Progress: at most two replays (one each side) follow one loss, drop for
  room, close or reset. A retry-limit close on a link that has lost nothing
  is allowed only while the host's receive buffer is full.

Not covered:

- A second connection. With two connections the state count did not settle
  within five minutes at any size that keeps writes and two commands, so
  slots and buffers shared by two connections are checked only in the
  pipeline model (receive state) and by the testbench. For the same reason
  the model cannot show a host that waits for its window taking the command
  queue from another connection. It checks only that one connection stays
  within its window.
- A REPLY of status 1 after a fabric error, which takes reply room and
  may wait for its window while reads taken after it are issued, and a
  REPLY's window check that reads a lagging ``snd_una``. The model has no
  status codes and applies an acknowledge in the step that receives it. A
  window that shrinks after its CMD_READ was taken is in the model, and the
  read is then issued on the room that its command's check took. The model
  also sends a frame and advances ``snd_nxt`` in one step, so the count of
  a frame between its first word and its ``snd_nxt`` write is not checked.
- More than two frames outstanding, and two engine frames outstanding
  together with writes.
- The acknowledge policy (ACK_EVERY, ACK_DELAY). An owed ACK may go at any
  time.
- The 8-entry control queue and a NAK that finds it full.
- Fab reset, lengths, status codes and the 16-bit time base.
- A liveness property. A run with one was several times slower, and the
  budgeted resets with the deadlock check stand in for it.

Pipeline model
--------------

The model steps one core cycle at a time. A two-bit slot counter gives the
schedule of the specification (owner read in phase 0, other side's read in
phase 1, owner write in phase 2, shared read-only slot in phase 3). Both
state SRAMs are single-ported with no write mask, their outputs are
registered and used a cycle later, and there are two connections.

Receive half:

- mac_rx_fifo is a backlog of up to two whole frames, which the line refills
  at most once every 8 cycles. A frame has 4 words or 12 words (standing in
  for 66) and may end with ``mac_rx_error``.
- Two frames can be in connection_engine at once, the one ahead waiting for
  its decision or last word and the next one reading state. A frame reads
  receive state in phase 0, transmit state in phase 1, and is decided in
  phase 2 with the bypass from write-back.
- At the last word an accepted frame without error writes ``rcv_nxt + 1``
  into the write-back register, which reaches the SRAM in the next phase 2
  slot and is forwarded to any later decision on its connection.
- A ring open is a request for a phase 2 slot that no commit write needs,
  and a request that has waited two rounds takes the slot anyway, as in
  connection_engine. The commit write that it displaces stays in
  write-back, or moves to a second write register when the next commit
  comes. The second register reaches the SRAM first, in the next phase 2
  slot, and the bypass reads both registers, the newest first. A commit
  waits while the second register is full, and an open never passes a
  commit write of its own connection. A strobe sets the open flag a cycle
  after the write lands.
- A close takes no slot and writes no state. It can come in any cycle, and
  once no other close is purging, a strobe clears the open flag in the next
  cycle and marks the connection closing. There is one closing register, so
  a second close waits for the first to end. A decision after the clear
  drops the frame. The commit stage samples the flag every cycle and uses
  the sample a cycle later, so a frame decided before the close still
  writes if it commits in the first cycle after the clear, and writes
  nothing after that.
- The close ends a cycle after no frame of the connection is left in the
  engine, so a frame that starts in that cycle is still there when the
  close has ended. A commit write made before the clear can also still wait
  in write-back, and the reopen's write then lands after it.
- The ring master sends one command at a time and opens a connection only
  after its close has ended, because connection_engine refuses an open
  earlier.

Transmit half:

- The encapsulator sends at most one frame every 8 cycles, reading transmit
  state in phase 0 and writing ``snd_nxt + 1`` in phase 2.
- The timer scan reads one connection in phase 3 and may report an expiry.
  The re-arm is a request to the encapsulator, which applies it as a
  read-modify-write in a round that no send has taken.

The halves meet only in the other side's read slot, which writes nothing,
so they are checked in separate runs. Together they did not finish within
five minutes.

Checks:

- A decision sees the newest ``rcv_nxt`` of its connection, and the state
  has not changed between the decision and the commit. Any last word may
  carry an error, after which the frame changes nothing.
- No write is lost in either SRAM (the SRAM, or a write register that holds
  a write of its connection, always equals the reference value) and neither
  write register overflows.
- The encapsulator reads the newest ``snd_nxt``.
- A ring open and a re-arm request are served within 16 cycles.

Not covered: ``snd_una`` and the acknowledge check (``snd_una`` shares the
word and the write of ``rcv_nxt``), the lag of the phase 1 transmit read,
ring reads, the open's write of transmit state, and fields other than
``rcv_nxt``, ``snd_nxt`` and one deadline bit. The line rate in the model is
one 64-byte frame every 8 cycles against 6.9 on the line. The bound of 16
cycles for an open does not rest on it, because a request that has
waited two rounds no longer waits for a slot free of commits. Why the old
rule needs 32 cycles at line rate is derived below. The bound for a re-arm
does rest on the send rate of the model: transmit_encapsulator lets an open
or re-arm that has waited two rounds go ahead of the next frame, and the
model does not have that rule.

The close is modelled cycle by cycle from the moment connection_engine
takes it. We leave out the following, each because it only delays a step
that the model already takes at its earliest, or because the model has no
state for it:

- The purges in command_translator and retransmit_manager. In
  connection_engine the close cannot end before they are idle, at least
  six cycles after it is taken, and the model ends it as soon as no frame
  is left. A longer close only makes the reopen later.
- The cycles from the ring's command to the close, and closes at the retry
  limit. Both reach the open flag by the same strobe, and the model already
  lets a close come in any cycle.
- The wait for the open's transmit write. In connection_engine the open
  flag is set at least two cycles after the receive write lands, one later
  than in the model, and a frame decided in between is dropped as closed,
  which writes nothing.
- Closes in the transmit half, because a close writes no transmit state.
- The owed acknowledge table, the control queue and the answers of a
  commit. A frame that commits in the cycle in which the close drops the
  connection's owed acknowledges, or in the cycle after, leaves an owed
  entry for the closed connection, so one plain ACK still goes out for it
  when ACK_EVERY or ACK_DELAY makes it due. The interface notes (Where
  requests meet) give this case and the bound on ACK or NAK frames after a
  close. The testbench holds every closed connection to that bound at the
  MAC_FIFO_DEPTH that it is built with.
  The ``sequence`` run ends a frame at 24 offsets of one mac_clk cycle around
  a close and at 7 more a quarter cycle apart where the reads start to be
  dropped as closed. It requires that ACK only from the last offsets whose
  frame was taken, at least once, and within the bound on ACK_DELAY.

Runs
----

Figures from one ``make model`` run at commit fe8dd19, where a read is
issued without a second window check, on a 15-core development machine,
with 4 verifier threads. Times are those of the verifiers, without
generation and compilation.

=======================  ==============================  =========  ==========  ======
configuration            result                          states     rules       time
=======================  ==============================  =========  ==========  ======
messages                 no error                        4,267,811  17,326,483  29 s
messages_two_commands    no error                        3,121,552  10,255,008  23 s
messages_small_window    no error                        418,144    1,300,864   2 s
pipeline_receive         no error                        1,245,248  2,688,448   17 s
pipeline_transmit        no error                        768        960         0 s
pipeline_close_no_wait   no error                        1,315,264  2,877,440   19 s
pipeline_close_no_check  no error                        1,258,176  2,706,816   18 s
old_wrap_compare         slot invariant fails            9,941      22,306      0 s
old_duplicate_replay     replay bound fails              2,569      5,532       0 s
old_no_probe             deadlock                        30,669     82,113      0 s
old_stale_completion     completion with nothing issued  116        163         0 s
old_command_window       window invariant fails          9          9           0 s
old_no_bypass            stale decision                  2,700      3,532       0 s
old_close_commit         state changed before commit     24,428     37,301      0 s
old_scan_write           transmit write lost             41         42          0 s
old_commit_priority      ring request past 16 cycles     1,036,585  2,196,208   15 s
=======================  ==============================  =========  ==========  ======

The counts of the failing variants are those explored when the first error
was found, and vary from run to run with the thread timing. The verifiers
ran for 123 s in all, and the whole target was not timed. Against the run at
commit fd5c308, which still checked the window at issue, only
messages_two_commands changed, by 960 states and 18,624 rules, which the
window check at issue had cut off. The other two message configurations
explored the same states, so there that check never held a read back.

With ``COMMAND_WINDOW`` set to false at commit fd5c308, which takes a
command whenever its queue entry is free, messages_two_commands explored
4,637,520 states in 36 s and messages 4,267,811 in 30 s, each run alone.
The check cuts messages_two_commands to 3,120,592 states, because a command
that finds its window taken is dropped for room, and leaves messages
unchanged, because there it never refuses a command.

pipeline_receive grew from 965,184 states (16 s, a run of that target alone
at f245e7c, before the close was remodelled) because a close can now come in any phase and its
strobe, closing register and end flag are state. The two close checks set
one of the two close rules of connection_engine to its earlier form, so
each runs with the other rule alone. Both pass, so in the model either the
close's wait for frames or the commit's check of the open flag keeps a
reopen from being overwritten, and connection_engine has both.

Decisions taken to write the models
-----------------------------------

- A frame is ahead of ``rcv_nxt`` when ``(seq - rcv_nxt) mod 2^24`` is
  below 2\ :sup:`23` and behind otherwise.
- The window byte of a frame is taken only when its acknowledge is applied.
- A write command leaves the command queue as soon as it reaches the head,
  since the write table holds all that AW needs. Otherwise a write waiting
  for its data would hold reads of other connections behind it while their
  own data filled payload_buffer.
- The write-table entry is freed when AW is issued. A write whose data has
  committed still goes to the fabric after a close, so payload_buffer is
  read in order, and its REPLY is dropped.
- Room for the read data or the reply is reserved when the transfer is
  issued.
- A replay goes ahead of new frames of its connection.
- A timeout is longer than the round trip plus the acknowledge delay, so a
  timer expires only once nothing is owed or in flight on its connection.
- Software reopens a connection only after the link has drained, with new
  initial sequences.

Counterexamples
---------------

Each counterexample below but the last has a directed case in
``tests/cases``, which the testbench runs in the ``protocol`` run, or in
``ring`` for the one before the last. The
make target names the variant that shows it again.

.. list-table::
   :header-rows: 1
   :widths: 30 30 25 15

   * - counterexample
     - rule that fixed it
     - make target
     - test
   * - A replayed host frame carries an acknowledge below ``snd_una``. A plain
       compare with ``snd_nxt`` applies it, ``snd_una`` moves back and a
       sequence is outstanding with no slot.
     - Apply ``a`` only when ``(a - snd_una) mod 2^24 <= (snd_nxt - snd_una)
       mod 2^24``.
     - old_wrap_compare
     - protocol_stale_ack, protocol_sequence_wrap
   * - After one lost DATA_READ both timers replay, and the host's replayed
       command carries acknowledge ``snd_una`` again, which starts a third
       replay. On a lossless link this never ends.
     - Replay only on expiry or a NAK of ``snd_una``, once per value.
     - old_duplicate_replay
     - protocol_duplicate_ack
   * - At window 0 the engine holds its frame, the host drains its buffer,
       and its window update is lost. Nothing is outstanding, so no timer
       runs, and the connection is stuck.
     - Send one frame as a probe at window 0.
     - old_no_probe
     - protocol_lost_window_update
   * - A read completion issued before a core reset reaches the core after
       it, with nothing issued or matched to a new read.
     - fabric_port keeps its counts through the core reset and discards
       what is still owed.
     - old_stale_completion
     - protocol_core_reset_completion
   * - The second of two back-to-back frames of one connection is decided on
       the SRAM value, before the first's write has landed.
     - Forward the newest value from write-back to the decision.
     - old_no_bypass
     - protocol_same_connection_bypass
   * - A 12-word frame is decided while its connection is open, a close and
       a reopen are served before its last word, and its commit writes the
       old ``rcv_nxt + 1`` over the new initial sequence.
     - A close completes only when no frame of the connection is left in
       connection_engine (new, see below), and the commit writes nothing
       once it sees the open flag clear. Either rule alone is enough in the
       model.
     - old_close_commit
     - protocol_close_during_frame
   * - The timer scan writes its copy of transmit state back a round later,
       and a send in between loses its ``snd_nxt`` advance.
     - Re-arms are requests that the encapsulator applies to the newest
       word.
     - old_scan_write
     - protocol_rearm_during_send
   * - Two frames wait in mac_rx_fifo and more arrive at line rate. Every
       phase 2 slot carries a commit, and a ring request waits 16 cycles.
     - A request that has waited two rounds displaces a commit write by
       one round, so the bound of 16 cycles holds (see below).
     - old_commit_priority
     - protocol_ring_request_burst
   * - A new DATA_READ goes out while a timer replay of an older one is
       queued. The host sees a gap and NAKs, and a second replay of the same
       frames starts.
     - A replay goes ahead of new frames of its connection.
     - none, found while the model was written
     - protocol_nak_during_replay
   * - After a core reset, a host whose commands were all acknowledged has
       nothing outstanding, so its timer never runs, and the closed engine
       sends nothing. Both sides wait forever.
     - The host keeps a command timeout and then closes (new, see below).
     - none, found while the model was written
     - protocol_core_reset_completion
   * - A host closes at its retry limit while the engine has nothing
       outstanding. The engine never notices, and the connection can never
       be reopened.
     - Software closes the engine side of a connection whose host has given
       up (new, see below).
     - none, found while the model was written
     - protocol_host_gives_up
   * - A host at window 1 has two CMD_READs in flight. The second finds a
       free queue entry and is taken, so the connection holds two frames
       owed against a window of one.
     - A command is taken only when the frames sent and not acknowledged
       and those still owed fit the window of its header.
     - old_command_window
     - none

What the models changed in the specification
--------------------------------------------

The models found three rules of the specification of the time wrong or
incomplete and one case that it left open, and two decisions taken to write
them were not in it. Commit 269276d wrote all but one into the sections of
the specification below, commit 8ca2e17 added the cycle in which a commit
after a close still writes, and commit 87c1207 the window byte rule.

- Slot schedules. The specification served a ring or re-arm request
  "within 16 cycles at the most" in a slot that no commit needs. That is
  wrong under a burst: with two 64-byte frames waiting in mac_rx_fifo,
  every phase 2 slot can carry a commit for 16 cycles (old_commit_priority).
  A request waits while commits take every slot. In W cycles there are W/4
  slots and at most 2 + W/6.93 commits, so a free slot is certain once W/4 >
  3 + W/6.93, that is W > 28.4. Rather than loosen the bound to 32 cycles,
  the section now lets a request that has waited two rounds take the write
  slot, and the displaced commit write waits one round in a second register
  that the bypass reads. connection_engine had this rule from 9780bbb on,
  and the pipeline model checks the bound of 16 cycles with it.
- Sequence rules, under Retry limit and close. A close completes when no
  command, write, read or slot of the connection is left, but a frame
  decided before the close must also be kept from writing over a reopen
  (old_close_commit). connection_engine has two rules for this. The close
  waits until no frame of the connection is left, and the commit writes
  nothing once it has seen the open flag clear. Without either, the rule
  leans on the ring being slower than a 1 KB frame. The section has both,
  with the one cycle in which a commit after the clear still writes.
- Resets and mode changes, under Core reset alone. A host with acknowledged
  commands and nothing to send learns of a core reset only from a command
  timeout of its own, so hosts must time out their outstanding commands.
- Sequence rules, under Retry limit and close. A host can close at its
  retry limit while the engine, with nothing outstanding, keeps the
  connection open, so software must close the engine's side before it
  reopens the connection for another host.
- Sequence rules, under Drops, splits ahead and behind at half the sequence
  space, and under Acknowledges takes the window byte only with an applied
  acknowledge. Both are decisions taken to write the models (see above).
