Design review
=============

The plan was reviewed before design work by readers who had no part in it,
given only the requirements and the plan. Each finding below was fixed in
the plan or in the specification, and each is covered by a test or a run.
A second reading of the plan added the findings S1 to S3. Reading the
signed-off layout of run s3 and its records as chip integration would take
them added the later findings L1 to L6. The memory test of release 1.1 and
the plans of releases 1.2 to 1.4 had reviews of their own, in the sections
below.

The testbench runs are named by their plusargs (for example ``test=markers``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A frame-end beat with a stamp for a bin that the pass reads next can
       be written after the pass has read and cleared the word. The drain
       bound also left out the held and skid beats.
     - The pass starts only when the end beat is fully granted and the
       ingress, queues and pipelines up to the last write are empty. The
       drain is bounded by 35 + ``QUEUE_DEPTH`` cycles, because the
       ingress holds four beats (input, skid, binning and held beat).
     - ``test=markers`` (end beat with stamps after an idle bus, end beat
       with a full queue and skid); stamp-flow model.
   * - R2
     - high
     - Two updates to the two bins of one word, three cycles apart: the
       later one reads the word at the edge where the earlier one writes
       it. A compare on the bin address misses the match.
     - Whole 32-bit words are forwarded, compared on the 9-bit word
       address, and written with the full mask.
     - ``test=hazards``; bank-pipeline model with a corrupting same-edge
       read; the testbench's SRAM model corrupts that read.
   * - R3
     - high
     - With a large pulse count, a 12-bit absolute quotient rounds most
       bins of a dim pixel to zero, and the center of mass is wrong.
     - Normalized quotient (mantissa and exponent) and a 39-bit weight,
       so every bin with counts keeps 12 significant bits.
     - Reference model error sweep; ``test=arithmetic`` (low counts with
       N near 2^24).
   * - R4
     - high
     - Empty bins after the pulses run out meet the saturation test, N = 0
       saturates every bin, a dark pixel divides by zero, and a result
       below the zero offset wraps.
     - H = 0 gives weight 0, saturation only for H > 0 on a signed
       difference, S0 = 0 gives lifetime 0, clamp at 0.
     - Reference model self-test; ``test=arithmetic``.
   * - R5
     - high
     - A reset of one domain during a register read or a pass loses the
       response or shifts the pixel words.
     - Either reset clears the transaction state through its synchronized
       copy, every accepted read gets one response, frames start with a
       header, and a link reset drops the rest of a frame.
     - ``test=core_reset``, ``test=link_reset``, ``test=reset_sweep``.
   * - R6
     - medium
     - A second start inside a frame reloads the shadow settings, an end
       outside a frame runs a pass, and both markers in one beat have no
       order.
     - Marker rules of the specification: errors are dropped and counted,
       both markers are end then start, the start held until the pass ends.
     - ``test=markers``; stamp-flow model.
   * - R7
     - medium
     - At a queue depth of 4 the sustained rate is 5.6 updates a cycle,
       under the floor of 6.0.
     - Depth set between 7 and 16, free slots count the cycle's dequeue.
     - Allocation model at every depth; ``test=workload`` figure
       ``sustained_updates_per_cycle``.
   * - R8
     - medium
     - A release loop that crosses the block twice in one cycle cannot
       close at 115 MHz.
     - Held beat, arbiters and occupancy copies sit together; only grants
       cross, one way.
     - Placed timing report of the crossbar paths; ``test=conflict_free``
       figure ``conflict_free_updates_per_cycle``.
   * - R9
     - high
     - Rotated SRAMs have horizontal Metal4 supply bars that horizontal
       Metal5 straps meet only by chance.
     - A macro grid of TopMetal1 straps across the bars with stacked vias,
       one in the periphery band.
     - Unconnected-supply check after the power grid; sign-off grid and ir
       items.
   * - R10
     - medium
     - An SRAM clock lead of 0.4 ns breaks the 0.6 ns skew limit, and SRAM
       input hold needs delay on about 700 pins.
     - SRAM clock pins balanced with the flops, lead at most 0.1 ns; hold
       buffers budgeted.
     - The project's skew and insertion script over every sink; hold at
       slow and fast in sign-off.
   * - R11
     - medium
     - Every buffer pin is on Metal1, so a trunk report of Metal4 and
       Metal5 only can never be clean.
     - A pin's via stack up to Metal4 is pin access; any other trunk wire
       below Metal4, above Metal5 or under double width fails.
     - Trunk report after clock tree synthesis and routing, seen to fail on
       a trunk net routed on Metal3.
   * - S1
     - high
     - A reset of one domain clears its FIFO pointer at once, and the
       other side can see the pointer before it sees the reset, then
       offers a stale word.
     - Each side clears its pointer, request and acknowledge only while it
       is blocked and sees the other side blocked. The minimum reset length
       covers the sequence.
     - ``test=reset_sweep``, ``test=core_reset``.
   * - S2
     - high
     - A read aborted by a core reset has nowhere to get its error
       response from, and the two-bit type has no code for it.
     - The decoder keeps the outstanding read in link flops and sends the
       error response itself. The error is a bit of the register response.
     - ``test=core_reset``.
   * - S3
     - medium
     - A frame start between two related register writes measures the
       frame with a mixed set of settings.
     - A COMMIT register. A frame start copies all settings together, and
       only after a commit.
     - ``test=config``.
   * - L1
     - high
     - The trunk rule stopped at clock gates. The flow and the trunk report
       called a net a trunk only when it drove a buffer or an inverter, so
       a net that fed a clock gate was routed as a leaf net. In run s2 only
       98 of the 185 clock gates were fed by a listed trunk net, and on the
       layout of run s3 the corrected report fails 18 trunk nets routed on
       Metal2 and Metal3 or at single width.
     - One definition in the flow and the report: every clock net that
       loads a buffer, an inverter or a clock gate is a trunk net, and a
       leaf net loads flops and SRAM clock pins alone. The report's header
       states it.
     - Trunk report on runs c1, c3 and s4 (all 185 gates fed by trunk
       nets, none failing); ``check-selftest`` with a gate-fed net on
       Metal2, which the report fails.
   * - L2
     - medium
     - Layout gave every tied SRAM pin a tie cell of its own: 2,050 cells,
       5.8% of the 35,476 placed cells of run s3.
     - Tied SRAM pins are grouped along each pin edge, up to eight pins of
       one level within 40 um and at least 2 um apart on one tie cell
       beside them.
     - Runs c2 and c3 (placed cells, tie wire and channel wire before and
       after; c2 found the Metal2 notch that the 2 um gap avoids);
       equivalence, scan flush and sign-off of run s4.
   * - L3
     - medium
     - The README gave "met" for the link clock and "constrained" for the
       port budgets, with no figure.
     - Worst setup slack of each path group, shift setup and hold, the
       five worst hold endpoints at both corners and the worst data and
       clock slew, read from the sign-off run's netlist and parasitics.
     - ``make path-groups`` on run s4, which fails when a group matches no
       path or its worst slack differs from sign-off's; excerpts in the
       run record.
   * - L4
     - medium
     - The round-robin order of the bank arbiters was not checked, so a
       mutant with one arbiter's pointer not stepping survived.
     - The testbench, compiled with ``CROSSBAR_ORDER_CHECK``, compares
       every bank arbiter's grants with the rotation of the specification's
       crossbar section each cycle. Sign-off's runs may reach only the
       ports, so ``make crossbar-order`` runs it on the RTL.
     - ``make crossbar-order`` in run s4; its self-test plants the
       pointer mutant in every arbiter, and every run fails.
   * - L5
     - low
     - The specification's limits file gave the size as 64,000, twice the
       planned 32,000, where the sign-off command reads the planned size.
     - The limits file gives 32,000 and adds the frozen outline's area as
       a goal. The project's own pending row for it is removed.
     - Size and goal checks of sign-off in runs c2, c3 and s4.
   * - L6
     - medium
     - The order check of L4 failed on the frozen RTL: every bank arbiter
       served its lanes from lane 0 in every cycle, against the
       round-robin order that the requirements and the crossbar section
       state. Its pointer update marked the lanes above the last grant as
       behind, where the lane order expects those below the pointer. No
       port shows the order.
     - The pointer update marks the last lane granted and those below it
       (commit 82c1ff7).
     - ``make crossbar-order``: eight of eleven runs failed before the
       fix, none after; the whole sign-off of runs c3 and s4 on the new
       RTL.

Memory test plan (release 1.1)
------------------------------

The memory test section of the plan was reviewed before its RTL was
written. A first reading, given only the requirements, the plan and the
kit's SRAM views, was cut off after it had reported two findings, M1 and
M2. Two further findings of that reading were lost and are not known. A
second reading with the same material, which knew of M1 and M2, found M3
and the power figure behind M6. M4 and M5 were found while the plan was
being fixed. The SRAM address and data budgets, the wire delay of the two
broadcast bits and the fit of the ECO to the frozen layout were recomputed
and held. The fixes below are those of the release 1.1 RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - ``stamp_ready`` is high while the core is idle, so a beat can
       transfer at the edge of the request's cycle. A frame-start beat with
       stamps then takes the write stage from the test, whose next element
       fails a good SRAM, and the frame loses its first beat's counts. A
       frame-end beat still in the ingress lets a pass start under the
       test.
     - Two-step request in ``mem_test``. Any of ``frame_open``,
       ``start_held``, ``pass_request``, ``pass_busy`` and ``clear_busy``
       (``busy_now``) refuses at once. Otherwise ``pending`` and
       ``stamp_hold`` hold ``stamp_ready`` low through the ingress, and at
       ``drain_done`` the same terms decide between ``start_now`` and
       ``refuse_now``. The lifetime engine sees the drain only while no test
       runs (``engine_drain_done`` in ``flim_engine``).
     - Memory test runs of the release 1.1 testbench: a request in the same
       cycle as a frame-start beat and as a frame-end beat, and a request
       in each busy state.
   * - M2
     - medium
     - With the status flops clocked only while the test runs, a request
       refused after a passing test leaves 0x0002, which reads as a pass. A
       taken request after a refusal that keeps bit 3 reads as running and
       refused.
     - The status flops of ``mem_test`` have a gate of their own, enabled
       by ``status_update`` (a taken request, ``refuse_now``, ``end_now``
       or a mismatch). A taken request clears ``finished``, ``failed``,
       ``fail_banks`` and ``first_fail`` and loads ``refused`` from
       ``busy_now``, and ``refuse_now`` sets it.
     - Testbench cases: a refusal after a passing test, and a taken request
       after a refusal.
   * - M3
     - high
     - If test reads were forwarded like stamp reads, every read of the four
       read-and-write elements would return the word that its own write is
       about to store, because that write follows the read by one cycle. A
       good chip would report fail bits 0xFF, and 4,096 of each bank's 5,120
       reads would never look at the SRAM.
     - No change was needed. ``bank_pipeline`` sets ``match_write``,
       ``match_hist1`` and ``match_hist2`` only for a stamp read
       (``read_stamp``), and ``eng_rd_data`` is ``rd_q``, so a test read
       always returns the SRAM's word. The gate on the match bits that the
       plan called for was left out.
     - The memory test pattern of the Murphi bank pipeline model; the
       testbench's clean-memory run with forwarding active just before the
       request; the planted-fault runs.
   * - M4
     - high
     - At an element boundary, such as ascending r1,w0 ending with a write
       of word 511 and descending r0,w1 starting with a read of it, the
       first read meets the last write on one edge or is forwarded from it.
       That word is then untested, or reads the macro's unresolved word.
     - ``mem_test`` sets ``gap`` before elements 3 and 5, which start on
       the word written last, so their first read comes one edge after that
       write. Test reads are not forwarded (M3).
     - Faults planted at words 0 and 511, each found by the element that
       starts there.
   * - M5
     - medium
     - A 32-bit test word bus from the unit in the southeast to all eight
       channels adds 256 long nets to channels that already carry the stamp
       bus and the clock trunks.
     - ``mem_test`` broadcasts ``clear_value`` and ``clear_alternate``, and
       each ``bank_pipeline`` forms ``clear_word`` from them and
       ``eng_clr_addr[0]``.
     - The ECO's incremental global route (no overflow beyond release
       1.0's own, every gcell edge with free tracks), no router marker,
       and the trunk report with 638 trunk nets and none failing on the
       ECO layout (run e2).
   * - M6
     - medium
     - The test reads and writes all eight SRAMs in every cycle of its
       read-and-write elements, about 59 mW of SRAM power by the Liberty
       energies, against 4.8 mW in the functional workload on which power
       and IR drop were signed off.
     - Power and static IR drop are judged on the memory test run as well
       as on the workload.
     - Sign-off power and static IR drop over one whole memory test in the
       ECO configuration, 67.7 mW and 0.042% (run e2), and on the
       functional workload of the same layout, 24.8 mW and 0.035%
       (``flim_engine-mem_test-workload``).

125 MHz grade plan (release 1.2)
--------------------------------

The plan's section on the 125 MHz grade was read by one reviewer with the
requirements, the plan, the path-group reports of runs s4 and e2, the
specification's clocking and timing budget sections, release 1.0's clock
tree stage, the functional constraints and the limits, hunting failures
against the budgets, at limits and at mode changes. It reported five
faults, each checked against the reports and fixed in the plan. The read
budget of 0.148 ns, the port budgets, the crossings, reset release, the
scan port budgets, the hold gain at the SRAM inputs and the memory test's
49.2 us were recomputed and held.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The budget took release 1.0's slacks, but the grade carries release
       1.1's function. From run e2 the SRAM read lands at -0.276 ns and the
       forwarding loop at +0.300 ns at 8.000 ns.
     - Budget rebuilt from run e2, the forwarding loop treated as a
       near-critical group.
     - Run g1, the first placement with the tree at 8.000 ns: the read at
       -0.167 ns (-0.230 ns on the global routes), the forwarding loop at
       +0.888 ns, every group against the estimate in the run record and
       the specification's budget table; run s6 at sign-off.
   * - G2
     - high
     - Leading the block's mean while sharing the last buffer with its own
       ``rd_q`` flops moves launch and capture together, so the read gains
       nothing and only SRAM input setup and skew lose.
     - Each SRAM clock pin leads its own 32 ``rd_q`` flops, which stay near
       the mean, with launch and capture shared down to the branch's feed
       net (``flow/sram_lead.tcl``). The unshared part's pessimism is
       counted: the read gains 0.846 of the lead.
     - Run g2: leads of 0.26 to 0.34 ns per bank, the read at +0.190 ns and
       the forwarding loop, which starts at ``rd_q``, at +1.172 ns at
       sign-off (run s6), with the launch and capture arrivals of each
       bank in the grade's stage report.
   * - G3
     - medium
     - Release 1.0's rule holds the SRAM clock lead to 0.1 ns, so the
       grade's clock check would fail on the lead the grade needs.
     - The grade's lead window of 0.15 to 0.46 ns over the own ``rd_q``
       flops, derived in the specification (section Clock schedule),
       replaces the rule for the grade only.
     - ``make grade-clock-report`` passes on the grade (skew 0.439 ns,
       insertion 2.072 ns, 16 pins in the window), and
       ``make grade-clock-selftest`` sees it fail on release 1.1's
       balanced SRAM clocks (leads of -0.202 to +0.052 ns).
   * - G4
     - medium
     - At 6.0 to 6.9 updates a cycle the SRAMs draw about 50 to 55 mW,
       but the sign-off workload spends most of its time in frame-end
       passes and shows 4.8 mW of SRAM power.
     - Power and static drop are judged over three windows: the whole
       workload run, its sustained traffic and one whole memory test.
     - Run s7: sign-off power and IR drop of the grade in each window,
       with the SRAM power of each explained from its access counts and
       the Liberty energies (run t1, ``make sram-power``). Run t1 gives the
       traffic window of releases 1.0 and 1.1 too.
   * - G5
     - medium
     - A fresh synthesis of release 1.1's function in release 1.0's
       outline starts above the 52% that the floorplan check holds.
     - The outline stays release 1.0's, and the grade's utilization is a
       figure derived from it (52.34%), reported and not held to 52%.
     - ``make grade-check-floorplan``: outline, SRAM keep-out, pin sides
       and pin order equal to release 1.1's final layout, with its
       self-test on a layout with two pins swapped and one with the
       outline moved.

Area recovery plan (release 1.3)
--------------------------------

The plan's area recovery section was read by one reviewer with only the
requirements and the plan, hunting failures against the budgets. It
reported five faults, each worked in numbers and fixed in the plan. The
cell and area goals, the reset release tree against the 8.000 ns bound in
``shift`` and the outline at about 55% utilization were recomputed and
held, and no timing exception was added.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - high
     - A power goal of 26.3 mW against release 1.2's 26.29 mW leaves about
       10 uW, the power of one clock leaf buffer, so a layout with fewer
       cells but another clock tree can fail a locked goal.
     - The locked goal is 26.5 mW, release 1.2's figure plus 0.8%. The
       traffic and memory test windows are held within 1% of release
       1.2's.
     - Run s8: sign-off's power goal over the whole workload and the two
       window runs of release 1.3, against release 1.2's figures of run
       s7.
   * - A2
     - medium
     - A margin set from the 0.028 ns between the flow and sign-off plus a
       guard g gives sign-off about g - 0.017 ns, a hold failure for a
       guard under 17 ps.
     - The margin is the whole loss from the repair target to sign-off at
       each corner (0.045 ns at the fast corner) plus a stated guard, and
       both losses are traced. The guard is release 1.2's +0.055 ns, so
       the margin stays 0.100 ns on the global routes.
     - Run b2 traces both losses per endpoint; run s8 gives fast and slow
       corner hold at sign-off; the specification's hold margin section
       derives the figure.
   * - A3
     - medium
     - Recovery picks paths by large setup slack, which are short paths,
       after the last hold repair, and a removed buffer can shorten a
       fastest path by about 0.04 ns.
     - The recovery step runs before each stage's hold repair, leaves hold
       cells alone, and hold is repaired again after it.
     - The recovery lines of the clock tree and ECO logs (removed and
       resized cells by kind); hold at both corners in run s8.
   * - A4
     - medium
     - Release 1.2's lead window kept while the tree is rebuilt passes an
       offset that leaves the read near +0.05 ns, and its upper end has
       9 ps to spare if the flops' spread grows.
     - The window is derived again from release 1.3's tree at sign-off:
       the lower end from the read at release 1.2's +0.190 ns, the upper
       end from 0.6 ns less the measured spread.
     - The grade's clock check with release 1.3's window, with its
       self-test on release 1.1's balanced SRAM clocks; the read per bank
       in run s8.
   * - A5
     - medium
     - Design repair cells fix transition, load and fan-out, which slack
       does not measure, and removed after routing they can break the
       slew limit with no repair after them.
     - Only setup repair cells are recovered by slack. Design repair,
       port, tree and tie cells are kept from the recovery, and the
       limits are repaired after it at every stage.
     - Sign-off's slew, load and fanout checks in run s8, and the
       recovery lines of the stage logs.

Compact outline plan (release 1.4)
----------------------------------

The plan's section on the compact outline of the 125 MHz grade was read by
two reviewers. They reported eight findings, C1 to C8. Seven were fixed in
the plan or the specification, and C5 needed no fix, since the figure it
questioned was release 1.3's guard. The covering runs are those of
layout k11, signed off in run s11. Layout k13 is k11 with the ECO's last
routing step added (the grid's pads guarded where a trunk was narrowed);
run s13 signed it off with the same figures, power windows and check
lines but the trunk report, which now passes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - The upper end of the lead window was only 0.6 ns less the flops'
       spread after their mean (0.436 ns), and the setup bound of the SRAM
       input paths was gone. A lead of 0.43 ns passes the clock check, but
       the paths from the queue head to port A and from ``wr_q`` to port B
       lose the whole lead in setup.
     - The upper end is the smaller of the skew bound and the setup
       allowance of the SRAM input paths (slack plus lead), read bank by
       bank at the first placement with the tree. The area recovery leaves
       those paths alone below that allowance (2.84 ns,
       ``RECOVERY_SRAM_INPUT_GUARD``).
     - Run s11: the window is 0.242 to 0.410 ns, the skew bound binding
       (a spread of 0.190 ns) under a least allowance of 2.81 ns (bank 5,
       the queue's count into ``A_MEN``). The clock check passes at both
       corners with leads of 0.318 to 0.359 ns, and its self-test fails on
       release 1.1's balanced SRAM clocks, whose leads lie below the
       window. No lead above the upper end was tried. At sign-off the
       least allowance is 2.86 ns (bank 6, the same path).
   * - C2
     - low
     - The floorplan check was to hold 60% utilization within a tolerance,
       while the outline is fixed at 330 rows, so the check would fail a
       layout in the right outline whose netlist is of another size.
     - The check holds the fixed outline (330 rows, the die, the keep-out
       by its size) and reports utilization. The specification derives
       59.93% from release 1.2's netlist.
     - ``make compact-check-floorplan`` on layout k11 passes 17 items and
       reports 59.53% (run s11). Its self-test fails on a release 1.4
       floorplan with the keep-out by fractions (keep-out rows) and on
       release 1.2's outline (fixed outline).
   * - C3
     - low
     - The 13% rise in power density is a die average. Over the
       standard-cell region, which shrinks from 2.04 to 1.62 mm2, it rises
       by about 25%, most of it at the crossbar and the ingress, where a
       worst-instance figure need not show it.
     - The static drop is read at the crossbar and the ingress as well as
       at the worst instance.
     - The static drop in each of run s11's power windows, by unit with
       ``scripts/drop_by_unit.py`` (``make compact-drops``): at the
       crossbar and the ingress 0.021% and 0.026% over the sustained
       traffic and 0.017% and 0.013% over the memory test, against a worst
       instance of 0.043% and 0.056% (run s11).
   * - C4
     - low
     - The plan gave 53.5% for release 1.1's function in release 1.0's
       outline, where the floorplan check measures 52.34%.
     - The section gives 52.34%.
     - The floorplan check's report on release 1.2's layout, 52.34% (run
       s6), beside release 1.4's 59.53% (run s11). Run s12 runs both again
       from a clean clone.
   * - C5
     - high
     - The fast-corner hold target of +0.055 ns looked as if it undid
       release 1.3's hold step.
     - No fix was needed. +0.055 ns is release 1.3's guard, the margin on
       the global routes stays 0.100 ns, and release 1.3 signs off at
       +0.059 ns. Release 1.4 traces the loss again on its layout.
     - Run s11: hold at sign-off is +0.084 ns fast and +0.289 ns slow. On
       the saved stages the fast corner falls from the repair target of
       +0.100 ns to +0.050 ns at the ECO's extraction, a loss of 0.050 ns
       against release 1.3's 0.045 ns. The points inside the stages,
       traced on the signed layout by ``make compact-hold-trace-stages``
       (run s13), give the same loss.
   * - C6
     - medium
     - The watched paths left out the engine's and the memory test's read
       and clear addresses into the westmost SRAMs, which lose the whole
       lead as well.
     - These paths are on the watched list from the first placement on,
       and they count in the upper end's setup allowance.
     - ``make compact-sram-inputs`` and ``make
       compact-sram-inputs-signoff``: the worst path into each bank's SRAM
       inputs by source, at the first placement with the tree and at
       sign-off (run s11). The least allowances are 2.81 and 2.86 ns from
       the queue, 5.64 and 5.58 ns from the write stage, 4.37 and 4.46 ns
       from the engine and 3.50 and 3.18 ns from the memory test.
   * - C7
     - low
     - The power windows were to stay at or below release 1.3's while the
       clock tree is rebuilt, so a new tree that draws slightly more would
       fail them.
     - The windows are held within 1% of release 1.3's.
     - The two window runs of run s11: 80.97 mW over the sustained traffic
       (release 1.3: 80.65 mW, +0.39%) and 73.55 mW over one memory test
       (73.19 mW, +0.49%).
   * - C8
     - low
     - The outline was solved from release 1.2's netlist, while release
       1.3's steps synthesize at the greatest effort, so the stated
       utilization was not that of the netlist laid out.
     - Release 1.4 lays out release 1.3's netlist, and the outline stays
       solved from release 1.2's. The specification states the
       utilization of the netlist laid out.
     - The floorplan check's utilization line on layout k11 (run s11):
       1,684,455 um2 over 2,829,550 um2 of free core, 59.53%, read from
       the synthesis report that it names. That build's synthesized
       netlist is the same file as release 1.3's.
