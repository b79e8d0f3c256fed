006 Testbench, RTL fixes, mutants and coverage
==============================================

The testbench was written from the specification while the RTL was being
written, and its first full runs against the RTL found seven faults of the
RTL against the specification. Each was fixed in the RTL at its cause, and no
check of the bench was eased. Sign-off's bench check runs every run in
Verilator; the same runs were also run in the four-state simulator.

=====  ==========================================  =========  ===========================
fault  run, symptom                                fixed in   cause
=====  ==========================================  =========  ===========================
1      errors: a short last word was accepted      9780bbb    the parser ignored keep
2      buffers: decision later than 8 cycles       9780bbb    reservation waited for the
                                                              previous payload count
3      workload: tx_word_pct 88.4                  9780bbb    next frame's state read
                                                              only after the last word
4      reset_ring: first-cycle flit lost           9780bbb    ring reset held by the
                                                              crossing handshake
5      reset_mac: tail of a cut frame on mac_tx    32652c2    discard ended with the
                                                              handshake, not the frame
6      reset_fab: other data at a write's address  32652c2    a reservation taken during
                                                              the flush left its words
7      ring: a close never completed               32652c2    an offered frame of the
                                                              closing connection stayed
8      reset_fab (simulator only): engine silent   4eddfb4    a first word offered at the
                                                              flush got no abort
=====  ==========================================  =========  ===========================

Fault 8 showed only in the four-state simulator because the traffic's phase
against the reset differs between the two simulators by one mac_clk cycle;
the trace showed no unknown value on any control signal, so it was a real race
that Verilator's run missed by timing alone.

Two faults were found by reading, not by a run, and fixed in 9780bbb: a bad
CMD_WRITE set write_open, and an open could wait without bound for the owner's
write slot under back-to-back commits (now at most three rounds, with an
assertion).

Results on the RTL of 4eddfb4 (sign-off's bench, coverage and mutant checks;
the simulator runs through the bench's make fragment):

=========================  =============================  ==================
figure                     result                         bound
=========================  =============================  ==================
bench runs, Verilator      11 of 11 pass                  all
bench runs, simulator      11 of 11 pass                  all
rx_line_rate_pct           115.3                          at least 100
tx_word_pct                99.8                           at least 99
lines covered              97.2% (2457 of 2529)           at least 90%
branches covered           96.1% (1239 of 1289)           at least 90%
mutants, all modules       27 of 30 (90%)                 at least 85%
mutants, control logic     19 of 20 (95%)                 at least 70%
=========================  =============================  ==================

The coverage and mutant figures were measured on the RTL of 32652c2; the fix of
4eddfb4 touches only command_translator's flush, and the bench passes on it in
both simulators, but the two checks were not run again on it.

Not met or not covered:

- Four surviving mutants change no port behaviour (the bench notes give the
  reasoning for each). A mutant that keeps the transmit clock enable on made
  one acknowledge-policy case fail once, which the RTL as it stands does not
  show; the cause was not found.
- With random initial values (``+verilator+rand+reset+2``), some RTL assertions
  fire at 1 ns, before any reset has acted, because the flags that guard them
  start random. Sign-off's bench runs from zero and passes; its gate-level
  runs have no assertions.
- The commit of the bench (3445c5e) says that all ten runs passed. That was
  measured on the bench half an hour before the commit; the committed bench
  already held the cases that failed on faults 5 to 7.
