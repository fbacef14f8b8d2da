Run s8: release 1.3 signed off with its cell area open
======================================================

Run s8 signed off release 1.3's layout in the development build,
``build/flim_engine-125mhz-area``, built by ``make area-final`` at eight
threads from commit a7db830 (final DEF SHA-256 b30037d8...). The commits
after it up to 4898560 change only the clock check's window and the
documents, and run s9 rebuilt the same DEF from a clean clone.

* ``signoff run signoff/flim_engine-125mhz-area.toml --record``: SIGNOFF
  OPEN, 28 checks passed, and the goals check open on
  ``cell_area_um2`` (617,228 against at most 610,000 um2), which
  ``signoff/pending`` lists. The power goal passed at 26.34 mW. The run
  wrote release 1.3's 19 figures to ``runs/signoff.csv`` (commit
  1e8a819). DRC took 1,374 s.
* The release bars (``--release``) were not run: they allow nothing open.
* Project checks: every one passed. The floorplan check held the outline,
  keep-out, pin sides and pin order to release 1.2's final layout and
  reported 51.99% utilization. The trunk report passed with 597 trunk
  nets. The clock check passed at both corners with every SRAM clock pin
  in release 1.3's window of 0.269 to 0.436 ns (leads 0.270 to 0.314 ns)
  and skew 0.578 / 0.280 ns. The gating share was 86.4%, the scan flush
  shifted 7,268 bits, and the four-state reset run and the crossbar order
  check passed. The reset tree check passed (depth 4, no chain link, +5.660
  ns in ``func`` and +5.383 ns in ``shift``). Both self-tests failed on
  their bad inputs as they must.
* ``make area-path-groups`` agreed with sign-off's worst slack in every
  mode and corner.
* ``make area-power``: 80.65 mW (51.8 mW SRAM) and 0.040% over the
  sustained traffic, 73.19 mW (55.6 mW SRAM) and 0.046% over one memory
  test.
* ``make area-handoff``: PASS; the LEF's 251 pins equal release 1.2's in
  direction, use, layer and shape (130 with other antenna figures).

``runs/s8/`` holds the verdict lines, the project's check lines and the
path-group report.

Figures
-------

=========================================== ============ ============
figure                                      release 1.2  release 1.3
=========================================== ============ ============
setup slack, func, slow aged (ns)           +0.190       +0.190
pipelined divider, slow (ns)                +0.535       +0.612
hold slack, fast / slow (ns)                +0.055 /     +0.059 /
                                            +0.222       +0.195
setup slack, shift, slow (ns)               +0.266       +3.406
core clock skew, slow / fast (ns, project)  0.439 /      0.578 /
                                            0.202        0.280
core clock insertion, slow (ns)             2.072        2.181
placed cells (fill, decap, diodes aside)    34,992       33,395
synthesized cells                           28,982       27,552
cell area (um2)                             628,049      617,228
wire length (um)                            2,044,318    2,036,596
power, whole workload (mW)                  26.29        26.34
power, traffic / memory test (mW)           80.6 / 73.1  80.65 / 73.19
static IR drop, whole workload              0.060%       0.033%
trunk nets                                  584          597
DRC results / router markers                0 / 0        0 / 0
=========================================== ============ ============

Static drop
-----------

Release 1.2's worst drop, 0.06% on VSS in every window, sits at
``clkbuf_1_0__f_core_clk``, a ``sg13g2_buf_8`` of the upper tree that
drives 387 fF in the row just below the macro row's south edge. A clock
buffer switches at every edge whatever the data do, so its current, and
the drop at its rail, is the same over the whole workload as over the
traffic. Release 1.3's tree keeps no buffer of
that size there. Its worst drop is 0.33 mV (0.033%) on VSS at
``clkbuf_leaf_5_core_clk`` in the channel between banks 0 and 1 over the
workload, and 0.040% and 0.046% over the traffic and the memory test.

What failed or went unchecked
-----------------------------

The first layout taken to sign-off (a18b) stopped in the netlist checks
because each planned tree net had its buffer's name; that run was stopped
and the layout rebuilt. Sign-off's mutant run leaves the same survivors as
release 1.2. Sign-off checks no density, and DRC and LVS take the SRAMs as
black boxes.
