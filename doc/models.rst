flim_engine models
==================

Four models stand beside the RTL. The reference model computes every output
word from a stimulus, bit-exact to the specification. The allocation model
gives the sustained update rate of the crossbar and conflict queues. Two
Murphi models check the stamp flow and the bank pipeline. ``make model`` runs
all of them outside CI and fails when any check fails. It needs Python 3 and
the Debian package ``rumur``, whose generated checkers are compiled with
``-O2 -mcx16`` and run on two threads. From release 1.1 the reference
model and the bank pipeline model also cover the memory test.

Reference model
---------------

``model/flim_model.py`` follows the specification's sections on stamp flow,
the frame-end pass and its arithmetic, configuration and output words, and
the interface description's registers and word formats. It keeps the
written and the shadow settings, the frame-open state, the held start, the
status counters and a 256 x 32 histogram of 16-bit counts.

You run it on a stimulus file and it prints one line per output word, the
type and the 32-bit data in hexadecimal::

   python3 model/flim_model.py tests/cases/neighbour_bins.txt
   python3 model/flim_model.py CASE.txt -o CASE.expected --vectors CASE.vec

``--vectors`` writes the expanded transactions in a fixed form for the
testbench (``B start end lane_valid data``, ``W address data``,
``R address``, ``C last word``, ``I cycles``).

=================================== ==================================================
stimulus line                       meaning
=================================== ==================================================
``beat [start] [end] P:C ...``      one beat, stamps of pixel P and code C on lanes
                                    0, 1, ... in order; ``L=P:C`` places a stamp on
                                    lane L
``write A D``                       register write, as a complete packet
``read A``                          register read, as a complete packet
``cfg W L``                         one raw configuration word W with last = L
``idle N``                          N idle cycles for the testbench; no effect here
``repeat K LINE``                   LINE K times
=================================== ==================================================

The model has no time. A frame-end beat runs the whole pass before the next
line, so the testbench must wait for the frame status word before it sends
the line that follows a frame-end beat. Register responses can fall between
the words of a frame in the RTL, so you compare the type 3 words and the
other words as two ordered streams.

``--self-test`` runs the arithmetic cases below, compares 20,000 random
operand pairs against an independent rational derivation of W, checks the
192-entry table and runs a frame and register sequence. It prints each check
and ends with a ``N passed, N failed`` line.

+---------------------------------------+--------------------+--------------------------+
| case                                  | result             | exact                    |
+=======================================+====================+==========================+
| N = 1000, 500/300/150/50 in bins 0-3  | T = 40, pile-up    | 40.29 (bin 3 at W_SAT)   |
+---------------------------------------+--------------------+--------------------------+
| N = 1001, same counts                 | T = 36             | 35.78                    |
+---------------------------------------+--------------------+--------------------------+
| N = 0, 10 counts in bins 2 and 4      | T = 48, pile-up    | 48                       |
+---------------------------------------+--------------------+--------------------------+
| dark pixel                            | lifetime 0         | S0 = 0, no clamp         |
+---------------------------------------+--------------------+--------------------------+
| T = 24, ZERO_OFFSET = 1024            | lifetime 0         | clamp flag set           |
+---------------------------------------+--------------------+--------------------------+
| N = 400,000, 2,000 counts, tau 4 bins | T = 87 (5.44 bins) | 5.50 bins, 28 of 28 bins |
| from bin 2                            |                    | weighted                 |
+---------------------------------------+--------------------+--------------------------+
| one count at N = 2^24 - 1             | W = 4096           | 13 significant bits      |
+---------------------------------------+--------------------+--------------------------+

Table and lifetime error
~~~~~~~~~~~~~~~~~~~~~~~~

``--sweep`` prints the error table. The weight error is W x 2^-36 against
-ln(1 - H/D) for random operands, which includes the quotient truncation and
the table step. It is below 2^-11 for p under 2^-6, and grows with p because
g(p) is read at the middle of each table cell.

=================== ============ ============
p range             worst        mean
=================== ============ ============
2^-24 to 2^-12      2.8e-4       1.1e-4
2^-12 to 2^-6       3.5e-4       0.9e-4
2^-6 to 1/8         2.2e-3       3.2e-4
1/8 to 1/4          5.0e-3       1.2e-3
1/4 to 1/2          1.4e-2       3.2e-3
1/2 to 3/4          2.5e-2       9.4e-3
3/4 to 0.9          5.9e-2       1.6e-2
0.9 to 0.99         1.8e-1       4.6e-2
=================== ============ ============

The lifetime error is T against an exact floating-point center of mass of
the same pile-up-corrected histogram, in 1/16 bin at ``BIN_SHIFT`` = 0.
The sweep draws mono-exponential decays (tau from 0.5 to 16 bins, starting in
bin 0, 2 or 6) with pile-up, at 10^2 to 10^5 counts a pixel and N from ten
times the counts up to 2^24 - 1, 2,484 pixels in all. With N at least ten
times the counts, p stays below about 0.12 in every bin.

========== ============ ======== ======== ================= ==============
counts     N            T worst  T mean   worst before the  bins with counts
                                          floor             and no weight
========== ============ ======== ======== ================= ==============
10^2       10^3..2^24   1.00     0.50     0.007             0
10^3       10^4..2^24   1.00     0.49     0.007             0
10^4       10^5..2^24   1.00     0.49     0.008             0
10^5       10^6..2^24   0.99     0.46     0.008             0
all                     1.002    0.49     0.008             0
========== ============ ======== ======== ================= ==============

T is within 1.01 of the exact value in 1/16 bin, and all but 0.008 of that
is the floor of the quotient. No bin with counts gets a zero weight. Note
that under heavy pile-up (p above 1/4, N under about four times a bin's
remaining count) the table's weight of a bin is up to 2.5% high at
p = 3/4.

Memory test
~~~~~~~~~~~

Release 1.1 and later.

The memory test part of the reference model runs March C- over eight banks
of 512 words of 32 bits, in the order that the interface description gives
in its section Memory test: both backgrounds, every element, direction and
idle cycle, one word a cycle and the same address in all banks. It works
cycle by cycle. A read issued in cycle t samples its word at the edge that
ends cycle t, and the write issued with it lands one edge later, together
with the read of the next word. The idle cycles are not listed in the
model. They follow from the rule that an element that reads and starts on
the word written last waits one cycle, which holds for elements 3 and 5 in
both backgrounds. That gives 2 x (6 x 512 + 2) = 6,148 issue cycles. Each
read is compared two cycles after its issue and recorded one cycle later,
so the test runs for 6,151 cycles. A fault does not change the length,
because the test never stops early.

Every word is zero after the reset clear. A bank can hold one planted
fault:

============== ===================================================================
fault          behaviour
============== ===================================================================
``sa0``        one bit of one word always reads 0
``sa1``        one bit of one word always reads 1
``transition`` one bit of one word cannot rise from 0 to 1, but can fall
``alias``      a decoder fault: every access to word A reaches word B's cells
               instead, so A's own cells are never reached and B's cells take the
               accesses to both words
============== ===================================================================

You give the fault on the command line, and the model prints the length,
MEM_TEST_STATUS and MEM_TEST_FAIL in hexadecimal, with the step, bank and
word that the fail word names::

   python3 model/flim_model.py --mem-test clean
   python3 model/flim_model.py --mem-test sa0 --bank 3 --word 17 --bit 5
   python3 model/flim_model.py --mem-test alias --bank 3 --word 17 --alias 200

A read of cells that are written at the same edge returns an unknown word.
Only an alias fault causes such a read, between two neighbouring words or
between words 0 and 511, whose reads and writes share an edge where one
element hands over to the next without an idle cycle. The model then lists
every fail word that the unknown reads allow, in test order, and prints
the status only where no unknown read decides a fail bit. For neighbouring
words the alternating background fixes the result before the first such
read (an alias of word 0 to word 1 in bank 6 gives 0x4006 and 0x1C00). An
alias between words 0 and 511 in bank 2 always fails bank 2 (0x0406), but
its fail word is 0x1400, 0x2400, 0x45FF or 0x55FF by what the six collided
reads return, and 0x55FF where each returns the word held before its edge.
A transition fault starts from a cleared cell, so it reads exactly like a
stuck-at-0 fault of the same bit, and the test cannot tell the two apart.

``--self-test`` checks a clean run (6,148 issue cycles, 6,151 cycles,
0x0002, fail word 0x0000, no read meeting a write of its cells, every word
zero at the end) and 16 planted faults against results worked out by
hand: each kind at words 0, 17 and 511, aliases between neighbouring words
and the alias between words 0 and 511. ``--mem-table`` prints the expected results below, and
``make model-reference`` writes them to ``build/model/mem_test_faults.txt``.

========== ==== ======== ==== ======= ======= ========================================
fault      bank word     bit  STATUS  FAIL    first failing read
========== ==== ======== ==== ======= ======= ========================================
sa0        3    0        0    0x0806  0x1600  alternating, up r0,w1, word 0
sa0        3    0        1    0x0806  0x2600  alternating, up r1,w0, word 0
sa0        3    17       0    0x0806  0x2611  alternating, up r1,w0, word 17
sa0        3    17       1    0x0806  0x1611  alternating, up r0,w1, word 17
sa0        3    511      0    0x0806  0x27FF  alternating, up r1,w0, word 511
sa0        3    511      1    0x0806  0x17FF  alternating, up r0,w1, word 511
sa1        3    0        0    0x0806  0x2600  alternating, up r1,w0, word 0
sa1        3    0        1    0x0806  0x1600  alternating, up r0,w1, word 0
sa1        3    17       0    0x0806  0x1611  alternating, up r0,w1, word 17
sa1        3    17       1    0x0806  0x2611  alternating, up r1,w0, word 17
sa1        3    511      0    0x0806  0x17FF  alternating, up r0,w1, word 511
sa1        3    511      1    0x0806  0x27FF  alternating, up r1,w0, word 511
alias      3    17 > 200      0x0806  0x1611  alternating, up r0,w1, word 17
alias      3    200 > 17      0x0806  0x1611  alternating, up r0,w1, word 17
transition 5    511      0    0x2006  0x2BFF  alternating, up r1,w0, word 511
transition 5    511      1    0x2006  0x1BFF  alternating, up r0,w1, word 511
========== ==== ======== ==== ======= ======= ========================================

Every case runs for 6,151 cycles. The alternating "0" sets bit b of word w
where b + w is even. A stuck-at-0 fault of such a bit is found at the first
read of element 1, and of any other bit at element 2. A stuck-at-1 fault is
the other way round. Both aliases fail at word 17 in element 1, because
after element 0 a read of word 17 returns word 200's pattern.

The memory test part leaves out the request and its refusal, the drain
before the start, a core reset during the test, ``test_mode``, faults in
more than one bank and coupling faults between cells. The stimulus model
above is still release 1.0's: in it VERSION reads 0x0100 and 0x09 to 0x0B
are unmapped, so you take the memory test's expected words from
``--mem-test``.

Allocation model
----------------

``model/throughput.py`` runs the crossbar and the queues cycle by cycle:
uniform random pixels, an input register and a skid beat in front of one
held beat, a round-robin arbiter per bank granting up to four stamps a cycle
and never more than the free slots, one dequeue a cycle per bank, and the
next beat loaded at the end of the cycle in which the held beat is fully
granted. Each point is 100,000 cycles after 2,000 cycles of warm-up.

===== ============== ============== =========== ============
depth free slots     registered     one grant   two grants
      with dequeue   free count
===== ============== ============== =========== ============
4     5.61           5.07           3.08        5.06
5     6.00           5.61           3.08        5.19
6     6.28           6.00           3.08        5.25
7     6.49           6.28           3.08        5.28
8     6.65           6.49           3.08        5.28
9     6.78           6.65           3.08        5.29
10    6.89           6.78           3.08        5.29
11    6.98           6.89           3.08        5.29
12    7.06           6.98           3.08        5.29
13    7.13           7.06           3.08        5.29
14    7.18           7.13           3.08        5.29
15    7.23           7.18           3.08        5.29
16    7.28           7.23           3.08        5.29
===== ============== ============== =========== ============

Conflict-free beats give 8.00 at every depth. The planned figures (5.6, 6.7
and 7.3, registered 5.1, 6.5 and 7.2, one grant 3.1, two grants 5.3) are
reproduced within 0.05. A registered free count is worth exactly one entry
of depth. Depth 5 reaches 5.996, so the floor of 6.0 holds from depth 6.

The pass length estimate is 8,192 bin cycles, the drain of 16 +
``QUEUE_DEPTH`` + 5 cycles, about 21 cycles of read, divider, table and sum
latency, 18 cycles for the last pixel's division and 4 cycles of words:
8,260, 8,264 and 8,272 cycles at depths 4, 8 and 16 against the limit of
8,400, with ``link_out_ready`` high. The stage latencies are estimates until
the lifetime engine is written.

Murphi models
-------------

Both models are at the smallest size at which requests collide. Idle fields
are undefined, so states that differ only in dead data are one state.

================== =========== ============ =========
model              states      rules fired  time
================== =========== ============ =========
``stamp_flow``     4,417,712   18,507,934   89 s
``bank_pipeline``  6,005,302   35,536,008   124 s
================== =========== ============ =========

The times are from one run of ``make model`` on two threads, and vary with
the machine's load by about a third. With ``MEM_TEST`` set to 0,
``bank_pipeline`` leaves out the memory test and explores exactly the
6,005,168 states and 35,535,696 rules of release 1.0.

Stamp flow
~~~~~~~~~~

``model/stamp_flow.m`` has two lanes, two banks, queues of depth 2, an
input register and a skid, and frames of up to three source beats. Every
unit is a set of rules that exchange messages: beat, ready, grant,
enqueue, dequeue, bin write, frame end, pass start, bank read and clear, and
pass end. Frame start and frame end are beat markers, with the
specification's rules for markers inside and outside a frame and for a beat
with both. A message that its receiver does not expect in its state is an
error: a beat while ``stamp_ready`` is low, an enqueue into a full queue, a
frame end during a pass, a pass end without a frame end. The model checks:

* ownership: each stamp of the open frame is in exactly one of the input
  register, skid, held beat, enqueue, queue, pipeline or its bank;
* the occupancy copy beside the arbiters equals the queue plus its enqueues;
* order: the pass reads a bank only after every stamp of the frame for that
  bank is written, no stamp is written into a bank that the pass has read,
  and none after its frame's pass;
* deadlock: some rule is always enabled.

It leaves out the bins, the pixels and the counts (a bank is one counter of
stamps), the round-robin order (any waiting lane may be granted, which
covers it), the cycle timing of the pipeline (two stamps in flight stand for
its stages) and the configuration path. The grant credit for the dequeue of
the same cycle is a rule order here, because a dequeue rule may fire before
the grant.

Bank pipeline
~~~~~~~~~~~~~

``model/bank_pipeline.m`` is one bank, cycle by cycle, with the queue of
depth 2, the address and read stages, ``rd_q``, ``wr_q``, ``hist1`` and
``hist2``, two words of two bins, counts saturating at 3, up to two grants a
cycle within the free slots (including the dequeue of that cycle), and the
engine's read and clear of both words, one word every two cycles, after a
frame end. A port A read at the edge where port B writes the same word
returns garbage, and the model fails as soon as garbage is used. It checks,
at every write, that both counts of the word equal the stamps written to
them, saturating, at the engine's read that every count equals the stamps
granted, and at the pass end that the count saturations equal the stamps
lost. The words and the halves are scalarsets, so mirrored states fold
together, and the engine may walk the words in either order.

It leaves out the crossbar, the other banks, more than two words, counts
above 3, the histogram clear after reset and ``test_mode``. Forwarding
entries that no later modify stage can select are dropped.

Memory test pattern
~~~~~~~~~~~~~~~~~~~

Release 1.1 and later.

With ``MEM_TEST`` = 1 the bank pipeline model also runs the memory test's
reads and writes, as a sequencer that drives the engine ports in the place
of the lifetime engine. The test starts only when the queue, the read and
modify stages and ``wr_q`` are empty and no stamp has been granted since
the last pass, which stands for no open frame. While it runs no stamp is
granted and no pass starts. In each cycle the sequencer issues a read of
word k on the engine read port and a clear of word k on the engine clear
port. The read samples at the edge that ends the cycle, and the clear loads
the write stage, which writes word k at the next edge, where the read of the
next word samples. Element 0 only writes and element 5 only reads. The
written words are distinct for both values in both backgrounds, and the
alternating background depends on the word's parity.

Each element walks the two words in either order, which includes the
RTL's ascending and descending walks. An element that reads and starts on
the word written last waits one cycle, the rule that gives the RTL's idle
cycles at elements 3 and 5. The model checks:

* no test read samples a word at the edge where the write stage writes it;
* the word compared two cycles after a read is ``rd_q``, the SRAM's own
  word, never one forwarded from the write stage or the history;
* that word is the one the element expects, so every read sees the write
  of the element before and never its own;
* no stamp is in the pipeline while the test runs;
* a test leaves both words zero, after which the stamp checks above hold
  again.

The test itself is deterministic, so it adds only 134 states to release
1.0's. It leaves out the 510 other words, the eight banks (they run the
same addresses in lockstep), the request's two steps with the beat that
can transfer at the request's edge, a core reset during the test, the
compare and status registers, and faults. The faults and the test's
length are in the reference model.

Broken variants
~~~~~~~~~~~~~~~

``make model`` also builds each model with its ``VARIANT`` constant changed
and requires the checker to fail with the named error.

+-----------------------+----------------------------------+--------------------------------------------+
| variant               | error                            | counterexample                             |
+=======================+==================================+============================================+
| stamp flow, pass on   | pass read a bank before every    | A beat with both markers and two bank 0    |
| frame end at ingress, | stamp of the frame was written   | stamps opens a frame (the end is a marker  |
| drain of queues and   |                                  | error); the next beat with both markers    |
| pipelines only        |                                  | ends it with stamps for banks 0 and 1.     |
|                       |                                  | Both sit in ingress while every queue is   |
|                       |                                  | empty, so the pass reads bank 0 without    |
|                       |                                  | its three stamps.                          |
+-----------------------+----------------------------------+--------------------------------------------+
| bank pipeline,        | a write lost an update of its    | Bin 3 then bin 2 of word 1 on consecutive  |
| bin compare           | word                             | cycles. Bin 2 misses ``wr_q`` on a bin     |
|                       |                                  | compare and takes the stale ``rd_q``, so   |
|                       |                                  | its merged write puts bin 3 back to 0.     |
+-----------------------+----------------------------------+--------------------------------------------+
| bank pipeline, pass   | engine read collided with a      | Three stamps to one bin and a frame end.   |
| before the last       | write of its word                | The pass starts while ``wr_q`` still       |
| ``wr_q`` write        |                                  | holds the last update and reads that word  |
|                       |                                  | at the edge of its write.                  |
+-----------------------+----------------------------------+--------------------------------------------+
| bank pipeline,        | modify used a read that collided | Bin 3, bin 0, an idle cycle, then bin 2.   |
| no ``hist2``          | with a write of its word         | Bin 2 reads word 1 at the edge of bin 3's  |
|                       |                                  | write, and without ``hist2`` nothing       |
|                       |                                  | forwards bin 3's word to it.               |
+-----------------------+----------------------------------+--------------------------------------------+
| bank pipeline, no     | first read of an element met the | Element 0 writes word 1 then word 0, and   |
| gap at an element     | last write of the element before | element 1 starts on word 0 at once. Its    |
| start (1.1)           |                                  | read samples word 0 at the edge where the  |
|                       |                                  | write of word 0 lands.                     |
+-----------------------+----------------------------------+--------------------------------------------+
| bank pipeline, test   | test read met the write of its   | Element 1 clears word 1 in one cycle and   |
| read one cycle after  | own word on one edge             | reads it in the next, at the edge where    |
| its clear (1.1)       |                                  | that clear is written.                     |
+-----------------------+----------------------------------+--------------------------------------------+
| bank pipeline, test   | test read returned a forwarded   | Element 1 reads word 1, whose write lands  |
| clears forwarded to   | word                             | one edge later. Two cycles after the read  |
| test reads (1.1)      |                                  | the history holds that write, and the      |
|                       |                                  | compare takes it in the place of ``rd_q``. |
+-----------------------+----------------------------------+--------------------------------------------+
| bank pipeline, test   | memory test ran with a stamp in  | One stamp is granted and dequeued, and the |
| starts on an empty    | the pipeline                     | test starts while it is in the read stage. |
| queue (1.1)           |                                  |                                            |
+-----------------------+----------------------------------+--------------------------------------------+

With two threads the checker can report the other error of a variant
first (a bin compare can also end on a garbage read), and ``make model``
accepts either.

Testbench cases
~~~~~~~~~~~~~~~

Each counterexample and each arithmetic case has a stimulus in
``tests/cases/``, and the reference model gives its expected words.

============================== ==================================================
stimulus                       scenario
============================== ==================================================
``frame_end_after_idle``       after an idle bus, a beat with both markers opens a
                               frame and the next beat with both markers ends it
                               with stamps, back to back; every stamp is counted
                               and the held start opens the next frame
``neighbour_bins``             the two bins of one word of pixel 9, one, two,
                               three and four updates apart, then a burst
``last_write_before_pass``     a frame-end beat of eight stamps to the first word
                               that the pass reads
``pileup_exhaustion``          N = 1000 with 500/300/150/50 counts
``low_counts_large_n``         N = 400,000, 2,000 counts over 4 bins from bin 2
``markers_and_commit``         marker errors, discards, a commit taken at a frame
                               start, a held start and malformed packets
============================== ==================================================

Decisions
---------

These rules are taken in the models and are not yet in the specification:

* Table entries round half up, and entry (0, 0) is 4097.
* A pixel with S0 = 0 has lifetime 0 and does not set the clamp flag, whatever
  ``ZERO_OFFSET``.
* The frame number in the header is ``FRAME_COUNT`` at the start of the pass.
* Count saturations of a frame's own stamps go into its status word, even
  when their write follows the frame-end beat.
* A read returns the written settings and the state after every earlier
  stimulus line, including a whole pass.
* From release 1.1, a memory test read of cells that are written at the
  same edge returns an unknown word, and the result stands only where an
  earlier compare has fixed it.
* From release 1.1, an alias fault of word A to word B redirects every read
  and write of A to B's cells, and a transition fault is tested from the
  cleared state.
