Run s7: releases 1.0, 1.1 and 1.2 from a clean clone
====================================================

A clean clone of commit 2802327, with an empty build folder, ran
``make signoff FLOW_THREADS=8 SYNTH_THREADS=8``. It built release 1.0 from
its RTL, the ECO of release 1.1 on release 1.0's routed database and
release 1.2 from synthesis, ran the three sign-off configurations side by
side, then release 1.2's two power windows, and the project's checks and
the path-group report on each layout. It exited 0 after 3,564 s.

Result
------

* The three final DEFs are the same files as before: release 1.0's as in
  runs s4 and s5 (c7540c59...), release 1.1's as in runs e2 and s5
  (9706c77a...), and release 1.2's as in run s6 (01f238fe...). The
  figures of those runs therefore hold.
* Release 1.0: SIGNOFF PASS, 29 checks passed. Release 1.1: SIGNOFF PASS,
  30 checks passed. Release 1.2: SIGNOFF PASS, 29 checks passed. The
  record check held each release's figures against ``runs/signoff.csv``.
  The lock check had nothing to compare in the clone's folder, so it was
  not applicable here. It passed in run s6 and in the development build's
  runs.
* Release 1.2's power windows (``--only power,ir``): PASS for both, 80.6 mW
  with 51.8 mW in the SRAMs over the sustained traffic, and 73.1 mW with
  55.6 mW in the SRAMs over one memory test, with a worst static drop of
  0.061% in each.
* Project checks: every one passed on the three layouts (floorplan, trunk
  report, clock report, gating share, scan flush, four-state reset run,
  crossbar order), the grade's floorplan check against release 1.1's
  layout and its clock check with the lead window among them, and the
  path-group report agreed with each sign-off run.
* The generated files that make rewrites (the feed points and release
  1.1's frozen table) came out unchanged, and the clone's ``git status``
  was clean afterwards.

``.ci/run`` on a clean clone of the same commit, with an empty HOME,
passed its seven steps in 525 s, the grade's step (flow through placement,
early sign-off run and the equivalence proof of the placed netlist) in
65 s.

``runs/s7/`` holds the verdict and check lines, the power window lines and
the DEF checksums.

Not checked
-----------

* Density, which the sign-off deck leaves out, and the inside of the SRAM
  macros, which DRC and LVS take as black boxes.
* The release bars of release 1.2 ran in run s6, on the same layout, and
  not in this run.
