Deinterleaver
=============

Each slice has one deinterleaver in ``core_clk``. It decodes the link
messages of its slice, undoes the cell permutation of every interleaver block
in place and hands the data cells of the previous block to the demapper in
order, with the start of every LDPC frame marked.

The block memory is 13 EBRs of 512 × 36, used as 6,656 cells of 32 bits.
Address bits 12:9 select the EBR and bits 8:0 the entry. Cell *j* of block *k*
is written at (S(k) · *j*) mod L, and the same address is read in the cycle
before the write. Because block *k* − 1 put its received cell *j* at
S(k − 1) · *j*, and the headend sent data cell *n* as received cell
(G · *n*) mod L, the read of block *k* returns data cell *n* of block *k* − 1 at
step *n* when S(k) = S(k − 1) · G mod L. The address steps by adding S and
subtracting L when the sum reaches L. The next stride is formed after every
accepted BLOCK_START by shift and add over the 11 bits of G = 1,031, one
doubling or addition modulo L per cycle, and is ready 22 cycles later, long
before the shortest block (5,760 cells) ends.

Ports
-----

=====================  =====  =======  ==================================================
Port                   Width  Dir      Description
=====================  =====  =======  ==================================================
``clk``                1      in       ``core_clk``
``rst_n``              1      in       ``core_clk`` reset, active low
``msg_valid``          1      in       one link message in this cycle
``msg``                40     in       ``link_msg_t``, address already checked by the link receiver
``link_sync``          1      in       the slice's link receiver is in SYNC (``aligned``), registered
``cell_valid``         1      out      one data cell in this cycle
``cell_data``          32     out      I[31:20], Q[19:8], CSI[7:0]
``frame_start``        1      out      first cell of an LDPC frame, with ``cell_valid``
``constellation``      4      out      constellation of the block being read out
``rate``               4      out      rate of the block being read out
``frame_abort``        1      out      pulse, the frame in progress or before an outage is void
``outage_end``         1      out      pulse in cell order, an outage has ended
``locked``             1      out      ``locked`` bit of the last LOCK message
``ev_block_ok``        1      out      pulse per block that received all L cells
``ev_block_bad_mode``  1      out      pulse per BLOCK_START with a refused pair
``ev_block_dropped``   1      out      pulse per block dropped, see Counting
=====================  =====  =======  ==================================================

The parameter ``VARIANT`` selects the allowed pairs through
``c2rx_pkg::mode_allowed``. ``SLICE`` is carried for naming only.

Operation
---------

Messages are registered on entry, so back-to-back messages are accepted at
one per cycle. A second register stage holds each message with its decode
(command, allowed pair, block length, whether L equals the current block's L,
and whether the sequence number follows), and the block state acts on it
there. ``link_sync`` passes one flip-flop more, so the rules of Outage hold
at ``msg`` as written. A cell leaves ``cell_data`` 5 cycles after its CELL
message is presented at ``msg``. Every CELL of an accepted block that arrives
while a stored block exists produces exactly one output cell, so the output
rate equals the input rate. ``frame_start``, ``constellation`` and ``rate``
belong to the stored block being read out, and a frame starts at every
multiple of that constellation's cells per frame. A 64-QAM block and a
4096-QAM block both have L = 6,400, so a change between them continues the
run.

A BLOCK_START is handled as follows:

* The pair is refused by ``mode_allowed``. ``ev_block_bad_mode`` is pulsed,
  the cells up to the next BLOCK_START are ignored and the stored block is
  kept, so the next allowed block with the same L still reads it out.
* The pair is allowed and L equals the stored block's L. The run continues
  with the next stride.
* The pair is allowed and L differs, or no block is stored. The stored block
  is dropped and the run restarts at S = 1. This block produces no output.

Before any of these, the sequence number in data bits 15:0 is compared with
the number of the previous BLOCK_START plus 1, modulo 2^16. A BLOCK_START
that does not match starts an outage and ends it at once (see Outage), and is
then handled as the first BLOCK_START after an outage. Every BLOCK_START,
refused or not, sets the number that the next one must carry.

A BLOCK_START that arrives before the block in progress has L cells ends
that block as short. The short block and the stored block, whose read-out
it had started, are both dropped, and the next block starts a new run.
Cells after the L-th cell of a block, and cells while no block is accepted,
are ignored without a count.

Outage
------

An outage starts on any of these:

* a LOCK with ``locked`` = 0,
* 100,000 cycles without any message while a block is being received or is
  stored (the time-out fires in the 100,000th cycle after the last message),
* a fall of ``link_sync``,
* a BLOCK_START whose sequence number does not follow the previous one.

An outage drops the block in progress and the stored block, so a block held
during a loss of signal is never sent later as new data. Cells are ignored
during an outage. It ends at the next LOCK with ``locked`` = 1 or the next
BLOCK_START, and the next accepted block starts a new run. The first
BLOCK_START after an outage or a reset is accepted with any sequence number.
A BLOCK_START that starts an outage by its number is also the one that ends
it, so it is accepted (or refused for its mode) as the first block of a new
run. Only the fall of ``link_sync`` acts. Messages are taken whatever its
level, because the message that completes a new lock can arrive before
``link_sync`` rises.

A message presented in the first cycle in which ``link_sync`` is low, or in
any of the 32 cycles after it, is handled before the fall, and the fall then
acts in the first cycle that brings no message. The wait is needed because
in the link receiver the SYNC state passes two flip-flops to ``core_clk``
while a message passes the FIFO, so the last messages delivered before the
link left SYNC can arrive up to about 15 cycles after the fall. A new lock
takes eight messages of at least 42 bit times, so the first message after it
comes at least 168 cycles after the fall.

A relock loses at least the seven messages ahead of the one that completes
the lock. When these hold the last cells of block k and the BLOCK_START of
block k + 1, the fall of ``link_sync`` drops block k and the stored block,
the cells of block k + 1 are ignored, and block k + 2 starts a new run. When
a BLOCK_START is dropped by the link receiver for an address or command error
while the link stays in SYNC, the cells of block k + 1 can complete block k,
which is counted in ``ev_block_ok``. The BLOCK_START of block k + 2 then
drops it by its number before its read-out begins. A bit error in the
sequence number itself costs two blocks, because the wrong number starts a
run and the next correct one ends it.

``frame_abort`` is pulsed when the read-out of the stored block stops inside
a frame (short block, loss of lock, time-out, fall of ``link_sync``) and again
when an outage ends, so two pulses can follow each other. An outage started
and ended by one BLOCK_START gives a single pulse. The demapper drops its
partial frame on the first. A pulse with no frame open has no effect in the
demapper.

``outage_end`` is pulsed with the ``frame_abort`` pulse of every outage end,
also for an outage that one BLOCK_START starts and ends, and at no other
time. It passes the same pipeline as the cells, so it comes after every cell
read out before the outage and before any cell read out after it. The core
gives the next frame that starts a relock bit, which flushes the parser when
that frame reaches it (specification, Lost blocks and frames). A LOCK with
``locked`` = 1 outside an outage pulses nothing.

Counting
--------

Every event output is a one-cycle pulse. ``ev_block_ok`` counts blocks that
received all L cells, whether or not they are read out later.
``ev_block_dropped`` counts once for a block in progress that is cut off and
once for a stored block that is discarded before its read-out ends, so a
short block that follows a complete block counts 2, and so does any outage
that finds a block in progress and a stored block. When one message or a
fall of ``link_sync`` drops two blocks, the two pulses come on consecutive
cycles. With these rules the
vectors in ``tests/cases/deint`` give the exact counts.

Reset
-----

``rst_n`` clears the block state, the stride, ``locked``, the outage state,
the sequence number and a pending fall of ``link_sync``, and the output
pipeline. The memory keeps its contents but holds no stored block,
so nothing written before the reset is read out. Cells still in the output
pipeline when the reset is asserted are lost. The message presented in the
first cycle after the reset ends is accepted.

Resources
---------

The unit uses 13 EBRs and no multiplier. The EBR outputs are used without
their output registers, so the 13-way output select is split over two
register stages. Out-of-context figures are kept in ``runs/ooc_slice.md``.
