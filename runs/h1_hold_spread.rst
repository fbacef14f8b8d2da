Run h1: the cause of release 1.3's hold padding spread
======================================================

Run s8's layout (release 1.3) padded 669 hold paths on the global routes
where run a19 padded 292, and its hold and delay cells went from 870 to
1,224 (about 3,000 um2). Run h1 finds the cause and tries one fix at it.
It ran on commit 4301b07's scripts, on the databases of both layouts.

Commands, with four threads a layout::

   make hold-spread       # routing stage again up to its hold repair
   make hold-spread-cts   # clock tree stage again, clock cells by step
   make area-final AREA_BUILD=build/h1 FLOW_THREADS=8 SYNTH_THREADS=8 \
     AREA_EXTRA_SETTINGS='CTS_BUF_LIST="sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16"'

``make hold-spread`` runs each layout's routing stage again from its clock
tree database under release 1.3's settings, with ``scripts/hold_spread.tcl``
as its extra script. Just before the hold repair it writes every endpoint
within 0.3 ns of failing hold at either corner, with its start point, the
clock arrival at the launching and capturing register, the data path's
delay and where start and end stand, and the clock arrival at each clock
gate and at the registers behind it; after the repair it writes each hold
cell with the endpoints it feeds. Both reruns gave their layout's own
repair again: 405 endpoints and 292 hold cells for a19, 803 and 669 for
s8, as in their stage logs. ``scripts/hold_spread.py`` sets them side by
side (``runs/h1/hold_spread.txt``, generated).

The clock tree stage of a19 ran again without the lead target that a19
did not have, and with the scan enable tree held, which a19 freed for
design repair after the tree builder; neither bears on the tree builder's
cells, which the table below counts.

What the padded endpoints have in common
----------------------------------------

Of the 801 endpoints under the 0.1 ns margin at the fast corner in s8,
519 are not under it in a19. All 519 are within 0.3 ns in a19, so each
pairs with its own endpoint there. Means over the 519:

+----------------------+--------+--------+--------+
|                      | a19    | s8     | change |
+======================+========+========+========+
| hold slack (ns)      | +0.132 | +0.076 | -0.055 |
+----------------------+--------+--------+--------+
| launch clock (ns)    | 0.624  | 0.677  | +0.053 |
+----------------------+--------+--------+--------+
| capture clock (ns)   | 0.793  | 0.886  | +0.093 |
+----------------------+--------+--------+--------+
| data path delay (ns) | 0.195  | 0.194  | -0.001 |
+----------------------+--------+--------+--------+

The data paths are the same to the picosecond, and the start and end
points stand as far apart (69 um in both). The skew between launch and
capture grew by 0.040 ns (median 0.041), and 502 of the 519 lost their
slack mostly to that skew. 495 of them join registers on different
clock leaf nets, mostly under different clock gates; 126 are scan links.
Over all 9,589 endpoints within 0.3 ns in both layouts the launch clock
is 0.056 ns and the capture clock 0.072 ns later in s8. At the slow
corner 21 input paths from the ports fall under the margin in s8 only,
with the capture clock 0.111 ns later.

At the clock gates (least arrival over the corners, which is the fast
corner's):

+--------------------------------+--------+--------+--------+
|                                | a19    | s8     | change |
+================================+========+========+========+
| clock gate's input (ns)        | 0.455  | 0.551  | +0.096 |
+--------------------------------+--------+--------+--------+
| clock gate's output (ns)       | 0.517  | 0.614  | +0.098 |
+--------------------------------+--------+--------+--------+
| its registers, mean (ns)       | 0.649  | 0.714  | +0.066 |
+--------------------------------+--------+--------+--------+
| spread of the gates' means, sd | 0.060  | 0.072  | +0.012 |
+--------------------------------+--------+--------+--------+
| gated registers after ungated  | -0.004 | +0.018 | +0.022 |
+--------------------------------+--------+--------+--------+

The clock gates stand within 11 um of their a19 places (median), yet the
clock reaches them 0.096 ns later, and the spread between gate branches,
which is what the cross-gate hold paths see, grew.

The cause: the tree builder's own pick of cells
-----------------------------------------------

The tree builder of the clock tree stage is given no cell list, so it
picks its cells from the library itself. On a19's placement it built a
tree of buffers, on s8's a tree of inverter pairs (``make hold-spread-cts``,
clock cells after the tree builder; later steps of the stage change only
a few sizes):

=============== ======= ======= ======= ======= ======= ======= ======= ======= ==================
layout          buf_1   buf_2   buf_4   buf_8   buf_16  inv_1   inv_2   inv_4   levels, latency
=============== ======= ======= ======= ======= ======= ======= ======= ======= ==================
a19             253     579     98      129     22      6       94      13      9, 1.266-1.680 ns
s8              11      112     47      81      29      244     511     254     10, 1.381-1.785 ns
=============== ======= ======= ======= ======= ======= ======= ======= ======= ==================

The inverter tree has one level more and is 0.115 ns later at the slow
corner by the builder's own figure, at a skew of 404 against 414 ps. The
pick flips with the placement: releases 1.0 and 1.2 and layouts a3, a5,
a7 and a11 have inverter trees, a1 and a15 to a20 buffer trees. Of the
layouts padded to 0.100 ns on the global routes, the buffer trees padded
292 to 393 paths there (a18, a19, a20) and s8's inverter tree 669. The
change between a19 and s8 that moved it is the clock gates kept off the
scan enable tree: it changed the placement (the gates' SCE pins stay on
the port's net, so the planned tree no longer pulls them), and on that
placement the builder took inverters. The SRAM lead's branch sizing took
``sg13g2_buf_8`` for all four branches, as a19 had, and the feed nets were
held to eight loads in both.

The one layout with the fix
---------------------------

Layout h1 is s8 with the tree builder held to buffers
(``CTS_BUF_LIST``, OpenROAD's ``-buf_list``). Synthesis and placement
rebuilt s8's to the same files; the tree builder then built 1,163 buffers
in 8 levels at 1.265 to 1.676 ns, and the global routes padded 347 paths:

+---------------------------+---------+---------+---------+
|                           | a19     | s8      | h1      |
+===========================+=========+=========+=========+
| hold cells, global routes | 292     | 669     | 347     |
+---------------------------+---------+---------+---------+
| hold and delay cells      | 870     | 1,224   | 864     |
+---------------------------+---------+---------+---------+
| placed cells              | 33,353  | 33,395  | 32,927  |
+---------------------------+---------+---------+---------+
| cell area (um2)           | 615,722 | 617,228 | 613,233 |
+---------------------------+---------+---------+---------+
| ECO setup (ns)            | +0.189  | +0.179  | +0.172  |
+---------------------------+---------+---------+---------+
| ECO fast-corner hold (ns) | +0.074  | +0.073  | +0.064  |
+---------------------------+---------+---------+---------+
| final slow skew (ns)      | 0.523   | 0.540   | 0.672   |
+---------------------------+---------+---------+---------+
| largest SRAM lead (ns)    | 0.383   | 0.376   | 0.470   |
+---------------------------+---------+---------+---------+

The fix takes 360 hold cells and 3,995 um2 off s8 and meets the project's
33,000-cell target, so the tree builder's pick accounts for the spread.
Layout h1 still misses the cell area goal of 610,000 um2 by 3,233 um2,
and it breaks budgets of release 1.3: its ECO read of +0.172 ns is below
s8's +0.179 ns (s8 signs off at +0.190 ns), its slow-corner skew at the
final stage is 0.672 ns against the 0.6 ns limit, and its largest SRAM
lead of 0.470 ns is outside release 1.3's window of 0.269 to 0.436 ns,
because the lead's branches, sized for 0.30 ns on the builder's tree,
lead by more on a buffer tree. It went to no sign-off run. Release 1.3
keeps s8's layout; the figures are the flow's own, from h1's stage logs
and final DEF.
