flim_engine specification
=========================

flim_engine is the photon-timing histogram and lifetime engine of a SPAD
fluorescence-lifetime imaging sensor with a 16x16 pixel array. It accepts up
to eight TDC stamps a cycle, counts each stamp into a 32-bin histogram of its
pixel, and at the end of each frame turns every pixel's histogram into a
16-bit lifetime and a 16-bit photon count, which leave on the readout link.
The block is one flat level on IHP SG13G2, closed at 115 MHz for a
fifteen-year long-life grade.

The port list, register map and output words are given in the interface
description. This document gives the function of every unit, the rules that
verification needs, and the sizes and margins of the implementation.

Clocks and domains
------------------

=========== ========= ========== ==========================================
clock       frequency period     logic
=========== ========= ========== ==========================================
core_clk    115 MHz   8.695 ns   ingress, crossbar, queues, bank pipelines,
                                 lifetime engine, register file, FIFO write
link_clk    50 MHz    20.0 ns    configuration decoder, FIFO read, link output
=========== ========= ========== ==========================================

The two clocks are asynchronous. Every signal between them passes a
two-flop synchronizer (``sync_2ff``) or is data qualified by one.

Stamp flow
----------

Stamp beats
~~~~~~~~~~~

A beat transfers at a rising ``core_clk`` edge where ``stamp_valid`` and
``stamp_ready`` are both high. Lane i carries a stamp when
``stamp_lane_valid[i]`` is high, with pixel ``stamp_data[20i+19:20i+12]``
and code ``stamp_data[20i+11:20i]``. The markers ``stamp_frame_start`` and
``stamp_frame_end`` are qualified by ``stamp_valid``. A beat may carry
markers and no stamp, and a beat with no lane valid and no marker is
accepted and has no effect.

``stamp_ready`` comes straight from a register. It is low while
``core_rst_n`` is asserted, during the 512-cycle histogram clear that
follows its release, from the cycle after a frame-end beat until the
frame-end pass ends, and whenever the skid register is full.

Frame markers
~~~~~~~~~~~~~

The ingress keeps one state bit, frame open.

* A beat with ``stamp_frame_start`` while no frame is open opens a frame.
  Its stamps belong to the new frame. If a commit is pending, the written
  settings are copied into the shadow settings at this beat, all together.
* A beat with ``stamp_frame_start`` while a frame is open is a marker error.
  The marker is dropped and counted, and the beat's stamps belong to the
  open frame.
* A beat with ``stamp_frame_end`` while a frame is open ends the frame. Its
  stamps belong to the frame, and it is the last beat accepted for it.
* A beat with ``stamp_frame_end`` while no frame is open is a marker error.
  The marker is dropped and counted, and no pass runs.
* A beat with both markers is taken as end, then start. With a frame open
  the frame ends with this beat's stamps, and the start is held until the
  pass ends, when the new frame opens (and a pending commit is applied).
  With no frame open the end is a marker error and the start opens a frame
  at once, and the beat's stamps belong to the new frame.
* Stamps in a beat while no frame is open, and not opening one, are
  discarded and counted.

Ingress binning
~~~~~~~~~~~~~~~

Each stamp is mapped with the shadow settings of its frame:

===================== ==================================================
field                 value
===================== ==================================================
bank                  pixel[2:0]
row                   pixel[7:3]
bin                   (code - OFFSET) >> BIN_SHIFT
===================== ==================================================

A stamp with code < OFFSET, or with a bin of 32 or more, is discarded and
counted. The bin width is 2^BIN_SHIFT codes, with BIN_SHIFT from 0 to 7.

The ingress has an input register and one skid register, so
``stamp_ready`` can be registered and still take one beat a cycle.

Crossbar and conflict queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar holds one binned beat. For each bank, a round-robin arbiter
over the eight lanes grants up to four of the beat's stamps for that bank
in a cycle, and never more than the bank queue's free slots. The free slots
are ``QUEUE_DEPTH`` less the occupancy, plus one when the queue holds an
entry, because a queue dequeues in every cycle in which it holds one. The
crossbar keeps an exact copy of each queue's occupancy beside the arbiters,
so nothing returns from the queues. The round-robin pointer of a bank moves
past the last lane granted. When every stamp of the held beat is granted,
the next beat moves in at the end of that cycle, so a beat without bank
conflicts passes in one cycle.

A conflict queue holds ``QUEUE_DEPTH`` entries of {row[4:0], bin[4:0]}. It
takes up to four writes and one read a cycle, in lane order within a cycle.

Bank pipeline
~~~~~~~~~~~~~

Each bank has one RM_IHPSG13_2P_512x32_c2_bm_bist behind ``sram_2p_512x32``.
Port A only reads and port B only writes. A bank holds 32 pixels x 32 bins
of 16-bit counts. The word address is {row[4:0], bin[4:1]}, and bin[0]
selects the half: bin[0] = 0 is bits [15:0], bin[0] = 1 is bits [31:16].

===== ======== ===========================================================
cycle stage    action
===== ======== ===========================================================
0     grant    the crossbar grants the stamp; written into the queue at
               the end of the cycle
1     address  the queue head drives the port A address and is dequeued
2     read     SRAM access; the word is captured in ``rd_q``
3     modify   word forward select, half select, +1, saturate at 0xFFFF,
               merge; the word and its address are captured in ``wr_q``
4     write    ``wr_q`` drives port B with the full bit mask
===== ======== ===========================================================

A stamp granted in cycle 0 is in its bin at the end of cycle 4.

An update in modify read its word before the three updates ahead of it had
finished writing. It takes the whole 32-bit word from the newest match,
compared on the 9-bit word address and its valid bit, among ``wr_q`` (one
ahead), ``hist1`` (two ahead) and ``hist2`` (three ahead, whose write fell
on the same edge as this update's read), else from ``rd_q``. Whole words
are forwarded and written, so an update to the other bin of a word is kept.
The SRAM does not resolve a read and a write of one word at the same edge,
and the pipeline never uses such a read. The simulation model of the macro
returns a corrupted word for that case.

A count at 0xFFFF stays at 0xFFFF, and the lost stamp is counted as a
count saturation.

Port enables are forced off while ``test_mode`` is high. ``*_DLY`` is tied
to 1, and ``*_BIST_EN`` and the other BIST inputs to 0.

After ``core_rst_n`` is released, every bank writes zero to its 512 words
through port B, all banks together, before ``stamp_ready`` rises.

Frame-end pass
--------------

Start and walk
~~~~~~~~~~~~~~

The pass starts when the frame-end beat has been fully granted and the
ingress, every queue and every pipeline stage up to the last ``wr_q``
write are empty. It writes a frame header word into the output FIFO, then
walks pixels 0 to 255 (bank p[2:0], row p[7:3]). For each pixel it reads
the 16 words through port A, one word every two cycles, clears each word
through port B, and processes one bin a cycle, bins 0 to 31. Each pixel's
result word follows in pixel order, then one frame status word.

The shadow settings of the frame (OFFSET, BIN_SHIFT, PULSES, ZERO_OFFSET)
are used for the whole pass. A frame start that was held opens the next
frame only after the pass ends.

A full FIFO stalls the engine: it stops reading new words until the FIFO
can take the next result, and the pass grows by the stall. While the core
sees ``link_rst_n`` asserted, the engine does not stall and drops its words,
and after a link reset during a pass the rest of that frame's words are
dropped, so the reader sees a frame whole from its header or not at all.

Arithmetic
~~~~~~~~~~

For one pixel, with H(i) the 16-bit count of bin i and N the 24-bit PULSES
setting:

1. Running count. R(i) is the sum of H(j) for j < i, 21 bits.
2. Remaining pulses. D(i) = N - R(i), as a signed 25-bit value.
3. Quotient. If H(i) = 0 the bin's weight is 0. If H(i) > 0 and
   D(i) <= H(i), the bin is saturated: its weight is W_SAT = 2^39 - 1 and
   the frame's pile-up flag is set. Otherwise p = H / D with 1 <= H < D:

   * ha is the index of the leading one of H (0 to 15), hb that of D
     (1 to 23).
   * Hn = H << (23 - ha) and Dn = D << (23 - hb), both 24 bits with bit 23
     set.
   * Q = floor(Hn * 2^13 / Dn), 14 bits, by restoring division, one
     quotient bit a pipeline stage.
   * If Q >= 2^13, m = Q >> 1 and e = ha - hb; otherwise m = Q and
     e = ha - hb - 1. Then 2^12 <= m < 2^13, -24 <= e <= -1, and
     p is approximately m * 2^(e - 12).

4. Log correction. lambda = -ln(1 - p) = p * g(p) with
   g(p) = -ln(1 - p) / p. G is g in units of 2^-12:

   * For e <= -13 (p < 2^-12), G = 4096.
   * For -12 <= e <= -1, G comes from a 192-entry table indexed by
     {e + 12, m[11:8]}. Entry (j, k) is round(4096 * g(pm)) with
     pm = (4096 + 256k + 128) * 2^(j - 24).

5. Weight. W = floor(m * G * 2^(e + 12)), where a negative power is a right
   shift that truncates. W is lambda in units of 2^-36, 39 bits, so a bin
   of one count against 2^24 pulses keeps 12 significant bits.
6. Sums. S0 = sum of W(i), S1 = sum of i * W(i), over the 32 bins.
7. Lifetime. If S0 = 0 the lifetime is 0. Otherwise
   T = floor(S1 * 2^(4 + BIN_SHIFT) / S0) by a sequential divider, 16 bits,
   and the lifetime is T - ZERO_OFFSET, clamped at 0, in unsigned 12.4
   code units. A clamp sets the frame's clamp flag.
8. Count. The photon count is the sum of H(i), saturated at 0xFFFF. A
   saturation sets the frame's count flag.

The table error against the exact -ln(1 - p), and the lifetime error against
an exact center of mass of the corrected histogram, over counts from 10^2
to 10^5 and N up to 2^24, are given in the sizes and margins section from
the reference model.

Configuration
-------------

Packets
~~~~~~~

A packet is a sequence of 16-bit words on ``link_cfg_*``, transferred at a
rising ``link_clk`` edge where ``link_cfg_valid`` and ``link_cfg_ready``
are both high, and ended by a word with ``link_cfg_last`` high.

The first word is the header: bits [15:14] are the opcode (00 write,
01 read), bits [13:8] are zero, bits [7:0] are the register address.

* A write is a header and one data word, the data word with last.
* A read is a header alone, with last.

A packet of any other shape or opcode is dropped up to and including its
last word, with no effect and no response.

The decoder handles one packet at a time. A write is passed to the register
file through ``cdc_handshake`` and is complete when its acknowledge
returns. Only one read is outstanding: a read header is not accepted
(``link_cfg_ready`` low) until the response of the previous read has left
on ``link_out``. Every accepted read produces exactly one response word.

Shadowed settings
~~~~~~~~~~~~~~~~~

OFFSET, BIN_SHIFT, PULSES and ZERO_OFFSET are written into the register
file and copied into the shadow settings only by a frame start that finds a
commit pending. Writing 1 to COMMIT bit 0 sets the pending flag. The copy
takes all four together and clears the flag, so every frame is measured
with one complete set.

Output words
------------

The output FIFO carries words of {type[1:0], data[31:0]} from the core to
the link domain, 16 deep, with Gray-coded pointers. A word transfers at a
rising ``link_clk`` edge where ``link_out_valid`` and ``link_out_ready``
are both high. Register responses can fall between the words of a frame,
and the words of a frame keep their order.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through ``reset_sync`` in its own domain, and is seen in the other domain
through ``sync_2ff``, asserted and released at that domain's clock edges.

The output FIFO and the handshake are cleared only while both of their sides
are blocked. A side is blocked while its own reset, or the other domain's
reset as seen through its synchronizer, is asserted. A blocked side accepts
no transfer and changes no output word. Pointers, requests and
acknowledges are cleared once a side sees the other side blocked too.

================== ============================================================
event              effect
================== ============================================================
``core_rst_n``     core logic to reset values: frame closed, settings and shadow
alone              to defaults, commit cleared, queues and pipelines emptied.
                   ``stamp_ready`` low. The link side sees it within three
                   ``link_clk`` cycles: ``link_out_valid`` falls at a link
                   edge, the FIFO is flushed, ``link_cfg_ready`` is low, and a
                   read that is outstanding gets one error response (type 3,
                   aborted bit set) from the decoder. After release the banks
                   clear for 512 cycles.
``link_rst_n``     decoder and link side to reset values, ``link_out_valid`` and
alone              ``link_cfg_ready`` low. An outstanding read is cancelled
                   with no response, because the host's side of the link is
                   reset too. The core keeps counting. During a pass the rest
                   of that frame's words are dropped. A write whose request
                   had reached the handshake may or may not take effect.
both               every unit to reset values
================== ============================================================

The minimum length of each reset, alone or together, is 10 ``link_clk``
cycles (200 ns), which also covers 23 ``core_clk`` cycles. It covers the
synchronizer into the other domain, the blocking of both sides, the clear of
the pointers and the return of the cleared pointers through their
synchronizers. Both clocks must run during a reset.

Test and scan
-------------

In ``test_mode`` the reset synchronizers pass the reset pin straight
through and the SRAM port enables are off. Every flop is a scan flop on one
of eight chains: chains 0 to 6 hold ``core_clk`` flops and chain 7 the
``link_clk`` flops. ``scan_en`` shifts. Clock gates take ``scan_en`` on their
test enable. In the RTL the scan outputs are tied low, and the chains are
stitched by placement.

Clock gating
------------

Every register group with an enable is gated, by ``clock_gate``
(sg13g2_slgcp_1) or by synthesis.
