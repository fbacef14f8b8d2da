Run r1: first full pass
=======================

The gated RTL at QUEUE_DEPTH 7 (27,235 synthesized cells, 185 clock gates,
86% of flops behind a gate) was taken through clock tree synthesis,
routing, the ECO stage and the final stage to GDS. The sign-off command
then ran its layout and timing groups on the final DEF in runs of their
own (``--only``), since the bench was not yet complete.

================== =========== ==================================================
sign-off group     verdict     figures
================== =========== ==================================================
slack              PASS 39/39  setup +0.459 ns (slow, aged), hold +0.096 ns
electrical         PASS 19/19  no slew, load or fanout miss
clocks             PASS 16/16  core_clk latency 1.59 ns, skew 0.175 ns, slew 131 ps
placement          PASS 3/3    35,555 cells, 51.5% utilization
routing            PASS 6/6    no router marker, no open or short
antenna            PASS 1/1
grid               PASS 7/7
drc                PASS 3/3    kit deck, 1,149 s (density not checked)
lvs                PASS 10/10  SRAM taken as a black box
================== =========== ==================================================

What the first tries showed, and the fix that followed:

* The sign-off command reads the flow platform's LEF, whose via rules are
  named unlike the kit library's, so the DEF could not be read. The layout
  now uses the platform's technology and cell LEF.
* 81 ports fed logic directly. Placement now buffers every port.
* The ``scan_en`` tree reached 1.03 ns of slew against 0.9 ns, because case
  analysis hid the net from repair. Repair now runs with the case lifted
  and a 15% slew margin.
* The SRAM clock pins led the flop mean by 0.16 ns after the tree. Delay
  buffers now balance them (lead at most 0.018 ns at the slow corner).
* Short trunk nets were routed on Metal2 and Metal3. Every trunk net is
  now held to Metal4 and Metal5.
* NW.b1 (379 markers) where cell rows stood 2 um from the SRAMs. The row
  halo is now 3 um, and the deck is clean.

Not run in r1: function, logic and sdc groups, power and drop, the trunk
report, the project's skew script.
