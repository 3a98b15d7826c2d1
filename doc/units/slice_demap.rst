Demapper and bit deinterleaver
==============================

Each slice has one ``slice_demap``. Its ``core_clk`` side turns every cell
into soft bits and writes them into a dual-clock EBR in column-group order.
Its ``dec_clk`` side reads each finished block, builds 384-bit column-group
words and offers them to the LDPC decoder.

The ``core_clk`` side queues incoming cells in a 16-entry distributed-RAM
queue and demaps one cell at a time, one LLR per cycle, because the EBR write
port takes one LLR per cycle. The distance term of each axis is updated in
place, from D(0) = y to D(j) = 2^(11−j) minus the magnitude of D(j−1). Each
LLR then goes through a five-stage pipeline (select, multiply by CSI in one
MULT18X18D, add 2^(13−k), arithmetic shift by 14 − k, saturate to −31..+31),
which gives exactly the specification's demapper.

The LLR buffer is one EBR of 512 × 36. Each entry holds four lanes of one
column-group word in 9-bit byte lanes (LLR in bits 5:0 of each lane), and a
single LLR is written with its byte enable. The entry address is {buffer,
word, lane group}. For C = 64, bit ``b`` of cell ``c`` goes to word
``(b + c) mod m``, lane group ``c[5:2]`` and byte lane ``c[1:0]``. For C = 96
(256-QAM), cell ``c = 12q + r`` goes to word ``(b + r) mod 12``, lane group
``2q + b[2]`` and byte lane ``b[1:0]``. A block is at most 12 words by 16
entries, and two such buffers are used in turn.

When the last LLR of a block has been written, its buffer is handed to the
``dec_clk`` side with a toggle handshake. The descriptor (buffer, word count,
first and last block of the frame, constellation, rate, abort) is held until
the handshake returns. The ``dec_clk`` side reads 16 entries per word,
shifts them into the output register ``word``, and acknowledges the block
after its last read.

Ports
-----

======================  =====  ===  ==========================================================
Port                    Width  Dir  Description
======================  =====  ===  ==========================================================
``clk``                 1      in   ``core_clk``
``rst_n``               1      in   ``core_clk`` reset, active low
``cell_valid``          1      in   one cell in this cycle, no back-pressure
``cell_data``           32     in   I[31:20], Q[19:8], CSI[7:0]
``frame_start``         1      in   first cell of a frame, with ``cell_valid``
``constellation``       4      in   constellation of the frame, sampled with ``frame_start``
``rate``                4      in   rate of the frame, sampled with ``frame_start``
``frame_abort``         1      in   pulse, the partial frame is dropped on both sides
``frame_mark``          1      in   with ``frame_start``, the frame follows a lost block
``frame_relock``        1      in   with ``frame_start``, the frame is the first after an outage
``dec_clk``             1      in   ``dec_clk``
``dec_rst_n``           1      in   ``dec_clk`` reset, active low
``word_valid``          1      out  a word or an abort is on offer
``word_ready``          1      in   the decoder takes it
``word``                384    out  lane ``i`` in bits ``6i+5:6i``, two's complement
``word_first``          1      out  column group 0 of a frame
``word_last``           1      out  column group 59 of a frame
``word_abort``          1      out  the decoder must drop its partial frame of this slice
``word_mark``           1      out  with ``word_first``, the frame follows a lost block or frame
``word_relock``         1      out  with ``word_first``, the frame is the first after an outage
``word_constellation``  4      out  constellation of the frame
``word_rate``           4      out  rate of the frame
``ev_crossing_drop``    1      out  ``core_clk`` pulse per frame dropped, see Counting
======================  =====  ===  ==========================================================

Output
------

A frame is sent as 60 transfers with ``word_first`` on the first and
``word_last`` on the last. An abort is a single transfer with ``word_abort``
set, ``word_first`` and ``word_last`` clear and an undefined ``word``. It is
sent only while the decoder holds an open frame of this slice, that is after
a transfer with ``word_first`` and before the next transfer with
``word_last`` or ``word_abort``. A word on offer is never withdrawn, even
across a reset of ``core_clk``.

Rates and limits
----------------

The ``core_clk`` side needs m cycles per cell (4 at 16-QAM to 12 at
4096-QAM), so the mean cell spacing must be more than m cycles. The link
gives at least 21. The queue accepts a burst of 16 back-to-back cells at any
constellation once it has drained. A cell or an abort that finds the queue
full is lost, and the frame in progress is dropped and counted.

The ``dec_clk`` side needs 18 cycles per word when ``word_ready`` stays high,
so a 12-word block takes about 2.4 µs at 90 MHz. A block of 64 cells takes
16 µs to arrive at 4 Mcells/s (24 µs for 96 cells at 256-QAM). The decoder
may therefore hold ``word_ready`` low for about 13 µs per block at 4096-QAM
before the next block is complete. A block that is complete while the
previous handshake is still busy is a crossing overflow. The frame is then
dropped and counted, an abort is sent if part of it has been handed over, and
cells are ignored up to the next ``frame_start``.

Aborts and unexpected starts
----------------------------

``frame_abort`` is queued behind the cells before it. It drops the partial
frame on the ``core_clk`` side and, if a block of that frame has been handed
over, sends an abort to the decoder. A ``frame_start`` inside a frame acts as
an abort followed by the new frame. Cells outside a frame are ignored.

``frame_mark`` is queued with the frame's first cell and given out as
``word_mark`` with the frame's first word. The next frame after any frame
that the unit drops (abort, unexpected start, crossing overflow, queue
overrun) is marked too, so the parser never joins packets across the lost
frame (specification, Lost blocks and frames).

``frame_relock`` travels in the same way and is given out as ``word_relock``.
A frame that the unit drops passes its relock on to the next frame that it
starts, also when the dropped frame's first word has already been given out
with ``word_relock``, because the decoder then discards that frame and the
core passes the bit on to the same next frame. A dropped frame without relock
passes nothing on.

Reset
-----

The ``dec_clk`` read side is reset as a side of a crossing (specification,
Resets). It is cleared at once by ``dec_rst_n`` and, at a ``dec_clk`` edge,
within three ``dec_clk`` periods of a ``core_clk`` reset. The ``core_clk``
side is cleared at once by ``rst_n`` and leaves reset with it, so a frame
that starts in the first cycle after a ``core_clk`` reset is kept. A
``dec_clk`` reset reaches it through a ``reset_sync`` and one more flip-flop
and clears it at a ``core_clk`` edge, and it leaves reset three ``core_clk``
cycles after ``dec_rst_n`` ends. Because the core side does not wait for
the read side, a short ``core_clk`` reset can end up to three ``dec_clk``
periods before the read side is cleared. The crossing is quiet in that time,
because the core side hands over its first block no earlier than 64 cells
after the frame starts, and a stale acknowledge that it sees in between only
holds the handover until the read side has cleared.

=================  ===========================================================================
Reset alone        Effect
=================  ===========================================================================
``core_clk``       The queue, the demapper and both sides of the crossing restart. The
                   ``dec_clk`` output register finishes the word it offers, and then an abort
                   is sent if the decoder holds an open frame of this slice. No drop is
                   counted, because the counters restart too. The ``core_clk`` side leaves
                   reset together with ``rst_n``, so a frame whose first cell comes in the
                   first cycle after the reset is taken.
``dec_clk``        The output register and both sides of the crossing restart. Every frame
                   that had started on the ``core_clk`` side and was not yet fully
                   acknowledged is counted once in ``ev_crossing_drop``. The ``core_clk``
                   side leaves reset three ``core_clk`` cycles after ``dec_rst_n`` ends,
                   and cells are ignored up to the next ``frame_start`` after
                   that. A frame whose first cell comes before then is lost without a
                   count, because its start is never seen. The parser flags the gap after
                   a reset of ``dec_clk`` alone.
=================  ===========================================================================

Cells that arrive while the ``core_clk`` side is in reset are lost.

The flags of the output register are reset by a registered copy of
``dec_rst_n`` (``demap_reset`` in ``flow/copies.tsv``), asserted with it and
released one cycle after it. The cell values, the first LLR stage, the LLR
pipeline and the output word carry no reset. Each is used only under
``cell_busy`` or a valid flag of its stage. At the top level ``rst_n`` is the
slice's own registered copy of the core reset (``slice_reset``), which the
deinterleaver and the parser of the slice share.

Counting
--------

``ev_crossing_drop`` pulses once for every frame dropped by a crossing
overflow, a queue overrun or a reset of ``dec_clk`` alone. Frames dropped by
``frame_abort`` are counted by the deinterleaver, not here.

Resources
---------

The unit uses 1 EBR and 1 MULT18X18D. The architecture's estimate of about
14 multipliers per demapper assumed all LLRs of a cell in parallel. One is
enough here because the EBR write port limits the unit to one LLR per cycle,
and 12 cycles per cell leave a margin at the link's 21-cycle cell spacing.
Out-of-context figures are kept in ``runs/ooc_slice.md``.
