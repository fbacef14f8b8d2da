Run c3: rotating arbiters, tie gap and trunk pins off the supply grid
====================================================================

Run c3 is the layout of commit 02a54be, built with ``make final
FLOW_THREADS=8`` and signed off with ``signoff run
signoff/flim_engine.toml -D build=... --record``. Three changes came
before it.

The arbiters rotate
-------------------

The crossbar order check (``make crossbar-order``) failed on the frozen RTL
in eight of eleven runs:

.. code-block:: text

   bank 0 arbiter: requests 01001001, limit 4, pointer 5: expected grants
   01001001 slots 0x00080140, seen grants 01001001 slots 0x00400801

Every arbiter served its lanes from lane 0 in every cycle. The pointer
register stepped, but it held the lanes above the last grant as "behind",
where the lane order reads the lanes below the pointer. The pointer update
now marks the last lane granted and those below it (commit 82c1ff7), and
the check passes in every run. Throughput and pass length are unchanged
(6.909 updates a cycle, 8,257 cycles), since the grant count of a cycle
never depended on the order. Synthesis gives 27,867 cells in place of
27,917.

Timing repair then strung eleven buffers and inverters between
``u_reg_file.shadow_bin_shift[2]`` and the next scan input. The floorplan
check and the scan flush's chain reader, which followed at most eight,
reported chain 2 broken after 426 flops. They now follow 32, and all eight
chains shift the 7,140-bit pattern through.

Tie gap
-------

Run c2's six M2.b notches came from neighbouring tied pins on one tie net.
Two pins of one tie group now lie at least 2 um apart: 428 shared ties in
place of 320.

Trunk pins off the supply grid
------------------------------

With the new trunk rule the layout of commit 82c1ff7 (not signed off)
failed the trunk report on two nets, and the route stage left four trunk
nets off their stacks in all four restack rounds:

.. code-block:: text

   stack: round 4, 4 trunk nets off their stacks: clknet_2_1__f_core_clk
     clknet_leaf_34_core_clk clknet_3_5__f__00637_ clknet_2_0__f__00678_
   trunk_report: FAIL 627 trunk nets, 2 failing

The pin of ``clkbuf_leaf_1_core_clk`` lies inside the column of a
TopMetal1 strap, where the supply grid drops a via stack with a 4 um pad
on Metal4 at every rail, and a gate pin of ``clknet_leaf_34_core_clk`` lies
under a Metal5 strap. The router could not take either straight up, and
stepped aside on Metal3. The ECO stage also rerouted trunk nets that its
repair touched without their stacks (``sram_clock_delay5293`` ended on
Metal3 alone), because that session knew no stacks.

The fixes: after the tree's repair, cells with a trunk pin in such a column
move sideways off it and cells under a Metal5 strap move one row, then the
cells are legalized again; the restack also takes up the signal wires next
to a failed stack; the stack check counts a wire below Metal4 longer than
a step; and the ECO stage holds the trunk nets to their layers, notes their
routed stacks and checks them after its routing. A clock root with eight
loads now gets its own buffer, because the antenna repair had added a
diode to ``link_clk``'s root net and raised its fanout to nine.

Result
------

SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels and faults had
nothing to judge. The record check had no row to compare with and wrote
its 16 figures to ``runs/signoff.csv``. The project's checks all passed on
the same layout, the trunk report with 628 trunk nets and none failing.
``runs/c3/`` holds the verdict lines and the path-group report.

The worst setup path is the SRAM read of bank 3 into ``rd_q``: the
macro's aged clock-to-output (7.40 ns) takes 85% of the period, and the
SRAM clock (1.868 ns, behind the SRAM clock delay buffers) arrives 0.40 ns
after the capturing flops' clock (1.472 ns). The next margin would come
from clocking the ``rd_q`` flops later as useful skew, since the forwarding
loop they launch keeps +1.26 ns, or from fewer delay buffers in front of
that bank's SRAM clock pins, weighed against the +0.107 ns fast-corner
hold at the SRAM address pins.

=============================================== ============ ============
figure                                          s3           c3
=============================================== ============ ============
setup slack, func, slow aged (ns)               +0.442       +0.447
hold slack, fast / slow (ns)                    +0.080 /     +0.102 /
                                                +0.227       +0.233
setup / hold slack, shift, slow (ns)            +2.045 /     +4.574 /
                                                +0.330       +0.341
synthesized cells                               27,917       27,867
placed cells (fill, decap, diode aside)         35,476       33,756
tie cells placed                                2,660        1,040
trunk nets (rule of the run), failing           617, 0       628, 0
Metal4 / Metal5 trunk wire (um)                 41,928 /     42,824 /
                                                34,848       35,792
core clock skew, slow / fast (ns, project)      0.209 /      0.157 /
                                                0.145        0.095
core clock insertion, slow / fast (ns)          1.876 /      1.888 /
                                                0.808        0.800
SRAM clock lead, slow (ns)                      0.014        0.026
worst data / clock slew, slow (ns)              0.733 /      0.799 /
                                                0.250        0.222
cell area (um2)                                 626,142      612,649
power, workload (mW)                            24.7         24.7
static IR drop, worst rail                      0.026%       0.034%
DRC results / router markers                    0 / 0        0 / 0
mutants caught, all / control                   28 of 30 /   27 of 30 /
                                                19 of 20     19 of 20
=============================================== ============ ============
