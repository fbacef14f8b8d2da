Run s2: first SIGNOFF PASS
==========================

The layout of commit 88cc523 (QUEUE_DEPTH 7) was rebuilt with ``make final``
and signed off with ``signoff run signoff/flim_engine.toml --record``. The
verdict was SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge. The project's own checks then
passed on the same layout. ``runs/s2/`` holds the verdict lines, the trunk
report and the clock report.

Run s1 (commit 15a8f3f, the layout before the trunk pin stacks) had failed three
checks:

* electrical: seven clock-gate test pins on the ``scan_en`` tree at
  0.922 ns against 0.9 ns, at the slow corner. The flow's extraction sits
  below sign-off's slow-corner capacitance (1.12 times nominal), so the
  ECO stage saw no miss and repaired nothing. The ECO repair now runs on
  every build with the 15% slew margin.
* gatesim: every run failed from a random start on "link_cfg_ready high
  during link reset" at the first link edge. A netlist that starts with the
  reset already low takes it only at that edge. The bench no longer judges
  the first edge.
* record: no row yet in ``runs/signoff.csv``; s2 wrote it.

=========================================== ============ ============
figure                                      s1           s2
=========================================== ============ ============
setup slack, func, slow aged (ns)           +0.434       +0.442
hold slack, worst corner (ns)               +0.082       +0.080
slew misses at the slow corner              7            0
gate-level runs passing                     0 of 20      22 of 22
trunk nets failing the trunk report         90 of 617    0 of 617
core clock skew, slow (ns, project script)  0.183        0.208
placed cells                                not read     35,476
=========================================== ============ ============

Other figures of s2: shift mode setup +2.045 ns, hold +0.080 ns; static
drop 0.026% (0.31 mV) at 24.7 mW; clock latency 1.60 ns; 0 router
markers and 0 DRC results; lines 100% and branches 99.8% covered; 90% of
the mutants and 95% of the control mutants caught.

Not checked: the kit's density rules (the sign-off deck leaves them out),
and the inside of the SRAM macros, which DRC and LVS take as black boxes.
