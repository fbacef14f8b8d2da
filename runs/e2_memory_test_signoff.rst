Run e2: the memory test ECO signed off
======================================

Run e2 is release 1.1 at commit 855f842, built with ``make eco-signoff
ECO_SIGNOFF_FLAGS=--record FLOW_THREADS=8 SYNTH_THREADS=8`` on release
1.0's routed database. It gave SIGNOFF PASS with 30 checks passed, and
its figures are the ECO's rows of ``runs/signoff.csv``. Every project check
passed on the ECO layout, and the path-group report agreed with sign-off to
the picosecond in both modes at both corners. ``runs/e2/`` holds the
verdict lines, the project checks, the path groups, the cone report and the
hand-off's manifest with its two LEF read-backs.

How the ECO was built
---------------------

The cone comparison found 568 changed roots (256 ``write_data`` registers,
72 SRAM address pins, 72 ``read_addr`` and 72 ``write_addr`` registers, the
read and write gates, 16 ``response_data`` bits, ``stamp_ready`` and 35
lifetime engine registers whose start now waits for the test) and 194
pins of new registers and clock gates. 235 changed roots keep their old
cone behind one added gate, among them every ``write_data`` register, so
the increment of the forwarding loop stays as routed. Four rounds of
planning were needed before every reuse of a routed net and every patch
was proved by the miter (8, 2 and 1 candidates failed and were dropped).
The copy added 1,414 cells and swept 649 dead gates. The new netlist was
proved equal to the patched RTL after placement, then by sign-off.

Figures against the goals and the plan
--------------------------------------

======================================= ============ ============= ==============
figure                                  plan         goal          e2
======================================= ============ ============= ==============
cells added                             800 to 1,000 at most 2,000 1,934
cells removed                           not planned  none set      649
cells moved or resized                  none         frozen        0 / 0
nets rerouted                           not planned  at most 5,000 4,749
placed cells against the planned 32,000 +2.5%        none set      35,042 (+9.5%)
======================================= ============ ============= ==============

The plan counted the new unit alone. The cells added hold 1,081 copied
cells (the new unit, its select, the clear words and the changed cones),
the 235 patch gates, 98 registers and
clock gates, 22 tree cells and one leaf buffer, one antenna diode, and
497 repair buffers (287 for slew and load on the long nets to the eight
banks, 92 for fanout and 118 hold cells). The DEF holds 1,935 new cells,
one more than sign-off counts. The nets rerouted were first put at 3,600 from
the 2,451 nets that the copy touches. The router's rerouting of neighbours
and the four restack rounds of the trunks, which took 167, 88, 71 and 35
signal nets again, brought them to 4,749, and the goal was raised to 5,000
before this run, with that reason written beside it.

Timing and clocks
-----------------

=============================================== ==================== ====================
figure                                          s4 (1.0)             e2 (1.1)
=============================================== ==================== ====================
setup, func, slow aged (ns)                     +0.447               +0.419
setup, forwarding loop into ``write_data`` (ns) +1.255               +0.995
hold, func, fast / slow (ns)                    +0.102 / +0.233      +0.101 / +0.234
setup / hold, shift, slow (ns)                  +4.574 / +0.341      +3.901 / +0.337
core clock skew, slow / fast (ns, project)      0.157 / 0.095        0.397 / 0.163
core clock insertion, slow (ns)                 1.888                2.042
worst data slew, slow (ns)                      0.799                0.868
trunk nets, Metal4 / Metal5 (um)                628, 42,824 / 35,792 638, 43,269 / 36,495
DRC results / router markers                    0 / 0                0 / 0
=============================================== ==================== ====================

The worst setup path is still the SRAM read into ``rd_q``, in bank 3. The
forwarding loop lost 0.26 ns to the patch gate in front of each
``write_data`` register and keeps +0.995 ns. The worst shift setup is the
reset release into ``u_mem_test.address[4]``, timed by the reset port's
maximum delay. The skew grew because the two free flops of the test hang
on a leaf buffer of their own one level above the flops' usual depth
(earliest at 1.645 ns) and the test's gated flops sit two tree levels
below their gates (latest at 2.042 ns). Both limits, 0.6 ns and 2.7 ns,
hold.

Power and static drop
---------------------

===================================== ========== ========= ================
run                                   power (mW) SRAM (mW) IR drop
===================================== ========== ========= ================
memory test, one whole test (e2)      67.7       51.2      0.042% (0.51 mV)
functional workload, same layout      24.8       4.8       0.035% (0.42 mV)
functional workload, release 1.0 (s4) 24.7                 0.034% (0.41 mV)
===================================== ========== ========= ================

The window is one whole test of the memory test run, marked by the
testbench's ``mem_test_from_ns`` and ``mem_test_to_ns``. The functional
workload was judged on the same layout by
``signoff/flim_engine-mem_test-workload.toml`` (``--only power,ir``, at
commit 00aa9a4), since one configuration takes one workload. Sign-off
takes power at the typical corner, where the SRAMs draw 51.2 mW averaged
over the whole test, with its write-only and read-only elements. The
plan's 59 mW counted the slow corner's energies over the read-and-write
elements alone. The drop stays far below the 2% limit in both runs
(review finding M6).

Not checked
-----------

* The ECO's proofs of each reused net and patch gate run in ABC of the open
  synthesis install. The equivalence checker proves the whole resulting
  netlist against the patched RTL, in sign-off and in the hand-off.
* No picture of the congestion map was made. The channels were judged by
  the incremental global route and the routed result. Release 1.0's routes,
  read back with the flow's adjusted capacities, already overflow 574
  tracks of those capacities (its own global route had none). Routing the
  2,478 unrouted nets of the ECO left 509, and the repaired routes 331, on
  163 gcell edges that all keep free tracks of their full capacity. The
  detailed router then left no marker, so the new nets added no congestion
  that the channels could not take (review finding M5).
