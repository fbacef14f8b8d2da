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
written value, not the shadow value in use. A read of another address
returns a response with the unmapped bit set and data 0. A write to a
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

Where requests meet
-------------------

To be completed for every shared resource.
