System model and test vectors
=============================

The system model in ``model/c2rx/`` is a bit-exact Python description of
both ends of the link. The headend side makes a transport stream, frames it,
encodes, maps and interleaves it, adds channel noise and places the messages
on each link's own clock. The receiver side follows the units of the design
and is bit-exact at every unit boundary of ``doc/specification.rst``. The LDPC
encoder and decoder, the CSI rule and a second demapper come from
``model/ldpc.py`` and ``model/channel.py``, which are described in
``doc/units/ldpc_code.rst``.

==================  ==========================================================
Module              Content
==================  ==========================================================
``modes.py``        constellations, rates, block lengths, allowed pairs, limits
``crc.py``          DVB CRC-8, Ethernet FCS, IPv4 header checksum
``link.py``         41-bit messages, bit streams, HUNT/VERIFY/SYNC receiver
``qam.py``          Gray mapping, 12-bit scaling, piecewise max-log demapper
``interleave.py``   cell permutation, in-place deinterleaver, bit interleaver
``bbframe.py``      TS source, ISSY, mode adaptation, baseband frame parser
``merger.py``       release of one group in ISCR order, at packet level
``udp.py``          datagrams of 7 packets, RTP header, Ethernet and ARP frames
``system.py``       top-level cases: headend, channel, links, receiver chain
``cases.py``        unit test vectors
``checks.py``       the model's own checks
==================  ==========================================================

Headend
-------

Each group carries one transport stream. Packet *n* of group *g* has PID
0x100 + *g*, continuity counter *n* mod 16, *n* as a 32-bit number in bytes
4 to 7 and a pseudo-random payload seeded by the case seed, *g* and *n*.
Packets arrive at a constant rate, which is the case's load times the summed
capacity of the group's slices. Each packet is stamped with the ISCR of the
headend clock at its arrival, and the ISCR clock can run off nominal by
``headend_ppm``. The headend hands each packet to one slice of the group,
either in turn (``round_robin``) or to the slice with the fewest queued bits
(``load``).

Every slice has its own mode adapter in DVB-C2 normal mode. A user packet is
the 188-byte packet followed by its ISSY, and its sync byte is replaced by the
CRC-8 of the previous user packet of the same slice over bytes 1 to 190
(packet bytes 1 to 187 and the ISSY). The first user packet of a slice carries
0 there. The header has MATYPE 0xD8 and the group number, UPL 1,528, DFL,
SYNC 0x47, SYNCD and the CRC-8 of the first 9 header bytes. A frame takes as
many queued bytes as fit in K − 80 bits, and SYNCD is 0xFFFF when no packet
starts in the data field. The frames of an interleaver block are filled at
the headend time at which the block starts, so a packet waits at most one
block in the queue.

Information bit *t* of a frame is bit 7 − (*t* mod 8) of frame byte
⌊*t*/8⌋, so the first header bit is information bit 0. The encoded codeword
goes through the bit interleaver of the specification, and each cell is
mapped with the Gray axis map and scaled to 12 bits. Noise is added per axis
in grid units with variance σ² = Es / (2 · Es/N0), and every cell carries the
CSI of ``channel.csi_for(σ²)``. A case whose ``es_n0_db`` is null has no
noise, and every cell lies on its constellation point with CSI 255. The cells of a block are sent in the order of
the cell permutation (G = 1,031).

Links
-----

A link starts with eight LOCK messages (locked = 1), because a receiver
locks on its eighth good message, and then sends one BLOCK_START and L cells
per block. The first seven take the first 294 bits and are not part of the
slice's message list. Cell *n* of a slice is due at 4 Mcells/s of the headend
clock after the slice's start. Each message is placed on the link's own bit
clock, which is 200 Mb/s off by ``link_ppm[k]``, at the first bit that is
both due and at least one idle bit after the previous message. The idle bits
therefore vary by one or two from message to message, and a BLOCK_START
delays the cells behind it until they catch up.

Slice *k* starts 100 µs plus its scaled skew after the start of the file.
Skews are given in the case as they appear in ISCR units (``skew_ms``), and
the link delay in simulated time is the skew divided by the time scale S.

Receiver chain
--------------

The receiver model runs the units of the specification in order on the
messages of each link.

* Deinterleaver. The in-place stride rule with the restart rules below.
* Demapper and bit deinterleaver. ``qam.demap`` gives the LLRs of each cell,
  and the bit deinterleaver forms the 60 column-group words of a frame.
* LDPC decoder. ``ldpc.code(rate).decode`` with ``ldpc.max_iterations``.
* Parser. Records of 48 words with the flags below.
* Merger. Release of each group in ISCR order.
* MAC. Datagrams of 7 packets per group.

The link receiver is modelled bit by bit (``link.LinkReceiver``), but the top
level passes the messages to the deinterleaver directly, because every
top-level message is well formed.

Rules where the specification is silent
---------------------------------------

The model fixes the following points, and the vectors depend on them.

Deinterleaver:

* A block announcing a pair that ``mode_allowed`` refuses is counted in
  ``block_bad_mode`` and its cells are discarded. It does not end the run,
  so the next allowed block with the same L continues it and reads out the
  stored block.
* Cells after the L-th cell of a block are discarded without a count.
* The slice is in outage after a LOCK with locked = 0, when 100,000
  cycles pass without a message while a block is being received or stored,
  when its link leaves SYNC, and at a BLOCK_START whose sequence number is
  not the previous one plus 1 (modulo 2^16). An outage drops the block in
  progress and the stored block. It ends at the next LOCK with locked = 1 or
  the next BLOCK_START, and cells in between are discarded. A BLOCK_START
  out of sequence ends the outage that it starts, with one abort, and the
  first BLOCK_START after reset or an outage may carry any number.
* ``frame_abort`` is pulsed when the read-out of the stored block stops inside
  a frame (short block, loss of lock, time-out), and again when an outage
  ends. Two aborts can follow each other.
* ``block_ok`` counts blocks that received all L cells. ``block_dropped``
  counts once for a block in progress that is cut off and once for a stored
  block that is discarded before its read-out ends, so a short block that
  follows a complete block counts 2.
* The output frames take the constellation and rate of the stored block.
  64-QAM and 4096-QAM share L = 6,400, so a change between them continues
  the run.

Parser:

* A packet is emitted when the next packet is complete and the CRC-8 in
  that packet's sync position has confirmed it. A packet whose CRC fails is
  dropped and counted, and is not emitted with flag bit 1. The ISCR of a
  corrupted packet cannot be trusted, so a CRC error is never passed to the
  merger.
* A frame that is not ``ok`` or fails its header check drops the partial
  packet and the packet waiting for its CRC. A header whose DFL exceeds
  K − 80 or is not whole bytes, or whose SYNCD is not below DFL, counts as a
  header CRC error.
* When a frame's SYNCD does not match the length of the partial packet, the
  partial packet and the packet waiting for its CRC are dropped.
* A packet can end exactly at the end of a data field that has no packet
  start (SYNCD = 0xFFFF). It is complete, and ``parser/errors.txt`` contains
  such a frame.
* Flag bit 0 marks the first record after any loss of data in the parser.
  Flag bit 2 marks the first record after a flush.

Merger, at packet level:

* The offset is taken from the first delivered packet. The design follows
  the earliest present member while it acquires, which moves release times
  but not the release order.
* The head packet's own slice never blocks it, because the ISCRs of one
  slice only rise. Every other member slice must be absent or must have
  delivered a later ISCR.
* The hold is timed from the blocked packet's release time. When it is
  HOLD_LIMIT overdue, every blocking slice is marked absent and the next
  packet carries the gap.
* A packet carries the gap (``ts_gap``, RTP marker, group gap counter) when
  it is the first of a group start, the first after a hold, the first after
  a late packet was dropped, or when its record has flag bit 0. The first
  group start after reset counts as a start, so the first datagram of every
  case has its marker set and the reacquire counter reads 1.
* The slew of the offset, the catch-up limit, a restart of the time base, a
  new group start after every member was absent and the HyperRAM ring are
  not modelled, so release times are estimates. Release order and gap
  positions do not depend on them.

MAC:

* The IPv4 identification is one counter for all streams, starting at 0 and
  counting datagrams in wire order.
* The RTP sequence number of each stream starts at 0. The RTP timestamp is
  never compared, so it is written as ``xx`` bytes, and so is the FCS of a
  frame with an RTP header.

Time scale
----------

The release delay D is at least 105 ms and the hold is 20 ms, which are too
long to simulate at the real rate. A top-level case therefore has a time
scale S (``ts_scale``, default 10). The testbench drives the 27 MHz reference
at S × 27 MHz, and the headend stamps ISCRs from a clock that also runs S
times fast. Cells, links, the core and the HyperRAM run at their real rates.
All ISCR quantities (D, the hold, the skews, the 22-bit wrap) keep their
register values and shrink S times in simulated time.

Note that the pipeline latency does not shrink. At S = 10 the two blocks of
deinterleaving and the block of headend queueing (about 4.8 ms of simulated
time) count as 48 ms of ISCR time. The skews of a scaled case must leave room
for this inside D, so the top-level cases use skews of at most 30 ms.

For the same reason a scaled case cannot show the ring margin of finding R1.
The ring fills at the real packet rate while D and the hold shrink, so it
lasts S times longer in ISCR time than in service. A TS_RESET and TS_START
broadcast in mid-traffic must leave the expected output of every case
unchanged (finding R6), because release runs on the free-running time base.
The model does not predict the output after a reset of ``ts_clk`` alone.

Vector formats
--------------

Every generated file starts with a line ``# generated by python3 -m
model.gen_vectors ...``. Lines starting with ``#`` are comments. Hex fields
are upper case without a prefix.

Link (``link/<case>.msg`` and ``link/<case>.exp``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``.msg`` file is a bit stream, read in order. The line idles at 0 before
the first line and after the last. Bits go two per link clock, the earlier
one on the rising edge. The receiver starts in HUNT at the first bit of the
file, and the link bench resets its capture side before each file to match.

=======================  ======================================================
Line                     Bits sent
=======================  ======================================================
``<a><c> <data>``        start bit, address *a*, command *c*, 32-bit data, MSB
                         first, then one idle bit (42 bits)
``I <n>``                *n* more idle bits
``R <bits>``             the given 0/1 characters, with no idle bit added
=======================  ======================================================

The ``.exp`` file gives ``LINK <k>`` (the link number of the receiver), then
the messages that the receiver must deliver in order, and ends with
``X framing <n> command <n>``, the framing errors and the messages dropped for
their address or command.

Deinterleaver (``deint/<case>.txt``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ========================================================
Line                   Meaning
=====================  ========================================================
``V <variant>``        VARIANT of the unit (0 is A, 1 is B), first line
``M <a><c> <data>``    input message
``I <n>``              at least *n* idle ``core_clk`` cycles before the next
                       message
``L <s>``              ``link_sync`` becomes *s* before the next message. After
                       a fall the testbench waits more than 33 cycles, so that
                       the fall acts before the next message
``S <c> <r> <m>``      expected: the next cell has ``frame_start`` with
                       constellation *c* and rate *r*, and *m* is 1 when the
                       core marks the frame as following a loss
``C <data>``           expected output cell
``A``                  expected ``frame_abort`` pulse
``X ...``              expected final counts of ``block_ok``,
                       ``block_bad_mode``, ``block_dropped`` and ``locked``
=====================  ========================================================

An ``I`` line of 100,000 cycles or more is a time-out. The testbench may add
up to 1,000 cycles between other messages. Expected lines follow all input
lines and are compared as one ordered list.

Demapper (``demap/<case>.txt``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ========================================================
Line                   Meaning
=====================  ========================================================
``F <c> <r>``          input: ``frame_start`` with the next cell, its
                       constellation and rate
``C <cell>``           input cell (I[31:20], Q[19:8], CSI[7:0])
``A``                  input ``frame_abort`` after the last cell
``O <c> <r>``          expected: a frame follows, with ``word_constellation``
                       and ``word_rate``
``W <96 hex>``         expected column-group word, lane *i* in bits 6*i*+5 to
                       6*i*, two's complement
=====================  ========================================================

A frame has 60 ``W`` lines, the first with ``word_first`` and the last with
``word_last``. Aborted frames have no expected lines. Words that the unit
sends of an aborted frame must end with ``word_abort`` before the next
``word_first``.

Parser (``parser/<case>.txt``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ========================================================
Line                   Meaning
=====================  ========================================================
``F <r> <ok>``         input frame of rate *r*, ``in_ok`` for the whole frame
``D <16 hex>``         information word, bit *i* is information bit 64*g* + *i*
                       (K/64 lines per frame)
``U``                  flush: the next frame is the first after an outage
                       (``in_relock``)
``R <48 words>``       expected record, 48 words of 8 hex digits
``X ...``              expected counts of header CRC errors, packet CRC errors
                       and packets
=====================  ========================================================

MAC (``mac/<case>.txt``)
~~~~~~~~~~~~~~~~~~~~~~~~

================================================  ==============================
Line                                              Meaning
================================================  ==============================
``OWN <mac> <ip>``                                own MAC and IP address
``STREAM <s> <mac> <ip> <dport> <sport> <rtp>``   destination of stream *s*,
                                                  ports in decimal, RTP header
                                                  on or off
``P <s> <gap> <376 hex>``                         input packet of stream *s*
                                                  (47 words), ``ts_gap`` on its
                                                  first word
``ARP <hex>``                                     frame received on RGMII
``E <hex>``                                       expected frame, destination
                                                  MAC through FCS, ``xx`` not
                                                  compared
``X arp_reply <n> rx_drop <n>``                   expected counts
================================================  ==============================

Expected frames are listed in wire order.

Top level (``build/cases/<case>/``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level cases are described in ``tests/cases/top/<case>.json`` and
written at test time into a folder of their own.

==========================  =====================================================
File                        Content
==========================  =====================================================
``link<k>.msg``             the bit stream of link *k*, in the link format above.
                            A link that carries no slice of the case idles
``case.txt``                ``variant``, ``ts_scale``, ``ref_period_ps`` (the
                            scaled reference), ``link<k>_period_ps`` (each link
                            clock), ``stop_link <k>`` (the testbench stops that
                            link clock at the end of its file),
                            ``group<g>_port`` (destination UDP port of the
                            group), ``records <k>`` (slice *k* has a record
                            table), ``record_window <k> <from_us> <to_us>``
                            (see below) and ``run_ms``
``records<k>.txt``          the records of the model's parser of slice *k* in
                            order, ``<packet> <flags> <delivered_us>``: the
                            headend packet number, the flags in hex and the
                            time at which the model delivers the record
``config.txt``              register writes, ``<address> <value>`` in hex
``expected_group<g>.txt``   UDP payloads of group *g* in order, one datagram per
                            line, with a ``GAP`` line before each datagram whose
                            RTP marker must be set
``counters.txt``            ``<address> <min> <max>``, counter values after the
                            last expected datagram, ``-`` for no upper limit
==========================  =====================================================

All link files start at one instant, which the testbench chooses after reset
and the register writes. Each begins with at least 100 µs of idle. The
expected datagrams are those whose release time in the model falls at least
2 ms before the end of the link traffic, and one more hold (2 ms at S = 10)
earlier for every hold, cut to whole datagrams. The model releases the backlog
after a hold at once, while the design takes about one more hold at twice the
group rate, and the margin covers that. The links therefore stay busy until
every expected datagram is out. Datagrams after the last expected one are not
compared. ``run_ms`` is 1 ms after the model's last release plus one hold for
every hold, and is a guide for the testbench's time limit.

The receiver model follows the core where a top-level case needs it. The end
of every outage flushes the slice's parser between the last frame read out
before the outage and the first frame read out after it, and so does a
BLOCK_START out of sequence, which starts and ends an outage. The core carries
the flush with that first frame, so its place in the stream does not depend
on timing. A LOCK with locked = 1 outside an outage gives no flush, and
neither does the first lock after reset. The iteration credit of the slice is
cleared where ``locked`` rises and before a frame that follows a loss. The
core holds that clear for as long as ``locked`` is 0, which makes no
difference to frames that end clean below G. The expected header and packet
CRC counts are the model parser's own counts.

A reset can change the gap and relock flags of the records near it, because
the design loses data there that the model does not. Each such reset gets a
``record_window`` of model delivery times: on slice *k* from 2 blocks before
to 3 blocks after a ``cap_clk[k]`` reset, on every slice (*k* = −1) from 1 ms
before to 1 ms after a ``dec_clk`` or HyperRAM reset, and on every slice from
1 ms before a core or pin reset to 1 ms and 3 blocks after it. A block is
that of the slowest slice. The first record of every slice after a
``dec_clk`` reset carries the gap flag (specification, Resets), so for a
slice with no record in that reset's window the model sets the flag in
``records<k>.txt`` on the first record after the window.

A case can list faults in ``events``. Blocks are numbered from 0 on each link.

================  ================================================================
Event             Effect on the link of ``slice``
================  ================================================================
``bad_mode``      block ``block`` announces ``constellation`` and ``rate`` and
                  carries L random cells
``outage``        after ``cells`` cells of block ``block`` a LOCK with locked = 0
                  is sent, the link idles, and a LOCK with locked = 1 precedes
                  block ``block`` + ``blocks``. With ``start`` ``silence`` no
                  LOCK is sent, and the idle must last 1.1 times the time-out
                  of 100,000 cycles. With ``end`` ``block_start`` the
                  BLOCK_START of block ``block`` + ``blocks`` ends the outage
                  and no LOCK follows
``lock``          a LOCK with locked = 1 is sent ahead of cell ``cells`` of
                  block ``block``
``stop``          the file ends after ``cells`` cells of block ``block``
``noise``         from block ``block`` on, every cell has random I and Q, so no
                  frame decodes while the slice keeps reporting lock
``packet_crc``    a payload byte of the newest packet queued for the slice when
                  block ``block`` is framed is inverted after its CRC-8 was taken,
                  so the parser drops it for its CRC
``bad_frames``    the frames ``frames`` of block ``block`` carry random cells and
                  fail decoding
``hard_frames``   the frames ``frames`` of block ``block`` carry noise at
                  ``es_n0_db``, drawn until the model's decoder first finds a
                  clean iteration at iteration ``iterations``. The generator
                  fails unless each of them gets exactly that limit E from
                  its slice's credit, so it ends clean at its limit
``shift``         the packets that the headend hands to the slice while it frames
                  blocks ``block`` to ``block`` + ``blocks`` − 1 carry ISCRs
                  ``units`` lower. The first of them fall behind the slice's
                  newest ISCR and are dropped as late, and the others arrive
                  ``units`` later than their ISCR says
================  ================================================================

Packets carried by a faulted block are missing from the expected datagrams.
An outage shorter than D causes no hold, because the slice has delivered later
packets by the time the release reaches the missing ones. The parser's flag
bit 0 still puts a gap on the slice's first packet after the loss. A stopped
or noisy slice holds its group for HOLD_LIMIT and is marked absent, and the
first packet after the hold carries the gap.

========================  ==========================  ==========================
Field                     ``a_basic``                 ``b_basic``
========================  ==========================  ==========================
Variant, groups           A, slices 0 to 5            B, {0, 3}, {1, 4}, {2, 5}
Mode, Es/N0               4096-QAM 9/10, 38 dB        1024-QAM 3/4, 29 dB
D                         105 ms (177,188)            110 ms (185,625)
Skews                     0 to 30 ms                  0 to 28 ms
Link clocks               −100 to +100 ppm            −100 to +100 ppm
Headend clock             +30 ppm                     −45 ppm
Load, split               0.9, round robin            0.85, by load
ISCR start                1,000                       4,150,000 (wraps early)
Link traffic              19.5 ms                     23 ms
Expected datagrams        76                          29, 28, 26
========================  ==========================  ==========================

==================  =========================================================
Case                Events and settings (otherwise as ``a_basic``)
==================  =========================================================
``a_faults``        slice 1 announces 4096-QAM 4/5 in block 3 (finding R8),
                    slice 4 loses lock for 2 blocks from block 4, 87 packets
                    missing, no hold, 95 datagrams
``a_stop``          link 3 stops in block 3 (finding R5), one hold, 142
                    datagrams
``a_noise``         slice 5 sends noise from block 3 while it reports lock
                    (finding R5), one hold, 145 datagrams
``b_faults``        as ``b_basic``, slice 4 announces 4096-QAM 9/10, which
                    variant B refuses, and slice 2 loses lock for 2 blocks,
                    29, 24 and 21 datagrams
``a_skew``          4096-QAM 5/6 at 36 dB, D = 140 ms, skews of 0 to 100 ms
                    and S = 5, so that the skew and the scaled pipeline
                    latency fit inside D, 53 datagrams
==================  =========================================================

The generator checks that every frame decodes except on noisy slices and the
spoiled frames, that no packet is late in the merger model unless its group has
a shifted slice, that released packets keep the headend's order except in such
a group, that only cases with a stopped or noisy slice hold, and that a case
without events releases packets 0, 1, 2 and so on with no gap but the group
start. It stops with an error otherwise.

Group statistics
----------------

A case with ``stats`` checks the statistics blocks of the register file
(``doc/interface.rst``, Group statistics). ``disabled_groups`` lists groups
whose GROUP_CONTROL bit 0 is written 0, so that every packet they release is
discarded at the MAC input. Such a group has no port line and no datagram of
it may arrive.

======================  ============================================================
Key of ``stats``        Meaning
======================  ============================================================
``ops``                 STATS_CONTROL writes: ``at_ms`` after the links start,
                        ``control`` 1 (snapshot), 2 (clear) or 3 (both), and
                        ``groups`` (all by default), and ``ranges``, the counts
                        (``packets``, ``frame_loss`` and so on) that may be a range
                        at that write
``limit_ms``            JITTER_LIMIT of every group, or a list by group, in ISCR
                        milliseconds as the skews; the reset value when absent
``spread_us``           time uncertainty of the model's events, 300 µs
``jitter_spread_us``    uncertainty of a modelled deviation, 40 µs
``final_ms``            time of the last snapshot, by default 1 ms and one hold
                        after the model's last release
``final``               false leaves out the last snapshot, the expected counts of
                        group events 4 and 5 and the waits for idle groups
======================  ============================================================

The model takes its events from its own decisions. The parser counts the
CRC-8 failures and the packets that the lost-packet rule of
``doc/units/bb_parser.rst`` gives, at the time of the frame that causes them.
The merger model drops a record as late when it is not later than the release
point or, for a present slice, not later than the slice's newest ISCR, at its
delivery time, and releases every other record. Every admission after
ACQUIRE gives a deviation e = now − x − O, with O taken from the group start,
lowered in ACQUIRE and slewed at each window boundary as
``doc/units/merger.rst`` describes. The specification leaves the phase of the
windows open, so ACQUIRE can last 10,000 to 20,000 units, and O after it
depends on that length. The model therefore computes the deviations for 20
lengths over that range and keeps the lowest and highest e of each
admission. An admission that is measured under some lengths only is an
uncertain event. The merger bench shows the design counting its windows from
the group start, which gives the longest ACQUIRE. Packets of a disabled group count in STATS_MAC_DROP when released.

Each STATS_CONTROL write is taken 6 µs after its start. An event counts in a
snapshot when its time lies in the interval between the last clear and the
snapshot, and the interval is widened by the spread at both ends. An event
that may lie on either side makes a range. The generator stops when a count
that the write does not list in ``ranges`` is a range, so every write of a case
lies at least the spread away from the errors, drops and over-limit deviations
around it. A reset of ``cap_clk[k]`` adds 0 to 2 lost packets of slice k at
some time in the 5 ms after it, because the parser counts the packets in hand
at the marked frame. Core and pin resets are refused. STATS_PACKETS is exact at writes inside a
hold and after the last release. The largest and smallest deviations carry
their range over the ACQUIRE lengths and the deviation spread, about 675 units
at S = 10, because the model's delivery time assumes a fixed decoding
latency. A deviation counts surely over the limit when its whole range lies
above the limit by the spread. The group counters of events 4 and 5
are expected exactly, as the sums over the whole run.

The last snapshot comes after every link has gone quiet and every member has
been marked absent. The counters are then read with each quiet link's stored
block dropped and every member absent once, and the number of gaps has no
upper bound, because the holds at the end of the traffic are released past
the compared stream.

The generator writes ``stats.txt``, and ``case.txt`` gets the line
``stats 1``.

``stats_op <n> <us> <g> <control>``
  Write *n*: STATS_CONTROL of group *g*, started *us* after the links start.

``stats_expect <n> <g> <address> <mask> <signed> <low> <high>``
  After write *n*, the register at *address*, masked and read as signed when
  *signed* is 1, lies in *low* to *high*.

In variant A the first write also goes to the blocks of groups 1 and 2,
whose registers must then read 0, after JITTER_LIMIT was written for them too.

Checks
------

``python3 -m model.c2rx.checks`` runs the model's own checks and then feeds
each one a bad input that it must catch. With ``--margins`` it also decodes
150 frames per point around the Es/N0 of the top-level modes, with the
current LDPC tables. The results are kept in ``runs/model_checks.md``.

* Bit spreading (design-review finding R4). For every allowed mode, the bits
  of each cell land in distinct column groups and the frame map is a
  permutation of the 3,840 codeword bits. The bad input is the 32-cell block
  at 256-QAM.
* Deinterleaver addresses. For each L, every block over one period of S(k)
  writes a permutation of 0 to L − 1, and three blocks through the in-place
  model come out in data order. The bad inputs are G = 1,030 and cells
  interleaved with G = 1,033.
* Round trips of the LDPC code, the QAM map, the link framing and the
  baseband frame, and agreement of this demapper with ``model/channel.py``.

``tests/model/test_system.py`` (pytest) runs these checks, rebuilds the unit
vectors and compares them with the committed files, and checks each vector
set in a second way. Link vectors are re-read from raw bits, deinterleaver
output is compared with the direct permutation, demapper words come from
``model/channel.py``, parser records carry the source packet sequence, and
frames have a valid FCS and IPv4 checksum. It also generates a small
top-level case. The variable ``C2RX_CASES`` points the tests at another copy
of the vectors.

Commands
--------

::

  python3 -m model.gen_vectors --out tests/cases
  python3 -m model.gen_vectors --top tests/cases/top/a_basic.json --out build/cases/a_basic
  python3 -m model.c2rx.checks
  python3 -m pytest -q tests/model/test_system.py
