Run p1: first placement
=======================

The first full-size netlist (QUEUE_DEPTH 8, 34,341 cells, 5,540 flops) was
placed on the designed floorplan: die 2744.28 x 1372.14 um, starting
utilization 51.9%, the eight SRAMs upright in four facing pairs from
x = 435.92 um. Flops were swapped for scan flops and stitched into eight
chains, then repaired and legalized. Clocks were ideal.

============================================= ==========
path (slow corner, aged, ideal clocks)        slack (ns)
============================================= ==========
worst overall                                 +0.611
divider stage 6 to stage 7                    +0.61
SRAM read to ``rd_q`` (bank 0)                +0.71
crossbar grant to queue entry (bank 3)        +1.49
forwarding loop (``write_data``, bank 5)      +2.43
============================================= ==========

The worst paths are the ones the plan budgets, and every one has margin
before the clock tree. Global routing estimated 31 gcell edges over the
adjusted capacity, all with free tracks. The synthesized cell count led to
QUEUE_DEPTH 7 for the next runs, which gives 33,431 synthesized cells.

Not run: clock trees, routing, hold, shift mode, drop.
