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

======= ================= ==== ======== ========================================================
address name              kind reset    content
======= ================= ==== ======== ========================================================
0x00    VERSION           RO   0x0110   design version, 0x0110 from release 1.1 (0x0100 in
                                        release 1.0)
0x01    OFFSET            RW   0x0000   [11:0] first code of bin 0
0x02    BIN_SHIFT         RW   0x0000   [2:0] bin width is 2^BIN_SHIFT codes
0x03    PULSES_LO         RW   0xFFFF   [15:0] of N, the laser pulses per frame
0x04    PULSES_HI         RW   0x00FF   [7:0] is N[23:16]
0x05    ZERO_OFFSET       RW   0x0000   lifetime zero, unsigned 12.4 code units
0x06    COMMIT            RW   0x0000   write bit 0 = 1 to set the commit pending flag; reads
                                        the flag in bit 0; writing 0 has no effect
0x07    STATUS            RO   0x0000   [0] frame open, [1] pass running, [2] histogram clear
                                        running, [3] commit pending, [4] start held,
                                        [5] memory test running (1.1)
0x08    FRAME_COUNT       RO   0x0000   frame-end passes finished since reset, wraps
0x09    MEM_TEST          RW   0x0000   (1.1) write bit 0 = 1 to request a memory test;
                                        writing 0 has no effect; reads 0
0x0A    MEM_TEST_STATUS   RO   0x0000   (1.1) state and result of the memory test
0x0B    MEM_TEST_FAIL     RO   0x0000   (1.1) first mismatch of the memory test
======= ================= ==== ======== ========================================================

Reads of OFFSET, BIN_SHIFT, PULSES_LO, PULSES_HI and ZERO_OFFSET return the
written value, not the shadow value in use. A read of an address above
0x0B (above 0x08 in release 1.0) returns a response with the unmapped bit
set and data 0. A write to a read-only or unmapped address has no effect.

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
A response with the aborted or unmapped bit set carries data 0. An aborted
response has the unmapped bit clear.

Status bit 3 belongs to the frame whose end beat also carried a start, so
the next frame opens as soon as this pass ends. The frame number of a
header is FRAME_COUNT at the start of the pass, which counts every pass
since the core reset, also the passes whose words a link reset dropped, so
a gap in the frame numbers shows a dropped frame. A link reset also loses
the words of earlier frames that are still in the FIFO.

After ``core_rst_n`` is asserted with a read outstanding, the aborted
response is offered within eight ``link_clk`` cycles.

Memory test
-----------

Release 1.1 and later.

The block runs a March C- test of its eight bank SRAMs when you request
one. The *flim_engine specification*, section Memory test, describes how
it works. This section gives what you see at the ports and the registers.

Request and length
~~~~~~~~~~~~~~~~~~

Release 1.1 and later.

A request is a write of bit 0 = 1 to MEM_TEST (0x09), and the request's
cycle is the core cycle in which the write reaches the register file. A
request while a test is pending or running is ignored. Every other request
is taken. At its edge MEM_TEST_STATUS bits [3:1] and [15:8] and all of
MEM_TEST_FAIL are cleared, and the request is then decided in two steps:

1. If a frame is open, a frame start is held, a frame-end beat has been
   taken whose pass has not started, a pass runs or the histogram clear
   runs, the request is refused at once. MEM_TEST_STATUS reads 0x0008 from
   the next cycle, and ``stamp_ready`` is not affected.
2. Otherwise the request is pending. ``stamp_ready`` is low from the cycle
   after the request's cycle, so only a beat that transfers at the edge of
   the request's cycle can still enter. Once every beat in the block has
   drained, the conditions of step 1 are checked again. If that beat has
   opened or ended a frame, the request is refused, bit 3 is set, and
   ``stamp_ready`` rises at the edge after the one that sets bit 3 (unless
   the frame-end pass holds it low). Otherwise the test starts.

While the request is pending, MEM_TEST_STATUS reads 0x0000 and STATUS bit 5
is 0. Once the test starts, STATUS bit 5 and MEM_TEST_STATUS bit 0 are 1
for exactly 6,151 core cycles. The edge that clears them sets bit 1
(finished) and records the last compare, so a read taken in the first cycle
after the test returns the final result. ``stamp_ready`` rises at the edge
after the one that ends the test. In short, ``stamp_ready`` is low from the
cycle after the request's cycle until the test ends or the request is
refused, and it rises one cycle later.

With no beat in the block at the request and none transferred at its edge,
the test starts at the end of the first cycle in which ``stamp_ready`` is
low, and ``stamp_ready`` is low for exactly 6,153 cycles. A beat that
transfers at the edge of the request's cycle delays the start until it has
drained. A beat outside a frame adds two cycles without stamps and three
with stamps, which are discarded and counted.

MEM_TEST_STATUS
~~~~~~~~~~~~~~~

Release 1.1 and later.

======= ============ ==============================================================
bits    field        meaning
======= ============ ==============================================================
0       running      1 while the test runs, the same as STATUS bit 5
1       finished     set by the edge that ends the test
2       failed       set by the first compare that finds a mismatch
3       refused      the last request that was taken was refused
7:4     0
15:8    fail banks   bit 8 + b is set once a compare has found a mismatch in bank b
======= ============ ==============================================================

============= ==============================================================
value         meaning
============= ==============================================================
0x0000        no result: after a core reset, or while a request is pending
0x0001        the test runs
0xNN05        the test runs and has failed so far in the banks of NN
0x0002        the test has ended and every bank passed
0xNN06        the test has ended and failed, NN holds the fail banks
0x0008        the last request was refused
============= ==============================================================

The value holds until the next request that is taken, or a core reset.

MEM_TEST_FAIL
~~~~~~~~~~~~~

Release 1.1 and later.

The first compare that finds a mismatch records its step, the lowest bank
that failed in it and the word address. Later mismatches only add fail
banks to MEM_TEST_STATUS. After a passing test MEM_TEST_FAIL reads 0x0000.
A recorded failure never reads 0x0000, because element 0 only writes.

======= ============ ==============================================================
bits    field        meaning
======= ============ ==============================================================
8:0     word         word address of the failing read
11:9    bank         lowest bank that failed in that compare
14:12   element      March C- element, 1 to 5 (table below)
15      background   0 alternating, 1 solid
======= ============ ==============================================================

The step field, bits [15:12], names the background and the element. Steps
0x0 and 0x8 never appear, because element 0 has no read, and neither do
0x6, 0x7, 0xE and 0xF.

============ ====== ======= ================== ==========
alternating  solid  element on each word       direction
============ ====== ======= ================== ==========
0x0          0x8    0       write 0            ascending
0x1          0x9    1       read 0, write 1    ascending
0x2          0xA    2       read 1, write 0    ascending
0x3          0xB    3       read 0, write 1    descending
0x4          0xC    4       read 1, write 0    descending
0x5          0xD    5       read 0             ascending
============ ====== ======= ================== ==========

Each element walks words 0 to 511 (ascending) or 511 to 0 (descending), one
word a cycle, at the same address in all banks. Elements 3 and 5 start
after one idle cycle. In the alternating background word "0" is
0x5555_5555 at even addresses and 0xAAAA_AAAA at odd ones, and in the solid
background it is 0x0000_0000. Word "1" is the complement of word "0". The
alternating background runs first.

Where requests meet
-------------------

Stamps
~~~~~~

+-----------------------------------+-------------------------------------------------------------+
| case                              | outcome                                                     |
+===================================+=============================================================+
| two or more stamps for the same   | All are counted. They go into the bank's queue in the       |
| bin in one beat                   | arbiter's round-robin order and update the bin in           |
|                                   | consecutive cycles through forwarding. The order is free.   |
+-----------------------------------+-------------------------------------------------------------+
| stamps for the same bin in        | All are counted, whatever the spacing, through the          |
| consecutive cycles or beats       | forwarding from ``wr_q``, ``hist1`` and ``hist2``.          |
+-----------------------------------+-------------------------------------------------------------+
| the two bins of one word, in one  | Both are counted. Whole words are forwarded on the word     |
| beat or any number of cycles      | address, so neither half is lost, three cycles apart        |
| apart                             | included, where the SRAM read meets the earlier write.      |
+-----------------------------------+-------------------------------------------------------------+
| a bin at 0xFFFF, or reaching it   | The count stays at 0xFFFF, and each stamp beyond it adds    |
| with several stamps               | one count saturation. Which of the stamps is lost is free.  |
+-----------------------------------+-------------------------------------------------------------+
| stamps against the frame-end pass | None meet. ``stamp_ready`` is low from the cycle after the  |
|                                   | frame-end beat until the cycle after the pass ends, and the |
|                                   | pass starts only when every stamp of the frame, the end     |
|                                   | beat's included, is in its bin.                             |
+-----------------------------------+-------------------------------------------------------------+
| engine reads and clears against   | None meet. Stamps are not taken during a pass, and the      |
| stamp updates or the reset clear  | reset clear ends before ``stamp_ready`` first rises.        |
+-----------------------------------+-------------------------------------------------------------+

Frame markers
~~~~~~~~~~~~~

+------------------------------------+------------------------------------------------------------+
| case                               | outcome                                                    |
+====================================+============================================================+
| both markers in one beat, frame    | The frame ends with the beat's stamps. The start is held   |
| open                               | (STATUS bit 4, status word bit 3 of the ending frame) and  |
|                                    | opens the next frame in the cycle in which the pass ends.  |
|                                    | No marker error.                                           |
+------------------------------------+------------------------------------------------------------+
| both markers in one beat, no frame | The end is a marker error. The start opens a frame at once |
| open                               | and the beat's stamps belong to it.                        |
+------------------------------------+------------------------------------------------------------+
| start alone inside a frame         | Marker error. The marker is dropped, the stamps are        |
|                                    | counted in the open frame, and the shadow settings are not |
|                                    | copied.                                                    |
+------------------------------------+------------------------------------------------------------+
| end outside a frame                | Marker error. No pass runs, and the beat's stamps are      |
|                                    | discarded and counted.                                     |
+------------------------------------+------------------------------------------------------------+
| marker error in a beat with stamps | The stamps belong to the frame that is open once the       |
|                                    | beat's markers are applied, or are discarded if none is.   |
|                                    | The error is counted once, in the status word of the frame |
|                                    | that is open or opens next.                                |
+------------------------------------+------------------------------------------------------------+
| stamps outside a frame             | Discarded and counted in the next status word.             |
+------------------------------------+------------------------------------------------------------+

Output path
~~~~~~~~~~~

+-----------------------------------+-----------------------------------------------------------+
| case                              | outcome                                                   |
+===================================+===========================================================+
| ``link_out_ready`` low            | The block holds the word. The FIFO fills (16 words), then |
|                                   | the engine's output queue (4 words), and the engine stops |
|                                   | at the next pixel boundary. Nothing is lost or reordered, |
|                                   | and the pass lasts longer by the stall. A register        |
|                                   | response waits in the register file.                      |
+-----------------------------------+-----------------------------------------------------------+
| FIFO full                         | Same as above. The engine never stops inside a pixel.     |
+-----------------------------------+-----------------------------------------------------------+
| register response and engine word | The response goes first and the engine word follows in a  |
| at the FIFO in one cycle          | later cycle. A frame's own words keep their order.        |
+-----------------------------------+-----------------------------------------------------------+

Register access
~~~~~~~~~~~~~~~

+-----------------------------------+-----------------------------------------------------------+
| case                              | outcome                                                   |
+===================================+===========================================================+
| setting written during a frame    | Stored in the register file only. It is copied into the   |
|                                   | shadow settings at the first frame start after a COMMIT   |
|                                   | write, together with the other settings.                  |
+-----------------------------------+-----------------------------------------------------------+
| setting written in the cycle of a | Not in the copy made at that start. It needs a later      |
| frame start                       | COMMIT and start.                                         |
+-----------------------------------+-----------------------------------------------------------+
| COMMIT write in the cycle of a    | The pending flag stays set. The frame that starts takes   |
| frame start                       | the settings only if a commit was already pending before  |
|                                   | that cycle, and the next start copies them again.         |
+-----------------------------------+-----------------------------------------------------------+
| COMMIT while a start is held      | The copy is made when the held start opens its frame at   |
|                                   | the end of the pass.                                      |
+-----------------------------------+-----------------------------------------------------------+
| read of a setting during a frame  | Returns the written value, not the shadow value in use.   |
+-----------------------------------+-----------------------------------------------------------+
| read of STATUS or FRAME_COUNT     | Returns the value in the core cycle in which the register |
|                                   | file takes the request. At the end of a pass FRAME_COUNT  |
|                                   | increases one core cycle before STATUS bit 1 clears. Bit  |
|                                   | 1 clears, a held start opens its frame and                |
|                                   | ``stamp_ready`` rises at one edge.                        |
+-----------------------------------+-----------------------------------------------------------+
| header with opcode 01, malformed  | Held off with ``link_cfg_ready`` low until the response   |
| or not, while a read is           | has left on ``link_out``, then taken.                     |
| outstanding                       |                                                           |
+-----------------------------------+-----------------------------------------------------------+
| other header while a read is      | Taken after it has been offered for one cycle.            |
| outstanding                       |                                                           |
+-----------------------------------+-----------------------------------------------------------+
| any word while a request is in    | Held off until the acknowledge returns.                   |
| the handshake                     |                                                           |
+-----------------------------------+-----------------------------------------------------------+

Resets
~~~~~~

+------------------------------------+-------------------------------------------------------------+
| case                               | outcome                                                     |
+====================================+=============================================================+
| ``core_rst_n`` against stamp beats | ``stamp_ready`` is low from the assertion until the         |
|                                    | histogram clear after the release has ended. The open       |
|                                    | frame, a running pass and every count are lost. A word of   |
|                                    | the lost frame that is still in the FIFO is flushed.        |
+------------------------------------+-------------------------------------------------------------+
| ``core_rst_n`` against             | ``link_cfg_ready`` falls when the link side sees the        |
| configuration words                | reset, within three ``link_clk`` cycles. A write that       |
|                                    | completes before that is lost. A read that completes        |
|                                    | before that is answered with an error response. A write     |
|                                    | packet whose header was taken before the link side sees     |
|                                    | the reset is dropped up to its last word, so no             |
|                                    | transaction spans the reset.                                |
+------------------------------------+-------------------------------------------------------------+
| ``core_rst_n`` against             | ``link_out_valid`` falls at the first link edge after the   |
| ``link_out``                       | link side sees the reset. A word offered at that edge       |
|                                    | transfers if ``link_out_ready`` is high, else it is lost.   |
|                                    | If a read is outstanding and its response has not left,     |
|                                    | the decoder then offers one error response (type 3, its     |
|                                    | address, aborted bit set, data 0) after one cycle with      |
|                                    | ``link_out_valid`` low. Any type 3 word that leaves ends    |
|                                    | the outstanding read, so the read gets exactly one          |
|                                    | response.                                                   |
+------------------------------------+-------------------------------------------------------------+
| ``link_rst_n`` against stamp beats | No effect. The core keeps counting.                         |
+------------------------------------+-------------------------------------------------------------+
| ``link_rst_n`` against a frame     | If the core sees the reset at the pass start or at any      |
| pass                               | time during the pass, the rest of that frame's words,       |
|                                    | status word included, are dropped. Its counts and flags are |
|                                    | lost. The pass runs to its end and the frame count          |
|                                    | increases, so the next header shows the gap.                |
+------------------------------------+-------------------------------------------------------------+
| ``link_rst_n`` against             | ``link_cfg_ready`` and ``link_out_valid`` are low at once.  |
| configuration and ``link_out``     | An outstanding read gets no response. A write whose         |
|                                    | request had reached the handshake may or may not take       |
|                                    | effect. Words in the FIFO, and register responses made      |
|                                    | while the core sees the reset, are dropped.                 |
+------------------------------------+-------------------------------------------------------------+
| first cycle after a reset ends     | A word offered then is held off until ``link_cfg_ready``    |
|                                    | rises, and a beat until ``stamp_ready`` rises. After        |
|                                    | ``link_rst_n`` rises, ``link_cfg_ready`` is low over the    |
|                                    | first four ``link_clk`` rising edges, and the first word    |
|                                    | can transfer at the fifth. After ``core_rst_n`` alone       |
|                                    | rises, the first configuration word can transfer at the     |
|                                    | third or fourth ``link_clk`` edge.                          |
+------------------------------------+-------------------------------------------------------------+
| both resets                        | Every unit to its reset values.                             |
+------------------------------------+-------------------------------------------------------------+

Memory test requests
~~~~~~~~~~~~~~~~~~~~

Release 1.1 and later.

+------------------------------------+-----------------------------------------------------------+
| case                               | outcome                                                   |
+====================================+===========================================================+
| request in the same cycle as a     | The request is pending and the beat enters. After the     |
| frame-start beat, no frame open    | drain the frame is open, so the request is refused        |
|                                    | (MEM_TEST_STATUS 0x0008), no test runs, and               |
|                                    | ``stamp_ready`` rises at the edge after the refusal. The  |
|                                    | frame keeps the beat and its stamps.                      |
+------------------------------------+-----------------------------------------------------------+
| request in the same cycle as a     | Refused (0x0008), at once, or after the drain if the      |
| frame-end beat                     | frame's opening beat is still in the ingress. The frame   |
|                                    | ends with the beat and its pass runs as usual.            |
+------------------------------------+-----------------------------------------------------------+
| request while a frame is open, a   | Refused at once (0x0008). ``stamp_ready`` is not          |
| start is held, a pass runs or the  | affected.                                                 |
| histogram clear runs               |                                                           |
+------------------------------------+-----------------------------------------------------------+
| request after the clear has ended, | Taken. ``stamp_ready`` stays low until the test ends.     |
| before ``stamp_ready`` first rises |                                                           |
+------------------------------------+-----------------------------------------------------------+
| request while a request is pending | Ignored. No status bit changes and the test goes on. This |
| or the test runs                   | includes the last cycle of the test.                      |
+------------------------------------+-----------------------------------------------------------+
| request in the first cycle after   | Taken like any other, and ``stamp_ready`` stays low       |
| the test ends                      | without a break until the second test ends.               |
+------------------------------------+-----------------------------------------------------------+
| MEM_TEST write with bit 0 = 0      | No effect.                                                |
+------------------------------------+-----------------------------------------------------------+
| register write during the test     | Taken as usual. A setting or COMMIT takes effect as at    |
|                                    | any other time, at a frame start after a commit. A write  |
|                                    | to MEM_TEST_STATUS or MEM_TEST_FAIL has no effect.        |
+------------------------------------+-----------------------------------------------------------+
| register read during the test      | Taken as usual. MEM_TEST_STATUS reads 0x0001 and STATUS   |
|                                    | has bit 5 set.                                            |
+------------------------------------+-----------------------------------------------------------+
| refused request after a passing    | MEM_TEST_STATUS goes from 0x0002 to 0x0008 and            |
| test                               | MEM_TEST_FAIL reads 0x0000, so a refusal never reads as   |
|                                    | a pass.                                                   |
+------------------------------------+-----------------------------------------------------------+
| taken request after a refusal      | Bit 3 clears at the request. MEM_TEST_STATUS reads        |
|                                    | 0x0000 while the request is pending, 0x0001 while the     |
|                                    | test runs, then its result.                               |
+------------------------------------+-----------------------------------------------------------+
| stamp beats against the test       | None meet. Only a beat at the edge of the request's cycle |
|                                    | enters, and it drains before the test starts.             |
+------------------------------------+-----------------------------------------------------------+
| frame-end pass against the test    | None meet. A frame end not yet passed refuses the         |
|                                    | request, and no pass starts while the test runs.          |
+------------------------------------+-----------------------------------------------------------+
| ``core_rst_n`` while a request is  | The request or test is abandoned. MEM_TEST_STATUS and     |
| pending or the test runs           | MEM_TEST_FAIL read 0x0000, and the histogram clear        |
|                                    | follows the release as after any core reset.              |
+------------------------------------+-----------------------------------------------------------+
| ``link_rst_n`` while the test runs | The test runs on and its status stays. An outstanding     |
|                                    | read gets no response, as at any time, so you read the    |
|                                    | status again once the link is back.                       |
+------------------------------------+-----------------------------------------------------------+
| ``test_mode`` high during a test   | The SRAM ports are off, and every bank fails              |
|                                    | (MEM_TEST_STATUS 0xFF06).                                 |
+------------------------------------+-----------------------------------------------------------+
| histogram contents after a test    | Every word is zero after a passing test. After a failing  |
|                                    | test they are undefined until the next core reset. A      |
|                                    | refused request leaves them as they were.                 |
+------------------------------------+-----------------------------------------------------------+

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
