Interface
=========

This document gives what is seen at the device pins and at the register
port of both variants, and the outcome wherever two requests meet on one
address or resource. The word formats carried on the links and in the
output stream are in the specification (``doc/specification.rst``).

Ports
-----

Every port has its ball, bank and I/O standard in ``constraints/c2rx.lpf``,
which ``flow/pins.py`` generates from the pin plan and checks against the
Trellis database of the CABGA554 package. The link inputs are LVDS with
on-chip 100 ohm termination, and each link clock is on a PCLK true pin of
its bank. The broadcast output is an LVDS output on an A/B pair of bank 7.
The PHY's RGMII supply at 1.8 V is a board assumption, and so is the 25 MHz
oscillator.

============  =====  ====  ====  ============  ==================  =============================================================
Port          Dir    Ball  Bank  I/O standard  Clock               Function
============  =====  ====  ====  ============  ==================  =============================================================
link_clk[0]   in     N6    7     LVDS 100 ohm  cap_clk[0]          forwarded link clock, 100 MHz, both edges carry data
link_data[0]  in     J6    7     LVDS 100 ohm  cap_clk[0]          link data, 200 Mb/s, rising-edge bit first
link_clk[1]   in     K4    7     LVDS 100 ohm  cap_clk[1]          forwarded link clock, 100 MHz, both edges carry data
link_data[1]  in     F5    7     LVDS 100 ohm  cap_clk[1]          link data, 200 Mb/s, rising-edge bit first
ts_broadcast  out    F2    7     LVDS          ts_clk              timestamp broadcast, one bit per 27 MHz cycle
link_clk[2]   in     H2    6     LVDS 100 ohm  cap_clk[2]          forwarded link clock, 100 MHz, both edges carry data
link_data[2]  in     L2    6     LVDS 100 ohm  cap_clk[2]          link data, 200 Mb/s, rising-edge bit first
ref_27m       in     H3    6     LVCMOS25      ts_clk              27 MHz reference shared with the front-ends
osc_25m       in     W2    6     LVCMOS25      none                25 MHz board oscillator for PLLs A, B and C
link_clk[3]   in     N21   2     LVDS 100 ohm  cap_clk[3]          forwarded link clock, 100 MHz, both edges carry data
link_data[3]  in     J21   2     LVDS 100 ohm  cap_clk[3]          link data, 200 Mb/s, rising-edge bit first
link_clk[4]   in     K23   2     LVDS 100 ohm  cap_clk[4]          forwarded link clock, 100 MHz, both edges carry data
link_data[4]  in     F22   2     LVDS 100 ohm  cap_clk[4]          link data, 200 Mb/s, rising-edge bit first
link_clk[5]   in     H25   3     LVDS 100 ohm  cap_clk[5]          forwarded link clock, 100 MHz, both edges carry data
link_data[5]  in     L25   3     LVDS 100 ohm  cap_clk[5]          link data, 200 Mb/s, rising-edge bit first
hr_rwds       inout  A12   0     LVCMOS18      hram_clk            HyperRAM read-write data strobe
hr_ck         out    A10   0     LVCMOS18      hram_clk90          HyperRAM clock, 100 MHz, 90 degrees after data
hr_ck_n       out    A11   0     LVCMOS18      hram_clk90          HyperRAM clock complement
hr_cs_n       out    C10   0     LVCMOS18      hram_clk            HyperRAM chip select
hr_reset_n    out    B10   0     LVCMOS18      hram_clk            HyperRAM reset
hr_dq[0]      inout  E10   0     LVCMOS18      hram_clk            HyperRAM data
hr_dq[1]      inout  D10   0     LVCMOS18      hram_clk            HyperRAM data
hr_dq[2]      inout  D9    0     LVCMOS18      hram_clk            HyperRAM data
hr_dq[3]      inout  C9    0     LVCMOS18      hram_clk            HyperRAM data
hr_dq[4]      inout  E8    0     LVCMOS18      hram_clk            HyperRAM data
hr_dq[5]      inout  D8    0     LVCMOS18      hram_clk            HyperRAM data
hr_dq[6]      inout  B8    0     LVCMOS18      hram_clk            HyperRAM data
hr_dq[7]      inout  C8    0     LVCMOS18      hram_clk            HyperRAM data
rgmii_rxc     in     D13   1     LVCMOS18      eth_rx_clk          RGMII receive clock, 125 MHz
rgmii_rx_ctl  in     B13   1     LVCMOS18      eth_rx_clk          RGMII receive control, both edges
rgmii_rxd[0]  in     B14   1     LVCMOS18      eth_rx_clk          RGMII receive data, both edges
rgmii_rxd[1]  in     A14   1     LVCMOS18      eth_rx_clk          RGMII receive data, both edges
rgmii_rxd[2]  in     A15   1     LVCMOS18      eth_rx_clk          RGMII receive data, both edges
rgmii_rxd[3]  in     D16   1     LVCMOS18      eth_rx_clk          RGMII receive data, both edges
rgmii_txc     out    C18   1     LVCMOS18      eth_clk90           RGMII transmit clock, 125 MHz, 90 degrees after data
rgmii_tx_ctl  out    D18   1     LVCMOS18      eth_clk             RGMII transmit control, both edges
rgmii_txd[0]  out    E19   1     LVCMOS18      eth_clk             RGMII transmit data, both edges
rgmii_txd[1]  out    D19   1     LVCMOS18      eth_clk             RGMII transmit data, both edges
rgmii_txd[2]  out    C19   1     LVCMOS18      eth_clk             RGMII transmit data, both edges
rgmii_txd[3]  out    B19   1     LVCMOS18      eth_clk             RGMII transmit data, both edges
mdc           out    A18   1     LVCMOS18      core_clk            PHY management clock, 1.96 MHz in a frame, low between frames
mdio          inout  A19   1     LVCMOS18      core_clk            PHY management data, open drain with a pull-up
phy_reset_n   out    A21   1     LVCMOS18      none                PHY reset, low while reset_n is low or PHY_CONTROL bit 0 is 1
spi_sck       in     AA22  4     LVCMOS33      core_clk (sampled)  SPI clock from the host, at most 12.5 MHz, clocks MISO
spi_cs_n      in     AA23  4     LVCMOS33      core_clk (sampled)  SPI chip select
spi_mosi      in     AB24  4     LVCMOS33      core_clk (sampled)  SPI data in
spi_miso      out    AA24  4     LVCMOS33      spi_sck falling     SPI data out
irq_n         out    AB25  4     LVCMOS33      core_clk            interrupt to the host, active low
reset_n       in     AA25  4     LVCMOS33      none                board reset, active low, asynchronous
led[0]        out    AE25  4     LVCMOS33      core_clk            timestamp counter running
led[1]        out    AD25  4     LVCMOS33      core_clk            PLLs A, B and C locked
led[2]        out    AF25  4     LVCMOS33      core_clk            at least one link aligned
led[3]        out    AE26  4     LVCMOS33      core_clk            HyperRAM ready
============  =====  ====  ====  ============  ==================  =============================================================

The differential ports are given by their true pin. The complement pin of
each pair is the B (or D) pin of the same I/O pair and is used by the pair.

Banks
-----

====  ==========  =====  ===============================================
Bank  Side        VCCIO  Use
====  ==========  =====  ===============================================
7     left        2.5 V  links 0 and 1, timestamp broadcast
6     left        2.5 V  link 2, 27 MHz reference, 25 MHz oscillator
2     right       2.5 V  links 3 and 4
3     right       2.5 V  link 5
0     top         1.8 V  HyperRAM
1     top         1.8 V  RGMII, PHY management and reset
4     bottom      3.3 V  SPI host port, interrupt, reset input, LEDs
8     bottom      3.3 V  configuration flash only
====  ==========  =====  ===============================================

Registers
---------

The host microcontroller reaches the register file through the SPI port. The port and
every register are in ``core_clk``. The register file is ``spi_regs``, with the serial
front end in ``spi_frame`` and the event counters in ``reg_counters``. Registers are 32
bits at byte addresses that are multiples of 4.

SPI port
~~~~~~~~

The port runs in SPI mode 0 (SCK idles low, data sampled on the rising edge). SCK, CS_N
and MOSI pass through three flip-flops in ``core_clk``, and the port works from the edges
that it sees after the third. The first flip-flops of CS_N and MOSI are in their I/O cells.
That of SCK is a fabric flip-flop, because the SCK pad also clocks the MISO register. The
third stage lets the frame logic be placed away from the pins. Every write and every read
is a frame between a falling and a rising edge of CS_N.

==========  ==================================================================
Byte        Content
==========  ==================================================================
0           0x80 for a read, 0x00 for a write
1           address [15:8]
2           address [7:0]; bits 1:0 are ignored
3 on        write: 4 data bytes per register, most significant first
3           read: one dummy byte
4 on        read: 4 data bytes per register on MISO, most significant first
==========  ==================================================================

Each further group of 4 bytes in the same frame goes to the next register (address +
4, wrapping at 16 bits). A frame whose byte 0 is neither 0x80 nor 0x00 has no effect.
The bytes of a write word that was not complete when CS_N rose are discarded.

A write word is applied in the ``core_clk`` cycle in which its last bit is seen, and the
register holds the new value from the next cycle. The value returned for a read word is
taken when the word is requested: the first word when the 24th SCK rising edge (the
last address bit) is seen, each later word when the first bit of the word before it is
driven. A 32-bit value is always taken in one cycle.

Timing
^^^^^^

========================================================  =====================
Parameter                                                 Value
========================================================  =====================
SCK frequency                                             12.5 MHz at most
SCK high time, SCK low time                               30 ns at least
CS_N high time between frames                             40 ns at least
CS_N falling to first SCK rising edge                     30 ns at least
MOSI setup and hold around the SCK rising edge            20 ns
MISO change after the SCK falling edge, at the pins       15 ns at most
========================================================  =====================

MISO comes from a register in its I/O cell that is clocked by the falling SCK edge.
That register takes a bit which the ``core_clk`` logic set while it handled the
previous falling edge, three to four ``core_clk`` cycles after that edge and at least
40 ns before the next one. With the shortest SCK low time of 30 ns, a host therefore
has 15 ns for the board delays and its own MISO setup time. MISO returns to 0 within
40 ns after CS_N rises and stays 0 while CS_N is high, in write frames and in
ignored frames. Its clear is taken from the second CS_N flip-flop, ahead of the third.

A frame that is running when ``core_rst_n`` is released is ignored until CS_N has been
high. A frame that starts after the release is served from its first bit, including
one that starts in the first cycle after the reset ends.

Register map
~~~~~~~~~~~~

Access: RO read only, RW read and write, RW1C read and write 1 to clear, WO write only
(reads 0). Addresses that are not listed read 0 and ignore writes.

=================  ==================  ======  ==============  ========================
Address            Name                Access  Reset           Used by
=================  ==================  ======  ==============  ========================
0x000              ID                  RO      see below       host
0x004              BUILD               RO      0x00010000      host
0x008              SOFT_RESET          RW      0x00000000      clocking and resets
0x00C              STATUS              RO      (inputs)        host
0x010              IRQ_STATUS          RW1C    0x00000000      interrupt
0x014              IRQ_ENABLE          RW      0x00000000      interrupt
0x018              SLICE_CONFIG        RW      0x0000003F      slice pipelines, merger
0x020              TS_COUNTER_LO       RO      (input)         host
0x024              TS_COUNTER_HI       RO      0x00000000      host
0x028              TIME_BASE_LO        RO      (input)         host
0x02C              TIME_BASE_HI        RO      0x00000000      host
0x030              TS_COMMAND          WO      none            timestamp unit
0x040 + 0x20 g     GROUP_DELAY         RW      202,500         merger
0x044 + 0x20 g     GROUP_DEST_IP       RW      0xEF000001 + g  MAC
0x048 + 0x20 g     GROUP_PORTS         RW      see below       MAC
0x04C + 0x20 g     GROUP_CONTROL       RW      see below       merger, MAC
0x050 + 0x20 g     GROUP_DEST_MAC_HI   RW      0x00000100      MAC
0x054 + 0x20 g     GROUP_DEST_MAC_LO   RW      0x5E000001 + g  MAC
0x0A0              OWN_MAC_HI          RW      0x00000200      MAC
0x0A4              OWN_MAC_LO          RW      0x00000001      MAC
0x0A8              OWN_IP              RW      0xC0A80164      MAC
0x0B0              HRAM_TRAIN_CONTROL  RW      0x00000001      HyperRAM controller
0x0B4              HRAM_TRAIN_PERIOD   RW      100,000         HyperRAM controller
0x0B8              HRAM_TRAIN_STATUS   RO      (input)         host
0x0BC + 4 i        HRAM_TAP[i]         RO      (input)         host
0x0E0              MDIO_COMMAND        RW      0x00000000      PHY management
0x0E4              MDIO_STATUS         RO      0x00000000      host
0x0E8              PHY_CONTROL         RW      0x00000000      PHY reset
0x0EC              PHY_READY_TIME      RW      100,000         PHY management
0x100 + 0x40 g     STATS_CONTROL       WO      none            group statistics
0x104 + 0x40 g     STATS_PACKETS       RO      0               host
0x108 + 0x40 g     STATS_CRC           RO      0               host
0x10C + 0x40 g     STATS_FRAME_LOSS    RO      0               host
0x110 + 0x40 g     STATS_MERGER_DROP   RO      0               host
0x114 + 0x40 g     STATS_MAC_DROP      RO      0               host
0x118 + 0x40 g     JITTER_LATE         RO      0               host
0x11C + 0x40 g     JITTER_EARLY        RO      0               host
0x120 + 0x40 g     JITTER_COUNT        RO      0               host
0x124 + 0x40 g     JITTER_LIMIT        RW      0x03FFFFF0      group statistics
0x400 + 4 i        COUNTER[i]          RO      0               host, write clears
=================  ==================  ======  ==============  ========================

Group g is 0 to 2 in variant B. Variant A has group 0 only. Its group 1 and 2
registers, the statistics blocks at 0x140 and 0x180 included, read 0 and ignore
writes, and the matching outputs are 0. Every register
output is a ``core_clk`` flip-flop. The shell netlist serves both variants, so the group
outputs then pass a gate on the static ``variant`` input that forces the missing groups to
0. Each unit takes a new setting at its own packet or datagram boundary.

Register fields
~~~~~~~~~~~~~~~

Bits that a register's description does not name read 0 and ignore writes.

ID
  0xC2A00001 in variant A, 0xC2B00001 in variant B.

SOFT_RESET
  Bit 0 resets ``core_clk``: writing 1 starts a pulse of exactly 16 ``core_clk``
  cycles on ``soft_reset[0]``, and the bit reads 0. Bits 1 to 11 reset ``dec_clk``,
  ``hram_clk``, ``eth_clk``, ``ts_clk``, ``cap_clk`` 0 to 5 and the RGMII receive
  domain (``eth_rx_clk``), in that order. They are levels, held while 1, and read back
  as written. Bits 31:12 read 0. The core reset that bit 0 causes clears this
  register, so it also ends every level reset and returns every register to its reset
  value.

  Bit 3 resets the MAC's transmit side. Every datagram not yet sent is lost, a frame on
  the wire is cut, the identification and RTP sequence numbers restart at 0, and the
  receive side is held with it. Bit 11 resets the receive side alone. The frame being
  received and the ARP requests waiting in the MAC are lost, a reply waiting for the
  wire is dropped and counted once as a MAC receive drop (global event 6), and
  datagrams are not touched. A request that starts in the first cycle after bit 11 is
  cleared is answered.

STATUS
  The ``status`` input through two flip-flops: bits 2:0 PLL A, B and C locked, bits 8:3
  link 0 to 5 aligned (taken from the core's boundary copy, one cycle later), bits 14:9 front-end 0 to 5 locked, bit 15 HyperRAM ready (configured and read capture
  trained), bit 16
  timestamp counter running, bit 17 timestamp command busy. Bits 31:18 are as driven
  by the top level (0).

IRQ_STATUS
  Bit 0 a write was refused, bit 1 any slice absent event, bit 2 any ring overflow
  event, bit 3 HyperRAM crossing reset event, bit 4 HyperRAM training failed (global
  event 12). A bit is set by its event and cleared by
  writing 1 to it. When a set and a clear meet in one cycle the bit stays set. The
  ``irq`` output is 1 while ``IRQ_STATUS & IRQ_ENABLE`` is not 0, one cycle after the
  change.

IRQ_ENABLE
  Bits 4:0 enable the matching IRQ_STATUS bits.

SLICE_CONFIG
  Bits 5:0 enable slices 0 to 5. Bits 7+2k:6+2k give the group of slice k (bits 17:6
  in all). In variant A the group bits read 0 and ignore writes. In variant B a write
  in which any group field is 3 is refused as a whole, so the enable bits keep their
  value too.

TS_COUNTER_LO, TS_COUNTER_HI
  The 48-bit aligned counter. Reading LO returns bits 31:0 and captures bits 47:32,
  which HI then returns (bits 15:0). The capture takes effect when the host clocks
  the first bit of the LO word, so the prefetch of LO at the end of a read of the
  address below it changes nothing. The value is a ``core_clk`` snapshot that can lag
  the ``ts_clk`` counter by about 0.2 us.

TIME_BASE_LO, TIME_BASE_HI
  The release time base, in the same way. Bits 3:0 of LO are always 0.

TS_COMMAND
  Bits 3:0: 8 sends TS_RESET, 9 TS_START, 10 TS_STOP. Any other value, and any write
  while STATUS bit 17 (timestamp command busy) is 1, is refused. Bits 31:4 are ignored.
  Reads return 0.

GROUP_DELAY
  Bits 21:0 are the release delay D in ISCR units (16 periods of 27 MHz). The reset
  value 202,500 is 120 ms. A write whose 32-bit value is below 177,188 (105 ms) or
  above 236,250 (140 ms) is refused. Both limits are allowed.

GROUP_DEST_IP
  Destination IPv4 address. Reset 0xEF000001 + g (239.0.0.1 + g).

GROUP_PORTS
  Bits 31:16 destination UDP port, bits 15:0 source port, both 5000 + g at reset.

GROUP_CONTROL
  Bit 0 enables the group (reset 1 for group 0, 0 for the others). Bit 1 adds the RTP
  header (reset 1).

GROUP_DEST_MAC_HI, GROUP_DEST_MAC_LO
  HI bits 15:0 are MAC bits 47:32 and LO is bits 31:0. HI bits 31:16 read 0 and ignore
  writes. Reset 01:00:5E:00:00:01 + g.

OWN_MAC_HI, OWN_MAC_LO, OWN_IP
  The receiver's own addresses, laid out as the group MAC. Reset 02:00:00:00:00:01 and
  192.168.1.100.

HRAM_TRAIN_CONTROL
  Bit 0 enables the tracking rounds of the HyperRAM read capture (reset 1). Writing 1
  to bit 1 starts a full training, which holds STATUS bit 15 low until it passes. Bit
  1 reads 0. The procedure is given in ``doc/units/hyperram_ctrl.rst`` (Read
  training).

HRAM_TRAIN_PERIOD
  Bits 19:0 are the time from the end of one tracking round to the start of the next,
  in microseconds. The reset value 100,000 is 100 ms. A write whose 32-bit value is
  below 20 or above 1,000,000 is refused. Both limits are allowed.

HRAM_TRAIN_STATUS
  Bit 0 the read capture is trained, bit 1 a training is running, bit 2 the last
  training found no usable window on some input, bit 3 a read had a data pair that
  RWDS did not mark (strobe error) since the bit was last cleared, bits 16:8 the inputs
  without a usable window in the last failed training (bit 8 + i for DQ i, bit 16 for
  RWDS). A window is usable when it is at least 4 taps long and its middle tap lies at
  least 4 taps from each of its edges inside the tap range. Bit 3 is
  set by the event and cleared by writing 1 to it, and a set wins over a clear in the
  same cycle. Writes to the other bits are ignored. The other bits follow the
  controller within about 0.2 us and read 0 until the first training starts.

HRAM_TAP[i]
  Input i is DQ i for i = 0 to 7 and RWDS for i = 8 (0x0BC to 0x0DC). Bits 6:0 the
  tap now set, bit 7 the alignment, bits 14:8 the low edge and bits 22:16 the high
  edge of the passing window, bits 30:24 the entry edge of the other alignment and
  bit 31 set when that edge exists. Taps are 25 ps (assumed). The value changes only
  at the end of a training or a tracking round, within about 0.3 us, and never
  after HRAM_TRAIN_STATUS has shown the end of that training.

MDIO_COMMAND
  Bits 15:0 are the write data, bits 20:16 the PHY register address, bits 25:21 the PHY
  address, and bit 26 is 1 for a read and 0 for a write. A write starts one management
  frame and reads back as written. A write is refused while a frame runs (MDIO_STATUS
  bit 16) and while the PHY is held in reset or recovering from it (MDIO_STATUS bit 18).

MDIO_STATUS
  Bits 15:0 are the data of the last read frame, and bit 17 is 1 when no PHY answered
  it (the data are then 0xFFFF). Both change only at the end of a read frame. Bit 16 is
  1 from the cycle after an accepted MDIO_COMMAND write until the frame has ended,
  32.6 us later. Bit 18 is 1 while PHY_CONTROL bit 0 is 1 and during the PHY wait that
  follows (see PHY_READY_TIME).

PHY_CONTROL
  Bit 0 holds ``phy_reset_n`` low while it is 1. It is 0 after a core reset, so the PHY
  leaves reset with the ``reset_n`` pin.

PHY_READY_TIME
  Bits 19:0 give the PHY wait in microseconds. The wait starts at the end of a core
  reset and when a PHY_CONTROL write clears bit 0, and it ends when the time since its
  start reaches PHY_READY_TIME, to within 30 ns. The reset value, 100 ms, is an assumed
  figure meant to cover the reset recovery of a typical gigabit PHY. The board's PHY
  data sheet gives the real figure, which the host can write here. A value of 0 ends
  the wait at once.

STATS_CONTROL
  A write with bit 0 set takes a snapshot of the group's statistics, and a write with
  bit 1 set clears them. Both may be set in one write. The register reads 0. The
  snapshot registers below hold their value until the next snapshot, and every one of
  them belongs to the same ``core_clk`` cycle (see Group statistics).

STATS_PACKETS
  Packets released by the group (the events of group event 0), bits 23:0, counted
  modulo 2^24. Bit 31 is set when the count has passed 0xFFFFFF in the interval.

STATS_CRC, STATS_FRAME_LOSS, STATS_MERGER_DROP, STATS_MAC_DROP
  Packet errors of the group by cause, bits 15:0 each, counted modulo 2^16, with bit
  31 set when the count has passed 0xFFFF in the interval. The causes are defined
  under Group statistics.

JITTER_LATE, JITTER_EARLY
  The largest and the smallest arrival deviation of the interval, in 27 MHz periods as
  a signed 32-bit value. Bits 3:0 are 0, because the deviation is measured in ISCR
  units of 16 periods. JITTER_LATE is never below 0 and JITTER_EARLY never above 0, so
  both read 0 when no deviation of that sign was measured.

JITTER_COUNT
  Packets whose absolute deviation exceeded the limit, bits 15:0, counted modulo 2^16,
  with bit 31 set when the count has passed 0xFFFF in the interval. Bit 30 is set when
  any deviation of the group was measured in the interval, so that JITTER_LATE and
  JITTER_EARLY of 0 can be told from no measurement.

JITTER_LIMIT
  Bits 25:4 give the deviation limit in 27 MHz periods, a multiple of 16. Bits 3:0 and
  31:26 read 0 and ignore writes. The reset value 0x03FFFFF0 lies above every
  deviation, so nothing is counted until the host sets a limit.

COUNTER[i]
  A 32-bit count of event input ``events[i]``, wrapping at 2^32. A write of any value
  clears it. Reading returns the count of every event up to the counter's slot, at
  most 5 cycles after the word is requested.

Refused writes
~~~~~~~~~~~~~~

A refused write leaves the register unchanged, pulses ``ev_refused`` for one cycle and
sets IRQ_STATUS bit 0. The top level connects ``ev_refused`` to ``events[130]``
(global event 10), so refusals are also counted. The refused writes are:

* GROUP_DELAY outside 177,188 to 236,250, for a group that the variant has,
* SLICE_CONFIG with a group value of 3, in variant B,
* TS_COMMAND with bits 3:0 other than 8, 9 or 10, or while the command is busy,
* MDIO_COMMAND while a frame runs, while PHY_CONTROL bit 0 is 1 or during the PHY wait,
* HRAM_TRAIN_PERIOD below 20 or above 1,000,000.

Writes to read-only or unused addresses are ignored without an event.

Event counters
~~~~~~~~~~~~~~

Counter i counts ``events[i]`` with the index of ``c2rx_pkg``: slice k event e is at
i = 16k + e, group g event e at 96 + 8g + e, and global event e at 120 + e, which
gives 144 counters at 0x400 to 0x63C. Addresses 0x640 to 0x7FC read 0.

==========  ======================  ==========  ======================  ==========  ========================
Slice e     Event                   Group e     Event                   Global e    Event
==========  ======================  ==========  ======================  ==========  ========================
0           link framing error      0           packet out              0           HyperRAM write done
1           link address/command    1           gap                     1           HyperRAM crossing reset
2           link FIFO overflow      2           datagram                2           HyperRAM lost write
3           block ok                3           reacquire               3           HyperRAM read retry
4           block bad mode          4           packet error            4           MAC frame sent
5           block dropped           5           timestamp jitter        5           ARP reply
6           frame ok                6, 7        (unused)                6           MAC receive drop
7           frame failed                                                7           MAC FIFO drop
8           frame at iteration max                                      8           timestamp broadcast
9           header CRC error                                            9           timestamp event
10          packet CRC error                                            10          refused write
11          packet in                                                   11          decoder crossing reset
12          packet late                                                 12          HyperRAM training failed
13          slice absent                                                13          HyperRAM alignment moved
14          ring overflow                                               14          HyperRAM read dropped
15          crossing drop                                               15          (unused)
==========  ======================  ==========  ======================  ==========  ========================

Group events 4 and 5 are made in the register file from the group statistics (see
Group statistics). Every other event comes from the unit that finds it.

The counters are kept in one block RAM. Each event input has an 8-bit count of pending
events in flip-flops. A sweep visits one counter per cycle, adds its pending count to
the stored value and clears the pending count, and every counter is visited at least
once every 147 cycles. Any input can therefore pulse in every cycle without a count
being lost. A host read or clear takes the next free slot of the sweep, at most 5
cycles after its request.

Group statistics
~~~~~~~~~~~~~~~~

Each group has a block of live statistics in the register file and a copy of it
that the host reads. A write of STATS_CONTROL bit 0 copies every live value of the
group into its snapshot registers in one ``core_clk`` cycle, so a burst read of the
block returns values of one instant. Bit 1 sets the live values to 0. Together they
close one interval and open the next, and every event reaches the live values in
exactly one cycle, so it is counted in exactly one interval.

Every event is counted in one cycle, which is 5 ``core_clk`` cycles after the pulse
of the parser or merger output that gives it, 6 cycles for a deviation (7 when it
meets a snapshot or clear of its group) and 2 cycles for a discard at the MAC input. The events of slice k are counted in the group that
SLICE_CONFIG gives slice k, and the events of a disabled slice are counted nowhere. The per-cause counts and the deviations come from these units:

=================  ==========================================================================
Count              Each packet of a member slice that is
=================  ==========================================================================
STATS_PACKETS      released by the merger (group event 0)
STATS_CRC          dropped by its parser because its CRC-8 did not match (slice event 10)
STATS_FRAME_LOSS   dropped by its parser in a loss, or estimated to begin inside a frame that
                   failed decoding or its header check (``doc/units/bb_parser.rst``, Lost
                   packets)
STATS_MERGER_DROP  dropped by the merger as late or discontinuous (slice event 12), for a full
                   ring (slice event 14), lost in a HyperRAM restart before its write completed,
                   or dropped after two flagged reads (``doc/units/merger.rst``, Statistics)
STATS_MAC_DROP     released by the group and discarded at the MAC input while GROUP_CONTROL
                   bit 0 of the group is 0 (``doc/units/eth_mac.rst``, Disabled groups)
=================  ==========================================================================

Group event 4 pulses once for every packet that any of the four error counts takes.
Several errors can reach the register file in one cycle, so each group keeps a count
of errors still to be pulsed and gives one pulse per cycle while it is not 0. The
count holds at least 255, and the pulses lag the statistics by at most a few cycles in
the traffic that the parsers and the merger can produce. Group event 5 pulses once for
every packet that JITTER_COUNT takes.

Packets sent by the headend. A packet of a member slice that reaches its parser is
counted once, either in STATS_PACKETS or in one of STATS_CRC, STATS_FRAME_LOSS and
STATS_MERGER_DROP. The sum of these four counts over an interval is therefore the
number of packets that the headend sent in the interval, as seen at those counting
points. STATS_MAC_DROP is not added, because its packets are in STATS_PACKETS
already; the packets of a group that reach the MAC are STATS_PACKETS less
STATS_MAC_DROP. The sum is exact when all of these hold over the interval:

* no count of the sum has bit 31 set,
* every frame that failed decoding or its header check carried a full data field
  (DFL = K − 80) and the packets ran back to back across it, which a headend with a
  constant packet stream and no padding gives,
* no block or frame of a member slice was lost before its parser (slice events 4, 5
  and 15 stayed 0), no member slice relocked or was marked absent (slice event 13),
  and no packet boundary disagreed with SYNCD,
* the ``core_clk`` and ``dec_clk`` domains were not reset and the group was not
  started again by a record with an ISCR discontinuity,
* the path between the parsers and the merger's output held the same number of
  packets at both snapshots.

The last condition is met to within a few packets in steady traffic, and exactly when
both snapshots are taken while the group is idle (no member delivered a packet for
D + 20 ms). In the other cases the sum is short by the packets of the lost blocks,
frames, outages and resets, and a lost frame without a full data field makes it too
high by the packets that its missing bytes would have held.

Arrival deviation. The merger measures the arrival deviation e = now − x − O of
every record that it admits to a group in TRACK, where x is the record's ISCR, O the
group's offset at that moment and ``now`` the release time base in ISCR units at the
admission. The arithmetic is modulo 2^22 and e is read as a signed 22-bit value, so
an ISCR wrap and a step of the time base change nothing, and e spans −2^21 to
2^21 − 1 units. The registers give 16 e in 27 MHz periods, which no deviation
saturates. Because O follows the earliest present member by at most one unit per
slew window, the drift between the headend and local clocks (100 ppm at most) is
taken out, to within about one unit. e then holds the skew of the record's slice
behind the earliest member (up to 100 ms) and the jitter of its arrival.

The group start's record and the records admitted in ACQUIRE are not measured,
because O is still being taken from them. That is from a group start, and from a
re-acquisition after a ``ts_clk`` reset, up to the second slew window boundary
(10,000 to 20,000 ISCR units, 5.9 to 11.9 ms). A record that rejoins a group in TRACK
is measured. Records that the merger drops are not measured. A measured record with
abs(e) above the limit, abs(−2^21) taken as 2^21, is counted in JITTER_COUNT.

Writes that meet traffic
~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ===================================================
Case                                   Outcome
=====================================  ===================================================
event in the cycle a counter is read   counted in the value returned
counter clear while events arrive      events up to the cycle of the clear slot (at most
                                       5 cycles after the write) are discarded, later
                                       events are counted from 0
IRQ_STATUS clear and a new event       the bit stays set
TS_COMMAND while a command is busy     refused, the busy command goes on
MDIO_COMMAND while a frame runs        refused, the running frame goes on unchanged
PHY_CONTROL bit 0 set during a frame   the PHY is reset at once, and the frame runs to
                                       its end unanswered (a read reports no response)
PHY_READY_TIME during the PHY wait     the wait ends when the time since its start
                                       reaches the new value, at once if it already has
PHY_READY_TIME after the PHY wait      no new wait, the next one takes the value
SOFT_RESET bit 0 in a burst            the words after it in the same frame are lost,
                                       because the frame is ignored after the reset
configuration write in traffic         taken by the unit at its next packet or datagram
                                       boundary, never in the middle of one
HRAM_TRAIN_CONTROL bit 1 in traffic    the training starts after the transaction in
                                       progress; commands wait and none is dropped
HRAM_TRAIN_PERIOD in traffic           the new interval applies from the end of the next
                                       round
read of HRAM_TAP during a round        the snapshot of the previous training or round
packet or error event in the cycle of  counted in the new snapshot and in the live value
STATS_CONTROL snapshot
packet or error event in the cycle of  discarded; the live value starts from 0 after that
STATS_CONTROL clear                    cycle
packet or error event in the cycle of  counted in the new snapshot only; the live value
snapshot and clear in one write        starts from 0 after that cycle, so no event is lost
                                       or counted twice
deviation in the cycle of a snapshot   counted one cycle later, so it belongs to the
or clear of its group                  next interval, or to the live values alone after
                                       a snapshot without a clear
read of a snapshot register in the     the value of the new snapshot when the word is
cycle of a snapshot                    requested in that cycle or later, the old one
                                       before
JITTER_LIMIT in traffic                applies to deviations counted two or more cycles
                                       after the write is applied
COUNTER clear of group event 4 or 5    the statistics are not touched, and a STATS_CONTROL
                                       clear does not touch the counters
=====================================  ===================================================

Resets
~~~~~~

``core_rst_n`` returns every register to its reset value and every counter to 0. The
counters are set to 0 by the first sweep after the reset, which ends 145 cycles after
the release. A counter read cannot be requested earlier, because a read frame needs at
least 24 SCK periods (1.92 us) before its address is complete. Resets of the other
domains do not change any register.

The group statistics, live and snapshot, return to 0 with the core reset, JITTER_LIMIT
returns to 0x03FFFFF0, and the error counts still to be pulsed on group event 4 are
dropped. The resets of the other domains change no statistic register, and the packets
that they lose are counted as follows:

=================  ========================================================================
Reset alone        Packets counted
=================  ========================================================================
``dec_clk``        the frames in the decoders and parser stores, the parser's partial
                   packet and the packet waiting for its CRC are lost without a statistic
                   (slice event 15 counts a frame that the parser had started)
``hram_clk``       every record lost before its write completed counts in
                   STATS_MERGER_DROP; a repeated read counts nothing
``eth_clk``        packets in the MAC are lost without a statistic; they are in
                   STATS_PACKETS already
``ts_clk``         nothing is lost; deviations are not measured until the groups have
                   re-acquired (ACQUIRE)
``cap_clk[k]``     the blocks lost in the outage are not counted; the parser counts its
                   partial and waiting packets in STATS_FRAME_LOSS at the marked frame
``eth_rx_clk``     none
=================  ========================================================================

A core reset also stops a management frame and clears PHY_CONTROL, but it does not
reset the PHY. The reset is seen at the pins as described under PHY management below.
The PHY wait starts when the core reset ends, so an MDIO_COMMAND write in the first
cycle after the reset is refused.

PHY management
--------------

``mdio_master`` sends IEEE 802.3 clause 22 frames on ``mdc`` and ``mdio`` for the
MDIO_COMMAND register. Every frame has 64 bits: a preamble of 32 ones, the start
pattern 01, the operation (10 read, 01 write), the 5-bit PHY address and register
address, the turnaround and 16 data bits, most significant bit first. In a write the
turnaround is 10 and the data come from MDIO_COMMAND. In a read the line is released
from the turnaround on, and the PHY drives the second turnaround bit low and then the
data.

======================================================  ==========================
Parameter                                               Value
======================================================  ==========================
MDC high time                                           250 ns (25 ``core_clk``)
MDC low time                                            260 ns (26 ``core_clk``)
MDC frequency                                           1.96 MHz
MDIO change                                             with the MDC falling edge
MDIO sample, read data                                  30 ns before the MDC
                                                        rising edge
Frame length                                            32.6 us
======================================================  ==========================

MDC is low between frames. The master never drives MDIO high. The shell drives the
pin through a tristate buffer whose input is 0, the LPF sets the pin to open drain
(``OPENDRAIN=ON``), and the ones come from the pull-up. The weak pull-up of the I/O
cell is also on, but it is far too weak for the 260 ns low phase, so the board must
provide the pull-up (for example 1.5 kohm with at most 60 pF on the line gives a 90 ns
time constant). This is a board assumption. A read takes MDIO 480 ns after the
previous MDC rising edge, which covers the 300 ns output delay that clause 22 allows
with 180 ns for the board and the pin delays.

A PHY ignores management frames for a while after its reset ends, and a write sent
then is lost without any sign on the line. MDIO_COMMAND is therefore refused from the
release of the PHY reset until PHY_READY_TIME has passed (100 ms unless the host sets
another figure). A release by the ``reset_n`` pin is counted from the end of the core
reset, which comes a few cycles after the pin rises, or later if PLL A has not locked,
so the PHY gets at least the set time. A core reset from SOFT_RESET bit 0 starts the
wait as well, although it leaves the PHY alone, because the register block cannot tell
it from the pin. The host can end that wait by writing 0 to PHY_READY_TIME. With a wait
of 0 a write right after a PHY reset can go out while the PHY still ignores frames, and
it must then be checked by reading the register back.

A core reset stops a frame at once, with one exception that protects the PHY. If MDC
is high when the reset arrives, both pins keep their state until that high phase
has lasted its full 250 ns, so that the PHY never sees a runt clock pulse or a data
change inside its hold time. MDC then stays low and MDIO is released. The PHY is left
in the middle of the frame, because clause 22 has no way to abort one, and it takes
the first bits of the next frame's preamble as the rest of it. A read cut short is
therefore harmless. A write cut after its start field is completed with ones, in
whichever of its address and data bits were not yet sent (a write cut after 8 of its
data bits writes those 8 bits and 8 ones). The next
frame is still decoded when the PHY accepts a frame after a short preamble, which
clause 22 PHYs that set status bit 6 do. After a core reset that may have cut a write,
the host should write that register again or reset the PHY through PHY_CONTROL.

Requests that meet
------------------

======================================  ====================================================
Requests                                Outcome
======================================  ====================================================
register write during traffic           applied at the sixth ``core_clk`` edge after the SCK
                                        edge of its last bit; the MAC takes its settings at
                                        the next datagram boundary, the merger takes a
                                        group's delay at its next admission. A change of
                                        slice enable or group in service is not supported.
event and counter clear in one cycle    as given under Event counters above
IRQ status set and clear in one cycle   the bit stays set
HyperRAM reads and writes               run in the order the merger queues them, never
                                        reordered or merged; a read can wait behind queued
                                        writes (about 33 us at most), which delays a
                                        release but never reorders it; a tracking round
                                        of the read capture (up to 9.9 us) runs between
                                        two commands and delays those behind it
decoder input from three slices         each slice loads into its own frame slot; word
                                        writes are taken one per cycle in round-robin
                                        order, and frames are decoded in the order their
                                        loading completed (two slices cannot complete in
                                        one cycle)
decoder output to three parsers         in the order decoding ended; a parser that holds
                                        ``in_ready`` low stalls the output for all three
MAC streams                             datagrams go out in the order they were completed,
                                        whatever their stream; a pending ARP reply goes
                                        out between two datagrams
packets of one group                    released in ISCR order across its slices
======================================  ====================================================
