Run t1: power over the sustained stamp traffic
==============================================

The sign-off power of releases 1.0 and 1.1 was judged over the whole
workload run (``+test=workload +seed=1``). That run sends three frames of
2,400 full beats, and each frame is followed by a frame-end pass of about
8,250 cycles, so passes fill three quarters of its 34,221 cycles. Run t1
judges both layouts over the sustained traffic of the first frame instead,
and explains the SRAM power of every window from its access counts.

How the window is found
-----------------------

``make traffic-windows`` (``scripts/power_windows.mk``) runs the locked
testbench in the simulator with ``scripts/traffic_observer.sv`` bound into
it. The observer samples, in the middle of every core cycle, the stamp
handshake at the ports of ``dut``, the read and write enables at the pins of
the eight SRAM macros, the lifetime engine's ``pass_busy`` and the banks'
clear and engine requests. ``scripts/traffic_window.py`` takes the first
frame-start beat accepted after the bring-up's histogram clear and that
frame's frame-end beat, and sets the window on the falling edges around
them, so that every rising edge of the frame lies inside it. It fails when
there is no such frame, when ``stamp_valid`` drops in any cycle of the frame,
or when a pass, a clear or an engine access falls inside the window (seen on
the run ``test=config,seed=6``, whose first frame has idle cycles). It then
writes the sign-off configuration with the window, and a header that names
the script and the make target.

======================= ================== ================== ==================
figure                  release 1.0        release 1.1        grade (8.000 ns)
======================= ================== ================== ==================
window (ns)             6,730.704 to       6,730.704 to       6,368.000 to
                        30,975.152         30,975.152         28,752.000
cycles                  2,788              2,788              2,798
stamps accepted         19,200 (6.887)     19,200 (6.887)     19,200 (6.862)
SRAM reads / writes     18,110 / 18,088    18,110 / 18,088    18,125 / 18,108
updates a cycle         6.488              6.488              6.472
configuration           flim_engine-       flim_engine-       flim_engine-
                        traffic.toml       mem_test-          125mhz-
                                           traffic.toml       traffic.toml
======================= ================== ================== ==================

About 5.8% of the accepted stamps fall outside the binning window and are
discarded, so the SRAMs see 6.49 updates a cycle where the testbench's
``sustained_updates_per_cycle`` counts 6.9 accepted stamps. The grade's
column comes from the grade's own design description at 8.000 ns and equals
release 1.1's bench run at ``+period_ns=8``.

The bench's half period of 4.3475 ns rounds to 4.348 ns at the 1 ps
precision, so the 8.695 ns runs clock at 8.696 ns. Sign-off's own activity
run does the same. It ran
``bench +verilator+seed+1 +test=workload +seed=1 +period_ns=8.695`` with
the window appended, printed the same bench lines (``[3561] frame 0 closed:
19200 stamps in 2788 cycles``), reported ``core_clk 8.696000 34220`` and
ended at 297,583.331 ns, the end time of the simulator's run. Its A_MEN duty
of bank 0 (0.8104) equals the observer's count (2,259 of 2,788 cycles)
within half a cycle. The window's times are therefore the same in both runs.

Power and static drop
---------------------

``make power-traffic-1.0`` and ``make power-traffic-1.1`` ran
``signoff run ... --only power,ir`` one after the other (3 min 49 s and
4 min 35 s). Both gave PASS for power and ir, with
``activity is counted from 6730.7 to 30975.2 ns of the run's 297583`` and
``workload_ns`` 24,244.448.

====================================== ========== ========= =================
run                                    power (mW) SRAM (mW) IR drop
====================================== ========== ========= =================
release 1.0, whole workload (s4)       24.7       not kept  0.034% (0.41 mV)
release 1.0, sustained traffic (t1)    74.5       47.9      0.053% (0.64 mV)
release 1.1, whole workload (e2)       24.8       4.8       0.035% (0.42 mV)
release 1.1, one memory test (e2)      67.7       51.2      0.042% (0.51 mV)
release 1.1, sustained traffic (t1)    74.7       47.9      0.054% (0.65 mV)
====================================== ========== ========= =================

The sustained traffic draws three times the power of the whole run, and the
drop stays far inside the 2% limit. ``runs/t1/`` holds the window lines, the
SRAM lines and the verdict lines of both runs.

SRAM power from the access counts
---------------------------------

``make sram-power`` runs ``scripts/sram_power.py``, which reads the clock
pin energies of the SRAM's typical Liberty, the corner that sign-off's power
step reads (its script loads ``typ_1p20V_25C``). A read costs 36.01 pJ at
A_CLK, a write 42.32 pJ at B_CLK, and each macro leaks 0.32 uW. The script
gives two figures for each window:

* from the accesses: every cycle priced by its real pin state, which is
  what the Liberty's energies describe;
* with independent pin duties: each ``when`` state of the clock pin weighed
  by the product of the separate duties of A_MEN, A_REN and A_WEN (and of
  the B pins).

========================= ================ ====== ========== =========== ==========
window                    reads / writes   cycles accesses   independent sign-off
                                                  (mW)       (mW)        (mW)
========================= ================ ====== ========== =========== ==========
whole workload, 8.695 ns  66,724 / 70,820  34,221 18.15      4.73        4.8 (e2)
sustained traffic         18,110 / 18,088  2,788  58.47      47.59       47.88 (t1)
one memory test           40,952 / 40,960  6,147  60.02      50.09       51.2 (e2)
whole workload, 8.000 ns  66,795 / 70,891  34,953 19.33      4.94
sustained traffic         18,125 / 18,108  2,798  63.39      51.48
one memory test           40,952 / 40,960  6,147  65.24      54.45
========================= ================ ====== ========== =========== ==========

Sign-off's macro power follows the second figure in all three windows that
it ran, within 0.1 to 1.1 mW, which is about what the address and data pins
add (the script leaves them out). The bank wrapper drives A_MEN and A_REN
from one net, and B_MEN and B_WEN from another, and the figures match a
power step that treats them as independent. This is inferred from the
figures of the three windows; the power step's source was not read. A bank that reads in a fraction p of the cycles is
therefore charged p squared of its read energy, not p. Over the sustained
traffic (p about 0.81) sign-off is 18% below the access figure, and over the
whole workload (p about 0.25) it is 74% below. The whole run's 4.8 mW of
run e2 is thus low for two reasons: the passes take three quarters of the
run, and sign-off's weighting takes most of the rest. Read the access
figure as the SRAM power that the traffic draws, and sign-off's figure as
its own estimate.

The plan's 50 and 55 mW priced 6.9 updates a cycle at the slow corner's
energies (29.17 and 35.05 pJ). At sign-off's typical corner and the 6.49
updates a cycle that reach the SRAMs, the traffic draws 58.5 mW at 115 MHz
and 63.4 mW at 125 MHz. With the access figure in place of sign-off's, the
block would draw about 85 mW over the sustained traffic at 115 MHz, and the
drop would scale to about 0.061%, still far inside 2%.

Not checked
-----------

* The grade has no routed layout yet, so its three windows have no sign-off
  figures. Its traffic configuration and the 8.000 ns predictions above are
  ready for its run.
* The figures of run e2 (whole workload, memory test) and run s4 were taken
  from their records and not rerun. Run s4 kept no SRAM figure.
* The power step's weighting of the ``when`` states was inferred from the
  three windows whose figures it matches. Its source was not read.
* Address and data pin energies of the SRAMs, and glitch power, which
  sign-off leaves out.
* Windows of other seeds, and frames after the first.
