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
                 after an idle bus, frame end behind a full queue and skid,
                 STATUS read in the pass that follows
config           registers, unmapped addresses, malformed packets, back-to-
                 back reads, COMMIT over four frames, a commit pending
                 through one-bank bursts that fill the skid register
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

The grant order of the bank arbiters shows at no port, because a bin counts
the same whatever order its stamps arrive in. The testbench checks it when
it is compiled with the define ``CROSSBAR_ORDER_CHECK``, which
``make crossbar-order`` does on the RTL. Every run then reads each
arbiter's requests, limit, grants and slot selects by hierarchical name at
the falling edge of ``core_clk``, and compares them with a reference of the
rotation in the specification's crossbar section. The reference pointer of
each bank is at lane 0 while the crossbar is in reset, the lanes from the
pointer up are served first, the k-th lane served takes slot k, and the
pointer moves past the last lane granted. The sign-off runs leave the define
out, because their testbench may reach only the ports, and the netlists and
the flattened design that the mutant runs simulate keep none of these names.

The check found that the arbiters of the frozen RTL served their lanes from
lane 0 in every cycle. The pointer register stepped, but it marked the lanes
above the last grant as behind, where the lane order expects the lanes
below the pointer. The pointer update now marks the last lane granted and
those below it, and the check passes in all eleven runs. On the RTL before
the fix it failed in eight of them.

Figures of the workload and conflict-free runs (sign-off run s4): 6.909
sustained and 8.000 conflict-free updates a cycle, and a pass of 8,257
cycles.

Coverage and mutants
--------------------

All runs together reach 100% of the RTL's lines and 99.8% of its branches.
The one branch not reached is the ``test_mode`` arm of ``reset_sync``, which
the functional testbench never selects. Scan shift is tested by the scan
flush instead.

The mutant bars pass, with 27 of 30 mutants caught over all modules and 19 of
20 in control logic (26 and 14 are needed) in run s4, on the RTL with the
arbiter fix. ``u_ingress.skid_opens`` stuck at
1 is caught by the markers and config runs, which pass a frame-end beat and a
pending commit through a full skid register and check STATUS and the frame
words. ``u_link_reset_sync.meta`` stuck at 1 releases the link side one
``link_clk`` edge early, and every run checks that ``link_cfg_ready`` stays low
over the first four link edges after a link reset, as the specification's
Resets section states. These mutants survive, and no port sequence that the
specification allows shows them:

================================================ ==========================================
mutant                                           why no port shows it
================================================ ==========================================
``u_ingress.discard_added`` never reset          The framed stage is held empty during a
                                                 reset, so the register loads zero at the
                                                 first clock edge of the reset while the
                                                 discard counter stays in reset. Every reset
                                                 of the specification's minimum length, with
                                                 the clock running, clears it.
``write_stamp`` stuck at 1 in one bank           ``hist1`` and ``hist2`` then also take clear
                                                 writes and the held contents of ``wr_q``.
                                                 Each is the newest write of its word, so a
                                                 forwarded word always equals the memory's.
                                                 They differ only for a stamp read within
                                                 three cycles of a clear of its word, and no
                                                 stamp comes that close to a clear: the
                                                 first stamp after a reset is read at least
                                                 five cycles after the last clear write, and
                                                 stamps are held off until the pass ends.
round-robin pointer of one arbiter not stepping  Each cycle's grant count and the release of
(its clock enable stuck at 0, or its update       the held beat depend only on the number of
stuck at 0)                                      requests and the free slots, so only the
                                                 choice of lanes changes. The same number of
                                                 updates reach the bins in every cycle, and
                                                 the histograms, counters and port timing stay
                                                 the same. ``make crossbar-order`` catches
                                                 both: its self-test plants the first in every
                                                 arbiter and all eleven runs fail, and a copy
                                                 with the second in every arbiter failed eight
                                                 of the eleven runs.
================================================ ==========================================

Project checks
--------------

========================= ====================================================
check                     what it holds
========================= ====================================================
``check-floorplan``       outline, starting utilization, keep-out and halo,
                          pin sides, SRAM orientation and pairs, scan chains,
                          routing layers, on the placed DEF
``trunk-report``          every trunk net's layers and widths on the routed
                          DEF, a trunk net being any clock net that loads a
                          buffer, an inverter or a clock gate; pin stacks up
                          to Metal4 are pin access
``clock-report``          core clock skew and insertion delay over every sink,
                          SRAM clock pins included, and the SRAM lead, at the
                          slow and fast corners
``gating-share``          share of flops behind a clock gate, and every enabled
                          group of four bits or more gated
``scan-flush``            a pattern through all eight chains of the final
                          netlist at the shift clock, in the simulator with
                          the kit's cell models at zero delay
``reset-xcheck``          a four-state simulation in which no control output
                          is unknown after both resets
``crossbar-order``        every bank arbiter's grants and slots against the
                          rotation, in every testbench run on the RTL
``check-selftest``        each of the above fails on its bad input in
                          ``tests/cases``
========================= ====================================================
