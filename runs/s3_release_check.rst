Run s3: release check from a clean clone
========================================

A clean clone of commit 7ae031b, with an empty build folder, ran
``make signoff FLOW_THREADS=8 SYNTH_THREADS=8``: synthesis, every layout
stage to the GDS and the timing views, the sign-off command and the
project's checks. Since s2 the testbench, the documents and the project's
checks had changed, not the RTL, the constraints or the layout scripts.

Result: SIGNOFF PASS, 30 checks passed, and frozen, rebuilt, levels and
faults had nothing to judge. The record check compared the run's figures
with ``runs/signoff.csv`` (written by s2) and all 18 held. The project's
checks all passed. ``runs/s3/`` holds the verdict lines and the checks'
summary lines; the trunk report equals ``runs/s2/trunks.txt`` line for
line.

The release bars (``signoff run signoff/flim_engine.toml --release``) on
the same build, with the size item of ``signoff/pending`` in place, also
gave SIGNOFF PASS with 30 checks passed (``runs/s3/signoff_release_summary.txt``).
That run leaves out the kit's extra DRC rules for a design of over 10,000
cells. The plain run above ran them, and they passed.

Timing of the run: synthesis 11 s, floorplan to GDS and views under two
minutes, the sign-off command 46 minutes, of which DRC took 2,763 s.

What changed before it
----------------------

* The testbench checked only that ``link_cfg_ready`` stayed low over the
  first two link edges after a link reset, so a one-stage reset
  synchronizer (``u_link_reset_sync.meta`` stuck at 1) survived as a
  mutant. The specification now states four edges (two in the reset
  synchronizer, two for the core's reset state to cross into the link
  domain), every run checks it, and the mutant is caught: 28 of 30 over
  all modules, 19 of 20 in control logic.
* The scan flush runs in the project's simulator with the kit's cell
  models, and the clock report in the layout tool. On the layout of the
  pre-run below they gave the same figures as before (7,140 bits; core
  clock skew 0.209 ns against 0.208 ns, slow corner).

A pre-run at commit e8fecd2 on another clean clone also gave SIGNOFF PASS
with the same figures; its folder was reused for s3.

Figures
-------

=========================================== ============
figure                                      s3
=========================================== ============
setup slack, func, slow aged (ns)           +0.442
hold slack, fast / slow (ns)                +0.080 / +0.227
setup slack, shift, slow aged (ns)          +2.045
placed cells (fill, decap, taps aside)      35,476
synthesized cells / logic cells             27,917 / 26,303
cell area (um2)                             626,142
power, workload (mW)                        24.7
static IR drop                              0.026% (0.31 mV)
core clock skew, slow / fast (ns, project)  0.209 / 0.145
DRC results / router markers                0 / 0
lines / branches covered                    100% / 99.8%
mutants caught, all / control               93.3% / 95.0%
=========================================== ============

The layout is the same as in s2: the flow repeats at a fixed thread count,
and its inputs' content had not changed. The specification's size section
breaks the 7,559 cells that layout adds down by kind.

Open after it
-------------

* The size check's bar comes from the specification's limits file, whose
  planned size (64,000) is twice the planned 32,000; listed in
  ``signoff/pending``.
* Density is not checked by the sign-off deck, and DRC and LVS take the
  SRAMs as black boxes.
