Run b1: where release 1.2's layout adds cells
=============================================

Synthesis gives release 1.2 28,982 cells (494,954 um2), and its routed
layout holds 34,992 (628,049 um2), fill aside. Run b1 splits the 6,010
cells and 133,095 um2 that layout adds by stage and by cause, from the
saved stage databases of the signed-off layout (final DEF SHA-256
01f238fe..., as in runs s6 and s7), and times every setup and design
repair cell that remains on sign-off's parasitics. Release 1.0's layout is
counted the same way beside it. Sign-off's count of 34,992 placed cells
includes the two antenna diodes (34,990 without them), as release 1.0's
33,756 includes its one. The run used commit 93e9456 with
``scripts/cell_breakdown.py``, ``scripts/cell_paths.tcl`` and
``scripts/breakdown.mk``, four threads:

.. code-block:: text

   make -f Makefile -f scripts/breakdown.mk cell-breakdown
   make -f Makefile -f scripts/breakdown.mk cell-breakdown BREAKDOWN_DIR=build/b1/signoff_liberty \
     BREAKDOWN_SLOW_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib ..."
   make -f Makefile -f scripts/breakdown.mk cell-breakdown BREAKDOWN_BUILD=build/flim_engine \
     BREAKDOWN_DIR=build/b1/release_1_0 BREAKDOWN_TIMING=0 BREAKDOWN_TITLE="release 1.0"

Each takes about 20 s. The first writes ``build/flim_engine-125mhz/breakdown/``:
``breakdown.txt`` with the tables below and the stage log figures,
``cells.tsv`` with the cause and the master of every cell at every stage,
and ``repair_paths.tsv`` with the group, worst slack, endpoint and
startpoint of each repair cell.

How cells are counted
---------------------

The stages are the floorplan, the global placement (``place/flim_engine_global.odb``,
saved after timing-driven global placement and written as DEF), the
placement, the clock tree, the route, the ECO and the final database.
Synthesis' cells are matched by name with the netlist. Every other cell
takes its cause from the name its step gives it:

=========================================== =================================================
cause                                       cells
=========================================== =================================================
placer repair in global placement           ``rebuffer*`` already in the global placement
setup repair                                ``rebuffer*``, ``split*``, ``clone*``, ``remap*``
                                            made from the placement stage on
design repair (fan-out, slew, load)         ``fanout*``, ``load_slew*``, ``wire*``
port buffers                                ``input*``, ``output*``
clock trees                                 ``clkbuf*``, ``clkload*``, ``sram_lead_*``, root
                                            buffers, release 1.0's ``sram_clock_delay*``
hold buffers, delay cells                   ``hold*``, split by the last master
                                            (``sg13g2_dlygate*`` are delay cells)
tie cells, antenna diodes                   by master
=========================================== =================================================

A cell keeps one cause for its whole life, and a cell that a later stage
removes counts against that cause at that stage. Names are never reused
between stages (the repair steps number their cells on from the last
stage's highest number), which the script checks. It fails on a cell that
no rule names, when the floorplan's cells differ from the netlist, when the
stage changes do not add up to the final layout in count and area, and
when a count that a stage log gives outright differs from the databases.
Port buffers (243), hold buffers and delay cells at each stage (2, 974,
171, 21), clock tree cells (1,263 + 26 built, 37 left without loads and
removed, 40 SRAM lead cells) and shared SRAM ties (428) all agree with the
logs. Each check was seen to fail once: a final DEF with one repair cell
renamed, a clock tree log with one hold buffer less, a path report cut
short and an unknown cell name in the timing session all stop the run
with a FAIL line, as does a missing input file.

Release 1.2 by stage and cause
------------------------------

Net change in cells (added less removed). The floorplan adds no cell, and
the final stage adds only fill.

=================================== ======= ====== ====== ====== ==== =======
cause                               global  place  cts    route  eco  net
=================================== ======= ====== ====== ====== ==== =======
placer repair in global placement   +4,370  -592   -223   0      0    +3,555
setup repair                        0       +124   +293   0      0    +417
design repair (fan-out, slew, load) 0       +160   +6     +325   0    +491
port buffers                        0       +243   0      0      0    +243
clock trees                         0       0      +1,292 0      0    +1,292
hold buffers                        0       0      +391   +156   +21  +568
delay cells                         0       +2     +583   +15    0    +600
tie cells                           0       +459   -1     0      0    +458
antenna diodes                      0       0      0      +2     0    +2
synthesis buffers and inverters     -1,299  -11    -45    0      0    -1,355
synthesis logic gates               0       0      -244   0      0    -244
synthesis tie cells                 0       -17    0      0      0    -17
all                                 +3,071  +368   +2,052 +498   +21  +6,010
=================================== ======= ====== ====== ====== ==== =======

Net change in cell area (um2), resizing included. The floorplan's change
is the swap of 5,548 flops for scan flops.

=================================== ========= ========= ======== ========= ======== ====== ==========
cause                               floorplan global    place    cts       route    eco    net
=================================== ========= ========= ======== ========= ======== ====== ==========
placer repair in global placement   0         +30,795.8 -4,485.2 -1,623.9  -30.8    +1.8   +24,657.7
setup repair                        0         0         +878.2   +2,846.8  -1.8     0      +3,723.1
design repair (fan-out, slew, load) 0         0         +1,413.4 +20.0     +2,453.1 0      +3,886.4
port buffers                        0         0         +1,986.8 +397.4    0        0      +2,384.1
clock trees                         0         0         0        +13,241.5 0        0      +13,241.5
hold buffers                        0         0         0        +2,855.9  +1,137.6 +152.4 +4,145.9
delay cells                         0         0         +32.7    +8,888.7  +431.8   0      +9,353.2
tie cells                           0         0         +3,331.2 -7.3      0        0      +3,324.0
antenna diodes                      0         0         0        0         +10.9    0      +10.9
synthesis buffers and inverters     0         -10,677.7 -88.9    -275.8    -1.8     0      -11,044.3
synthesis logic gates               0         +1,168.5  +54.4    -2,485.7  -30.8    0      -1,293.7
synthesis tie cells                 0         0         -123.4   0         0        0      -123.4
synthesis flops and clock gates     +80,530.3 +179.6    0        +119.8    0        0      +80,829.7
all                                 +80,530.3 +21,466.2 +2,999.2 +23,977.3 +3,968.1 +154.2 +133,095.3
=================================== ========= ========= ======== ========= ======== ====== ==========

* The placer's own repair is the largest cause. It makes 4,370 buffers
  and inverters during timing-driven global placement and takes out 1,299
  synthesis buffers and inverters. The global placement's area rises by
  21,466 um2, which equals the placer's final area (596,950.33 um2, the last area line of its log)
  less its first placement's (575,484.16 um2). Of its cells, 509 buffer tie
  nets and go again when the tie cells are regrouped at the SRAM pins, 83
  more go at placement and 223 at the clock tree stage.
* 948 of the placer's 3,555 remaining cells, 178 design repair cells and
  29 setup repair cells form the buffer tree of ``scan_en`` (1,155 cells,
  7,862 um2). Another 23 buffer ``test_mode``. The functional mode holds
  both ports by case analysis, so no constrained path passes these cells.
* Setup repair after global placement adds only 417 cells. At the clock
  tree stage it rebuilds 136 cones (179 ``remap*`` cells in place of 244
  synthesis gates) and resizes 653 cells.
* The route stage's design repair, which runs with the test ports free of
  case analysis, adds 325 buffers: 195 on the ``scan_en`` and ``test_mode``
  trees and 130 on logic and reset nets.
* The clock trees hold 1,036 inverters, 216 buffers and 40 SRAM lead
  buffers. Hold repair leaves 568 hold buffers and 600 delay cells, and it
  resized 42 other cells into delay cells (29 port buffers, 11 of the
  placer's, one setup and one design repair cell), which gives the 642
  delay cells of ``scripts/hold_cells.py``.
* The 458 tie cells are the 428 shared SRAM ties and 30 copies that design
  repair makes for loads far from their tie. 17 synthesis ties go.

Synthesis cells whose master in the final layout differs from the netlist:

================================= ========= =========== ============ ===========
cells                             changed   area (um2)  of them      area (um2)
                                                        resized in
                                                        layout
================================= ========= =========== ============ ===========
flops and clock gates             5,548     +80,829.7   175          +299.4
logic gates                       400       +1,168.5    400          +1,168.5
buffers and inverters             138       +103.4      138          +103.4
================================= ========= =========== ============ ===========

Releases 1.0 and 1.2 by cause
-----------------------------

Release 1.0's layout, counted the same way (``build/b1/release_1_0``),
holds 33,755 cells and one antenna diode over its 27,867 synthesized cells.

=================================== ============= ============= ============= =============
cause                               1.0 cells     1.0 um2       1.2 cells     1.2 um2
=================================== ============= ============= ============= =============
placer repair in global placement   3,538         24,795.6      3,555         24,657.7
setup repair                        205           1,774.5       417           3,723.1
design repair (fan-out, slew, load) 508           4,006.2       491           3,886.4
port buffers                        240           2,088.4       243           2,384.1
clock trees                         1,325         13,201.6      1,292         13,241.5
hold buffers                        393           2,928.4       568           4,145.9
delay cells                         657           10,374.7      600           9,353.2
tie cells                           446           3,236.9       458           3,324.0
antenna diodes                      1             5.4           2             10.9
synthesis cells removed             -1,424                      -1,616
added by layout                     +5,889        +130,382.8    +6,010        +133,095.3
=================================== ============= ============= ============= =============

Release 1.0's clock trees include its 48 SRAM clock delay buffers, and 42
of its delay cells are resized port, placer and design repair buffers.
Its counts give the figures of the specification (section Sizes and
margins): 393 hold buffers, 699 delay cells with the resized ones, 430 tie
cells net of the 16 synthesis ties removed, and 211 port buffers that are
still buffers.

Slack of the repair cells
-------------------------

Every setup and design repair cell of the final layout was timed through
its output: the worst setup path at the slow corner, on sign-off's
extraction (``signoff/parasitics/slow_1p08V_125C.spef``), the final
database, the functional constraints at ``CORE_PERIOD_NS=8.0`` and the
flow's Liberty files (``SLOW_LIBS``), read as ``flow/common.tcl`` reads a
stage. The group is that of the path's start and end cells, as in the
grade's stage report, with the rest under other. Counts by worst slack in
ns:

=================================== ===== ====== ===== ======= ======= ===== ===== =======
cause and group                     cells worst  < 0.2 0.2-0.5 0.5-1   1-2   > 2   no path
=================================== ===== ====== ===== ======= ======= ===== ===== =======
placer repair, forwarding           155   +0.925 0     0       5       58    92    0
placer repair, crossbar_grant       747   +0.579 0     0       25      267   455   0
placer repair, pipe_divider         37    +0.245 0     15      14      0     8     0
placer repair, seq_divider          53    +0.825 0     0       3       2     48    0
placer repair, sram_inputs          356   +2.152 0     0       0       0     356   0
placer repair, other                1,253 +0.471 0     1       56      188   1,008 0
placer repair, no path              954          0     0       0       0     0     954
setup repair, forwarding            26    +0.997 0     0       2       10    14    0
setup repair, crossbar_grant        168   +0.597 0     0       44      88    36    0
setup repair, pipe_divider          46    +0.245 0     27      2       2     15    0
setup repair, seq_divider           4     +4.186 0     0       0       0     4     0
setup repair, sram_inputs           25    +2.152 0     0       0       0     25    0
setup repair, other                 119   +0.752 0     0       14      32    73    0
setup repair, no path               29           0     0       0       0     0     29
design repair, forwarding           48    +0.925 0     0       4       32    12    0
design repair, crossbar_grant       94    +0.774 0     0       3       47    44    0
design repair, seq_divider          7     +0.896 0     0       1       1     5     0
design repair, sram_inputs          25    +2.429 0     0       0       0     25    0
design repair, other                122   +0.663 0     0       5       32    85    0
design repair, no path              195          0     0       0       0     0     195
all repair cells                    4,463        0     43      178     759   2,305 1,178
=================================== ===== ====== ===== ======= ======= ===== ===== =======

* No repair cell lies on the SRAM read, and none has less than +0.245 ns.
  Only the pipelined divider has repair cells under +0.5 ns (42 of them,
  and one in other).
* Of the 3,972 placer and setup repair cells, 2,781 (19,935 um2) have all
  their paths more than 1 ns inside the period. Another 983 lie on no
  constrained path. They are part of the ``scan_en`` and ``test_mode``
  trees, which serve the slew and fan-out limits and not setup.
* 173 cells have a reset release (recovery) check as their worst path:
  128 of the placer's and 45 of design repair.

Sign-off times the cells with the flow platform's copies of the Liberty
files, not the kit's that the flow reads. On the same database and
parasitics the session's worst setup slack is +0.179 ns with the kit's
files and +0.189 ns with the platform's, against sign-off's +0.190 ns. On
the platform's files the worst slack through the repair cells matches
sign-off's path-group figures to 1 ps (forwarding +1.172, crossbar grant
+0.928, pipelined divider +0.534 ns), and the slack through a repair cell
is 0.155 ns higher on the median, 0.405 ns at most. The totals on the platform's
files (``build/b1/signoff_liberty``):

=================================== ===== ===== ======= ===== ===== ===== =======
cause                               cells < 0.2 0.2-0.5 0.5-1 1-2   > 2   no path
=================================== ===== ===== ======= ===== ===== ===== =======
placer repair                       3,555 0     0       36    464   2,101 954
setup repair                        417   0     0       32    177   179   29
design repair                       491   0     0       2     107   187   195
all repair cells                    4,463 0     0       70    748   2,467 1,178
=================================== ===== ===== ======= ===== ===== ===== =======

Not checked
-----------

Cells that a stage made and removed again in the same session are not
seen in the databases, only in the log figures of ``breakdown.txt`` (for
example, setup repair at placement removed 137 buffers, of which 83 were
the placer's). Release 1.0's repair cells were not timed, since its build
folder holds no sign-off run. Only setup in the functional mode at the
slow corner was timed. Hold and the shift mode, in which the ``scan_en``
tree is also held constant, were not.
