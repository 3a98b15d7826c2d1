Bonded cable receiver specification
===================================

The receiver takes the equalized cells of six DVB-C2 data slices from six
front-end demodulators over forwarded-clock LVDS links, deinterleaves,
demaps and LDPC-decodes each slice, parses the baseband frames, restores the
bonded transport stream in ISSY order through a HyperRAM skew buffer and
sends the packets as UDP datagrams on a gigabit RGMII port. The device is
the LFE5U-85F, speed grade 8, in the CABGA554 package.

Two variants are built from one source with the parameter ``VARIANT``.

========  ===============================  ===========================  =======
Variant   Groups                           Highest constellation        Streams
========  ===============================  ===========================  =======
A         1 group of up to 6 slices        4096-QAM                     1
B         up to 3 groups, any partition    1024-QAM                     3
========  ===============================  ===========================  =======

The design is split into a shell (link receivers, HyperRAM controller,
Ethernet MAC, SPI register port and register bus, timestamp counter and
broadcast transmitter, clocking and resets) that is the same RTL in both
variants, and a core (six slice pipelines, two LDPC decoders, bonding
merger). The ports and registers are in ``doc/interface.rst``.

Word formats
------------

This chapter fixes every format that crosses a unit boundary. The bit-exact
model in ``model/`` and the RTL follow it to the bit.

Link message
~~~~~~~~~~~~

A link carries messages in the format of the XCOM reference document
("XCOM: Full Mesh Network Synchronization and Low-Latency Communication for
QICK", section Operation and Validation): a 4-bit address and a 4-bit
command ahead of the data. Here the data field is always 32 bits and a start
bit comes first, so a message is 41 bits, sent most significant bit first.

===========  =====  =============================================
Bits         Width  Field
===========  =====  =============================================
40           1      start bit, always 1
39:36        4      address
35:32        4      command
31:0         32     data
===========  =====  =============================================

The line is 0 when idle. At least one idle bit follows every message, so a
cell takes at least 42 bit times. Bits are sent at 200 Mb/s, one on each
edge of the 100 MHz forwarded clock. The bit on the rising edge is the
earlier one of each pair (as the XCOM reference document's links sample
both edges, section Hardware Implementation).

On a cell link the address is the number of the sending front-end (0 to 5).
A message whose address differs from the link number is dropped and
counted. On the broadcast output the address is 15 (all front-ends).

Cell link commands:

=======  ============  =====================================================
Command  Name          Data
=======  ============  =====================================================
0x1      CELL          I[31:20], Q[19:8], CSI[7:0]
0x2      BLOCK_START   constellation[31:28], rate[27:24], reserved[23:16]
                       (0), block sequence number[15:0]
0x3      LOCK          locked[0], reserved[31:1] (0)
others   reserved      dropped and counted as address/command errors
=======  ============  =====================================================

I and Q are two's-complement and scaled as described under Demapper. CSI
is unsigned. A BLOCK_START precedes the
first cell of each interleaver block. The cells of a block follow it without
other messages except LOCK. The block sequence number of each BLOCK_START is
that of the previous one on the link plus 1, modulo 2^16, and a block whose
mode the receiver refuses is numbered like any other. The first BLOCK_START
after the link starts, and the first after a LOCK with locked = 0, may carry
any number. Constellation codes: 0 = 16-QAM, 1 = 64-QAM,
2 = 256-QAM, 3 = 1024-QAM, 4 = 4096-QAM. Rate codes: 0 = 2/3, 1 = 3/4,
2 = 4/5, 3 = 5/6, 4 = 9/10.

Broadcast commands (timestamp output, address 15):

=======  ============  =====================================================
Command  Name          Data
=======  ============  =====================================================
0x8      TS_RESET      0; counters are cleared and stopped
0x9      TS_START      0; counters start counting
0xA      TS_STOP       0; counters stop
=======  ============  =====================================================

The broadcast output sends one bit per ``ts_clk`` cycle (27 MHz). The
front-ends sample it with their copy of the shared 27 MHz reference, so it
needs no forwarded clock. A message takes 41 cycles. The local counter
applies the command in the cycle after the last data bit leaves the output
register, which is the fixed latency that the front-ends match.

Link alignment
~~~~~~~~~~~~~~

A message carries no pattern that data cannot repeat, because the data
field may hold any 32 bits and a message can contain up to 40 zeros after
its start bit. A receiver therefore takes alignment only from a run of
messages that all fit the format, and it holds alignment until framing
errors show that it is lost.

A good message, for link k, is 43 consecutive line bits:

* a 0,
* a 1 (the start bit),
* 4 address bits equal to k,
* 4 command bits holding CELL, BLOCK_START or LOCK,
* 32 data bits of any value,
* a 0 (the stop bit).

The receiver is in one of three states.

=======  ==================================================================
State    Behaviour
=======  ==================================================================
HUNT     At every line bit the last 43 bits are tested. When they form a
         good message, the receiver moves to VERIFY with a count of 1.
VERIFY   The first 1 after a stop bit is a start bit, and the next 41 bits
         are the rest of the message and its stop bit. A good message adds 1 to the
         count, and the eighth good message moves the receiver to SYNC. Any
         other message returns it to HUNT.
SYNC     Messages are framed as in VERIFY and delivered. A stop bit of 1 is
         a framing error. The message is still delivered and the error is
         counted. A message with a framing error or an address or command
         that does not fit is bad, and two consecutive bad messages return
         the receiver to HUNT.
=======  ==================================================================

Nothing is delivered or counted in HUNT or VERIFY, except that the eighth
good message, which ends VERIFY, is delivered. In SYNC a message whose
address or command does not fit is dropped and counted as an address or
command error, and also as a framing error when its stop bit is 1. A new state applies from the bit
after the stop bit that caused it. A receiver leaves reset in HUNT. Line
bits received before its capture side leaves reset, or in the first 6 bit
times after a stopped link clock returns, are never tested.

The rule has two figures, the number of good messages that gives SYNC
(N = 8) and the number of consecutive bad messages that ends it (M = 2).

False lock in random data. In random line bits a framed message is good
with probability 1/2 (stop bit) · 1/16 (address) · 3/16 (command) = 3/512.
In HUNT the test at one bit position also needs a 0 and a 1 before the
address, so it passes with probability 1/4 · 3/512 = 3/2048, or 1.46 · 10^-3.
Once VERIFY has begun, every later message is framed from the first 1 after
the previous stop bit, which random data always provides, so each of the
other seven passes with probability 3/512. The probability that random data
starting at a given bit position reaches SYNC is therefore

  P = 1/4 · (3/512)^8 = 3.5 · 10^-19.

At 200 Mb/s a receiver hunting in random data tests 2 · 10^8 positions per
second, so false locks occur at 6.9 · 10^-11 per second, and the mean time to
a false lock is 1.4 · 10^10 s (about 460 years). This neglects the time
spent in VERIFY on false starts, which only lengthens it. N = 7 would give
2.7 years and N = 6 about 6 days. A receiver that has locked falsely on
random data finds almost every message bad (all but 3/512) and returns to
HUNT after about 2 messages.

Real traffic is not random, and a false start can repeat in step with the
true messages. On link 1 with messages sent back to back, a start taken at
the 1 of the address field sees the command bits (0001) as address 1, takes
data bits 31:28 (I[11:8]) as its command, and puts its stop bit on bit 3 of
the next message, which is always 0. Each message of that false chain is
good when I[11:8] is 1, 2 or 3, with whatever frequency the cells give
(q), so the chain reaches SYNC with probability q^8. It can only begin when
HUNT starts within the 4 bits after a true stop bit, because the true
message is found first otherwise. On every other link the worst repeating
start fixes the stop bit only, so each of its messages passes with
probability 3/256 instead of 3/512, as long as the messages are CELL
messages sent back to back.

Time to lock. On an idle line in HUNT, the receiver reaches SYNC at the
stop bit of the eighth message. With one idle bit between messages that is
7 · 42 + 42 = 336 bit times (1.68 us) from the first start bit, and
7 · 50 + 42 = 392 bit times (1.96 us) at 4 Mcells/s with the idle bits
spread evenly. The first seven messages are lost, so a front-end must send
at least seven messages (for example LOCK) ahead of the first BLOCK_START
after its link starts or its link clock returns. After its link clock
returns, it must also keep the line idle for at least 12 bit times before
the first of them. The receiver needs 7 of them, because the window still
holds bits from before the stop and its first 6 new bits are not tested.
When HUNT begins in the middle of a message, that message counts as the
first if its stop bit arrives in HUNT, so SYNC comes with the stop bit of
the eighth message whose stop bit arrives in HUNT, within 8 message times.
A false start found before that message costs at most 2 message times,
because it fails at its next message with probability 1 − 3/512 and the
true message is found at its stop bit after that. In random data at most 41
positions of one message can start it, with probability at most
41 · 3/2048 = 6%, so the expected time to lock from mid-message is about
8.1 message times.

A single stop bit lost to a line error costs no message. A start bit made
from an idle bit by a line error puts the receiver out of step, and it
delivers what it frames until two consecutive bad messages return it to
HUNT. With random data a false message is bad with probability
1 − 3/512, so that takes 2 messages in most cases.

A start bit cleared by a line error also puts the receiver out of step. On
link 1 with messages sent back to back, the framer then starts at the last
address bit (the only 1 of the address 0001), and every later false stop
bit falls on a 0 of the next address, so no framing error comes. The false
command is I[11:8] of the cell, which fits for 3 of its 16 values, so most
false messages are bad and the receiver returns to HUNT. Note that a
receiver in SYNC also loses lock on a run of messages for another address,
which a cell link never carries.

Interleaver block
~~~~~~~~~~~~~~~~~

One interleaver block holds a whole number of LDPC frames. The cells per
frame follow from N = 3,840 bits and the bits per cell m.

=============  ==  ===============  ================  ======================
Constellation  m   Cells per frame  Frames per block  Block length L (cells)
=============  ==  ===============  ================  ======================
16-QAM         4   960              6                 5,760
64-QAM         6   640              10                6,400
256-QAM        8   480              13                6,240
1024-QAM       10  384              17                6,528
4096-QAM       12  320              20                6,400
=============  ==  ===============  ================  ======================

The frequency and time interleaving of one block is a single permutation,
because the block spans several OFDM symbols. The headend sends data cell n
of the block in position (G · n) mod L, with G = 1,031. G is prime and
coprime to every L above.

The deinterleaver works in place in 13 EBRs (6,656 cells). Block k of a run
of blocks with the same L is written with the stride S(k), cell j at address
(S(k) · j) mod L, where S(0) = 1 and S(k+1) = (S(k) · G) mod L. Each address
is read before it is written, so the read sequence of block k+1 returns
data cells 0, 1, 2, ... of block k in order. A block whose L differs from
the previous block's starts a new run at S = 1, and the previous block is
dropped and counted. A block that ends early (BLOCK_START before L cells)
or is overdue is dropped and counted, and the next block starts a new run.

An outage drops the block in progress and the stored block, each counted,
and the first frame of the next block that the deinterleaver stores is marked
lost (see Lost blocks and frames). An outage starts on a LOCK with locked = 0,
on 100,000 ``core_clk`` cycles without a message while a block is held, when
the link receiver leaves SYNC, and on a BLOCK_START whose sequence number is
not the previous one plus 1 (modulo 2^16). It ends at the next BLOCK_START
or LOCK with locked = 1, and a BLOCK_START that starts an outage by its
number also ends it. The first BLOCK_START after a reset or an outage is
accepted with any sequence number.

The last two causes keep a block from being completed with cells of the
next one. A relock loses at least seven messages, and when these hold the
last cells of block k and the BLOCK_START of block k + 1, the cells of
block k + 1 would otherwise fill block k. A BLOCK_START dropped for an
address or command error while the link stays in SYNC is found at the next
BLOCK_START by its number.

Demapper
~~~~~~~~

Each axis of a square 2^m-QAM carries k = m/2 bits with Gray coding, on
the levels ±1, ±3, ..., ±(2^k − 1). The 12-bit I and Q values are
scaled so that one grid unit is 2^(11−k) (4096-QAM: 32, 16-QAM: 512), so
the outer level sits just inside the 12-bit range in every mode. The
max-log distance terms of the axis bits, in the piecewise-linear form and
in raw units, are

* D(0) = y
* D(j) = 2^(11−j) − abs(D(j−1)) for j = 1 to k−1

where y is the raw I or Q value. D fits 13 bits signed. The LLR of axis
bit j is

  LLR = sat31((D(j) · CSI + 2^(13−k)) >>> (14 − k))

with an arithmetic shift and saturation to −31..+31, which is D in grid
units times CSI / 8. A positive LLR means the bit is more likely 0.

Cell bits are numbered 0 to m−1. Even bits come from I and odd bits from Q:
bit 2j is axis bit j of I and bit 2j+1 is axis bit j of Q. Bits 0 and 1 are
the sign bits.

Headend mapping (model only): axis bits a(0..k−1) select the level by Gray
decoding, and a(0) = 1 selects a negative level, so that the terms above
are positive for bit value 0.

Bit interleaver
~~~~~~~~~~~~~~~

The bit deinterleaver collects C cells of one frame (C = 64, and C = 96 at
256-QAM) and emits W = C · m / 64 column-group words of 64 LLRs. Frame column
group g = block index within the frame · W + word index w. A frame is
exactly 60 column groups in every mode.

* C = 64: LLR of bit b of cell c goes to word w = (b + c) mod m, lane c.
* C = 96 (256-QAM, m = 8, W = 12): cell c = 12q + r goes to word
  w = (b + r) mod 12, lane 8q + b.

Every bit of a cell lands in a different column group in every mode. A
column-group word holds lane i in bits 6i+5 to 6i (384 bits), and lane i is
codeword bit 64g + i.

LDPC code
~~~~~~~~~

The code is quasi-cyclic with circulant size Z = 64, 60 column groups and
N = 3,840. A circulant with shift s in block row r and column group c
connects check 64r + i to bit 64c + ((i + s) mod 64).

========  ===========  ==================  ==========  ===================
Rate      Block rows   Information groups  K (bits)    Circulants
========  ===========  ==================  ==========  ===================
2/3       20           40                  2,560       161
3/4       15           45                  2,880       166
4/5       12           48                  3,072       169
5/6       10           50                  3,200       171
9/10      6            54                  3,456       175
========  ===========  ==================  ==========  ===================

Information column groups have weight 3. The parity part is dual-diagonal:
parity group 0 has weight 3 (shift 1 in rows 0 and M−1, shift 0 in row
M/2 rounded down), and parity group j ≥ 1 has shift 0 in rows j−1 and j.
The base matrices, the layer order and the column order within each layer
are produced by ``model/ldpc_gen.py`` with a fixed seed and committed as
generated files (``model/gen/`` and ``rtl/gen/ldpc_tables_pkg.sv``).

Decoding is layered offset min-sum, one block row per layer, in the order
of the generated tables. All values are two's-complement integers.

* Channel LLR λ: 6 bits, −31..+31. APP initial value is λ.
* APP: 9 bits, saturated to −255..+255.
* Q = sat9(APP − R_old) for each edge of the layer.
* Magnitude for the minimum search: min(abs(Q), 31) (5 bits). The layer keeps
  min1, min2, the position of min1 in the layer (first position on ties),
  and the product of the signs of Q (sign 1 for Q < 0).
* R_new = sign · max(min − 1, 0), with min2 used at the position of min1
  and min1 elsewhere, and sign the product of the other edges' signs.
* APP_new = sat9(Q + R_new). R_old of the first iteration is 0.
* Hard decision: bit = 1 where APP < 0.

Early termination: an iteration is clean when every check is satisfied by
the hard decisions of the APP values read in its layer (before update) and
no APP value changes sign when it is written. Decoding stops after the
first clean iteration, or after the mode's maximum iteration count. A
frame is reported ``ok`` when it stopped on a clean iteration. The output is
the hard decision of the K information bits either way.

The RTL pipeline may start a layer's reads before the previous layer's
writes end. The generated tables give, for each layer, the stall cycles
that keep every read after the write of the same column group, so the RTL
result equals the sequential schedule above.

Allowed modes and iteration budget: see Rates and budgets. A BLOCK_START
announcing any other pair is rejected, its block is dropped and counted.

Baseband frame
~~~~~~~~~~~~~~

The K decoded information bits of a frame form one baseband frame in
DVB-C2 mode adaptation: an 80-bit header (MATYPE 16, UPL 16, DFL 16, SYNC 8,
SYNCD 16, CRC-8 8), a data field of DFL bits and padding to K. Every user
packet is a 188-byte transport-stream packet followed by a 3-byte ISSY
(UPL = 1,528). The sync byte is replaced by the CRC-8 of the previous
packet's useful part, as in DVB-C2 normal mode. The ISSY is the long
form: bits 23:22 = 2'b10, bits 21:0 = ISCR, where the ISCR counts units of
16 periods of 27 MHz (0.593 µs) and wraps after 2.49 s. Null packet
deletion is not used. The header CRC-8 and the packet CRC-8 use the DVB
polynomial x^8 + x^7 + x^6 + x^4 + x^2 + 1, initial value 0.

Packet record
~~~~~~~~~~~~~

A parser hands each packet to the merger as a record of 48 words of 32
bits, 192 bytes, which is also the ring record in HyperRAM.

=========  ==============================================================
Words      Content
=========  ==============================================================
0 to 46    the 188 bytes of the packet with sync byte 0x47, byte 0 in
           bits 31:24 of word 0
47         flags[31:24], ISSY[23:0] (2'b10 and the ISCR)
=========  ==============================================================

Record flags: bit 0 gap before this packet, bit 1 packet CRC error, bit 2
first packet after a relock. Bits 7:3 are 0.

Output stream
~~~~~~~~~~~~~

Each group is sent as one UDP/IPv4 stream of datagrams of 7 packets (1,316
bytes), with an optional 12-byte RTP header (payload type 33). A gap in a
group is flagged by the RTP marker bit of the first datagram after the gap
and counted in the group's gap counter.

Units
-----

Each unit's behaviour at its ports, its limits, its reset behaviour and
its counters are given in its own document, which is part of this
specification.

=======================  ================================  ==========================================
Unit                     Document                          RTL
=======================  ================================  ==========================================
Link receiver            ``doc/units/link_rx.rst``         ``rtl/shell/link_rx.sv``
Timestamp                ``doc/units/timestamp.rst``       ``rtl/shell/timestamp.sv``
Clocks and resets        ``doc/units/clocking.rst``        ``rtl/shell/clk_reset.sv``
HyperRAM controller      ``doc/units/hyperram_ctrl.rst``   ``rtl/shell/hyperram_ctrl.sv``
Ethernet MAC             ``doc/units/eth_mac.rst``         ``rtl/shell/eth_mac.sv``
Register port            ``doc/interface.rst``             ``rtl/shell/spi_regs.sv``
PHY management           ``doc/interface.rst``             ``rtl/shell/mdio_master.sv``
Deinterleaver            ``doc/units/deinterleaver.rst``   ``rtl/core/deinterleaver.sv``
Demapper, bit deint.     ``doc/units/slice_demap.rst``     ``rtl/core/slice_demap.sv``
LDPC code                ``doc/units/ldpc_code.rst``       ``rtl/gen/ldpc_tables_pkg.sv``
LDPC decoder             ``doc/units/ldpc_decoder.rst``    ``rtl/core/ldpc_decoder.sv``
Baseband frame parser    ``doc/units/bb_parser.rst``       ``rtl/core/bb_parser.sv``
Bonding merger           ``doc/units/merger.rst``          ``rtl/core/merger.sv``
Bit-exact model          ``doc/units/model.rst``           ``model/``
=======================  ================================  ==========================================

Lost blocks and frames
~~~~~~~~~~~~~~~~~~~~~~

No packet that overlaps a lost block or frame leaves its parser, and the next
record of the slice carries the gap flag. A block or frame is lost before the
parser in these cases, each counted where it happens:

* a block refused for its mode (``EV_BLOCK_BAD_MODE``)
* a block dropped by the deinterleaver, short, overdue, cut by an outage or
  by the start of a new run (``EV_BLOCK_DROPPED``)
* a frame dropped by the demapper, by an abort, a crossing overflow or a
  queue overrun (``EV_CROSSING_DROP`` for the last two)
* a frame discarded by the decoder because its mode has no iteration limit

The first frame that reaches the parser after such a loss is marked, and the
parser takes a marked frame as a loss before it reads the header. The mark is
set in three places:

* In ``c2rx_core``, from the deinterleaver's events. After a refused or
  dropped block, the first frame read out of the next block that the
  deinterleaver stores is marked. A refused block leaves the stored block in
  place, and that block is still read out in order before the gap.
* In the demapper, on the next frame after any frame that it drops.
* In ``c2rx_core`` between the demapper and the parser (``dec_clk``). The
  mark of each frame that the decoder takes is queued per slice and given to
  the parser with the frame's first decoded word. A frame that the decoder
  discards passes its mark on to the next frame of its slice. The queue
  relies on the decoder's rule that the frames of one slice leave in the
  order in which they arrived and that only aborted frames and frames
  without an iteration limit are discarded.

The packet that straddles the loss and the packet waiting for its CRC-8 are
dropped without a packet CRC count. A reset of ``dec_clk`` alone is a loss of
the same kind: frames in the decoder and in the parser's store are lost, and
the first record after the reset carries the gap flag.

The end of every outage flushes the parser in stream order, between the last
frame read out before the outage and the first frame read out after it. The
deinterleaver pulses ``outage_end`` in the order of its cells, and the first
frame read out after the pulse carries a relock bit. The bit follows the
frame exactly as the mark does, through the demapper, the queue beside the
decoder and the parser's store, and a frame that the demapper drops or the
decoder discards passes it on to the next frame of its slice. When the parser
takes the frame, it drops the partial packet and the packet waiting for its
CRC-8 and flags the next record with the relock bit (see Packet record). A
LOCK with locked = 1 outside an outage does not flush. A reset of
``dec_clk`` alone drops the relock bits of the frames that it drops, in the
demapper, the decoder and the parser's store, and the next record then
carries the gap flag only.

Shell and core boundary
~~~~~~~~~~~~~~~~~~~~~~~

The shell is synthesized once for both variants and joined to each
variant's core netlist without further optimization, so its cells keep
the same names. Every net between them runs from a flip-flop on one side
to a flip-flop on the other (``flow/boundary.py`` checks the joined
netlist). The variant reaches the register map as a constant from the core.

A bus with a ready signal that is registered on both sides, or relayed, uses
``boundary_tx`` on the sending side, which registers the receiver's
permission, any number of ``relay`` stages (one register each way), and ends
in a ``boundary_rx`` receive buffer. With the permission registered at the
receiver and again at the sender, 3 words are still on their way when the
receiver lowers it: one in the receive register, one on the link and one
that the sender issues. Each relay adds one register forward and one back,
so a buffer for R relays must take 3 + 2R words after it lowers its
permission. ``boundary_rx`` takes R as its parameter ``RELAYS``. Its depth is
the power of two that is at least twice the round trip, 2 × (4 + 2R), so a
steady stream never waits for the permission, and it raises its permission
while at most depth − (3 + 2R) − 1 entries are in use after the current
cycle's write. A read in the same cycle is not counted, so the consumer's
ready does not reach the permission register, and the permission can only
fall a cycle early or rise a cycle late.

The shell's buffers are placed and frozen with the shell, so their relay
count is fixed here for the deepest chain of either variant. Each
shell-facing bus has one relay stage in the core, next to its
``boundary_tx``. Each parser's record bus to the merger crosses the decoder
band and has two relays. The decoder to parser bus has none.

=========================================  ======  ======  ===================  ==================
Bus                                        Relays  Depth   Permission raised    Words in flight
                                                           at most (entries)    after it falls
=========================================  ======  ======  ===================  ==================
``hr_cmd`` (merger to HyperRAM, shell)     1       16      10                   5
``hr_wdata`` (merger to HyperRAM, shell)   1       16      10                   5
``ts`` (merger to MAC, shell)              1       16      10                   5
parser to merger (one buffer per slice)    2       16      8                    7
decoder to parser (one buffer per slice)   0       8       4                    3
=========================================  ======  ======  ===================  ==================

The buses from the shell to the core (link messages, link state, HyperRAM read
data with its error flag, write completions, restart, time base) have no ready signal and need no
buffer. The demapper to decoder handshake is not registered on the ready
side (the ready is a register of the decoder, used directly by the
demapper's read side), so no word is in flight when it falls.

The shell's ``hr_cmd`` and ``hr_wdata`` receive buffers are reset with the
HyperRAM controller's crossing, not with ``core_clk`` alone. They fall into
reset with the crossing and leave it 4 cycles after the crossing does, which
is after ``restart`` has reached the merger. The words that the buffers and
the core's senders and relays hold when ``hram_clk`` is reset alone are
dropped there, and the controller only ever runs words that the merger sent
after it saw ``restart``.

Buses between regions
~~~~~~~~~~~~~~~~~~~~~

Every bus that leaves a floorplan region (``doc/floorplan.rst``) is
registered on both sides. Where two regions are more than about 30 tiles
apart, a plain register-to-register bus also has relay stages between
them. A boundary or relay register whose name matches no unit is left free
by the floorplan, so the placer puts it along the way. The shell's own
boundary registers (``msg_valid``, ``time_base``, ``core_events_q``) are such
free registers too. A crossing through a dual-clock block RAM needs no
relay, because the memory is the register on the far side.

The distance below is the number of tiles between the nearest edges of the
two regions, rows and columns added. The longest hop is that distance
divided by the number of hops, as if the free registers were spread evenly,
and is not taken from a routed run.

=====================  =================  =================  ========  =======================  ======  ========
Bus                    From               To                 Distance  Registers between        Relays  Longest
                                                                       the regions                      hop
=====================  =================  =================  ========  =======================  ======  ========
link messages, link    link k (FIFO       slice k            34 to 50  shell and core           0       17
state                  read side)         (deinterleaver)              boundary, both free
time base, restart     timestamp          merger             35        shell and core           0       12
                                                                       boundary, both free
configuration          register file      merger             adjacent  shell and core           0       short
                                                                       boundary
events, lock state,    every core region  register file      up to     relay, core and shell    1       28
statistics                                                   111       boundary, all free
demapper to decoder    slice k (bit       decoder k / 3      adjacent  dual-clock block RAM     0       short
                       deinterleaver)
decoder to parser      decoder k / 3      slice k            up to 12  decoder output,          0       12
                                                                       receive register
parser to merger       slice k            merger             50 to 72  ``boundary_tx``, two     2       24
                                                                       relays, ``boundary_rx``
``hr_cmd``,            merger             HyperRAM           adjacent  ``boundary_tx``,         1       short
``hr_wdata``                                                           relay, shell receiver
read data, write       HyperRAM           merger             adjacent  shell and core           0       short
done, restart                                                          boundary
``ts``                 merger             MAC                adjacent  ``boundary_tx``,         1       short
                                                                       relay, shell receiver
=====================  =================  =================  ========  =======================  ======  ========

The link messages and the time base already pass two free registers on
their way, so no relay is added. The events of slice 4 travel farthest
(from x 95, y 71 to the register file at x 34, y 21), so the event and lock
vectors get one relay stage in the core ahead of its boundary register.
The parser to merger bus has its ``boundary_tx`` in the slice's region,
while its relays and its receive buffer are free, so the buffer does not
add to the merger region's fill. It delays each record word by 5
``core_clk`` cycles on its way to the merger, against a release delay of at
least 105 ms, so the merger's output is unchanged.

Clocks
------

===================  ==========  ==================================  ===========================================
Clock                Frequency   Source                              Logic
===================  ==========  ==================================  ===========================================
``cap_clk[0..5]``    100 MHz     forwarded clock of each link, PCLK  capture, deframing, FIFO write side
``core_clk``         100 MHz     PLL A                               slice pipelines, merger, register bus, SPI
``hram_clk``         100 MHz     PLL A                               HyperRAM controller, DQ and RWDS I/O cells
``hram_clk90``       100 MHz     PLL A, 90 degrees                   HyperRAM CK output
``dec_clk``          90 MHz      PLL B                               LDPC decoders
``ts_clk``           27 MHz      shared reference, PCLK              timestamp counter, time base, broadcast
``eth_clk``          125 MHz     PLL C                               MAC transmit
``eth_clk90``        125 MHz     PLL C, 90 degrees                   RGMII TXC output
``eth_rx_clk``       125 MHz     PHY RXC, PCLK                       MAC receive (ARP)
``spi_sck``          12.5 MHz    SPI host, general pin, in frames    MISO register in its I/O cell
===================  ==========  ==================================  ===========================================

PLLs A, B and C run from the 25 MHz board oscillator, because 125 MHz
cannot be made from 27 MHz within the ECP5 PLL limits (phase detector at
least 3.125 MHz, VCO 400 to 800 MHz) and Ethernet needs ±100 ppm. The link
clocks come from front-ends locked to the shared 27 MHz reference, so they
are plesiochronous to ``core_clk``. All fifteen clocks use primary clock
nets, and nextpnr promotes all fifteen to global networks. RWDS is not a
clock. It is sampled in ``hram_clk`` as data, like DQ.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

No path between two clocks is timed by nextpnr, so every crossing is one of
the structures below, each synchronized and reset as a unit. The bound is
the routed skew of the crossing's bus, which must stay below one
destination period.

==================  ==============  ===================================  ===========================================
From                To              Data                                 Method
==================  ==============  ===================================  ===========================================
``cap_clk[k]``      ``core_clk``    link messages                        asynchronous FIFO, Gray pointers
``core_clk``        ``dec_clk``     LLR blocks                           dual-clock EBR, toggle handshake per block
``dec_clk``         ``core_clk``    decoded frames                       dual-clock EBR, Gray-coded frame counts
``dec_clk``         ``core_clk``    decoder events                       toggle pulse synchronizer
``core_clk``        ``hram_clk``    commands, write data                 asynchronous FIFOs
``hram_clk``        ``core_clk``    read data, completions, restart      asynchronous FIFO, toggle synchronizers,
                                    read training state                  asynchronous FIFO, one word per input
``core_clk``        ``eth_clk``     packets of 3 streams                 asynchronous FIFO
``eth_rx_clk``      ``eth_clk``     ARP requests                         asynchronous FIFO
``ts_clk``          ``core_clk``    release time base                    Gray code, 2-flop synchronizer
``ts_clk``          ``core_clk``    counter reset, start and stop        toggle handshake
``core_clk``        other domains   configuration                        held value with request and acknowledge
``core_clk``        ``spi_sck``     next MISO bit, MISO clear            held between SCK edges by the SPI protocol
==================  ==============  ===================================  ===========================================

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously
and released synchronously in its own clock. A domain's reset is asserted
by the ``reset_n`` pin, by its PLL out of lock, and by its bit of the
SOFT_RESET register. No port accepts a transfer while the logic behind it
is in reset, and every ready output is low during reset. For the reset of
another domain behind a crossing this holds once the side is cleared, just
after the second edge of the port's clock after that reset asserts (the
third if the catching flip-flop resolves late), so a transfer can still be
taken at those edges.

Within one clock domain, every asynchronous clear comes from that domain's
own reset. Another domain's reset is caught by a ``reset_sync`` in the
receiving clock and passes one more flip-flop there, so it clears the
registers of that clock at its second edge after the reset asserts (the
third if the catching flip-flop resolves late) and never at a time set by
another clock. A register of another reset can then take data from any
register of its own clock without seeing a clear in its setup window, and
the routed crossing check times that path from the launching edge. The
registers through which a crossing side passes its state to registers of
another reset (the links' messages, ``aligned`` bits and events, the
HyperRAM controller's ``restart``, ``ready``, ``write_done`` and events,
the time stamp's running flag and events, and the parser's start of a
record) carry no clear. They take the side's clear as data, in its clock,
so it reaches them on a path that nextpnr times, and they change only at
clock edges. A register without a clear belongs to no reset: it may take a mixed value in
the cycle in which a clear lands and is loaded again before its value is
used. The second edge is also the first at which a two-stage synchronizer
shows the other side's reset values, so a cleared side never acts on them.

A crossing is reset as a unit (``crossing_reset``). Each side is cleared at
once by its own domain's reset and, as above, by the other's, through one
register of the side (``side_reset``), which the far side catches with no
logic between. A side leaves
reset two cycles of its clock after its own reset ends, once it has seen
the far side in reset since that reset began, and four cycles after the
other domain's reset ends. Both
sides are therefore in reset together, and neither leaves reset before both
domain resets have ended. A stale toggle or pointer can never make a phantom
transfer. Because a side runs on for two cycles after the other domain's
reset asserts (three if the catching flip-flop resolves late), its ports can
take a transfer in those cycles. Such a
transfer is dropped with the crossing, as is the transfer in flight, and
counted where the transfer in flight is counted.

=================  ========================================================================
Reset alone        Effect
=================  ========================================================================
``cap_clk[k]``     link k's deframer goes to HUNT, its FIFO is emptied, the message in
                   flight is dropped and counted. The link leaves SYNC, so deinterleaver k
                   starts an outage. Other links and slices are untouched.
``core_clk``       slice pipelines, parsers, merger and register file restart with reset
                   values. The link FIFOs, the decoder crossings and the HyperRAM and MAC
                   crossings are reset as units, so nothing stale arrives afterwards.
``dec_clk``        both decoders drop their frames. The LLR and frame crossings are reset
                   as units. The deinterleavers drop the frame being sent and restart at
                   the next frame. Packets resume from the next decoded frame, and the
                   first record of each slice after the reset carries the gap flag.
``hram_clk``       the HyperRAM controller drops every queued command, with the words in
                   the shell's ``hr_cmd`` and ``hr_wdata`` buffers, pulses restart, and
                   trains its read capture again before it is ready, about 80 µs after
                   the reset. The device is not reset, because its own reset in the shell
                   follows only the reset pin and PLL A. The merger marks records whose
                   write had not completed as invalid, repeats unfinished reads and flags
                   the gap.
``eth_clk``        the MAC drops the datagram being built or sent. The packet FIFO is reset
                   as a unit, and the receive side is held with it. Output resumes with
                   the next complete datagram.
``eth_rx_clk``     the MAC drops the frame being received and the ARP requests waiting,
                   and a reply waiting for the wire is dropped and counted. The ARP FIFO
                   is reset as a unit. Datagrams are not touched.
``ts_clk``         the aligned counter clears and stops, the time base restarts, and every
                   group takes its offset again with the gap flagged.
``spi_sck``        has no reset of its own. Its one register (MISO) is cleared from
                   ``core_clk`` while no frame is active, during a ``core_clk`` reset too.
=================  ========================================================================

Rates and budgets
-----------------

Link load
~~~~~~~~~

A cell takes 42 bit times (41-bit message and one idle bit), so 4 Mcells/s
need 168 Mb/s of the 200 Mb/s link (84%). Block starts add one message per
block of at least 5,760 cells, which is under 0.02%.

Decoder iterations
~~~~~~~~~~~~~~~~~~

Each decoder serves three slices at up to 4 Mcells/s each. A frame of c
cells therefore leaves 90 MHz / (3 · 4 Mcells/s / c) = 7.5 c cycles. The
decoder reads each layer in two passes, so one iteration takes C + S cycles,
where C is twice the number of circulants plus the gaps between layers from
the generated tables and S = 2 is the schedule's own overhead (a write-port
wait after the weight-3 parity row and an idle write cycle at the end of the
iteration). Loading and unloading take L cycles of the decoder per frame,
set per mode at the largest figure of the long decoder bench and half of it
again (``load_cycles()`` in the table package). No frame may decode for longer
than one 4096-QAM frame period of a slice, 7,200 cycles. The guarantee is

    G = min(20, floor((7,200 − L) / (C + S)), floor((7.5 c − L) / (C + S)))

iterations.

=============  ====  ================  ==========  ====  ===========  ===  ==========
Constellation  Rate  Cycles per frame  Circulants  Gaps  C + S        L    Iterations
=============  ====  ================  ==========  ====  ===========  ===  ==========
4096-QAM       9/10  2,400             175         0     352          112  6
4096-QAM       5/6   2,400             171         0     344          112  6
1024-QAM       9/10  2,880             175         0     352          112  7
1024-QAM       5/6   2,880             171         0     344          144  7
1024-QAM       4/5   2,880             169         0     340          152  8
1024-QAM       3/4   2,880             166         0     334          144  8
256-QAM        9/10  3,600             175         0     352          120  9
256-QAM        2/3   3,600             161         4     328          128  10
=============  ====  ================  ==========  ====  ===========  ===  ==========

The other allowed modes get 10 at 256-QAM, 13 or 14 at 64-QAM and 20 at
16-QAM (``doc/units/ldpc_code.rst``, Iteration budget). The allowed pairs are
4096-QAM at 5/6 and 9/10 (variant A only), 1024-QAM at 3/4, 4/5, 5/6 and
9/10, and every rate at 256-QAM and below. A block that announces any other
pair is rejected, and its block is dropped and counted.

A frame that reaches G without a clean iteration goes on while its slice's
credit covers another iteration, up to H = min(20, floor((7,200 − L) /
(C + S))) iterations, which is 20 in every allowed mode. The credit is
earned by the slice's own early stops and capped at K = 2,408 cycles per
slice (``doc/units/ldpc_decoder.rst``, Iteration pool). K is the smallest cap
that brings every allowed mode within 0.1 dB of the 64-lane decoder's
figure in the paired sweep (``runs/ldpc_fer.md``, Loss against the cap).
It buys up to seven iterations beyond G, six at the rates of 352 cycles.
A cap of 1,400 cycles, which eight frame slots would hold, leaves six modes
more than 0.1 dB behind, up to 0.25 dB at 256-QAM 4/5 and 0.19 dB at
4096-QAM 5/6, so the decoder has sixteen slots (Blocking between slices).

The plan gave 354 cycles per iteration at 9/10 and 334 at 2/3, from
2 (circulants + gaps) + S with the gaps of a write delay of 11. A layer's gap
follows only its second pass, and with the decoder's write delay of 10 the
only gap is one of 4 cycles at 2/3, so an iteration takes 352 and 328
cycles. The guarantees of the plan's modes are unchanged by the difference.

Decoding margins
~~~~~~~~~~~~~~~~

The Es/N0 at a frame error rate of 1e-4 on the AWGN channel, through the
bit-exact C model of the whole receive path (``runs/ldpc_fer.md``, Loss
against the cap, uncertain by about ±0.1 dB). Each frame is decoded once to
20 iterations, and the three columns are read from the same frames: at the
guarantee G, with the iteration pool at K = 2,408 cycles, and at the
iteration limits of the earlier 64-lane decoder (12 to 20), which the
architecture's margins were budgeted on. Two figures mark a point that lies
between them. The rows of 256-QAM 9/10 and 1024-QAM 5/6 come from a run
with 200,000 frames per point, the others from 50,000.

=============  =====  ===  ============  ==============  ==============
Constellation  Rate   G    At G          With pool       64-lane limit
=============  =====  ===  ============  ==============  ==============
16-QAM         2/3    20   10.08         10.08           10.08
16-QAM         3/4    20   11.10         11.10           11.10
16-QAM         4/5    20   11.87         11.87           11.87
16-QAM         5/6    20   12.41         12.41           12.41
16-QAM         9/10   20   13.67         13.67           13.67
64-QAM         2/3    14   15.29         15.07           15.07
64-QAM         3/4    13   16.60         16.38           16.38
64-QAM         4/5    13   17.48         17.41           17.41
64-QAM         5/6    13   18.03         17.95           17.95
64-QAM         9/10   13   19.60         19.50           19.50
256-QAM        2/3    10   20.50         20.33           20.29
256-QAM        3/4    10   22.25         21.84           21.84
256-QAM        4/5    10   23.03         22.85           22.75
256-QAM        5/6    10   23.75         23.47           23.47
256-QAM        9/10   9    25.31         25.18           25.15
1024-QAM       3/4    8    27.22         26.87           26.83
1024-QAM       4/5    8    28.40         28.07           28.04
1024-QAM       5/6    7    29.18         28.85           28.82
1024-QAM       9/10   7    30.87         30.78           30.78
4096-QAM       5/6    6    34.81         34.23           34.20
4096-QAM       9/10   6    36.67         36.37           36.37
=============  =====  ===  ============  ==============  ==============

All figures are in dB. At G, 12 modes lose more than 0.1 dB against the
64-lane limits, up to 0.60 dB at 4096-QAM 5/6. With the pool none does. The
largest loss is 0.10 dB at 256-QAM 4/5, whose 90% interval reaches 0.25 dB.

Payload
~~~~~~~

Peak payload is 6 × 4 Mcells/s × 12 bits × 9/10 = 259.2 Mb/s of codeword
information bits, of which the 80-bit header of each 3,456-bit frame leaves
253.2 Mb/s for user packets, 27,618 packets per second per slice.

HyperRAM
~~~~~~~~

Each slice has a ring of 7,281 records of 192 bytes (1,397,952 bytes, one
sixth of 8 MB, starting at slice · 1,397,952), which lasts 263 ms at
27,618 packets/s. One record is one HyperRAM transaction of 96 data clocks.
A write takes 3 command clocks, 12 latency clocks and 3 recovery clocks
besides, 114 clocks in all (84%). Read data are captured in the I/O cells
on ``hram_clk``, so a read needs no CK clock beyond its data (the 2 extra
clocks of design-review finding R2 belonged to capture on RWDS). CS# stays
low one cycle longer after a read while its last byte is sampled, 115
clocks (83%). With 6 slices at 27,618 records/s written and read, the load
is 331,416 transactions of 192 bytes per second, 37.9 ms of every second at
100 MHz (38%). Catch-up after a hold at twice the group rate raises the read share
to 25%, 57% in all.

The read capture is trained after every reset of the controller and then
tracked (``doc/units/hyperram_ctrl.rst``, Read training). Training reads
count against the same bus time. A tracking round makes 6 reads of 16 words
(52 clocks each) and steps each input delay by at most 256 taps of 2 clocks,
about 990 clocks in all with settling and the update. The interval follows from the assumed drift of the
HyperRAM's CK-to-data delay, 0.1 ns/s: an edge of the passing window moves
one 25 ps tap in 250 ms, tracking follows one tap per round, and one round
every 100 ms leaves a factor of 2.5. The cost is 990 clocks in every
10,000,000, 0.01%, so the catch-up load stays at 57%. The shortest interval
that can be set, 20 us, would take 33% (990 clocks in every 2,990). Training
after a reset takes about 7,900 clocks (79 us) before the controller is
ready, and a read with a strobe error adds one round.

HyperRAM read errors
~~~~~~~~~~~~~~~~~~~~

A read whose capture sees a strobe error still returns all its words. The
controller marks the last of them (``hr_rdata_error`` at the shell and core
boundary) and starts a tracking round. The merger reads the record once more,
and since the repeat reaches the controller after the flag, it runs after the
round, at the new taps. When the repeat is flagged too, the record is dropped,
counted as global event 14 (HyperRAM read dropped), and the next packet that
its group releases carries the gap flag. Each repeat is counted as global
event 3 (HyperRAM read retry). The rules are in ``doc/units/merger.rst``
(Read errors).

The record is dropped rather than released with the gap flag, for these
reasons:

* RWDS is sampled by its own delay tap, so a strobe error shows that the
  capture is off, not which word is wrong. Word 47, with the ISCR and the
  flags, is as much in doubt as the payload.
* The ISCR is the release key. A wrong bit moves the record in the release
  order. From bit 19 up (2^19 units, 311 ms) a wrong key lies beyond the
  263 ms of a ring, so the record would hold its slice at the head of its
  group until the ring overflows.
* The gap flag marks a discontinuity in front of a packet (the RTP marker of
  the next datagram) and does not tell the receiver that the packet itself
  is damaged, so wrong payload bytes would go out as data.

A dropped record has no trustworthy ISCR, so its gap cannot be placed by ISCR
as for a write lost in a restart. It is flagged on the next packet that the
group releases, which is never later than the first packet after the dropped
one. A second repeat is not made. After a read that failed at two settings of
the taps the fault is likely to last, and each repeat holds the group for
about 11 us (one tracking round of up to 9.9 us and one read), against the
ring margin of 3.6 ms. The release point stays at the packet released before
a dropped record. A long run of drops with no release between them can age
it past half the ISCR range, and the merger does not handle that case
(``doc/units/merger.rst``, Read errors).

Blocking between slices
~~~~~~~~~~~~~~~~~~~~~~~

A decoder serves three slices through one output, so a parser that cannot
take its frames could stop the decoder for the other two. The figures below
are worked from the rates of this specification and the unit documents for
every allowed mode on all three slices of a decoder, and for each slice
beside the worst pair of other slices. The decoder's part is checked against
the load bench (``ldpc_load``).

Nothing between the link and the demapper can wait. The link FIFO only
bridges the clock difference, and the deinterleaver writes every cell in
place as it arrives, so neither can hold cells back. The first buffer that
can wait is the demapper's double buffer. A block of 64 cells arrives in
16 µs and is sent to the decoder in 216 ``dec_clk`` cycles (2.4 µs), so the
decoder may stop taking a slice's words for 13.6 µs (1,224 cycles) before
the next block finds the handshake busy and the frame is dropped. This
wait M is 13.6 µs at 4096-QAM and 14.0 µs at 1024-QAM. The decoder stops
taking words only when a slice finds no free frame slot, so a stop of its
output first uses up the free slots (see below).

The iteration pool sets the decoder's worst backlog. A burst on the cable
can make one frame of every slice of a decoder fail at once while each slice
holds its full credit of K = 2,408 cycles. Each of these frames then runs to
E = min(H, G + floor(K / I)) iterations, up to seven beyond G, and the
decoder falls behind the arrivals by up to 3 K cycles. A frame waits behind
at most one such frame of each other slice of its decoder, so its latency,
from its last input word to its last output word, is at most

    D(own) + 2 · D(other) + 1,600 cycles,

where D = E · I + L is the decoding time of a frame on full credit and 1,600
cycles is the longest unloading spread at full load (``doc/units/ldpc_decoder.rst``,
Throughput and latency). No frame decodes for more than 7,200 cycles. The
longest is a 16-QAM 9/10 frame at 20 iterations (7,184 cycles), which needs
no credit, so the worst pair of other slices is two 16-QAM 9/10 slices for
every mode. A 64-QAM frame on credit takes at most 7,024 cycles.

The frames of one slice leave the decoder in order, one frame period P
apart at the full cell rate. With the shortest latency about 5 µs (an early
stop), the k-th frame after frame A reaches its parser no earlier than
k · P − (latency − 5 µs) after A. Each parser's share of the decoder output
ends in its own receive buffer (8 words), and behind it the parser's frame
store keeps four frames, one being parsed and three waiting. The decoder is
stopped by this slice only when the fifth frame arrives while A is still
being parsed, so a parser held for a time h from the arrival of A stops its
decoder output for at most h − T, with the hold margin

    T = 4 · P − (latency − 5 µs).

The table gives the modes with the shortest margins of each constellation,
with all three slices in the mode (one mode) and beside two 16-QAM 9/10
slices (worst pair). ``python3 model/decoder_backlog.py margins`` prints
every allowed mode.

=============  ======  ========  =======  ==============  ===========  ================  =============
Mode           P (µs)  E on K    D        Latency, one    T, one mode  Latency, worst    T, worst pair
                                          mode (µs)       (µs)         pair (µs)         (µs)
=============  ======  ========  =======  ==============  ===========  ================  =============
4096-QAM 5/6   80      13        4,584    170.6           154.4        228.4             96.6
4096-QAM 9/10  80      12        4,336    162.3           162.7        225.6             99.4
1024-QAM 4/5   96      15        5,252    192.8           196.2        235.8             153.2
1024-QAM 9/10  96      13        4,688    174.0           215.0        229.5             159.5
256-QAM 5/6    120     17        5,992    217.5           267.5        244.0             241.0
64-QAM 5/6     160     20        7,024    251.9           393.1        255.5             389.5
16-QAM 9/10    240     20        7,184    257.2           707.8        257.2             707.8
=============  ======  ========  =======  ==============  ===========  ================  =============

The shortest margins are 96.6 µs in variant A, a 4096-QAM 5/6 slice beside
two 16-QAM 9/10 slices, and 153.2 µs in variant B, a 1024-QAM 4/5 slice in
the same mix. Without a burst, a frame at G behind two 16-QAM frames has a
latency of 2 · 7,184 + 2,224 + 1,600 = 18,192 cycles (202 µs) at 4096-QAM
9/10, and the margin is 123 µs. The earlier figures were worked at G without
a burst. Against them, the margin at 4096-QAM 9/10 falls from 233 to
162.7 µs in one mode and from 123 to 99.4 µs beside two 16-QAM 9/10 slices,
and at 1024-QAM 9/10 from 285 to 215.0 µs and from 183 to 159.5 µs.

The decoder holds sixteen frame slots. A slice takes a slot with the first
word of a frame and keeps it through decoding and unloading, so a slot is
held for a whole frame period while it loads, and three are loading at any
time. The frame-level timeline of the burst
(``python3 model/decoder_backlog.py timeline``, every allowed pair of modes
with the slices at six phases each, loading for a frame period and unloading
for 1,600 cycles) holds at most 10 slots in either variant, so a slice never
waits for a slot. With eight slots, as before, the same timeline makes a
slice wait up to 3,392 cycles for a slot at K = 2,408 (a 64-QAM 5/6 slice
beside two 4096-QAM 5/6 slices), beyond the demappers' 1,224, while at K = 1,400 the
wait is at most 336 cycles. This is why the APP memory has sixteen slots.

The free slots also carry the decoder through a stop of its output. Frames
go on loading and decoding while the output waits, and a decoded frame keeps
its slot until it is unloaded. At most 10 slots are in use when the output
stops, and the three slices take one slot each per frame period, so the 6
free slots last at least S = 2 P at the shortest period of the decoder's
slices (160 µs at 4096-QAM, 192 µs at 1024-QAM) before a slice finds none,
and the demapper's wait M begins only then. A decoder output that stops for
up to S + M loses no frame, and a parser hold h loses frames of its decoder
only beyond T + S + M.

=========================  ======  ===========
Case                       T (µs)  Loss beyond
                                   h (µs)
=========================  ======  ===========
A, one mode, 4096-QAM 5/6  154.4   328.0
A, worst pair              96.6    270.2
B, one mode, 1024-QAM 4/5  196.2   402.2
B, worst pair              153.2   359.2
=========================  ======  ===========

The holds on a parser are the following.

* MAC back-pressure. A full MAC buffer holds ``ts_ready`` low for up to about
  67 µs. The merger then sends nothing, its prefetch buffers stay full and it
  issues no reads, but it goes on admitting and writing records, so the hold
  does not reach any parser. The rings take the 11 records that the six
  slices deliver meanwhile. Its stall on a decoder is 0.
* The merger in service. The merger takes one record at a time, round robin,
  and the HyperRAM writes a record in 1.15 µs and reads one in 1.19 µs, with
  writes and reads alternating when both wait, so at least one record is
  taken per 2.34 µs. Taking every other slice to have a record waiting in
  every round, and two records staged and three in the HyperRAM write FIFO
  ahead of the first, a parser waits at most 3 × 6 × 2.34 + 5 × 2.34 = 54 µs
  for the records of one frame, 64 µs with its own parsing (about 1,000
  cycles). Frame k of a slice then leaves the parser at the latest
  k · P + latency + 64 µs from the slice's frame clock, and frame k + 4
  arrives no earlier than (k + 4) · P + 5 µs, so the service stops a decoder
  only if T is below 64 µs. The shortest T is 96.6 µs, so the stall on a
  decoder is 0. In that case (4096-QAM 5/6 beside two 16-QAM 9/10 slices)
  frame k leaves at 80k + 292 µs, after frame k + 3 can arrive (80k + 245 µs),
  so the four-frame store is full with no frame to spare, and it is not grown.
* A reset of ``hram_clk`` alone. The device is not reset, so the controller
  takes commands again one training after the reset ends, about 80 µs
  (78.7 µs in the controller bench). For a reset that lasts t, the six
  slices deliver (t + 80 µs) / 6.03 µs records in that time. They drain at 1
  per 2.34 µs against new arrivals of 1 per 6.03 µs, which takes
  0.63 (t + 80 µs) more, so every parser is held for about 1.63 (t + 80 µs).
  A decoder's output stops when that exceeds T, and frames are dropped when
  it exceeds T + S + M. A host that sets and clears
  SOFT_RESET bit 2 in two frames at the highest SCK rate holds it for about
  5 µs, and the parsers are then held for about 139 µs.

  ============================  ======  ==================  ===================  ===================
  Case                          T (µs)  Decoder stops for   Frames dropped for   5 µs reset
                                        t beyond (µs)       t beyond (µs)
  ============================  ======  ==================  ===================  ===================
  A, one mode, burst            154.4   14.7                121.2                no stop
  A, one mode, no burst         233     63                  169.4                no stop
  A, worst pair, burst          96.6    any t               85.8                 stop 42 µs, no loss
  A, worst pair, no burst       123     any t               102.0                stop 16 µs, no loss
  B, one mode, burst            196.2   40.4                166.7                no stop
  B, worst pair, burst          153.2   14.0                140.4                no stop
  ============================  ======  ==================  ===================  ===================

  The one-mode rows of A are for 4096-QAM 5/6 with the burst and 4096-QAM
  9/10 without it, and those of B for 1024-QAM 4/5. With eight slots, the
  cap of 800 cycles and no burst, the tolerance in one mode of A was 63 µs
  before a stop and 71 µs before a drop. The burst takes the first to
  14.7 µs, and the free slots take the second to 121.2 µs.
  When the controller also reset the device (RESET#, the 150 µs wait and the
  training), it took commands about 230 µs after a 5 µs reset ended, the
  parsers were held for about 384 µs, and each decoder stopped for about
  142 µs, then beyond the 13.6 µs of the demappers with eight slots. Frames dropped this way
  are counted as crossing drops, and the packets around them leave with the
  gap flag (see Lost blocks and frames).

In ordinary operation, which includes every allowed mode and the worst pair,
the burst, the merger in service and MAC back-pressure up to 67 µs, no frame
is lost. A parser hold beyond T, a reset of ``hram_clk`` alone and
SOFT_RESET bit 2 are the tolerances given above.

The two decoders are alike, so the figures hold for each of them.

The top-level cases ``a_stall_*`` and ``b_stall_*`` measure the blocking in
traffic (``doc/verification.rst``, Held output and records). On the
sixteen-slot decoder every stall case of both variants passes. In the worst
case of a hold (the held frame clean only at its limit on full credit,
behind a 16-QAM 9/10 frame of each other slice at 20 iterations), holds of
95 and 112 µs (A) and 151 and 169 µs (B) stopped no decoder, and holds of
125 and 183 µs stopped it 120.0 and 177.7 µs after the held frame's first
word, which the bench takes as the start of the hold. That is T plus the
unloading spread of 17.8 µs that the latency includes, less 3.7 and 4.4 µs.
No hold below T + S + M lost a frame, among them the one-mode holds of 600
and 700 µs and the mix holds of 300, 360, 600 and 700 µs, which stopped their
decoder for up to 470.1 µs. Holds of 900 and 1,000 µs in the worst case
stopped the decoder for 785.5 and 828.8 µs, and the demappers first waited
about 640 µs (A) and 679 µs (B) after the stop began, far beyond S + M,
because the slices did not start frames in step as the bound assumes. The
frames lost then were counted and flagged. Holding ``ts_ready`` low for 67
and 200 µs stopped no parser and no decoder in either variant and lost
nothing, while the merger wrote records and read none.

Release delay
~~~~~~~~~~~~~

The register-set delay D ranges from 105 ms (100 ms skew plus decoding
latency) to 140 ms. The earliest slice can join after the offset was taken
from a slice 100 ms later, and its packets then stay D + 100 ms, and
D + 120 ms during a hold. A ring lasts 263 ms, so D ≤ 143 ms, and 140 ms
leaves 3 ms. A write of D outside the range is refused.

Ethernet
~~~~~~~~

A datagram of 7 packets is 1,316 bytes of payload, 1,328 with RTP. With
Ethernet, IPv4 and UDP headers, FCS, preamble and gap it takes 1,394 bytes
on the wire (94.4%), so 253.2 Mb/s of packets need 268 Mb/s of the 1 Gb/s
port.

Memories and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~

======================================  =====  ===============  ================
Unit                                    Count  EBR each (plan)  EBR each (built)
======================================  =====  ===============  ================
Link receiver FIFO                      6      1                0 (LUT RAM)
Deinterleaver                           6      13               13
Bit deinterleaver                       6      1                1
LDPC decoder                            2      21               47
Baseband frame parser                   6      1                2
Merger                                  1      8                4
HyperRAM controller                     1      4                1
MAC                                     1      6                4
Register bus and timestamp              1      2                1
Total                                   158    200 of 208
======================================  =====  ===============  ================

The decoder's 47 are the APP memory of sixteen frame slots (32), the Q
buffer that keeps each edge's Q value from its read to its write (9), the
check state (4), the edge signs (1) and the table ROM (1). The plan left out
the Q buffer. The
built figures are the synthesis counts of ``make ci``. The demappers use one
18 × 18 multiplier each, because the LLRs are computed one at a time.

Floorplan
---------

At full size every block RAM and multiplier is locked to a site chosen from
its unit's rectangle, and the shell's placement is made once on variant A and
reproduced in every other run (``flow/shell_lock.py``). The core's logic is
placed freely. The rectangles, the block RAM plan and the out-of-context boxes,
which serve unit timing only, are in ``doc/floorplan.rst``.

