Release notes
=============

flim_engine has four signed-off releases, 1.0, 1.1, 1.2 and 1.4, and
release 1.3, whose sign-off is open on its cell area goal. ``make
signoff`` builds all five from one checkout. Release 1.0 is the block at
115 MHz. Release 1.1 adds a memory test as a functional ECO on release
1.0's routed database. Release 1.2 is release 1.1's function at 125 MHz,
laid out again from synthesis on. Release 1.3 lays release 1.2 out again
with fewer cells, and release 1.4 puts release 1.2's function in a smaller
outline. Figures are at the aged slow corner unless a row names
another corner, and the runs named here have their records in ``runs/``.

Each release is named by a commit on ``main``: its table's ``check out``
row gives the full commit to check out, and ``git checkout <commit>`` in a
clone of ``main`` gives that release's sources. The repository holds no
tags. A checkout of ``main`` itself builds all five releases. The sustained
update rows come from run s15, which ran sign-off again on all five
releases at commit a1ad496 with a testbench that counts only binned stamps;
the testbench at each release's own commit counts every stamp accepted and
prints 6.909 at 115 MHz and 6.871 at 125 MHz.

Release 1.0
-----------

Release 1.0 is the block as planned, closed at 115 MHz under the
fifteen-year grade.

========================= ===================================================
commit                    70c13d4
check out                 70c13d44efcdbad1af8b5aff917e1c8bd8b0008c
VERSION register          0x0100
sign-off configuration    ``signoff/flim_engine.toml``
build folder              ``build/flim_engine/``
release run               s4 (``runs/s4_release_1_0.rst``)
========================= ===================================================

In run s4, ``make signoff`` from a clean clone gave SIGNOFF PASS with 30
checks passed and the record check holding all 18 figures, and every
project check passed. ``signoff run --release`` gave SIGNOFF PASS on the
same build, and ``make handoff`` passed with its 33 files.

Sign-off covers function on the RTL and both netlists, coverage and
mutants, equivalence of the final netlist to the synthesized one and to the
RTL, and clock-domain crossings. It also covers setup and hold in ``func``
and ``shift`` at the aged slow and the fast corner with extracted
parasitics, port budgets, slew, capacitance and fanout, placement, routing,
antennas, the power grid, static IR drop, DRC and LVS with the kit's decks,
the size, the outline and the throughput goals. The project's checks add
the floorplan and scan targets, the clock trunks, skew and insertion delay,
clock gating, the scan flush, the four-state reset simulation and the
arbiters' grant order.

The hand-off views in ``build/flim_engine/handoff/`` are the merged GDS,
the LEF abstract, Liberty at the aged slow, typical and fast corners, the
scan-inserted netlist, SPEF at each extraction corner, self-contained SDC
for each mode and corner with the mode constraints and grade scripts they
came from, the trunk report and the pin list. The integration notes say
what each was checked against.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured (run s4)
   * - core clock setup, aged slow corner, 0.26 ns uncertainty
     - 115 MHz (8.695 ns)
     - +0.447 ns worst slack (SRAM read into ``rd_q``)
   * - link clock setup, 0.6 ns uncertainty
     - 50 MHz (20 ns)
     - +15.205 ns, register to register
   * - hold, 50 ps uncertainty, slow and fast corners
     - no negative slack
     - +0.233 ns slow, +0.102 ns fast
   * - modes
     - functional and scan shift at 20 MHz
     - both timed at the slow and fast corner; shift setup +4.574 ns,
       hold +0.102 ns (fast)
   * - full scan
     - every flop on eight chains
     - 5,452 flops, chains of 112 to 763, flush of 7,140 bits passes
   * - clock gating throughout
     - every enabled register group gated
     - 185 gates, 86.2% of flops behind a gate
   * - stamp port budget
     - 3.5 ns outside the block
     - inputs +2.351 ns, ``stamp_ready`` +4.032 ns
   * - configuration and result port budget
     - 9 ns outside the block on the link clock
     - inputs +6.939 ns, outputs +8.922 ns
   * - clock-domain crossings
     - one core clock period (8.695 ns)
     - core to link +6.665 ns, link to core +4.749 ns
   * - max transition, slow corner
     - 0.9 ns data, 0.45 ns clock
     - 0.799 ns data, 0.222 ns clock
   * - core clock skew
     - 0.6 ns
     - 0.157 ns slow, 0.095 ns fast (project script, SRAM pins included)
   * - core clock insertion delay
     - 2.7 ns
     - 1.888 ns slow, 0.800 ns fast
   * - SRAM clock lead on the flops
     - 0.1 ns
     - 0.026 ns
   * - outline
     - 2:1 at 52% starting utilization, at most 3,642,100 um2
     - 2698.92 x 1349.46 um (3,642,085 um2), 51.95% (floorplan check)
   * - layers
     - Metal1 to TopMetal1, no TopMetal2
     - no wire on TopMetal2 (floorplan check and sign-off routing)
   * - static IR drop
     - 2% per rail
     - 0.034% at 24.7 mW, from 461 VDD and 390 VSS feed points
   * - clock trunks
     - Metal4 and Metal5, double width and spacing, from the root to the
       last buffer level, report clean
     - 628 trunk nets (every clock net that loads a buffer, inverter or
       clock gate), none failing; 42,824 um on Metal4, 35,792 um on Metal5
   * - sustained updates a cycle, queue depth 7
     - at least 6.0
     - 6.529
   * - conflict-free updates a cycle
     - 8.0
     - 8.000
   * - frame-end pass
     - under 8,400 cycles
     - 8,257 cycles
   * - size
     - about 32,000 placed cells
     - 33,756 placed (27,867 synthesized), 5.5% over
   * - DRC and LVS
     - kit decks, no waiver
     - 0 DRC results, LVS matches

The worst setup slack of each path group in ``func`` at the aged slow
corner comes from ``make path-groups`` in run s4, and
``runs/s4/path_groups.txt`` has the worst paths.

======================================== ============ ==========
path group                               endpoints    worst (ns)
======================================== ============ ==========
SRAM read into ``rd_q``                  256          +0.447
forwarding loop into ``write_data``      512          +1.255
crossbar grant to queue entry            620          +1.534
pipelined divider stages                 1,726        +0.993
sequential divider stages                133          +0.796
``core_clk`` register to register, other 8,399        +1.083
``link_clk`` register to register        202          +15.205
stamp inputs (3.5 ns)                    354          +2.351
``stamp_ready`` (3.5 ns)                 1            +4.032
link inputs (9 ns)                       52           +6.939
link outputs (9 ns)                      36           +8.922
crossings ``core_clk`` to ``link_clk``   43           +6.665
crossings ``link_clk`` to ``core_clk``   96           +4.749
======================================== ============ ==========

Open items
~~~~~~~~~~

* The log table's weight is 2.5% high at p = 3/4, up to 18% high near
  p = 0.97, and 9% low at p = 0.99 and 53% low at p = 8191/8192. The
  specification's table section says that it is meant for p up to about
  0.9.
* Four mutants survive sign-off's mutant run, whose testbench may watch
  only the ports. Two leave no trace at any port that the specification
  allows, and two hold an arbiter's pointer, which ``make crossbar-order``
  catches on the RTL (*Verification*, section Coverage and mutants).
* Density is not checked by the sign-off deck and is left to chip fill.
* DRC and LVS take the SRAMs, the kit's own cells, as black boxes.
* The SRAMs' BIST inputs are tied off inside the block, so the chip has no
  test access to the memories beyond function. Release 1.1 adds the memory
  test.
* The size is 33,756 placed cells against the planned 32,000, 5.5% over,
  for the reasons in the specification's size section.

``signoff/pending`` is empty.

Release 1.1
-----------

Release 1.1 adds a March C- test of the eight bank SRAMs. A register write
on the configuration link starts it, and two status registers give its
result (*flim_engine interface*, section Memory test). The test takes
6,151 core cycles, 53.5 us at 115 MHz, and holds the stamp bus off
meanwhile.

========================= ===================================================
commit                    00aa9a4
check out                 00aa9a411686769cb6d2b0b0eb8e7a9f79299d58
VERSION register          0x0110
sign-off configuration    ``signoff/flim_engine-mem_test.toml``
build folder              ``build/flim_engine-mem_test/``
runs                      e1 and e2 (ECO sign-off), s5 (release)
========================= ===================================================

The release is built as a functional ECO. ``rtl/``, ``tb/`` and the flow
of release 1.0 are unchanged, and ``eco/`` holds the RTL and testbench
patches and the ECO's stage scripts. ``make eco-final`` applies the patches
to copies, synthesizes them and changes only the cones that differ in
release 1.0's routed database (*flim_engine specification*, section
Release 1.1 build). The sign-off configuration has the same limits as
release 1.0 and a frozen table that holds the pins, the pin order, the
outline and the place of every unchanged cell.

.. image:: layout.png
   :alt: routed layout of release 1.1, eight SRAMs along the north edge, keep-out at the southwest

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0 (s4)
     - release 1.1 (e2, s5)
   * - core clock setup, aged slow corner
     - 8.695 ns
     - +0.447 ns
     - +0.419 ns (SRAM read into ``rd_q``)
   * - forwarding loop into ``write_data``
     - keeps its slack
     - +1.255 ns
     - +0.995 ns (one patch gate added)
   * - hold, fast / slow
     - no negative slack
     - +0.102 / +0.233 ns
     - +0.101 / +0.234 ns
   * - shift setup / hold, slow
     - no negative slack
     - +4.574 / +0.341 ns
     - +3.901 / +0.337 ns
   * - core clock skew, slow / fast (project)
     - 0.6 ns
     - 0.157 / 0.095 ns
     - 0.397 / 0.163 ns
   * - core clock insertion, slow
     - 2.7 ns
     - 1.888 ns
     - 2.042 ns
   * - max transition, slow, data
     - 0.9 ns
     - 0.799 ns
     - 0.868 ns
   * - clock trunks
     - Metal4 and Metal5, double width, report clean
     - 628 nets, none failing
     - 638 nets, none failing
   * - full scan
     - every flop on eight chains, no chain mixes clocks
     - 5,452 flops
     - 5,548 flops, flush of 8,580 bits passes
   * - clock gating
     - every enabled register group gated
     - 86.2% of flops
     - 86.4% of flops, 187 gates
   * - power and static IR drop, functional workload
     - 2% per rail
     - 24.7 mW, 0.034%
     - 24.8 mW, 0.035%
   * - power and static IR drop, memory test
     - 2% per rail
     - no memory test
     - 67.7 mW (51.2 mW SRAM), 0.042%
   * - frozen pins, pin order, outline, placement
     - unchanged from release 1.0
     - not applicable
     - unchanged; LEF pins equal to release 1.0's
   * - cells added / removed
     - goal at most 2,000 added
     - not applicable
     - 1,934 / 649, none moved or resized
   * - nets rerouted
     - goal at most 5,000
     - not applicable
     - 4,749
   * - size
     - about 32,000 placed cells
     - 33,756 (5.5% over)
     - 35,042 (9.5% over)
   * - memory test length
     - under 100 us
     - no memory test
     - 6,151 cycles (53.5 us)
   * - DRC and LVS
     - kit decks, no waiver
     - 0 results, LVS matches
     - 0 results, LVS matches

Throughput, the frame-end pass and the port budgets are those of release
1.0, since the ECO's patched testbench gives release 1.0's figures (6.529
and 8.000 updates a cycle, a pass of 8,257 cycles, run s15).
``runs/e1_memory_test_eco.rst`` records the first ECO sign-off run and its
fixes, ``runs/e2_memory_test_signoff.rst`` the run that passed and the
ECO's size against the plan, and ``runs/s5_release_1_1.rst`` the release
run from a clean clone. The integration notes say how the chip runs the
test, which status to poll, how long it takes and what it does not cover.
``make eco-handoff`` builds the hand-off views of release 1.1 in
``build/flim_engine-mem_test/handoff/``.

Power over the sustained traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power figures of releases 1.0 and 1.1 in the tables above are taken
over sign-off's window, which is the whole workload run
(``+test=workload +seed=1``). That run spends about three quarters of its
34,221 cycles in frame-end passes. Run t1 judged both layouts over the
sustained stamp traffic of the first frame instead, 2,788 cycles at 6.49
SRAM updates a cycle (``signoff/flim_engine-traffic.toml`` and
``signoff/flim_engine-mem_test-traffic.toml``).

================== ========== ========= ============
layout (run t1)    power (mW) SRAM (mW) static drop
================== ========== ========= ============
release 1.0        74.5       47.9      0.053%
release 1.1        74.7       47.9      0.054%
================== ========== ========= ============

Sign-off's activity-based SRAM power is below what the access counts give.
Its figures match a power step that takes the enables of a port as
independent pins, which is inferred from the figures of three windows and
not from its source. The access counts and the Liberty energies give
58.5 mW of SRAM power over that window (``make sram-power``, run t1), so
the block draws about 85 mW there. Scaled with the power, the drop would
be about 0.06%, still far inside 2%.

Open items
~~~~~~~~~~

* The ECO hooks its two new clock gates and the leaf buffer of its free
  flops to the nearest clock nets that already feed clock gates, by
  distance alone, whatever their arrival. The memory test unit's flops
  then became both the latest sinks (behind a new gate, 2.042 ns at the
  slow corner) and the earliest (the free flops on the new leaf buffer,
  1.645 ns). The core clock skew rose from 0.157 ns to 0.397 ns and the
  insertion delay from 1.888 to 2.042 ns, both inside their limits (run
  e2). A later ECO would hook each new clock pin by latency, to the net
  whose arrival plus the new gate's or buffer's delay lands nearest the
  flop mean, and only then by distance.
* The items of release 1.0's list carry over, and the memory test has its
  own limits in the *Integration notes* (section Coverage and limits).

Release 1.2
-----------

Release 1.2 is a 125 MHz grade of release 1.1, with the same function,
registers and VERSION. It is a drop-in at the chip with release 1.1's
outline, pins, pin order, keep-out and feed points, closed with
``core_clk`` at 8.000 ns under the same fifteen-year grade.

========================= ===================================================
commit                    2802327
check out                 280232734adbb53ab4a5e6f3937332026a8439b0
VERSION register          0x0110
sign-off configuration    ``signoff/flim_engine-125mhz.toml``
build folder              ``build/flim_engine-125mhz/``
runs                      g1 and g2 (layout), s6 (sign-off and release
                          bars), s7 (all three releases from a clean clone)
========================= ===================================================

The release is a new layout from synthesis on. ``make grade-final`` applies
release 1.1's patches to copies of the RTL and the testbench and runs
release 1.0's flow with the grade's settings (``grade125/grade125.mk``).
No RTL timing patch was needed. Each SRAM's clock pins lead that bank's own
read-data flops by about 0.27 ns, on a branch of the tree built for them
(*flim_engine specification*, section Release 1.2: 125 MHz grade). This
turns the SRAM read's -0.230 ns with balanced SRAM clocks (run g1) into
+0.190 ns. The sign-off configuration holds the locked limits of the
grade, and two more configurations judge power and static drop over the
sustained traffic and over one memory test.

From a clean clone of commit 2802327, ``make signoff`` rebuilt releases 1.0
and 1.1 to the same final DEFs as before and built release 1.2. It gave
SIGNOFF PASS for all three, and release 1.2's power windows and every
project check passed on each layout (run s7). Release 1.2's ``--record``
row is committed, and its release bars and hand-off passed on the same
layout (run s6).

.. image:: layout_1_2.png
   :alt: routed layout of release 1.2, the same floorplan as release 1.1

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.1 (e2, s5)
     - release 1.2 (s6, s7)
   * - core clock setup, aged slow corner
     - 8.695 ns (1.1), 8.000 ns (1.2)
     - +0.419 ns
     - +0.190 ns (SRAM read into ``rd_q``)
   * - forwarding loop into ``write_data``
     - keeps its budget
     - +0.995 ns
     - +1.172 ns
   * - other path groups, slow corner
     - no negative slack
     - dividers +0.796 / +0.993 ns, crossbar +1.525 ns
     - dividers +0.788 / +0.535 ns, crossbar +0.929 ns, other +0.789 ns
   * - hold, fast / slow
     - no negative slack
     - +0.101 / +0.234 ns
     - +0.055 / +0.222 ns
   * - shift setup / hold, slow
     - no negative slack
     - +3.901 / +0.337 ns
     - +0.266 / +0.313 ns (reset bypass against the 8.000 ns bound)
   * - crossings
     - one core period
     - bounded to 8.695 ns
     - bounded to 8.000 ns; +6.139 and +4.038 ns
   * - stamp ports, 3.5 ns outside
     - no negative slack
     - inputs +2.341 ns, ``stamp_ready`` +4.040 ns
     - inputs +1.203 ns, ``stamp_ready`` +3.319 ns
   * - core clock skew, slow / fast (project)
     - 0.6 ns
     - 0.397 / 0.163 ns
     - 0.439 / 0.202 ns
   * - core clock insertion, slow
     - 2.7 ns
     - 2.042 ns
     - 2.072 ns
   * - SRAM clock lead
     - 0.1 ns on the flop mean (1.1); 0.15 to 0.46 ns over its own
       ``rd_q`` flops (1.2)
     - within 0.1 ns
     - 0.260 to 0.337 ns, all 16 pins in the window
   * - max transition, slow, data / clock
     - 0.9 / 0.45 ns
     - 0.868 ns data
     - 0.765 / 0.365 ns
   * - clock trunks
     - Metal4 and Metal5, double width, report clean
     - 638 nets, none failing
     - 584 nets, none failing
   * - full scan, clock gating
     - every flop on eight chains; every enabled group gated
     - 5,548 flops; 86.4% behind a gate
     - 5,548 flops, flush of 7,268 bits passes; 86.4% behind 187 gates
   * - power and static drop, whole workload
     - 2% per rail
     - 24.8 mW, 0.035%
     - 26.3 mW (5.0 mW SRAM), 0.060%
   * - power and static drop, sustained traffic
     - 2% per rail
     - 74.7 mW (47.9 mW SRAM), 0.054% (t1)
     - 80.6 mW (51.8 mW SRAM), 0.061%
   * - power and static drop, one memory test
     - 2% per rail
     - 67.7 mW (51.2 mW SRAM), 0.042%
     - 73.1 mW (55.6 mW SRAM), 0.061%
   * - outline, pins, keep-out
     - release 1.1's
     - release 1.0's
     - equal to release 1.1's (floorplan check); LEF's 251 pins equal
   * - utilization in the fixed outline
     - stated
     - 52.30%
     - 52.34%
   * - size
     - about 32,000 placed cells
     - 35,042 (9.5% over)
     - 34,992 (9.4% over)
   * - hold and delay cells at SRAM inputs
     - shrink with the lead
     - 287 delay cells, 61 hold buffers
     - 233 delay cells, 82 hold buffers
   * - throughput at queue depth 7, pass, memory test
     - at least 6.0 and 8.0 a cycle, under 8,400 cycles
     - 6.529, 8.000, 8,257; 53.5 us
     - 6.502, 8.000, 8,255; 49.2 us
   * - DRC and LVS
     - kit decks, no waiver
     - 0 results, LVS matches
     - 0 results, LVS matches

``runs/g1_first_placement_125mhz.rst`` records the first placement at
8.000 ns with release 1.0's clock schedule, ``runs/g2_sram_clock_lead.rst``
the lead and its steps, ``runs/s6_release_1_2.rst`` the grade's sign-off
and release bars, and ``runs/s7_three_releases.rst`` the run of all three
releases from a clean clone. The integration notes say what differs at the
chip.

Open items
~~~~~~~~~~

* Timing repair built the release net of ``u_core_reset_sync`` as a chain
  of about 20 buffers, eight of them the smallest. Reset release therefore
  holds +1.070 ns in ``func``, where the period alone would leave +3.3 ns,
  and +0.266 ns against the 8.000 ns bound in ``shift``. It passes, but the
  chain was not taken out.
* Hold at the fast corner signs off at +0.055 ns, into an SRAM address
  pin. The flow's own estimate of the same layout read +0.083 ns, and the
  difference was not traced.
* The hold cells at the SRAM inputs fall from 376 to 315 only, since the
  lead is 0.1 ns at the fast corner, and hold buffers elsewhere rose by
  about 160 (run g2).
* Sign-off's SRAM power is activity-based and weighs each access below its
  count, so its figures understate the SRAM power of the traffic and
  memory test windows by about a fifth. The access counts give the larger
  figure, and the drop stays far inside 2% with it (run t1).
* The grade's Liberty read-back allows 3 ps, against the 2 ps that release
  1.0 allows, because its ``stamp_ready`` view is 2.4 ps later than the
  block by the output table's look-up at the total load.
* The plan expected about 53.5% utilization in the fixed outline, and the
  floorplan check's measure gives 52.34%.
* Release 1.1's open items carry over, except the ECO's own.

Release 1.3
-----------

Release 1.3 is release 1.2's function, RTL, registers, VERSION and clock
schedule, laid out again with its layout additions planned rather than
left to repair. It is a drop-in for release 1.2 at the chip, with release
1.2's outline, pins, pin order, keep-out and feed points, at 8.000 ns under
the same grade. Its limits are release 1.2's with two goals added: at most
610,000 um2 of cell area and 26.5 mW over the whole workload.

========================= ===================================================
commit                    4898560
check out                 489856045278a8f4612630b6f66f7277e41e396c (the
                          release is not signed off)
VERSION register          0x0110
sign-off configuration    ``signoff/flim_engine-125mhz-area.toml``
build folder              ``build/flim_engine-125mhz-area/``
runs                      b1 and b2 (release 1.2's cells and hold), a1 to a21
                          (attempts), s8 (sign-off), s9 and s10 (all four
                          releases from a clean clone), h1 (the hold
                          padding spread)
========================= ===================================================

``make area-final`` builds it from release 1.2's patched sources with the
settings of ``area/area.mk``: synthesis at its greatest effort, no repair
kept by the placer, planned buffer trees for the reset release and scan
enable nets, rd_q flops kept beside their SRAMs, each clock gate's flops
stitched together, the SRAM lead sized for 0.30 ns, hold padded from the
global routes on, and a recovery step that gives spare setup slack back
as area (*flim_engine specification*, section Release 1.3: area
recovery). Sign-off gives SIGNOFF OPEN with the cell area goal as its one
open item (run s8, and again in run s10 from a clean clone of commit
9b468f7, where its record check passed). Its ``--record`` row is
committed, and the release bars were not run, since they allow nothing
open. Releases 1.0, 1.1 and 1.2 gave SIGNOFF PASS in the same run s10.

.. image:: layout_1_3.png
   :alt: routed layout of release 1.3, the same floorplan as release 1.2

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.2 (s6, s7)
     - release 1.3 (s8, s9)
   * - placed cells
     - at most 33,000 (project)
     - 34,992
     - 33,395, open
   * - cell area
     - at most 610,000 um2
     - 628,049 um2
     - 617,228 um2, open
   * - SRAM read into ``rd_q``, slow
     - not below release 1.2's
     - +0.190 ns
     - +0.190 ns
   * - pipelined divider, slow
     - not below release 1.2's
     - +0.535 ns
     - +0.612 ns
   * - hold, fast / slow
     - fast not below release 1.2's
     - +0.055 / +0.222 ns
     - +0.059 / +0.195 ns
   * - other path groups, slow
     - no negative slack
     - forwarding +1.172, crossbar +0.929, sequential divider +0.788 ns
     - forwarding +1.070, crossbar +0.932, sequential divider +0.844 ns
   * - reset release, ``func`` / ``shift``
     - planned tree; reset tree check
     - +1.070 / +0.266 ns, a chain 20 deep
     - +5.660 / +5.383 ns, a tree 4 deep of 107 buffers
   * - core clock skew, slow / fast (project)
     - 0.6 ns
     - 0.439 / 0.202 ns
     - 0.578 / 0.280 ns
   * - core clock insertion, slow
     - 2.7 ns
     - 2.072 ns
     - 2.181 ns
   * - SRAM clock lead
     - 0.269 to 0.436 ns over its own ``rd_q`` flops (1.3)
     - 0.260 to 0.337 ns
     - 0.270 to 0.314 ns, all 16 pins in the window
   * - max transition, slow, data / clock
     - 0.9 / 0.45 ns
     - 0.765 / 0.365 ns
     - 0.819 / 0.286 ns
   * - clock trunks
     - Metal4 and Metal5, double width, report clean
     - 584 nets, none failing
     - 597 nets, none failing
   * - full scan, clock gating
     - every flop on eight chains; every enabled group gated
     - flush of 7,268 bits passes; 86.4% behind a gate
     - flush of 7,268 bits passes; 86.4% behind a gate
   * - power and static drop, whole workload
     - at most 26.5 mW; 2% per rail
     - 26.3 mW, 0.060%
     - 26.3 mW (26.34, 5.0 mW SRAM), 0.033%
   * - power and static drop, sustained traffic
     - within 1% of release 1.2's
     - 80.6 mW, 0.061%
     - 80.7 mW (51.8 mW SRAM), 0.040%
   * - power and static drop, one memory test
     - within 1% of release 1.2's
     - 73.1 mW, 0.061%
     - 73.2 mW (55.6 mW SRAM), 0.046%
   * - outline, pins, keep-out
     - release 1.2's
     - release 1.1's
     - equal to release 1.2's (floorplan check); LEF's 251 pins equal
   * - hold and delay cells at SRAM inputs
     - stated
     - 233 delay cells, 82 hold buffers
     - 213 delay cells, 102 hold buffers
   * - throughput at queue depth 7, pass, memory test
     - at least 6.0 and 8.0 a cycle, under 8,400 cycles
     - 6.502, 8.000, 8,255; 49.2 us
     - 6.502, 8.000, 8,255; 49.2 us
   * - DRC and LVS
     - kit decks, no waiver
     - 0 results, LVS matches
     - 0 results, LVS matches

``runs/b1_cell_breakdown.rst`` breaks release 1.2's added cells down,
``runs/b2_hold_trace.rst`` traces its hold margin and hold cells,
``runs/a1_area_attempts.rst`` records every attempt, ``runs/s8_release_1_3.rst``
the sign-off, and ``runs/s9_four_releases.rst`` the run of all four
releases from a clean clone.

Open items
~~~~~~~~~~

* The cell area is 617,228 um2 against the goal of 610,000, and the
  placed cells are 33,395 against the target of 33,000. The best of the
  attempts held 613,338 um2 (run a3, with the read at +0.128 ns) and
  32,832 cells (run a14, which broke the slew limit). Both stand in
  ``signoff/pending``.
* Layouts that differ in one setting spread by about 3,000 um2 and 300
  cells, mostly in hold cells and the clock tree. Run h1 found the cause:
  the clock tree builder picks a tree of buffers or of inverter pairs by
  itself, and the pick flips with the placement. Release 1.3's inverter
  tree reaches the clock gates 0.096 ns later than layout a19's buffer
  tree and pads 669 hold paths on the global routes against 292. Held to
  buffers, the same placement gives 613,233 um2, 32,927 cells and 864 hold
  and delay cells (layout h1), but breaks the read, skew and SRAM lead
  budgets, so release 1.3 keeps the layout of run s8.
* The recovery step gives back only 300 to 800 um2 a layout.
* Fast-corner hold keeps release 1.2's figure only with release 1.2's
  margin of 0.100 ns; a smaller guard would save hold cells but give up
  that figure.
* Release 1.2's open items carry over, except the reset release chain
  and the untraced hold loss.

Release 1.4
-----------

Release 1.4 is release 1.2's function, RTL, registers, VERSION and clock
schedule in a 2:1 outline of 330 rows, solved for 60% starting
utilization. The die is 2540.16 x 1270.08 um against release 1.2's 2698.92
x 1349.46 um, and the PLL keep-out keeps release 1.0's size. Release 1.4
keeps release 1.2's pin sides and pin order, but its outline, pin
positions, feed points and hand-off views are new, so it is not a drop-in
for release 1.2 (*Integration notes*, section Compact outline (release
1.4)). It is closed at 8.000 ns under the same grade, and
its limits are release 1.2's with the outline at most 3,226,300 um2. The
project holds it to at most 26.5 mW over the whole workload and to the
traffic and memory test windows within 1% of release 1.3's.

========================= ===================================================
commit                    2f867a0 (layout settings), 3990017 (hand-off),
                          20b8c86 (release run s14)
check out                 20b8c86cb11a56509c0e346c56b30ae8c692229b
VERSION register          0x0110
sign-off configuration    ``signoff/flim_engine-125mhz-compact.toml``
build folder              ``build/flim_engine-125mhz-compact/``
runs                      k1 to k11 (layouts), k12 and k13 (the trunk
                          report), x1 (the strip and the westmost queues),
                          b3 (cells added), s11 (first sign-off), s13
                          (sign-off and release bars of layout k13), s12,
                          s14 and s15 (all five releases from a clean
                          clone)
========================= ===================================================

``make compact-final`` lays out release 1.3's synthesized netlist (27,552
cells with ties, synthesis at its greatest effort) with release 1.3's
layout steps and the settings of ``compact/compact.mk``. These fix the
outline at 330 rows and the keep-out at its size, start the TopMetal1
straps 19.57 um from the core's west edge, hold the clock tree builder to
buffers and put a ``sg13g2_buf_8`` at each pair's SRAM clock pins. They
also keep SRAM input paths under 2.84 ns out of the recovery, give the
SRAM clock pins a hold uncertainty of 0.15 ns in the ECO's hold repair,
and let the ECO route a trunk again with the grid's pads beside it
guarded where the router narrowed it (*flim_engine specification*,
section Release 1.4: compact outline).

================================== ==================================================
command                            what it does
================================== ==================================================
``make compact-final``             the layout, in ``build/flim_engine-125mhz-compact/``
``make compact-signoff``           the sign-off run
``make compact-power``             power and static drop over the sustained traffic
                                   and over one memory test
``make compact-checks``            the project checks and their self-tests
``make compact-path-groups``       the worst slack of each path group, against
                                   sign-off's
``make compact-sram-inputs``       the SRAM input paths by source on a saved stage
                                   (``compact-sram-inputs-signoff`` on the final
                                   netlist with sign-off's parasitics)
``make compact-drops``             the static drop by unit over the windows of
                                   releases 1.3 and 1.4
``make compact-strip-reports``     the strip and data-flow reports of run x1
``make compact-hold-trace-stages`` the hold points inside the stages, on the
                                   layout made again and held to the build's
``make compact-handoff``           the hand-off views
================================== ==================================================

``make ci`` runs release 1.4's flow through global placement, the early
sign-off run on that placement and the equivalence proof of the placed
netlist (``ci-compact``, 152 s in the CI run of run s15, all 9 steps in
688 s).

In run s13, on layout k13, ``signoff run --record`` gave SIGNOFF PASS
with 29 checks passed and wrote release 1.4's 19 figures to the record
(the same figures as run s11's on layout k11), and ``signoff run
--release`` on the same layout gave SIGNOFF PASS with 30 checks passed,
the record check holding all 21 items. Both power windows stayed within
1% of release 1.3's, and every project check passed, the trunk report
with 464 trunk nets and none failing. Run s11 had signed off layout k11, whose
trunk report failed two of the 464 trunk nets with a short Metal5 piece
at the default width beside a TopMetal1 strap's via column. Layout k13
routes those places again in the ECO with the grid's pads guarded (run
k13) and is otherwise k11's. Runs s14 and s15 rebuilt it from clean
clones of 20b8c86 and a1ad496 with the other four releases, to the same
final DEF (b34e9cee...), and gave SIGNOFF PASS again with every project
check passing and ``make signoff`` exiting 0.

.. image:: layout_1_4.png
   :alt: routed layout of release 1.4 (run s13, layout k13), the compact outline, eight SRAMs along the north edge, keep-out at the southwest

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.2 (s6, s7)
     - release 1.3 (s8, s9)
     - release 1.4 (s13)
   * - die
     - 2:1; at most 3,226,300 um2 (1.4)
     - 2698.92 x 1349.46 um
     - 2698.92 x 1349.46 um
     - 2540.16 x 1270.08 um (3,226,206 um2)
   * - utilization in the fixed outline
     - 60% at the start (1.4), stated
     - 52.34%
     - 51.99%
     - 59.53% (59.93% for release 1.2's netlist)
   * - placed cells
     - about 32,000
     - 34,992
     - 33,395
     - 33,048
   * - cell area
     - at most 610,000 um2 (1.3)
     - 628,049 um2
     - 617,228 um2
     - 615,541 um2
   * - SRAM read into ``rd_q``, slow
     - not below +0.190 ns
     - +0.190 ns
     - +0.190 ns
     - +0.263 ns (bank 7; +0.263 to +0.282 ns by bank)
   * - pipelined divider, slow
     - no negative slack
     - +0.535 ns
     - +0.612 ns
     - +0.638 ns
   * - other path groups, slow
     - no negative slack
     - forwarding +1.172, crossbar +0.929, sequential divider +0.788 ns
     - forwarding +1.070, crossbar +0.932, sequential divider +0.844 ns
     - forwarding +1.113, crossbar +0.868, sequential divider +0.557 ns
   * - hold, fast / slow
     - no negative slack
     - +0.055 / +0.222 ns
     - +0.059 / +0.195 ns
     - +0.084 / +0.289 ns
   * - reset release, ``func`` / ``shift``
     - planned tree; reset tree check
     - +1.070 / +0.266 ns, a chain 20 deep
     - +5.660 / +5.383 ns, a tree 4 deep of 107 buffers
     - +5.636 / +5.377 ns, a tree 4 deep of 107 buffers
   * - stamp ports, 3.5 ns outside
     - no negative slack
     - inputs +1.203 ns, ``stamp_ready`` +3.319 ns
     - inputs +1.654 ns, ``stamp_ready`` +3.080 ns
     - inputs +1.346 ns, ``stamp_ready`` +3.249 ns
   * - link ports, 9 ns outside
     - no negative slack
     - inputs +7.251 ns, outputs +8.751 ns
     - inputs +7.425 ns, outputs +8.788 ns
     - inputs +7.481 ns, outputs +8.773 ns
   * - core clock skew, slow / fast (project)
     - 0.6 ns
     - 0.439 / 0.202 ns
     - 0.578 / 0.280 ns
     - 0.564 / 0.219 ns
   * - core clock insertion, slow
     - 2.7 ns
     - 2.072 ns
     - 2.181 ns
     - 1.901 ns
   * - SRAM clock lead over its own ``rd_q`` flops
     - 0.15 to 0.46 ns (1.2), 0.269 to 0.436 ns (1.3), 0.242 to 0.410 ns
       (1.4)
     - 0.260 to 0.337 ns
     - 0.270 to 0.314 ns
     - 0.318 to 0.359 ns, all 16 pins in the window
   * - max transition, slow, data / clock
     - 0.9 / 0.45 ns
     - 0.765 / 0.365 ns
     - 0.819 / 0.286 ns
     - 0.818 / 0.265 ns
   * - clock trunks
     - Metal4 and Metal5, double width, report clean
     - 584 nets, none failing
     - 597 nets, none failing
     - 464 nets, none failing
   * - full scan, clock gating
     - every flop on eight chains; every enabled group gated
     - flush of 7,268 bits passes; 86.4% behind a gate
     - flush of 7,268 bits passes; 86.4% behind a gate
     - flush of 7,268 bits passes; 86.4% behind a gate
   * - power and static drop, whole workload
     - at most 26.5 mW; 2% per rail
     - 26.3 mW, 0.060%
     - 26.3 mW (26.34), 0.033%
     - 26.41 mW, 0.031% VDD / 0.026% VSS
   * - power and static drop, sustained traffic
     - within 1% of release 1.3's (1.4)
     - 80.6 mW, 0.061%
     - 80.7 mW (80.65), 0.040%
     - 80.97 mW (+0.39%), 0.039% / 0.043%
   * - power and static drop, one memory test
     - within 1% of release 1.3's (1.4)
     - 73.1 mW, 0.061%
     - 73.2 mW (73.19), 0.046%
     - 73.55 mW (+0.49%), 0.056% / 0.042%
   * - pins and keep-out
     - release 1.2's pin sides and order; keep-out 674.73 x 449.82 um
       (1.4)
     - release 1.1's
     - equal to release 1.2's
     - release 1.2's sides and order, 229 of 249 pins at other positions;
       keep-out at its size (floorplan check, LEF check)
   * - feed points
     - generated from the final layout (1.4)
     - 461 VDD, 390 VSS (release 1.0's file)
     - 461 VDD, 390 VSS (release 1.0's file)
     - 360 VDD, 366 VSS (release 1.4's file)
   * - throughput at queue depth 7, pass, memory test
     - at least 6.0 and 8.0 a cycle, under 8,400 cycles
     - 6.502, 8.000, 8,255; 49.2 us
     - 6.502, 8.000, 8,255; 49.2 us
     - 6.502, 8.000, 8,255; 49.2 us
   * - DRC and LVS
     - kit decks, no waiver
     - 0 results, LVS matches
     - 0 results, LVS matches
     - 0 results, LVS matches

The paths into the SRAM inputs lose the whole lead, so the lead window's
upper end is bounded by their setup allowance as well as by the skew
limit. Their least allowance (slack plus lead) is 2.81 ns at the first
placement with the tree and 2.86 ns at sign-off, from the queue's count
flops into ``A_MEN`` (``make compact-sram-inputs``, run s11), so the skew
limit sets the upper end. Run b3 breaks the added cells down against
release 1.3's, and run x1 reads the strip and the westmost queues.

Checks
~~~~~~

``make compact-checks`` ran on run s13's layout with the checks of commit
3990017. The floorplan check passed 17 items, holding the fixed outline of
330 rows, the keep-out by its size and the rows under its halo, and release
1.2's pin sides and order, and reported 59.53% utilization. The clock check
passed at both corners with every SRAM clock pin in release 1.4's window.
The trunk report passed with 464 trunk nets and none failing. The gating
share, the scan flush, the four-state reset run, the crossbar order check,
the reset tree check and the feed point comparison passed. The self-tests
failed on their bad inputs: the clock check on release 1.1's balanced SRAM
clocks, the floorplan check on a release 1.4 floorplan with the keep-out by
fractions and on release 1.2's outline, the LEF comparison on two swapped
stamp pins, and the reset tree check on release 1.2's chain.

Open items
~~~~~~~~~~

* Run b3 counts the added cells by cause but does not time them, so it does
  not say why design repair added 188 cells more than in release 1.3.
* The size is 33,048 placed cells against the planned 32,000, 3.3% over.
* Release 1.2's open items carry over, except the reset release chain and
  the untraced hold loss.

Hand-off
~~~~~~~~

``make compact-handoff`` builds the views in
``build/flim_engine-125mhz-compact/handoff/`` and holds the hand-off LEF's
pins to release 1.2's by side and order (``make compact-lef-pins``: 249
signal pins on the same edges in the same order, 174 south, 57 east and 18
west). On run s13's layout every read-back passed and the step wrote
``manifest.csv`` with the trunk report. The integration notes say what
differs at the chip.
