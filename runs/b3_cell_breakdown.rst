Run b3: the cells that release 1.4's layout adds, against release 1.3's
=======================================================================

Run b3 breaks down the cells that the layouts of releases 1.3 (run s8) and
1.4 (run s11) add to their 27,552 synthesized cells, by cause and stage,
with run b1's method. The breakdown stopped on both at first, on 902
cells that matched no cause: the planned reset release and scan enable
tree buffers, which releases 1.3 and 1.4 build before the timed placement.
Commit 8f0114d gives them a cause of their own. The commands, four
threads, about 20 s each::

   make cell-breakdown BREAKDOWN_BUILD=build/flim_engine-125mhz-area BREAKDOWN_DIR=build/t2/breakdown_area \
     BREAKDOWN_TIMING=0 BREAKDOWN_TITLE="release area"
   make cell-breakdown BREAKDOWN_BUILD=build/flim_engine-125mhz-compact BREAKDOWN_DIR=build/t2/breakdown_compact \
     BREAKDOWN_TIMING=0 BREAKDOWN_TITLE="release compact"

Every cross-check against the stage logs agreed. The tables are in
``runs/b3/breakdown_1_3.txt`` and ``breakdown_1_4.txt`` (generated).

========================================== ======= ======= ======
net cells added, by cause                  1.3     1.4     change
========================================== ======= ======= ======
setup repair                               +925    +700    -225
design repair (fan-out, slew, load)        +1,929  +2,117  +188
port buffers                               +245    +245    0
planned reset and scan enable trees        +902    +902    0
clock trees                                +1,300  +1,149  -151
hold buffers                               +654    +690    +36
delay cells                                +570    +449    -121
tie cells                                  +447    +450    +3
antenna diodes                             +1      +1      0
synthesis buffers, logic and ties          -1,130  -1,206  -76
all                                        +5,843  +5,497  -346
========================================== ======= ======= ======

The clock tree is a buffer tree in release 1.4 (the builder's cell list)
and an inverter tree in release 1.3, and has 151 cells fewer. Release
1.3's setup repair added 766 cells at placement; release 1.4's added none
there and 699 after the tree. Hold padding moved from the global routes
(504 hold buffers in release 1.3, 161 in release 1.4) to the ECO (16
against 365), where release 1.4 repairs the SRAM inputs to a margin of
their own. The run reads the cells' causes only; it does not time them
(``BREAKDOWN_TIMING=0``), so it does not say why design repair added 188
cells more.
