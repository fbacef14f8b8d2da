Verification
============

The design is verified at three levels: the models, the self-checking
testbench on the RTL and on both netlists, and the project's own checks of
the layout. The sign-off command runs the testbench, coverage, mutants,
gate-level simulation and the equivalence proofs. This page says what each
part covers and what it leaves out.

Testbench
---------

The testbench in ``tb/`` was written from the specification, not from the
RTL. A scoreboard applies the specification's rules to every stamp, marker
and configuration packet, computes each frame's pixel results bit-exact
(the log table from ``$ln`` as round(4096 g(pm))), and checks every output
word, register response and port protocol rule. Outputs are sampled at the
falling edge, and inputs change 1 to 2 ns after the rising edge. You run
one test with ``+test=NAME +seed=N``.

================ =============================================================
run              content
================ =============================================================
workload         three frames of uniform random pixels with ``stamp_valid``
                 held high, register reads between frame words; prints the
                 sustained rate and the pass length
conflict_free    beats whose eight stamps go to eight banks; prints the rate
hazards          same bin every cycle, the two bins of one word one to five
                 updates apart, the Murphi counterexamples, frame end onto
                 the first word the pass reads
arithmetic       saturating counts, pixel counts over 0xFFFF, N = 0, N below
                 the counts, the review's cases, low counts with N near 2^24,
                 every log-table entry
markers          every marker rule, marker errors saturating at 15, frame end
                 after an idle bus, frame end behind a full queue and skid
config           registers, unmapped addresses, malformed packets, back-to-
                 back reads, COMMIT over four frames
backpressure     FIFO full and engine stalled, random reader, reader stopped
                 across the pass end
core_reset       core reset in mid-traffic, mid-pass, with a read waiting or
                 in the handshake, a write cut between header and data, and
                 accesses in the first cycle after the reset
link_reset       link reset in mid-traffic, mid-pass, with a full FIFO, reads
                 cancelled, accesses in the first cycle after
reset_sweep      minimum-length resets (10 link cycles), core, link and both,
                 swept in core-cycle steps across a read and a write
random           random settings, markers anywhere, hot pixels, reader stalls
================ =============================================================

The SRAM model in ``tb/models`` returns the old word XOR 0xA5A5_5A5A for a
read of a word that is written at the same edge, so the forwarding is
tested as the silicon behaves, not as an ideal model hides it.

Figures of the workload and conflict-free runs (sign-off run s2): 6.909
sustained and 8.000 conflict-free updates a cycle, and a pass of 8,257
cycles.

Coverage and mutants
--------------------

All runs together reach 100% of the RTL's lines and 99.8% of its branches.
The one branch not reached is the ``test_mode`` arm of ``reset_sync``, which
the functional testbench never selects. Scan shift is tested by the scan
flush instead.

The mutant bars pass (26 of 30 over all modules and 14 of 20 in control
logic are needed). These mutants survive, and each is a listed weakness:

================================================ ===============================
mutant                                           why no port shows it
================================================ ===============================
``u_ingress.discard_added`` never reset          the register is cleared by
                                                 clocking during the reset
``write_stamp`` stuck at 1 in one bank           it forwards only words that
                                                 already equal the memory
``u_link_reset_sync.meta`` stuck at 1            the link side leaves reset one
                                                 edge earlier; the specification
                                                 gives no exact release latency
round-robin pointer of one arbiter not stepping  fairness between lanes changes
                                                 the order of updates, never a
                                                 count
``u_ingress.skid_opens`` stuck at 1              not yet analysed
================================================ ===============================

Project checks
--------------

========================= ====================================================
check                     what it holds
========================= ====================================================
``check-floorplan``       outline, starting utilization, keep-out and halo,
                          pin sides, SRAM orientation and pairs, scan chains,
                          routing layers, on the placed DEF
``trunk-report``          every trunk net's layers and widths on the routed
                          DEF; pin stacks up to Metal4 are pin access
``clock-report``          core clock skew and insertion delay over every sink,
                          SRAM clock pins included, and the SRAM lead, at the
                          slow and fast corners
``gating-share``          share of flops behind a clock gate, and every enabled
                          group of four bits or more gated
``scan-flush``            a pattern through all eight chains of the final
                          netlist at the shift clock
``reset-xcheck``          a four-state simulation in which no control output
                          is unknown after both resets
``check-selftest``        each of the above fails on its bad input in
                          ``tests/cases``
========================= ====================================================
