Run g2: each SRAM clock leads its own rd_q flops
================================================

Run g2 is the grade's layout with the clock schedule of the specification
(section Release 1.2: 125 MHz grade), ``make grade-final`` with eight
threads in ``build/flim_engine-125mhz``. Its first version is commit
77014f8 and its last 960e6b3, the layout signed off in run s6. The clock
tree stage builds the tree without release 1.0's delay buffers, and
``flow/sram_lead.tcl`` then gives the ``rd_q`` flops of each pair of banks
a branch buffer of their own. The branch takes the master and the input
net of the buffer that fed the leaves of most of the ``rd_q`` flops, and
drives new leaf buffers of eight ``rd_q`` flops each, in the order the
flops stand along the SRAM's pin edge. The SRAM clock pins hang on a leaf
buffer of their own on the same feed net.

Steps that decided the script
-----------------------------

Each step was a clock tree stage from the same placement (about 10 s) and
was judged on its tree report and the read slack per bank.

+----------------------------------------------+----------------+-------+-----------+
| step                                         | lead (ns)      | skew  | read (ns) |
+==============================================+================+=======+===========+
| SRAM pins on the parent net of the leaf that | 0.134 to 0.307 | 0.314 | -0.033    |
| drives most ``rd_q`` flops                   |                |       |           |
+----------------------------------------------+----------------+-------+-----------+
| new ``rd_q`` leaves on that parent net       | 0.270 to 0.546 | 0.650 | not timed |
+----------------------------------------------+----------------+-------+-----------+
| own branch, leaves grouped by x              | 0.274 to 0.517 | 0.555 | not timed |
+----------------------------------------------+----------------+-------+-----------+
| own branch, leaves along the pin edge, SRAM  | 0.275 to 0.296 | 0.324 | +0.230    |
| pins on the branch (commit 77014f8)          |                |       |           |
+----------------------------------------------+----------------+-------+-----------+
| SRAM pins on a leaf of their own beside the  | 0.265 to 0.281 | 0.310 | +0.214    |
| branch, one branch a pair (commit 960e6b3)   |                |       |           |
+----------------------------------------------+----------------+-------+-----------+

* The bank's ``rd_q`` flops were spread over five to eight leaf buffers
  under two to four parent nets, so hanging the SRAM pins on one parent
  left some flops with a lead of 0.13 ns and a higher split point.
* New leaves on the existing parent net raised its load to 12 pins, over
  the library's fanout limit of 8, and slowed the whole branch: the
  ``rd_q`` flops landed up to 0.4 ns after the flop mean.
* A branch buffer of the bank's own keeps the parent's load and lands
  where the parent does. Its first version grouped the flops by their x
  position, but the 32 ``rd_q`` flops stand in one column, 650 um long,
  beside the SRAM's output pins, so each leaf spanned the column. Grouping
  them along the column gave leaves of about 160 um, and the lead is now
  the same for every flop within 21 ps.
* With the SRAM pins on the branch, the layout of commit 77014f8 signed
  off at +0.214 ns, but its trunk report failed on all eight branch nets:
  the SRAM clock pins are on Metal2 under the macro's obstruction, so a
  trunk net reaches them only by steps on Metal2 and Metal3. A leaf of
  their own on the branch cost the lead its delay (0.08 ns left, under the
  stage's least of 0.15 ns), so the leaf takes the branch's input instead.
  One branch and one pin leaf for each pair of banks keep the shared feed
  nets at 8 loads, where one for each bank had put three of them at 9 and
  10.
* The trunk report then failed on one or two other trunk nets in each
  layout, a buffer input or clock gate pin whose stack had no room
  between its neighbours' stacks. Cells with a trunk pin now keep two
  sites free on each side, and an ECO hook mirrors a cell whose pin is
  still missed after the restack rounds (one clock gate in run s6's
  layout). Taking up more wires beside the stacks, Metal2 included, did
  not clear it and moved faults elsewhere.

Result
------

Slack by path group at the aged slow corner, against run g1 and the plan's
estimate, for the signed-off version (commit 960e6b3): with the tree before
its repair, on the global routes before their repair, and at sign-off
(run s6, ``make grade-path-groups``):

=============================== ========== ====================== ====================== ==========
path group                      estimate   g1 tree / global route g2 tree / global route sign-off
=============================== ========== ====================== ====================== ==========
SRAM read into ``rd_q``         -0.276     -0.167 / -0.230        +0.175 / +0.215        +0.190
forwarding loop                 +0.300     +0.888 / +0.759        +0.953 / +0.820        +1.172
crossbar grant to queue entry   +0.830     +0.715 / +0.721        +0.715 / +0.605        +0.929
pipelined divider               +0.298     +0.280 / +0.309        +0.280 / +0.296        +0.535
sequential divider              +0.101     +0.571 / +0.516        +0.571 / +0.434        +0.788
into the SRAM inputs            not given  +2.522 / +3.014        +2.403 / +2.261        not split
=============================== ========== ====================== ====================== ==========

.. code-block:: text

   sram_lead: bank 0, SRAM clock 1.629 ns, rd_q 1.896 to 1.904 ns (mean 1.899), lead 0.266 to 0.275 ns
   trunks: mirrored g_bank\[5\].u_pipeline.u_modify_gate.u_cell to R180
   final: slow corner setup WNS 0.189 ns TNS 0.000 ns, hold WNS 0.213 ns TNS 0.000 ns
   final: fast corner setup WNS 2.912 ns TNS 0.000 ns, hold WNS 0.083 ns TNS 0.000 ns
   clock_report: slow: core_clk 5436 flop and 16 SRAM clock pins, insertion 1.634 to 2.072 ns, skew 0.439 ns
   clock_report: slow: SRAM g_bank[3].u_pipeline.u_sram.u_macro/A_CLK at 1.666 ns, lead over its 32 rd_q 0.261 to 0.269 ns (window 0.15 to 0.46): pass

The signed-off layout gives +0.190 ns on the read, with leads of 0.260 to
0.337 ns over the own ``rd_q`` flops by the grade's clock check on
sign-off's parasitics, and 0.439 ns of skew.

The SRAM read gains the lead less the derates on the unshared leaf: with
late cell delays at 1.1235 and early at 0.95, a lead of 0.28 ns measured
on late arrivals is worth about 0.846 x 0.28 = 0.24 ns to the read. Every
other group keeps its slack, because the ``rd_q`` flops land 0.06 to
0.09 ns after the flop mean and the paths into the SRAM inputs lose the
lead out of more than 2.3 ns. No RTL timing patch was needed.

Hold and delay cells
--------------------

``scripts/hold_cells.py`` on the final DEFs:

================================= ============= ============= ============= ============
cells                             release 1.0   release 1.1   77014f8       960e6b3
================================= ============= ============= ============= ============
delay cells                       699           691           622           642
delay cells at SRAM inputs        305           287           216           233
hold buffers                      393           415           564           568
hold buffers at SRAM inputs       71            61            97            82
================================= ============= ============= ============= ============

The hold cells at the SRAM inputs fall from 376 to 315, and delay cells
from 699 to 642. The SRAM clock arrives earlier, so the inputs are captured
earlier, but at the fast corner, where hold is judged, the lead is only
0.09 to 0.13 ns, and the SRAM's hold times there still need most of the
delay. Hold buffers elsewhere rose by about 160, with a tree that differs
around the new leaves and branches (the builder's branch to the SRAM pins
and the emptied leaves were removed). Their paths were not traced one by
one.

Not checked
-----------

The steps above were judged at the tree and on global routes only. The
final layout's sign-off is run s6.
