Runs
====

Each row is one run of the flow. A run that decided something has a record
beside this file. Slack figures are at the aged slow corner unless a column
says otherwise. Figures before clock tree synthesis use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - p1
     - 38b35f7 (QUEUE_DEPTH 8)
     - detailed placement
     - +0.611
     - 0.000
     - not timed
     - 31 gcell edges over adjusted capacity (estimate)
     - not run
     - 537,202 + 1,205,201 SRAM
     - 34,341 synthesized

   * - r1
     - 7853937 (QUEUE_DEPTH 7, gated RTL)
     - final (routed, filled, GDS)
     - +0.459 (sign-off, extracted)
     - 0.000
     - +0.096 (fast corner)
     - none
     - 0 router markers, kit DRC clean
     - 626,110 + 1,205,201 SRAM
     - 35,555 placed
   * - s1
     - 15a8f3f
     - sign-off FAIL (electrical, gatesim, record)
     - +0.434
     - 0.000
     - +0.082
     - none
     - 0
     - 625,920 + 1,205,201 SRAM
     - not read
   * - s2
     - 88cc523
     - sign-off PASS
     - +0.442
     - 0.000
     - +0.080
     - none
     - 0
     - 626,142 + 1,205,201 SRAM
     - 35,476 placed
   * - s3
     - 7ae031b (clean clone)
     - sign-off PASS
     - +0.442
     - 0.000
     - +0.080
     - none
     - 0
     - 626,142 + 1,205,201 SRAM
     - 35,476 placed
   * - c1
     - 02d68f2 (trunk rule through clock gates)
     - final (routed, filled, GDS), not signed off
     - +0.432 (flow, extracted)
     - 0.000
     - +0.076 (flow, fast corner)
     - none
     - 0 router markers
     - 626,146 + 1,205,201 SRAM
     - 35,480 placed
   * - c2
     - 51d87be (shared SRAM ties)
     - sign-off FAIL (drc)
     - +0.425
     - 0.000
     - +0.084
     - none
     - 6 (M2.b)
     - 615,060 + 1,205,201 SRAM
     - 33,599 placed
   * - c3
     - 02a54be (rotating arbiters, tie gap, trunk pins off the grid)
     - sign-off PASS
     - +0.447
     - 0.000
     - +0.102
     - none
     - 0
     - 612,649 + 1,205,201 SRAM
     - 33,756 placed
   * - s4
     - 70c13d4 (clean clone, release 1.0)
     - sign-off PASS, release bars PASS, hand-off PASS
     - +0.447
     - 0.000
     - +0.102
     - none
     - 0
     - 612,649 + 1,205,201 SRAM
     - 33,756 placed
   * - e1
     - 3873de8 (memory test ECO on s4's database)
     - sign-off FAIL (parasitics, frozen, power, ir, goals, record)
     - +0.375 (flow, extracted)
     - 0.000
     - +0.087 (flow, fast corner)
     - none beyond release 1.0's
     - 0
     - 630,219 + 1,205,201 SRAM
     - 35,042 placed
   * - e2
     - 855f842 (escaped names, frozen from the DEF)
     - sign-off PASS, project checks PASS
     - +0.419
     - 0.000
     - +0.101
     - none beyond release 1.0's
     - 0
     - 630,219 + 1,205,201 SRAM
     - 35,042 placed
   * - s5
     - 00aa9a4 (clean clone, release 1.1 and release 1.0 rebuilt)
     - sign-off PASS for both, release bars and hand-off of 1.1 PASS
     - +0.419 (1.1), +0.447 (1.0)
     - 0.000
     - +0.101 (1.1), +0.102 (1.0)
     - none beyond release 1.0's
     - 0
     - 630,219 + 1,205,201 SRAM (1.1)
     - 35,042 placed (1.1), 33,756 (1.0)
   * - g1
     - 77014f8 (release 1.2 at 8.000 ns, balanced SRAM clocks)
     - global route; stopped at the route stage's gate
     - -0.230 (global route)
     - -34.711
     - +0.224 slow, +0.100 fast (flow estimate)
     - none
     - not run
     - 626,986 + 1,205,201 SRAM (tree)
     - 28,982 synthesized
   * - g2, s6
     - 960e6b3 (SRAM clocks leading their rd_q flops), 2802327 (window)
     - sign-off PASS with ``--record``, release bars PASS
     - +0.190
     - 0.000
     - +0.055 (fast corner)
     - none
     - 0
     - 628,049 + 1,205,201 SRAM
     - 34,992 placed
   * - t1
     - 56081b0 (layouts of s5)
     - power and IR drop over the sustained traffic window, 1.0 and 1.1
     - not run
     - not run
     - not run
     - not run
     - not run
     - as s5
     - as s5
   * - s7
     - 2802327 (clean clone, releases 1.0, 1.1 and 1.2)
     - sign-off PASS for all three, grade's power windows and every project check PASS
     - +0.447 (1.0), +0.419 (1.1), +0.190 (1.2)
     - 0.000
     - +0.102 (1.0), +0.101 (1.1), +0.055 (1.2)
     - none
     - 0
     - as s4, s5 and s6
     - 33,756 (1.0), 35,042 (1.1), 34,992 (1.2)
   * - b1, b2
     - 93e9456 (layouts of s6 and s4)
     - release 1.2's added cells by stage and cause, and its hold traced
     - as s6
     - 0.000
     - as s6
     - as s6
     - as s6
     - as s6
     - as s6
   * - a1 to a21
     - working trees between 93e9456 and a7db830 (release 1.3 attempts)
     - final stage, flow figures only
     - +0.069 to +0.189 (flow)
     - 0.000
     - +0.064 to +0.081 (fast corner, flow)
     - none
     - 0 router markers
     - 613,338 to 623,976 + 1,205,201 SRAM
     - 32,832 to 34,406 placed
   * - s8
     - a7db830 (layout), 9f554b3 (pending rows)
     - sign-off OPEN with ``--record``, the cell area goal open
     - +0.190
     - 0.000
     - +0.059 (fast corner)
     - none
     - 0
     - 617,228 + 1,205,201 SRAM
     - 33,395 placed
   * - s9
     - 4898560 (clean clone, releases 1.0 to 1.3)
     - the four layouts rebuilt to the same final DEFs; sign-off PASS for 1.0 and 1.2, 1.1 PASS on a rerun after the machine ran out of memory; 1.3 failed only its record check, whose row came after the clone's commit, with the cell area goal open; every project check PASS
     - +0.447 (1.0), +0.419 (1.1), +0.190 (1.2), +0.190 (1.3)
     - 0.000
     - +0.102 (1.0), +0.101 (1.1), +0.055 (1.2), +0.059 (1.3)
     - none
     - 0
     - as s4, s5, s6 and s8
     - 33,756 (1.0), 35,042 (1.1), 34,992 (1.2), 33,395 (1.3)
   * - m1
     - 2b23b5f's build folder, with ``scripts/signoff_jobs.py`` of 3d627b0
     - the four sign-off runs and four power runs, two at once, each run's peak memory and wall time; 1.0, 1.1, 1.2 PASS, 1.3 OPEN (cell area), record check passed on 1.3
     - as s9
     - 0.000
     - as s9
     - none
     - 0
     - as s9
     - as s9
   * - h1
     - 4301b07 (scripts), layouts a19 and s8, trial layout h1
     - the hold padding spread traced to the clock tree builder's pick of inverter pairs; one layout with buffers only, flow figures, not signed off
     - +0.172 (h1, flow)
     - 0.000
     - +0.064 (h1, fast corner, flow)
     - none
     - not routed to sign-off
     - 613,233 (h1) + 1,205,201 SRAM
     - 32,927 placed (h1)
   * - s10
     - 9b468f7 (clean clone, releases 1.0 to 1.3)
     - ``make signoff`` with two sign-off runs at once, 80.6 min, exit 0: the four layouts to the same final DEFs; 1.0, 1.1, 1.2 PASS, 1.3 OPEN (cell area) with its record check passed; peaks 12.8 to 13.9 GiB; every project check PASS
     - +0.447 (1.0), +0.419 (1.1), +0.190 (1.2), +0.190 (1.3)
     - 0.000
     - +0.102 (1.0), +0.101 (1.1), +0.055 (1.2), +0.059 (1.3)
     - none
     - 0
     - as s9
     - as s9
   * - k1
     - working tree before 9ec25b5 (release 1.4, straps at a quarter pitch, eight threads)
     - global route without overflow; detailed route stopped: no access to ten pins of bank 0 beside a TopMetal1 strap's via stack
     - +0.172 (tree stage, read)
     - 0.000
     - not reached
     - none
     - stopped
     - not reached
     - not reached
   * - k4
     - 7f602b4 (release 1.4, TopMetal1 offset 19.57 um)
     - sign-off PASS but for the record row; read 6 ps under its budget
     - +0.184 (sign-off)
     - 0.000
     - +0.080
     - none
     - 0
     - 614,090 + 1,205,201 SRAM
     - 32,814 placed
   * - k7
     - trial on 7f602b4 (SRAM pins' lead buffer buf_8)
     - final; timing group of sign-off only
     - +0.263 (sign-off)
     - 0.000
     - +0.036 (fail)
     - none
     - 0
     - not read
     - 32,722 placed
   * - k8
     - working tree after 7f602b4 (buf_8 lead pins, ECO hold margin 0.100 ns); its row was committed in 4ab49b6 and replaced by s11's
     - sign-off PASS with --record; 26.52 mW, over the project's 26.5
     - +0.262
     - 0.000
     - +0.078
     - none
     - 0
     - 624,090 + 1,205,201 SRAM
     - about 34,600 placed
   * - s11
     - 4677096 (release 1.4, layout k11)
     - sign-off PASS with --record and --release; every project check but the trunk report (2 of 464 nets)
     - +0.263
     - 0.000
     - +0.084
     - none
     - 0
     - 615,541 + 1,205,201 SRAM
     - 33,048 placed

   * - s12
     - da3e2eb (clean clone, releases 1.0 to 1.4)
     - ``make signoff``, 111.7 min, exit non-zero: the five layouts to the same final DEFs; 1.0, 1.1, 1.2, 1.4 PASS, 1.3 OPEN (cell area); peaks 12.3 to 14.0 GiB; every project check PASS but release 1.4's trunk report
     - as s10, +0.263 (1.4)
     - 0.000
     - as s10, +0.084 (1.4)
     - none
     - 0
     - as s9 and s11
     - as s9 and s11
   * - s13
     - 2f867a0 (release 1.4, layout k13: the ECO's pad guards)
     - sign-off PASS with --record and --release; every project check PASS, the trunk report with 464 nets and none failing; hand-off with its manifest
     - +0.263
     - 0.000
     - +0.084
     - none
     - 0
     - 615,541 + 1,205,201 SRAM
     - 33,048 placed
   * - s14
     - 20b8c86 (clean clone, releases 1.0 to 1.4)
     - ``make signoff``, 111.5 min, exit 0: the five layouts to the same final DEFs; 1.0, 1.1, 1.2, 1.4 PASS, 1.3 OPEN (cell area); peaks 12.1 to 13.5 GiB; every project check PASS
     - as s10, +0.263 (1.4)
     - 0.000
     - as s10, +0.084 (1.4)
     - none
     - 0
     - as s9 and s13
     - as s9 and s13
   * - s15
     - a1ad496 (clean clone, releases 1.0 to 1.4, sustained figure counting binned stamps)
     - ``make signoff``, 98.6 min, exit 0: the five layouts to run s14's final DEFs; 1.0, 1.1, 1.2, 1.4 PASS, 1.3 OPEN (cell area); sustained 6.529 (1.0, 1.1) and 6.502 (1.2 to 1.4); peaks 12.5 to 14.1 GiB; every project check PASS
     - as s14
     - 0.000
     - as s14
     - none
     - 0
     - as s14
     - as s14

Records
-------

* ``p1_first_placement.rst``: the first placement on the designed floorplan.
* ``r1_first_full_pass.rst``: clock trees, routing and GDS, and the first
  sign-off groups on the layout.
* ``s2_signoff_pass.rst``: the failures of the first whole sign-off run
  (s1) and the run that passed (s2).
* ``s3_release_check.rst``: the release check from a clean clone, and what
  changed before it.
* ``c1_trunk_rule.rst``: the trunk rule carried through clock gates.
* ``c2_shared_ties.rst``: shared ties on the tied SRAM pins, and the Metal2
  notches that sign-off's DRC found.
* ``c3_arbiter_and_trunk_pins.rst``: the arbiter fix, the tie gap and the
  trunk pins kept off the supply grid; the path-group figures.
* ``s4_release_1_0.rst``: release 1.0 from a clean clone, with the
  hand-off package and the release bars.
* ``signoff.csv``: the main figures of c3, written by the sign-off
  command's ``--record``.
* ``e1_memory_test_eco.rst``: the first sign-off of the memory test ECO,
  its failures and their fixes.
* ``e2_memory_test_signoff.rst``: the ECO signed off, its size against the
  plan, timing, clocks and power on the memory test and the workload.
* ``s5_release_1_1.rst``: release 1.1 from a clean clone, with release 1.0
  rebuilt beside it.
* ``t1_traffic_power.rst``: power and static drop of releases 1.0 and 1.1
  over the sustained stamp traffic, and the SRAM power of every window
  from its access counts.
* ``g1_first_placement_125mhz.rst``: the first placement of release 1.2 at
  8.000 ns with release 1.0's balanced SRAM clocks, against the plan's
  budget.
* ``g2_sram_clock_lead.rst``: each SRAM clock leading its own ``rd_q``
  flops, the steps that decided the clock tree script, and the trunk fixes.
* ``s6_release_1_2.rst``: release 1.2 signed off, its record row and
  release bars, hand-off and project checks.
* ``s7_three_releases.rst``: releases 1.0, 1.1 and 1.2 from a clean clone.
* ``b1_cell_breakdown.rst``: the cells that release 1.2's layout adds, by
  stage and cause, with the slack of every repair cell at sign-off.
* ``b2_hold_trace.rst``: release 1.2's hold slack from each repair to
  sign-off, and its hold cells traced to their paths.
* ``a1_area_attempts.rst``: the layouts that decided release 1.3's
  settings, with their cells, area and timing.
* ``s8_release_1_3.rst``: release 1.3's sign-off, its record row, windows,
  hand-off and project checks.
* ``s9_four_releases.rst``: releases 1.0 to 1.3 from a clean clone.
* ``m1_signoff_memory.rst``: the peak memory and wall time of each
  sign-off and power run, and the default of ``SIGNOFF_JOBS``.
* ``h1_hold_spread.rst``: the cause of release 1.3's hold padding spread,
  and the one layout with the fix.
* ``s10_four_releases.rst``: releases 1.0 to 1.3 from a clean clone, two
  sign-off runs at once, with each run's peak memory and wall time.
* ``j1_job_runner.rst``: the sign-off job runner failing on a killed, a
  timed-out and a silent run, its one run before its self-test left CI.
* ``k1_compact_layouts.rst``: release 1.4's layouts k1 to k13, the strap
  offset, the SRAM pins' lead buffer, the ECO's SRAM hold margin and the
  trunk report, with the ECO's pad guards that clear it (k13).
* ``x1_strip_data_flow.rst``: the macro row's position, the strip over the
  keep-out and the westmost queues, with congestion maps.
* ``s11_release_1_4.rst``: release 1.4's sign-off, record row, release
  bars, windows, hand-off, project checks and hold trace.
* ``b3_cell_breakdown.rst``: the cells that release 1.4's layout adds,
  against release 1.3's.
* ``s12_five_releases.rst``: releases 1.0 to 1.4 from a clean clone, with
  each run's peak memory and wall time.
* ``s13_release_1_4.rst``: release 1.4's layout k13 signed off with its
  record row and release bars, every project check and the hand-off.
* ``s14_five_releases.rst``: releases 1.0 to 1.4 from a clean clone, every
  check passing, with each run's peak memory and wall time.
* ``s15_binned_updates.rst``: releases 1.0 to 1.4 signed off again from a
  clean clone with the sustained figure counting binned stamps, and CI
  with the coverage check.
