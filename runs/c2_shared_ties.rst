Run c2: shared SRAM ties
========================

Layout gave each of the 2,048 tied SRAM pins (BIST inputs, unused enables
and masks, delay selects) a tie cell of its own: synthesis shares a tie
among up to eight loads in netlist order, so a tie net ran from one SRAM
to another, and the repair then split every such net down to single pins.
That was 2,050 of the 35,476 placed cells of run s3.

After the timing-driven placement the flow now takes the tied pins of each
SRAM edge in order along the edge and puts up to eight adjacent pins of one
level within 40 um on one tie cell, placed outside the edge at the group's
middle pin. The group's net is held from later repair.

Run c2 built the layout of commit 51d87be with ``make final
FLOW_THREADS=8`` and ran the whole sign-off on it
(``signoff run signoff/flim_engine.toml -D build=...``). It failed DRC:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2797 s
           fail rule/M2.b: 6 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'
           at (1189.25, 716.82) in flim_engine, (1189.25, 682.18) in flim_engine,
           (1189.31, 840.64) in flim_engine and 3 more
   SIGNOFF FAIL flim_engine (not signed off): 29 passed; failed: drc

All six markers lie on the pin edge of bank 2's SRAM, x = 1189.63 um. Each
is a notch of 0.05 um between a tied pin and a short Metal2 wire of the
same net: pins B_BIST_DIN and A_BIST_DIN of a bit (0.51 um apart) and
A_BIST_DIN and A_DIN were in one group, and the router joined the two
pins directly. The router's own check, which found no violation, does not
judge a notch against a macro's pin shapes. With one tie a pin no two
neighbouring pins share a net, which is why s3 was clean.

The fix keeps two pins of a group at least 2 um apart (``SRAM_TIE_GAP``).
Run c3 signs the layout off with it.

+---------------------------------------------+---------+----------+
| figure                                      | c1      | c2       |
+=============================================+=========+==========+
| placed cells (fill, decap, diode aside)     | 35,480  | 33,599   |
+---------------------------------------------+---------+----------+
| tie cells placed                            | 2,660   | 932      |
+---------------------------------------------+---------+----------+
| tie nets to SRAM pins                       | 2,048   | 320      |
+---------------------------------------------+---------+----------+
| tie wire to SRAM pins (um)                  | 17,807  | 12,078   |
+---------------------------------------------+---------+----------+
| wire in a 20 um band beside the 8 pin edges | 161,378 | 156,031  |
| (um, all nets)                              |         |          |
+---------------------------------------------+---------+----------+
| global route overflow / router violations   | 0 / 0   | 0 / 0    |
+---------------------------------------------+---------+----------+
| kit DRC (sign-off)                          | not run | 6 (M2.b) |
+---------------------------------------------+---------+----------+

The c1 column is run c1's layout: s3's tie scheme with the new trunk rule.
``scripts/tie_wire.py`` measured the tie and band figures on each routed
DEF: the wire of the tie nets that reach SRAM pins, and the Metal2 to
Metal5 wire of all nets within 20 um outside each SRAM's pin edge. Every other sign-off check of c2 passed,
among them setup (+0.425 ns), hold (+0.084 ns), electrical, LVS and the
size check.
