Run g1: first placement with the clock tree at 8.000 ns
=======================================================

Run g1 built release 1.1's function from synthesis at 8.000 ns with
release 1.0's flow and clock tree unchanged, the SRAM clock pins balanced
on the flop mean by delay buffers:
``make grade-route GRADE_BUILD=build/g1 GRADE_EXTRA_SETTINGS="SRAM_CLOCK_SCHEME=balance"``
at commit 77014f8, eight threads. Synthesis gave 28,382 cells and
estimated the clock met with 0.04 ns to spare. The route stage stopped at
its gate, with -0.230 ns setup slack on the global routes against the
0.2 ns allowed.

Slack by path group
-------------------

Worst setup slack at the aged slow corner, from the grade's stage report
(``grade125/report.tcl``) with the tree built and before its repair
(``cts_tree``), and on the global routes (``global_route``), against the
plan's estimate from run e2 less 0.695 ns:

=============================== ========== ========= ============
path group                      estimate   cts_tree  global_route
=============================== ========== ========= ============
SRAM read into ``rd_q``         -0.276     -0.167    -0.230
forwarding loop                 +0.300     +0.888    +0.759
crossbar grant to queue entry   +0.830     +0.715    +0.721
pipelined divider               +0.298     +0.280    +0.309
sequential divider              +0.101     +0.571    +0.516
into the SRAM inputs            not given  +2.522    +3.014
=============================== ========== ========= ============

The read into ``rd_q`` is the only group that misses, in every bank, by
0.12 to 0.23 ns. The forwarding loop is 0.59 ns better than the estimate,
which started from release 1.1's ECO layout, where the clear word sits in
a patch gate in front of the write mux. A fresh synthesis puts it inside
the mux. The sequential divider is 0.47 ns better than the estimate for
the same reason, the estimate being release 1.1's routed figure less the
period change. The paths into the SRAM inputs keep more than 2.5 ns.

The worst path of each group with the tree built, from the stage report
(``runs/g1/groups.txt`` holds these lines, those on the global routes and
the read of every bank):

.. code-block:: text

   cts_tree: group sram_read      worst  -0.167 ns at g_bank[6].u_pipeline.rd_q[15]$_DFF_P_/D from g_bank[6].u_pipeline.u_sram.u_macro/A_DOUT[15]
   cts_tree: group forwarding     worst   0.888 ns at g_bank[6].u_pipeline.write_data[30]$_DFF_P_/D from g_bank[6].u_pipeline.match_write$_DFF_PP0_/Q
   cts_tree: group crossbar_grant worst   0.715 ns at g_bank[2].u_queue.g_entry[6].entry_q[9]$_DFF_P_/D from u_crossbar.occupancy[2][2]$_DFF_PP0_/Q
   cts_tree: group pipe_divider   worst   0.280 ns at u_engine.u_pipe_divider.g_stage[9].g_remainder.remainder_q[8]$_DFF_P_/D from ...g_stage[8].g_remainder.divisor_q[1]
   cts_tree: group seq_divider    worst   0.571 ns at u_engine.u_seq_divider.remainder_q[36]$_DFF_P_/D from u_engine.sum_running_q[1]$_DFF_P_/Q
   cts_tree: group sram_inputs    worst   2.522 ns at g_bank[7].u_pipeline.u_sram.u_macro/A_MEN from g_bank[7].u_queue.count[1]$_DFF_PP0_/Q

The read per bank, with the SRAM clock against its own ``rd_q`` flops:

.. code-block:: text

   cts_tree: read bank 6 slack -0.167 ns, SRAM clock 1.842 ns, rd_q 1.784 to 1.822 ns, lead -0.058 to -0.020 ns
   global_route: read bank 6 slack -0.230 ns, SRAM clock 1.941 ns, rd_q 1.844 to 1.929 ns, lead -0.097 to -0.011 ns
   Error: route.tcl, 53 route: setup slack -0.230 ns on the global routes, beyond the 0.200 ns gate

Cause
-----

With the SRAM clock pins balanced on the flop mean, each SRAM's clock
arrives with or after its own ``rd_q`` flops (late arrivals at the slow
corner, derates included), by up to 0.097 ns on the global routes. The
SRAM's pins and its ``rd_q`` flops sit on separate branches, so the
launch and capture clocks share only the upper levels of the tree, and the
unshared part carries the full late and early derates. The clock tree
stage added 52 delay buffers in front of the 16 SRAM clock pins to hold
them on the mean. Without them (run g2's first tree) the builder clocks
the SRAMs about 0.37 ns before their ``rd_q`` flops, but from a separate
macro branch.

The fix is the clock schedule of the plan rather than sizing or an RTL
change: each SRAM's clock pins lead their own ``rd_q`` flops, on a branch
shared down to one level above the leaves. Run g2 records it.

Not checked
-----------

Run g1 was not routed in detail and not signed off. Hold was repaired on
the global routes (+0.224 ns slow, +0.100 ns fast) but not judged further.
