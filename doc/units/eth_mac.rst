Ethernet MAC with UDP encapsulation
===================================

``eth_mac`` sends the transport streams of up to three groups as UDP/IPv4 datagrams
on a gigabit RGMII port and answers ARP requests for its own address. It takes
packets from the merger in ``core_clk``, gathers 7 packets of one stream into a
datagram, and sends each datagram as one Ethernet frame in ``eth_clk`` at 125 MHz.
Datagrams go on the wire in the order in which they were completed, whatever their
stream.

Design
------

Packets cross into ``eth_clk`` through an ``async_fifo`` of 16 entries of 37 bits
(word, first, last, stream, gap), written directly from the ``ts_*`` port. A loader
in ``eth_clk`` writes the words into a 2048 × 32 buffer (``ram_dp``, four EBRs).
Each stream owns two slots of 336 words in the buffer, and a slot holds the 329
words of one datagram, packet p of the datagram at word 47 · p of the slot. One slot
of a stream fills while the other waits for the wire or is being sent.

The FIFO output feeds a two-entry skid buffer, and the FIFO is read whenever the
spare entry is empty, so its read enable is a flip-flop. A word is taken from the
skid buffer into a load register, and the loader works on that register in the
next cycle. The slot state of a stream (packet count, next address, fill half and
busy flags) is updated one cycle after the last word of a packet, and the busy
flag that the skid buffer checks is registered once more.

When the seventh packet of a slot is complete, the slot is put into an 8-entry
queue of completed datagrams and ``ev_datagram`` pulses for its stream. The
transmitter takes datagrams from that queue in order. A pending ARP reply is sent
before the next queued datagram. The next frame's header is built while the
current frame sends its payload, so back-to-back frames are 12 bytes apart.

The first packet of a new datagram waits in the skid buffer while the slot that it
would fill is still queued or on the wire. The packets behind it, of any stream, wait
too, and ``ts_ready`` falls once the FIFO is full. A full buffer therefore never
loses a packet. A slot is freed when the last word of its payload has been read, and
at most 5 other datagrams can be ahead of it, so a packet waits at most about 67 us.
Because the slot state follows a packet end with the delay above, every first word
also waits in the three cycles after a last word has been taken. A packet therefore
takes at least 50 ``eth_clk`` cycles (400 ns) in the loader, against 470 ns for its
47 words at one per ``core_clk`` cycle.

The buffer read data passes two registers before the byte engine uses it, so each
word is read two cycles before it is needed. The first is the output register of
the DP16KD itself (``REGMODE_B`` at ``OUTREG``), which brings the clock-to-output
of the block RAM from 4.26 ns to 0.72 ns. Yosys does not use that register, so the
buffer is the direct instance ``ram_dp_outreg``, four DP16KD of 2,048 × 9 bits. The
second is in the transmitter. The first word of a datagram is read four cycles
before the end of the header, the second in the last cycle of the header, and every
later word in the cycle that takes the last byte of the word two places before it.
The loader writes only free slots and the transmitter reads only queued ones, so no
word is read in the cycle in which it is written. The buffer therefore has no
collision logic, and a simulation that makes such a read stops with an error.

The byte counter runs down to zero in each state and is then loaded with the length
of the next state, which is held in its own register, so that its zero flag is a
flip-flop. The 62-byte header shift register takes its load and shift strobes from
registered copies, one set per 8 bytes, because one strobe would drive all 496 bits.
The copies are ``eth_copy`` instances whose flip-flops carry ``keep``, so that Yosys
does not merge them.

The RTP sequence number of the next frame is incremented, and the stream that it
belongs to decoded, while the header checksum is summed. Only the write-back
happens when the header is loaded.

The CRC is linear in its register and in the byte, so the share of each byte is
computed a cycle ahead from the byte alone, and the CRC register adds it to its own
share. This puts one register stage between the byte engine and the output registers.
The output registers at the pins take a local copy of the domain reset (an
``eth_copy``), and the output byte carries no reset because TX_EN is low after a
reset.

No ``eth_clk`` or ``eth_rx_clk`` path of the MAC has more than five LUT levels in
the flattened shell netlist (``flow/logic_depth.py``), and most have four or fewer.

Bytes are sent one per ``eth_clk`` cycle. Each ``rgmii_txd`` pin and ``rgmii_tx_ctl``
are driven by an ``ODDRX1F`` on ``eth_clk``, with bits 3:0 of the byte on the rising
edge and bits 7:4 on the falling edge. TX_CTL carries TX_EN on both edges, so TX_ER
is never signalled. ``rgmii_txc`` comes from an ``ODDRX1F`` on ``eth_clk90``, so
each TXC edge is 2 ns after the data changes and the PHY must add no TX delay.

Frame format
------------

Every frame starts with 7 bytes of 0x55 and 0xD5, and ends with the FCS (CRC-32 of
the Ethernet standard, least significant byte first) and at least 12 idle bytes.
Offsets below count from the first byte of the destination address.

=========  =======  ==============================================================
Offset     Bytes    Content
=========  =======  ==============================================================
0          6        ``dest_mac`` of the stream
6          6        ``own_mac``
12         2        0x0800
14         2        0x45, 0x00
16         2        IPv4 total length: 1,356 with RTP, 1,344 without
18         2        identification
20         2        0x4000 (DF, no fragment offset)
22         2        TTL 64, protocol 17
24         2        IPv4 header checksum
26         4        ``own_ip``
30         4        ``dest_ip`` of the stream
34         2        ``src_port`` of the stream
36         2        ``dest_port`` of the stream
38         2        UDP length: 1,336 with RTP, 1,324 without
40         2        UDP checksum, 0
42         12       RTP header, only when ``rtp_enable`` of the stream is 1
42 or 54   1,316    7 packets of 188 bytes in arrival order
=========  =======  ==============================================================

A datagram frame is 1,374 bytes with RTP and 1,362 bytes without, FCS included.

==========  ====================================================================
RTP bytes   Content
==========  ====================================================================
0           0x80 (version 2, no padding, no extension, no CSRC)
1           marker in bit 7, payload type 33
2 to 3      sequence number of the stream
4 to 7      90 kHz timestamp
8 to 11     SSRC, stream number + 1
==========  ====================================================================

The identification is one counter for all streams and the sequence number is
one counter per stream. Both start at 0 after a reset and step by one per
datagram (the sequence number only in RTP datagrams). The marker is set in a
datagram that contains a packet whose ``ts_gap`` was 1. The timestamp is a 32-bit
count that advances 9 times per 12,500 ``eth_clk`` cycles (exactly 90 kHz at
125 MHz) from reset, sampled when the frame's header is built.

The ARP reply is a 60-byte frame plus FCS:

=========  =======  ==============================================================
Offset     Bytes    Content
=========  =======  ==============================================================
0          6        sender MAC of the request
6          6        ``own_mac``
12         2        0x0806
14         8        0x0001, 0x0800, 6, 4, 0x0002 (reply)
22         6        ``own_mac``
28         4        ``own_ip``
32         6        sender MAC of the request
38         4        sender IP of the request
42         18       0
=========  =======  ==============================================================

Receive path
------------

``eth_rx`` runs on ``eth_rx_clk``. RXD and RX_CTL are captured by ``IDDRX1F`` cells,
with bits 3:0 on the rising edge, and the PHY must centre RXC in the data. A frame
is answered when all of the following hold:

* it starts with bytes of 0x55 and then 0xD5, and RX_DV stays high to its end
* RX_ER is never signalled and the FCS is correct
* it has at least 64 bytes from destination to FCS
* bytes 12 to 21 are 0x0806, 0x0001, 0x0800, 6, 4, 0x0001 (ARP request)
* the destination is broadcast or ``own_mac``, and the target IP is ``own_ip``

Each of these bytes is compared as it passes, one cycle behind the parser, and
only the sender MAC and IP (bytes 22 to 31) are kept. They hold still until the
next frame reaches byte 22, long after the request has entered the FIFO. The FCS
residue is compared on the registered CRC, one cycle after each byte, so a frame
is decided one cycle after the parser sees RX_DV low, and an accepted request is
written into the ARP FIFO in the cycle after that.

The receive side has its own reset, ``eth_rx_rst_n``. ``own_mac``, ``own_ip`` and
the flag that the configuration has arrived reach ``eth_rx_clk`` through a second
``handshake_sync``. An accepted request crosses into
``eth_clk`` through an ``async_fifo`` of 4 entries of 80 bits (sender MAC and sender
IP). Up to 4 requests can wait in that FIFO and one reply can wait for the wire.
Every other frame is dropped and counted on ``ev_rx_drop``, including a request
that finds the FIFO full.

Configuration
-------------

The configuration inputs are registered in ``clk`` at the MAC, because the register
file is placed far from it, and then cross into ``eth_clk`` through a
``handshake_sync`` of 419 bits, which refreshes its copy every few cycles. The transmitter takes the
values of one frame together when it starts to build that frame's header, so a
change takes effect at a datagram boundary. No frame is sent and no ARP request is
answered before the first copy has arrived after a reset. A change of
``rtp_enable`` applies to the next datagram built, including datagrams already
waiting in the buffer.

Ports
-----

=====================  ====  ==============  ==================================================
Port                   Dir   Clock           Description
=====================  ====  ==============  ==================================================
``eth_clk``            in    (clock)         125 MHz
``eth_clk90``          in    (clock)         125 MHz, 90 degrees after ``eth_clk``
``eth_rst_n``          in    ``eth_clk``     Ethernet domain reset
``eth_rx_clk``         in    (clock)         PHY RXC, PCLK pin
``eth_rx_rst_n``       in    ``eth_rx_clk``  RGMII receive domain reset
``clk``                in    (clock)         ``core_clk``
``rst_n``              in    ``clk``         core domain reset
``ts_valid``           in    ``clk``         packet word request
``ts_ready``           out   ``clk``         word accepted when both are 1
``ts_word``            in    ``clk``         packet word, byte 0 in bits 31:24
``ts_first``           in    ``clk``         word 0 of a packet (sync byte 0x47 first)
``ts_last``            in    ``clk``         word 46 of a packet
``ts_stream``          in    ``clk``         stream 0 to 2, valid with ``ts_first``
``ts_gap``             in    ``clk``         gap before this packet, valid with ``ts_first``
``own_mac``            in    ``clk``         own MAC address, quasi-static
``own_ip``             in    ``clk``         own IPv4 address, quasi-static
``dest_mac[3]``        in    ``clk``         destination MAC per stream
``dest_ip[3]``         in    ``clk``         destination IPv4 address per stream
``dest_port[3]``       in    ``clk``         UDP destination port per stream
``src_port[3]``        in    ``clk``         UDP source port per stream
``rtp_enable[2:0]``    in    ``clk``         RTP header per stream
``rgmii_txc``          out   ``eth_clk90``   transmit clock
``rgmii_tx_ctl``       out   ``eth_clk``     TX_EN on both edges
``rgmii_txd[3:0]``     out   ``eth_clk``     bits 3:0 on rising, 7:4 on falling edge
``rgmii_rx_ctl``       in    ``eth_rx_clk``  RX_DV on rising, RX_DV xor RX_ER on falling edge
``rgmii_rxd[3:0]``     in    ``eth_rx_clk``  bits 3:0 on rising, 7:4 on falling edge
``ev_datagram[2:0]``   out   ``clk``         pulse per completed datagram of each stream
``ev_frame_tx``        out   ``clk``         pulse per frame sent (datagram or ARP reply)
``ev_arp_reply``       out   ``clk``         pulse per ARP reply sent
``ev_rx_drop``         out   ``clk``         pulse per received frame that is not answered
``ev_fifo_drop``       out   ``clk``         pulse per packet discarded by the loader
=====================  ====  ==============  ==================================================

Every event output is a flip-flop in ``clk``. ``ts_ready`` is the FIFO's write-side
ready, and a word is transferred in every cycle in which ``ts_valid`` and
``ts_ready`` are both 1. A datagram waits for its seventh packet for as long as it
takes.

Packets discarded
-----------------

The loader discards a packet, and ``ev_fifo_drop`` pulses once, when:

* a word with ``ts_first`` arrives while a packet is still open (the open one is lost)
* ``ts_first`` comes with ``ts_stream`` 3, or with ``ts_last`` on the same word
* ``ts_last`` comes before word 46, or word 46 comes without it
* words arrive without a packet open, for example the rest of a packet whose first
  words were lost to a reset of ``eth_clk`` alone; such a run counts once

None of these happens with a merger that follows the packet format. They are
expected after a reset of one side, and when a group is disabled while one of its
packets is passing.

Disabled groups
---------------

The shell discards the packets of a group whose GROUP_CONTROL bit 0 is 0 ahead of the
MAC. Their words are taken from the shell's stream buffer at one per cycle and never
reach ``ts_valid``. The register file counts one such packet in the group's
STATS_MAC_DROP for every first word discarded this way (``doc/interface.rst``, Group
statistics). A group disabled in the middle of a packet lets the first words through
and discards the rest, and the loader then drops the packet and counts it in
``ev_fifo_drop``, which has no group. Packets that the loader drops and datagrams lost
in a reset are not counted per group.

Events
------

Each event crosses to ``clk`` as a running count (``eth_event_sync``), a binary
counter in the source clock read through ``gray_sync``. The ``clk`` side pulses its
output once per cycle until it has caught up, so events in consecutive cycles are
all counted. The count must not run a full wrap ahead of the output:

====================  ==========  =============================================
Event                 Count bits  Closest spacing in the source clock
====================  ==========  =============================================
``ev_fifo_drop``      5           every cycle, in a run of malformed one-word
                                  packets
``ev_rx_drop``        3           2 ``eth_rx_clk`` cycles (a one-byte frame)
other events          3           one frame or datagram apart
====================  ==========  =============================================

Loader drops are bounded by the packet words, which enter at most one per ``clk``
cycle through the 16-entry FIFO, so at most about 21 can wait against the 31 that
5 bits allow. Receive drops cross into ``eth_clk`` the same way before they cross
into ``clk``.

Rates
-----

A datagram frame with RTP takes 1,394 byte times on the wire (8 of preamble, 1,374
of frame, 12 of gap), which is 11.15 us at 1 Gb/s. At 259.2 Mb/s of payload there
are at most 24,620 datagrams/s (259.2 Mb/s over 1,316 × 8 bits), which puts
274.6 Mb/s on the wire and fills 27.5 % of it. The buffer is emptied faster than the
merger can fill it in steady state, and during catch-up (twice the group rate,
55 % of the wire) ``ts_ready`` only falls for short stretches.

Resets
------

``crossing_reset`` joins ``rst_n`` and ``eth_rst_n`` for the packet FIFO, the
configuration and event crossings, the loader, the buffer state and the transmitter.
A second ``crossing_reset`` joins that reset with ``eth_rx_rst_n`` for the receive
parser, the ARP FIFO, the address crossing into ``eth_rx_clk`` and the receive-drop
crossing. The parser is held with the crossing, so it never writes a request into a
FIFO side that is in reset. The reply that waits for the wire is kept in ``eth_clk``
outside the crossing. It is cleared when the receive crossing's reset reaches it
through a two-flip-flop synchronizer, and if a reply was waiting then, one
``ev_rx_drop`` is counted.

Only states, pointers, counts, valid flags and the configuration flag are reset.
The FIFO output data, the skid and load registers, the packet and slot fields of
the loader, the configuration copies on both sides of its crossing, the
transmitter's bytes, words, buffer addresses and frame fields, its running CRC, the
received byte and the sender fields carry no reset. The configuration copies are
used only once ``config_valid`` is set by the first update after a reset, and the
address copy into ``eth_rx_clk`` keeps its reset because it carries that flag.

=====================  ==================================================================
Event                  Outcome
=====================  ==================================================================
``rst_n`` alone        every packet and datagram not yet sent is lost, a frame on the
                       wire is cut (the PHY ends it without a valid FCS), the
                       identification and sequence numbers restart at 0. The receive
                       side is held as under ``eth_rx_rst_n`` below, and nothing that it
                       loses is counted.
``eth_rst_n`` alone    the same. Words that the merger offers in the two ``clk`` cycles
                       after ``eth_rst_n`` asserts (three if the catching flip-flop
                       resolves late) can still be taken and are lost with the
                       crossing. The rest of the packet in flight follows after the
                       release without its first words and counts one
                       ``ev_fifo_drop``, unless the packet ended in those cycles
``eth_rx_rst_n``       the frame being received is lost, and so are the requests in the
alone                  ARP FIFO, without a count. A reply waiting for the wire is dropped
                       and counts one ``ev_rx_drop``. A reply whose frame is already being
                       built or sent goes out. Datagrams, the identification and sequence
                       numbers and the packet port are not touched.
first cycle after      a packet word offered in the first cycle in which ``ts_ready`` is
reset                  1 is taken normally. A request whose first preamble byte is
                       sampled in the first ``eth_rx_clk`` cycle after ``eth_rx_rst_n``
                       rises is answered, because the parser leaves reset two cycles
                       later, inside the preamble, and the own addresses cross again
                       within about 10 cycles.
=====================  ==================================================================

Clock crossings
---------------

================  ==============  ==================================================
From              To              Method
================  ==============  ==================================================
``clk``           ``eth_clk``     packet words, ``async_fifo``; configuration,
                                  ``handshake_sync``
``eth_clk``       ``clk``         seven events, ``eth_event_sync`` each
``eth_rx_clk``    ``eth_clk``     ARP requests, ``async_fifo``; receive drops,
                                  ``eth_event_sync``; reset, ``crossing_reset``
``eth_clk``       ``eth_rx_clk``  own addresses, ``handshake_sync``; reset,
                                  ``crossing_reset``
================  ==============  ==================================================

Assumptions
-----------

* The PHY runs at 1000 Mb/s with RGMII, adds no delay on TXC and centres RXC in
  the receive data (internal RX delay on). Other link speeds are not supported.
* The IPv4 header checksum is computed over the fields above and the UDP checksum
  is 0, which IPv4 permits.
