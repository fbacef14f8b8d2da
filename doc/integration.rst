Integration notes
=================

flim_engine is delivered as a hardened block with its GDS, LEF, Liberty
views at the slow, typical and fast corners, the scan-inserted netlist,
the SPEF, the constraints of both modes and the long-life grade set-up
scripts. ``make final`` writes them into ``build/flim_engine/final/`` and
``build/flim_engine/final/views/``.

Outline and keep-out
--------------------

The die is a 2:1 rectangle, 2698.92 x 1349.46 um. Its southwest corner, a
quarter of the width by a third of the height (0 to 674.73 um by 0 to
449.82 um), is kept free for the TDC reference PLL. The block places no
cell, routing or grid there below TopMetal2, and a 20 um halo around it
holds no cell and no grid. You can route the PLL's own wiring over the
keep-out on any layer, and over the block on TopMetal2.

Pins
----

============================== ====== ===================================================
pins                           edge   note
============================== ====== ===================================================
``stamp_*``                    south  lane i's 20 data bits and its lane valid grouped,
                                      lanes 0 to 7 west to east, east of the halo
``core_clk``, ``core_rst_n``   south  immediately east of the halo; ``core_clk`` on Metal4
``link_*``, ``link_clk``,      east   below the SRAM row, toward the readout serializer
``link_rst_n``
``scan_en``, ``test_mode``,    west   above the keep-out
``scan_in``, ``scan_out``
============================== ====== ===================================================

The stamp inputs and ``stamp_ready`` assume the TDC array abuts the south
edge (3.5 ns outside the block), and the link ports 9 ns outside on
``link_clk``. Drive every input with a cell no stronger than sg13g2_buf_4,
and load each output with at most 20 fF.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS). TopMetal2
belongs to the chip's grid. The drop figures assume that the chip's
TopMetal2 grid crosses the block's TopMetal1 straps with VDD rails at
y = 100 + 200k um and VSS rails at y = 200 + 200k um from the block origin
(k = 0, 1, ...), with a via stack at every crossing. A coarser chip grid
raises the drop. The static drop limit of the specification is 2% per rail
for the block alone; in a hierarchy the chip's own share comes on top.

Clocks and resets
-----------------

``core_clk`` (115 MHz) and ``link_clk`` (50 MHz) are asynchronous. Both
resets are active low, asserted asynchronously, and must last at least 10
``link_clk`` cycles (200 ns) with both clocks running. At power-up assert
both together. The block's core clock insertion delay is at most 2.7 ns.

Test
----

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
hold the ``core_clk`` flops and chain 7 the ``link_clk`` flops. Shift with
``scan_en`` = 1 and ``test_mode`` = 1, both clocks at 20 MHz. In
``test_mode`` the reset pins reach every flop directly, and the SRAM ports
are disabled. Change a reset only away from the shift clock edges.

SRAM BIST
---------

The SRAMs' BIST inputs are tied off inside the block, and their ``*_DLY``
pins are tied to 1. The SRAM contents are cleared by the block after each
core reset, so no memory test is needed for function.
