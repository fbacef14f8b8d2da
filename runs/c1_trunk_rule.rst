Run c1: trunk rule through clock gates
======================================

The trunk rule of the requirements covers the clock trunks from the root to
the last buffer level. The flow and the trunk report called a net a trunk
only when it drove a buffer or an inverter, so a net whose loads included a
clock gate but no buffer was routed as a leaf net, although the gate's
output drove a buffer of its own. In ``runs/s2/trunks.txt`` (equal in s3)
only 98 of the 185 clock gates hang from a listed trunk net.

Both now use one definition: every clock net that loads a buffer, an
inverter or a clock gate is a trunk net, and a leaf net loads flops and SRAM
clock pins alone. The report states it in its header, and the self-test
feeds it a gate-fed net on Metal2, which it must fail.

Read with the new rule, the routed layout of s3 fails:

.. code-block:: text

   trunk_report: FAIL 635 trunk nets, 18 failing, 43526.9 um on Metal4 and 36867.4 um on Metal5
   clknet_leaf_8_core_clk   default  ...  FAIL Metal5 wire 0.20 um wide ...
   clknet_leaf_0_link_clk   default  ...  FAIL Metal2 wire of ...

Run c1 rebuilt the layout of commit 02d68f2 (the new rule, ties as before)
with ``make final FLOW_THREADS=8``. Each of the 18 nets now has the
``clock_trunk`` rule and the trunk layers, and the report is clean.

=============================================== ============ ============
figure                                          s3           c1
=============================================== ============ ============
trunk nets (rule of the run)                    617          635
trunk nets failing the new rule                 18           0
clock gates fed by a trunk net                  98 of 185    185 of 185
Metal4 / Metal5 trunk wire (um)                 41,928 /     43,684 /
                                                34,848       36,737
core clock skew, slow / fast (ns, flow)         0.177 /      0.178 /
                                                0.175        0.188
core clock insertion, slow / fast (ns, flow)    1.812 /      1.803 /
                                                1.499        1.504
setup slack, slow (ns, flow)                    +0.428       +0.432
hold slack, fast (ns, flow)                     +0.086       +0.076
placed cells                                    35,476       35,480
=============================================== ============ ============

The skew and insertion figures here are the flow's own, from the final
stage's extraction, since c1 was not signed off. The trunk rule costs
about 1,750 um of Metal4 and 1,900 um of Metal5 and no timing. Run c2 adds
the shared SRAM ties to this rule and is signed off.
