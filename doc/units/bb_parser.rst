Baseband frame parser
=====================

Each slice has one ``bb_parser``. Its ``dec_clk`` side stores the decoded
information words of each frame in a dual-clock EBR. Its ``core_clk`` side
reads the stored frame byte by byte, checks the baseband header, follows the
user packets with DFL and SYNCD, checks each packet's CRC-8 and hands every
good packet to the merger as a 48-word record.

The frame store is one EBR holding four frame slots of 64 words, each word
as two 32-bit entries (low half first). Information bit ``64g + i`` is bit
``i`` of word ``g``, and information bit ``t`` is bit ``7 − (t mod 8)`` of
frame byte ``t / 8``, so the first header bit is information bit 0. The slots
are used in turn, so the store is a queue of frames between the two clocks.
When the last word of a frame has been written, its descriptor (rate, ``ok``,
mark) is written into the slot's descriptor registers and the count of frames
handed over is advanced. The ``core_clk`` side sees that count through a Gray
code synchronizer, copies the descriptor of the oldest frame into its own
registers before use, and advances its count of released frames, which goes
back the same way, when it has finished the frame. A descriptor is written at
least one cycle before the count that announces it, and it is not written
again until its slot is released.

The ``core_clk`` side fetches one 32-bit entry and then hands out its four
bytes, one per cycle. Packet bytes are gathered into 32-bit words and written
into a record buffer in an EBR with two slots of 48 words, one for the packet
being received and one for the packet waiting for its CRC. The buffer is read
through its output register, so the emitter presents the address of the word
it takes in the next cycle.

Ports
-----

====================  =====  ===  ==========================================================
Port                  Width  Dir  Description
====================  =====  ===  ==========================================================
``dec_clk``           1      in   ``dec_clk``
``dec_rst_n``         1      in   ``dec_clk`` reset, active low
``in_valid``          1      in   an information word is on offer
``in_ready``          1      out  the word is taken, low in reset and while all four slots are full
``in_word``           64     in   information word ``g``, bit ``i`` is information bit ``64g + i``
``in_first``          1      in   first word of a frame
``in_last``           1      in   last word of a frame
``in_ok``             1      in   decoding stopped on a clean iteration
``in_rate``           4      in   code rate of the frame
``in_mark``           1      in   the frame is the first after a lost block or frame, with ``in_first``
``in_relock``         1      in   the frame is the first after an outage, with ``in_first``
``clk``               1      in   ``core_clk``
``rst_n``             1      in   ``core_clk`` reset, active low
``rec_valid``         1      out  a record word is on offer
``rec_ready``         1      in   the merger takes it
``rec_word``          32     out  record word, see the specification's packet record
``rec_last``          1      out  word 47 of a record
``ev_header_crc``     1      out  pulse per frame with an invalid header
``ev_packet_crc``     1      out  pulse per packet dropped for its CRC-8
``ev_packet``         1      out  pulse per record released to the output
``ev_packet_lost``    1      out  pulse per packet lost in a loss (see Lost packets)
``ev_crossing_drop``  1      out  pulse per frame lost to a reset of ``dec_clk`` alone
====================  =====  ===  ==========================================================

Write side
----------

A word is taken every second ``dec_clk`` cycle at most, because each word
is written as two EBR entries. A frame of 54 words therefore takes 108
cycles. Words before the first ``in_first`` are taken and ignored, and an
``in_first`` inside a frame restarts the frame. A frame is handed over two
cycles after its last word is taken, and ``in_ready`` stays low from that word
until the cycle after the handover. It is also low while all four slots hold
frames that the ``core_clk`` side has not released. A frame is marked not ok when any of its words has ``in_ok``
low or when it does not have K/64 words for its rate. ``in_mark`` and
``in_relock`` are taken from the word with ``in_first``. A relock stays with
the write side until a frame is handed over, so a frame that an ``in_first``
restarts passes its relock to the frame that restarts it.

Header
------

A frame that is not ok is dropped without a parser count, since the decoder
counts it. The header of every other frame is valid when all of the
following hold:

* the CRC-8 of header bytes 0 to 8 equals byte 9
* DFL is a multiple of 8 and at most K − 80
* SYNCD is 0xFFFF, or a multiple of 8 below DFL

An invalid header pulses ``ev_header_crc``. The data field is DFL/8 bytes
after the header, and the padding behind it is not read.

The checks are evaluated when header byte 8 is parsed. The CRC-8 byte is
then taken from the fetched entry, which also holds byte 8, because the
header starts an entry. The decision at byte 9 therefore comes from
registers, as does the longest field K/8 − 10, which is decoded from the rate
in the cycle after the frame is taken.

Packets
-------

A user packet is 191 bytes: the CRC-8 of the previous packet in the sync
byte position, 187 packet bytes and the 3-byte ISSY. A packet that has all
191 bytes becomes the waiting packet. When the next packet is complete, the
waiting packet's CRC-8 over its bytes 1 to 190 is compared with the first
byte of the next packet. On a match its record is released and ``ev_packet``
is pulsed. On a mismatch the waiting packet is dropped, ``ev_packet_crc`` is
pulsed and the gap flag is set. A record therefore leaves only after the
packet behind it has arrived completely.

A frame with a valid header continues the partial packet, which must end
exactly where SYNCD places the next packet. Where SYNCD is 0xFFFF, it must
end at the last byte of the field or run past it. A partial packet that ends
elsewhere is a loss. Without a partial packet, the field is skipped up to
SYNCD, and the gap flag is set when bytes were skipped (SYNCD other than 0
and 0xFFFF). A field with SYNCD = 0xFFFF is skipped whole.

A loss drops the partial packet and the waiting packet and sets the gap
flag. Losses are a marked frame, a frame that is not ok, an invalid header
and a packet boundary that disagrees with SYNCD. A frame with relock flushes
the parser when it is taken from the store, before its ok bit, mark and
header are looked at. The flush drops both packets too, sets the gap flag if
it dropped any bytes, and sets the relock flag. The frame is then handled as
any other, and parsing resumes at the next SYNCD.

Lost blocks and frames
----------------------

A frame with ``in_mark`` follows a block or frame of the slice that was lost
before the parser (specification, Lost blocks and frames). The loss is taken
before the header is read, whatever the header and SYNCD say, so a packet that
began before the lost data is never completed with bytes from after it. The
gap flag is set even when the marked frame's SYNCD is 0, because whole packets
can have been lost. Neither dropped packet is counted in ``ev_packet_crc`` or
``ev_header_crc``. The loss is counted where the block or frame was dropped.

Without the mark, the partial packet would be completed with the marked
frame's bytes whenever SYNCD happens to place the next packet where the
partial packet ends. Its CRC-8 would then be checked against an unrelated
byte, which fails and counts a packet CRC error, or in about 1 case in 256
matches and releases a wrong packet with no gap flag.

The vector file ``tests/cases/parser/lost.txt`` drops as many frames as it
takes for the marked frame's SYNCD to end the cut packet exactly, so that
without the mark the parser would complete that packet and count a packet
CRC error. Both parser benches run it.

For benches, the parser has a hook that makes every packet CRC-8 check pass,
to stand for the chance match. It is the variable ``force_crc_match``, set by
the plusarg ``+force_crc_match`` or by a hierarchical assignment, and it
exists only when ``SYNTHESIS`` is not defined.

Lost packets
------------

``ev_packet_lost`` counts the packets that a loss costs, so that the register file
can add them to the released packets (``doc/interface.rst``, Group statistics). It
counts two kinds of packet.

* Packets dropped with their bytes in hand. At every loss and at a flush, the packet
  waiting for its CRC and the partial packet (``up_position`` not 0) count one each,
  so a loss counts 0 to 2. The packet completed against SYNCD counts as the partial
  one. A loss and a flush in the same cycle count these packets once.
* Packets that begin inside a frame that is not ok or whose header is invalid. Such a
  frame's header cannot be trusted, so its data field is taken to be full, L = K/8 − 10
  bytes for its code rate (310, 350, 374, 390 and 422 bytes at 2/3, 3/4, 4/5, 5/6 and
  9/10). The parser keeps the phase P, the bytes of the stream since the last packet
  start. At the first such frame P is ``up_position`` when a packet is partial, and 191
  when the last packet ended at the end of the previous field, so that a packet begins
  at the first byte. The frame adds L to P, and each time P exceeds 191 a packet is
  counted and 191 taken off. Frames of this kind that follow go on from the P that
  is left. The estimate ends at the next frame that has a valid header, at a marked
  frame (also when it is not ok) and at a flush. No packet is followed after a reset, a
  flush or any loss until a packet start is taken at a SYNCD, and the estimate does not
  start while none is followed. A field that ends on a packet boundary, or an empty one,
  does not stop the following.

When the frames in question were full and the packets ran back to back, the
estimate counts exactly the packets that began in them, so the packet at SYNCD of
the next good frame, which is received, is never counted. A frame that skipped its
data field whole (SYNCD 0xFFFF) with a valid header ends the estimate, and holds no
packet start. Packets skipped before SYNCD at a marked frame, at a packet boundary
that disagrees with SYNCD and after a flush are not counted.

The output pulses at most once per cycle, one cycle or more after the loss or the
frame that caused it. The dropped packets are pulsed first, and the estimate takes
the frame's field one cycle after the frame. A frame is not taken from the store
while pulses are still due, which delays it by at most 6 cycles after a lost frame.

Records
-------

A record is 48 transfers with ``rec_last`` on word 47. Words 0 to 46 hold
the packet with 0x47 restored in bits 31:24 of word 0, and word 47 holds the
flags in bits 31:24 and the ISSY in bits 23:0. Flag bit 0 (gap) is set on
the first record after any loss, CRC failure, skipped bytes, flush that
dropped data or reset of ``dec_clk`` alone.
Flag bit 2 is set on the first record after a flush. Flag bit 1 is never
set, because a packet that fails its CRC is dropped, not flagged. Parsing
stops while a record is being sent, so ``rec_ready`` held low stops the
parser and, once all four slots are full, ``in_ready``.

At 4 Mcells/s a slice delivers a frame every 80 µs (8,000 ``core_clk``
cycles at 4096-QAM). Parsing takes about 1.5 cycles per byte and 48 cycles
per record when ``rec_ready`` stays high, about 1,000 cycles for the largest
frame.

Reset
-----

The two sides of the frame crossing are reset as a unit by
``crossing_reset``. The record output is outside the crossing reset, so a
record that has started is always sent to the end unless ``rst_n`` itself is
asserted. The start of a record passes from the parse side to the output through a
register without a clear that takes the parse side's clear as data, and the output
gates it with that clear once more, so a record never starts in the cycle in which
the clear lands, and the path is one that nextpnr times (specification, Resets). Only the states, the slot counts, the valid and pending flags and
the counters that decide a transition are reset. The frame fields (rate,
longest field, OK and mark flags, slot), the fetched word, the header fields,
their CRC and checks, the packet CRCs, the byte gather and ISSY registers,
the record write data and the output word are not, because each is loaded
before the state or flag that reads it is set.

=================  ===========================================================================
Reset alone        Effect
=================  ===========================================================================
``core_clk``       Everything on the ``core_clk`` side restarts, including the partial and
                   waiting packets, the gap and relock flags and the lost packet estimate. The frames in the store
                   and the frame being written on the ``dec_clk`` side are dropped, and
                   words are ignored up to the next ``in_first``.
``dec_clk``        Both sides of the frame crossing restart and the frames in the store are
                   lost. A frame that the ``core_clk`` side had taken and not finished is
                   counted in ``ev_crossing_drop``, the others are not counted. The partial
                   and waiting packets are dropped, and the first record after the reset
                   carries the gap flag, because whole packets are lost with the frames in
                   the store and in the decoder. The packets lost are not counted on
                   ``ev_packet_lost``, and the estimate of lost packets ends.
=================  ===========================================================================

Resources
---------

The unit uses 2 EBRs: the frame store, which fills its EBR (512 × 32), and
the record buffer. The record buffer was first in 64 distributed-RAM cells, which
cost 256 logic cells per slice at a utilisation where routing did not
converge (``runs/pnr_a.md``). Out-of-context figures are kept
in ``runs/ooc_slice.md``.
