Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan added cases
S1 to S6. Every row below is a fault shown by a failing case, with the fix now
in the specification and the test or run that covers it. Rows R22 to R26
were found after the RTL freeze, by the testbench and in the layout, and each
names the run that showed the fault and the commits of the fix. Test names
are the testbench's runs (``+test=NAME``).

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - id
     - failing case
     - fix
     - covered by
   * - R1
     - A 1 KB DATA_WRITE with the right sequence ends with a bad FCS long after
       the accept. ``rcv_nxt`` had advanced, so the block was lost silently,
       and a corrupt acknowledge could free unsent frames.
     - Decide within 8 cycles, but write state, forward it and free slots only
       after the last word with no error.
     - ``errors`` (bad FCS on a 1 KB write and on a short frame with an
       acknowledge)
   * - R2
     - A 66-word frame needs 33 lines and overwrote the next slot's first line.
     - Slots hold payload only (32 lines); headers are rebuilt from the
       descriptor on replay.
     - ``sequence`` (full 1 KB replay beside an outstanding slot); RTL
       assertion in retransmit_manager
   * - R3
     - Each duplicate acknowledge started a replay, and the replays kept
       answering each other on a lossless link.
     - NAK once per gap; replay only on expiry or on a NAK equal to
       ``snd_una``, once per value; expiry ignored during replay.
     - message model; ``sequence`` (one loss among 16, replays bounded)
   * - R4
     - A replayed host frame moved ``snd_una`` backwards, and a valid
       acknowledge across the 24-bit wrap was refused.
     - Apply an acknowledge only inside ``[snd_una, snd_nxt]`` modulo
       2\ :sup:`24`.
     - ``sequence`` (wrap with stale acknowledges); message model
   * - R5
     - A ring write between a read and a write of the same connection was
       lost, and a re-arm from the scan's stale copy rolled ``snd_nxt`` back.
     - Only the owner writes; ring writes and re-arms are queued requests
       that pass the bypass.
     - pipeline model; ``ring`` (close and reopen under traffic)
   * - R6
     - The first words of a write landed in a sleeping region, the state
       SRAMs stopped while in use, and a lost last reply was never replayed.
     - payload_buffer's write port in the receive region; state SRAMs and
       timer scan free-running; enables include offered work, slot valid
       bits and owed acknowledges.
     - ``gating``; RTL assertion in clock_control
   * - R7
     - Gated flops saw no clock edge during reset and left it unknown.
     - Enables include the synchronized resets and reset to 1.
     - ``make xcheck`` (four-state, runs 004, 007 and 010); each reset alone
   * - R8
     - With all slots full, read commands stalled the receive path and the
       acknowledges that would free slots sat behind them.
     - Room is checked and reserved at the decision; a frame without room is
       dropped and answered; every good acknowledge is applied.
     - ``buffers``; message model deadlock check
   * - R9
     - The core_clk logic budget was overstated by 120 ps.
     - 740 ps budget, stages cut to 660 ps.
     - placed and signed-off timing at SS (runs 002, 007 and 010)
   * - R10
     - The transmit-state write slot needed up to 1.58 writes per round.
     - Peer window and progress time in receive state; transmit state written
       once per frame sent.
     - pipeline model, each half alone; ``workload``, both directions at
       line rate together with ring opens
   * - R11
     - The allowed fabric latency was twice too long for full transmit rate.
     - Derived as about 70 ns; the fabric model uses 60 ns; one AXI ID.
     - ``workload`` (tx_word_pct)
   * - R12
     - The retransmit row and the state SRAMs did not fit where planned.
     - Row from the right edge to about x = 90 (x = 93.9 from run 009 on);
       state SRAMs across both arms.
     - runs 002, 007 and 010 and their pictures; ``make check`` in CI
   * - S1
     - Write commands from two connections, with the second connection's data
       first: one FIFO gave B's data to A's address, or filled with data that
       no command could take and blocked every write.
     - Write table of accepted CMD_WRITE commands; AW issued in data-commit
       order with the table's address.
     - ``buffers`` (two writers, data in the other order)
   * - S2
     - A core reset alone left AXI bursts open; owed read beats later reached
       a new read, and the fabric took a new write's beats for an old burst.
     - fabric_port keeps its counts through a core reset, finishes W bursts
       with strobes low and discards owed R and B before the crossing opens.
     - ``reset_core`` (reads and writes open)
   * - S3
     - A peer that died with 32 frames outstanding held every slot, and a
       close did not free them.
     - Retry limit closes the connection; a close frees slots, queued
       commands and returning data, and completes before a reopen.
     - ``ring`` (retry limit, then other connections and a reopen)
   * - S4
     - Another domain's asynchronous reset reached a clock-gate enable flop
       and could make it metastable.
     - Other domains' resets arrive as levels through plain two-flop
       synchronizers, held by handshake until both sides confirm.
     - sign-off's crossing check (synchroniser scheme, run 007); each reset
       alone, with one-edge pulses
   * - S5
     - A lost window update at window 0 stopped the connection for good, and
       read data of other connections behind it.
     - One frame may go at window 0 as a probe; the engine never advertises
       a zero window.
     - ``sequence`` (lost window update)
   * - S6
     - After a long idle period the progress time wrapped, and replay started
       up to half the range late.
     - The age of the progress time is read as an unsigned 16-bit
       difference, so an expiry is late by at most one timeout.
     - ``gating`` (replay after a wrapped idle period)
   * - R22
     - The last case of ``gating`` holds the transmit gate open with
       ACK_EVERY 2. The encapsulator took a due ACK and read receive state
       in phase 1 before the commit write of that connection had landed, so
       the ACK carried the old ``rcv_nxt`` after its owed entry was freed,
       and the DATA_WRITE was never acknowledged (frozen RTL, run 012).
     - The control queue offers its head only while no commit, displaced
       commit or open write of that connection waits (commit aaddce9, the
       one change of logic after the freeze).
     - ``gating`` (ACK_EVERY 2 with the gate held open); RTL assertion
       ``control_after_write``; the testbench notes, Results; run 012
   * - R23
     - SRAM clock pins hung on the nearest leaf net stretched it up to 75 um,
       and 62 flops of the receive tree saw clock slews up to 70.9 ps at TT
       against 60 (run 007). With a BUFx4 for each pin, the banks were
       clocked about 50 ps after the line register at FF, and their write
       data had 4.6 ps of hold against the macro's 50 ps requirement
       (run 013).
     - Each SRAM clock pin has a BUFx12f of its own beside it, as strong as
       a leaf buffer, on the net that feeds its region's nearest leaf
       buffer (commits f37b1fc and 906be1a).
     - sign-off's slew and hold checks; runs 009 (slew) and 014 (no bank pin
       among the worst hold paths at FF)
   * - R24
     - Hold repair after the tree and after global routing works on
       estimated wires, and the routed layout read less. Run 013 signed off
       at +4.6 ps at FF, and with R23 fixed 37 endpoints still read under
       15 ps, the worst at 11.9 ps (run 014). An ECO timed on the router's
       own extraction had to aim at 23 ps, because sign-off read some
       endpoints up to 7 ps lower (runs 014 and 016), and one timed at both
       corners on the flow's copy of the constraints left placer seed 4 at
       14.5 ps (run 017).
     - An ECO on the routed database (``flow/hold_eco.tcl``, run by
       ``make route``) extracts the layout as sign-off does, times the fast
       corner alone with the constraints read after each SPEF, and puts a
       delay buffer before each endpoint under 16 ps, in up to three rounds
       (commits d6f5a1a, 12506cc and 5725612).
     - run 017: +16.0 ps at FF in sign-off's timing on placer seeds 1 to 5
       and in the release run

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - id
     - failing case
     - fix
     - covered by
   * - R13
     - The enable budget left out clock-to-output.
     - About 510 ps, the enable flop to gate path is only a wire.
     - ``make clock-reports``: enable slack per gate at SS and FF on the
       routed design (runs 007 and 010)
   * - R14
     - Peer MAC was in both state words.
     - Only in receive state.
     - specification
   * - R15
     - Acknowledges were answered, so two ends could answer each other.
     - ACK and NAK are never answered.
     - every run's host checker
   * - R16
     - Reads of different IDs could return reordered into one FIFO.
     - One AXI ID.
     - fabric model checks ID 0
   * - R17
     - Open flags in SRAM were stale in the first cycle after a core reset.
     - 256 open flags in flops cleared by the core reset.
     - ``reset_core`` (frame in the first cycle)
   * - R18
     - A frame for a closed connection was answered from stale state.
     - Dropped without an answer and counted.
     - ``errors``, ``reset_core``
   * - R19
     - A core reset cut a mac_tx frame with no last word.
     - The MAC half ends it with ``mac_tx_error``.
     - ``reset_core`` (MAC sink framing check)
   * - R20
     - A fab reset left a short frame in its slot.
     - End with ``mac_tx_error``, free the slot, keep ``snd_nxt``.
     - ``reset_fab``
   * - R21
     - Small read frames each hold a whole slot.
     - The transmit target assumes 1 KB frames (stated).
     - specification
   * - R25
     - The trees are built one by one. Before levelling, the regions' mean
       arrivals spread from 179.0 to 265.2 ps (run 003), more than the skew
       limit of 80 ps before the 40 ps inside a tree is added. With
       RVT trees, levelling that chased the latest region took it to
       428 ps.
     - Levelling buffers after a region's gate (after the hub buffer for the
       free-running tree), one a round, until every region is within 15 ps
       of the latest, which is taken before the first buffer. The trees are
       SLVT, and the levelling buffers are BUFx12f in RVT (commit adcabc4).
     - ``make clock-reports``; run 017: core_clk insertion 264.3 ps and
       skew 26.9 ps at SS
   * - R26
     - On placer seed 5 global routing left 2 edges over capacity at the
       transmit state SRAM (run 013), and 4 with the clock buffers of R23.
       The logic in the channel and the logic east of the state SRAM pair
       gathered near the pair's foot, and their wires overflowed M6, the
       only layer over the lowest 25 um of the transmit SRAM (run 014).
     - The 4 um of rows under the pair, from the channel to the transmit
       SRAM's right edge, are kept free of cells at global placement by a
       soft blockage (commit eba0813), which the floorplan check holds
       (commit f067ede). A hard blockage stopped detailed placement.
     - runs 014 and 017: no overflow on placer seeds 1 to 5;
       ``make check-bad`` (a placement without the blockage)
