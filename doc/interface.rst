flim_engine interface
=====================

Ports
-----

======================= === ===== ======== ===== ===================================================
port                    dir width clock    edge  meaning
======================= === ===== ======== ===== ===================================================
``core_clk``            in  1              south core clock, 115 MHz
``core_rst_n``          in  1              south core reset, active low, asynchronous assertion
``stamp_valid``         in  1     core_clk south a beat is offered
``stamp_lane_valid``    in  8     core_clk south lane i carries a stamp
``stamp_data``          in  160   core_clk south lane i in bits [20i+19:20i] as {pixel[7:0], code[11:0]}
``stamp_frame_start``   in  1     core_clk south frame start marker
``stamp_frame_end``     in  1     core_clk south frame end marker
``stamp_ready``         out 1     core_clk south the block takes a beat
``link_clk``            in  1              east  link clock, 50 MHz
``link_rst_n``          in  1              east  link reset, active low, asynchronous assertion
``link_cfg_valid``      in  1     link_clk east  a configuration word is offered
``link_cfg_last``       in  1     link_clk east  last word of a packet
``link_cfg_data``       in  16    link_clk east  configuration word
``link_cfg_ready``      out 1     link_clk east  the block takes a configuration word
``link_out_valid``      out 1     link_clk east  an output word is offered
``link_out_type``       out 2     link_clk east  output word type
``link_out_data``       out 32    link_clk east  output word
``link_out_ready``      in  1     link_clk east  the reader takes an output word
``scan_en``             in  1              west  scan shift enable
``test_mode``           in  1              west  test mode
``scan_in``             in  8              west  scan chain inputs
``scan_out``            out 8              west  scan chain outputs
======================= === ===== ======== ===== ===================================================

Every transfer is a valid and ready handshake at a rising edge of the
port's clock where both are high. A sender must hold valid and its data
(and ``link_cfg_last``) unchanged from the cycle in which it raises valid
until the transfer. This matters on the configuration port, whose
``link_cfg_ready`` is registered and decided from the word on offer. The
block drives ``stamp_ready`` from a register that does not look at the
offered beat. The block holds ``link_out_valid``, ``link_out_type`` and
``link_out_data`` until the transfer, except when a reset clears them (see
below). No port accepts a transfer while the logic behind it is in reset:
``stamp_ready`` is low while the core is in reset and during the histogram
clear that follows, and ``link_cfg_ready`` is low while either domain is in
reset as seen by the link side.

Registers
---------

Registers are 16 bits wide. Unused bits read 0 and ignore writes.

======= ============= ==== ======== ========================================================
address name          kind reset    content
======= ============= ==== ======== ========================================================
0x00    VERSION       RO   0x0100   design version
0x01    OFFSET        RW   0x0000   [11:0] first code of bin 0
0x02    BIN_SHIFT     RW   0x0000   [2:0] bin width is 2^BIN_SHIFT codes
0x03    PULSES_LO     RW   0xFFFF   [15:0] of N, the laser pulses per frame
0x04    PULSES_HI     RW   0x00FF   [7:0] is N[23:16]
0x05    ZERO_OFFSET   RW   0x0000   lifetime zero, unsigned 12.4 code units
0x06    COMMIT        RW   0x0000   write bit 0 = 1 to set the commit pending flag; reads
                                    the flag in bit 0; writing 0 has no effect
0x07    STATUS        RO   0x0000   [0] frame open, [1] pass running, [2] histogram clear
                                    running, [3] commit pending, [4] start held
0x08    FRAME_COUNT   RO   0x0000   frame-end passes finished since reset, wraps
======= ============= ==== ======== ========================================================

Reads of OFFSET, BIN_SHIFT, PULSES_LO, PULSES_HI and ZERO_OFFSET return the
written value, not the shadow value in use. A read of an address above
0x08 returns a response with the unmapped bit set and data 0. A write to a
read-only or unmapped address has no effect.

Output words
------------

==== =============== =========================================================
type word            data
==== =============== =========================================================
0    frame header    [31:16] 0, [15:0] frame number, counted from 0 after reset
1    pixel result    [31:16] lifetime (unsigned 12.4 code units), [15:0] photon count
2    frame status    [31:16] discarded stamps, [15:8] count saturations,
                     [7:4] marker errors, [3] start held, [2] pile-up saturation,
                     [1] pixel count saturated, [0] lifetime clamped
3    register        [31:24] address, [23:18] 0, [17] unmapped address,
     response        [16] aborted by a core reset, [15:0] register data
==== =============== =========================================================

The counters of the status word saturate at their largest value. They count
from the previous status word, or from the core reset, up to the frame-end
beat, so stamps discarded between frames are counted in the next status word.
A response with the aborted or unmapped bit set carries data 0.

Status bit 3 belongs to the frame whose end beat also carried a start, so
the next frame opens as soon as this pass ends. The frame number of a
header is FRAME_COUNT at the start of the pass, which counts every pass
since the core reset, also the passes whose words a link reset dropped, so
a gap in the frame numbers shows a dropped frame. A link reset also loses
the words of earlier frames that are still in the FIFO.

After ``core_rst_n`` is asserted with a read outstanding, the aborted
response is offered within eight ``link_clk`` cycles.

Where requests meet
-------------------

Stamps
~~~~~~

================================== ==========================================================
case                               outcome
================================== ==========================================================
two or more stamps for the same    All are counted. They go into the bank's queue in the
bin in one beat                    arbiter's round-robin order and update the bin in
                                   consecutive cycles through forwarding. The order is free.
stamps for the same bin in         All are counted, whatever the spacing, through the
consecutive cycles or beats        forwarding from ``wr_q``, ``hist1`` and ``hist2``.
the two bins of one word, in one   Both are counted. Whole words are forwarded on the word
beat or any number of cycles       address, so neither half is lost, three cycles apart
apart                              included, where the SRAM read meets the earlier write.
a bin at 0xFFFF, or reaching it    The count stays at 0xFFFF, and each stamp beyond it adds
with several stamps                one count saturation. Which of the stamps is lost is free.
stamps against the frame-end pass  None meet. ``stamp_ready`` is low from the cycle after the
                                   frame-end beat until the cycle after the pass ends, and the
                                   pass starts only when every stamp of the frame, the end
                                   beat's included, is in its bin.
engine reads and clears against    None meet. Stamps are not taken during a pass, and the
stamp updates or the reset clear   reset clear ends before ``stamp_ready`` first rises.
================================== ==========================================================

Frame markers
~~~~~~~~~~~~~

================================== ==========================================================
case                               outcome
================================== ==========================================================
both markers in one beat, frame    The frame ends with the beat's stamps. The start is held
open                               (STATUS bit 4, status word bit 3 of the ending frame) and
                                   opens the next frame in the cycle in which the pass ends.
                                   No marker error.
both markers in one beat, no frame The end is a marker error. The start opens a frame at once
open                               and the beat's stamps belong to it.
start alone inside a frame         Marker error. The marker is dropped, the stamps are
                                   counted in the open frame, and the shadow settings are not
                                   copied.
end outside a frame                Marker error. No pass runs, and the beat's stamps are
                                   discarded and counted.
marker error in a beat with stamps The stamps belong to the frame that is open once the
                                   beat's markers are applied, or are discarded if none is.
                                   The error is counted once, in the status word of the frame
                                   that is open or opens next.
stamps outside a frame             Discarded and counted in the next status word.
================================== ==========================================================

Output path
~~~~~~~~~~~

================================== ==========================================================
case                               outcome
================================== ==========================================================
``link_out_ready`` low             The block holds the word. The FIFO fills (16 words), then
                                   the engine's output queue (4 words), and the engine stops
                                   at the next pixel boundary. Nothing is lost or reordered,
                                   and the pass lasts longer by the stall. A register
                                   response waits in the register file.
FIFO full                          Same as above. The engine never stops inside a pixel.
register response and engine word  The response goes first and the engine word follows in a
at the FIFO in one cycle           later cycle. A frame's own words keep their order.
================================== ==========================================================

Register access
~~~~~~~~~~~~~~~

================================== ==========================================================
case                               outcome
================================== ==========================================================
setting written during a frame     Stored in the register file only. It is copied into the
                                   shadow settings at the first frame start after a COMMIT
                                   write, together with the other settings.
setting written in the cycle of a  Not in the copy made at that start. It needs a later
frame start                        COMMIT and start.
COMMIT write in the cycle of a     The pending flag stays set. The frame that starts takes
frame start                        the settings only if a commit was already pending before
                                   that cycle, and the next start copies them again.
COMMIT while a start is held       The copy is made when the held start opens its frame at
                                   the end of the pass.
read of a setting during a frame   Returns the written value, not the shadow value in use.
read of STATUS or FRAME_COUNT      Returns the value in the core cycle in which the register
                                   file takes the request.
read header while a read is        Held off with ``link_cfg_ready`` low until the response
outstanding                        has left on ``link_out``, then taken.
other header while a read is       Taken after it has been offered for one cycle.
outstanding
any word while a request is in     Held off until the acknowledge returns.
the handshake
================================== ==========================================================

Resets
~~~~~~

================================== ==========================================================
case                               outcome
================================== ==========================================================
``core_rst_n`` against stamp beats ``stamp_ready`` is low from the assertion until the
                                   histogram clear after the release has ended. The open
                                   frame, a running pass and every count are lost. A word of
                                   the lost frame that is still in the FIFO is flushed.
``core_rst_n`` against             ``link_cfg_ready`` falls when the link side sees the
configuration words                reset, within three ``link_clk`` cycles. A write that
                                   completes before that is lost. A read that completes
                                   before that is answered with an error response. A write
                                   packet whose header was taken before the reset is dropped
                                   up to its last word, so no transaction spans the reset.
``core_rst_n`` against             ``link_out_valid`` falls at the first link edge after the
``link_out``                       link side sees the reset. A word offered at that edge
                                   transfers if ``link_out_ready`` is high, else it is lost.
                                   If a read is outstanding and its response has not left,
                                   the decoder then offers one error response (type 3, its
                                   address, aborted bit set, data 0) after one cycle with
                                   ``link_out_valid`` low. Any type 3 word that leaves ends
                                   the outstanding read, so the read gets exactly one
                                   response.
``link_rst_n`` against stamp beats No effect. The core keeps counting.
``link_rst_n`` against a frame     If the core sees the reset at the pass start or at any
pass                               time during the pass, the rest of that frame's words,
                                   status word included, are dropped. Its counts and flags are
                                   lost. The pass runs to its end and the frame count
                                   increases, so the next header shows the gap.
``link_rst_n`` against             ``link_cfg_ready`` and ``link_out_valid`` are low at once.
configuration and ``link_out``     An outstanding read gets no response. A write whose
                                   request had reached the handshake may or may not take
                                   effect. Words in the FIFO, and register responses made
                                   while the core sees the reset, are dropped.
first cycle after a reset ends     A word offered then is held off until ``link_cfg_ready``
                                   rises, and a beat until ``stamp_ready`` rises. After
                                   ``link_rst_n`` rises, ``link_cfg_ready`` is low over the
                                   first four ``link_clk`` rising edges, and the first word
                                   can transfer at the fifth.
both resets                        Every unit to its reset values.
================================== ==========================================================

Counters at their limits
~~~~~~~~~~~~~~~~~~~~~~~~

================================== ==========================================================
item                               outcome
================================== ==========================================================
bin count                          Saturates at 0xFFFF, counted as a count saturation.
pixel photon count                 Saturates at 0xFFFF and sets status bit 1.
discarded stamps                   Saturates at 65,535.
count saturations                  Saturates at 255.
marker errors                      Saturates at 15.
status flags                       Stay set to the end of the frame's pass.
FRAME_COUNT and frame number       Wrap from 65,535 to 0.
================================== ==========================================================
