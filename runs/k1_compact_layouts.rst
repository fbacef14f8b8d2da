Runs k1 to k13: release 1.4's layouts in the compact outline
============================================================

Release 1.4 lays out release 1.3's synthesized netlist (27,552 cells with
ties, synthesis at its greatest effort) with release 1.3's layout steps in
the outline of 330 rows. Each run below is one layout of ``make
compact-final``, four threads for synthesis and layout unless noted, in
``build/flim_engine-125mhz-compact`` or a trial folder given by
``COMPACT_BUILD``. A layout takes about 4 minutes after synthesis. Trials
were judged by a sign-off run of the timing group alone (``signoff run
signoff/flim_engine-125mhz-compact.toml --only timing -D grade=<folder>``,
about 2 minutes), with power added for k9 and k10.

k1: no access to ten pins of bank 0
-----------------------------------

The first layout (eight threads) placed, built its tree and routed
globally with no overflow, but the detailed router stopped::

   No access point for g_bank\[0\].u_pipeline.u_sram.u_macro/B_BM[16] ...
   10 pins have none ... Fixed metal, fill, blockages, neighbours or the
   die's edge shut them in.

A TopMetal1 VDD strap of the core grid ran from x 452.23 to 456.23 um,
0.54 um east of bank 0's pin edge at 451.69 um, and its via stacks down to
the Metal1 rails stood beside every pin in line with a rail. The straps
are 4 um wide every 18.9 um (VSS and VDD in turn, 37.8 um each), counted
from the core's west edge, so the new outline put them elsewhere against
the SRAMs than release 1.2's. On the channel side of each pin edge the
nearest strap stood:

================= ============================== ==========================
bank, pin edge    release 1.2 (routed)           release 1.4 at 9.45 um
================= ============================== ==========================
0, east           12.24 um                       0.54 um
1, west           9.26 um                        2.06 um
2, east           covers the edge by 3.70 um     6.90 um
3, west           2.90 um                        14.60 um
4, east           6.06 um                        13.26 um
5, west           covers the edge by 0.54 um     8.24 um
6, east           12.42 um                       0.72 um
7, west           9.08 um                        1.88 um
================= ============================== ==========================

No offset clears every edge by 3 um, since the eight edges fall evenly
over the strap pitch, so a strap must cover some edges as in release 1.2.
A TopMetal1 offset of 19.57 um (``TM1_STRAP_OFFSET``, a quarter pitch
before) leaves every edge at least 4.48 um clear or covered by 2.12 um.
Layout k2 with it routed with 0 router violations and 0 antenna
violations. The macro row stays where it was (see run x1).

k2 to k4: the read 6 ps short
-----------------------------

k2 (eight threads) and k4 (four threads) gave the same final DEF
(SHA-256 39c8a705...), so the thread count does not change the layout.
The clock tree builder, held to buffers, built skew 0.463 ns at the slow
corner, and the SRAM lead branches were all ``sg13g2_buf_8`` with leads
of 0.264 to 0.281 ns. Its sign-off run passed every check but the record
check (no row yet), with setup +0.184 ns on bank 7's read, 6 ps under
the +0.190 ns budget::

   path_groups: sram_read            256 endpoints, worst 0.183704 ns
   path_groups: pipe_divider        1726 endpoints, worst 0.626510 ns
   path_groups: func fast_1p32V_m40C worst hold 0.080203 ns at g_bank[3].u_pipeline.u_sram.u_macro/B_MEN

The read is the SRAM's access time (7.425 ns derated) and the flop's
setup time (0.307 ns); the wire between is under a picosecond. Only the
lead moves it.

k5 to k7: the lead
------------------

============================ ========= ============ ========= ======== =================================
layout                       lead, cts read, cts    read      hold     result
                             (ns)      (ns)         sign-off  sign-off
============================ ========= ============ ========= ======== =================================
k4, release 1.3's lead       0.264     +0.172       +0.184    +0.080   read 6 ps short
k5, lead target 0.34         0.264     +0.172       not run   not run  same branches: a buf_4 branch
                                                                       passes the stage's 0.46 ns bound
k6, rd_q leaves buf_1        0.280     +0.208       +0.215    +0.081   clock slew 180 ps at rd_q clock
                                                                       pins (limit 150 ps, typical)
k7, SRAM pin buffer buf_8    0.330     +0.258       +0.263    +0.036   hold at bank 0's B_ADDR[8]
============================ ========= ============ ========= ======== =================================

A ``sg13g2_buf_8`` in place of the ``sg13g2_buf_4`` that drives each
pair's SRAM clock pins gives the read 0.08 ns, and the final slow skew
rises from 0.507 to 0.564 ns, under the 0.6 ns limit. Its hold miss was at
the westmost pair's inputs (run s11 traces it).

k8 to k11: hold at the SRAM inputs
----------------------------------

============================== =========== =========== ========= =========== ===========
layout                         ECO hold    hold        hold      power,      cell area
                               buffers     sign-off    endpoint  workload    (um2)
============================== =========== =========== ========= =========== ===========
k8, ECO margin 0.100 ns        1,551       +0.078      bank 1    26.518 mW   624,090
k9, SRAM pins 0.15 ns in ECO   367         +0.084      see s11   26.409 mW   see s11
k10, SRAM pins 0.13 ns in ECO  301         +0.084                26.403 mW
============================== =========== =========== ========= =========== ===========

k8 (SRAM pin buffer ``sg13g2_buf_8``, recovery guard of the SRAM inputs at
2.84 ns, ECO hold margin 0.100 ns everywhere) signed off with SIGNOFF PASS
under ``--record``, but over the project's power target of 26.5 mW. The
ECO's hold repair, at 0.100 ns, padded every endpoint near the margin.
k9 keeps release 1.3's ECO margin of 0.020 ns and gives the SRAM clock
pins a hold uncertainty of 0.15 ns for the ECO's hold repair alone, so
only the SRAM inputs are repaired further. k10 (0.13 ns) gave the same
sign-off hold. k11 is k9's settings in the release build folder: the same
final DEF as k9 (SHA-256 4ec9aa7a...), signed off in run s11.

Not checked: k5 to k7 and k9 to k10 went to no whole sign-off run, only
the timing group (and power for k9 and k10).

k12: the trunk report
---------------------

The project's trunk report on k11's final DEF fails two of its 464 trunk
nets::

   clknet_leaf_17_core_clk ... FAIL Metal5 wire 0.20 um wide, 1.81 um long (taper) at 504.38,860.83
   clknet_0__00524_        ... FAIL Metal5 wire 0.20 um wide, 0.46 um long (taper) at 2413.34,246.02

The route and ECO stages widen every tapered trunk piece to the rule's
0.40 um, and each of their four rounds left two router violations, which
the router mended by narrowing the pieces again. A scratch session on the
ECO database widened the pieces once more and named them: both are Metal5
spacing against the Metal5 pads of a TopMetal1 strap's via column (VDD at
x 500.15 to 504.15 um, VSS at 2409.05 to 2413.05 um).

Layout k12 added a scripted step to the ECO that widens the pieces,
reads the router's violations between a trunk net and the grid, moves the
trunk cell whose pin is nearest clear of the column by four tracks, and
routes the cell's nets again, twice. It moved ``clkbuf_leaf_3__00524_``
5.50 um west, which cleared ``clknet_0__00524_``, and
``sram_lead_0_branch`` 4.38 um and then 3.42 um east, which did not clear
``clknet_leaf_17_core_clk``: the narrow piece stays at the same place, 56
um from the nearest pin, where the net runs along channel 0 beside the
column. Timing at the final stage was k11's (setup +0.215 ns, fast hold
+0.082 ns). k12 went to no sign-off run, and the step is not in the
flow, so the signed layout keeps both failures, listed in
``signoff/pending``.

k13: the grid's pads guarded where a trunk is narrowed
------------------------------------------------------

k12 showed that the narrow piece of ``clknet_leaf_17_core_clk`` does not
follow a cell. Its route (dumped from k11's final database) runs north
along channel 0 between x 489 and 519 um, and crosses the VDD strap's
column at x 503.52 um on Metal4 in short pieces between the column's via
stacks, one at every VDD rail. At y 861.84 um the stack's Metal4 pad
(500.21 to 504.10 um) shuts that track, so the route steps up to Metal5
and passes the stack's Metal5 pad (500.16 to 504.14 um) on the next track,
x 504.48 um. At the rule's 0.40 um the piece stands 0.14 um from the pad,
under the 0.21 um spacing; at 0.20 um it stands 0.24 um off, which is why
the router narrows it there. The track after it, x 504.96 um, keeps 0.62
um, which the rule's width and its 0.42 um spacing fit.

k13 adds a scripted step to the ECO, after the trunk fixes of release 1.2
(``guard_pads_at_tapers`` in ``compact/stages.tcl``): it widens the
narrowed trunk pieces, reads the router's violations between a trunk net
and a supply net, and puts a routing obstruction on each supply shape on
Metal4 and Metal5 within 10 um of such a violation, 0.15 um wider than
the shape (``TRUNK_PAD_GUARD``, ``TRUNK_PAD_WINDOW``). That closes the
track next to a pad to any wire (0.09 um from the obstruction at the
default width), while the track after it stays open to the rule (0.47 um
from it). The router then routes those places again, the step widens and
checks again, and removes the obstructions. The grid and every cell stay
where they are.

The ECO's log of k13::

   guard: round 1, 2 router violations with the tapers widened, 2 between a trunk and a supply net
   guard: clknet_leaf_17_core_clk beside VDD at 504.14, 861.53 um on Metal5, 14 supply shapes guarded
   guard: clknet_0__00524_ beside VSS at 2413.04, 245.92 um on Metal5, 14 supply shapes guarded
   guard: round 1 routed again, 0 router violations
   guard: round 2, 0 router violations with the tapers widened, 0 between a trunk and a supply net
   guard: 28 guards removed, 0 tapered trunk paths widened, 0 router violations

Against k11's final DEF, the components are the same, and 28 of the
33,764 nets have other wires, 26 trunk nets and two signal nets, which
the step's router passes routed again in part. The trunk report
passes (464 trunk nets, none failing, 38,166.4 um on Metal4 and 35,420.8
um on Metal5, against 38,165.9 and 35,420.3 um). The final stage's timing
is k11's: setup +0.215 ns, fast hold +0.082 ns, slow hold +0.274 ns, skew
0.564 ns at the slow corner; sign-off's timing group read +0.263 ns of
setup and +0.084 ns of fast hold, as for k11. The same settings in the
release build folder gave the same final DEF (SHA-256 b34e9cee...), which
run s13 signed off.
