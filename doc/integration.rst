Integration notes
=================

flim_engine is delivered as one hardened block on IHP SG13G2, 2698.92 x
1349.46 um, with its supply on TopMetal1 and nothing on TopMetal2. It
counts TDC stamps from the pixel array into histograms and sends a lifetime
and a photon count for every pixel on the readout link. Limits named here
are those of the *flim_engine specification*.

Hand-off views
--------------

``make handoff`` builds the layout if it is not built yet, copies every
view into ``build/flim_engine/handoff/``, reads each view back against
its source and writes ``manifest.csv``, which lists every file with
its sha256, its corner or mode and the make step that wrote it. The step
fails if any read-back differs. To take the views of another final folder,
give ``HANDOFF_FROM=FOLDER`` and ``HANDOFF_DIR=FOLDER``.

====================================== ================ ==============================================
file                                   corner or mode   checked against
====================================== ================ ==============================================
``flim_engine.gds``                    all              the sign-off DRC and LVS, which read the same
                                                        file in the final folder
``flim_engine.lef``                    all              the routed DEF (``checks/lef_pins.txt``)
``flim_engine.v``                      func and shift   the RTL, by the equivalence check
                                                        (``checks/equiv.txt``)
``lib/flim_engine_slow.lib``           slow, aged       the block's own timing at that corner
                                                        (``checks/liberty_slow.txt``)
``lib/flim_engine_typ.lib``            typical          the same (``checks/liberty_typ.txt``)
``lib/flim_engine_fast.lib``           fast             the same (``checks/liberty_fast.txt``)
``spef/flim_engine_slow.spef``         slow, max RC     used by the slow Liberty read-back
``spef/flim_engine_typ.spef``          typical, nominal used by the typical Liberty read-back
``spef/flim_engine_fast.spef``         fast, min RC     used by the fast Liberty read-back
``sdc/flim_engine_MODE_CORNER.sdc``    each mode at     the block timed with the mode's own SDC at
                                       each corner      that corner (``checks/sdc_MODE_CORNER.txt``)
``constraints/func.sdc``               func             the sign-off timing of the functional mode
``constraints/shift.sdc``              shift            the sign-off timing of the scan shift mode
``constraints/grade/``                 func and shift   the grade's own check of the kit
                                                        (``make grade``)
``reports/trunks.txt``                 all              the trunk rule, and ``make handoff`` fails
                                                        unless it passes
``pins.csv``                           all              generated from the routed DEF
====================================== ================ ==============================================

The LEF read-back compares every pin of the LEF with the routed DEF by
name, direction, use, layer and shape, to the database unit. It also checks
the outline, that the keep-out and its halo are obstructed on every layer
from Metal1 to TopMetal1, and that the LEF holds no pin or obstruction on
TopMetal2.

The equivalence check proves the scan-inserted netlist equal to the RTL
with ``scan_en`` held at 0 and the scan outputs left out. The scan chains
themselves are checked by the scan flush simulation (``make scan-flush``).

The Liberty read-back times eight ports at each corner: ``stamp_valid``,
``stamp_data[0]``, ``stamp_data[159]``, ``stamp_ready``,
``link_cfg_valid``, ``link_cfg_data[15]``, ``link_out_valid`` and
``link_out_data[31]``. The block is timed from the netlist, the SPEF of the
corner and the kit's Liberty files by the layout tool, which writes the
views. The view is timed alone by OpenSTA, in a top that holds only the
block's cell. Both sessions propagate the clocks, drive every input with a
0.0966 ns transition and load every output with 0.18 pF, both points of the
view's tables. The setup and hold times of the inputs and the clock to
output times of the outputs, early and late, must agree within 2 ps.

The SPEF files come from the layout tool's extraction with the kit's rules.
These rules are nominal only, so the slow and fast files carry the nominal
parasitics with their capacitance scaled by 1.12 and 0.88 in the
``*C_UNIT`` line, as sign-off does. Resistance stays nominal.

Outline and keep-out
--------------------

The die is a 2:1 rectangle, 2698.92 x 1349.46 um, with its origin at the
southwest corner. That corner, 0 to 674.73 um by 0 to 449.82 um, is the
keep-out for the TDC reference PLL. The block places no cell, routing or
grid there below TopMetal2, and a 20 um halo (up to 694.73 um by 469.82 um)
holds no cell and no grid. The LEF obstructs the whole outline, the
keep-out and its halo included, from Metal1 to TopMetal1, so that no chip
signal is routed through them. TopMetal2 is free over the whole block, and
you can route over the block on TopMetal2 alone. The PLL itself is the
chip's to place in the keep-out. Its cells and wiring there overlap the
block's outline, so your placer must take the PLL as an allowed overlap
with the block, or read a copy of the LEF without the keep-out's
obstructions for that step.

Pins
----

All signal pins lie on the south, east and west edges, 0.2 um wide and
0.72 um deep (``link_clk`` 1.44 um deep). The table gives each pin's
centre along its edge, measured from the block's origin. ``pins.csv`` in
the hand-off folder lists every pin with its rectangle.

.. Pin table: generated by scripts/handoff_pins.py from build/flim_engine/final/flim_engine.def. Do not edit it by hand.

======================= ========= ===== ====== ======================================================
pins                    direction edge  layer  centre (um)
======================= ========= ===== ====== ======================================================
``core_clk``            input     south Metal4 x = 700.80
``core_rst_n``          input     south Metal2 x = 705.60
``stamp_lane_valid[0]`` input     south Metal2 x = 748.32
``stamp_data[19:0]``    input     south Metal2 x = 757.44 (bit 0) to 930.72 (bit 19), pitch 9.12
``stamp_lane_valid[1]`` input     south Metal2 x = 988.32
``stamp_data[39:20]``   input     south Metal2 x = 997.44 (bit 20) to 1170.72 (bit 39), pitch 9.12
``stamp_lane_valid[2]`` input     south Metal2 x = 1228.32
``stamp_data[59:40]``   input     south Metal2 x = 1237.44 (bit 40) to 1410.72 (bit 59), pitch 9.12
``stamp_lane_valid[3]`` input     south Metal2 x = 1467.84
``stamp_data[79:60]``   input     south Metal2 x = 1476.96 (bit 60) to 1650.24 (bit 79), pitch 9.12
``stamp_valid``         input     south Metal2 x = 1687.68
``stamp_frame_start``   input     south Metal2 x = 1695.36
``stamp_frame_end``     input     south Metal2 x = 1703.04
``stamp_ready``         output    south Metal2 x = 1710.72
``stamp_lane_valid[4]`` input     south Metal2 x = 1747.68
``stamp_data[99:80]``   input     south Metal2 x = 1756.80 (bit 80) to 1930.08 (bit 99), pitch 9.12
``stamp_lane_valid[5]`` input     south Metal2 x = 1987.68
``stamp_data[119:100]`` input     south Metal2 x = 1996.80 (bit 100) to 2170.08 (bit 119), pitch 9.12
``stamp_lane_valid[6]`` input     south Metal2 x = 2227.68
``stamp_data[139:120]`` input     south Metal2 x = 2236.80 (bit 120) to 2410.08 (bit 139), pitch 9.12
``stamp_lane_valid[7]`` input     south Metal2 x = 2467.68
``stamp_data[159:140]`` input     south Metal2 x = 2476.80 (bit 140) to 2650.08 (bit 159), pitch 9.12
``link_out_data[31:0]`` output    east  Metal3 y = 108.36 (bit 0) to 355.74 (bit 31), pitch 7.98
``link_out_type[1:0]``  output    east  Metal3 y = 363.72 (bit 0) to 371.70 (bit 1), pitch 7.98
``link_out_valid``      output    east  Metal3 y = 379.68
``link_out_ready``      input     east  Metal3 y = 387.66
``link_clk``            input     east  Metal3 y = 395.64
``link_rst_n``          input     east  Metal3 y = 403.62
``link_cfg_ready``      output    east  Metal3 y = 411.60
``link_cfg_valid``      input     east  Metal3 y = 419.58
``link_cfg_last``       input     east  Metal3 y = 427.56
``link_cfg_data[15:0]`` input     east  Metal3 y = 435.54 (bit 0) to 555.24 (bit 15), pitch 7.98
``scan_en``             input     west  Metal3 y = 493.92
``test_mode``           input     west  Metal3 y = 501.90
``scan_in[7:0]``        input     west  Metal3 y = 509.88 (bit 0) to 565.74 (bit 7), pitch 7.98
``scan_out[7:0]``       output    west  Metal3 y = 573.72 (bit 0) to 629.58 (bit 7), pitch 7.98
======================= ========= ===== ====== ======================================================

.. End of the pin table.

``core_clk`` enters on the south edge at x = 700.80 um on Metal4, 6.07 um
east of the keep-out's halo and 26.07 um east of the keep-out, so that the
clock from the PLL at the southwest corner reaches the root of the clock
tree with the shortest run along the south edge. ``core_rst_n`` lies beside
it on Metal2. Lane i of the stamp bus has its lane valid and its 20 data
bits together, lanes 0 to 7 west to east, with the frame markers,
``stamp_valid`` and ``stamp_ready`` between lanes 3 and 4.

The stamp inputs and ``stamp_ready`` assume that the TDC array abuts the
south edge, with 3.5 ns outside the block on ``core_clk``. The link ports
have 9 ns outside the block on ``link_clk``, and the scan ports 20% of the
period of their chain's clock. The block was timed with every input driven
by sg13g2_buf_4 and every output loaded with 20 fF. Keep input transitions
within 0.9 ns on data pins and 0.45 ns on the clock pins, the limits of the
long-life grade.

Clocks
------

================ ============ ============================== ======================== =================================
clock            pin          functional mode                scan shift mode          insertion delay, run s4
================ ============ ============================== ======================== =================================
``core_clk``     south, M4    115 MHz (8.695 ns)             20 MHz                   1.732 to 1.888 ns slow,
                                                                                      0.705 to 0.800 ns fast
``link_clk``     east, M3     50 MHz (20.0 ns)               20 MHz                   0.833 to 0.913 ns slow,
                                                                                      0.349 to 0.385 ns fast
================ ============ ============================== ======================== =================================

The two clocks are asynchronous to each other, and the block needs no phase
relation between them. Every path between them inside the block passes a
synchronizer or is qualified by one, and is bounded to one ``core_clk``
period. The block was closed with a setup uncertainty of 0.26 ns on
``core_clk`` and 0.6 ns on ``link_clk``, and a hold uncertainty of 0.05 ns
on both. The insertion
delays run over every sink, SRAM clock pins included, and the block's
``core_clk`` skew limit is 0.6 ns.

Both clocks must run whenever a reset is asserted.

Resets
------

``core_rst_n`` and ``link_rst_n`` are active low and asserted
asynchronously. Each is released through a synchronizer in its own domain
and reaches the other domain through a second synchronizer. At power-up you
must assert both together. Each reset, alone or with the other, must be
asserted for at least 10 ``link_clk`` cycles (200 ns), which is 23
``core_clk`` cycles at 115 MHz and 25 at 125 MHz, with both clocks
running. The *flim_engine
specification*, section Resets, derives this length and describes what
each reset does alone.

At the ports you see these latencies:

================================= ===============================================================
event                             what the ports do
================================= ===============================================================
``core_rst_n`` asserted           ``stamp_ready`` is low at once. Within three ``link_clk``
                                  cycles the link side sees the reset, ``link_cfg_ready`` goes
                                  low and ``link_out_valid`` falls at the next ``link_clk``
                                  edge.
``core_rst_n`` released           Every SRAM is cleared first, so ``stamp_ready`` first rises
                                  515 ``core_clk`` edges after the release (516 if the release
                                  falls in the synchronizer's setup window).
``link_rst_n`` asserted           ``link_out_valid`` and ``link_cfg_ready`` are low at once.
``link_rst_n`` released           ``link_cfg_ready`` stays low over the first four ``link_clk``
                                  rising edges and rises just after the fourth, so the first
                                  configuration word transfers at the fifth edge. A release
                                  within the recovery time of an edge is taken one edge later.
                                  After a release of both resets ``link_cfg_ready`` rises no
                                  earlier.
================================= ===============================================================

No port accepts a transfer while the logic behind it is in reset.

Corners and the long-life grade
-------------------------------

================ ============================ ============================ ============ =====================================
corner           cell Liberty                 SRAM Liberty                 parasitics   grade derates (late cell, late net,
                                                                                        early)
================ ============================ ============================ ============ =====================================
slow, aged       slow_1p08V_125C              slow_1p08V_125C              max RC       1.1235, 1.05, 0.95
typical          typ_1p20V_25C                typ_1p20V_25C                nominal      1.05, 1.05, 0.95
fast             fast_1p32V_m40C              fast_1p32V_m55C              min RC       1.05, 1.05, 0.95
================ ============================ ============================ ============ =====================================

Note that the kit characterizes the SRAM's fast view at -55 C, where its
cells' fast corner is at -40 C, so the fast Liberty view of the block mixes
the two temperatures. The block's fast view names -40 C.

The slow late derate on cells is 5% variation times 7% aging for fifteen
years (1.05 x 1.07). Sign-off times setup and hold in both modes at the
aged slow corner and at the fast corner.

The views carry the grade in part. Each view's setup and hold arcs on the
inputs were written with the grade's derates of its corner, while its
clock to output arcs hold the plain corner, because the layout tool leaves
the derates out of a view's output arcs. To time the
block as it was signed off:

* Source ``constraints/grade/long_life.tcl`` in your constraints at each
  corner, with ``SIGNOFF_ROLE`` set to ``slow``, ``typical`` or ``fast``,
  because without it the script can fall back to the aged slow figures. The script derates every cell, the block's instance included, so
  the block's clock to output arcs take the grade as well.
* Do not derate the block's setup and hold arcs again (no
  ``set_timing_derate -cell_check`` on the block), because they hold the
  grade already.
* Time with propagated clocks. With ideal clocks the timer takes the
  block's clock tree delay out of its arcs.
* Add your own clock uncertainty, port delays, drivers and loads. The
  views hold none of them.

At the slow corner the cell derate of 1.1235 then also falls on the wires
inside the block's clock to output arcs, which the block itself derates by
1.05 only, so the late clock to output times come out a few picoseconds
pessimistic. At the typical and fast corners cells and wires share one
factor, and the times equal the block's own. The ``graded`` rows of the
Liberty read-back of each corner give these figures for the build.

``constraints/grade/grade.tcl`` checks the grade against the installed
kit (the derates of each role, and transition limits below each Liberty
file's default) and writes the double-width, double-spacing rule of the
clock trunks on Metal4 and Metal5.

Constraints
-----------

To time the block alone, read ``sdc/flim_engine_MODE_CORNER.sdc`` from the
hand-off folder, where MODE is ``func`` or ``shift`` and CORNER is
``slow``, ``typ`` or ``fast``, with the netlist, the SPEF of that corner
and the kit's Liberty files of that corner. Each file needs no other
script. It holds the mode's propagated clocks, case analysis, drivers,
loads, port delays and exceptions, the grade's transition limits, and the
grade's derates of its own corner from the table of corners above, so the
slow files carry the aged late cell derate.

Each port delay counts from the clock pin of one register, named with
``-reference_pin``, which is the register nearest the mean clock arrival at
that corner. The files therefore hold for this routed netlist only, and
the slow, typical and fast files can name different registers.
``make handoff`` times the block twice for each file, at its corner with the
hand-off netlist and SPEF and in separate OpenROAD sessions, once with the
mode's own SDC read as sign-off reads it and once with the written file
alone. The worst and total
setup and hold slack of the block, and the worst setup and hold slack at
every port, must agree within 1 ps (``checks/sdc_MODE_CORNER.txt``). Both
sessions turn on the timer's recovery, removal and clock gating checks, as
sign-off does.

The written files are made from ``constraints/func.sdc`` and
``constraints/shift.sdc``, with which the block was closed and signed off.
These source the grade from ``grade/`` beside them, and
``/opt/signoff/sdc.tcl``, installed with the sign-off command, whose
procedures pick the reference registers in the session that reads them.
You can read them only where that command is installed.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, 4 um wide
and 37.8 um apart for each net, with the two nets alternating. Your
TopMetal2 grid feeds them. The static drop figure assumes east-west
TopMetal2 rails with VDD at y = 100 + 200k um and VSS at y = 200 + 200k um
from the block's origin (k = 0, 1, ...), so each net has a rail every
200 um, and a via stack wherever a rail crosses a strap of its own net.
Those crossings are the feed points that sign-off reads
(``signoff/flim_engine.sources.toml``, generated by
``scripts/feed_points.py`` from the routed DEF). In run s4 sign-off used
461 VDD and 390 VSS feed points and found a static drop of 0.034%
(0.41 mV) on VDD, against the specification's limit of 2% per rail. A coarser
grid, or rails at other places, gives fewer feed points and a larger drop,
which must then be checked again. The limit is the block's own, and the
chip's drop adds to it.

Test
----

The netlist holds full scan in eight chains, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 hold the ``core_clk`` flops and chain 7 the
``link_clk`` flops, and no chain mixes clocks. In run s4 the chains held 112
to 763 flops, and a flush took 1,574 shift cycles. Shift with ``scan_en`` =
1 and ``test_mode`` = 1 and both clocks at 20 MHz. The functional mode
holds both at 0. In ``test_mode`` the reset pins reach every flop directly
and the SRAM port enables are off. Change a reset only away from the shift
clock edges.

SRAM test access
----------------

The SRAMs' BIST enables and BIST inputs are tied to 0 inside the block,
their ``*_DLY`` pins are tied to 1, and their port enables are off in
``test_mode``. The chip therefore has no test access to the memories beyond
the block's function. Release 1.0 has no memory test, so a faulty SRAM bit
shows there only as a wrong histogram count in operation. The block writes
zero to every SRAM word after each release of ``core_rst_n``, so operation
always starts from known contents.

Memory test (release 1.1)
-------------------------

Release 1.1 and later.

From release 1.1 the block tests its eight SRAMs with a March C- test at
the core clock, in the functional mode. You start the test and read its
result with ordinary register packets on the configuration link, so it
needs no pin of its own. VERSION (0x00) reads 0x0110 in a block that has
the test.

Running the test
~~~~~~~~~~~~~~~~

Release 1.1 and later.

1. Stop the frames from the TDC array and wait until the block is idle.
   Read STATUS (0x07) until bits 0, 1, 2 and 4 are 0: no frame open, no
   pass, no histogram clear and no held start.
2. Send the request, a write of 0x0001 to MEM_TEST (0x09).
3. Read MEM_TEST_STATUS (0x0A) until bit 1 (finished) or bit 3 (refused)
   is set.
4. If the test failed, read MEM_TEST_FAIL (0x0B).

These are the packets, in the format of the *flim_engine specification*,
section Packets:

=========================== ====================================== ==============================
packet                      words on ``link_cfg_data``             response on ``link_out``
                            (``link_cfg_last``)
=========================== ====================================== ==============================
request a test              0x0009 (0), then 0x0001 (1)            none
read STATUS                 0x4007 (1)                             type 3, data 0x0700_NNNN
read MEM_TEST_STATUS        0x400A (1)                             type 3, data 0x0A00_NNNN
read MEM_TEST_FAIL          0x400B (1)                             type 3, data 0x0B00_NNNN
=========================== ====================================== ==============================

NNNN is the register's value. MEM_TEST_STATUS reads:

=========== ====================================================================
value       meaning
=========== ====================================================================
0x0000      no result. The request is still waiting for the block to drain,
            which takes a few core cycles, or no request was taken since the
            last core reset. If it stays 0x0000 once the test's length has
            passed, send the request again.
0x0001      the test runs
0xNN05      the test runs and has already failed in the banks of NN
0x0002      the test has ended and every bank passed
0xNN06      the test has ended and failed. Bit 8 + b of the value is set for
            each failing bank b, and MEM_TEST_FAIL holds the first failure
0x0008      the request was refused because the block was not idle, or
            because a beat taken at the request opened or ended a frame.
            Wait until the block is idle and send it again
=========== ====================================================================

MEM_TEST_FAIL gives the word address in bits [8:0], the bank in [11:9], the
March C- element in [14:12] and the background in bit 15 (0 alternating,
1 solid). The *flim_engine interface*, section Memory test, has the full
bit tables.

The test runs for 6,151 ``core_clk`` cycles, 53.5 us at 115 MHz. Before it
the block drains whatever the stamp path still holds, which takes one core
cycle when the block is idle. Each status read crosses the register
handshake and the output FIFO, so a poll takes some link cycles of its
own.

Stamp bus and registers
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 and later.

``stamp_ready`` is low from the core cycle after the request reaches the
register file until the test ends or the request is refused, for 6,153
core cycles with the block idle. The TDC array must hold its beat while
``stamp_ready`` is low, as at any other time, and no frame can start. A
beat that transfers at the edge of the request's own cycle is taken, and
if it opens or ends a frame the request is refused. Register writes and
reads are taken as usual during the test.

After a passing test every histogram word is zero, and frames can start at
once. After a failing test the histogram contents are undefined. Read the
status first, then assert ``core_rst_n``, which clears the histograms and
the test's status, before the next frame. A core reset during the test
aborts it and clears its status. A link reset alone does not stop it, and
you can read the status once the link is back.

Coverage and limits
~~~~~~~~~~~~~~~~~~~

Release 1.1 and later.

* The SRAMs' own BIST pins stay tied off inside the block, so the macros'
  BIST cannot be reached from the chip.
* The test has no repair. A failing bank cannot be mapped out.
* There is no retention or data-retention test. Every word is read again
  within 1,024 core cycles (8.9 us) of its write, at the supply that the
  chip applies.
* The block's sign-off DRC and LVS do not check the inside of the SRAM
  macros.
* In ``test_mode`` the SRAM port enables are off, so a test reports every
  bank failing (0xFF06). Run it with ``test_mode`` and ``scan_en`` at 0.

Power during the test
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 and later.

In most of the test every SRAM reads one word and writes one word in every
cycle. Sign-off measured the block at the typical corner over one whole
test (run e2):

======================== ============== ============= ==============
activity                 block (mW)     SRAMs (mW)    static IR drop
======================== ============== ============= ==============
memory test              67.7           51.2          0.042%
functional workload      24.8           4.8           0.035%
======================== ============== ============= ==============

By the slow Liberty view's energies (29.2 pJ a read, 35.0 pJ a write) the
read-and-write elements alone draw about 59 mW of SRAM power. The test, not
the workload, sets the block's peak supply current, and your supply grid
must carry it for the 53.5 us of the test.

125 MHz grade (release 1.2)
---------------------------

Release 1.2 is release 1.1 at a ``core_clk`` of 125 MHz (8.000 ns). Its
pins, pin order, outline, keep-out, supply straps and feed points are
release 1.1's: the hand-off LEF's 251 pins equal release 1.1's shape for
shape (``checks/lef_pins_release_1_1.txt``), and the feed points that
sign-off read are the same file. Its registers, VERSION (0x0110) and the
memory test are release 1.1's, so the memory test takes 6,151 cycles,
49.2 us at 125 MHz. You can place either release in the same slot of the
chip. The hand-off views are built by ``make grade-handoff`` in
``build/flim_engine-125mhz/handoff/``.

What differs at the chip:

* Timing views and constraints. The Liberty views, the SPEF and the
  self-contained SDC of each mode and corner are the grade's own, written
  at 8.000 ns. The mode constraints ``constraints/func.sdc`` and
  ``constraints/shift.sdc`` give 8.695 ns unless ``CORE_PERIOD_NS`` is set,
  so read them with ``CORE_PERIOD_NS=8.0`` in the environment, or read the
  self-contained files. Crossings are bounded to 8.000 ns in both modes.
* Clocks. ``core_clk`` runs at up to 125 MHz with the same setup
  uncertainty of 0.26 ns. Its insertion delay is 1.634 to 2.072 ns at the
  slow corner and 0.674 to 0.876 ns at the fast corner, over every sink,
  and the SRAM clock pins are the earliest sinks, 0.26 to 0.34 ns before
  their own read-data flops at the slow corner. The shift clock stays at
  20 MHz.
* Power. The block's power depends on its traffic far more at this rate.
  Over the whole sign-off workload it draws 26.3 mW, over sustained stamp
  traffic at 6.5 SRAM updates a cycle 80.6 mW by sign-off's activity-based
  figure (about 92 mW with the SRAM power from its access counts), and
  over one memory test 73.1 mW (run s7). The static drop is 0.06% in every
  window, at the feed points that release 1.1 assumes. Size your supply for
  the traffic figure.

Area recovery (release 1.3)
---------------------------

Release 1.3 is release 1.2's function laid out again with fewer cells and
less cell area. Its pins, pin order, outline, keep-out, supply straps and
feed points are release 1.2's: the hand-off LEF's 251 pins equal release
1.2's shape for shape (``checks/lef_pins_release_1_2.txt``), and sign-off
reads the same feed points. Its registers, VERSION (0x0110) and memory
test are release 1.2's. You can place it in release 1.2's slot of the
chip. The hand-off views are built by ``make area-handoff`` in
``build/flim_engine-125mhz-area/handoff/``. Note that release 1.3 is not
signed off: its cell area is 617,228 um2 against a goal of 610,000.

What differs at the chip:

* Timing views. The Liberty views, SPEF and self-contained SDC of each
  mode and corner are release 1.3's own, written at 8.000 ns, so take them
  in place of release 1.2's. Read the mode constraints with
  ``CORE_PERIOD_NS=8.0``, as for release 1.2.
* Clocks. ``core_clk``'s insertion delay is 1.603 to 2.181 ns at the slow
  corner and 0.673 to 0.953 ns at the fast corner, over every sink, about
  0.1 ns later than release 1.2's. The SRAM clock pins are the earliest
  sinks, 0.270 to 0.314 ns before their own read-data flops.
* Power. Over the whole workload it draws 26.3 mW (26.34 against release
  1.2's 26.29), over sustained traffic 80.7 mW and over one memory
  test 73.2 mW (run s8). The static drop is 0.033% over the workload and
  under 0.05% in every window.
* Reset. Reset release reaches every core flop through a planned tree, so
  ``core_rst_n`` and the synchronized release keep more than 5 ns of
  recovery slack.

Compact outline (release 1.4)
-----------------------------

Release 1.4 is release 1.2's function, registers, VERSION (0x0110), memory
test and clocks in a smaller 2:1 outline, at 8.000 ns under the same grade.
Its pin sides and the order of the pins along each side are release 1.2's,
but its outline, pin positions, feed points and hand-off views are new, so
it is not a drop-in for release 1.2 and needs a slot drawn for it in the
chip. The hand-off views are built by ``make compact-handoff`` in
``build/flim_engine-125mhz-compact/handoff/``.

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

Release 1.4 and later.

The die is 2540.16 x 1270.08 um (3,226,206 um2), with its origin at the
southwest corner, against release 1.2's 2698.92 x 1349.46 um. The PLL
keep-out keeps its size, 0 to 674.73 um by 0 to 449.82 um at the southwest
corner, with the 20 um halo up to 694.73 um by 469.82 um. The rules of the
keep-out are those of the section Outline and keep-out above: no cell,
routing or grid of the block below TopMetal2 in it, the LEF obstructs the
whole outline from Metal1 to TopMetal1, and TopMetal2 is free over the
whole block.

Pins
~~~~

Release 1.4 and later.

The 249 signal pins lie on release 1.2's edges in release 1.2's order
(174 south, 57 east, 18 west), with the same layers and shapes: 0.2 um
wide and 0.72 um deep, ``link_clk`` 1.44 um deep. 229 of them stand at
other positions along their edges. ``core_clk``, ``core_rst_n`` and the
scan and test pins keep release 1.2's positions. The stamp pins stand
closer together, and the link pins 39.90 um lower on the east edge.
Centres are measured from the block's origin, and ``pins.csv`` in the
hand-off folder lists every pin with its rectangle.

====================== ===== ====== ============================== ==============================
pins                   edge  layer  release 1.2 (um)               release 1.4 (um)
====================== ===== ====== ============================== ==============================
``core_clk``           south Metal4 x = 700.80                     x = 700.80
``core_rst_n``         south Metal2 x = 705.60                     x = 705.60
stamp span             south Metal2 x = 748.32 to 2650.08,         x = 743.04 to 2496.48,
                                    data pitch 9.12                data pitch 8.64
markers and handshake  south Metal2 x = 1687.68 to 1710.72         x = 1608.48 to 1631.52
link pins              east  Metal3 y = 108.36 to 555.24,          y = 68.46 to 515.34,
                                    pitch 7.98                     pitch 7.98
scan and test pins     west  Metal3 y = 493.92 to 629.58,          y = 493.92 to 629.58,
                                    pitch 7.98                     pitch 7.98
====================== ===== ====== ============================== ==============================

The stamp span runs from ``stamp_lane_valid[0]`` to ``stamp_data[159]``,
and the markers and handshake from ``stamp_valid`` to ``stamp_ready``. The
link pins run from ``link_out_data[0]`` up to ``link_cfg_data[15]`` and the
scan and test pins from ``scan_en`` up to ``scan_out[7]``, in release 1.2's
order. Each lane still has its lane valid and its 20 data bits together,
lanes 0 to 7 west to east, with the frame markers, ``stamp_valid`` and
``stamp_ready`` between lanes 3 and 4. ``core_clk`` enters 6.07 um east of
the halo, as in release 1.2. The port budgets, drivers and loads are
release 1.2's.

Supply straps and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 and later.

The block's supply pins are its TopMetal1 straps, VDD and VSS, 4 um wide
and 37.8 um apart for each net, the two nets alternating, as in release
1.2. They start 19.57 um from the core's west edge, where releases 1.0 to
1.3 start them 9.45 um in, so that no strap's via stack stands against an
SRAM's pin edge. The straps therefore lie at other x positions than release
1.2's.

The static drop figures assume the TopMetal2 rails of the section Power
above, east-west with VDD at y = 100 + 200k um and VSS at y = 200 + 200k um
from the block's origin, so each net has a rail every 200 um, with a via
stack wherever a rail crosses a strap of its own net. The crossings are
the feed points that sign-off reads, in
``signoff/flim_engine-125mhz-compact.sources.toml``, generated by
``scripts/feed_points.py`` from release 1.4's final DEF: 360 VDD and 366
VSS points, against the 461 and 390 of ``signoff/flim_engine.sources.toml``
that release 1.2 reads. ``make compact-checks`` fails if the committed file
differs from the one generated from the final layout.

Hand-off views
~~~~~~~~~~~~~~

Release 1.4 and later.

``make compact-handoff`` writes the files of the table in the section
Hand-off views above, written for release 1.4, into
``build/flim_engine-125mhz-compact/handoff/``. On the layout of run s13
these read-backs passed:

======================================== ===================================================
file                                     read-back
======================================== ===================================================
``checks/lef_pins.txt``                  the LEF against the routed DEF: outline, every pin
                                         by name, direction, use, layer and shape, keep-out
                                         and halo obstructed on all six layers from Metal1
                                         to TopMetal1, TopMetal2 free
``checks/lef_pins_release_1_2.txt``      the LEF against release 1.2's by side and order:
                                         249 signal pins on release 1.2's edges in its order
``checks/equiv.txt``                     the netlist against the RTL: equivalent
``checks/liberty_CORNER.txt``            the Liberty view of each corner: all eight ports
                                         within 3 ps, the grade's tolerance
``checks/sdc_MODE_CORNER.txt``           the SDC of each mode and corner: every slack within
                                         1 ps
======================================== ===================================================

The step then writes ``reports/trunks.txt`` (464 trunk nets, none
failing) and ``manifest.csv``, which lists 33 files with their SHA-256,
corner or mode and the step that wrote each; the LEF comparison against
release 1.2's is written after it. The views come from the final layout
whose DEF has the SHA-256 b34e9cee... (run s13). Run s11's layout, whose
views had no manifest, is replaced.

Clocks and power
~~~~~~~~~~~~~~~~

Release 1.4 and later.

``core_clk`` runs at up to 125 MHz with release 1.2's uncertainties. The
timing views are new for release 1.4, and the mode constraints are read with
``CORE_PERIOD_NS=8.0``, as for release 1.2. Its insertion delay is 1.337
to 1.901 ns at the slow corner and 0.604 to 0.823 ns at the fast corner,
over every sink, and the skew is 0.564 ns and 0.219 ns, inside the 0.6 ns
limit. The SRAM clock
pins are the earliest sinks, 0.318 to 0.359 ns before their own read-data
flops at the slow corner. The shift clock stays at 20 MHz.

Sign-off's power and static drop over the three windows (runs s7, s8 and
s13):

======================== ============ ============ ============ ==========================
window                   release 1.2  release 1.3  release 1.4  static drop, 1.4 (VDD / VSS)
                         (mW)         (mW)         (mW)
======================== ============ ============ ============ ==========================
whole workload           26.29        26.34        26.41        0.031% / 0.026%
sustained traffic        80.6         80.65        80.97        0.039% / 0.043%
one memory test          73.1         73.19        73.55        0.056% / 0.042%
======================== ============ ============ ============ ==========================

The drop is taken at release 1.4's feed points. The SRAMs keep their
area while the standard-cell region shrinks from 2.04 to 1.62 mm2, so the
power density there is about a quarter higher than in release 1.2. Size
your supply for the traffic figure, and for the memory test's 73.55 mW over
its 49.2 us.
