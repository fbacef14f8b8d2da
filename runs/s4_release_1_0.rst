Run s4: release 1.0 from a clean clone
======================================

A clean clone of commit 70c13d4, with an empty build folder, ran
``make signoff FLOW_THREADS=8 SYNTH_THREADS=8``: synthesis, every layout
stage to the GDS and the timing views, the sign-off command, the project's
checks and the path-group report. ``make handoff`` and
``signoff run signoff/flim_engine.toml --release`` then ran side by side on
the same build.

Result
------

* ``make signoff``: SIGNOFF PASS, 30 checks passed, and frozen, rebuilt,
  levels and faults had nothing to judge. The record check held all 18
  figures against ``runs/signoff.csv`` (written by c3). Every project check
  passed, the trunk report with 628 trunk nets and none failing, and the
  path-group report agreed with sign-off's worst slacks to the picosecond.
* ``make handoff``: PASS, 33 files listed in the manifest with their
  checksums. The LEF's 393 pin shapes equal the routed DEF's, the keep-out
  and its halo are obstructed on Metal1 to TopMetal1 and TopMetal2 is
  free; the netlist is proved equal to the RTL; the eight ports of each
  Liberty view agree with the block at that corner: the plain arcs within
  1 ps, and the graded late clock to output at the slow corner within
  5.7 ps, the pessimism that the integration notes explain; and
  each written SDC times every port and the whole block exactly as the
  mode's own constraints.
* ``signoff run --release``: SIGNOFF PASS, 30 checks passed. The release
  bars leave out the kit's extra DRC rules for a design of over 10,000
  cells, which the plain run ran and passed. ``signoff/pending`` is empty.

The final DEF equals c3's byte for byte, so every figure of c3 holds for
s4. ``runs/s4/`` holds the verdict lines of both sign-off runs, the
project's check lines, the path-group report, the trunk report, the
hand-off manifest and its LEF and SDC read-backs; the Liberty and netlist
read-backs, which name the tools, are in ``tools/logs/s4_handoff/``.

Timing of the run: ``make signoff`` 2,859 s, of which sign-off's DRC took
2,540 s; the hand-off 736 s and the release run 1,008 s after it.

Figures
-------

=========================================== ============
figure                                      s4
=========================================== ============
setup slack, func, slow aged (ns)           +0.447
hold slack, fast / slow (ns)                +0.102 / +0.233
setup / hold slack, shift (ns)              +4.574 / +0.102
placed cells (fill, decap, diode aside)     33,756
synthesized cells / logic cells             27,867 / 26,249
cell area (um2)                             612,649
power, workload (mW)                        24.7
static IR drop, worst rail                  0.034% (0.41 mV)
core clock skew, slow / fast (ns, project)  0.157 / 0.095
core clock insertion, slow / fast (ns)      1.888 / 0.800
trunk nets, Metal4 / Metal5 (um)            628, 42,824 / 35,792
DRC results / router markers                0 / 0
lines / branches covered                    100% / 99.8%
mutants caught, all / control               27 of 30 / 19 of 20
=========================================== ============

Not checked
-----------

* Density: the sign-off deck leaves it out, and it is left to chip fill.
* The inside of the SRAM macros, which DRC and LVS take as black boxes.
* The memories' manufacturing test: the BIST inputs are tied off inside
  the block.
