Run b2: where release 1.2 loses its hold margin, and its extra hold buffers
============================================================================

Run b2 traced the hold slack of release 1.2 (the layout of run s6 in
``build/flim_engine-125mhz``) from each hold repair of the flow to
sign-off, and traced every hold cell of release 1.2 and of release 1.1 to
the path it pads. The flow repairs hold to ``HOLD_MARGIN`` (0.100 ns) at
the clock tree stage and on the global routes, and to ``ECO_HOLD_MARGIN``
(0.020 ns) in the ECO stage. Sign-off reads +0.055 ns at the fast corner.
The command was::

   make -f Makefile -f scripts/hold_trace.mk hold-trace HOLD_TRACE_DIR=build/b2/hold_trace

with four threads. It ran for 3 minutes 15 seconds. It runs the clock
tree, route and ECO stages again from the build's own databases with
``scripts/hold_trace.tcl`` as their extra script, which times the layout
after each hold repair, after legalization and at each of the stage's
reports. Each stage gave the build's layout again (the components and
nets of its DEF are the same), and each point that the stages log agrees
with its log line. It then times the saved databases in sessions of their
own, the final database in five set-ups in the router and two in the open
timer, and writes ``hold_trace.txt`` and ``hold_cells.tsv``
(``scripts/hold_trace.py``).

Where the margin goes in the flow
---------------------------------

Worst hold slack at each point, against the stage's own log line:

============================================ ======= ======= ======= =======
point                                        slow    log     fast    log
============================================ ======= ======= ======= =======
clock tree stage, hold repaired              +0.173          +0.100
clock tree stage, legalized                  +0.171          +0.100
clock tree stage, trunk cells off the grid   +0.170  +0.170  +0.096  +0.096
global routes                                -0.009  -0.009  -0.023  -0.023
global routes, hold repaired                 +0.250          +0.100
global routes, legalized and rerouted        +0.250  +0.250  +0.100  +0.100
routed and extracted, before the ECO         +0.221  +0.221  +0.066  +0.065
ECO, hold repaired                           +0.221          +0.084
ECO, routed and extracted                    +0.213  +0.213  +0.083  +0.083
final database, own SPEF                     +0.213  +0.213  +0.083  +0.083
sign-off                                     +0.222          +0.055
============================================ ======= ======= ======= =======

Legalization and the moves of trunk cells off the supply grid cost 4 ps.
The global routes make the clock tree 0.03 ns slower on both launch and
capture, and the repair there pads 171 cells back to the target. The big
step is extraction against the global-route estimate: the 20 endpoints
that are worst at sign-off lose 0.040 ns on average (0.011 to 0.082),
because the extracted clock tree is 0.044 ns faster at launch and 0.040 ns
at capture and the data paths are 0.027 ns faster. Extraction edits no
path, and the ECO stage's repair edited three of the 20. The ECO stage
repairs to 0.020 ns, which no endpoint missed, yet it inserted 21 hold
buffers, because the router's hold repair also pads the 31 endpoints that
meet hold narrowly. That raised the worst slack from +0.065 to +0.083 ns.

Sign-off's 20 worst fast corner endpoints, all but one of them SRAM
address or write data pins of banks 4, 5 and 7, at each point:

============================ ======= ======= ======= ======= ======= ======= ========
endpoint                     cts rep cts     gr      gr rep  eco in  final   sign-off
============================ ======= ======= ======= ======= ======= ======= ========
b[5] ``B_ADDR[7]``           +0.121  +0.121  +0.126  +0.126  +0.108  +0.103  +0.055
b[4] ``B_ADDR[2]``           +0.100  +0.100  +0.145  +0.145  +0.089  +0.083  +0.057
b[5] ``B_ADDR[4]``           +0.102  +0.102  +0.132  +0.132  +0.110  +0.104  +0.062
b[7] ``B_ADDR[8]``           +0.143  +0.143  +0.164  +0.164  +0.086  +0.087  +0.065
b[4] ``A_ADDR[3]``           +0.165  +0.164  +0.131  +0.150  +0.120  +0.115  +0.069
b[5] ``B_ADDR[8]``           +0.117  +0.117  +0.148  +0.148  +0.086  +0.118  +0.072
b[7] ``B_ADDR[4]``           +0.109  +0.108  +0.099  +0.113  +0.089  +0.089  +0.073
b[5] ``B_DIN[18]``           +0.108  +0.115  +0.133  +0.133  +0.113  +0.107  +0.073
b[5] ``B_ADDR[3]``           +0.102  +0.102  +0.146  +0.145  +0.089  +0.117  +0.073
b[7] ``B_ADDR[6]``           +0.129  +0.129  +0.145  +0.145  +0.093  +0.093  +0.073
b[5] ``B_ADDR[1]``           +0.163  +0.162  +0.204  +0.204  +0.122  +0.120  +0.074
b[5] ``B_ADDR[5]``           +0.105  +0.104  +0.128  +0.128  +0.094  +0.121  +0.074
b[5] ``B_DIN[1]``            +0.184  +0.181  +0.150  +0.150  +0.119  +0.114  +0.075
b[5] ``B_ADDR[6]``           +0.133  +0.134  +0.170  +0.170  +0.120  +0.125  +0.076
b[1] ``A_ADDR[1]``           +0.136  +0.137  +0.129  +0.129  +0.095  +0.095  +0.076
b[5] ``A_ADDR[6]``           +0.239  +0.239  +0.141  +0.140  +0.081  +0.111  +0.077
b[4] ``A_ADDR[0]``           +0.179  +0.180  +0.129  +0.145  +0.132  +0.126  +0.078
b[5] ``rd_q[25]`` SCD        +0.130  +0.135  +0.128  +0.128  +0.117  +0.113  +0.079
b[7] ``B_ADDR[3]``           +0.153  +0.152  +0.124  +0.124  +0.105  +0.105  +0.080
b[0] ``A_ADDR[0]``           +0.101  +0.105  +0.089  +0.127  +0.084  +0.084  +0.084
============================ ======= ======= ======= ======= ======= ======= ========

Four of them sat within 5 ps of the target after the clock tree repair
(b[4] ``B_ADDR[2]`` at +0.100 ns) and none after the global-route repair.
The others stood above the target and were left alone, and several lose
more than those at the target do (b[5] ``B_ADDR[7]`` loses 0.066 ns from
the clock tree repair to sign-off).

A new session on a saved clock tree database reads 0.013 ns less at the
fast corner (+0.083 against the stage's +0.096), because its placement
estimates put 0.05 to 0.07 ns more delay on both the launch and capture
clocks. Such a session was not used for the points above.

The flow against sign-off on the final database
-----------------------------------------------

The final database was timed in the router with the flow's own set-up
(both corners in one session, the kit's Liberty files, the aged slow
derates at both corners), then with sign-off's nominal SPEF, then with
sign-off's SPEF for the corner (capacitance times 0.88 at fast, 1.12 at
slow), then with sign-off's Liberty files (the flow platform's, revision
0.1.3, where the flow reads the kit's revision 0.1.4), then in one corner
a session with that corner's derates (late 1.05 and early 0.95 at fast) as
sign-off sets them. The open timer in sign-off's set-up gives sign-off's
figure for each of the 40 endpoints to within 1.5 ps, which the table
script checks.

=================================== ======= =======
view of the final database          slow    fast
=================================== ======= =======
flow                                +0.213  +0.083
sign-off nominal SPEF               +0.179  +0.004
sign-off SPEF of the corner         +0.182  +0.007
sign-off Liberty files too          +0.222  +0.034
sign-off derates, one corner        +0.222  +0.055
sign-off                            +0.222  +0.055
=================================== ======= =======

The 0.028 ns between the flow's +0.083 and sign-off's +0.055 is therefore
-0.079 ns from the extraction engine, +0.003 ns from the capacitance scale,
+0.027 ns from the Liberty revision, +0.021 ns from the derates of a
one-corner session, and nothing from the timer. Endpoint by endpoint, at
the fast corner:

============================ ======= ======= ======= ======= ======= ======== ======= ======= ======= ======= ==========
endpoint                     flow    +RCX    +scale  +Lib.   +derate sign-off engine  scale   Lib.    derate  SRAM hold
============================ ======= ======= ======= ======= ======= ======== ======= ======= ======= ======= ==========
b[5] ``B_ADDR[7]``           +0.103  +0.016  +0.007  +0.034  +0.055  +0.055   -0.087  -0.008  +0.026  +0.021  0.334/0.335
b[4] ``B_ADDR[2]``           +0.083  +0.036  +0.021  +0.043  +0.057  +0.057   -0.047  -0.015  +0.022  +0.014  0.336/0.336
b[5] ``B_ADDR[4]``           +0.104  +0.021  +0.013  +0.041  +0.062  +0.062   -0.084  -0.008  +0.028  +0.021  0.349/0.349
b[7] ``B_ADDR[8]``           +0.087  +0.058  +0.031  +0.051  +0.065  +0.065   -0.029  -0.027  +0.020  +0.013  0.318/0.318
b[4] ``A_ADDR[3]``           +0.115  +0.033  +0.019  +0.048  +0.070  +0.069   -0.082  -0.014  +0.029  +0.021  0.346/0.347
b[5] ``B_ADDR[8]``           +0.118  +0.029  +0.023  +0.051  +0.072  +0.072   -0.089  -0.007  +0.028  +0.021  0.335/0.335
b[7] ``B_ADDR[4]``           +0.089  +0.062  +0.038  +0.060  +0.073  +0.073   -0.026  -0.025  +0.022  +0.013  0.349/0.347
b[5] ``B_DIN[18]``           +0.107  +0.018  +0.025  +0.052  +0.073  +0.073   -0.089  +0.007  +0.027  +0.021  0.384/0.385
b[5] ``B_ADDR[3]``           +0.117  +0.033  +0.024  +0.052  +0.073  +0.073   -0.084  -0.009  +0.028  +0.021  0.346/0.347
b[7] ``B_ADDR[6]``           +0.093  +0.067  +0.039  +0.060  +0.073  +0.073   -0.027  -0.027  +0.021  +0.013  0.308/0.310
b[5] ``B_ADDR[1]``           +0.120  +0.029  +0.028  +0.053  +0.074  +0.074   -0.091  -0.002  +0.026  +0.021  0.337/0.337
b[5] ``B_ADDR[5]``           +0.121  +0.033  +0.025  +0.053  +0.074  +0.074   -0.087  -0.008  +0.028  +0.021  0.337/0.338
b[5] ``B_DIN[1]``            +0.114  +0.028  +0.027  +0.054  +0.075  +0.075   -0.086  -0.001  +0.027  +0.021  0.384/0.385
b[5] ``B_ADDR[6]``           +0.125  +0.038  +0.027  +0.055  +0.076  +0.076   -0.087  -0.012  +0.028  +0.021  0.319/0.322
b[1] ``A_ADDR[1]``           +0.095  +0.067  +0.047  +0.066  +0.076  +0.076   -0.027  -0.020  +0.019  +0.010  0.302/0.303
b[5] ``A_ADDR[6]``           +0.111  +0.035  +0.021  +0.052  +0.073  +0.077   -0.076  -0.014  +0.031  +0.021  0.332/0.332
b[4] ``A_ADDR[0]``           +0.126  +0.039  +0.022  +0.052  +0.073  +0.078   -0.087  -0.017  +0.030  +0.021  0.352/0.352
b[5] ``rd_q[25]`` SCD        +0.113  +0.004  +0.022  +0.051  +0.079  +0.079   -0.108  +0.018  +0.029  +0.028
b[7] ``B_ADDR[3]``           +0.105  +0.076  +0.047  +0.067  +0.080  +0.080   -0.029  -0.029  +0.020  +0.013  0.310/0.312
b[0] ``A_ADDR[0]``           +0.084  +0.067  +0.051  +0.073  +0.082  +0.084   -0.018  -0.015  +0.021  +0.010  0.351/0.349
mean                                                                          -0.067  -0.012  +0.026  +0.018
============================ ======= ======= ======= ======= ======= ======== ======= ======= ======= ======= ==========

The +derate column is the router in sign-off's set-up. It reads b[5]
``A_ADDR[6]`` and b[4] ``A_ADDR[0]`` 4 and 5 ps below sign-off and every
other endpoint within 1 ps. SRAM hold is the library hold time of the SRAM
pin in the flow and at sign-off.

* Extraction. Sign-off's nominal extraction makes the capture clock of
  these paths 0.111 ns later and the launch clock 0.043 ns later than the
  flow's own extraction. The capture clock of each SRAM pair runs through
  its own leaf buffer (``sram_lead_4_pins`` for banks 4 and 5) onto the
  four SRAM clock pins. The resistors of that net add up to 362 ohms in
  sign-off's SPEF and 108 ohms in the flow's, at about the same capacitance
  (19.9 against 22.4 fF), and
  the buffer's delay is 0.171 ns at sign-off against 0.121 ns in the flow.
  A one-off extraction in the router with the technology LEF's via
  resistances moved the capture clock 0.023 ns later but the slack by 3 ps
  at most, so via resistance alone does not account for the step. The 0.88 capacitance
  scale makes both clocks faster (0.035 and 0.046 ns) and costs 0.012 ns on
  average.
* Liberty files. The kit's revision 0.1.4, which the flow reads, differs
  from the platform's revision 0.1.3 in about 1,800 table rows and in 390
  capacitance ranges. It reads every one of these paths 0.019 to 0.031 ns
  worse at the fast corner and 0.030 to 0.041 ns worse at the slow corner.
* Derates. One session for both corners takes the aged slow derates (late
  cell 1.1235) at the fast corner as well. The wider late/early spread
  gives a larger reconvergence credit and a later capture clock. Sign-off's
  fast session has the smaller credit (+0.016 ns) but an earlier capture
  clock (-0.034 ns), a net +0.018 ns. At the slow corner the derates are
  the same.
* SRAM timing arcs. The router and sign-off's timer read the same hold
  arc (``hold_rising`` on the SRAM clock, from the kit's fast 1.32 V -55 C
  SRAM Liberty file, in the flow and at sign-off alike). Its value differs
  by 3 ps at most, from the slews at the pins. The SRAM's clock-to-output
  time at the fast corner is 2.249 ns in the two-corner session and 2.250 ns
  in the one-corner session, so the SRAM arcs add nothing to the gap.
* Timer. On the flow's own view the open timer reads 0.012 ns less than the
  router at the worst endpoint (+0.071 against +0.083), and 0.004 ns less on
  average at these 20. In sign-off's set-up the two agree, as above.

At the slow corner the flow is pessimistic. Its +0.213 ns becomes +0.222
at sign-off: extraction -0.027 ns on average at the worst 20 and the
Liberty files +0.035 ns, with no derate or timer difference.

Hold margin
-----------

=========== ======= ============ ============= ========== ================ ==========
corner      target  flow final   repair to     sign-off   flow to          whole loss
                                 flow                     sign-off
=========== ======= ============ ============= ========== ================ ==========
slow        0.100   +0.213       -0.113        +0.222     -0.009           -0.122
fast        0.100   +0.083       +0.017        +0.055     +0.029           +0.045
=========== ======= ============ ============= ========== ================ ==========

The whole loss at the fast corner is 0.045 ns, as the area recovery plan
states. At the slow corner sign-off reads 0.122 ns above the target, and
every one of the 1,168 hold cells of release 1.2 (and of the 1,061 of
release 1.1) pads a path whose worse corner is the fast one, so the slow
corner takes no part in the margin.

Endpoint by endpoint, the 235 endpoints that the clock tree repair left
within 10 ps of its target gain 0.052 ns on average up to sign-off, and the
one that loses most, b[4] ``B_ADDR[2]`` (+0.100 to +0.057 ns), loses
0.044 ns, within 1 ps of the whole loss. The 225 endpoints that the
global-route repair left there lose 0.019 ns at most. Sign-off's worst
endpoint, b[5] ``B_ADDR[7]``, stood above the target at every repair.
Endpoints that no repair brought to the target lose more (up to 0.109 ns,
b[5] ``B_DIN[1]`` from +0.184 to +0.075 ns), but a margin only reaches an
endpoint whose slack is below it.

The proposed margin is ``HOLD_MARGIN`` = 0.045 + 0.025 = 0.070 ns at both
corners. The guard of 0.025 ns is the spread of the loss at the target on
this one layout: the endpoints left at the target lost up to 0.044 ns after
the clock tree repair and up to 0.019 ns after the global-route repair,
because a different set of paths sat at the target each time. Release 1.3
rebuilds the tree and the placement, so the paths at the target will
change, and the guard takes that spread as their variation. No guard is
added for the timer, because the router reads sign-off's set-up no better
than sign-off does.

With each endpoint keeping its measured loss and every endpoint at the
target moving to the new margin, the script estimates the fast corner
sign-off hold for other margins. The row of the clock tree repair is the
lower of the two repairs' rows at every margin and is given here. It is an
estimate on this layout alone.

=============== ====== ====== ====== ====== ====== ====== ====== ======
margin (ns)     0.045  0.060  0.065  0.070  0.080  0.090  0.100  0.130
=============== ====== ====== ====== ====== ====== ====== ====== ======
sign-off, fast  +0.001 +0.016 +0.021 +0.026 +0.036 +0.046 +0.055 +0.064
=============== ====== ====== ====== ====== ====== ====== ====== ======

Up to 0.100 ns, sign-off reads the margin less the whole loss. Above it
b[5] ``B_ADDR[7]``, which no repair padded, holds the worst slack at
+0.055 ns until the margin passes its own +0.121 ns.

The ECO stage's own margin of 0.020 ns is below the loss from the flow's
extraction to sign-off, which reaches 0.054 ns at the 8,196 endpoints within
0.15 ns of the flow's worst, and 0.027 ns at the 18 within 10 ps of it. An
endpoint that the ECO stage repairs to 0.020 ns could therefore read about
-0.03 ns at sign-off. In release 1.2 no endpoint needed it.

Extra hold buffers
------------------

The final layouts hold these cells named ``hold*``:

================ =========== =========== ========
kind             release 1.1 release 1.2 change
================ =========== =========== ========
buffers          415         568         +153
delay cells      646         600         -46
all              1,061       1,168       +107
================ =========== =========== ========

The saved stage that first holds each of them (release 1.1 keeps release
1.0's cells and adds those of its memory test ECO):

====================== ============ ============ ============ ============
stage                  buffers 1.1  delay 1.1    buffers 1.2  delay 1.2
====================== ============ ============ ============ ============
clock tree             181          603          391          585
route                  119          19           156          15
ECO                    21           0            21           0
memory test ECO        94           24
====================== ============ ============ ============ ============

Each hold cell was traced to the worst hold path through it, which gives
its endpoint and start point. The skew column is the capture clock less
the launch clock at the fast corner, a mean over the group.

================ ========== ========== ========= ========= ========== ==========
endpoint group   buffers    buffers    delay     delay      skew 1.1  skew 1.2
                 1.1        1.2        cells 1.1 cells 1.2
================ ========== ========== ========= ========= ========== ==========
scan (SCD pins)  123        256        1         3          +0.150    +0.151
SRAM write data  14         71         504       453        +0.137    +0.056
SRAM address     87         72         82        65         +0.143    +0.051
SRAM enable      4          0          0         0          +0.165
crossbar         29         0          0         0          +0.164
divider          1          13         0         0          +0.155    +0.141
link domain      2          8          0         0          +0.069    +0.079
other            155        148        59        79         +0.142    +0.144
================ ========== ========== ========= ========= ========== ==========

No hold cell of either release pads a ``rd_q`` or a queue entry data pin.
Of the +153 buffers, +133 pad scan data pins, +57 the SRAM write data
pins, +12 the dividers and +6 the link domain, while the crossbar (-29),
SRAM address (-15), other (-7) and SRAM enable (-4) groups lose some. By
start point, the extra scan buffers start at flops outside the named
groups (+94, nearly all the output FIFO's words) and in the bank pipelines
(+34).

* SRAM inputs. The SRAM clock lead of the grade moves each SRAM clock 0.08
  to 0.09 ns earlier against its input flops (skew +0.137 against +0.056
  ns). The SRAM inputs then need less padding, so the repair puts a buffer
  where release 1.1 needed a delay cell (+57 buffers and -51 delay cells at
  the write data pins) and the SRAM inputs need 30 cells fewer in all.
* Scan links. A scan link is a scan data pin fed from the previous flop of
  its chain through buffers alone. Almost every padded link joins two
  flops below different clock gates (118 of 123 in release 1.1, 256 of 260
  in release 1.2), with a skew of about 0.15 ns at the padded links in both
  releases. The chains are stitched by placement, and release 1.2's fresh
  placement joins more flops below different gates: 1,967 links against
  1,774. In the output FIFO, where each word has its own clock gate, the
  links across words rose from 214 to 366 and the padded ones from 7 to 105.
  The bank pipelines' padded links rose from 34 to 78 and the engine's from
  46 to 58, while the crossbar's and the register file's fell from 8 and 12
  to 0 and 3.
* The crossbar lost its 29 buffers on paths from the ingress registers.

The extra buffers are therefore the grade's new scan stitching across
clock gates more than its clock schedule. The SRAM clock lead itself saves
hold cells at the SRAM inputs.

Checks of the trace
-------------------

The table script fails on a stage rerun whose DEF differs from the
build's (seen on the clock tree DEF against the route DEF), on a point
that disagrees with its stage log by more than 1.5 ps (seen with one row
changed to 0.050 ns), on an open timer figure more than 1.5 ps from
sign-off's (seen when the same check was applied to the router, which
failed on b[5] ``A_ADDR[6]``), on a missing session or path report (seen),
and on a hold cell of a DEF that was not traced.

Not checked
-----------

* The loss was measured on one layout. The guard's spread comes from two
  repairs of that layout, not from a second layout of the grade.
* The margin estimate assumes that each endpoint keeps its loss when its
  padding changes. A shorter or longer padding chain changes the data
  path's share of wire and so its loss, which was not measured.
* The cause of the extraction step beyond via resistance (coupling and
  capacitance spread on the SRAM clock nets) was not taken further.
* The reason the grade's placement joins more flops below different clock
  gates in one chain was inferred from the stitching by placement bands. No
  layout stitched by clock gate was tried.
* The shift mode was not traced.
* Release 1.1's sign-off timing files are not in its build, so its hold
  cells were timed with the flow's own set-up only.
