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

Figures of the workload and conflict-free runs (sign-off run s15), at the
built queue depth of 7: 6.529 sustained and 8.000 conflict-free updates a
cycle, and a pass of 8,257 cycles. The sustained figure counts binned
stamps only, so a stamp that binning discards adds nothing to it.

Memory test (release 1.1)
-------------------------

Release 1.1 and later.

The testbench of release 1.1 is a patch to a copy of ``tb/`` (``eco/``).
Release 1.0's eleven runs pass on the patched RTL with VERSION 0x0110,
STATUS bit 5 and the registers 0x09 to 0x0B in the register model. The
config run writes 0x09 with bit 0 clear, which must do nothing, and its
random writes keep to 0x01 to 0x05. The sign-off command allows twelve
runs, so one more run, ``mem_test`` (``+test=mem_test +seed=21``), holds
every case of the memory test.

The SRAM model takes one planted fault a bank, by plusargs for the whole
run (``+mem_fault=alias +mem_fault_bank=5 +mem_fault_word=300
+mem_fault_alias=45`` in the sign-off run) and planted and removed by the
testbench between cases:

=========== ================================================================
fault       behaviour
=========== ================================================================
``sa0``     one bit of one word reads 0
``sa1``     one bit of one word reads 1
``tf``      one bit cannot rise from 0 to 1
``tf_fall`` one bit cannot fall from 1 to 0
``alias``   address A reaches the cells of word W for reads and writes, so
            A's own cells are never reached
=========== ================================================================

The model finds its bank from the instance path, on the RTL and on the
netlists, and stops with a fatal error for a fault that matches no model
or two, or for a value out of range. The testbench predicts the status,
MEM_TEST_FAIL and the length from a march of its own over a model memory
with the same fault, which agrees with the reference model's table
(section Memory test of the models page). The length is measured at the
port: ``stamp_ready`` is low for exactly 6,153 core cycles for a request
to an idle block.

+--------------------------------------------+----------------------------------------------------+
| case                                       | checked                                            |
+============================================+====================================================+
| whole test with the plusarg fault          | status 0x2006, MEM_TEST_FAIL 0x1A2D, 6,153 cycles; |
|                                            | a request after the mismatch and one in the last   |
|                                            | running cycle are ignored; a link reset of the     |
|                                            | minimum length in mid-test leaves the test running |
+--------------------------------------------+----------------------------------------------------+
| clean memory after same-word traffic (M3)  | 0x0002, read in the first cycle after the test, a  |
|                                            | request while running ignored, the next frame      |
|                                            | bit-exact (histograms cleared)                     |
+--------------------------------------------+----------------------------------------------------+
| request in the first cycle after a test    | taken, the next test starts                        |
+--------------------------------------------+----------------------------------------------------+
| refusals at once (M1)                      | frame open, frame end waiting, pass running, start |
|                                            | held, frame opened by a held start, reset clear    |
|                                            | running: 0x0008 each                               |
+--------------------------------------------+----------------------------------------------------+
| frame-end beat in the request's cycle (M1) | refused in step 2, frame bit-exact, no pass under  |
|                                            | the test                                           |
+--------------------------------------------+----------------------------------------------------+
| frame-start beat 2, 1 and 0 cycles before  | refused at once, in step 2 and in step 2 with the  |
| the request and 1 after (M1)               | frame bit-exact; one after: the test runs          |
+--------------------------------------------+----------------------------------------------------+
| refusal after a pass, taken request after  | 0x0008, not 0x0002 or 0x000A; bit 3 clear while    |
| a refusal (M2)                             | the next test runs                                 |
+--------------------------------------------+----------------------------------------------------+
| each fault kind                            | bank, word and step as the reference, then a core  |
|                                            | reset of the minimum length clears the status      |
+--------------------------------------------+----------------------------------------------------+
| faults at word 0 and word 511 (M4)         | found by elements 1 and 2 at word 0 and by element |
|                                            | 3 at word 511, after its gap cycle                 |
+--------------------------------------------+----------------------------------------------------+
| two banks failing                          | lowest bank of the first failing compare recorded  |
+--------------------------------------------+----------------------------------------------------+

A request while a test is pending cannot be made from the ports: the
pending step lasts about ten cycles, and a second write through the link
handshake cannot arrive that soon. A start held without a pass that waits
or runs cannot occur. A refusal at once and one in step 2 after a frame end
look the same at the ports, since ``stamp_ready`` is low in both. No single
cell fault is found first by element 5 at word 0; that boundary is covered
by the clean run, and a mutant without the gap there is caught.

Thirty mutants of the new logic, made by hand on the patched RTL, were run
through the patched testbench. Every one that changes the ports was caught.
Two survive that no port can show: holding the engine off while the test
runs, and the pass-running term of the refusal, which ``pass_request``
already covers, since it stays high until the pass ends. In the ECO's sign-off configuration
(run e2) the mutant bars pass with 90% of mutants caught over all modules
and 95% in control logic, and the lines and branches covered are 100% and
99.8%.

Release 1.1 is an ECO on the routed database, so its netlist is checked
three times. The cone comparison proves every reused net and every patch
gate with a combinational miter before it is used, and it dropped 11
candidates that simulation had accepted. The netlist after placement is
proved equal to the patched RTL, and sign-off proves the final netlist
again (equiv and rtl).

Coverage and mutants
--------------------

All runs together reach 100% of the RTL's lines and 99.8% of its branches:
1,012 of 1,012 lines and 486 of 487 branches in release 1.0, and 1,123 of
1,123 lines and 524 of 525 branches in the ECO's patched copy (the CI run
of run s15). CI runs sign-off's coverage check on both, so a landing that
drops a testbench run or adds RTL that no run reaches fails CI. The one
branch not reached is the ``test_mode`` arm of ``reset_sync``, which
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

+-------------------------------------------------+-----------------------------------------------+
| mutant                                          | why no port shows it                          |
+=================================================+===============================================+
| ``u_ingress.discard_added`` never reset         | The framed stage is held empty during a       |
|                                                 | reset, so the register loads zero at the      |
|                                                 | first clock edge of the reset while the       |
|                                                 | discard counter stays in reset. Every reset   |
|                                                 | of the specification's minimum length, with   |
|                                                 | the clock running, clears it.                 |
+-------------------------------------------------+-----------------------------------------------+
| ``write_stamp`` stuck at 1 in one bank          | ``hist1`` and ``hist2`` then also take clear  |
|                                                 | writes and the held contents of ``wr_q``.     |
|                                                 | Each is the newest write of its word, so a    |
|                                                 | forwarded word always equals the memory's.    |
|                                                 | They differ only for a stamp read within      |
|                                                 | three cycles of a clear of its word, and no   |
|                                                 | stamp comes that close to a clear: the        |
|                                                 | first stamp after a reset is read at least    |
|                                                 | five cycles after the last clear write, and   |
|                                                 | stamps are held off until the pass ends.      |
+-------------------------------------------------+-----------------------------------------------+
| round-robin pointer of one arbiter not stepping | Each cycle's grant count and the release of   |
| (its clock enable stuck at 0, or its update     | the held beat depend only on the number of    |
| stuck at 0)                                     | requests and the free slots, so only the      |
|                                                 | choice of lanes changes. The same number of   |
|                                                 | updates reach the bins in every cycle, and    |
|                                                 | the histograms, counters and port timing stay |
|                                                 | the same. ``make crossbar-order`` catches     |
|                                                 | both: its self-test plants the first in every |
|                                                 | arbiter and all eleven runs fail, and a copy  |
|                                                 | with the second in every arbiter failed eight |
|                                                 | of the eleven runs.                           |
+-------------------------------------------------+-----------------------------------------------+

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

``make eco-checks`` runs every check above on the layout of release 1.1,
with the patched RTL and models (run e2: all pass). ``make eco-handoff``
also holds the pins of release 1.1's LEF to release 1.0's, shape by shape,
and ``make eco-lef-pins-selftest`` shows that comparison failing on a LEF
with one pin renamed.

``make grade-checks`` runs them on the layout of release 1.2, with the
patched RTL and models, and two of them in the grade's own form:

============================= ================================================
check                         what it holds for release 1.2
============================= ================================================
``grade-check-floorplan``     everything ``check-floorplan`` holds, and the
                              outline, the SRAM keep-out, the pin sides and
                              the pin order equal to release 1.1's final
                              layout; utilization in the fixed outline is
                              reported and not held to 52%
``grade-clock-report``        skew and insertion over every sink, SRAM clock
                              pins included, at the slow and fast corners on
                              sign-off's parasitics, and each SRAM clock
                              pin's lead over its own bank's 32 ``rd_q``
                              flops within 0.15 to 0.46 ns at the slow corner,
                              in place of the lead rule on the flop mean
============================= ================================================

``make grade-check-selftest`` shows both failing on bad inputs: the
floorplan check on release 1.1's layout with two stamp pins swapped and
with its outline moved, and the clock check on release 1.1's balanced SRAM
clocks, whose leads of -0.202 to +0.052 ns lie below the window.
``make grade-handoff`` holds the grade's LEF pins to release 1.1's, shape
by shape.

``make area-checks`` runs the same checks on the layout of release 1.3,
with release 1.2's final layout as the floorplan check's reference and
release 1.3's own lead window (specification, section SRAM lead window).
It adds the reset tree check:

============================= ================================================
check                         what it holds for release 1.3
============================= ================================================
``reset-tree-check``          the release net of ``u_core_reset_sync`` from
                              the bypass mux to every ``RESET_B`` pin: no
                              repeater whose only load is another repeater,
                              a depth of at most ceil(log8(sinks)) + 1 (5
                              for 731 sinks), and at least +3.0 ns of
                              recovery slack in ``func`` and +2.0 ns against
                              the 8.000 ns bound in ``shift`` at the slow
                              corner on sign-off's parasitics
============================= ================================================

``make reset-tree-check-selftest`` shows the reset tree check failing on
release 1.2's layout, whose release net is a chain 20 deep, and ``make
area-checks`` also runs the clock check's self-test with release 1.3's
window on release 1.1's balanced SRAM clocks. ``make area-handoff`` holds
release 1.3's LEF pins to release 1.2's, shape by shape.

``make compact-checks`` runs release 1.3's checks on the layout of release
1.4: the floorplan check, the trunk report, the clock check, the gating
share, the scan flush, the four-state reset run, the crossbar order check
and the reset tree check. The floorplan check is release 1.4's, and the
clock check holds release 1.4's lead window of 0.242 to 0.410 ns
(specification, section Release 1.4: compact outline). It adds the feed
point comparison and release 1.4's self-tests:

============================= ================================================
check                         what it holds for release 1.4
============================= ================================================
``compact-check-floorplan``   everything ``check-floorplan`` holds, with the
                              outline fixed at 330 rows (die 2540.16 x
                              1270.08 um), the keep-out at its own size, no
                              row in the keep-out and its halo and a hard
                              placement blockage over both, and release
                              1.2's pin sides and pin order but not their
                              positions. Utilization in the fixed outline is
                              reported.
``compact-feed-points``       the feed points committed for sign-off equal
                              those generated from the final layout
``compact-lef-pins``          the hand-off LEF's signal pins on release 1.2's
                              edges in release 1.2's order, run by
                              ``make compact-handoff``
============================= ================================================

``make compact-check-selftest`` shows the floorplan check failing on a
release 1.4 floorplan with the keep-out left to the die's fractions (it
fails the keep-out rows, among others) and on release 1.2's layout, whose
outline is not the fixed one. It needs release 1.4's synthesized netlist,
from which it runs the floorplan stage again. It also shows the LEF
comparison passing release 1.2's LEF against itself and failing it with
``stamp_data[0]`` and ``stamp_data[1]`` swapped. ``make compact-checks``
runs the clock check's self-test with release 1.4's window on release
1.1's balanced SRAM clocks, which fails at all 16 SRAM clock pins, and the
reset tree check's self-test.

Two reports of release 1.4 stand outside ``make compact-checks``, and
neither has a self-test target. ``make compact-sram-inputs`` times the
worst setup path into each bank's SRAM inputs from each source (the bank's
queue, its write stage, the engine, the memory test and any other start
point) on a saved stage, by default the clock tree stage with placement
parasitics. ``make compact-sram-inputs-signoff`` does the same on the
final netlist with sign-off's parasitics. Each line gives the slack, the
bank's lead over the mean of its ``rd_q`` flops and the setup allowance,
their sum. The report fails where a bank named in ``SRAM_INPUTS_BANKS``
has no SRAM or no ``rd_q`` flops, or where no least allowance results.
Run by hand with ``SRAM_INPUTS_BANKS=8`` on release 1.4's layout, it stops
with ``bank 8 has no SRAM``. ``make compact-strip-reports`` reads the
strip under the westmost pair and the data flow of releases 1.2 to 1.4
(run x1). ``scripts/strip_report.py`` stops on a placed DEF that lacks a
unit it places. Run by hand on a DEF in release 1.2's outline with the
crossbar's cells taken out, it fails with ``no cells named u_crossbar.*``.

``make signoff`` runs the sign-off runs through a job runner
(``scripts/signoff_jobs.py``) that fails the target where a run is
killed, crashes, times out or ends with no verdict line, and names the
run and the reason in its last lines. The runner is a build script, so its
self-test is no longer a step of ``make ci`` or a target of the Makefile.
Its one run, which showed the runner failing on a killed run, a timed-out
run and a run that ends with no verdict, and passing a run with one, is
recorded in run j1 with the target as it stood, so that you can repeat it
by hand.
