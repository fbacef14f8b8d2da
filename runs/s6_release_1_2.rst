Run s6: release 1.2 signed off
==============================

Run s6 signed off the layout of run g2's last version in the development
build, ``build/flim_engine-125mhz``, at eight threads. The layout was built
at commit 960e6b3, and the later commits up to 2802327 change only the
hand-off tolerance, the clock check's window and the documents, so the
layout is the same file (final DEF SHA-256 01f238fe...), as run s7 shows
from a clean clone.

* ``signoff run signoff/flim_engine-125mhz.toml --record``: SIGNOFF PASS,
  29 checks passed, and frozen, rebuilt, levels, faults and record had
  nothing to judge. The run wrote the grade's 19 figures to
  ``runs/signoff.csv`` (commit ed9b387).
* ``signoff run signoff/flim_engine-125mhz.toml --release``, after that
  row was committed: SIGNOFF PASS, 30 checks passed, the record check
  holding all 21 items against the committed row. ``signoff/pending`` is
  empty.
* Project checks on the layout: every one passed. The floorplan check (17
  items) held the outline, the SRAM keep-out, the pin sides and the pin
  order to release 1.1's final layout and reported 52.34% utilization in
  the fixed outline. The trunk report passed with 584 trunk nets, the
  grade's clock check passed at both corners with every SRAM clock pin in
  its lead window, the gating share was 86.4%, the scan flush shifted
  7,268 bits through the eight chains, and the four-state reset run and
  the crossbar order check passed. ``make grade-path-groups`` agreed with
  sign-off's worst slack in every mode and corner.
* ``make grade-handoff``: PASS, 33 files in the manifest; the LEF's 251
  pins equal release 1.1's in direction, use, layer and shape.

``runs/s6/`` holds the verdict lines, the project's check lines, the
path-group report, the pin comparison and the hand-off manifest.

Figures
-------

=========================================== ============ ============
figure                                      release 1.1  release 1.2
=========================================== ============ ============
core period (ns)                            8.695        8.000
setup slack, func, slow aged (ns)           +0.419       +0.190
hold slack, fast / slow (ns)                +0.101 /     +0.055 /
                                            +0.234       +0.222
setup / hold slack, shift, slow (ns)        +3.901 /     +0.266 /
                                            +0.337       +0.313
core clock skew, slow / fast (ns, project)  0.397 /      0.439 /
                                            0.163        0.202
core clock insertion, slow (ns)             2.042        2.072
SRAM clock lead over own rd_q, slow (ns)    not held     0.260 to
                                                         0.337
placed cells (fill, decap, diodes aside)    35,042       34,992
synthesized cells                           28,786       28,982
cell area (um2)                             630,219      628,049
wire length (um)                            2,106,660    2,044,318
power, whole workload (mW)                  24.8         26.3
static IR drop, whole workload              0.035%       0.060%
trunk nets                                  638          584
DRC results / router markers                0 / 0        0 / 0
lines / branches covered                    100% /       100% /
                                            99.8%        99.8%
mutants caught, all / control               90% / 95%    90% / 95%
=========================================== ============ ============

The shift mode's setup is a reset path: in test mode the reset pins bypass
``reset_sync`` and clear the flops directly, bounded to one functional
core period, which is now 8.000 ns. Its +0.266 ns and reset release's
+1.070 ns in ``func`` come from the release net's chain of about 20
buffers that timing repair built (specification, section Timing budget at
8.000 ns).

The four mutant survivors are release 1.0's, as in release 1.1.

Not checked
-----------

* Density: the sign-off deck leaves it out, and it is left to chip fill.
* The inside of the SRAM macros, which DRC and LVS take as black boxes.
* The power of the sustained traffic and memory test windows is run s7's,
  run by ``make grade-power`` after the sign-off.
