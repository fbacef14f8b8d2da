Runs a1 to a21: area recovery attempts of release 1.3
=====================================================

Release 1.2 routes 34,992 placed cells holding 628,049 um2 (run s6). Run
b1 put the 6,010 cells that its layout adds down to their causes: the
placer's own repair during timing-driven global placement keeps 3,555
cells (24,658 um2), the clock trees 1,292, hold buffers and delay cells
1,168, and 1,355 synthesis buffers and inverters go. Every attempt below
is a complete layout from synthesis to the final database of the same RTL
and outline at 8.000 ns, built with ``make area-final AREA_BUILD=build/aN``
and eight (later five to seven) threads, about four minutes each. Figures
are the flow's own, read from each build's final DEF and ECO log: placed
cells and cell area with fill aside, hold and delay cells, and the ECO's
worst setup and fast-corner hold on extracted wires. None of these
layouts went through sign-off except the last, run s8.

Attempts
--------

===== =================================================== ======= ======== ===== ====== ====== ====== =====
run   change over the run before                          cells   area     hold  setup  hold   slew   skew
                                                                  (um2)    cells (ns)   fast   viol.  slow
===== =================================================== ======= ======== ===== ====== ====== ====== =====
s6    release 1.2                                         34,992  628,049  1,168 +0.189 +0.083 0      0.414
a1    placer keeps no repair, synthesis buffers out,      34,406  623,976  901   +0.182 +0.075 0      0.456
      hold margin 0.065 ns
a2    synthesis at its greatest effort                    33,390  618,315  1,083 +0.183 +0.069 14     0.959
a3    slack spent on area in placement and repair         33,290  613,338  888   +0.128 +0.069 0      0.540
a4    a2 with the placer's own repair kept                33,739  616,138  948   +0.128 +0.076 0      0.426
a5    a4, fixed SRAM lead buffers, no padding at the      33,618  615,203  882   +0.170 +0.077 0      0.435
      clock tree stage
a6    a2 with a5's lead and padding                       33,372  619,064  1,034 +0.089 +0.064 0      0.702
a7    a3 with a5's lead and padding                       33,247  613,472  797   +0.091 +0.068 0      0.507
a8    a5 with slack spent on area                         33,501  614,138  848   +0.175 +0.072 0      0.606
a9    a7, planned reset tree, SRAM ties 6 um apart        33,497  619,420  1,054 +0.069 +0.072 0      0.493
a10   a7, planned reset tree, hold margin 0.055 ns        33,794  618,498  1,415 +0.069 +0.065 0      0.499
a11   a7, planned reset and scan enable trees             33,020  613,489  987   +0.077 +0.071 18     0.475
a14   a11 with the trees built before timed placement     32,832  614,029  865   +0.072 +0.070 18     0.497
a15   a14, rd_q flops kept beside their SRAMs, trees      33,040  614,684  975   +0.152 +0.072 18     0.446
      sized again after placement
a16   a15, scan enable leaves freed, density 0.72         33,707  617,154  1,287 +0.179 +0.074 0      0.533
a17   a15, scan enable leaves freed for design repair     33,460  616,976  997   +0.147 +0.070 0      0.473
a18   a17, hold margin 0.100 ns on the global routes,     33,498  617,591  1,036 +0.150 +0.081 0      0.477
      rd_q leaves sg13g2_buf_4
a18b  a18 with rd_q leaves sg13g2_buf_2 and the feed      33,498  617,529  1,021 +0.160 +0.073 0      0.537
      nets held to eight loads
a19   a17 with each clock gate's flops stitched together  33,353  615,722  870   +0.189 +0.074 0      0.523
a20   a19 with sg13g2_buf_4 lead branches                 33,343  615,562  857   +0.300 +0.076 0      0.555
a21   a20 with sg13g2_buf_1 rd_q leaves and branches      \-      \-       1,250 \-     \-     7      \-
      sized for a 0.30 ns lead; stopped in the ECO
s8    clock gates kept off the scan enable tree, which    33,395  617,228  1,224 +0.179 +0.073 0      0.540
      stays held; branches sized for a 0.30 ns lead
===== =================================================== ======= ======== ===== ====== ====== ====== =====

What decided each step
----------------------

Run a1 kept the timing-driven placer from keeping its repairs
(``PLACE_KEEP_RESIZE=0``) and took the 1,019 synthesis buffers out before
placement. Without the placer's buffers the first timed placement reads
-45.9 ns, because long unbuffered nets break the slew limit, and the place
stage's design repair then put in 3,429 buffers on 1,226 nets. That is
about what the placer had kept, so the change saved 586 cells and 4,073
um2, most of it in hold cells. The release net of ``u_core_reset_sync``
was no longer a chain (+3.09 ns of recovery slack against +1.07 ns).

Synthesis at its greatest effort (run a2) builds 26,952 cells for
1,684,455 um2 with the SRAMs against 28,382 and 1,695,612 at the default
effort, and keeps the clock by the estimate (0.04 ns to spare). It took 92
s. It saved about 1,000 placed cells and 5,600 um2 in every later layout.
Run a2 also showed that the SRAM lead script, which takes its branch and
rd_q leaf buffers from the tree it finds, gave leads of 0.43 to 0.98 ns
where the tree builder had chosen sg13g2_buf_1 and sg13g2_buf_2 parents.
The lead now takes fixed buffers (sg13g2_buf_8 branches) and stops on a
lead above the window.

Spending slack on area in placement and repair (run a3) saved another
5,000 um2 but left the SRAM read at +0.128 ns. Runs a4 and a8 kept the
placer's repair: the read stayed near +0.17 ns, but the count stayed near
33,600 and the placer's inverter pairs on the scan enable net left no
buffer tree to plan. Padding hold only from the global routes on (runs a5
and a7) removed 60 to 90 hold cells. Runs a9 and a10 were taken back: a
wider SRAM tie gap split the tie groups by level and added 132 tie cells,
and a 0.055 ns margin left more paths to the ECO, which padded 173 of them.

Run b1 found that the scan enable net carries 1,155 buffers and inverters
up to 18 deep for 5,735 SCE pins, where a tree of fanout eight needs 822.
Runs a11 and a14 built it and the reset release net as planned trees
(``flow/reset_tree.tcl``) and came to 33,020 and 32,832 cells. Both broke
the slew limit on two scan enable leaves (18 pins) once the ECO rerouted
around its hold cells, and both read the SRAM at +0.07 ns, because a
rd_q flop of bank 6 with a far load was placed 570 um from its SRAM data
pin and the read crossed that wire. Run a15 moves such flops back beside
their SRAMs after timed placement (one flop a run) and sizes the trees
again on the placed cells, which brought the read back to +0.152 ns. Run
a17 frees the scan enable tree for design repair from the clock tree stage
on, since no timed mode switches it, and the slew violations went. A
denser placement (run a16) shortened no wires that mattered and padded 290
more hold paths.

Run b2 derived the hold margin as the 0.045 ns that release 1.2 loses from
its repair target to sign-off plus a guard; to keep release 1.2's +0.055
ns at sign-off the guard is 0.055 ns, so the margin stays 0.100 ns on the
global routes (run a18). The clock tree stage pads no hold, because the
global routes change hold by up to 0.13 ns and repair it again.

Runs a15, a17 and a18 left one or two clock leaf nets with nine loads: the
SRAM lead adds its branch and pin leaf to the net that fed the leaves'
parent, and where that net had seven loads it passes the fanout limit. The
lead script now moves the two nearest other loads of such a net behind a
buffer of their own. Layout a18b was the first taken to sign-off, which
stopped on its netlist: the planned trees gave each net its buffer's
name, which a Verilog reader refuses. The nets now take ``_out``.

Run b2 found that 256 of the 260 scan links that release 1.2 pads for hold
join flops under different clock gates. Stitching each gate's flops
together within a scan band (run a19) took the hold cells from about 1,000
to 870. In runs a17 to a20 the freed scan enable tree had grown back to
about 1,240 cells, because design repair buffered it again from the clock
tree stage on. The two broken leaves of runs a11 to a15 served clock gates
that the clock tree stage had moved away, so the clock gates' SCE pins now
stay on the port's net for design repair and the tree stays held (run
s8). A branch of ``sg13g2_buf_4`` leads by 0.43 ns and one of
``sg13g2_buf_8`` by 0.27 ns on these trees, so each branch now takes the
size whose lead comes nearest 0.30 ns (all four took ``sg13g2_buf_8`` in
run s8). Run s8's layout padded 669 hold paths on the global routes where
run a19 padded 292, with no setting between them that bears on hold: that
spread is the one noted below. Run h1 traced it to the clock tree
builder, which took inverter pairs on s8's placement and buffers on
a19's; the inverter tree reaches the clock gates 0.096 ns later.

What was not reached
--------------------

No layout reached the cell area goal of 610,000 um2; the best, run a3,
held 613,338 um2 with a read of +0.128 ns. The signed layout of run s8
holds 617,228 um2 and 33,395 cells. Layouts that differ in one setting
spread by about 3,000 um2 and 300 cells, mostly in hold cells and the
clock tree, which is as large as the gains still open. The recovery step
(``repair_timing -recover_power`` above a 0.6 ns guard after the clock tree
and in the ECO) gave back only 300 to 800 um2 a layout. The signed layout keeps the read at +0.190 ns,
the pipelined divider at +0.612 ns and fast-corner hold at +0.059 ns at
sign-off, each at or above release 1.2's figure.
