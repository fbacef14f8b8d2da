Run e1: first sign-off of the memory test ECO
=============================================

Run e1 is the first whole sign-off of release 1.1, built at commit 3873de8
with ``make eco-signoff FLOW_THREADS=8 SYNTH_THREADS=8`` on release 1.0's
routed database, which is unchanged (its DEF has the same checksum as in
run s4's build). It gave SIGNOFF FAIL. Twenty-five checks passed, among
them equivalence, the RTL check, structure, crossings, slack in both
modes at every corner, clocks, electrical, routing, antenna, gate-level
simulation, mutants, DRC and LVS. ``runs/e1/signoff_summary.txt`` has the
verdict lines.

Before the run the goals were set from the ECO's plan: at most 2,000
cells added, from the 1,414 cells of the cone copy and about 500 tree and
repair cells, and at most 3,600 nets rerouted, from the 2,451 nets that the
copy touches. The plan of the architecture had estimated 800 to 1,000
cells.

Failures and causes
-------------------

.. code-block:: text

   FAIL  parasitics   195 of 35500 loaded nets have no or partial parasitics
                      (unrouted or open?): clknet_leaf_0_eco__00541_, ...
   ERROR frozen       openroad exited with 1: Error: incompatible database
                      schema revision 0.139 > 0.129
   ERROR power        power.workload is plusargs, or one of the bench's runs
   ERROR goals        this run measured no figure cells_added
   ERROR record       runs/signoff.csv has no row for flim_engine-mem_test

* Parasitics: the new cells and nets were created with bare brackets in
  their names (``u_mem_test.first_fail[13]$_DFFE_PP0P_``), where the
  database holds the escaped names it read
  (``g_bank\[0\].u_pipeline...``). The written netlist then declared
  ``eco_u_mem_test.address`` as a bus, and the sign-off timer could not
  join the parasitics of every net touching a new register to its pins.
  The copy stage now escapes the brackets of every new name. The same fault
  made the path-group report differ from sign-off in shift mode (3.901
  against 4.204 ns on a reset release path), because the nets behind
  ``u_mem_test.address[4]/RESET_B`` fell back to estimated loads.
* Frozen: the start database was named as release 1.0's ``.odb``, which
  the sign-off's timer cannot read. The table now starts from the routed
  DEF. Its first version also listed ``FILLER_*``, which matches no change,
  and the fill is left out now.
* Power: a run is named by all its plusargs. The workload is now the whole
  run name, and two FIGURE lines of the testbench mark one whole memory
  test as the window.
* Goals failed only because the frozen check did not run. Record had no row
  before the first ``--record`` run.
* The project's floorplan check could not read the placed ECO layout,
  which, unlike release 1.0's placed DEF, holds routing with patches
  written as one rectangle. The parser now reads both forms, and the check
  passes with 14 items.

Layout figures
--------------

The trunk report, the clock report, the gating share, the scan flush, the
four-state reset run and the crossbar order check passed on this layout.
The fixes change names only, so run e2's layout has the same cells,
places and timing (+0.375 ns setup and +0.087 ns hold in the flow's last
report, the same in both).
