flim_engine specification
=========================

flim_engine is the photon-timing histogram and lifetime engine of a SPAD
fluorescence-lifetime imaging sensor with a 16x16 pixel array. It accepts up
to eight TDC stamps a cycle, counts each stamp into a 32-bin histogram of its
pixel, and at the end of each frame turns every pixel's histogram into a
16-bit lifetime and a 16-bit photon count, which leave on the readout link.
The block is one flat level on IHP SG13G2, closed at 115 MHz for a
fifteen-year long-life grade. Release 1.1 adds a march test of the eight
bank SRAMs, run from the configuration link.

The ports, the register map, the output words and the outcome of every case
in which requests meet are given in the interface description. This document
gives the function of every unit, the rules that verification needs, and the
floorplan, clocking, sizes and margins of the implementation.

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

Units
-----

================= ================================== ====== ==========================================
unit              modules                            domain function
================= ================================== ====== ==========================================
ingress           ``stamp_ingress``                  core   input and skid registers, frame markers,
                                                            binning, discard counting
crossbar          ``bank_crossbar``, ``rr_arbiter``  core   holds one binned beat, grants up to four
                                                            stamps per bank a cycle
conflict queues   ``conflict_queue`` (x8)            core   ``QUEUE_DEPTH`` entries of {row, bin} per
                                                            bank
bank pipelines    ``bank_pipeline`` (x8),            core   read-modify-write of saturating counts with
                  ``sram_2p_512x32``                        forwarding, engine reads and clears, clear
                                                            after reset
lifetime engine   ``lifetime_engine``,               core   frame-end pass: read and clear, pile-up
                  ``pipe_divider``, ``log_table``,          correction, center of mass, frame words
                  ``seq_divider``
register file     ``reg_file``                       core   settings, shadow settings, status, read
                                                            responses
decoder           ``cfg_decoder``                    link   configuration packets, outstanding read,
                                                            link output register
crossings         ``cdc_handshake``, ``async_fifo``  both   register requests into the core, output
                                                            words to the link
memory test (1.1) ``mem_test``                       core   March C- test of the bank SRAMs through
                                                            the engine ports, test status
wrappers          ``clock_gate``, ``sync_2ff``,             every SRAM, clock gate and synchronizer
                  ``reset_sync``, ``sram_2p_512x32``        is instantiated through these
================= ================================== ====== ==========================================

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

``stamp_ready`` comes straight from a register and does not depend on the
offered beat. It is low while ``core_rst_n`` is asserted, during the
histogram clear that follows its release, from the cycle after a frame-end
beat until the cycle after the frame-end pass ends, and while the skid
register is full. From release 1.1 it is also low from the cycle after a
memory test request until the test ends or the request is refused (section
Memory test).

The ingress holds up to four beats: the input register, the skid register,
the binning register and the beat held in the crossbar. The skid register
lets ``stamp_ready`` be registered and still take one beat a cycle.

Frame markers
~~~~~~~~~~~~~

The ingress keeps one state bit, frame open, which every marker is judged
against at the moment its beat is accepted, after the beats ahead of it.

* A beat with ``stamp_frame_start`` while no frame is open opens a frame.
  Its stamps belong to the new frame. If a commit is pending, the written
  settings are copied into the shadow settings as this beat leaves the
  input register, all together.
* A beat with ``stamp_frame_end`` while a frame is open ends the frame. Its
  stamps belong to the frame, and it is the last beat accepted for it.
* A beat with both markers is taken as end, then start. With a frame open,
  the frame ends with this beat's stamps, and the start is held until the
  pass ends, when the new frame opens (and a pending commit is applied).
  With no frame open, the end is a marker error, the start opens a frame at
  once, and the beat's stamps belong to the new frame.
* A beat with ``stamp_frame_start`` alone while a frame is open is a marker
  error. The marker is dropped and counted, and the beat's stamps belong to
  the open frame.
* A beat with ``stamp_frame_end`` while no frame is open is a marker error.
  The marker is dropped and counted, no pass runs, and the beat's stamps are
  discarded.
* Stamps in a beat while no frame is open, and not opening one, are
  discarded and counted.

A beat counts at most one marker error.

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
counted. The bin width is 2^BIN_SHIFT codes, with BIN_SHIFT from 0 to 7, so
bin i holds codes OFFSET + i * 2^BIN_SHIFT up to the next bin's first code.

Crossbar and conflict queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar holds one binned beat. For each bank, a round-robin arbiter
over the eight lanes grants up to four of the beat's stamps for that bank
in a cycle, and never more than the bank queue's free slots. The free slots
are ``QUEUE_DEPTH`` less the occupancy, plus one when the queue holds an
entry, because a queue dequeues in every cycle in which it holds one. The
crossbar keeps an exact copy of each queue's occupancy beside the arbiters,
so nothing returns from the queues. Lanes from the round-robin pointer up
are served first, then the lanes below it, and the pointer moves past the
last lane granted. Each arbiter has a pointer of its own, which is at lane 0
after a reset and moves only in a cycle with a grant. When every stamp of
the held beat is granted, the next beat moves in at the end of that cycle,
so a beat without bank conflicts passes in one cycle.

A conflict queue holds ``QUEUE_DEPTH`` entries of {row[4:0], bin[4:0]}. It
takes up to four writes and one read a cycle, and writes a cycle's grants in
the arbiter's round-robin order.

Word layout
~~~~~~~~~~~

Each bank has one RM_IHPSG13_2P_512x32_c2_bm_bist behind ``sram_2p_512x32``
and holds 32 pixels x 32 bins of 16-bit counts.

========== ======================= ============================================
item       value                   note
========== ======================= ============================================
bank       pixel[2:0]              one SRAM per bank
address    {row[4:0], bin[4:1]}    9 bits, 512 words
bits 15:0  bin with bin[0] = 0     even bin
bits 31:16 bin with bin[0] = 1     odd bin
========== ======================= ============================================

Port A only reads and port B only writes, always with the full bit mask.
``*_DLY`` is tied to 1, and ``*_BIST_EN`` and the other BIST inputs to 0.
Both port enables are forced off while ``test_mode`` is high. The macro
does not resolve a read and a write of one word at the same edge, and the
pipeline never uses such a read. The testbench's model of the macro returns
a corrupted word for that case.

Bank pipeline
~~~~~~~~~~~~~

===== ======== ===========================================================
cycle stage    action
===== ======== ===========================================================
0     grant    the crossbar grants the stamp, which is written into the
               queue at the end of the cycle
1     address  the queue head drives the port A address and is dequeued;
               the SRAM samples the address at the end of the cycle
2     read     SRAM access; the word is captured in ``rd_q``; the word
               address is compared with the three stages ahead
3     modify   word forward select, half select, +1, saturate at 0xFFFF,
               merge; the word and its address are captured in ``wr_q``
4     write    ``wr_q`` drives port B with the full bit mask; the SRAM
               writes at the end of the cycle
===== ======== ===========================================================

A stamp granted in cycle 0 is in its bin at the end of cycle 4, which meets
the five-cycle limit, so no stage can be added. A bank takes one update a
cycle, to any bins.

An update in modify read its word before the updates of the three cycles
ahead of it had been written. It takes the whole 32-bit word from the
newest match among these, compared on the 9-bit word address and its valid
bit, else from ``rd_q``:

========= ============================== =====================================
source    holds                          why it is needed
========= ============================== =====================================
``wr_q``  the update one cycle ahead     its write is still to come
``hist1`` the update two cycles ahead    written after this update's read
``hist2`` the update three cycles ahead  written at the edge of this update's
                                         read, so that read is unresolved
``rd_q``  the SRAM word                  no match
========= ============================== =====================================

Whole words are forwarded and written, so an update to the other bin of the
same word is kept. The compares are made one stage early, in cycle 2, so
that only the select of the forward mux lies in the one-cycle loop from
``wr_q`` through increment, saturate and merge back to ``wr_q``.

A count at 0xFFFF stays at 0xFFFF, and the lost stamp is counted as a
count saturation.

The engine's reads use port A in cycles in which the queue is empty, and
its clears use port B. After ``core_rst_n`` is released, every bank writes
zero to its 512 words through port B, all banks together, before
``stamp_ready`` rises. ``stamp_ready`` first rises 515 ``core_clk`` edges
after the release of ``core_rst_n`` (516 if the release falls in the reset
synchronizer's setup window).

Frame-end pass
--------------

Start and walk
~~~~~~~~~~~~~~

The pass starts in the first cycle in which the frame has ended and the
ingress, the crossbar, every queue and every pipeline stage up to the last
``wr_q`` write are empty, so every stamp of the frame, the frame-end beat's
included, is counted before its word is read. In the next cycle the status
counters are taken and cleared and the frame header word is queued.

The engine then walks pixels 0 to 255 (bank p[2:0], row p[7:3]). For each
pixel it reads its 16 words through port A, one word every two cycles. It
issues the clear of each word with its read, and the bank writes zero
through port B one cycle after sampling the read address. The engine
processes one bin a cycle, bins 0 to 31. Each pixel's result word follows
in pixel order, then one frame status word. The pass ends once the status
word has left the engine's output queue for the FIFO, and the frame count,
which the next header carries, increases by one.

The shadow settings of the frame (OFFSET, BIN_SHIFT, PULSES, ZERO_OFFSET)
are used for the whole pass. A held frame start opens the next frame in the
cycle in which the pass ends.

Output and stall
~~~~~~~~~~~~~~~~

The engine has an output queue of four words in front of the output FIFO.
It starts a pixel only when that queue has room for the pixel's result and
for the results of every pixel still in the arithmetic (at most two), so
the arithmetic pipeline never stops once a pixel has started. A full FIFO
therefore stalls the engine at a pixel boundary. No word is lost or
reordered, and the pass grows by the length of the stall. Register
responses go into the FIFO ahead of the engine's words.

While the core sees ``link_rst_n`` asserted at the pass start, or at any
time during the pass, the engine drops the rest of that frame's words,
status word included, and does not stall. The pass runs to its end, the
histograms are cleared and the frame count increases, so the next header
shows the gap. The reader therefore sees the frame whole from its header
or not at all.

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
   g(p) = -ln(1 - p) / p. G is g in units of 2^-12, read from a table with
   an 8-bit index {row, m[11:8]}, where row = e + 12 for -12 <= e <= -1
   and row = 15 for e <= -13 (p < 2^-12). Entry (row, k) for rows 0 to 11
   is round(4096 * g(pm)) with pm = (4096 + 256k + 128) * 2^(row - 24).
   Rows 12 to 15 give 4096. Entries are 15 bits, the largest 17,305.
5. Weight. W = floor(m * G * 2^(e + 12)), where a negative power is a right
   shift that truncates. W is lambda in units of 2^-36, 39 bits, so a bin
   of one count against 2^24 pulses keeps 12 significant bits.
6. Sums. S0 = sum of W(i) and S1 = sum of i * W(i) over the 32 bins. S1 is
   formed as 32 * S0 less the sum of the running values of S0.
7. Lifetime. T = floor(S1 * 2^(4 + BIN_SHIFT) / S0) by a sequential
   divider, 16 bits, which cannot overflow because S1 / S0 <= 31. T is the
   weighted mean of the bins' first codes, counted from OFFSET, in 1/16
   code. If S0 = 0 the lifetime is 0. Otherwise the lifetime is
   T - ZERO_OFFSET, clamped at 0, in unsigned 12.4 code units, and a clamp
   (T < ZERO_OFFSET) sets the frame's clamp flag. T = ZERO_OFFSET gives 0
   without the flag, and so does S0 = 0.
8. Count. The photon count is the sum of H(i), saturated at 0xFFFF. A
   saturation sets the frame's count flag.

The error of the table's gain against the exact g(p), relative, by range
of p:

====================== ===================
p                      largest error
====================== ===================
below 2^-12            1.2e-4
up to 0.25             0.50%
up to 0.5              1.40%
up to 0.75             2.52%
up to 0.9              4.56%
up to 0.9375           +8.56% (at 0.9375)
8191/8192              -53% (lambda 4.224 against 9.011)
====================== ===================

The table is therefore meant for p up to about 0.9, which a pile-up
corrected measurement keeps well below. The error of the lifetime against
an exact center of mass of the corrected histogram, over counts from 10^2
to 10^5 and N up to 2^24, is given by the reference model in *flim_engine
models*, section Table and lifetime error. The lifetime is within
1.01/16 bin of the exact value over that sweep.

Configuration
-------------

Packets
~~~~~~~

A packet is a sequence of 16-bit words on ``link_cfg_*``, transferred at a
rising ``link_clk`` edge where ``link_cfg_valid`` and ``link_cfg_ready``
are both high, and ended by a word with ``link_cfg_last`` high.

The first word is the header: bits [15:14] are the opcode (00 write,
01 read), bits [13:8] are zero, bits [7:0] are the register address.

* A write is a header without last, then one data word with last.
* A read is a header alone, with last.

A packet of any other shape is dropped up to and including its last word,
with no effect and no response. This covers the opcodes 10 and 11, a header
with bits [13:8] not zero, a write header with last, a read header without
last, and a write whose data word is not its last, in which case nothing is
written.

The decoder launches a request to the register file through
``cdc_handshake`` at the last word of a good packet, and takes no further
word until the acknowledge returns. Only one read is outstanding, from its
header's transfer until a register response word leaves on ``link_out``.
Every accepted read produces exactly one response word. While a read is
outstanding, a header with opcode 01, malformed or not, is held off
(``link_cfg_ready`` low) until the response has left, and any other header
is taken only after it has been offered for one cycle. ``link_cfg_ready``
is registered and is decided from the word on offer, so the host must hold
``link_cfg_valid``, ``link_cfg_last`` and ``link_cfg_data`` unchanged until
the word transfers.

Shadowed settings
~~~~~~~~~~~~~~~~~

The register file holds the written settings (OFFSET, BIN_SHIFT, PULSES
and ZERO_OFFSET) and a copy of each, the shadow settings, which the ingress
and the engine use. The copy is made only by a frame start that finds a
commit pending. Writing 1 to COMMIT bit 0 sets the pending flag. The copy
takes all four settings together and clears the flag, so every frame is
measured with one complete set, and a write during a frame never changes
the frame being counted. A COMMIT write in the cycle of the copy wins over
the clear, so the flag stays set for the next start. Reads return the
written settings, not the shadow ones.

Output words
------------

The output FIFO carries words of {type[1:0], data[31:0]} from the core to
the link domain, 16 deep, with Gray-coded pointers. The decoder's output
register holds the word on ``link_out``. A word transfers at a rising
``link_clk`` edge where ``link_out_valid`` and ``link_out_ready`` are both
high, and the block holds the word until then, except when a reset clears
it. Each frame gives a header, 256 pixel results in pixel order and one
status word. Register responses can fall between the words of a frame, and
the words of a frame keep their order. The status word's flags cover the
pass of its frame, and its counters are described with the word layout in
the interface description.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through ``reset_sync`` in its own domain, and is seen in the other domain
through ``sync_2ff``, asserted and released at that domain's clock edges.

The output FIFO and the handshake are cleared only while both of their
sides are blocked. A side is blocked while its own reset, or the other
domain's reset as seen through its synchronizer, is asserted. A blocked
side accepts no transfer and changes no output word, and a blocked FIFO
write side drops what it is given. The pointers, request and acknowledge
have no reset, and each side clears its own once it sees the other side
blocked too, so neither side can see a stale pointer. At power-up, both
resets must be asserted together, for the minimum length below, with both
clocks running. A reset of one domain alone is defined only after that.

+----------------+---------------------------------------------------------------+
| event          | effect                                                        |
+================+===============================================================+
| ``core_rst_n`` | Core logic goes to its reset values: frame closed, settings   |
| alone          | and shadow to defaults, commit cleared, queues and pipelines  |
|                | emptied, a running pass abandoned, frame count 0.             |
|                | ``stamp_ready`` is low at once. The link side sees the reset  |
|                | within three ``link_clk`` cycles. Then ``link_cfg_ready`` is  |
|                | low, ``link_out_valid`` falls at the next link edge (a word   |
|                | can still transfer at that edge), and the FIFO is flushed.    |
|                | A read that is still outstanding gets one error response      |
|                | (type 3, aborted bit set) from the decoder, offered after one |
|                | cycle with ``link_out_valid`` low. A write that reached the   |
|                | handshake is lost. The decoder keeps its place in a packet.   |
|                | After release the banks clear for 512 cycles.                 |
+----------------+---------------------------------------------------------------+
| ``link_rst_n`` | The decoder and the link side go to their reset values, and   |
| alone          | ``link_out_valid`` and ``link_cfg_ready`` are low at once.    |
|                | An outstanding read is cancelled with no response, because    |
|                | the host's side of the link is reset too. The FIFO is         |
|                | flushed, and register responses made while the core sees      |
|                | the reset are dropped. A write whose request had reached the  |
|                | handshake may or may not take effect. The core keeps          |
|                | counting, and a pass that runs while the core sees the        |
|                | reset drops the rest of its frame.                            |
+----------------+---------------------------------------------------------------+
| both           | every unit to its reset values                                |
+----------------+---------------------------------------------------------------+

The release of ``link_rst_n`` passes two ``link_clk`` edges in
``reset_sync``, and the core's reset state then crosses into the link
domain through a ``sync_2ff`` that the link reset holds, two edges more. So
``link_cfg_ready`` stays low over the first four ``link_clk`` rising edges
after ``link_rst_n`` rises, and with the core out of reset it rises just
after the fourth: the first configuration word transfers at the fifth edge.
A release that falls within the recovery time of an edge is taken one edge
later. The count holds at any phase of ``core_clk``, and after a release of
both resets ``link_cfg_ready`` rises no earlier.

The minimum length of each reset comes from the clear of the crossings.
With l = 20.0 ns and c = 8.695 ns:

============================================== =============== ===============
step                                           core reset      link reset
============================================== =============== ===============
other side sees the reset (two flops, phase)   2 l             2 c
reset side sees the other blocked and clears   3 c             3 l
cleared pointer and acknowledge cross back     2 l             2 c
margin for the phase of the assertion          l               c
total                                          5 l + 3 c       3 l + 5 c
                                               = 126.1 ns      = 103.5 ns
============================================== =============== ===============

Each reset, alone or together with the other, must be asserted for at
least 10 ``link_clk`` cycles (200 ns), which is 23 ``core_clk`` cycles
at 115 MHz and 25 at 125 MHz. This covers both totals with margin. Both
clocks must run during a reset. The pipelines inside each domain are
cleared by the asynchronous reset itself and need no clock cycles.

Test and scan
-------------

In ``test_mode`` the reset synchronizers pass the reset pin straight
through and the SRAM port enables are off. Every flop is a scan flop with
an active-low reset and no set, on one of eight chains: chains 0 to 6 hold
``core_clk`` flops and chain 7 the ``link_clk`` flops. No chain mixes
clocks, and no chain ends on a synchronizer's first stage. ``scan_en``
shifts, and every clock gate takes ``scan_en`` on its test enable. In the
RTL the scan outputs are tied low, and the chains are stitched by
placement. The shift mode runs both clocks at 20 MHz with ``scan_en`` and
``test_mode`` at 1. The functional mode holds both at 0.

Clock gating
------------

Every register group with an enable is gated, by ``clock_gate``
(sg13g2_slgcp_1) or by synthesis. The FIFO's 16 storage words sit behind
one gate each. A script reports the share of flops behind a gate.

Memory test
-----------

Release 1.1 and later.

The block can test its eight bank SRAMs with a March C- test at the core
clock, which you start and read through registers on the configuration
link. The test unit, ``mem_test``, sits in the core domain beside the
lifetime engine and the register file. It reaches the SRAMs through each
bank pipeline's engine read port (``eng_rd_en``, ``eng_rd_addr``,
``eng_rd_data``) and engine clear port (``eng_clr_en``, ``eng_clr_addr``).
While the test runs, a select in front of the lifetime engine's outputs
gives these ports to the test, so the test reaches the SRAMs through the
same ports, muxes and enables as the function. The SRAMs' BIST inputs stay
tied off.

Algorithm
~~~~~~~~~

Release 1.1 and later.

The test runs March C- on all eight banks at once, first with the
alternating background and then with the solid one. Each element walks
the 512 words at one word a cycle, at the same address in every bank:

======= ========== ================== ============================
element direction  on each word       first word
======= ========== ================== ============================
0       ascending  write 0            0
1       ascending  read 0, write 1    0
2       ascending  read 1, write 0    0
3       descending read 0, write 1    511, after one gap cycle
4       descending read 1, write 0    511
5       ascending  read 0             0, after one gap cycle
======= ========== ================== ============================

=========== ============= ================================ ======================
background  FAIL bit 15   word "0"                         word "1"
=========== ============= ================================ ======================
alternating 0             0x5555_5555 at even addresses,   the complement of "0"
                          0xAAAA_AAAA at odd ones
solid       1             0x0000_0000                      0xFFFF_FFFF
=========== ============= ================================ ======================

Reads use port A and writes use port B with the full write mask, as in
function. Every read is compared on all 32 bits. The last element of the
solid background reads zero everywhere, so a passing test leaves every word
zero.

Read and write timing
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 and later.

In a read-and-write element the read and the write of word k are issued in
the same cycle t. The SRAM samples the read address at the edge that ends
cycle t, and the write stage writes word k at the next edge. That edge
carries the read of the element's next word, never word k, so no edge reads
and writes the same word, which the macro does not resolve (section Word
layout). The read of a word therefore comes one edge before its write.

An element that starts on the word that the element before it wrote last
would read that word at the edge of its write. Element 3 starts at word
511, which element 2 writes last, and element 5 starts at word 0, which
element 4 writes last. Each of them waits one idle cycle (a gap) before its
first read. The other elements start on a word that was not written at the
element's first edge, and element 0 of the solid background follows an
element that only reads.

A read's word is captured in ``rd_q`` and is on ``eng_rd_data`` two cycles
after the read was issued. ``mem_test`` compares the eight words there with
the expected word and registers the result, and the status takes it one
cycle later.

Test reads are never forwarded. The bank pipeline sets its three match bits
(``match_write``, ``match_hist1`` and ``match_hist2``) only for a stamp read
(``read_stamp``), and its engine read port returns ``rd_q`` directly
(``eng_rd_data = rd_q``). This matters because the write of word k falls
inside the window in which a stamp read of word k would be forwarded, and a
forwarded word would leave the cell untested. No stamp enters while the
test runs, so the match bits stay low throughout, and no gate was added for
the test.

Test words
~~~~~~~~~~

Release 1.1 and later.

The test writes through the engine clear port. ``mem_test`` broadcasts two
bits to the eight banks, ``clear_value`` (the value written) and
``clear_alternate`` (the alternating background), and each bank forms its
32-bit ``clear_word`` from them and the parity of its clear address
(``eng_clr_addr[0]``). With f = ``clear_value`` XOR (``clear_alternate`` AND
``eng_clr_addr[0]``), every odd bit of ``clear_word`` is f and every even bit
is f XOR ``clear_alternate``. The write stage takes
``write_data <= modify_valid ? word_new : clear_word``. Both bits are low in
every cycle in which the test does not write, so the engine's clears during
a pass and the clear after reset still write zero. Broadcasting two bits
instead of the word keeps 256 long nets out of the channels, which already
carry the stamp bus and the clock trunks.

Request and start
~~~~~~~~~~~~~~~~~

Release 1.1 and later.

A request is a register write to MEM_TEST (0x09) with bit 0 = 1. It is
taken in the core cycle in which the write reaches the register file. A
request while a test is pending or running is ignored and changes nothing.
Every other request first clears MEM_TEST_STATUS bits [3:1] and [15:8] and
MEM_TEST_FAIL, and is then decided in two steps. Two steps are needed
because ``stamp_ready`` can be high in the request's cycle, so a beat can
still transfer at that cycle's edge.

1. The request is refused at once, and MEM_TEST_STATUS bit 3 is set, if a
   frame is open, a frame start is held, a frame end waits for its pass
   (``pass_request``), a pass runs or the clear after reset runs.
   Otherwise the request is pending, and ``stamp_ready`` is low from the
   cycle after the request's cycle.
2. While the request is pending, the test waits until the ingress, the
   crossbar's held beat, every queue and every bank pipeline are empty
   (``drain_done``), and then checks the conditions of step 1 again. If
   one holds, which happens when the beat taken at the request's edge
   opened or ended a frame, the request is refused, bit 3 is set and
   ``stamp_ready`` is released. Otherwise the test starts at the end of that
   cycle.

While the test runs, STATUS bit 5 and MEM_TEST_STATUS bit 0 are 1 and
``stamp_ready`` is low. The lifetime engine cannot start a pass, because it
sees the drain as done only while no test runs. Register writes and reads
are taken as usual, and a written setting still reaches the shadow settings
only at a frame start after a commit.

Length
~~~~~~

Release 1.1 and later.

Each background takes 6 x 512 word cycles and two gaps, 3,074 cycles, so
the test issues words for 6,148 cycles. The last read is compared two
cycles after its issue and its result is registered at the end of that
cycle. The edge after it ends the test, sets the finished bit and records
the last compare. The test therefore runs for exactly 6,151 core cycles,
counted from the first cycle after the edge that starts it, which is
53.5 us at 115 MHz. A read of MEM_TEST_STATUS in the first cycle after the
test sees the final result.

The drain of step 2 comes before this. With the block idle at the request
it takes one cycle, so ``stamp_ready`` is low for 6,153 cycles: the drain
cycle, the 6,151 cycles of the test and the cycle after it. A beat that
transfers at the edge of the request's cycle lengthens the drain until it
has left the block.

The first estimate of about 2 x 10 x 512 = 10,240 cycles plus the gaps
counted the read and the write of each word in cycles of their own. This
design overlaps the write of one word with the read of the next, so the
test takes 6,151 cycles.

Registers
~~~~~~~~~

Release 1.1 and later.

======= ================= =========================================================
address name              content
======= ================= =========================================================
0x00    VERSION           0x0110 (1.1)
0x07    STATUS            adds [5] memory test running (1.1)
0x09    MEM_TEST          write bit 0 = 1 to request a test, reads 0 (1.1)
0x0A    MEM_TEST_STATUS   [0] running, [1] finished, [2] failed, [3] last request
                          refused, [15:8] fail bit of each bank (1.1)
0x0B    MEM_TEST_FAIL     first mismatch: [15:12] step, [11:9] bank, [8:0] word
                          address (1.1)
======= ================= =========================================================

Each compare ORs its mismatching banks into MEM_TEST_STATUS [15:8]. The
first mismatching compare sets bit 2 and records its step (background and
element), the lowest failing bank of that compare and the word address in
MEM_TEST_FAIL. Both registers hold their value until the next request that
is taken, or a core reset. The bit tables are in the interface description.

Resets and results
~~~~~~~~~~~~~~~~~~

Release 1.1 and later.

+----------------+-----------------------------------------------------------+
| event          | effect on the memory test                                 |
+================+===========================================================+
| ``core_rst_n`` | The test or the pending request is abandoned, and         |
|                | MEM_TEST_STATUS and MEM_TEST_FAIL read 0. The clear after |
|                | reset then writes zero to every word.                     |
+----------------+-----------------------------------------------------------+
| ``link_rst_n`` | The test runs on, and its status stays. You can read it   |
| alone          | once the link is back. A request whose write had reached  |
|                | the handshake at the reset may or may not take effect, as |
|                | for any write.                                            |
+----------------+-----------------------------------------------------------+

A passing test leaves every histogram word zero, as after the clear after
reset, so a frame can follow at once. After a failing test the histogram
contents are undefined until the next core reset. A refused request leaves
them as they were. The test changes no setting and no counter of the frame
status word, and FRAME_COUNT stays as it is.

The test is meant for the functional mode. In ``test_mode`` the SRAM port
enables are off, so no word is written or read and a test reports every
bank failing (MEM_TEST_STATUS 0xFF06).

Power
~~~~~

Release 1.1 and later.

In its four read-and-write elements the test reads and writes every SRAM in
every cycle. By the energies of the SRAM's slow Liberty view, 29.2 pJ a read
and 35.0 pJ a write, that is about 59 mW of SRAM power for the eight banks
at 115 MHz. Averaged over the whole test (5,120 reads and 5,120 writes a
bank in 6,151 cycles) it is about 49 mW. The typical view's energies
(36.0 pJ and 42.3 pJ) give about 72 mW. The functional workload draws about
4.8 mW of SRAM power, so power and static IR drop are judged on the memory
test run as well as on the workload. These figures rest on the SRAM's
Liberty and are estimates.

Clock gating, scan and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 and later.

The test adds 96 flops, all in ``mem_test`` and all on ``core_clk``. The
sequencer, the read tracking and the compare registers sit behind one
``clock_gate`` enabled while the test runs or starts. The status flops sit
behind a second gate enabled on their own updates (a taken request, a
refusal, a mismatch and the end of the test), so a refusal is recorded
although no test runs. The two state flops, pending and running, take the
clock ungated. Both gates take ``scan_en`` on their test enable.

Every new flop is a scan flop on one of the existing ``core_clk`` chains 0
to 6, so no chain mixes clocks. The test and its status are in the core
domain only. The host reads the status through the register read handshake
that every register uses, so release 1.1 adds no crossing between the
clocks.

Floorplan
---------

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The outline is a 2:1 rectangle. Its size is set so that the standard cells
from synthesis and the eight SRAMs fill 52% of the core less the keep-out
and its halo, and it is fixed at RTL freeze. The southwest corner, a
quarter of the width by a third of the height, is the keep-out for the TDC
reference PLL. It holds no cells and no routing or grid from Metal1 to
TopMetal1. A 20 um halo around it holds no cells and no grid.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 36f46ef. Its synthesized netlist (27,917 cells
with ties, 482,572 um2 of standard cells before the scan swap, and
1,205,201 um2 of SRAMs) fills 52.0% of the free core at 351 rows, which
fixes the outline. The one change since then is the pointer update of the
crossbar arbiters (commit 82c1ff7), which did not rotate as the crossbar
section requires. It leaves the outline as it is:

=========================== =====================================
item                        value
=========================== =====================================
die                         2698.92 x 1349.46 um, 3,642,085 um2
core                        2678.40 x 1326.78 um, 351 rows
keep-out                    0 to 674.73 um by 0 to 449.82 um
keep-out with halo          0 to 694.73 um by 0 to 469.82 um
starting utilization        51.98%
=========================== =====================================

The floorplan keeps these rows whatever a later synthesis gives. A later RTL
change needs a reason from a report, a review or a failing test.

Macros
~~~~~~

The eight SRAMs stand upright (rotated, 219.77 um wide, 685.49 um tall) in
one row along the north edge, as four pairs whose pin edges face each
other across a logic channel of 120 um. Banks 2k and 2k + 1 form pair k,
west to east. The backs of neighbouring pairs are 20 um apart, and the gap
holds no cells. The row is pushed east, so the western channel mouth lies
near the west end of the stamp pins and the others over them. Each channel
holds its two bank pipelines, with ``rd_q`` against the SRAM pins, and the
SRAM input hold buffers. The two conflict queues sit at the channel's south
mouth.

Units and pins
~~~~~~~~~~~~~~

============ ================================================================
edge         contents
============ ================================================================
south        ``core_clk`` on Metal4, immediately east of the keep-out's halo,
             and ``core_rst_n`` beside it; the stamp pins on Metal2 over
             the remaining span, lane i grouped, lanes 0 to 7 west to east,
             with ``stamp_valid``, the markers and ``stamp_ready`` between
             lanes 3 and 4
east         the link pins on Metal3, below the macro row
west         ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` on
             Metal3, above the keep-out's halo
north        none
============ ================================================================

The ingress sits along the south edge over the stamp pins. The crossbar,
with the held beat, the arbiters and the occupancy copies, lies at the
middle of the stamp span between the ingress and the channel mouths, so
that only granted stamps cross the block, one way. The lifetime engine,
output FIFO, register file and configuration decoder sit in the southeast,
next to the link pins and below the macro row.

Power grid
~~~~~~~~~~

Standard cells take Metal1 rails, Metal5 straps across the standard-cell
area and TopMetal1 straps, which are the block's supply pins. Nothing of
the block uses TopMetal2. Rotated, each SRAM's Metal4 supply bars (4.42 um
wide at a 17.68 um pitch) run horizontally, parallel to Metal5, so a Metal5
strap would meet them only by chance. Each SRAM therefore gets a macro grid
of TopMetal1 straps crossing its bars, with stacked vias down to Metal4. The
strap pitch is under the 47 um width of the band next to the pin edge,
where only the periphery VDD! bars lie, so every SRAM has a VDD strap over
that band. The static drop is judged from the feed points where the chip's
TopMetal2 grid crosses the TopMetal1 straps, at the pitch that the
integration notes state, against the limit of 2% per rail.

Clocking
~~~~~~~~

``core_clk`` enters at its pin on the south edge. Its trunk runs east on
Metal5 below the macro row and up each channel on Metal4, at double width
and double spacing from the root to the last buffer level. Every clock net
that loads a buffer, an inverter or a clock gate is a trunk net, so the net
that feeds a clock gate keeps the trunk rule as well. Only a leaf net, whose
loads are flops and SRAM clock pins alone, routes freely. ``link_clk`` has a short trunk of its own in the southeast. A script
reports every trunk net's layers and width, and it must be clean. Cell pins
are on Metal1, so a trunk net's via stack from a pin up to Metal4, with its
landing shapes, is pin access. Any other wire of a trunk net below Metal4 or
above Metal5, or narrower than double width, fails the report. Skew
(at most 0.6 ns) and insertion delay (at most 2.7 ns) are measured over
every sink, SRAM clock pins included. The SRAM clock pins are balanced with
the flops, with a lead of 0.1 ns at most.

Signals route on Metal1 to Metal5 and may use TopMetal1.

Sizes and margins
-----------------

Outline
~~~~~~~

The first estimate takes about 0.55 mm2 of standard cells and 1.205 mm2 of
SRAM (8 x 685.49 x 219.77 um), 1.755 mm2 together. At 52% this needs
3.375 mm2 of core outside the keep-out and halo. The keep-out is 1/12 of a
W x H outline, and the halo adds 20 um strips along its two inner edges, so
for W = 2H the free area is about 1.833 H^2 - 16.7 H um2, which gives about
2,730 x 1,365 um. The keep-out is then about 683 x 455 um (703 x 475 um
with its halo). The macro row is 4 x (2 x 219.77 + 120) + 3 x 20 =
2,298 um wide and 685.49 um tall, so its south edge lies about 670 um above
the south edge, clear of the halo by about 195 um, and its west end at
about 420 um, above the keep-out.

Channel width
~~~~~~~~~~~~~

A channel is 120 x 685.49 um, 0.082 mm2. It holds two bank pipelines of
about 15,000 um2 of cells each (186 flops each before the scan swap, about
2,700 um2 more after it) and the hold buffers of two SRAMs, about 175 pins
at one delay cell of about 15 um2 each, some 38,000 um2 together. That is
about 46% of the channel, under the block's 52%, and leaves room along the
685 um pin edges for the Metal4 clock trunk and for the SRAM pins, about 88
switching inputs and 32 outputs per macro.

Throughput
~~~~~~~~~~

The allocation model (uniform random pixels, one held beat with a skid,
four grants per bank a cycle, one dequeue a cycle, free slots including that
cycle's dequeue) gives these sustained updates a cycle. The first column is
the design as built. The others show why it is built so: a free count taken
from a register, one grant per bank and two grants per bank.

===== ======= ================== =========== ==========
depth as      registered free    one grant   two grants
      built   count
===== ======= ================== =========== ==========
4     5.61    5.07               3.08        5.06
5     6.00    5.61               3.08        5.19
6     6.28    6.00               3.08        5.25
7     6.49    6.28               3.08        5.28
8     6.65    6.49               3.08        5.28
9     6.78    6.65               3.08        5.29
10    6.89    6.78               3.08        5.29
11    6.98    6.89               3.08        5.29
12    7.06    6.98               3.08        5.29
13    7.13    7.06               3.08        5.29
14    7.18    7.13               3.08        5.29
15    7.23    7.18               3.08        5.29
16    7.28    7.23               3.08        5.29
===== ======= ================== =========== ==========

These agree with the planned figures of 5.6, 6.7 and 7.3 at depths 4, 8 and
16 (5.1, 6.5 and 7.2 with a registered free count, 3.1 for one grant and
5.3 for two). Conflict-free beats give 8.0 at every depth. The floor of 6.0
is met from depth 6 (5.996 at depth 5), so ``QUEUE_DEPTH`` is set between 7
and 16 to come nearest the planned cell count. Depths 4 to 6 are accepted
only for size. The testbench prints ``FIGURE sustained_updates_per_cycle``,
``FIGURE conflict_free_updates_per_cycle`` and ``FIGURE frame_end_cycles``,
which the limits of the specification hold to at least 6.0, at least 8.0
and at most 8,399. The update rates count binned stamps, not every stamp
accepted, per core cycle from a frame's opening beat to its end beat, with
``stamp_valid`` held high and every lane valid. A stamp that binning
discards (a code below OFFSET or a bin of 32 or more) reaches no bank and
is no update; a stamp into a saturated bin counts. The pass length counts
core cycles from the end beat's transfer to ``stamp_ready`` rising again,
with ``link_out_ready`` high.

The depth is set to 7, the smallest depth inside that range. With every
enabled register group gated, synthesis gives 27,235 cells at depth 7,
29,833 at depth 10 and 30,712 at depth 12, and layout adds about 5,700
(hold and repair buffers, clock trees and ties), so depth 7 already places
about 33,600 cells, the nearest to the planned 32,000. The design is not
padded or cut to reach the size.

At RTL freeze synthesis gave 27,917 cells with its ties (the depth sweep
above predates the reset fixes of the second review), and after the
arbiter fix of the crossbar it gives 27,867. Synthesis shares a tie cell
among up to eight loads. Layout groups the 2,048 tied SRAM pins (BIST
inputs, unused enables and masks, delay selects) by position along each
SRAM's pin edge: up to eight pins of one level within 40 um share one tie
cell, placed outside the edge at the group's middle pin, and two pins of a
group lie at least 2 um apart, because the router leaves a Metal2 notch
where it joins two neighbouring pins of one net. The tie nets are held from
later repair, which would otherwise give every tied SRAM pin a tie cell of
its own.

The routed layout of run c3 holds 33,756 placed cells, fill, decap and the
antenna diode aside, 5.5% above the planned 32,000. What layout adds, by
cell kind, against the synthesized netlist:

================================ ========= ================================================
cell kind                        added     where
================================ ========= ================================================
tie cells                        430       428 shared ties on the 2,048 tied SRAM pins
                                           take the place of synthesis' ties there
buffers                          2,659     timing repair (2,236), fan-out and slew repair
                                           (505), hold (393), clock trees (273), ports
                                           (211), SRAM clock delay (48), less 1,007
                                           synthesis buffers removed
inverters                        2,144     timing repair (1,407), clock trees (1,004),
                                           remapping (7), less 274 synthesis inverters
                                           removed
delay cells                      699       hold repair (657) and port inputs, 305 of them
                                           driving SRAM inputs
logic gates                      -44       resizing and logic rebuilt by timing repair
================================ ========= ================================================

With one tie cell for each tied SRAM pin, as in run c1, the netlist of that
time placed 35,480 cells. The run records of c2 and c3 measure the two tie
schemes (``scripts/tie_wire.py`` on the routed DEF). With shared ties the
tie nets to SRAM pins hold 20,098 um of wire against 17,807 um for one tie a
pin, and the wire in a 20 um band beside the eight SRAM pin edges is
162,720 um against 161,378 um, with no overflow and no router violation in
either layout. Sharing saves 1,620 tie cells for 0.8% more wire beside the
pins.

Pass length
~~~~~~~~~~~

With ``link_out_ready`` high and no register reads, ``stamp_ready`` is low
after a frame-end beat for the drain, the pass and one cycle:

+-------------------------------------------------------+-------------------------+
| part                                                  | cycles                  |
+=======================================================+=========================+
| drain: four beats of 8 stamps for one bank behind a   | at most                 |
| full queue, one dequeue a cycle, then three pipeline  | 32 + ``QUEUE_DEPTH``    |
| cycles                                                | + 3                     |
+-------------------------------------------------------+-------------------------+
| bins: 256 pixels x 32                                 | 8,192                   |
+-------------------------------------------------------+-------------------------+
| engine latency: read, running count, normalization,   | 49                      |
| 14 quotient stages, table, weight, sums, last pixel's |                         |
| division, result and status words                     |                         |
+-------------------------------------------------------+-------------------------+
| total, frame-end beat to ``stamp_ready`` high         | at most                 |
|                                                       | 8,276 + ``QUEUE_DEPTH`` |
+-------------------------------------------------------+-------------------------+

This gives 8,280, 8,284 and 8,292 cycles at depths 4, 8 and 16, against the
limit of 8,400.

Timing budgets
~~~~~~~~~~~~~~

At the aged slow corner the late derate on cell delays is 1.05 x 1.07 =
1.1235, nets 1.05, early 0.95. The period is 8.695 ns and the setup
uncertainty 0.26 ns. Figures that rest on the SRAM's Liberty are estimates.

======================= =======================================================
path                    budget
======================= =======================================================
SRAM read into ``rd_q`` estimate: clock to output 6.62 to 6.69 ns at the loads
                        that matter, x 1.1235 = 7.44 to 7.52 ns, plus scan flop
                        setup 0.22 to 0.32 ns, uncertainty 0.26 ns and clock
                        variation 0.1 ns, leaves 0.5 to 0.67 ns (0.3 ns at the
                        pin's largest load). ``rd_q`` sits against the pins
SRAM input hold         estimate: 0.6 to 0.9 ns of hold at the slow corner
                        against about 0.35 ns of clock to output, so about
                        0.45 ns of delay on each of about 700 input pins,
                        budgeted in cells and in channel area
crossbar                held beat, arbiters and occupancy copies together, so
                        the release loop to ``stamp_ready`` closes locally.
                        Arbitration and slot muxes, then up to 1.6 mm of
                        repeated wire (0.4 to 0.55 ns a mm aged) to the
                        farthest queue, plus about 0.35 ns of clock variation
                        between branches, about 6 ns
forwarding loop         forward mux, 16-bit increment, saturate and merge mux,
                        with ``rd_q`` up to 340 um away along the macro edge,
                        about 4 ns
divider stage           25-bit compare and subtract, one quotient bit a stage,
                        which must use a fast adder
stamp ports             3.5 ns outside, 5.2 ns inside, with the first register
                        next to the pin; ``stamp_ready`` leaves a register
link ports              9 ns outside on the 20 ns ``link_clk``
crossings               every path between the clocks bounded to 8.695 ns
                        without clock latency, hold not checked
memory test (1.1)       estimate: the two broadcast bits run from the
                        southeast to all eight channels, about 2.7 mm of
                        repeated wire (about 1.5 ns aged), then through one
                        XOR and the write-stage mux into ``write_data``. A
                        request reaches the register of ``stamp_ready`` in
                        its own cycle
======================= =======================================================

Release 1.1 build
-----------------

Release 1.1 and later.

Release 1.1 adds the memory test as a functional ECO on the routed database
of release 1.0. The frozen RTL and flow of release 1.0 stay as they are,
and make still rebuilds release 1.0 from them. Its testbench differs from
the one frozen with it only in the sustained update figure, which counts
binned stamps (section Throughput). The change is a patch in ``eco/``,
which make applies to copies of the RTL and the testbench. The patched RTL
changes ``bank_pipeline`` (the two broadcast bits and ``clear_word``),
``reg_file`` (registers 0x09 to 0x0B, STATUS bit 5 and VERSION) and
``flim_engine`` (the new unit, the select in front of the engine ports and
the holds on the ingress and the engine), and adds ``mem_test``.

The ECO synthesizes the patched RTL and copies into the routed database
only the cones that differ: the new unit's cells and flops, the changed
write-stage and register-file cones, and the select in front of the engine
ports. Gates left without a load are removed. Every unchanged cell is
locked in place. The new cells are placed in free rows near their loads,
the new flops are stitched into the ``core_clk`` scan chains, and the two
new clock gates are hooked to the nearest clock nets that already feed
clock gates, so no leaf net turns into a trunk net (section Clocking). The
two free flops of the unit share a new leaf buffer on such a net. Routing is
incremental, and the trunk nets are held on their Metal4 and Metal5 stacks
at double width. The ECO has its own sign-off configuration with the same
limits, which also holds the pins, the outline and the placement of every
unchanged cell to release 1.0.

Throughput, the frame-end pass and the port budgets are unchanged. The new
paths are timed at the aged slow corner with the limits of this
specification, and the write stage's new mux leg must keep the slack of the
forwarding loop.

Size
~~~~

Release 1.1 and later.

The new unit holds 96 flops and two clock gates. The plan estimated about
100 flops and 800 to 1,000 cells added, 2.5 to 3% of the planned 32,000
cells, on top of the 33,756 placed cells of release 1.0. The ECO built in
run e2 differs from that estimate:

=============================================== ==========
figure (run e2)                                 cells
=============================================== ==========
new unit, select, clear words and changed cones 1,081
patch gates in front of kept cones              235
new registers and clock gates                   98
clock tree under the new gates, leaf buffer     23
repair buffers (slew, load, fanout, hold)       497
antenna diode                                   1
cells added in the DEF                          1,935
cells added as sign-off counts them             1,934
gates of the replaced cones, removed            649
placed cells of release 1.1                     35,042
=============================================== ==========

Release 1.1 is 9.5% over the planned 32,000 cells. The estimate counted the
new unit alone. The layout adds the patch gates, which keep the
increment of each forwarding loop as routed, and the buffers of the long
nets from the new unit to the eight banks.

Release 1.2: 125 MHz grade
--------------------------

Release 1.2 and later.

Release 1.2 runs release 1.1's function with ``core_clk`` at 125 MHz
(8.000 ns) under the same fifteen-year grade. It is a drop-in for release
1.1 at the chip, with the same outline, pins, pin order, keep-out, power
feed points, registers and VERSION (0x0110). It is a new layout from
synthesis on, built by ``make grade-final`` in
``build/flim_engine-125mhz``: make applies release 1.1's memory test
patches to copies of the RTL and the testbench, as the ECO does, and runs
release 1.0's flow on them with the grade's settings. No RTL timing patch
was needed, so the RTL is exactly release 1.1's and the testbench runs
unchanged at the new period.

Every limit is release 1.0's except two: the core period of 8.000 ns in
``func`` and the crossing bound, the longest ``set_max_delay``, of one
core period. Both modes take the period from ``CORE_PERIOD_NS``, whose
default in the constraints stays 8.695 ns, so the crossings are bounded
to 8.000 ns in ``shift`` as well. The grade's own settings (the period,
the SRAM clock scheme and its least lead, and a stage hook script) are
passed by ``grade125/grade125.mk``. The defaults in ``flow/settings.mk``
stay release 1.0's, and releases 1.0 and 1.1 rebuild to the same final
DEFs as before.

Clock schedule
~~~~~~~~~~~~~~

The SRAM read into ``rd_q`` sets the grade. At the aged slow corner the
SRAM's clock to output is 7.399 ns at its load, ``rd_q``'s setup 0.193 ns
and the uncertainty 0.26 ns, which leaves +0.148 ns at 8.000 ns only if
the SRAM clock pin and its ``rd_q`` flops are clocked together with no
pessimism. With release 1.0's balanced SRAM clocks the read missed by
0.230 ns on the global routes (run g1).

In the grade each SRAM's two clock pins lead that bank's own 32 ``rd_q``
flops. After the tree is built, each pair of banks gets a branch buffer
beside the buffer that fed most of the first bank's ``rd_q`` leaves, on the
same feed net and of the same master. The branch drives eight new leaf buffers of
eight ``rd_q`` flops each, grouped along the column in which the flops
stand beside the SRAM's output pins. The four SRAM clock pins of the pair
hang on a leaf buffer of their own (``sg13g2_buf_4``) on the same feed
net, because the pins are on Metal2 under the macro's obstruction, where a
trunk net has no via stack. The SRAM pins thus lead their ``rd_q`` flops
by the branch and ``rd_q`` leaf delays less their own leaf's, and launch
and capture share the tree down to the feed net. The builder's own branch
to the SRAM pins and the leaves left without loads are removed, and
release 1.0's delay buffers in front of the SRAM clock pins are not used.
The ``rd_q`` flops land 0.06 to 0.09 ns after the flop mean, so the paths
that start at ``rd_q`` keep their budget.

The lead of an SRAM clock pin over one of its ``rd_q`` flops is the flop's
clock arrival less the pin's, late arrivals at the aged slow corner with
the derates. Its window is 0.15 to 0.46 ns:

* On the unshared part a late arrival carries the derate 1.1235 and an
  early one 0.95, so the read gains about 0.95 / 1.1235 = 0.846 of the
  lead. The grade signs the read off at +0.190 ns with a least lead of
  0.261 ns, so the read would be at about -0.031 ns with no lead. A lead of
  0.15 ns keeps about 0.1 ns of read slack, which covers the change of up
  to 0.03 ns between the tree and sign-off seen in runs g2 and s6.
* A lead adds to the skew one for one, since the SRAM pins are the
  earliest sinks. The skew limit of 0.6 ns less the flops' spread after
  their mean (0.14 ns at the final stage) gives 0.46 ns. The setup of the
  paths into the SRAM inputs also loses the lead, but they keep more than
  2.3 ns at a lead of 0.28 ns (run g2), so they do not bind.

The clock tree stage stops if a lead falls under 0.15 ns at placement,
and the grade's clock check holds every one of the 16 pins to the window
at the slow corner, in place of release 1.0's rule of 0.1 ns on the flop
mean. Releases 1.0 and 1.1 keep that rule. Note that an early SRAM clock
captures the SRAM inputs earlier, which adds hold margin there, and costs
their setup and skew. At the fast corner the lead is only 0.09 to
0.13 ns, so the hold cells at the SRAM inputs fall only from 376 to 315
(run g2).

Trunk cells
~~~~~~~~~~~

Cells with a trunk pin keep two sites free on each side when the tree's
repairs are legalized, because two trunk stacks on neighbouring cells
leave no room at double width and spacing for a third between them. The
ECO stage then mirrors any cell whose pin a trunk net still misses after
the restack rounds, and routes its nets again. The sites and the tracks
share a pitch of 0.48 um, so a move along the row keeps the pin where it
is against the tracks, and only a mirror moves it. One clock gate was
mirrored in the signed-off layout.

Timing budget at 8.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup slack of each path group at the aged slow corner: the plan's
estimate (release 1.1's run e2 less 0.695 ns), the first placement with the
tree in run g1 (balanced SRAM clocks, before the tree's repair), and the
grade's sign-off (run s6, ``make grade-path-groups``):

=================================== ========== ========== ==========
path group                          estimate   g1 tree    sign-off
=================================== ========== ========== ==========
SRAM read into ``rd_q``             -0.276     -0.167     +0.190
forwarding loop                     +0.300     +0.888     +1.172
sequential divider                  +0.101     +0.571     +0.788
pipelined divider                   +0.298     +0.280     +0.535
other register to register          +0.393     not split  +0.789
crossbar grant to queue entry       +0.830     +0.715     +0.929
stamp inputs                        +1.646     not split  +1.203
``stamp_ready``                     +3.345     not split  +3.319
reset release                       +3.295     not split  +1.070
crossings, core to link             about +5.7 not split  +6.139
crossings, link to core             about +3.8 not split  +4.038
=================================== ========== ========== ==========

The forwarding loop and the sequential divider beat the estimate by 0.5
to 0.9 ns, because the estimate started from release 1.1's ECO layout,
where a patch gate sits in front of the write mux, while a fresh synthesis
puts the clear word inside the mux. The stamp inputs lose 0.44 ns more
than the period, since their budget counts from the mean clock arrival,
which the grade's tree moved. Reset release loses 2.2 ns more than the
period: timing repair built the release net of ``u_core_reset_sync`` as a
chain of about 20 buffers, eight of them ``sg13g2_buf_1``, so the reset
reaches the last crossbar arbiter 6.2 ns after its clock edge. It still
holds +1.070 ns in ``func`` and +0.266 ns against the 8.000 ns bound in
``shift``.

Hold at sign-off is +0.055 ns at the fast corner (into an SRAM address
pin) and +0.222 ns at the slow corner.

Utilization and size
~~~~~~~~~~~~~~~~~~~~

The outline is release 1.0's, fixed at its RTL freeze (2698.92 x
1349.46 um). Synthesis gives 28,982 cells with its ties, 1,695,612 um2
with the SRAMs, so the grade starts at 52.34% of the free core in that
outline (1,695,612 over 3,239,749 um2, the floorplan check's measure),
against 52.30% for release 1.1 and 51.95% for release 1.0. The floorplan
check reports the figure and does not hold it to 52%, and it holds the
outline, the SRAM keep-out, the pin sides and the pin order equal to
release 1.1's final layout.

The routed layout holds 34,992 placed cells, fill, decap and antenna
diodes aside (sign-off's count), 9.4% over the planned 32,000 and 50 fewer
than release 1.1. Its hold and delay cells, by ``scripts/hold_cells.py``:

================================= ============= ============= ============
cells                             release 1.0   release 1.1   release 1.2
================================= ============= ============= ============
delay cells                       699           691           642
delay cells at SRAM inputs        305           287           233
hold buffers                      393           415           568
hold buffers at SRAM inputs       71            61            82
SRAM clock delay buffers          48            48            0
================================= ============= ============= ============

Power windows
~~~~~~~~~~~~~

The grade judges power and static drop over three windows of the
testbench at 8.000 ns:

* the whole workload run (``signoff/flim_engine-125mhz.toml``), most of
  it frame-end passes, as releases 1.0 and 1.1 do;
* the sustained traffic of the workload's first frame, 2,798 cycles from
  its frame-start beat to its frame-end beat with no pass running
  (``signoff/flim_engine-125mhz-traffic.toml``, written by ``make
  traffic-windows``);
* one whole memory test (``signoff/flim_engine-125mhz-mem_test.toml``).

================================ ========== =========== ========== =========
window (run s7)                  power (mW) SRAM (mW)   SRAM from  IR drop
                                            sign-off    accesses
================================ ========== =========== ========== =========
whole workload                   26.3       5.0         19.3       0.060%
sustained traffic                80.6       51.8        63.4       0.061%
one memory test                  73.1       55.6        65.2       0.061%
================================ ========== =========== ========== =========

The traffic window holds 18,125 SRAM reads and 18,108 writes in 2,798
cycles, 6.47 updates a cycle. At the typical corner's 36.0 pJ a read and
42.3 pJ a write, that is 63.4 mW of SRAM power at 125 MHz. Sign-off's
activity-based SRAM figures are lower. They match a power step that takes
each SRAM port's enables as independent pins and so weighs an access by
about the square of its duty (``make sram-power``, run t1), which was
inferred from the figures and not read in its source. In every window the worst drop is
0.06% on VSS at the same upper-level clock buffer (clkbuf_1_0__f_core_clk), below
the macro row, far inside 2%. Run s7's figures.

Release 1.3: area recovery
--------------------------

Release 1.3 and later.

Release 1.3 is release 1.2 with its layout additions planned rather than
left to repair. The function, RTL, testbench, registers, VERSION (0x0110),
clock schedule, outline, pins, pin order, keep-out and power feed points
are release 1.2's, and it is a drop-in for release 1.2 at the chip. It is
built by ``make area-final`` in ``build/flim_engine-125mhz-area`` from the
same patched sources as release 1.2, with the settings of
``area/area.mk`` and the stage steps of ``area/stages.tcl``. Its limits are
release 1.2's with two goals added: at most 610,000 um2 of cell area and
26.5 mW over the whole workload. The project's own targets are at most
33,000 placed cells and the traffic and memory test power within 1% of
release 1.2's.

Where release 1.2's layout adds cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run b1 breaks the 6,010 cells that release 1.2's layout adds to its
28,982 synthesized cells down by cause, from the stage databases:

=================================== ======= ============ ====================================
cause                               cells   area (um2)   where and why
=================================== ======= ============ ====================================
placer's own repair                 +3,555  +24,658      buffers and inverters kept by
                                                         timing-driven global placement,
                                                         948 of them on ``scan_en``
setup repair                        +417    +3,723       placement and clock tree stages
design repair (fan-out, slew, load) +491    +3,886       195 of them on the test ports' trees
port buffers                        +243    +2,384       one on each switching port
clock trees                         +1,292  +13,242      40 of them the SRAM lead
hold buffers                        +568    +4,146       256 on scan links
delay cells                         +600    +9,353       453 at SRAM write data
tie cells                           +458    +3,324       428 shared SRAM ties
synthesis cells removed             -1,616  -12,462      buffers and inverters the placer
                                                         took out, gates rebuilt by repair
=================================== ======= ============ ====================================

The floorplan's swap of 5,548 flops for scan flops adds 80,530 um2 more.
No repair cell lies on the SRAM read, and 2,781 setup and placer repair
cells (19,935 um2) have every path more than 1 ns inside the period at
sign-off. Release 1.0's layout adds 5,889 cells by the same causes, with
3,538 from the placer. The release net of ``u_core_reset_sync`` is a chain
in every release: 10 deep with 161 buffers in release 1.0, 13 deep in
release 1.1 and 20 deep with 147 buffers in release 1.2 (reset tree check).

Changes
~~~~~~~

Each change works at its cause:

* Synthesis searches at its greatest effort (``SYNTH_EFFORT=max``). It
  builds 26,952 cells for 1,684,455 um2 with the SRAMs, against 28,382 and
  1,695,612 um2, and keeps the clock by its estimate. It was judged at
  the first placement with release 1.2's other settings (run a4) against
  release 1.2's groups under ideal clocks: the read at +0.02 ns in both,
  the crossbar at +0.94 against +0.98 ns, the divider at +0.43 against
  +0.42 ns and the forwarding loop at +2.56 against +2.38 ns.
* The placer keeps none of its own repairs (``PLACE_KEEP_RESIZE=0``), and
  the 1,019 synthesis buffers go before placement. The place stage's
  design and setup repair then buffer the placed cells, from the grade's
  constraints alone.
* The reset release net and the scan enable net are planned buffer trees
  of fanout eight (``flow/reset_tree.tcl``), built once the scan chains are
  stitched and held from every later repair. The reset tree's buffers are
  sized for a slew under half the limit and a load under a tenth of the
  buffer's own limit, about 0.35 ns a level. The scan enable tree keeps
  its slew and load under 60% of the limits, because routing adds load
  that no repair can take off a held net. The clock gates' SCE pins stay
  on the port's net for design repair, because the clock tree stage moves
  the gates. Both trees are sized again on the timed placement.
* A rd_q flop that timed placement draws more than 60 um from its SRAM
  data pin moves back to the middle of its bank's other rd_q flops.
* The flops of one clock gate are stitched together within a scan band,
  so that fewer scan links cross clock branches.
* The SRAM lead takes ``sg13g2_buf_2`` rd_q leaves and sizes each branch
  for the lead nearest 0.30 ns, and holds its feed nets to eight loads.
* The clock tree stage repairs hold only where it fails. The global routes
  pad hold to the margin below, and the ECO to 0.02 ns on extracted
  wires.
* A recovery step after the clock tree and in the ECO gives spare setup
  slack back as area (``repair_timing -recover_power``). It leaves design
  repair, port, hold, tree and tie cells alone, and every cell on a path
  with less than 0.6 ns, which is above the divider's +0.535 ns and the
  read's +0.190 ns at sign-off in release 1.2, so neither group loses
  slack to it. Limits and hold are repaired after it.

Hold margin
~~~~~~~~~~~

Run b2 traced release 1.2's hold. The flow repairs to 0.100 ns over the
0.05 ns uncertainty and sign-off reads +0.055 ns at the fast corner, a
loss of 0.045 ns. The extraction moves it by -0.040 ns between the global
routes and the ECO, and sign-off's own extraction, its Liberty revision and
its single-corner derates by -0.079, +0.027 and +0.021 ns against the
flow's final view. The SRAM hold arcs agree within 3 ps. At the slow
corner sign-off reads 0.122 ns above the target, so the fast corner binds
every hold cell. The margin is the loss plus a guard: with the guard at
release 1.2's +0.055 ns, so that fast-corner hold does not end below
release 1.2's, the margin stays 0.100 ns on the global routes. A smaller
guard saves hold cells (run b2 estimates sign-off at the margin less
0.045 ns), but it would give up release 1.2's figure. Release 1.3 signs
off at +0.059 ns.

Of the 153 hold buffers that release 1.2 added over release 1.1, the scan
links account for 133: 256 of release 1.2's 260 padded scan links join
flops under different clock gates, and its placement made 1,967 such links
against 1,774. That is why release 1.3 stitches each gate's flops together
within a band. The SRAM clock lead turns delay cells into buffers at the
SRAM write data and saves about 30 cells at the SRAM inputs.

Clock tree
~~~~~~~~~~

The tree builder's settings are release 1.2's. Its leaves drive 6.1
sinks on average in both releases (886 leaf nets for 5,418 sinks in
release 1.2, 898 for 5,462 in release 1.3), against the eight that the
fanout limit allows, because the builder sizes each leaf for a slew of
185 ps at the registers and closes a cluster when that slew is reached.
Fuller leaves would need stronger leaf buffers for about as much area, so
the clustering stays. The tree holds 1,300 cells against 1,292, mostly
``sg13g2_inv_2`` and ``sg13g2_inv_4`` pairs in both, and the four feed
buffers that keep the SRAM lead's feed nets within eight loads. The trunk
report is clean with 597 trunk nets.

Hold padding spread
~~~~~~~~~~~~~~~~~~~

The tree builder is given no cell list, and it picks a tree of buffers or
one of inverter pairs by itself; the pick flips with the placement (run
h1). On release 1.3's placement it built inverter pairs, 10 levels and
0.115 ns later than the buffer tree of layout a19, whose placement differs
only in that the planned scan enable tree still took the clock gates. The
clock then reaches the clock gates 0.096 ns later at the fast corner and
the gate branches spread more, so 519 endpoints that a19 holds above the
0.100 ns margin on the global routes fall under it, with their data paths
unchanged to the picosecond and their skew 0.040 ns larger. The global
routes pad 669 paths against 292, and the layout holds 1,224 hold and
delay cells against 870.

Held to buffers (``CTS_BUF_LIST``), the tree builder on release 1.3's
placement pads 347 paths, and the layout (h1) holds 864 hold and delay
cells, 32,927 placed cells and 613,233 um2. That still misses the cell
area goal, and the buffer tree breaks three of release 1.3's budgets: the
read at the ECO falls to +0.172 ns, the slow-corner skew at the final
stage rises to 0.672 ns, over the 0.6 ns limit, and the largest SRAM lead
to 0.470 ns, outside the window, because the lead's branches were sized
on the other tree. Release 1.3 therefore keeps the signed layout of run s8
and the builder's own pick (``CTS_BUF_LIST`` empty). A buffer tree with
the lead's branches sized for it is the next step open on the cell area
goal.

SRAM lead window
~~~~~~~~~~~~~~~~

The window is derived again from release 1.3's own tree at sign-off (run
s8). The read gains 0.846 of the lead on the unshared part, as in release
1.2. Release 1.3 signs the read off at +0.190 ns in bank 4, whose least
lead is 0.270 ns, so a lead of 0.269 ns keeps the read at release 1.2's
+0.190 ns, and that is the window's lower end. Release 1.2's lower end of
0.15 ns would leave the read near +0.090 ns on this tree. The flops spread
0.164 ns after their mean at the final stage (the latest at 2.087 ns against
a mean of 1.923 ns), so the upper end is 0.6 less 0.164, 0.436 ns. The
signed layout's leads are 0.270 to 0.314 ns on sign-off's parasitics, and
the clock check holds every SRAM clock pin to 0.269 to 0.436 ns. The clock
tree stage sizes each branch for the lead nearest 0.30 ns and stops on a
lead over 0.46 ns, release 1.2's upper end.

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 against release 1.2 (runs s8 and s6; the count of cells is
sign-off's, fill, decap and antenna diodes aside):

===================================== ============== ==============
figure                                release 1.2    release 1.3
===================================== ============== ==============
synthesized cells (with ties)         28,982         27,552
placed cells                          34,992         33,395
cell area (um2)                       628,049        617,228
placer's and setup repair cells       3,972          925
design repair cells (slew, fan-out)   491            1,929
planned tree buffers (reset, scan)    0              902
clock tree cells                      1,292          1,300
hold buffers / delay cells            568 / 600      654 / 570
SRAM read, slow (ns)                  +0.190         +0.190
pipelined divider, slow (ns)          +0.535         +0.612
hold, fast / slow (ns)                +0.055 /       +0.059 /
                                      +0.222         +0.195
reset release, func / shift (ns)      +1.070 /       +5.660 /
                                      +0.266         +5.383
core clock skew, slow (ns)            0.439          0.578
power, whole workload (mW)            26.29          26.34
power, sustained traffic (mW)         80.6           80.7
power, one memory test (mW)           73.1           73.2
static drop, whole workload           0.060%         0.033%
static drop, traffic / memory test    0.061% /       0.040% /
                                      0.061%         0.046%
===================================== ============== ==============

The cell area goal of 610,000 um2 and the target of 33,000 placed cells
are not met, and stand open in ``signoff/pending``; the hold padding
spread above is as large as the area gap. Every other figure is
inside the grade's limits, and the read, the divider and fast-corner hold
end at or above release 1.2's. The skew rose by 0.139 ns and stays under
the 0.6 ns limit.

The whole-workload static drop of release 1.2 (0.060%) is the drop at one
upper-level clock buffer below the macro row, the same in every window.
A clock buffer switches every cycle whatever the data do, so its current,
and its drop, does not follow the window's activity. In release 1.2 that
buffer (``clkbuf_1_0__f_core_clk``, 387 fF of load) stands in the row just
below the macro row's south edge, 0.72 mV from the feed points on VSS.
Release 1.3's tree keeps no buffer of that size there. Its worst drop is
0.033% (0.33 mV on VSS) at a leaf buffer in the channel between banks 0
and 1 (run s8).

Release 1.4: compact outline
----------------------------

Release 1.4 and later.

Release 1.4 is release 1.2's function in a 2:1 outline at 60% starting
utilization, for sensor chips that cannot spare release 1.2's 3.64 mm2.
The function, RTL, testbench, registers, VERSION (0x0110), clocks and
grade at 8.000 ns are release 1.2's, and so are the pin sides and the
order of the pins along each side. The outline, the pin positions, the
power feed points and the hand-off views are new, so release 1.4 is not a
drop-in for release 1.2. It is built by ``make compact-final`` in
``build/flim_engine-125mhz-compact`` from release 1.3's synthesized
netlist and layout steps, with the settings of ``compact/compact.mk`` and
the stage steps of ``compact/stages.tcl``. Its limits are release 1.2's
with the outline goal at most 3,226,300 um2. The project's own targets
are the outline below, every project check passing, at most 26.5 mW over
the whole workload, and the sustained traffic and memory test windows
within 1% of release 1.3's (80.65 and 73.19 mW) with the static drop under
2% per rail.

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The TDC reference PLL is the same circuit as in release 1.0, so its
keep-out keeps its size: 674.73 x 449.82 um at the southwest corner, with
the 20 um halo to 694.73 x 469.82 um. In release 1.0's outline that size
was a quarter of the width by a third of the height, and the floorplan
script still takes those fractions unless ``KEEPOUT_SIZE`` is given.

The outline is solved as the RTL-freeze outline was, from release 1.2's
synthesized netlist with the SRAMs (1,695,612 um2), at 60% of the core
less the halo. That gives 330 rows: die 2540.16 x 1270.08 um (3,226,206
um2), core 2520.00 x 1247.40 um, and 2,829,550 um2 of free core, so
59.93%. The outline stays fixed at 330 rows. The netlist laid out is
release 1.3's (1,684,455 um2 in its synthesis report, mapped for area),
which starts at 59.53% by the floorplan check's measure. Release 1.2's
layout reads 52.34% in its own outline.

=================================== ============== ==============
figure                              release 1.2    release 1.4
=================================== ============== ==============
rows                                351            330
die (um)                            2698.92 x      2540.16 x
                                    1349.46        1270.08
free core, halo aside (um2)         3,239,749      2,829,550
netlist laid out, with SRAMs (um2)  1,695,612      1,684,455
starting utilization                52.34%         59.53%
standard-cell region (mm2)          2.04           1.62
=================================== ============== ==============

The SRAMs keep their 1.205 mm2, so the power density over the
standard-cell region rises by about a quarter, although the die shrinks
by 11%.

Macro row and the strip
~~~~~~~~~~~~~~~~~~~~~~~

The row of four facing pairs (2,298.16 um) leaves 222 um of the 2,520 um
core. It stays flush with the core's east edge, as in releases 1.0 to
1.3: from the crossbar's place in the plan, at the middle of the stamp
span, the four channel mouths are 2,318 um away in all against 2,412 um
for a centred row and 2,634 um for a row at the west edge (run x1), the
engine's and memory test's addresses come from the southeast, and the
link pins need the east edge below the row. The westmost channel (x
451.69 to 571.69 um) lies above the keep-out, and the strip between the
halo and that pair's south edges (y 573.25 um) is 103.43 um tall.

The westmost pair's queues stand where the placer puts them, by the
crossbar just east of the halo, because their crossbar-side nets hold
twelve times the wire of their SRAM-side nets. The strip then holds 2.5%
of its rows in cells, against 39.7% over the rest of the core, and no
gcell there is over capacity at the first placement or on the global
routes. Run x1 gives the wire lengths and the congestion maps.

The core's TopMetal1 straps (4 um every 18.9 um, VSS and VDD in turn)
start 19.57 um from the core's west edge, where releases 1.0 to 1.3 start
them a quarter pitch (9.45 um) in. At a quarter pitch in this outline a
strap's via stack stood 0.54 um from bank 0's pin edge, and the router
found no access to ten of its pins (run k1). With 19.57 um every pin edge
is at least 4.48 um clear of a strap on the channel side, or covered by a
strap by 2.12 um, as release 1.2's were.

SRAM lead window
~~~~~~~~~~~~~~~~

The read into rd_q is the SRAM's access time and the flop's setup time,
and only the lead moves it. Release 1.3's lead, its branches and its
``sg13g2_buf_4`` at each pair's SRAM clock pins, signed the read off at
+0.184 ns on this tree, 6 ps short (run k4). A ``sg13g2_buf_8`` there
gives the read 0.08 ns, and release 1.4 signs it off at +0.263 to +0.282
ns by bank with leads of 0.318 to 0.359 ns.

The window is derived from release 1.4's own tree at sign-off (run s11).
The read gains 0.846 of the lead on the unshared part, as in releases 1.2
and 1.3. Bank 1 binds the lower end: its least lead is 0.335 ns and its
read +0.269 ns, so a lead of 0.242 ns keeps its read at +0.190 ns. The
upper end is the smaller of two bounds. The flops spread 0.190 ns after
their mean at the final stage (latest 1.825 ns against a mean of 1.635
ns), which leaves 0.410 ns of the 0.6 ns skew limit. The paths into the
SRAM inputs (queue to port A, the write stage to port B, the engine's
and memory test's addresses) lose the whole lead, and their least setup
allowance, slack plus lead, is 2.81 ns at the first placement with the
tree (bank 5, the queue's count into ``A_MEN``) and 2.86 ns at sign-off.
The upper end is therefore 0.410 ns, and the clock check holds every SRAM
clock pin to 0.242 to 0.410 ns. The area recovery keeps every path into
an SRAM input whose slack is under 2.84 ns out of its reach
(``RECOVERY_SRAM_INPUT_GUARD``).

Clock tree
~~~~~~~~~~

The tree builder is held to buffers (``CTS_BUF_LIST``, ``sg13g2_buf_1``
to ``sg13g2_buf_16``), because its own pick of buffers or inverter pairs
flips with the placement (run h1). The buffer tree has 1,149 cells
against release 1.3's 1,300. At sign-off the core clock's skew is 0.564
ns at the slow corner and 0.219 ns at the fast one, and its insertion
1.337 to 1.901 ns and 0.604 to 0.823 ns.

Hold margin
~~~~~~~~~~~

Release 1.4 keeps release 1.3's margins: 0.100 ns on the global routes
(the traced 0.045 ns loss and a guard of 0.055 ns) and 0.020 ns in the
ECO. Traced again on release 1.4's layout, on the saved stages (run s11)
and inside them (run s13), the fast corner's worst hold falls from the
repair target of +0.100 ns on the global routes to +0.050 ns at the ECO's
extraction, a loss of 0.050 ns. The loss is
largest at the westmost pair's SRAM address and write inputs: with the
SRAM pins' lead buffer enlarged and the ECO at 0.020 ns, one of them
signed off at +0.036 ns (run k7). Repairing hold to 0.100 ns everywhere in
the ECO padded 1,551 paths and took the whole workload to 26.52 mW (run
k8). The ECO therefore gives the SRAM clock pins a hold uncertainty of
0.15 ns (the constraints' 0.05 ns and 0.10 ns more) for its hold repair
alone, so that only the SRAM inputs are repaired further, with 367 hold
buffers. Sign-off reads +0.084 ns at the fast corner, at the
configuration link's write address, and +0.289 ns at the slow corner.

Cells added by the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

Run b3 counts the cells that each layout adds to the 27,552 synthesized
cells, by cause, with run b1's method (planned tree buffers now a cause of
their own):

======================================== ============== ==============
cause                                    release 1.3    release 1.4
======================================== ============== ==============
setup repair                             +925           +700
design repair (fan-out, slew, load)      +1,929         +2,117
port buffers                             +245           +245
planned reset and scan enable trees      +902           +902
clock trees                              +1,300         +1,149
hold buffers / delay cells               +654 / +570    +690 / +449
tie cells                                +447           +450
antenna diodes                           +1             +1
synthesis buffers, logic, ties           -1,130         -1,206
all                                      +5,843         +5,497
======================================== ============== ==============

The buffer tree saves 151 clock cells. Setup repair adds 225 cells fewer,
none of them at placement, where release 1.3's added 766. Design repair
adds 188 cells more; the run does not trace where they stand. The hold
and delay cells fall by 85: the global routes pad with 161 hold buffers
against release 1.3's 504, and the ECO adds 365 for the SRAM inputs
against 16.

Figures against releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 against releases 1.2 and 1.3 (runs s13, s8 and s6; run s11
gave the same figures on layout k11; cells are counted as sign-off counts
them, fill, decap and antenna diodes aside):

===================================== ============== ============== ==============
figure                                release 1.2    release 1.3    release 1.4
===================================== ============== ============== ==============
die (um2)                             3,642,085      3,642,085      3,226,206
placed cells                          34,992         33,395         33,048
cell area (um2)                       628,049        617,228        615,541
SRAM read, slow (ns)                  +0.190         +0.190         +0.263
pipelined divider, slow (ns)          +0.535         +0.612         +0.638
hold, fast / slow (ns)                +0.055 /       +0.059 /       +0.084 /
                                      +0.222         +0.195         +0.289
reset release, func (ns)              +1.070         +5.660         +5.636
core clock skew, slow (ns)            0.439          0.578          0.564
power, whole workload (mW)            26.29          26.34          26.41
power, sustained traffic (mW)         80.6           80.65          80.97
power, one memory test (mW)           73.1           73.19          73.55
static drop, whole workload           0.060%         0.033%         0.031%
static drop, traffic / memory test    0.061% /       0.040% /       0.043% /
                                      0.061%         0.046%         0.056%
===================================== ============== ============== ==============

The windows are 0.39% and 0.49% above release 1.3's, inside the 1% that a
rebuilt clock tree is allowed. The drop rises with the power density but
stays under 0.06% in every window. At the crossbar and the ingress, where
the plan expects the density to gather, the worst drop over the sustained
traffic is 0.021% and 0.026% (release 1.3: 0.020% and 0.026%), and over
the memory test 0.017% and 0.013% (release 1.3: 0.011% and 0.012%); the
worst instances lie in the pipelines and the lifetime engine (run s11).

Clock trunks
~~~~~~~~~~~~

Every trunk net passes the trunk report: 464 trunk nets, none failing
(run s13). Beside a TopMetal1 strap's via column the router narrows a
trunk to the default width where it passes the column's Metal4 or Metal5
pads on the next track: there the rule's 0.40 um leaves 0.14 um to the
pad, under the 0.21 um spacing, and 0.20 um leaves 0.24 um. Release 1.4's
first signed layout had two such pieces, one on the branch to the
westmost channel where it runs along channel 0 beside the VDD column
(run s11). The ECO therefore widens every narrowed trunk piece, and
around each one that still breaks the spacing to a supply shape it puts
routing obstructions on Metal4 and Metal5, 0.15 um wider than each supply
shape within 10 um, routes those places again and removes the
obstructions. This closes the track next to a pad to any wire and leaves
the track after it (0.62 um from the pad) to the rule's width and
spacing. The grid and the cells stay where they are (run k13).
