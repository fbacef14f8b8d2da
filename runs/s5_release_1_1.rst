Run s5: release 1.1 from a clean clone
======================================

A clean clone of commit 00aa9a4, with an empty build folder, ran
``make signoff FLOW_THREADS=8 SYNTH_THREADS=8``. The command rebuilt
release 1.0 from its RTL to the GDS and the timing views, built the ECO of
release 1.1 on that routed database, ran both sign-off configurations side
by side and then the project's checks and the path-group report on each
layout. ``signoff run signoff/flim_engine-mem_test.toml --release`` and
``make eco-handoff`` ran beside it on the same build.

Result
------

* Release 1.0 (``signoff/flim_engine.toml``): SIGNOFF PASS, 30 checks
  passed, the record check holding its figures against run c3's rows.
* Release 1.1 (``signoff/flim_engine-mem_test.toml``): SIGNOFF PASS, 31
  checks passed, among them frozen (pins, pin order, outline and the place
  of every unchanged cell, with the 649 swept gates listed), goals (1,934
  cells added, 4,749 nets rerouted) and the record check against run e2's
  rows.
* Release bars of release 1.1 (``--release``): SIGNOFF PASS, 31 checks
  passed.
* ``make eco-handoff``: PASS, 33 files in the manifest, and the LEF's 251
  pins equal release 1.0's in direction, use, layer and shape (8 pins carry
  other antenna figures, since the wiring behind them changed).
* Project checks: every one passed on both layouts (floorplan, trunk
  report, clock report, gating share, scan flush, four-state reset run,
  crossbar order), and the path-group report agreed with each sign-off run
  to the picosecond. Release 1.1's trunk report holds 638 trunk nets with
  none failing, and its scan flush shifted 8,580 bits through the eight
  chains.

``make signoff`` took 3,612 s, the two sign-off runs side by side about 55
minutes of it, with DRC the longest check in each.

Release 1.0's final DEF is the same file as the one rebuilt in the
development build before the ECO work (SHA-256 c7540c59...), and the
ECO's final DEF is the same file as run e2's (9706c77a...), so the figures of run s4 hold
for release 1.0 and those of run e2 for release 1.1. ``runs/s5/`` holds the
verdict lines of the three sign-off runs and the project's check lines.

Not checked
-----------

* Density: the sign-off deck leaves it out, and it is left to chip fill.
* The inside of the SRAM macros, which DRC and LVS take as black boxes.
* The SRAM BIST pins, which stay tied off; the memory test reaches the
  SRAMs through the function's ports.
